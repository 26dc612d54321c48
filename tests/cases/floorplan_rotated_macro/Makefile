# Rotated macro case for the floorplan check

CASE_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_DIR := $(abspath $(CASE_DIR)/../../..)
FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR := $(FLOW_HOME)/platforms/ihp-sg13g2
SRAM_LEF := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_1P_256x64_c2_bm_bist.lef

.PHONY: check
check:
	@echo "floorplan check on a rotated macro, expecting it to fail on the orientation"
	@out=$$(TECH_LEF=$(PLATFORM_DIR)/lef/sg13g2_tech.lef SC_LEF=$(PLATFORM_DIR)/lef/sg13g2_stdcell.lef \
	  ADDITIONAL_LEFS=$(SRAM_LEF) FLOORPLAN_SETTINGS=$(CASE_DIR)/floorplan.tcl \
	  MAX_ROUTING_LAYER=Metal5 CHECK_DEF=$(CASE_DIR)/rotated_macro.def \
	  openroad -exit -no_init -no_splash $(PROJECT_DIR)/scripts/check_floorplan.tcl 2>&1); \
	status=$$?; \
	echo "$$out" | grep check_floorplan; \
	if [ $$status -ne 0 ] && echo "$$out" | grep -q "only R0 and MX are allowed"; then \
	  echo "floorplan_rotated_macro: ok, the check rejected the rotated macro"; \
	else \
	  echo "floorplan_rotated_macro: FAIL, the check did not reject the rotated macro (exit $$status)"; exit 1; \
	fi
