# STEWARTIA-PCL build

include tools/tools.mk

FLOW_HOME ?= /opt/orfs/flow
PNR_DIR := $(BUILD_DIR)/pnr
SIGNOFF_DIR := $(BUILD_DIR)/signoff
ENGINE_FLOW := $(PNR_DIR)/pcl_engine
TOP_FLOW := $(PNR_DIR)/stewartia_pcl
ENGINE_RESULTS := $(ENGINE_FLOW)/results/ihp-sg13g2/pcl_engine/base
TOP_RESULTS := $(TOP_FLOW)/results/ihp-sg13g2/stewartia_pcl/base
ENGINE_EXTRACT_DIR := $(ENGINE_FLOW)/extract
KIT_VERILOG := $(PDK_ROOT)/ihp-sg13g2/libs.ref

# layout flow of one level, with the pinned thread count
FLOW = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile OPENROAD_EXE=$(OPENROAD_EXE) NUM_CORES=$(THREADS) FLOW_VARIANT=base
ENGINE_MAKE = $(FLOW) DESIGN_CONFIG=$(PROJECT_DIR)/flow/pcl_engine/config.mk WORK_HOME=$(ENGINE_FLOW)
TOP_MAKE = $(FLOW) DESIGN_CONFIG=$(PROJECT_DIR)/flow/stewartia_pcl/config.mk WORK_HOME=$(TOP_FLOW) ENGINE_RESULTS=$(ENGINE_RESULTS)

# checks and views kept in files of their own
-include mk/*.mk

.PHONY: all lint bench function early place place-pcl_engine place-stewartia_pcl views-pcl_engine \
        report-pcl_engine report-stewartia_pcl check-floorplan check-floorplan-bad pictures ci clean \
        layout layout-pcl_engine extract-pcl_engine layout-stewartia_pcl signoff signoff-pcl_engine signoff-stewartia_pcl \
        equiv-final handoff own-checks views-stewartia_pcl

all: layout

# Lint the RTL with the kit's cell and memory models
lint:
	@echo "lint: RTL of stewartia_pcl"
	verilator --lint-only -Wall -Wno-fatal --top-module stewartia_pcl +define+FUNCTIONAL \
	  $(RTL_FILES) \
	  $(KIT_VERILOG)/sg13g2_stdcell/verilog/sg13g2_udp.v $(KIT_VERILOG)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
	  $(KIT_VERILOG)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
	  $(KIT_VERILOG)/sg13g2_sram/verilog/RM_IHPSG13_1P_256x64_c2_bm_bist.v \
	  $(KIT_VERILOG)/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v \
	  $(KIT_VERILOG)/sg13g2_sram/verilog/RM_IHPSG13_1P_512x32_c2_bm_bist.v

# Run the testbench through the sign-off command
bench:
	signoff run signoff/stewartia_pcl.toml -j $(THREADS) --only lock,design,bench --out $(SIGNOFF_DIR)/bench

# Run the testbench, mutants and coverage
function:
	signoff run signoff/stewartia_pcl.toml -j $(THREADS) --only lock,design,bench,coverage,mutants --out $(SIGNOFF_DIR)/function

# Place the engine partition and write its views for the top
place-pcl_engine: $(BUILD_DIR)/synth/pcl_engine/synth.v
	@echo "place: pcl_engine"
	$(ENGINE_MAKE) place
	$(MAKE) --no-print-directory report-pcl_engine views-pcl_engine

report-pcl_engine:
	$(ENGINE_MAKE) run RUN_SCRIPT=$(PROJECT_DIR)/flow/scripts/place_report.tcl RUN_LOG_NAME_STEM=place_report

# Write the partition's timing views one corner at a time, from the latest stage
# (VIEW_SPEF_DIR, where set, names the folder of the corner parasitics)
VIEW_SOURCE ?= 3_place
VIEW_SPEF_DIR ?=
ENGINE_VIEW_ARGS = VIEW_SOURCE=$(VIEW_SOURCE) VIEW_SPEF_DIR=$(VIEW_SPEF_DIR) RUN_SCRIPT=$(PROJECT_DIR)/flow/scripts/partition_views.tcl
views-pcl_engine:
	$(ENGINE_MAKE) run $(ENGINE_VIEW_ARGS) VIEW_CORNER=slow RUN_LOG_NAME_STEM=views_slow
	$(ENGINE_MAKE) run $(ENGINE_VIEW_ARGS) VIEW_CORNER=typ RUN_LOG_NAME_STEM=views_typ
	$(ENGINE_MAKE) run $(ENGINE_VIEW_ARGS) VIEW_CORNER=fast RUN_LOG_NAME_STEM=views_fast

# A step of its own extracts the routed engine as the sign-off corners read it,
# with the top's capacitance factors, into ENGINE_EXTRACT_DIR: 6_final.spef
# (typical), 6_final_slow.spef and 6_final_fast.spef. The engine's timing views
# are written from these files, one corner a session, and the top's layout and
# sign-off read those views. Flat timing, the clock report and the hand-off
# read the corner SPEF files.
ENGINE_CAP_SCALE := slow 1.12 fast 0.88

# Lay out the engine to GDS, extract it and write its views from the routed layout
layout-pcl_engine: $(BUILD_DIR)/synth/pcl_engine/synth.v
	@echo "layout: pcl_engine to GDS"
	$(ENGINE_MAKE) SKIP_REPORT_METRICS=1 finish
	$(MAKE) --no-print-directory extract-pcl_engine
	$(MAKE) --no-print-directory report-pcl_engine views-pcl_engine VIEW_SOURCE=6_final VIEW_SPEF_DIR=$(ENGINE_EXTRACT_DIR)

extract-pcl_engine:
	@test -f $(ENGINE_RESULTS)/6_final.odb || { echo "extract: $(ENGINE_RESULTS)/6_final.odb is missing, run make layout-pcl_engine"; exit 1; }
	rm -f $(ENGINE_EXTRACT_DIR)/6_final*.spef
	$(ENGINE_MAKE) run RCX_RULES_FILE=$(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules \
	  CORNER_CAP_SCALE="$(ENGINE_CAP_SCALE)" EXTRACT_SPEF=$(ENGINE_EXTRACT_DIR)/6_final.spef \
	  RUN_SCRIPT=$(PROJECT_DIR)/flow/scripts/extract_routed.tcl RUN_LOG_NAME_STEM=extract

# The flow's final report of the top estimates the wires from the global route.
# A step of its own then extracts the routed top as the sign-off corners read
# it, into 6_final.spef (typical) and one SPEF for each of the slow and fast
# corners, for flat timing, the top's timing views and the hand-off.
TOP_FINISH_ARGS ?= RCX_RULES=

# Lay out the top to GDS on the routed engine's views
layout-stewartia_pcl: $(BUILD_DIR)/synth/stewartia_pcl/synth.v
	@test -f $(ENGINE_RESULTS)/pcl_engine.lef || { echo "layout: the engine's abstract is missing, run make layout-pcl_engine"; exit 1; }
	@echo "layout: stewartia_pcl to GDS"
	$(TOP_MAKE) SKIP_REPORT_METRICS=1 $(TOP_FINISH_ARGS) finish
	$(TOP_MAKE) run RCX_RULES_FILE=$(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules \
	  RUN_SCRIPT=$(PROJECT_DIR)/flow/scripts/extract_routed.tcl RUN_LOG_NAME_STEM=extract
	$(MAKE) --no-print-directory report-stewartia_pcl

layout: layout-pcl_engine layout-stewartia_pcl

# Run every check of the sign-off command on each level
signoff-pcl_engine:
	signoff run signoff/pcl_engine.toml -j $(THREADS) --out $(SIGNOFF_DIR)/pcl_engine

signoff-stewartia_pcl:
	signoff run signoff/stewartia_pcl.toml -j $(THREADS) --out $(SIGNOFF_DIR)/stewartia_pcl

# Rebuild every level from the sources to GDS, run the own checks, whose listed misses
# do not stop it, and sign off each level
signoff:
	$(MAKE) --no-print-directory clean
	$(MAKE) --no-print-directory synth equiv-pcl_engine equiv-stewartia_pcl
	$(MAKE) --no-print-directory layout equiv-final
	-$(MAKE) --no-print-directory -k own-checks
	$(MAKE) --no-print-directory signoff-pcl_engine
	$(MAKE) --no-print-directory signoff-stewartia_pcl

# Write the block's abstract and timing views for chip integration, one corner a session,
# from the extracted routed layout. The top's settings name no typical libraries, so the
# typical session gets the counter memory's and the engine's here.
SRAM_LIB_DIR := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
TOP_TYP_LIBS = $(SRAM_LIB_DIR)/RM_IHPSG13_1P_512x32_c2_bm_bist_typ_1p20V_25C.lib $(ENGINE_RESULTS)/pcl_engine_typ.lib
TOP_VIEW_RUN = $(TOP_MAKE) BUILD_ROOT=$(BUILD_DIR) run VIEW_SOURCE=6_final RUN_SCRIPT=$(PROJECT_DIR)/flow/scripts/partition_views.tcl
views-stewartia_pcl:
	@for file in $(TOP_RESULTS)/6_final.odb $(TOP_RESULTS)/6_final.spef $(TOP_RESULTS)/6_final_slow.spef \
	  $(TOP_RESULTS)/6_final_fast.spef $(ENGINE_RESULTS)/pcl_engine_typ.lib; do \
	  test -f $$file || { echo "views: $$file is missing, run make layout"; exit 1; }; \
	done
	$(TOP_VIEW_RUN) VIEW_CORNER=slow RUN_LOG_NAME_STEM=views_slow
	$(TOP_VIEW_RUN) VIEW_CORNER=typ ADDITIONAL_TYP_LIBS="$(TOP_TYP_LIBS)" RUN_LOG_NAME_STEM=views_typ
	$(TOP_VIEW_RUN) VIEW_CORNER=fast RUN_LOG_NAME_STEM=views_fast

# Hand-off views of both levels, with each mode's constraints written from the routed
# layout, and a manifest that names each file's source and the make target that builds it
HANDOFF_DIR := $(BUILD_DIR)/handoff
HANDOFF_MODES := func scan_shift scan_capture
HANDOFF_MANIFEST := $(HANDOFF_DIR)/manifest.tsv
ENGINE_VIEW_RUN = $(ENGINE_MAKE) run VIEW_SOURCE=6_final VIEW_SPEF_DIR=$(ENGINE_EXTRACT_DIR) RUN_SCRIPT=$(PROJECT_DIR)/flow/scripts/partition_views.tcl

# $(call handoff_file,SOURCE,FILE,VIEW,LEVEL,CORNER OR MODE,TARGET)
define handoff_file
	@test -f $(1) || { echo "handoff: $(1) is missing, run make $(6)"; exit 1; }
	@cp $(1) $(HANDOFF_DIR)/$(2)
	@printf '%s\t%s\t%s\t%s\t%s\t%s\n' '$(2)' '$(3)' '$(4)' '$(5)' '$(1)' '$(6)' >> $(HANDOFF_MANIFEST)
	@echo "handoff: $(2) from $(1)"
endef

handoff: views-stewartia_pcl
	@rm -rf $(HANDOFF_DIR) && mkdir -p $(HANDOFF_DIR)
	@for mode in $(HANDOFF_MODES); do \
	  $(ENGINE_VIEW_RUN) VIEW_CORNER=slow VIEW_MODE=$$mode VIEW_MODE_SDC=$(PROJECT_DIR)/constraints/pcl_engine/$$mode.sdc \
	    RUN_LOG_NAME_STEM=handoff_$$mode > /dev/null || \
	    { echo "handoff: pcl_engine $$mode constraints FAILED, see $(ENGINE_FLOW)/logs/ihp-sg13g2/pcl_engine/base/handoff_$$mode.log"; exit 1; }; \
	  $(TOP_VIEW_RUN) VIEW_CORNER=slow VIEW_MODE=$$mode VIEW_MODE_SDC=$(PROJECT_DIR)/constraints/stewartia_pcl/$$mode.sdc \
	    RUN_LOG_NAME_STEM=handoff_$$mode > /dev/null || \
	    { echo "handoff: stewartia_pcl $$mode constraints FAILED, see $(TOP_FLOW)/logs/ihp-sg13g2/stewartia_pcl/base/handoff_$$mode.log"; exit 1; }; \
	  echo "handoff: $$mode constraints of both levels written"; \
	done
	@{ echo "# STEWARTIA-PCL hand-off views"; \
	  echo "# The SPEF files read the wires as the sign-off corners do: the technology LEF's via resistance, capacitance x1.12 at slow and x0.88 at fast."; \
	  echo "# The engine's SPEF files are extracted by its layout in the same way, and its Liberty views are written from them, one corner a session."; \
	  echo "# Liberty views have no port drivers. Mode constraints hold the drivers and loads, with the port budgets tied to the slow corner's registers."; \
	  printf 'file\tview\tlevel\tcorner or mode\tsource\ttarget\n'; } > $(HANDOFF_MANIFEST)
	$(call handoff_file,$(TOP_RESULTS)/6_final.gds,stewartia_pcl.gds,gds with the four partitions merged,stewartia_pcl,all,layout-stewartia_pcl)
	$(call handoff_file,$(ENGINE_RESULTS)/6_final.gds,pcl_engine.gds,gds,pcl_engine,all,layout-pcl_engine)
	$(call handoff_file,$(TOP_RESULTS)/stewartia_pcl.lef,stewartia_pcl.lef,lef,stewartia_pcl,all,views-stewartia_pcl)
	$(call handoff_file,$(ENGINE_RESULTS)/pcl_engine.lef,pcl_engine.lef,lef,pcl_engine,all,views-pcl_engine)
	$(call handoff_file,$(TOP_RESULTS)/stewartia_pcl_slow.lib,stewartia_pcl_slow.lib,liberty,stewartia_pcl,slow,views-stewartia_pcl)
	$(call handoff_file,$(TOP_RESULTS)/stewartia_pcl_typ.lib,stewartia_pcl_typ.lib,liberty,stewartia_pcl,typ,views-stewartia_pcl)
	$(call handoff_file,$(TOP_RESULTS)/stewartia_pcl_fast.lib,stewartia_pcl_fast.lib,liberty,stewartia_pcl,fast,views-stewartia_pcl)
	$(call handoff_file,$(ENGINE_RESULTS)/pcl_engine_slow.lib,pcl_engine_slow.lib,liberty,pcl_engine,slow,views-pcl_engine)
	$(call handoff_file,$(ENGINE_RESULTS)/pcl_engine_typ.lib,pcl_engine_typ.lib,liberty,pcl_engine,typ,views-pcl_engine)
	$(call handoff_file,$(ENGINE_RESULTS)/pcl_engine_fast.lib,pcl_engine_fast.lib,liberty,pcl_engine,fast,views-pcl_engine)
	$(call handoff_file,$(TOP_RESULTS)/6_final.v,stewartia_pcl.v,netlist,stewartia_pcl,all,layout-stewartia_pcl)
	$(call handoff_file,$(ENGINE_RESULTS)/6_final.v,pcl_engine.v,netlist,pcl_engine,all,layout-pcl_engine)
	$(call handoff_file,$(TOP_RESULTS)/6_final_slow.spef,stewartia_pcl_slow.spef,spef,stewartia_pcl,slow,layout-stewartia_pcl)
	$(call handoff_file,$(TOP_RESULTS)/6_final.spef,stewartia_pcl_typ.spef,spef,stewartia_pcl,typ,layout-stewartia_pcl)
	$(call handoff_file,$(TOP_RESULTS)/6_final_fast.spef,stewartia_pcl_fast.spef,spef,stewartia_pcl,fast,layout-stewartia_pcl)
	$(call handoff_file,$(ENGINE_EXTRACT_DIR)/6_final_slow.spef,pcl_engine_slow.spef,spef,pcl_engine,slow,layout-pcl_engine)
	$(call handoff_file,$(ENGINE_EXTRACT_DIR)/6_final.spef,pcl_engine_typ.spef,spef,pcl_engine,typ,layout-pcl_engine)
	$(call handoff_file,$(ENGINE_EXTRACT_DIR)/6_final_fast.spef,pcl_engine_fast.spef,spef,pcl_engine,fast,layout-pcl_engine)
	$(call handoff_file,$(TOP_RESULTS)/6_final.def,stewartia_pcl.def,def,stewartia_pcl,all,layout-stewartia_pcl)
	$(call handoff_file,$(ENGINE_RESULTS)/6_final.def,pcl_engine.def,def,pcl_engine,all,layout-pcl_engine)
	$(call handoff_file,$(TOP_RESULTS)/stewartia_pcl_func.sdc,stewartia_pcl_func.sdc,sdc,stewartia_pcl,func,handoff)
	$(call handoff_file,$(TOP_RESULTS)/stewartia_pcl_scan_shift.sdc,stewartia_pcl_scan_shift.sdc,sdc,stewartia_pcl,scan_shift,handoff)
	$(call handoff_file,$(TOP_RESULTS)/stewartia_pcl_scan_capture.sdc,stewartia_pcl_scan_capture.sdc,sdc,stewartia_pcl,scan_capture,handoff)
	$(call handoff_file,$(ENGINE_RESULTS)/pcl_engine_func.sdc,pcl_engine_func.sdc,sdc,pcl_engine,func,handoff)
	$(call handoff_file,$(ENGINE_RESULTS)/pcl_engine_scan_shift.sdc,pcl_engine_scan_shift.sdc,sdc,pcl_engine,scan_shift,handoff)
	$(call handoff_file,$(ENGINE_RESULTS)/pcl_engine_scan_capture.sdc,pcl_engine_scan_capture.sdc,sdc,pcl_engine,scan_capture,handoff)
	$(MAKE) --no-print-directory check-lef-pins \
	  LEF_CHECK_TOP_LEF=$(HANDOFF_DIR)/stewartia_pcl.lef LEF_CHECK_TOP_DEF=$(HANDOFF_DIR)/stewartia_pcl.def \
	  LEF_CHECK_ENGINE_LEF=$(HANDOFF_DIR)/pcl_engine.lef LEF_CHECK_ENGINE_DEF=$(HANDOFF_DIR)/pcl_engine.def
	@cd $(HANDOFF_DIR) && sha256sum $$(grep -v "^#" manifest.tsv | tail -n +2 | cut -f1) > sha256sums.txt
	@echo "handoff: $$(grep -v "^#" $(HANDOFF_MANIFEST) | tail -n +2 | wc -l) views of both levels in $(HANDOFF_DIR), listed in manifest.tsv"

# Place the top with the engine's abstract
place-stewartia_pcl: $(BUILD_DIR)/synth/stewartia_pcl/synth.v
	@test -f $(ENGINE_RESULTS)/pcl_engine.lef || { echo "place: the engine's abstract is missing, run make place-pcl_engine"; exit 1; }
	@echo "place: stewartia_pcl"
	$(TOP_MAKE) place
	$(MAKE) --no-print-directory report-stewartia_pcl

report-stewartia_pcl:
	$(TOP_MAKE) run RUN_SCRIPT=$(PROJECT_DIR)/flow/stewartia_pcl/place_timing.tcl RUN_LOG_NAME_STEM=place_timing
	$(TOP_MAKE) run RUN_SCRIPT=$(PROJECT_DIR)/flow/stewartia_pcl/write_def.tcl RUN_LOG_NAME_STEM=write_def

place: place-pcl_engine place-stewartia_pcl

# Build the top's H-tree alone on its placed database, into 4_0_htree.odb
.PHONY: htree
htree:
	@test -f $(TOP_RESULTS)/3_place.odb || { echo "htree: the top is not placed, run make place-stewartia_pcl"; exit 1; }
	$(TOP_MAKE) run RUN_SCRIPT=$(PROJECT_DIR)/flow/scripts/htree_alone.tcl RUN_LOG_NAME_STEM=htree

# Hold the placed engine to its floorplan targets
check-floorplan:
	$(ENGINE_MAKE) run OPENROAD_EXE=openroad RUN_SCRIPT=$(PROJECT_DIR)/scripts/check_floorplan.tcl RUN_LOG_NAME_STEM=check_floorplan

# Show the floorplan check failing on a rotated macro
check-floorplan-bad:
	$(MAKE) --no-print-directory -C tests/cases/floorplan_rotated_macro check

# Judge the constraints of each placed level before routing
early:
	signoff run signoff/pcl_engine.toml -j $(THREADS) --early $(ENGINE_RESULTS)/3_place.def --out $(SIGNOFF_DIR)/early_pcl_engine
	signoff run signoff/stewartia_pcl.toml -j $(THREADS) --early $(TOP_RESULTS)/3_place.def --out $(SIGNOFF_DIR)/early_stewartia_pcl

# Draw the routed layouts of both levels
KIT_LEF := $(FLOW_HOME)/platforms/ihp-sg13g2/lef
SRAM_LEF := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef
pictures:
	QT_QPA_PLATFORM=offscreen IMAGE_DEF=$(ENGINE_RESULTS)/6_final.def IMAGE_PNG=$(ENGINE_FLOW)/pcl_engine_route.png \
	  IMAGE_LEFS="$(KIT_LEF)/sg13g2_tech.lef $(KIT_LEF)/sg13g2_stdcell.lef $(SRAM_LEF)/RM_IHPSG13_1P_256x64_c2_bm_bist.lef $(SRAM_LEF)/RM_IHPSG13_1P_512x64_c2_bm_bist.lef" \
	  openroad -no_splash -exit $(PROJECT_DIR)/flow/stewartia_pcl/image.tcl
	QT_QPA_PLATFORM=offscreen IMAGE_DEF=$(TOP_RESULTS)/6_final.def IMAGE_PNG=$(TOP_FLOW)/stewartia_pcl_route.png \
	  IMAGE_LEFS="$(KIT_LEF)/sg13g2_tech.lef $(KIT_LEF)/sg13g2_stdcell.lef $(SRAM_LEF)/RM_IHPSG13_1P_512x32_c2_bm_bist.lef $(ENGINE_RESULTS)/pcl_engine.lef" \
	  openroad -no_splash -exit $(PROJECT_DIR)/flow/stewartia_pcl/image.tcl
	$(SPINE_PICTURE_PYTHON) $(PROJECT_DIR)/scripts/congestion_picture.py --def $(TOP_RESULTS)/6_final.def \
	  --lef $(KIT_LEF)/sg13g2_tech.lef $(KIT_LEF)/sg13g2_stdcell.lef $(SRAM_LEF)/RM_IHPSG13_1P_512x32_c2_bm_bist.lef $(ENGINE_RESULTS)/pcl_engine.lef \
	  --report $(TOP_FLOW)/reports/ihp-sg13g2/stewartia_pcl/base/congestion.rpt \
	  --window 0 900 2833.92 1442 --out $(TOP_FLOW)/stewartia_pcl_spine_congestion.png

# The congestion picture needs KLayout's Python module
SPINE_PICTURE_PYTHON ?= $(or $(PYTHON_EXE),python3)

# Checks run on every landing
ci:
	@bash scripts/ci_checks.sh

clean:
	rm -rf $(BUILD_DIR)/synth $(PNR_DIR) $(SIGNOFF_DIR)

# The project's own checks on the laid-out levels
own-checks: check-floorplan check-top-floorplan check-spine-tracks check-hold-buffers scan-shift flat-timing clock-report \
            check-htree bench-sim
	$(MAKE) --no-print-directory four-state FOUR_STATE_SOURCE=layout
