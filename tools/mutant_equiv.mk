# Equivalence of surviving mutants with the RTL

MUTANT_DIR ?= $(PROJECT_DIR)/tests/mutants
MUTANT_WORK ?= $(BUILD_DIR)/mutant_equiv
MUTANT_NAMES := $(basename $(notdir $(filter-out %.both.patch,$(wildcard $(MUTANT_DIR)/*.patch))))
MUTANT_BUDGET_S ?= 900

# The interface description holds scan_en and test_mode at 0 in function, and the
# reset must be held for 8 cycles.
MUTANT_JOB_KEYS = "mode: reset" "reset: {rst_n: 0}" "reset_cycles: 8" "constants: {scan_en: 0, test_mode: 0}" \
  "golden_x: free" "control_rule: off" "coarse_cells: true" "clock: ['clk']"

# keys for a weaker claim, such as "unset_registers: chosen_after_reset"
MUTANT_EXTRA_KEYS ?=

.PHONY: mutant-equiv $(addprefix mutant-equiv-,$(MUTANT_NAMES))

mutant-equiv: $(addprefix mutant-equiv-,$(MUTANT_NAMES))

# Patch a copy of the RTL, synthesize it flat and prove it against a flat reference of the RTL
# from reset. NAME.both.patch, where it exists, goes into both sides first. Exit 0 is a proof,
# 1 a difference (waves in diff.vcd) and 2 no answer within the budget.
$(addprefix mutant-equiv-,$(MUTANT_NAMES)): mutant-equiv-%:
	@echo "mutant-equiv: $* from tests/mutants/$*.patch"
	@work=$$(realpath -m $(MUTANT_WORK))/$*; both=$(MUTANT_DIR)/$*.both.patch; \
	rm -rf $$work && mkdir -p $$work/equiv/in $$work/golden && cp -r $(PROJECT_DIR)/rtl $$work/golden/rtl && \
	if [ -f $$both ]; then echo "mutant-equiv: $* with $*.both.patch on both sides"; \
	  patch -s -p1 -d $$work/golden < $$both || { echo "mutant-equiv: $* patch FAILED"; exit 1; }; fi; \
	cp -r $$work/golden/rtl $$work/rtl && \
	patch -s -p1 -d $$work < $(MUTANT_DIR)/$*.patch || { echo "mutant-equiv: $* patch FAILED"; exit 1; }; \
	cd $$work/golden && $(SYNTH_CMD) ref --top stewartia_pcl $(addprefix --lib ,$(EQUIV_LIBS)) -o $$work/equiv/in/golden.v \
	  --findings $$work/golden.findings $(RTL_FILES) > $$work/ref.log 2>&1 || \
	  { echo "mutant-equiv: $* reference FAILED, see $$work/ref.log"; exit 1; }; \
	cd $(PROJECT_DIR) && SYNTH_FLAT=1 $(SYNTH_CMD) $(abspath $(TOOLS_DIR))/synth.tcl stewartia_pcl $$work/synth $(THREADS) \
	  $(addprefix $$work/,$(RTL_FILES)) > $$work/synth.log 2>&1 || \
	  { echo "mutant-equiv: $* synthesis FAILED, see $$work/synth.log"; exit 1; }; \
	cp -r $$work/synth/synth.v $$work/synth/stages $$work/equiv/in/ && \
	{ echo "input_paths:"; \
	  echo "  - ['in/golden.v', 'in/golden.v.boxes']"; \
	  echo "  - ['in/synth.v', 'in/golden.v.boxes']"; \
	  echo "verilog_design1_top: 'stewartia_pcl'"; \
	  echo "verilog_design2_top: 'stewartia_pcl'"; \
	  echo "liberty_files: [$$(realpath $(EQUIV_LIBS) | sed "s/.*/'&'/" | paste -sd, -)]"; \
	  for key in $(MUTANT_JOB_KEYS) $(MUTANT_EXTRA_KEYS); do echo "$$key"; done; \
	  echo "hints: ['in/stages']"; \
	  echo "threads: $(THREADS)"; \
	  echo "budget_wall_s: $(MUTANT_BUDGET_S)"; \
	  echo "trace_vcd: diff.vcd"; \
	  echo "report_json: report.json"; \
	  echo "log_file: eqcheck.log"; } > $$work/equiv/job.yaml && \
	cd $$work/equiv && start=$$(date +%s) && $(EQUIV_CMD) --config job.yaml > run.log 2>&1; \
	status=$$?; seconds=$$(( $$(date +%s) - start )); \
	grep -h "Verdict" run.log | sed 's/.*\] //' > verdict.txt; \
	case $$status in \
	  0) echo "mutant-equiv: $* proved equivalent in $$seconds s";; \
	  1) echo "mutant-equiv: $* differs ($$seconds s), waves in $$work/equiv/diff.vcd";; \
	  2) echo "mutant-equiv: $* no answer in $$seconds s";; \
	  *) echo "mutant-equiv: $* check could not run (exit $$status)";; \
	esac; \
	cat verdict.txt; \
	[ $$status -eq 0 ]
