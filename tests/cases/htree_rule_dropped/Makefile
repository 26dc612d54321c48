# H-tree nets without their rule, a case for the routed H-tree check

CASE_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_DIR ?= $(abspath $(CASE_DIR)/../../..)
WORK_DIR ?= $(PROJECT_DIR)/build/checks/htree_rule_dropped
TOP_DEF ?=

.PHONY: check
check:
	@echo "routed H-tree check with the clk_htree rule taken off every H-tree net, expecting it to fail"
	@test -f "$(TOP_DEF)" || { echo "htree_rule_dropped: FAIL, the case needs the top's routed DEF, got '$(TOP_DEF)'"; exit 1; }
	@mkdir -p $(WORK_DIR)
	@sed '/^    - clk_htree_/s/ + NONDEFAULTRULE clk_htree//' $(TOP_DEF) > $(WORK_DIR)/stewartia_pcl.def
	@if grep -q '^    - clk_htree_.*NONDEFAULTRULE' $(WORK_DIR)/stewartia_pcl.def \
	  || ! grep -q '^    - clk_htree_trunk_1 ' $(WORK_DIR)/stewartia_pcl.def; then \
	  echo "htree_rule_dropped: FAIL, the rule could not be taken off the H-tree nets"; exit 1; \
	fi
	@out=$$($(MAKE) --no-print-directory -C $(PROJECT_DIR) check-htree \
	  HTREE_LAYOUT=$(WORK_DIR)/stewartia_pcl.def CHECK_DIR=$(WORK_DIR) 2>&1); \
	status=$$?; \
	echo "$$out" | grep -E "check_htree: (FAIL  [0-9]+ (trunk|branch|stub) nets|[0-9]+ failed)"; \
	if [ $$status -ne 0 ] && echo "$$out" | grep -Eq "FAIL  [1-9][0-9]* trunk nets carry no clk_htree rule" \
	  && echo "$$out" | grep -Eq "FAIL  [1-9][0-9]* branch nets carry no clk_htree rule" \
	  && echo "$$out" | grep -Eq "FAIL  [1-9][0-9]* stub nets carry no clk_htree rule"; then \
	  echo "htree_rule_dropped: ok, the check failed on the H-tree nets without their rule (exit $$status)"; \
	else \
	  echo "htree_rule_dropped: FAIL, the check did not fail on the H-tree nets without their rule (exit $$status)"; exit 1; \
	fi
