# Header register that loads in every cycle

PROJECT_DIR ?= $(abspath ../../..)
include $(PROJECT_DIR)/tools/tools.mk
include $(PROJECT_DIR)/tools/bench_sim.mk
CASE_WORK_DIR ?= $(BUILD_DIR)/cases/header_every_cycle

.PHONY: check
check:
	@rm -rf $(CASE_WORK_DIR) && mkdir -p $(CASE_WORK_DIR)
	@cp -r $(PROJECT_DIR)/rtl $(CASE_WORK_DIR)/rtl
	@python3 $(CURDIR)/load_every_cycle.py $(CASE_WORK_DIR)/rtl/pcl_header_input.sv
	@$(call bench_sim_files,$(CASE_WORK_DIR)/rtl,$(CASE_WORK_DIR)/files.f)
	@echo "window hold: bench run test=window_hold on a header register that loads idle values"
	@cd $(CASE_WORK_DIR) && { $(SIM_CMD) -f files.f --top pcl_tb --seed 1 +test=window_hold > sim.log 2>&1; \
	  echo $$? > status; }
	@if [ "$$(cat $(CASE_WORK_DIR)/status)" != 0 ] && grep -q "BENCH FAIL" $(CASE_WORK_DIR)/sim.log && \
	  grep -q "^ERROR cycle .*lookup" $(CASE_WORK_DIR)/sim.log; then \
	  grep -m 2 "^ERROR cycle" $(CASE_WORK_DIR)/sim.log; \
	  echo "window hold: the run failed on the bad RTL, as it should"; \
	else \
	  tail -5 $(CASE_WORK_DIR)/sim.log; \
	  echo "window hold: FAIL, the run did not catch keys composed from idle values"; exit 1; \
	fi
