# Typical parasitics case for the flat timing

CASE_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_DIR := $(abspath $(CASE_DIR)/../../..)
PNR_DIR ?= $(PROJECT_DIR)/build/pnr
ENGINE_DIR := $(PNR_DIR)/pcl_engine
TOP_RESULTS_DIR := $(PNR_DIR)/stewartia_pcl/results/ihp-sg13g2/stewartia_pcl/base
FLAT_ENGINE_NETLIST ?= $(ENGINE_DIR)/results/ihp-sg13g2/pcl_engine/base/6_final.v
FLAT_ENGINE_SPEF ?= $(ENGINE_DIR)/extract/6_final_slow.spef
FLAT_ENGINE_SPEF_FAST ?= $(ENGINE_DIR)/extract/6_final_fast.spef
FLAT_ENGINE_FLOW_SPEF ?= $(ENGINE_DIR)/results/ihp-sg13g2/pcl_engine/base/6_final.spef
FLAT_TOP_NETLIST ?= $(TOP_RESULTS_DIR)/6_final.v
FLAT_TOP_SPEF ?= $(TOP_RESULTS_DIR)/6_final_slow.spef
FLAT_TOP_SPEF_FAST ?= $(TOP_RESULTS_DIR)/6_final_fast.spef
FLAT_TOP_TYPICAL_SPEF ?= $(TOP_RESULTS_DIR)/6_final.spef
FLAT_STA ?= sta
FLAT_TIMEOUT ?= 3600
THREADS ?= 4
FLAT_CASE_OUT ?= $(PROJECT_DIR)/build/flat/cases
OUT := $(FLAT_CASE_OUT)/flat_typical_spef

# $(call session,NAME,CORNER,ENGINE SPEF,TOP SPEF,LEVEL,FILE): run a session of
# the func mode and expect it to stop on FILE, the SPEF of LEVEL, which is not
# extracted for CORNER
define session
	@FLAT_MODE=func FLAT_CORNER=$(2) FLAT_OUT=$(OUT)/$(1) \
	  FLAT_ENGINE_NETLIST=$(FLAT_ENGINE_NETLIST) FLAT_ENGINE_SPEF=$(3) \
	  FLAT_TOP_NETLIST=$(FLAT_TOP_NETLIST) FLAT_TOP_SPEF=$(4) \
	  timeout $(FLAT_TIMEOUT) $(FLAT_STA) -no_splash -threads $(THREADS) -exit $(PROJECT_DIR)/scripts/flat_timing.tcl \
	  > $(OUT)/$(1).log 2>&1; \
	status=$$?; \
	grep '^flat_timing: FAIL' $(OUT)/$(1).log; \
	if [ $$status -ne 0 ] && grep -q '^flat_timing: FAIL SPEF of $(5), $(6), is not extracted for the $(2) corner' $(OUT)/$(1).log; then \
	  echo "flat_typical_spef: ok, the $(2) session stopped on the $(5) SPEF of no corner (exit $$status)"; \
	else \
	  echo "flat_typical_spef: FAIL, the $(2) session did not stop on the $(5) SPEF $(6) (exit $$status)"; exit 1; \
	fi
endef

.PHONY: check
check:
	@echo "flat timing handed the top's typical SPEF at slow, and the engine's own extraction at fast, expecting each session to stop on it"
	@for file in $(FLAT_ENGINE_NETLIST) $(FLAT_ENGINE_SPEF) $(FLAT_ENGINE_FLOW_SPEF) $(FLAT_TOP_NETLIST) $(FLAT_TOP_SPEF_FAST) $(FLAT_TOP_TYPICAL_SPEF); do \
	  test -f $$file || { echo "flat_typical_spef: FAIL, the case needs $$file"; exit 1; }; \
	done
	@rm -rf $(OUT) && mkdir -p $(OUT)
	$(call session,top_typical_slow,slow,$(FLAT_ENGINE_SPEF),$(FLAT_TOP_TYPICAL_SPEF),top,$(FLAT_TOP_TYPICAL_SPEF))
	$(call session,engine_flow_fast,fast,$(FLAT_ENGINE_FLOW_SPEF),$(FLAT_TOP_SPEF_FAST),u_engine0,$(FLAT_ENGINE_FLOW_SPEF))
