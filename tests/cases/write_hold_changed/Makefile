# Write data that changes at every edge

PROJECT_DIR ?= $(abspath ../../..)
include $(PROJECT_DIR)/tools/tools.mk
include $(PROJECT_DIR)/tools/bench_sim.mk
CASE_WORK_DIR ?= $(PROJECT_DIR)/build/cases/write_hold_changed

.PHONY: check
check:
	@rm -rf $(CASE_WORK_DIR) && mkdir -p $(CASE_WORK_DIR)
	@cp -r $(PROJECT_DIR)/rtl $(CASE_WORK_DIR)/rtl
	@python3 $(CURDIR)/load_every_edge.py $(CASE_WORK_DIR)/rtl/pcl_trie_stage.sv
	@$(call bench_sim_files,$(CASE_WORK_DIR)/rtl,$(CASE_WORK_DIR)/files.f)
	@echo "write hold: bench run test=config on write data that loads at every edge"
	@cd $(CASE_WORK_DIR) && { $(SIM_CMD) -f files.f --top pcl_tb --seed 1 +test=config > sim.log 2>&1; true; }
	@if grep -q "pcl_trie_stage_checker.sv.*$(SIM_ASSERT_FAILED)" $(CASE_WORK_DIR)/sim.log; then \
	  grep -m 2 "$(SIM_ASSERT_FAILED)" $(CASE_WORK_DIR)/sim.log; \
	  echo "write hold: the assertion failed on the bad RTL, as it should"; \
	else \
	  tail -5 $(CASE_WORK_DIR)/sim.log; \
	  echo "write hold: FAIL, the assertion did not catch write data that changes at the write edge"; exit 1; \
	fi
