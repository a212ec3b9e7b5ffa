# Testbench: every run of design.json's plusargs, on the RTL
BENCH_DIR  = $(BUILD)/bench
BENCH_JSON ?= design.json
BENCH_TOP  = ulysses_tb
BENCH_KIT  ?= $(or $(FLOW_HOME),/opt/orfs/flow)/platforms/asap7

# the clock gate's cell model is used where the kit keeps it
BENCH_MODELS = sim/fakeram7_256x34.sv sim/fakeram7_64x256.sv \
	$(BENCH_KIT)/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v

# Verilator does not simulate the kit models' asynchronous set and reset,
# so its build takes our own models of the two cells that the RTL instantiates.
BENCH_VERILATOR_MODELS = $(filter-out %_SEQ_RVT_TT_220101.v,$(BENCH_MODELS)) \
	sim/ICGx1_ASAP7_75t_R.sv sim/DFFASRHQNx1_ASAP7_75t_R.sv

.PHONY: bench bench-verilator

BENCH_FILES = python3 -c 'import json, sys; d = json.load(open(sys.argv[1])); print("\n".join(d["files"] + sys.argv[2:] + d["bench"]["files"]))'

$(BENCH_DIR)/files.f: $(BENCH_JSON) tb/bench.mk
	@mkdir -p $(BENCH_DIR)
	@$(BENCH_FILES) $(BENCH_JSON) $(BENCH_MODELS) > $@
	@$(BENCH_FILES) $(BENCH_JSON) $(BENCH_VERILATOR_MODELS) > $(BENCH_DIR)/files_verilator.f
	@python3 -c 'import json, sys; d = json.load(open(sys.argv[1])); print("\n".join(a + " +period_ns=" + str(d["clocks"][0]["period_ns"]) for a in d["bench"]["plusargs"]))' \
		$(BENCH_JSON) > $(BENCH_DIR)/runs.txt

# A run passes when its log has BENCH PASS as the last bench verdict and the simulator exits 0.
define bench_verdict
	if [ $$status -eq 0 ] && [ "$$(grep -o 'BENCH [A-Z]*' $$log | tail -n 1)" = "BENCH PASS" ]; then \
		echo "pass  $$name  $$seconds s"; \
	else \
		echo "FAIL  $$name  $$seconds s  (see $$log)"; echo $$name >> $(BENCH_DIR)/failed; \
	fi
endef

bench: $(BENCH_DIR)/files.f
	@rm -f $(BENCH_DIR)/failed
	@while read -r args; do \
		name=$$(echo $$args | sed 's/ +period_ns=.*//; s/+//g; s/ /,/g'); \
		log=$(BENCH_DIR)/$$name.log; start=$$(date +%s); \
		$(call sim_run,$(BENCH_DIR)/files.f,$(BENCH_TOP),$$args,$$log); status=$$?; \
		seconds=$$(( $$(date +%s) - start )); \
		$(bench_verdict); \
	done < $(BENCH_DIR)/runs.txt
	@test ! -s $(BENCH_DIR)/failed

bench-verilator: $(BENCH_DIR)/files.f
	@rm -f $(BENCH_DIR)/failed
	@$(call sim_build_binary,$(BENCH_DIR)/files_verilator.f,$(BENCH_TOP),$(BENCH_DIR)/verilator)
	@while read -r args; do \
		name=$$(echo $$args | sed 's/ +period_ns=.*//; s/+//g; s/ /,/g'); \
		log=$(BENCH_DIR)/$$name.verilator.log; start=$$(date +%s.%N); \
		$(call sim_run_binary,$(BENCH_DIR)/verilator,$(BENCH_TOP),$$args,$$log); status=$$?; \
		seconds=$$(printf '%.1f' $$(echo "$$(date +%s.%N) - $$start" | bc)); \
		$(bench_verdict); \
	done < $(BENCH_DIR)/runs.txt
	@test ! -s $(BENCH_DIR)/failed
