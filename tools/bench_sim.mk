# Bench runs in the simulator, which also evaluates the checkers that the bench binds to the RTL. The
# sign-off bench cannot take the binds, so only these runs inject ring faults.

SIM_ASSERT_FAILED ?= concurrent assertion failed
BENCH_SIM_DIR ?= $(BUILD_DIR)/bench_sim
BENCH_SIM_KIT ?= $(PDK_ROOT)/ihp-sg13g2/libs.ref
BENCH_SIM_PLUSARGS ?= +ring_faults

# Write a file list of the bench on the RTL in a folder
# $(call bench_sim_files,RTL_DIR,FILE_LIST)
define bench_sim_files
	{ echo "+define+FUNCTIONAL"; \
	  echo "+incdir+$(PROJECT_DIR)/tb"; \
	  echo "+incdir+$(PROJECT_DIR)/tests/cases"; \
	  echo "-v $(BENCH_SIM_KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v"; \
	  echo "-v $(BENCH_SIM_KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v"; \
	  echo "-v $(BENCH_SIM_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"; \
	  for size in 256x64 512x64 512x32; do echo "-v $(BENCH_SIM_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_$${size}_c2_bm_bist.v"; done; \
	  echo "$(1)/pcl_pkg.sv"; \
	  ls $(1)/*.sv | grep -v pcl_pkg.sv; \
	  echo "$(PROJECT_DIR)/model/pcl_model_pkg.sv"; \
	  ls $(PROJECT_DIR)/tb/checkers/*.sv; \
	  echo "$(PROJECT_DIR)/tb/pcl_engine_monitor.sv"; \
	  echo "$(PROJECT_DIR)/tb/pcl_tb_bind.sv"; \
	  echo "$(PROJECT_DIR)/tb/pcl_tb.sv"; } > $(2)
endef

# Run every bench run of design.json; each must end in BENCH PASS with no failed assertion
.PHONY: bench-sim
bench-sim:
	@rm -rf $(BENCH_SIM_DIR) && mkdir -p $(BENCH_SIM_DIR)
	@$(call bench_sim_files,$(PROJECT_DIR)/rtl,$(BENCH_SIM_DIR)/files.f)
	@python3 -c "import json; print('\n'.join(json.load(open('$(PROJECT_DIR)/design.json'))['bench']['plusargs']))" > $(BENCH_SIM_DIR)/runs.txt
	@failed=0; run=0; \
	while read -r plusargs; do \
	  run=$$((run + 1)); \
	  log=$(BENCH_SIM_DIR)/run$$run.log; \
	  (cd $(BENCH_SIM_DIR) && $(SIM_CMD) -f files.f --top pcl_tb --seed 1 $$plusargs $(BENCH_SIM_PLUSARGS)) > $$log 2>&1; \
	  status=$$?; \
	  if [ $$status -eq 0 ] && grep -q "BENCH PASS" $$log && ! grep -q "$(SIM_ASSERT_FAILED)" $$log; then \
	    echo "bench-sim: $$plusargs PASS"; \
	  else \
	    echo "bench-sim: $$plusargs FAIL (exit $$status), see $$log"; failed=$$((failed + 1)); \
	  fi; \
	done < $(BENCH_SIM_DIR)/runs.txt; \
	echo "bench-sim: $$run runs, $$failed failed"; \
	[ $$failed -eq 0 ] && [ $$run -gt 0 ]
