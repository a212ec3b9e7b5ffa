# Release 1.5: the age counter's reset and first wrap on the routed slice
# netlist (specification, "Metal-only ECO (release 1.5)"). The netlists are
# the release 1.5 and 1.4 slices' hand-off netlists. CI, which builds no
# hand-off views, names the ECO stage's netlist and release 1.4's final
# netlist instead, which those views copy.

# The age counter on the routed slice netlist, four states from power-up:
# every bit known after reset, and the new bit first set 2,047 cycles after
# the count starts (eco/window/age_reset_tb.sv). Its bad cases: release
# 1.4's netlist, whose spare flop never changes, and a copy of release 1.5's
# with the new bit's reset input held off, whose bit stays unknown.
# $(call age_reset_run,NETLIST,FOLDER)
define age_reset_run
	@rm -rf $(2) && mkdir -p $(2)
	@test -s $(1) || { echo "age reset check: no netlist $(1)"; exit 1; }
	@python3 eco/window/age_probes.py $(1) eco/window/ulysses_slice.tcl $(2)/age_probes.svh
	@sed -E 's/(_ASAP7_75t_)(SL|L)\b/\1R/g' $(1) > $(2)/netlist.v
	@{ printf '%s\n' $(SCAN_CELLS) $(SCAN_MACROS) $(2)/netlist.v; echo +incdir+$(2); \
		echo eco/window/age_reset_tb.sv; } > $(2)/files.f
	@$(call sim_netlist_run,$(2)/files.f,age_reset_tb,,,$(2)/sim.log); status=$$?; \
		grep "^after reset\|^bit\|ERROR" $(2)/sim.log | head -30; \
		[ $$status -eq 0 ] && [ "$$(grep -o 'AGE [A-Z]*' $(2)/sim.log | tail -n 1)" = "AGE PASS" ]
endef

WINDOW_AGE_DIR = $(CHECK_DIR)/age_reset_r15
WINDOW_AGE_NETLIST ?= $(WINDOW_SLICE_NETLIST)
WINDOW_AGE_OLD_NETLIST ?= $(GRADE)/ulysses_slice_r14/views/ulysses_slice.v

.PHONY: window-reset-check window-reset-check-bad
window-reset-check:
	$(call age_reset_run,$(WINDOW_AGE_NETLIST),$(WINDOW_AGE_DIR)) \
		|| { echo "age reset check: FAIL (see $(WINDOW_AGE_DIR)/sim.log)"; exit 1; }
	@echo "age reset check: pass"

window-reset-check-bad:
	$(call age_reset_run,$(WINDOW_AGE_OLD_NETLIST),$(WINDOW_AGE_DIR)_r14) \
		&& { echo "the age reset check passed release 1.4's slice"; exit 1; } || true
	@grep -q "ERROR: bit 11 never changed" $(WINDOW_AGE_DIR)_r14/sim.log \
		|| { echo "the age reset check missed the fixed bit 11 of release 1.4"; exit 1; }
	@mkdir -p $(WINDOW_AGE_DIR)_bad
	@python3 eco/window/hold_off_reset.py $(WINDOW_AGE_NETLIST) eco/window/ulysses_slice.tcl \
		$(WINDOW_AGE_DIR)_bad/in.v
	$(call age_reset_run,$(WINDOW_AGE_DIR)_bad/in.v,$(WINDOW_AGE_DIR)_bad/run) \
		&& { echo "the age reset check passed a new bit without reset"; exit 1; } || true
	@grep -q "ERROR: age bit 11 unknown after" $(WINDOW_AGE_DIR)_bad/run/sim.log \
		|| { echo "the age reset check missed the new bit without reset"; exit 1; }
	@echo "age reset check: release 1.4's slice and the new bit without reset are rejected"
