# Release 1.6.1: repairs of the top level's data-buffer drain and control
# bridge on release 1.6 (specification, "Top-level repairs (release
# 1.6.1)"). The slice is release 1.6's, byte for byte. The top's RTL changes,
# so the top is laid out again with the grade's flow and release 1.4's spare
# stage, on the release 1.6 slice's views.
REPAIR = $(BUILD)/repair
REPAIR_SRC = $(REPAIR)/src
REPAIR_PATCHES = $(POWER_PATCHES) $(wildcard eco/repair/rtl.patch) $(wildcard eco/repair/tb.patch)

# release 1.2's sources with the patches of releases 1.5, 1.6 and 1.6.1
$(REPAIR_SRC)/done: $(AGEING_SRC)/done $(call hashes,$(REPAIR_PATCHES) eco/window/window.mk)
	$(call window_sources,$(REPAIR_SRC),$(REPAIR_PATCHES))

# the bench patch alone on release 1.6's RTL, where the new runs must fail
REPAIR_OLD_SRC = $(REPAIR)/old
$(REPAIR_OLD_SRC)/done: $(AGEING_SRC)/done $(call hashes,$(POWER_PATCHES) $(wildcard eco/repair/tb.patch) eco/window/window.mk)
	$(call window_sources,$(REPAIR_OLD_SRC),$(POWER_PATCHES) $(wildcard eco/repair/tb.patch))

repair_rtl = $(foreach file,$(1),$(REPAIR_SRC)/rtl/$(lastword $(subst /rtl/, ,/$(file))))
REPAIR_SLICE_RTL = $(call repair_rtl,$(SLICE_RTL))
REPAIR_DIR_RTL = $(call repair_rtl,$(DIR_RTL))
$(sort $(REPAIR_SLICE_RTL) $(REPAIR_DIR_RTL)): $(REPAIR_SRC)/done ;

.PHONY: repair-sources repair-bench
repair-sources: $(REPAIR_SRC)/done $(REPAIR_OLD_SRC)/done

# every run of the bench on the repaired RTL
repair-bench: $(REPAIR_SRC)/done
	$(MAKE) --no-print-directory bench BENCH_JSON=$(REPAIR_SRC)/design.json BENCH_DIR=$(REPAIR)/bench

# The top's new layout: the grade's flow, its budget ECO and release 1.4's
# spare stage, run as for release 1.4's top in a build folder of its own,
# on the repaired RTL and on the release 1.6 slice's views, netlist,
# extraction and GDS, which stand in for the slice that the grade's make
# would otherwise build there.
REPAIR_TOP = $(GRADE)/top_r161
REPAIR_SLICE = $(GRADE)/ulysses_slice_r16
REPAIR_MAKE = $(MAKE) --no-print-directory BUILD=$(REPAIR_TOP) FLOW_GRADE=grade_1100 \
	FLOW_VTS='$(GRADE_VTS)' SLICE_SDC=$(GRADE_SLICE_SDC) DIR_SDC=$(GRADE_DIR_SDC) \
	SLICE_RTL='$(REPAIR_SLICE_RTL)' DIR_RTL='$(REPAIR_DIR_RTL)' \
	FLAT_SDC_func=$(GRADE_DIR_SDC) FLAT_SLICE_SDC_func=$(GRADE_SLICE_SDC) \
	SLICE_ROUTED=9_eco DIR_ROUTED=9_eco FLAT_INPUTS=budget_eco CHECK_IR_LIMITS='slice 1.0 top 2.0' \
	SLICE_VIEWS=$(REPAIR_SLICE)/views SLICE_GDS=$(REPAIR_SLICE)/final/final.gds \
	FLAT_SLICE_NETLIST_final=$(REPAIR_SLICE)/views/ulysses_slice.v \
	FLAT_SLICE_SPEF_final=$(REPAIR_SLICE)/views/ulysses_slice.spef

# repair-top-TARGET makes TARGET of the released flow for the new top, such
# as repair-top-top-place or repair-top-eco-final
.PHONY: repair-top-%
repair-top-%: $(REPAIR_SRC)/done
	test -f $(REPAIR_SLICE)/views/final.done || $(MAKE) --no-print-directory power-views
	$(REPAIR_MAKE) $*
