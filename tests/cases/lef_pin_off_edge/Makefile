# Pin off the die edge, a case for the abstract pin check

CASE_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_DIR ?= $(abspath $(CASE_DIR)/../../..)
CHECK_LEF_PINS ?= python3 $(PROJECT_DIR)/scripts/check_lef_pins.py

.PHONY: check
check:
	@echo "abstract pin check with hdr_valid 5 um inside the west edge, expecting it to fail"
	@out=$$($(CHECK_LEF_PINS) --lef $(CASE_DIR)/off_edge.lef --def $(CASE_DIR)/layout.def \
	  --signal-layers Metal2 Metal3 Metal4 Metal5 --supply-layer TopMetal2 2>&1); \
	status=$$?; \
	echo "$$out" | grep "FAIL"; \
	if [ $$status -ne 0 ] && echo "$$out" | grep -q "FAIL  pin hdr_valid lies off the die edge"; then \
	  echo "lef_pin_off_edge: ok, the check rejected the pin off the edge"; \
	else \
	  echo "lef_pin_off_edge: FAIL, the check did not reject the pin off the edge (exit $$status)"; exit 1; \
	fi
