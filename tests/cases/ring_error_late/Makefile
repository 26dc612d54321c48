# Ring error set one cycle late

PROJECT_DIR ?= $(abspath ../../..)
include $(PROJECT_DIR)/tools/tools.mk
include $(PROJECT_DIR)/tools/bench_sim.mk
CASE_WORK_DIR ?= $(BUILD_DIR)/cases/ring_error_late

# A status read 8 cycles after a packet with a corrupted ring message must
# return the error, which now comes one cycle too late for it.
.PHONY: check
check:
	@rm -rf $(CASE_WORK_DIR) && mkdir -p $(CASE_WORK_DIR)
	@cp -r $(PROJECT_DIR)/rtl $(CASE_WORK_DIR)/rtl
	@python3 $(CURDIR)/set_error_late.py $(CASE_WORK_DIR)/rtl/pcl_config_master.sv
	@$(call bench_sim_files,$(CASE_WORK_DIR)/rtl,$(CASE_WORK_DIR)/files.f)
	@echo "status window: bench run test=status_window with ring faults on a ring error set one cycle late"
	@cd $(CASE_WORK_DIR) && { $(SIM_CMD) -f files.f --top pcl_tb --seed 1 +test=status_window $(BENCH_SIM_PLUSARGS) \
	  > sim.log 2>&1; echo $$? > status; }
	@if [ "$$(cat $(CASE_WORK_DIR)/status)" != 0 ] && grep -q "BENCH FAIL" $(CASE_WORK_DIR)/sim.log && \
	  grep -q "^ERROR cycle .*address 4_2_000" $(CASE_WORK_DIR)/sim.log; then \
	  grep -m 2 "^ERROR cycle" $(CASE_WORK_DIR)/sim.log; \
	  echo "status window: the run failed on the bad RTL, as it should"; \
	else \
	  tail -5 $(CASE_WORK_DIR)/sim.log; \
	  echo "status window: FAIL, the run did not catch the late ring error"; exit 1; \
	fi
