# Scan shift and four-state checks
CHECK_DIR = $(BUILD)/checks

.PHONY: scan-check-slice scan-check-top scan-check-bad xcheck xcheck-bad

# scan shift through every chain of a placed netlist
SCAN_SLICE_NETLIST ?= $(BUILD)/ulysses_slice/5_place.v
SCAN_TOP_NETLIST ?= $(BUILD)/ulysses_dir/5_place.v
SCAN_SLICE_DIR ?= $(CHECK_DIR)/scan_slice
SCAN_TOP_DIR ?= $(CHECK_DIR)/scan_top
SCAN_CELLS = $(addprefix $(BENCH_KIT)/verilog/stdcell/asap7sc7p5t_, \
	SEQ_RVT_TT_220101.v INVBUF_RVT_TT_201020.v SIMPLE_RVT_TT_201020.v AO_RVT_TT_201020.v OA_RVT_TT_201020.v)
SCAN_MACROS = sim/fakeram7_256x34.sv sim/fakeram7_64x256.sv

# $(call scan_check,TOP,FOLDER,DEFINES,NETLISTS)
# The kit models RVT cells only, so the netlist copies take the RVT twin of
# every LVT or SLVT cell, which has the same function.
define scan_check
	@rm -rf $(2) && mkdir -p $(2)
	@for netlist in $(4); do \
		test -s $$netlist || { echo "scan check: no netlist $$netlist"; exit 1; }; \
	done
	@tclsh tb/scan_chains.tcl $(1) $(4) > $(2)/chains.txt
	@index=0; for netlist in $(4); do \
		index=$$((index + 1)); \
		sed -E 's/(_ASAP7_75t_)(SL|L)\b/\1R/g' $$netlist > $(2)/netlist$$index.v; \
		echo $(2)/netlist$$index.v; \
	done > $(2)/netlists.f
	@printf '%s\n' $(SCAN_CELLS) $(SCAN_MACROS) > $(2)/files.f
	@cat $(2)/netlists.f >> $(2)/files.f
	@echo tb/scan_shift_tb.sv >> $(2)/files.f
	@awk '{ printf "+length%s=%s +invert%s=%s ", $$2, $$4, $$2, $$6 }' $(2)/chains.txt > $(2)/plusargs
	@$(call sim_netlist_run,$(2)/files.f,scan_shift_tb,$(3),$$(cat $(2)/plusargs),$(2)/sim.log); \
		status=$$?; grep "^chain\|ERROR" $(2)/sim.log | head -30; \
		[ $$status -eq 0 ] && [ "$$(grep -o 'SCAN [A-Z]*' $(2)/sim.log | tail -n 1)" = "SCAN PASS" ] \
		|| { echo "scan check $(1): FAIL (see $(2)/sim.log)"; exit 1; }
	@echo "scan check $(1): pass"
endef

scan-check-slice:
	$(call scan_check,ulysses_slice,$(SCAN_SLICE_DIR),,$(SCAN_SLICE_NETLIST))

scan-check-top:
	$(call scan_check,ulysses_dir,$(SCAN_TOP_DIR),SCAN_TOP,$(SCAN_TOP_NETLIST) $(SCAN_SLICE_NETLIST))

# the same on the routed netlists of both levels
# The top's netlist is by default the one after its budget ECO, which is what
# the hand-off carries.
.PHONY: scan-check-final
SCAN_TOP_FINAL ?= $(BUILD)/ulysses_dir_eco/final/final.v
scan-check-final:
	$(call scan_check,ulysses_slice,$(CHECK_DIR)/scan_slice_final,,$(BUILD)/ulysses_slice/views/ulysses_slice.v)
	$(call scan_check,ulysses_dir,$(CHECK_DIR)/scan_top_final,SCAN_TOP,$(SCAN_TOP_FINAL) $(BUILD)/ulysses_slice/views/ulysses_slice.v)

# The check must reject a slice netlist with a chain cut, which its tracing
# finds, and one with a flop whose scan enable is tied low, which only the
# shift simulation finds.
SCAN_BAD_DIR = $(CHECK_DIR)/scan_bad

scan-check-bad:
	@rm -rf $(SCAN_BAD_DIR) && mkdir -p $(SCAN_BAD_DIR)
	@test -s $(SCAN_SLICE_NETLIST) || { echo "scan check: no netlist $(SCAN_SLICE_NETLIST)"; exit 1; }
	@for fault in cut hold; do \
		tclsh tests/cases/scan_bad.tcl $$fault $(SCAN_SLICE_NETLIST) $(SCAN_BAD_DIR)/$$fault.v || exit 1; \
		! $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) scan-check-slice SCAN_SLICE_NETLIST=$(SCAN_BAD_DIR)/$$fault.v \
			SCAN_SLICE_DIR=$(SCAN_BAD_DIR)/$$fault > $(SCAN_BAD_DIR)/$$fault.log 2>&1 \
			|| { echo "the scan check passed the netlist with the $$fault fault"; exit 1; }; \
	done
	@grep -h "breaks after" $(SCAN_BAD_DIR)/cut.log \
		|| { echo "the scan check missed the cut chain"; exit 1; }
	@grep -h "wrong" $(SCAN_BAD_DIR)/hold.log | grep -v " 0 wrong" \
		|| { echo "the shift simulation missed the held flop"; exit 1; }
	@echo "scan check: both broken netlists rejected"

# Four-state run of the bench, in which no control output and no field under
# its valid may be unknown from the third edge of each clock after power-up on.
# It runs at the specification's minimum power-up reset of 20 cycles of each
# clock. From an unknown start 12 cycles were the fewest that passed.
XCHECK_DIR = $(CHECK_DIR)/xcheck
XCHECK_RESET_CYCLES ?= 20
XCHECK_ARGS = +test=xcheck +reset_cycles=$(XCHECK_RESET_CYCLES) +period_ns=1.111

# $(call xcheck_run,FILELIST,LOG)
define xcheck_run
	@$(call sim_run,$(1),$(BENCH_TOP),$(XCHECK_ARGS),$(2)); status=$$?; \
		grep "unknown\|four-state" $(2) | head -20; \
		[ $$status -eq 0 ] && [ "$$(grep -o 'BENCH [A-Z]*' $(2) | tail -n 1)" = "BENCH PASS" ] \
		&& ! grep -q "unknown" $(2)
endef

xcheck: $(BENCH_DIR)/files.f
	@mkdir -p $(XCHECK_DIR)
	$(call xcheck_run,$(BENCH_DIR)/files.f,$(XCHECK_DIR)/xcheck.log) \
		|| { echo "xcheck: FAIL (see $(XCHECK_DIR)/xcheck.log)"; exit 1; }
	@echo "xcheck: pass"

# The same run on a copy of the RTL with the reset of the ingress count taken out
xcheck-bad: $(BENCH_DIR)/files.f
	@rm -rf $(XCHECK_DIR)/bad && mkdir -p $(XCHECK_DIR)/bad
	@cp -r rtl $(XCHECK_DIR)/bad/rtl
	@patch -s -p1 -d $(XCHECK_DIR)/bad < tests/cases/xcheck_no_reset.patch
	@sed 's#^rtl/#$(XCHECK_DIR)/bad/rtl/#' $(BENCH_DIR)/files.f > $(XCHECK_DIR)/bad/files.f
	$(call xcheck_run,$(XCHECK_DIR)/bad/files.f,$(XCHECK_DIR)/bad/xcheck.log) \
		&& { echo "xcheck passed the RTL without the count's reset"; exit 1; } || true
	@grep -q "control output unknown" $(XCHECK_DIR)/bad/xcheck.log \
		|| { echo "xcheck missed the unknown req_ready"; exit 1; }
	@echo "xcheck: the RTL without the count's reset is rejected"
