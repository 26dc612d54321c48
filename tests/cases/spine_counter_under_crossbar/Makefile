# Counter under a crossbar, for the spine track check

CASE_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
BAD_DB := $(TRACK_DIR)/counter_under_crossbar.odb

.PHONY: check
check:
	@echo "spine track check with counter 3 moved under the west crossbar, expecting it to fail on that counter"
	@mkdir -p $(TRACK_DIR)
	@$(TOP_MAKE) run WORK_HOME=$(TRACK_DIR) BUILD_ROOT=$(TRACK_DIR) RUN_LOG_NAME_STEM=move_counter \
	  RUN_SCRIPT=$(CASE_DIR)/move_counter.tcl $(TRACK_VARS) BAD_DB=$(BAD_DB) > $(TRACK_DIR)/move_counter.log 2>&1 \
	  || { tail -3 $(TRACK_DIR)/move_counter.log; echo "spine_counter_under_crossbar: FAIL, no bad floorplan"; exit 1; }
	@test -f $(BAD_DB) || { echo "spine_counter_under_crossbar: FAIL, no bad floorplan"; exit 1; }
	@out=$$($(TOP_MAKE) run WORK_HOME=$(TRACK_DIR) BUILD_ROOT=$(TRACK_DIR) RUN_LOG_NAME_STEM=check_spine_tracks \
	  RUN_SCRIPT=$(PROJECT_DIR)/scripts/check_spine_tracks.tcl $(TRACK_VARS) TRACK_DB=$(BAD_DB) \
	  TRACK_TABLE=$(TRACK_DIR)/cuts.txt 2>&1); \
	status=$$?; \
	echo "$$out" | grep -E "check_spine_tracks: FAIL"; \
	if [ $$status -ne 0 ] && echo "$$out" | grep -q "FAIL memory .*counter[^ ]*3[^ ]* .* stands under the west crossbar"; then \
	  echo "spine_counter_under_crossbar: ok, the check rejected the counter under the crossbar"; \
	else \
	  echo "spine_counter_under_crossbar: FAIL, the check did not reject the counter under the crossbar (exit $$status)"; exit 1; \
	fi
