# Floorplan and hold buffer checks of both levels

CHECK_DIR ?= $(BUILD_DIR)/checks
KIT_LEF_DIR := $(FLOW_HOME)/platforms/ihp-sg13g2/lef
SRAM_LEF_DIR := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef
ENGINE_SRAM_LEFS := $(SRAM_LEF_DIR)/RM_IHPSG13_1P_256x64_c2_bm_bist.lef $(SRAM_LEF_DIR)/RM_IHPSG13_1P_512x64_c2_bm_bist.lef
CHECK_LEFS := $(KIT_LEF_DIR)/sg13g2_tech.lef $(KIT_LEF_DIR)/sg13g2_stdcell.lef $(ENGINE_SRAM_LEFS) \
  $(SRAM_LEF_DIR)/RM_IHPSG13_1P_512x32_c2_bm_bist.lef $(ENGINE_RESULTS)/pcl_engine.lef

# layouts checked by default
latest_layout = $(lastword $(wildcard $(foreach stage,$(2),$(1)/$(stage).odb)))
TOP_LAYOUT ?= $(wildcard $(TOP_RESULTS)/3_place.odb)
ENGINE_LAYOUT ?= $(wildcard $(ENGINE_RESULTS)/3_place.odb)
TOP_HOLD_LAYOUT ?= $(call latest_layout,$(TOP_RESULTS),4_cts 5_route 6_final)
ENGINE_HOLD_LAYOUT ?= $(call latest_layout,$(ENGINE_RESULTS),4_cts 5_route 6_final)

# Give each database as DEF, written by the flow's own tool, because the open
# openroad binary cannot read databases of the newer schema that the flow writes
layout_def = $(if $(filter %.odb,$(1)),$(CHECK_DIR)/$(2)/$(basename $(notdir $(1))).def,$(1))
define layout_to_def
	@odb="$(1)"; def="$(call layout_def,$(1),$(2))"; \
	if [ "$$odb" != "$$def" ] && [ ! "$$def" -nt "$$odb" ]; then \
	  mkdir -p $$(dirname $$def); \
	  echo "checks: writing $$def from $$odb"; \
	  ODB_FILE=$$odb DEF_FILE=$$def $(OPENROAD_EXE) -exit -no_init -no_splash $(FLOW_HOME)/scripts/write_def.tcl \
	    > $$def.log 2>&1 || { tail -3 $$def.log; rm -f $$def; echo "checks: FAIL  cannot write $$def"; exit 1; }; \
	fi
endef

.PHONY: check-top-floorplan check-top-floorplan-bad check-hold-buffers check-hold-buffers-bad

# Hold the placed top to its floorplan and report both levels' utilization and channels.
# BUILD_ROOT points into the check folder, because the top's settings write their SDC
# wrapper below it and the layout runs must not be touched.
check-top-floorplan:
	$(call layout_to_def,$(TOP_LAYOUT),stewartia_pcl)
	$(call layout_to_def,$(ENGINE_LAYOUT),pcl_engine)
	$(TOP_MAKE) run WORK_HOME=$(CHECK_DIR)/top_floorplan BUILD_ROOT=$(CHECK_DIR)/top_floorplan OPENROAD_EXE=openroad \
	  RUN_SCRIPT=$(PROJECT_DIR)/scripts/check_top_floorplan.tcl RUN_LOG_NAME_STEM=check_top_floorplan \
	  TOP_LAYOUT=$(call layout_def,$(TOP_LAYOUT),stewartia_pcl) \
	  ENGINE_LAYOUT=$(call layout_def,$(ENGINE_LAYOUT),pcl_engine) \
	  ENGINE_NETLIST=$(BUILD_DIR)/synth/pcl_engine/synth.v ENGINE_LEFS="$(ENGINE_SRAM_LEFS)" \
	  ENGINE_FLOORPLAN_SETTINGS=$(PROJECT_DIR)/flow/pcl_engine/floorplan.tcl

# Measure hold buffers at each level and flat
check-hold-buffers:
	@mkdir -p $(CHECK_DIR)
	$(call layout_to_def,$(TOP_HOLD_LAYOUT),stewartia_pcl)
	$(call layout_to_def,$(ENGINE_HOLD_LAYOUT),pcl_engine)
	@{ LEF_FILES="$(CHECK_LEFS)" \
	  TOP_LAYOUT=$(call layout_def,$(TOP_HOLD_LAYOUT),stewartia_pcl) \
	  ENGINE_LAYOUT=$(call layout_def,$(ENGINE_HOLD_LAYOUT),pcl_engine) \
	  openroad -exit -no_init -no_splash -threads $(THREADS) $(PROJECT_DIR)/scripts/check_hold_buffers.tcl 2>&1; \
	  echo $$? > $(CHECK_DIR)/check_hold_buffers.status; } | tee $(CHECK_DIR)/check_hold_buffers.log
	@exit $$(cat $(CHECK_DIR)/check_hold_buffers.status)

# Show both checks failing on bad layouts made from the placements
BAD_CASES := $(PROJECT_DIR)/tests/cases
check-top-floorplan-bad:
	$(call layout_to_def,$(TOP_LAYOUT),stewartia_pcl)
	$(call layout_to_def,$(ENGINE_LAYOUT),pcl_engine)
	@for case in top_floorplan_rotated_counter top_floorplan_wide_channel top_floorplan_test_pin_east; do \
	  $(MAKE) --no-print-directory -C $(BAD_CASES)/$$case check PROJECT_DIR=$(PROJECT_DIR) \
	    TOP_DEF=$(call layout_def,$(TOP_LAYOUT),stewartia_pcl) \
	    ENGINE_DEF=$(call layout_def,$(ENGINE_LAYOUT),pcl_engine) LEF_FILES="$(CHECK_LEFS)" \
	    WORK_DIR=$(CHECK_DIR)/$$case || exit 1; \
	done

check-hold-buffers-bad:
	$(call layout_to_def,$(TOP_LAYOUT),stewartia_pcl)
	$(call layout_to_def,$(ENGINE_LAYOUT),pcl_engine)
	@for case in hold_buffers_missing hold_buffers_over_limit; do \
	  $(MAKE) --no-print-directory -C $(BAD_CASES)/$$case check PROJECT_DIR=$(PROJECT_DIR) \
	    TOP_DEF=$(call layout_def,$(TOP_LAYOUT),stewartia_pcl) \
	    ENGINE_DEF=$(call layout_def,$(ENGINE_LAYOUT),pcl_engine) LEF_FILES="$(CHECK_LEFS)" \
	    WORK_DIR=$(CHECK_DIR)/$$case || exit 1; \
	done

# Abstract pins of both levels, on the die edge and on the layer and side of the layout
LEF_CHECK_TOP_LEF ?= $(TOP_RESULTS)/stewartia_pcl.lef
LEF_CHECK_TOP_DEF ?= $(TOP_RESULTS)/6_final.def
LEF_CHECK_ENGINE_LEF ?= $(ENGINE_RESULTS)/pcl_engine.lef
LEF_CHECK_ENGINE_DEF ?= $(ENGINE_RESULTS)/6_final.def
LEF_CHECK_LAYERS := Metal2 Metal3 Metal4 Metal5

.PHONY: check-lef-pins check-lef-pins-bad
check-lef-pins:
	python3 $(PROJECT_DIR)/scripts/check_lef_pins.py --lef $(LEF_CHECK_TOP_LEF) --def $(LEF_CHECK_TOP_DEF) \
	  --signal-layers $(LEF_CHECK_LAYERS) --supply-layer TopMetal2
	python3 $(PROJECT_DIR)/scripts/check_lef_pins.py --lef $(LEF_CHECK_ENGINE_LEF) --def $(LEF_CHECK_ENGINE_DEF) \
	  --signal-layers $(LEF_CHECK_LAYERS) --supply-layer TopMetal1

# Show the check failing on an abstract with a pin inside the west edge
check-lef-pins-bad:
	@$(MAKE) --no-print-directory -C $(BAD_CASES)/lef_pin_off_edge check PROJECT_DIR=$(PROJECT_DIR)

# Check the top's routed H-tree against its layer plan and clock rule
HTREE_LAYOUT ?= $(wildcard $(TOP_RESULTS)/6_final.def)
.PHONY: check-htree check-htree-bad
check-htree:
	@mkdir -p $(CHECK_DIR)
	$(call layout_to_def,$(HTREE_LAYOUT),stewartia_pcl)
	@{ LEF_FILES="$(CHECK_LEFS)" HTREE_LAYOUT=$(call layout_def,$(HTREE_LAYOUT),stewartia_pcl) \
	  openroad -exit -no_init -no_splash -threads $(THREADS) $(PROJECT_DIR)/scripts/check_htree.tcl 2>&1; \
	  echo $$? > $(CHECK_DIR)/check_htree.status; } | grep -v '^\[\(INFO\|WARNING\) ' | tee $(CHECK_DIR)/check_htree.log
	@exit $$(cat $(CHECK_DIR)/check_htree.status)

# Show the H-tree check failing on a layout whose H-tree nets lost their rule
check-htree-bad:
	$(call layout_to_def,$(HTREE_LAYOUT),stewartia_pcl)
	@$(MAKE) --no-print-directory -C $(BAD_CASES)/htree_rule_dropped check PROJECT_DIR=$(PROJECT_DIR) \
	  TOP_DEF=$(abspath $(call layout_def,$(HTREE_LAYOUT),stewartia_pcl)) WORK_DIR=$(abspath $(CHECK_DIR))/htree_rule_dropped
