# Engine partition layout

export DESIGN_NAME = pcl_engine
export DESIGN_NICKNAME = pcl_engine
export PLATFORM = ihp-sg13g2

PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
LEVEL_DIR := $(PROJECT_DIR)/flow/pcl_engine
HOOK_DIR := $(PROJECT_DIR)/flow/scripts
SRAM_DIR := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram

export WORK_HOME ?= $(PROJECT_DIR)/build/pnr/pcl_engine
export NUM_CORES ?= 4

# Netlist and constraints
export VERILOG_FILES = $(sort $(wildcard $(PROJECT_DIR)/rtl/*.sv))
# The netlist comes from the build folder that the project's make was given
ENGINE_BUILD_DIR := $(if $(BUILD_DIR),$(abspath $(BUILD_DIR)),$(PROJECT_DIR)/build)
export SYNTH_NETLIST_FILES ?= $(ENGINE_BUILD_DIR)/synth/pcl_engine/synth.v
export CONSTRAINTS_DIR = $(PROJECT_DIR)/constraints/pcl_engine
export SDC_FILE ?= $(LEVEL_DIR)/flow.sdc

# Libraries at both corners, SRAM views included
SRAMS = RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist
export ADDITIONAL_LEFS = $(foreach m,$(SRAMS),$(SRAM_DIR)/lef/$(m).lef)
export ADDITIONAL_SLOW_LIBS = $(foreach m,$(SRAMS),$(SRAM_DIR)/lib/$(m)_slow_1p08V_125C.lib)
export ADDITIONAL_FAST_LIBS = $(foreach m,$(SRAMS),$(SRAM_DIR)/lib/$(m)_fast_1p32V_m55C.lib)
export ADDITIONAL_TYP_LIBS = $(foreach m,$(SRAMS),$(SRAM_DIR)/lib/$(m)_typ_1p20V_25C.lib)
export ADDITIONAL_GDS = $(foreach m,$(SRAMS),$(SRAM_DIR)/gds/$(m).gds)
export CORNERS = slow fast

# Floorplan
# The outline holds the synthesized cells at 62% of the core that the SRAMs
# and their halos leave free. Synthesis gives 330,595 um2 of cells, and the
# scan swap adds 14.515 um2 to each of 4,165 flops, 391,051 um2 in all.
# At 62% that needs 630,727 um2 free. The five SRAMs take 522,825 um2 and
# their halos 180,965 um2, so the core needs about 1,334,500 um2.
# The column sets the core height. The SRAMs are 666.46 um tall, their halos
# and gaps take 225 um (5 above bank 0, 80 in each shared band, 10 between
# back-to-back macros twice, 40 under the rule bank), the two shared bands
# 15.12 um each, and the south band 24.26 um. Snapping each macro to a row
# boundary takes the rest of 253 rows (956.34 um), so the core is 1,394.88 um
# wide (2,906 sites), which gives 62.05%. Ports need only a few microns
# outside the core.
export DIE_AREA = 0 0 1404.48 970.20
export CORE_AREA = 4.80 7.56 1399.68 963.90
export FLOORPLAN_SETTINGS = $(LEVEL_DIR)/floorplan.tcl
export MAKE_TRACKS = $(HOOK_DIR)/tracks.tcl
export FASTROUTE_TCL = $(HOOK_DIR)/fastroute.tcl
export POST_FLOORPLAN_TCL = $(HOOK_DIR)/floorplan_post.tcl
export MACRO_PLACEMENT_TCL = $(HOOK_DIR)/macro_column.tcl
# The column script draws its own halos, so the macro placer adds none
export MACRO_PLACE_HALO = 0 0
export PDN_TCL = $(HOOK_DIR)/pdn.tcl

# Placement
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(HOOK_DIR)/scan_stitch.tcl
export POST_GLOBAL_PLACE_TCL = $(HOOK_DIR)/read_registers.tcl
export PLACE_DENSITY = 0.70
# Timing-driven placement is off on this kit once scan flops are in
export GPL_TIMING_DRIVEN = 0
export HOLD_SLACK_MARGIN = 0.1
# Hold repair leaves the SRAM inputs 0.2 ns, against 0.1 ns elsewhere, for the
# slack that flat timing loses there to the kit Liberty's pin capacitance
# ranges and that the routed wires take from the estimates. The value was set
# by trial, as the run record Engine SRAM input hold describes.
export SRAM_HOLD_UNCERTAINTY = 0.15
# Repair keeps a fifth of each slew and load limit in hand for the extracted wires
export SLEW_MARGIN = 20
export CAP_MARGIN = 20

# Routing
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5

# Clock tree
# The kit's fanout limit of 8 binds the tree too, so clusters stay at 8 sinks.
# The tree's own skew is held to 0.25 ns, leaving the rest of the 0.6 ns
# flat limit to the top's taps and branch.
export CTS_ARGS = -sink_clustering_size 8 -distance_between_buffers 150 -max_skew 0.25
# Repair waits for the SDC to be read again with the tree built, because the
# port budgets count from the mean clock arrival.
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(HOOK_DIR)/cts_post.tcl
export LEVEL_SDC = $(SDC_FILE)
export SRAM_CLOCK_ADVANCE = 0.3

# Filling
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2

# Routing repair
export POST_DETAIL_ROUTE_TCL = $(HOOK_DIR)/route_eco.tcl
