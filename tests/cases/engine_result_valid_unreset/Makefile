# Engine result_valid without its reset

PROJECT_DIR ?= $(abspath ../../..)
include $(PROJECT_DIR)/tools/tools.mk
include $(PROJECT_DIR)/tools/bench_sim.mk
CASE_WORK_DIR ?= $(BUILD_DIR)/cases/engine_result_valid_unreset

# The top reads result_valid only together with result_hit, so only the port
# monitor of the engines sees this fault.
.PHONY: check
check:
	@rm -rf $(CASE_WORK_DIR) && mkdir -p $(CASE_WORK_DIR)
	@cp -r $(PROJECT_DIR)/rtl $(CASE_WORK_DIR)/rtl
	@python3 $(CURDIR)/drop_reset.py $(CASE_WORK_DIR)/rtl/pcl_rule_stage.sv
	@$(call bench_sim_files,$(CASE_WORK_DIR)/rtl,$(CASE_WORK_DIR)/files.f)
	@echo "engine monitor: bench run test=reset_counter on an engine whose result_valid has no reset"
	@cd $(CASE_WORK_DIR) && { $(SIM_CMD) -f files.f --top pcl_tb --seed 1 +test=reset_counter > sim.log 2>&1; \
	  echo $$? > status; }
	@if [ "$$(cat $(CASE_WORK_DIR)/status)" != 0 ] && grep -q "engine ports .*result_valid 1, expected 0" $(CASE_WORK_DIR)/sim.log; then \
	  grep -m 2 "engine ports .*result_valid" $(CASE_WORK_DIR)/sim.log; \
	  echo "engine monitor: the monitor failed the run on the bad RTL, as it should"; \
	else \
	  tail -5 $(CASE_WORK_DIR)/sim.log; \
	  echo "engine monitor: FAIL, the monitor did not catch result_valid held through a reset"; exit 1; \
	fi
