# Bench runs in the simulator, and their assertions shown failing on bad RTL

include $(PROJECT_DIR)/tools/bench_sim.mk

.PHONY: write-hold-bad engine-monitor-bad window-hold-bad status-window-bad
write-hold-bad:
	$(MAKE) --no-print-directory -C $(PROJECT_DIR)/tests/cases/write_hold_changed check PROJECT_DIR=$(PROJECT_DIR)

# the engines' port monitor on an engine whose result_valid has no reset
engine-monitor-bad:
	$(MAKE) --no-print-directory -C $(PROJECT_DIR)/tests/cases/engine_result_valid_unreset check PROJECT_DIR=$(PROJECT_DIR)

# the window_hold run on a header register that loads in every cycle
window-hold-bad:
	$(MAKE) --no-print-directory -C $(PROJECT_DIR)/tests/cases/header_every_cycle check PROJECT_DIR=$(PROJECT_DIR)

# the status_window run on a ring error that is set one cycle late
status-window-bad:
	$(MAKE) --no-print-directory -C $(PROJECT_DIR)/tests/cases/ring_error_late check PROJECT_DIR=$(PROJECT_DIR)
