# Missing partition SPEF case for the flat timing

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
OUT := $(FLAT_CASE_OUT)/flat_missing_spef
ABSENT := $(OUT)/u_engine2.spef

.PHONY: check
check:
	@echo "flat timing without a SPEF for u_engine2, expecting it to stop on the missing input"
	@for file in $(FLAT_ENGINE_NETLIST) $(FLAT_ENGINE_SPEF) $(FLAT_TOP_NETLIST) $(FLAT_TOP_SPEF); do \
	  test -f $$file || { echo "flat_missing_spef: FAIL, the case needs $$file"; exit 1; }; \
	done
	@rm -rf $(OUT) && mkdir -p $(OUT)
	@FLAT_MODE=func FLAT_CORNER=slow FLAT_OUT=$(OUT) \
	  FLAT_ENGINE_NETLIST=$(FLAT_ENGINE_NETLIST) FLAT_ENGINE_SPEF=$(FLAT_ENGINE_SPEF) \
	  FLAT_TOP_NETLIST=$(FLAT_TOP_NETLIST) FLAT_TOP_SPEF=$(FLAT_TOP_SPEF) FLAT_ENGINE_SPEFS="u_engine2=$(ABSENT)" \
	  timeout $(FLAT_TIMEOUT) $(FLAT_STA) -no_splash -threads $(THREADS) -exit $(PROJECT_DIR)/scripts/flat_timing.tcl \
	  > $(OUT)/flat_timing.log 2>&1; \
	status=$$?; \
	grep '^flat_timing: FAIL' $(OUT)/flat_timing.log; \
	if [ $$status -ne 0 ] && grep -q '^flat_timing: FAIL missing input: $(ABSENT)$$' $(OUT)/flat_timing.log; then \
	  echo "flat_missing_spef: ok, the flat timing stopped on the missing SPEF (exit $$status)"; \
	else \
	  echo "flat_missing_spef: FAIL, the flat timing did not stop on the missing SPEF (exit $$status)"; exit 1; \
	fi
