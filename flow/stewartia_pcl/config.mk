# STEWARTIA-PCL top level

export DESIGN_NAME = stewartia_pcl
export DESIGN_NICKNAME = stewartia_pcl
export PLATFORM = ihp-sg13g2

TOP_FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_ROOT := $(abspath $(TOP_FLOW_DIR)/../..)
BUILD_ROOT ?= $(PROJECT_ROOT)/build

# Netlist and constraints
export SYNTH_NETLIST_FILES ?= $(BUILD_ROOT)/synth/stewartia_pcl/synth.v
MODE_SDC ?= $(PROJECT_ROOT)/constraints/stewartia_pcl/func.sdc

# Read the mode SDC through a one-line file, because the flow copies SDC_FILE
# away from the shared files that the mode SDC sources beside itself
SDC_WRAPPER := $(BUILD_ROOT)/pnr/stewartia_pcl/func_wrapper.sdc
$(shell mkdir -p $(dir $(SDC_WRAPPER)) && echo "source $(MODE_SDC)" > $(SDC_WRAPPER))
export SDC_FILE ?= $(SDC_WRAPPER)

# Engine partition views
ENGINE_RESULTS ?= $(BUILD_ROOT)/pnr/pcl_engine/results/ihp-sg13g2/pcl_engine/base
ENGINE_LEF ?= $(ENGINE_RESULTS)/pcl_engine.lef
ENGINE_SLOW_LIB ?= $(ENGINE_RESULTS)/pcl_engine_slow.lib
ENGINE_FAST_LIB ?= $(ENGINE_RESULTS)/pcl_engine_fast.lib

# Hit-counter memories
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
COUNTER_SRAM = RM_IHPSG13_1P_512x32_c2_bm_bist

export ADDITIONAL_LEFS = $(SRAM_DIR)/lef/$(COUNTER_SRAM).lef $(ENGINE_LEF)
ENGINE_GDS ?= $(ENGINE_RESULTS)/6_final.gds
export ADDITIONAL_GDS = $(SRAM_DIR)/gds/$(COUNTER_SRAM).gds $(ENGINE_GDS)

# Corners
export CORNERS = slow fast
export SLOW_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
                        $(SRAM_DIR)/lib/$(COUNTER_SRAM)_slow_1p08V_125C.lib \
                        $(ENGINE_SLOW_LIB)
export FAST_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
                        $(SRAM_DIR)/lib/$(COUNTER_SRAM)_fast_1p32V_m55C.lib \
                        $(ENGINE_FAST_LIB)

# Floorplan
# Two rows of two partitions around the spine. The partition outline is the
# engine layout's. The channel is 52 Metal2 tracks (at most 25 um) and the spine
# 106 rows (957 Metal3 tracks). The partition width and the channel are multiples
# of 0.48 um, so mirrored partitions keep their pins on the vertical tracks.
# Block 2833.92 x 2342.34 um (6.64 mm2, 1.21:1).
export PARTITION_WIDTH = 1404.48
export PARTITION_HEIGHT = 970.20
export CHANNEL_WIDTH = 24.96
export SPINE_HEIGHT = 401.94
BLOCK_WIDTH := $(shell awk 'BEGIN { printf "%.2f", 2 * $(PARTITION_WIDTH) + $(CHANNEL_WIDTH) }')
BLOCK_HEIGHT := $(shell awk 'BEGIN { printf "%.2f", 2 * $(PARTITION_HEIGHT) + $(SPINE_HEIGHT) }')
export DIE_AREA = 0 0 $(BLOCK_WIDTH) $(BLOCK_HEIGHT)
export CORE_AREA = 0 0 $(BLOCK_WIDTH) $(BLOCK_HEIGHT)
export MAKE_TRACKS = $(PROJECT_ROOT)/flow/scripts/tracks.tcl
export MACRO_PLACEMENT_TCL = $(TOP_FLOW_DIR)/macro_place.tcl
# Counters of the west half at x 92.16 to 508.80 and 945.12 to 1,361.76 um,
# clear of the crossbar under the west key pins (738 to 937 um) and of the south
# engine's result pins (from 521 um), mirrored east, each 5 um from the engine
# edge that its back faces
export COUNTER_OUTER_X = 92.16
export COUNTER_INNER_X = 945.12
export COUNTER_EDGE_GAP = 5
# Counter orientations, by engine: MX and R180 stand at the spine's south edge
# with their pins to the north, R0 and MY at its north edge with their pins to the south
export COUNTER_ORIENTS ?= 0 MX 3 R0 2 MY 1 R180
# A counter's 25 um pin halo leaves room for the vertical tracks of its pin
# edge, which were the worst gcells with 15 um
export COUNTER_HALO = 25 5
export TAPCELL_TCL = $(TOP_FLOW_DIR)/rows.tcl
export MACRO_PLACE_HALO = 0 0

# Routing layers
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = TopMetal1
export FASTROUTE_TCL = $(PROJECT_ROOT)/flow/scripts/fastroute.tcl
# The spine runs short of horizontal tracks, not of pin access, so the global
# route keeps less of Metal3 in reserve than the engine's half
export METAL3_ADJUSTMENT = 0.3
# Over a counter only Metal5 and TopMetal1 are free. Every turn from one to the
# other there takes two TopMetal1 vias, whose Metal5 pads cover Metal5 tracks
# that the global route does not count, and the router's faults gathered there.
# TopMetal1 is blocked for signal wires over the counters, so that the wires
# cross them straight on Metal5 and turn beside them, where Metal4 is free.
export OVER_MACRO_BLOCKAGE = $(COUNTER_SRAM) TopMetal1
# The H-tree's trunk and stubs run upright on TopMetal1 and its branches
# along the spine on Metal5, the two layers of this range
export CLOCK_ROUTING_LAYERS = Metal5-TopMetal1

# Power grid
export PDN_TCL = $(TOP_FLOW_DIR)/pdn.tcl

# Ports
export IO_PLACER_H = Metal3 Metal5
export IO_PLACER_V = Metal2 Metal4
export PRE_IO_PLACEMENT_TCL = $(TOP_FLOW_DIR)/pins.tcl

# Scan
export FLOORPLAN_SETTINGS = $(TOP_FLOW_DIR)/scan.tcl
export POST_FLOORPLAN_TCL = $(TOP_FLOW_DIR)/floorplan_post.tcl
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(PROJECT_ROOT)/flow/scripts/scan_stitch.tcl
# The chains are stitched again after global placement (place_post.tcl). They
# run by columns, so that each crosses an upright cut of the spine once.
export SCAN_ORDER = columns
export PROJECT_ROOT

# Placement
# The spine holds its cells at about 45% of its free area. At 0.85 the
# crossbars packed against the inner counters and the global route overflowed
# there; 0.70 spread them (0.60 lengthened the buses and overflowed more).
export PLACE_DENSITY = 0.70
# The header and pass-through input registers stand beside their pins, in
# twelve columns 36 um apart from the west edge, through global placement.
# Packed into eight columns 20 um apart they left the west end with the worst
# gcells of the global route and a third of the router's faults.
export PRE_GLOBAL_PLACE_TCL = $(TOP_FLOW_DIR)/input_registers.tcl
export POST_GLOBAL_PLACE_TCL = $(TOP_FLOW_DIR)/place_post.tcl
# Ports that keep no buffer of their own: the clock and the test straps
export PORT_BUFFER_CELL = sg13g2_buf_1
export PORT_BUFFER_SKIP = clk test_mode scan_en
export INPUT_REGISTER_PORTS = hdr_* pt_in*
export INPUT_REGISTER_COLUMNS = 12
export INPUT_REGISTER_PITCH = 36
export PRE_RESIZE_TCL = $(TOP_FLOW_DIR)/partition_buffers.tcl
export POST_RESIZE_TCL = $(TOP_FLOW_DIR)/place_repair.tcl

# Clock tree
# The H-tree script builds the trunk, branches and stubs to the four partition
# clock pins, the register and counter branches, and the register tree, then
# leaves the flow's own tree-builder call nothing to build. The register branch
# is balanced to a tap arrival plus the engine's mean insertion at the slow
# corner: 1.93 ns from the partition pin to the engine's registers in the flat
# clock report of run R14 (1.85 to 2.10 ns). Balanced to 2.1 ns, the late end of
# that range, the top's registers came 0.22 ns after the engines' and the input
# registers led the mean arrival by 0.009 ns instead of the planned 0.25 ns,
# which left flat hold at the header pins 0.007 ns short at the fast corner.
export PRE_CTS_TCL = $(TOP_FLOW_DIR)/htree.tcl
export ENGINE_CLOCK_INSERTION ?= 1.93
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(PROJECT_ROOT)/flow/scripts/cts_post.tcl
export LEVEL_SDC = $(SDC_FILE)
export HOLD_SLACK_MARGIN = 0.05
# Hold repair mends only the ends that miss the margin. Left to itself the
# router's repair also pads ends that meet it, which put about 600 cells into
# each routed repair round (the option comes with the tool settings).
export HOLD_REPAIR_ARGS = $(HOLD_REPAIR_MISSED_ONLY)
# Repair keeps a fifth of each slew and load limit in hand for the extracted wires
export SLEW_MARGIN = 20
export CAP_MARGIN = 20

# Filling
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2

# Global routing
# The global route still ends with some overflow beside the inner counters (an
# open item of the floorplan), so it goes on, and detailed routing runs its
# full course from it.
export GLOBAL_ROUTE_ARGS = -congestion_iterations 30 -congestion_report_iter_step 5 -verbose -allow_congestion
export PRE_GLOBAL_ROUTE_TCL = $(TOP_FLOW_DIR)/grt_pre.tcl

# Timing repair on the routed wires
# The detailed route takes some nets round the crowded band beside the west
# inner counter: the crossbars' key bits run two to six times their distance,
# on cells too weak for such loads. The stage reads the routed wires as the
# sign-off corners do: the kit's via resistance, which is ten times the
# platform's RC settings, and the extracted capacitance with 12% added at the
# slow corner (max RC) and taken off at the fast one (min RC). Read so, the
# routed top of trial T34 missed setup by 1.25 ns where the platform's settings
# read 0.54 ns. Each round repairs slew and load, resizes cells for setup with
# 0.1 ns in hand, repairs hold, and routes the changed nets again; the rounds
# end once setup has its margin. The third round buffers every net whose slew
# is over 40% of its limit, which mends long weak wires that resizing cannot.
# Buffering in the setup repair, on its own estimates of the new wires, put in
# 2,000 to 2,900 buffers a round, and a round at 30% of the slew limit 1,600;
# the router then left hundreds of faults (trials T34 and T35). A route that
# ends with faults goes on for up to two more calls. Hold repair keeps 0.05 ns
# in hand here as at the tree and the global route: 0.1 ns put 3.6 to 4.2% of
# the cell area in hold buffers, 0.05 ns 3.0% (trials T37 to T39). On trial
# T37 these extracted corners read setup 0.05 ns below sign-off and hold
# 0.012 ns above it.
# The detailed route, and the repair rounds after it, hold the H-tree to its
# planned layers again, as the global route does
export PRE_DETAIL_ROUTE_TCL = $(TOP_FLOW_DIR)/htree_layers.tcl
export POST_DETAIL_ROUTE_TCL = $(PROJECT_ROOT)/flow/scripts/route_timing_eco.tcl
export ECO_RCX_RULES = $(PLATFORM_DIR)/rcx_patterns.rules
export CORNER_CAP_SCALE = slow 1.12 fast 0.88
export ECO_ROUNDS = 20 20 60 20
export ECO_ROUTE_RETRIES = 2
export ECO_CAP_MARGIN = 20
export ECO_SETUP_MARGIN = 0.1
export ECO_HOLD_MARGIN = 0.05
# Once the repair meets, the hold cells that the routed wires can spare at
# every corner are taken out, keeping the hold margin and 0.02 ns for the wire
# that replaces each. About 80% of R12's hold cells had that much in hand.
export ECO_HOLD_RECOVERY_GUARD = 0.02
# Then the antennas are checked again with each block input's gate area on
# every layer, as sign-off reads it, and bridged where that breaks a rule
export ECO_BLOCK_PIN_ANTENNAS = 1
