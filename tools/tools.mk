# Tool commands and their project recipes

TOOLS_DIR := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_DIR ?= $(abspath $(TOOLS_DIR)/..)
BUILD_DIR ?= $(PROJECT_DIR)/build
THREADS ?= 4

# commands
SYNTH_CMD ?= gatesyn
SIM_CMD ?= poppy sim
VERILATE_CMD ?= poppy verilate
EQUIV_CMD ?= eqcheck
OPENROAD_EXE ?= /usr/local/bin/laypnr
export OPENROAD_EXE

# laypnr's hold repair pads ends that already meet the hold margin, against
# crosstalk and variation, unless it is told to mend only the ends that miss
export HOLD_REPAIR_MISSED_ONLY ?= -hold_missed_only

# the routers' hook that holds nets to a range of layers (hold_net_layers)
export NET_LAYERS_HOOK ?= $(abspath $(TOOLS_DIR))/net_layers.tcl

# kit views that the equivalence check reads
KIT_REF ?= $(PDK_ROOT)/ihp-sg13g2/libs.ref
EQUIV_LIBS ?= $(KIT_REF)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $(foreach size,256x64 512x64 512x32,$(KIT_REF)/sg13g2_sram/lib/RM_IHPSG13_1P_$(size)_c2_bm_bist_slow_1p08V_125C.lib)

# sources, with the package first
RTL_FILES := rtl/pcl_pkg.sv $(filter-out rtl/pcl_pkg.sv,$(patsubst $(PROJECT_DIR)/%,%,$(sort $(wildcard $(PROJECT_DIR)/rtl/*.sv))))
SDC_FILES := $(wildcard $(PROJECT_DIR)/constraints/*/*.sdc)
SYNTH_LEVELS := pcl_engine stewartia_pcl

.PHONY: synth equiv $(addprefix synth-,$(SYNTH_LEVELS)) $(addprefix equiv-,$(SYNTH_LEVELS))

synth: $(addprefix synth-,$(SYNTH_LEVELS))
equiv: equiv-pcl_engine

$(addprefix synth-,$(SYNTH_LEVELS)): synth-%: $(BUILD_DIR)/synth/%/synth.v

# synthesis of one level, with its log beside the netlist
$(BUILD_DIR)/synth/%/synth.v: $(addprefix $(PROJECT_DIR)/,$(RTL_FILES)) $(SDC_FILES) $(TOOLS_DIR)/synth.tcl
	@echo "synth: $* from $(words $(RTL_FILES)) RTL files"
	@rm -rf $(@D)
	@mkdir -p $(@D)
	@cd $(PROJECT_DIR) && { $(SYNTH_CMD) $(abspath $(TOOLS_DIR))/synth.tcl $* $(@D) $(THREADS) $(RTL_FILES) 2>&1; \
	  echo $$? > $(@D)/synth.status; } | tee $(@D)/synth.log
	@test "$$(cat $(@D)/synth.status)" = 0 || { echo "synth: $* FAILED, see $(@D)/synth.log"; rm -f $@; exit 1; }
	@grep -h 'FLOW-040' $(@D)/synth.log || true
	@echo "synth: $* done, $@"

# Equivalence of a synthesized level with its RTL. The checker refuses inputs reached through a
# symbolic link or lying in its own folder, so it runs in the real path with copies one folder below.
# The kit has no flop with a set pin, so a register that resets to 1 stores its complement behind
# a clear, and the pulse rule on clears cannot pair it. That rule is off, which leaves glitches on
# clocks and resets to the timing checks.
$(addprefix equiv-,$(SYNTH_LEVELS)): equiv-%: $(BUILD_DIR)/synth/%/synth.v
	@echo "equiv: $* netlist against its RTL"
	@work=$$(realpath $(BUILD_DIR))/synth/$*/equiv; \
	rm -rf $$work && mkdir -p $$work/in && \
	cp -r $(<D)/synth.v $(<D)/reference.v $(<D)/reference.v.boxes $(<D)/stages $$work/in/ && \
	{ echo "input_paths:"; \
	  echo "  - ['in/reference.v', 'in/reference.v.boxes']"; \
	  echo "  - ['in/synth.v', 'in/reference.v.boxes']"; \
	  echo "verilog_design1_top: '$*'"; \
	  echo "verilog_design2_top: '$*'"; \
	  echo "liberty_files: [$$(realpath $(EQUIV_LIBS) | sed "s/.*/'&'/" | paste -sd, -)]"; \
	  echo "mode: replace"; \
	  echo "golden_x: free"; \
	  echo "control_rule: off"; \
	  echo "coarse_cells: true"; \
	  echo "clock: ['clk']"; \
	  echo "hints: ['in/stages']"; \
	  echo "threads: $(THREADS)"; \
	  echo "budget_wall_s: 1800"; \
	  echo "report_json: report.json"; \
	  echo "log_file: eqcheck.log"; } > $$work/job.yaml && \
	cd $$work && $(EQUIV_CMD) --config job.yaml; \
	status=$$?; \
	if [ $$status -eq 0 ]; then echo "equiv: $* PASS"; else echo "equiv: $* FAILED (exit $$status), see $$work/eqcheck.log"; exit 1; fi

# Equivalence of a level's routed netlist with its RTL. Scan is held off, and the scan outputs,
# which the RTL ties low and the layout drives from the chains, are taken off both sides.
PNR_DIR ?= $(BUILD_DIR)/pnr
FINAL_NETLIST = $(PNR_DIR)/$*/results/ihp-sg13g2/$*/base/6_final.v
.PHONY: equiv-final $(addprefix equiv-final-,$(SYNTH_LEVELS))
equiv-final: $(addprefix equiv-final-,$(SYNTH_LEVELS))

$(addprefix equiv-final-,$(SYNTH_LEVELS)): equiv-final-%:
	@test -f $(FINAL_NETLIST) || { echo "equiv-final: $(FINAL_NETLIST) is missing"; exit 1; }
	@echo "equiv-final: $* routed netlist against its RTL"
	@work=$$(realpath $(BUILD_DIR))/synth/$*/equiv_final; \
	rm -rf $$work && mkdir -p $$work/in && \
	cd $(PROJECT_DIR) && \
	$(SYNTH_CMD) ref --top $* $(addprefix --lib ,$(EQUIV_LIBS)) $(if $(filter stewartia_pcl,$*),--blackbox pcl_engine) \
	  --remove-port scan_out -o $$work/in/reference.v --findings $$work/reference.findings $(RTL_FILES) > $$work/ref.log 2>&1 || \
	  { echo "equiv-final: reference of $* FAILED, see $$work/ref.log"; exit 1; }; \
	python3 $(PROJECT_DIR)/scripts/strip_port.py scan_out $(FINAL_NETLIST) $$work/in/netlist.v || exit 1; \
	{ echo "input_paths:"; \
	  echo "  - ['in/reference.v', 'in/reference.v.boxes']"; \
	  echo "  - ['in/netlist.v', 'in/reference.v.boxes']"; \
	  echo "verilog_design1_top: '$*'"; \
	  echo "verilog_design2_top: '$*'"; \
	  echo "liberty_files: [$$(realpath $(EQUIV_LIBS) | sed "s/.*/'&'/" | paste -sd, -)]"; \
	  echo "mode: replace"; \
	  echo "golden_x: free"; \
	  echo "control_rule: off"; \
	  echo "coarse_cells: true"; \
	  echo "clock: ['clk']"; \
	  echo "constants: {scan_en: 0}"; \
	  echo "threads: $(THREADS)"; \
	  echo "budget_wall_s: 1800"; \
	  echo "report_json: report.json"; \
	  echo "log_file: eqcheck.log"; } > $$work/job.yaml && \
	cd $$work && $(EQUIV_CMD) --config job.yaml; \
	status=$$?; \
	if [ $$status -eq 0 ]; then echo "equiv-final: $* PASS"; else echo "equiv-final: $* FAILED (exit $$status), see $$work/eqcheck.log"; exit 1; fi

# Print the commands that this folder's recipes call, for the checks that CI makes first
.PHONY: tool-commands
tool-commands:
	@echo $(firstword $(SYNTH_CMD)) $(firstword $(SIM_CMD)) $(firstword $(EQUIV_CMD)) $(notdir $(OPENROAD_EXE))
include $(TOOLS_DIR)/mutant_equiv.mk
