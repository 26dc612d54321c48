# Flat timing and clock reports over both levels

# Each session reads, at both levels, the SPEF of its own corner as the sign-off
# corners read the wires: the top's from its layout's extraction step, and the
# engine's from its layout's extraction step (ENGINE_EXTRACT_DIR), from which
# the engine's timing views that the top's layout and sign-off read are written.
FLAT_DIR ?= $(BUILD_DIR)/flat
FLAT_ENGINE_NETLIST ?= $(ENGINE_RESULTS)/6_final.v
FLAT_ENGINE_SPEF_slow ?= $(ENGINE_EXTRACT_DIR)/6_final_slow.spef
FLAT_ENGINE_SPEF_fast ?= $(ENGINE_EXTRACT_DIR)/6_final_fast.spef
FLAT_TOP_NETLIST ?= $(TOP_RESULTS)/6_final.v
FLAT_TOP_SPEF_slow ?= $(TOP_RESULTS)/6_final_slow.spef
FLAT_TOP_SPEF_fast ?= $(TOP_RESULTS)/6_final_fast.spef
FLAT_ENGINE_SPEFS ?=
FLAT_STA ?= sta
FLAT_TIMEOUT ?= 3600
FLAT_MODES := func scan_shift scan_capture
FLAT_CORNERS := slow fast
FLAT_SESSIONS := $(foreach mode,$(FLAT_MODES),$(addprefix $(mode)_,$(FLAT_CORNERS)))

# inputs handed to a session of corner $(1)
flat_inputs = FLOW_HOME=$(FLOW_HOME) FLAT_ENGINE_NETLIST=$(FLAT_ENGINE_NETLIST) FLAT_ENGINE_SPEF=$(FLAT_ENGINE_SPEF_$(1)) \
  FLAT_TOP_NETLIST=$(FLAT_TOP_NETLIST) FLAT_TOP_SPEF=$(FLAT_TOP_SPEF_$(1)) FLAT_ENGINE_SPEFS='$(FLAT_ENGINE_SPEFS)'
flat_run = timeout $(FLAT_TIMEOUT) env $(call flat_inputs,$(1)) $(FLAT_STA) -no_splash -threads $(THREADS) -exit

.PHONY: flat-timing clock-report flat-timing-bad clock-report-bad

# Time every mode at both corners, one session each, and print the table
flat-timing:
	@mkdir -p $(FLAT_DIR)/timing
	@rm -f $(FLAT_DIR)/timing/*.row
	@$(MAKE) --no-print-directory -k $(addprefix flat-session-,$(FLAT_SESSIONS)) || true
	@echo "flat-timing: slacks in ns, reports in $(FLAT_DIR)/timing"
	@printf '%-13s %-5s %9s %11s %9s %11s %9s %9s %7s  %s\n' mode corner "setup WNS" "setup TNS" "hold WNS" \
	  "hold TNS" "X setup" "X hold" unannot verdict
	@failed=0; \
	for session in $(FLAT_SESSIONS); do \
	  row=$(FLAT_DIR)/timing/$$session.row; \
	  if [ -f $$row ]; then cat $$row; grep -q 'PASS$$' $$row || failed=1; \
	  else printf '%-19s no result, see %s  FAIL\n' $$session $(FLAT_DIR)/timing/$$session.log; failed=1; fi; \
	done; \
	if [ $$failed -ne 0 ]; then echo "flat-timing: FAIL"; exit 1; fi; \
	echo "flat-timing: PASS"

flat-session-%:
	@echo "flat-timing: $* started"
	@session=$*; start=$$(date +%s); \
	FLAT_MODE=$${session%_*} FLAT_CORNER=$${session##*_} FLAT_OUT=$(FLAT_DIR)/timing \
	  $(call flat_run,$(lastword $(subst _, ,$*))) $(PROJECT_DIR)/scripts/flat_timing.tcl > $(FLAT_DIR)/timing/$*.log 2>&1; \
	status=$$?; \
	grep -E '^flat_timing: (FAIL|PASS|parasitics|summary)' $(FLAT_DIR)/timing/$*.log | sed 's/^flat_timing/flat-timing: $*/'; \
	echo "flat-timing: $* ended with exit $$status after $$(( $$(date +%s) - start )) s"; \
	exit $$status

# Report the clock at both corners in functional mode
CLOCK_DIR = $(FLAT_DIR)/clock
clock-report:
	@mkdir -p $(CLOCK_DIR)
	@rm -f $(CLOCK_DIR)/*.row
	@$(MAKE) --no-print-directory -k $(addprefix clock-session-,$(FLAT_CORNERS)) || true
	@echo "clock-report: figures in ns, reports in $(CLOCK_DIR)"
	@printf '%-5s %9s %9s %9s %9s  %s\n' corner taps insertion skew "SRAMs out" verdict
	@failed=0; \
	for corner in $(FLAT_CORNERS); do \
	  row=$(CLOCK_DIR)/clock_$$corner.row; \
	  if [ -f $$row ]; then cat $$row; grep -q 'PASS$$' $$row || failed=1; \
	  else printf '%-5s no result, see %s  FAIL\n' $$corner $(CLOCK_DIR)/clock_$$corner.log; failed=1; fi; \
	done; \
	echo "clock-report: SRAMs out counts the SRAM clock advances outside their window at slow, which is not judged"; \
	if [ $$failed -ne 0 ]; then echo "clock-report: FAIL"; exit 1; fi; \
	echo "clock-report: PASS"

clock-session-%:
	@echo "clock-report: $* corner started"
	@mkdir -p $(CLOCK_DIR)
	@rm -f $(CLOCK_DIR)/clock_$*.row $(CLOCK_DIR)/clock_$*.data
	@start=$$(date +%s); \
	FLAT_CORNER=$* FLAT_OUT=$(CLOCK_DIR) \
	  $(call flat_run,$*) $(PROJECT_DIR)/scripts/clock_report.tcl > $(CLOCK_DIR)/clock_$*.log 2>&1; \
	status=$$?; \
	grep -E '^clock_report: (sinks|early input|tap spread|insertion|skew|SRAM clock|parasitics|summary|FAIL|PASS)' \
	  $(CLOCK_DIR)/clock_$*.log | sed 's/^clock_report/clock-report: $*/'; \
	echo "clock-report: $* ended with exit $$status after $$(( $$(date +%s) - start )) s"; \
	exit $$status

# Write the tap-arrival report of a run from both corners' figures. A corner is
# timed again only when its figures are missing or older than the layouts, and
# its figures count even where the corner failed its limits. A missing input
# is left to the session, which fails on it and writes no figures.
TAP_REPORT ?= $(PROJECT_DIR)/runs/tap_arrival.rst
RUN_NAME ?=
RUN_COMMIT ?= $(shell git -C $(PROJECT_DIR) rev-parse --short HEAD 2>/dev/null)
CLOCK_INPUTS = $(FLAT_ENGINE_NETLIST) $(foreach corner,$(FLAT_CORNERS),$(FLAT_ENGINE_SPEF_$(corner)) $(FLAT_TOP_SPEF_$(corner))) \
  $(FLAT_TOP_NETLIST) \
  $(PROJECT_DIR)/scripts/clock_report.tcl $(PROJECT_DIR)/scripts/flat_timing.tcl

.PHONY: tap-report tap-report-names
tap-report: tap-report-names $(foreach corner,$(FLAT_CORNERS),$(CLOCK_DIR)/clock_$(corner).data)
	@echo "tap-report: writing $(TAP_REPORT) for run $(RUN_NAME) at commit $(RUN_COMMIT)"
	@tclsh $(PROJECT_DIR)/scripts/tap_report.tcl $(TAP_REPORT) "$(RUN_NAME)" "$(RUN_COMMIT)" \
	  $(foreach corner,$(FLAT_CORNERS),$(CLOCK_DIR)/clock_$(corner).data)

tap-report-names:
	@test -n "$(RUN_NAME)" || { echo "tap-report: FAIL, set RUN_NAME to the run that made the layouts"; exit 1; }
	@test -n "$(RUN_COMMIT)" || { echo "tap-report: FAIL, no commit for RUN_COMMIT"; exit 1; }

$(CLOCK_DIR)/clock_%.data: $(wildcard $(CLOCK_INPUTS))
	-@$(MAKE) --no-print-directory clock-session-$*
	@test -f $@ || { echo "tap-report: FAIL, the $* corner wrote no figures, see $(CLOCK_DIR)/clock_$*.log"; exit 1; }

# Show both checks failing on bad inputs. The cases run at the slow corner; the
# typical-SPEF case also hands a fast session the typical files.
FLAT_CASE_VARS = FLAT_ENGINE_NETLIST=$(FLAT_ENGINE_NETLIST) FLAT_ENGINE_SPEF=$(FLAT_ENGINE_SPEF_slow) \
  FLAT_TOP_NETLIST=$(FLAT_TOP_NETLIST) FLAT_TOP_SPEF=$(FLAT_TOP_SPEF_slow) FLAT_STA=$(FLAT_STA) \
  FLAT_TIMEOUT=$(FLAT_TIMEOUT) THREADS=$(THREADS) FLAT_CASE_OUT=$(FLAT_DIR)/cases

flat-timing-bad:
	@$(MAKE) --no-print-directory -C tests/cases/flat_missing_spef check $(FLAT_CASE_VARS)
	@$(MAKE) --no-print-directory -C tests/cases/flat_partial_spef check $(FLAT_CASE_VARS)
	@$(MAKE) --no-print-directory -C tests/cases/flat_typical_spef check $(FLAT_CASE_VARS) \
	  FLAT_TOP_TYPICAL_SPEF=$(TOP_RESULTS)/6_final.spef FLAT_ENGINE_FLOW_SPEF=$(ENGINE_RESULTS)/6_final.spef \
	  FLAT_ENGINE_SPEF_FAST=$(FLAT_ENGINE_SPEF_fast) FLAT_TOP_SPEF_FAST=$(FLAT_TOP_SPEF_fast)

clock-report-bad:
	@$(MAKE) --no-print-directory -C tests/cases/clock_late_tap check $(FLAT_CASE_VARS) \
	  FLAT_CASE_OUT=$(abspath $(FLAT_DIR))/cases
