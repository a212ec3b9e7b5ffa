# Simulator commands for the testbench
#
# team simulator    poppy (four-state, compiles and runs in one call)
# sign-off builds   verilator --binary --timing
SIM_THREADS ?= 4

# $(call sim_run,FILELIST,TOP,PLUSARGS,LOG)
define sim_run
poppy sim -f $(1) --top $(2) --seed 1 --threads 1 --build-threads $(SIM_THREADS) $(3) > $(4) 2>&1 < /dev/null
endef

# $(call sim_build_binary,FILELIST,TOP,DIR): the sign-off build of the same bench
define sim_build_binary
verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --build-jobs $(SIM_THREADS) \
	-MAKEFLAGS "OPT_FAST=-O1" --output-split 20000 --top-module $(2) -Mdir $(3) -f $(1) > $(3).log 2>&1 \
	|| { tail -30 $(3).log; exit 1; }
endef

# $(call sim_run_binary,DIR,TOP,PLUSARGS,LOG)
define sim_run_binary
$(1)/V$(2) $(3) > $(4) 2>&1 < /dev/null
endef

# $(call sim_netlist_run,FILELIST,TOP,DEFINES,PLUSARGS,LOG): a netlist with the
# kit's cell models, four states, timing checks off
define sim_netlist_run
poppy sim -f $(1) --top $(2) $(foreach define,$(3),-D $(define)) -nospecify --timescale 1ns/1ps \
	--seed 1 --threads 1 --build-threads $(SIM_THREADS) $(4) > $(5) 2>&1 < /dev/null
endef
