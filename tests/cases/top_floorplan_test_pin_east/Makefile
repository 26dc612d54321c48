# Test pin on the east edge case for the top floorplan check

CASE_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_DIR ?= $(abspath $(CASE_DIR)/../../..)
WORK_DIR ?= $(PROJECT_DIR)/build/checks/top_floorplan_test_pin_east
BAD_DEF := $(WORK_DIR)/test_pin_east.def

.PHONY: check
check:
	@echo "top floorplan check with scan_en on the east edge, expecting it to fail on the pin's side"
	@test -f "$(TOP_DEF)" -a -f "$(ENGINE_DEF)" || { echo "top_floorplan_test_pin_east: FAIL, TOP_DEF or ENGINE_DEF is missing"; exit 1; }
	@mkdir -p $(WORK_DIR)
	@LEF_FILES="$(LEF_FILES)" LAYOUT_IN=$(TOP_DEF) LAYOUT_OUT=$(BAD_DEF) \
	  openroad -exit -no_init -no_splash $(CASE_DIR)/move_pin.tcl > $(WORK_DIR)/move_pin.log 2>&1 \
	  || { tail -3 $(WORK_DIR)/move_pin.log; echo "top_floorplan_test_pin_east: FAIL, no bad layout"; exit 1; }
	@out=$$($(MAKE) --no-print-directory -C $(PROJECT_DIR) check-top-floorplan \
	  TOP_LAYOUT=$(BAD_DEF) ENGINE_LAYOUT=$(ENGINE_DEF) CHECK_DIR=$(WORK_DIR) 2>&1); \
	status=$$?; \
	echo "$$out" | grep -E "check_top_floorplan: (FAIL|[0-9]+ failed)"; \
	if [ $$status -ne 0 ] && echo "$$out" | grep -q "FAIL  port scan_en at (.*) is off its place, the south side"; then \
	  echo "top_floorplan_test_pin_east: ok, the check rejected scan_en on the east edge"; \
	else \
	  echo "top_floorplan_test_pin_east: FAIL, the check did not reject scan_en on the east edge (exit $$status)"; exit 1; \
	fi
