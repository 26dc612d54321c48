# Partial partition SPEF case for the flat timing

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
OUT := $(FLAT_CASE_OUT)/flat_partial_spef

.PHONY: check
check:
	@echo "flat timing with every tenth net left out of the SPEF of u_engine2, expecting it to fail on unannotated nets"
	@for file in $(FLAT_ENGINE_NETLIST) $(FLAT_ENGINE_SPEF) $(FLAT_TOP_NETLIST) $(FLAT_TOP_SPEF); do \
	  test -f $$file || { echo "flat_partial_spef: FAIL, the case needs $$file"; exit 1; }; \
	done
	@rm -rf $(OUT) && mkdir -p $(OUT)
	@awk '/^\*D_NET/ { count++; skip = (count % 10 == 0); if (skip) dropped++ } \
	  !skip { print } /^\*END/ { skip = 0 } \
	  END { print "flat_partial_spef: left out " dropped " of " count " nets" > "/dev/stderr" }' \
	  $(FLAT_ENGINE_SPEF) > $(OUT)/u_engine2.spef
	@FLAT_MODE=func FLAT_CORNER=slow FLAT_OUT=$(OUT) \
	  FLAT_ENGINE_NETLIST=$(FLAT_ENGINE_NETLIST) FLAT_ENGINE_SPEF=$(FLAT_ENGINE_SPEF) \
	  FLAT_TOP_NETLIST=$(FLAT_TOP_NETLIST) FLAT_TOP_SPEF=$(FLAT_TOP_SPEF) FLAT_ENGINE_SPEFS="u_engine2=$(OUT)/u_engine2.spef" \
	  timeout $(FLAT_TIMEOUT) $(FLAT_STA) -no_splash -threads $(THREADS) -exit $(PROJECT_DIR)/scripts/flat_timing.tcl \
	  > $(OUT)/flat_timing.log 2>&1; \
	status=$$?; \
	grep -E '^flat_timing: (parasitics|FAIL)' $(OUT)/flat_timing.log; \
	if [ $$status -ne 0 ] && grep -q '^flat_timing: FAIL.* unannotated nets' $(OUT)/flat_timing.log; then \
	  echo "flat_partial_spef: ok, the flat timing failed on the unannotated nets (exit $$status)"; \
	else \
	  echo "flat_partial_spef: FAIL, the flat timing did not fail on the unannotated nets (exit $$status)"; exit 1; \
	fi
