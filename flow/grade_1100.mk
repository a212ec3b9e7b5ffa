# Speed grade 1.1 GHz (release 1.3): release 1.2's RTL, new layouts of both
# levels at 909 ps (specification, "Speed grade 1.1 GHz").
#
# The grade is the released flow run again in a build folder of its own,
# with the grade's constraints and settings: make is called once more with
# BUILD set to that folder, FLOW_GRADE naming the settings under
# flow/grade_1100/, and the grade's cell flavours. Every stage script,
# stage rule and check is the released one.
GRADE = $(BUILD)/grade_1100
GRADE_VTS ?= RVT LVT
GRADE_SLICE_SDC = constraints/ulysses_slice_1100.sdc
GRADE_DIR_SDC = constraints/ulysses_dir_1100.sdc

# The RTL is release 1.2's: the released sources with the ageing patch, as
# make writes them under $(AGEING_SRC).
GRADE_SLICE_RTL = $(AGEING_SLICE_RTL)
GRADE_DIR_RTL = $(patsubst %,$(AGEING_SRC)/%,$(DIR_RTL))

GRADE_MAKE = $(MAKE) --no-print-directory BUILD=$(GRADE) FLOW_GRADE=grade_1100 \
	FLOW_VTS='$(GRADE_VTS)' SLICE_SDC=$(GRADE_SLICE_SDC) DIR_SDC=$(GRADE_DIR_SDC) \
	SLICE_RTL='$(GRADE_SLICE_RTL)' DIR_RTL='$(GRADE_DIR_RTL)' \
	FLAT_SDC_func=$(GRADE_DIR_SDC) FLAT_SLICE_SDC_func=$(GRADE_SLICE_SDC) \
	FLAT_INPUTS=final

# grade-TARGET makes TARGET of the released flow for the grade, such as
# grade-slice-place or grade-top-final.
.PHONY: grade-%
grade-%: $(AGEING_SRC)/done
	$(GRADE_MAKE) $*
