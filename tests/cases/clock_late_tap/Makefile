# Late tap case for the clock report

CASE_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_DIR := $(abspath $(CASE_DIR)/../../..)
PNR_DIR ?= $(PROJECT_DIR)/build/pnr
FLAT_ENGINE_NETLIST ?= $(PNR_DIR)/pcl_engine/results/ihp-sg13g2/pcl_engine/base/6_final.v
FLAT_ENGINE_SPEF ?= $(PNR_DIR)/pcl_engine/extract/6_final_slow.spef
FLAT_TOP_NETLIST ?= $(PNR_DIR)/stewartia_pcl/results/ihp-sg13g2/stewartia_pcl/base/6_final.v
FLAT_TOP_SPEF ?= $(PNR_DIR)/stewartia_pcl/results/ihp-sg13g2/stewartia_pcl/base/6_final_slow.spef
FLAT_STA ?= sta
FLAT_TIMEOUT ?= 3600
THREADS ?= 4
FLAT_CASE_OUT ?= $(PROJECT_DIR)/build/flat/cases
OUT := $(FLAT_CASE_OUT)/clock_late_tap
LATE_CELL := sg13g2_dlygate4sd3_1

.PHONY: check
check:
	@echo "clock report with the tap buffer of u_engine2 swapped for $(LATE_CELL), expecting the tap spread to fail"
	@for file in $(FLAT_ENGINE_NETLIST) $(FLAT_ENGINE_SPEF) $(FLAT_TOP_NETLIST) $(FLAT_TOP_SPEF); do \
	  test -f $$file || { echo "clock_late_tap: FAIL, the case needs $$file"; exit 1; }; \
	done
	@rm -rf $(OUT) && mkdir -p $(OUT)
	@python3 $(CASE_DIR)/late_tap.py $(FLAT_TOP_NETLIST) $(OUT)/stewartia_pcl.v u_engine2 $(LATE_CELL)
	@FLAT_CORNER=slow FLAT_OUT=$(OUT) \
	  FLAT_ENGINE_NETLIST=$(FLAT_ENGINE_NETLIST) FLAT_ENGINE_SPEF=$(FLAT_ENGINE_SPEF) \
	  FLAT_TOP_NETLIST=$(OUT)/stewartia_pcl.v FLAT_TOP_SPEF=$(FLAT_TOP_SPEF) \
	  timeout $(FLAT_TIMEOUT) $(FLAT_STA) -no_splash -threads $(THREADS) -exit $(PROJECT_DIR)/scripts/clock_report.tcl \
	  > $(OUT)/clock_report.log 2>&1; \
	status=$$?; \
	grep -E '^clock_report: (tap|  tap|FAIL)' $(OUT)/clock_report.log; \
	if [ $$status -ne 0 ] && grep -q '^clock_report: tap spread .*FAIL$$' $(OUT)/clock_report.log; then \
	  echo "clock_late_tap: ok, the clock report failed on the late tap (exit $$status)"; \
	else \
	  echo "clock_late_tap: FAIL, the clock report did not fail on the late tap (exit $$status)"; exit 1; \
	fi
