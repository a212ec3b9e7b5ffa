# Speed grade 1.1 GHz: release 1.2's routed layouts at the grade's constraints

# This file names the folders of eco/ageing/ageing.mk and the flat inputs
# of flow/checks.mk, so it is read after both.

GAP_OUTPUT ?= $(BUILD)/grade_1100/gap
GAP_MODES = func shift
GAP_CORNERS = SS FF
GAP_SLICE = $(GAP_OUTPUT)/ulysses_slice
GAP_TOP = $(GAP_OUTPUT)/ulysses_dir
GAP_FLAT = $(GAP_OUTPUT)/flat
GAP_SDC = constraints/ulysses_slice_1100.sdc constraints/ulysses_dir_1100.sdc \
	constraints/ulysses_slice_shift.sdc constraints/ulysses_dir_shift.sdc

# Release 1.2 is the slice after its ageing ECO with the top of release 1.1.
# Their files are copied, since the timing scripts write beside the database
# they read. The released layouts are read only, never made, so none of
# their rules is a prerequisite here: a missing file stops the copy.
GAP_SLICE_START = $(AGEING_ECO)/final
GAP_TOP_START = $(ECO)/final
GAP_SLICE_VIEWS = $(AGEING_VIEWS)

# $(call gap_copy,FROM,TO): the final database and extraction, copied when
# their content differs
define gap_copy
	@mkdir -p $(2)
	@for file in final.odb final.spef; do \
		test -s $(1)/$$file || { echo "missing $(1)/$$file"; exit 1; }; \
		cmp -s $(1)/$$file $(2)/$$file || cp $(1)/$$file $(2)/$$file || exit 1; \
	done
endef

$(GAP_SLICE)/final/copied: FORCE
	$(call gap_copy,$(GAP_SLICE_START),$(@D))
	@test -f $@ && [ ! $(@D)/final.odb -nt $@ ] && [ ! $(@D)/final.spef -nt $@ ] || touch $@

$(GAP_TOP)/final/copied: FORCE
	$(call gap_copy,$(GAP_TOP_START),$(@D))
	@test -f $@ && [ ! $(@D)/final.odb -nt $@ ] && [ ! $(@D)/final.spef -nt $@ ] || touch $@

# Every session runs the released timing script through
# scripts/failing_endpoints.tcl, which adds the list of every failing
# endpoint. The released reports keep ten endpoints a path group.
GAP_SESSION = scripts/failing_endpoints.tcl

# $(call gap_slice,MODE,CORNER,PREVIOUS): the slice at one mode and corner.
# The layout sessions write under $(BUILD)/BLOCK, so BUILD is the gap's
# folder for them, with override, since a BUILD given on the command line
# would otherwise send them into the released slice's and top's folders.
# Sessions share a log, so they run one after another.
define gap_slice
$(GAP_SLICE)/final.$(1).$(2).timing.txt: $(GAP_SLICE)/final/copied $(GAP_SESSION) flow/stages/report.tcl \
		flow/ulysses_slice/setup.tcl flow/grade_1100/ulysses_slice.tcl flow/lib.tcl $(GAP_SDC) $(3)
	$$(call layout,ulysses_slice,report,$(GAP_SESSION))
	@cp $(GAP_SLICE)/report.log $(GAP_SLICE)/final.$(1).$(2).log

$(GAP_SLICE)/final.$(1).$(2).timing.txt: private override BUILD := $(GAP_OUTPUT)
$(GAP_SLICE)/final.$(1).$(2).timing.txt: private FLOW_LIBS := $(subst _SS_,_$(2)_,$(FLOW_LIBS))
$(GAP_SLICE)/final.$(1).$(2).timing.txt: private export FLOW_GRADE := grade_1100
$(GAP_SLICE)/final.$(1).$(2).timing.txt: private export FLOW_MODE := $(1)
$(GAP_SLICE)/final.$(1).$(2).timing.txt: private export FLOW_CORNER := $(2)
$(GAP_SLICE)/final.$(1).$(2).timing.txt: private export ENDPOINT_SCRIPT := flow/stages/report.tcl
$(GAP_SLICE)/final.$(1).$(2).timing.txt: private export ENDPOINT_OUTPUT := $(GAP_SLICE)/final.$(1).$(2).endpoints.txt
$(GAP_SLICE)/final.$(1).$(2).timing.txt: private export ENDPOINT_PATHS := $(GAP_SLICE)/final.$(1).$(2).paths.txt
endef

$(eval $(call gap_slice,func,SS,))
$(eval $(call gap_slice,func,FF,$(GAP_SLICE)/final.func.SS.timing.txt))
$(eval $(call gap_slice,shift,SS,$(GAP_SLICE)/final.func.FF.timing.txt))
$(eval $(call gap_slice,shift,FF,$(GAP_SLICE)/final.shift.SS.timing.txt))

# $(call gap_top,MODE,CORNER,PREVIOUS): the top at one mode and corner, with
# the ECO slice's abstract and its Liberty view of that corner
define gap_top
$(GAP_TOP)/final.$(1).$(2).timing.txt: $(GAP_TOP)/final/copied $(GAP_SESSION) flow/ulysses_dir/timing.tcl \
		flow/ulysses_dir/setup.tcl flow/grade_1100/ulysses_dir.tcl flow/lib.tcl $(GAP_SDC) $(3)
	$$(call layout,ulysses_dir,timing,$(GAP_SESSION))
	@cp $(GAP_TOP)/timing.log $(GAP_TOP)/final.$(1).$(2).log

$(GAP_TOP)/final.$(1).$(2).timing.txt: private override BUILD := $(GAP_OUTPUT)
$(GAP_TOP)/final.$(1).$(2).timing.txt: private FLOW_LEFS := $(FLOW_LEFS) $(GAP_SLICE_VIEWS)/ulysses_slice.lef
$(GAP_TOP)/final.$(1).$(2).timing.txt: private FLOW_LIBS := $(subst _SS_,_$(2)_,$(FLOW_LIBS)) \
	$(GAP_SLICE_VIEWS)/ulysses_slice_$(2).lib
$(GAP_TOP)/final.$(1).$(2).timing.txt: private export FLOW_GRADE := grade_1100
$(GAP_TOP)/final.$(1).$(2).timing.txt: private export FLOW_MODE := $(1)
$(GAP_TOP)/final.$(1).$(2).timing.txt: private export FLOW_CORNER := $(2)
$(GAP_TOP)/final.$(1).$(2).timing.txt: private export ENDPOINT_SCRIPT := flow/ulysses_dir/timing.tcl
$(GAP_TOP)/final.$(1).$(2).timing.txt: private export ENDPOINT_OUTPUT := $(GAP_TOP)/final.$(1).$(2).endpoints.txt
$(GAP_TOP)/final.$(1).$(2).timing.txt: private export ENDPOINT_PATHS := $(GAP_TOP)/final.$(1).$(2).paths.txt
endef

$(eval $(call gap_top,func,SS,))
$(eval $(call gap_top,func,FF,$(GAP_TOP)/final.func.SS.timing.txt))
$(eval $(call gap_top,shift,SS,$(GAP_TOP)/final.func.FF.timing.txt))
$(eval $(call gap_top,shift,FF,$(GAP_TOP)/final.shift.SS.timing.txt))

# $(call gap_flat,MODE,CORNER): both levels flat, on the inputs of release
# 1.2's own flat run (ageing_eco) with the grade's functional constraints
GAP_FLAT_SDC_func = constraints/ulysses_dir_1100.sdc
GAP_FLAT_SDC_shift = constraints/ulysses_dir_shift.sdc
GAP_FLAT_SLICE_SDC_func = constraints/ulysses_slice_1100.sdc
GAP_FLAT_SLICE_SDC_shift = constraints/ulysses_slice_shift.sdc

define gap_flat
$(GAP_FLAT)/$(1).$(2)/figures.txt: $(GAP_SESSION) scripts/flat_timing.tcl $(GAP_SDC)
	$$(call timing_session,$(GAP_SESSION),$(GAP_FLAT)/$(1).$(2)/session.log)

$(GAP_FLAT)/$(1).$(2)/figures.txt: private FLOW_LIBS := $(subst _SS_,_$(2)_,$(FLOW_LIBS))
$(GAP_FLAT)/$(1).$(2)/figures.txt: private export FLAT_MODE := $(1)
$(GAP_FLAT)/$(1).$(2)/figures.txt: private export FLAT_CORNER := $(2)
$(GAP_FLAT)/$(1).$(2)/figures.txt: private export FLAT_SDC := $(GAP_FLAT_SDC_$(1))
$(GAP_FLAT)/$(1).$(2)/figures.txt: private export FLAT_SLICE_SDC := $(GAP_FLAT_SLICE_SDC_$(1))
$(GAP_FLAT)/$(1).$(2)/figures.txt: private export FLAT_INPUTS := ageing_eco
$(GAP_FLAT)/$(1).$(2)/figures.txt: private export FLAT_CLOCKS = $$(FLAT_CLOCKS_ageing_eco)
$(GAP_FLAT)/$(1).$(2)/figures.txt: private export FLAT_REFERENCE := top
$(GAP_FLAT)/$(1).$(2)/figures.txt: private export FLAT_OUTPUT := $(GAP_FLAT)/$(1).$(2)
$(GAP_FLAT)/$(1).$(2)/figures.txt: private export FLAT_TOP_NETLIST = $$(FLAT_TOP_NETLIST_ageing_eco)
$(GAP_FLAT)/$(1).$(2)/figures.txt: private export FLAT_TOP_SPEF = $$(FLAT_TOP_SPEF_ageing_eco)
$(GAP_FLAT)/$(1).$(2)/figures.txt: private export FLAT_SLICE_NETLIST = $$(FLAT_SLICE_NETLIST_ageing_eco)
$(GAP_FLAT)/$(1).$(2)/figures.txt: private export FLAT_SLICE_SPEF = $$(FLAT_SLICE_SPEF_ageing_eco)
$(GAP_FLAT)/$(1).$(2)/figures.txt: private export ENDPOINT_SCRIPT := scripts/flat_timing.tcl
$(GAP_FLAT)/$(1).$(2)/figures.txt: private export ENDPOINT_OUTPUT := $(GAP_FLAT)/$(1).$(2)/endpoints.txt
$(GAP_FLAT)/$(1).$(2)/figures.txt: private export ENDPOINT_PATHS := $(GAP_FLAT)/$(1).$(2)/paths.txt
endef

$(foreach mode,$(GAP_MODES),$(foreach corner,$(GAP_CORNERS),$(eval $(call gap_flat,$(mode),$(corner)))))

GAP_REPORTS = $(foreach mode,$(GAP_MODES),$(foreach corner,$(GAP_CORNERS), \
	$(GAP_SLICE)/final.$(mode).$(corner).timing.txt $(GAP_TOP)/final.$(mode).$(corner).timing.txt \
	$(GAP_FLAT)/$(mode).$(corner)/figures.txt))

# failing endpoints by class, setup at SS and hold at FF
$(GAP_OUTPUT)/classes.txt: $(GAP_REPORTS) scripts/timing_classes.py
	python3 scripts/timing_classes.py $(GAP_OUTPUT) > $@.new
	@mv $@.new $@

.PHONY: grade-gap
grade-gap: $(GAP_OUTPUT)/classes.txt
	@sed -n '1,/^Totals/p' $<
	@echo "classes and register pairs: $<"
