# Release 1.4: the floorplan and scan check with the spare-cell items

# The spare stage's databases of both levels, in the grade's build folder.
# They are read only, never made here, so a missing file stops the check.
R14_SLICE_SPARE_DEF ?= $(BUILD)/grade_1100/ulysses_slice_r14/1_spare.def
R14_TOP_SPARE_DEF ?= $(BUILD)/grade_1100/ulysses_dir_r14/1_spare.def
R14_SLICE_LEF ?= $(BUILD)/grade_1100/ulysses_slice_r14/views/ulysses_slice.lef
SPARE_CHECK_DIR = $(BUILD)/checks_spare

# The grade's cells include SLVT, so its library views are read too.
R14_SPARE_CHECKS = r14-slice-spare-check r14-top-spare-check r14-spare-check-bad
.PHONY: $(R14_SPARE_CHECKS)
$(R14_SPARE_CHECKS): private FLOW_VTS = $(GRADE_VTS)
$(R14_SPARE_CHECKS): private export FLOW_GRADE = grade_1100
$(R14_SPARE_CHECKS): private export CHECK_SPARE = 1

r14-slice-spare-check: $(R14_SLICE_SPARE_DEF)
	@$(call floorplan_check,ulysses_slice,$(R14_SLICE_SPARE_DEF))

r14-top-spare-check: $(R14_TOP_SPARE_DEF) $(R14_SLICE_LEF)
	@$(call floorplan_check,ulysses_dir,$(R14_TOP_SPARE_DEF))

r14-top-spare-check: private FLOW_LEFS += $(R14_SLICE_LEF)

# The check must reject a slice with a spare gate taken out of one group,
# an input of another group's gate left open and a spare flop moved behind
# the clock gate of one busy-table entry, each by name.
r14-spare-check-bad: $(R14_SLICE_SPARE_DEF)
	@mkdir -p $(SPARE_CHECK_DIR)
	@! $(call floorplan_check,ulysses_slice,$(R14_SLICE_SPARE_DEF),tests/cases/spare_bad.tcl) \
		> $(SPARE_CHECK_DIR)/spare_bad.log 2>&1
	@grep "^applying\|^FAIL\|floorplan check" $(SPARE_CHECK_DIR)/spare_bad.log
	@for check in spare_groups spare_ties spare_clock; do \
		grep -q "^FAIL $$check:" $(SPARE_CHECK_DIR)/spare_bad.log || { echo "the check missed the bad $$check"; exit 1; }; \
	done

# Release 1.5: the same check on the ECO's layout, told by the ECO's plan
# which spares the logic took, and a bad case that spoils those
R15_SLICE_DEF ?= $(BUILD)/grade_1100/ulysses_slice_r15/1_window.def
R15_SPARE_USED = eco/window/ulysses_slice.tcl
R15_SPARE_CHECKS = r15-slice-spare-check r15-spare-check-bad r15-spare-used-bad
.PHONY: $(R15_SPARE_CHECKS)
$(R15_SPARE_CHECKS): private FLOW_VTS = $(GRADE_VTS)
$(R15_SPARE_CHECKS): private export FLOW_GRADE = grade_1100
$(R15_SPARE_CHECKS): private export CHECK_SPARE = 1
$(R15_SPARE_CHECKS): private export CHECK_SPARE_USED = $(R15_SPARE_USED)

r15-slice-spare-check: $(R15_SLICE_DEF)
	@$(call floorplan_check,ulysses_slice,$(R15_SLICE_DEF))

r15-spare-check-bad: $(R15_SLICE_DEF)
	@mkdir -p $(SPARE_CHECK_DIR)
	@! $(call floorplan_check,ulysses_slice,$(R15_SLICE_DEF),tests/cases/spare_bad.tcl) \
		> $(SPARE_CHECK_DIR)/spare_bad_r15.log 2>&1
	@grep "^applying\|^FAIL\|floorplan check" $(SPARE_CHECK_DIR)/spare_bad_r15.log
	@for check in spare_groups spare_ties spare_clock; do \
		grep -q "^FAIL $$check:" $(SPARE_CHECK_DIR)/spare_bad_r15.log || { echo "the check missed the bad $$check"; exit 1; }; \
	done

# The used spares spoiled: a used gate back on its tie, a free gate joined
# to the logic and the used flop off its chain
r15-spare-used-bad: $(R15_SLICE_DEF)
	@mkdir -p $(SPARE_CHECK_DIR)
	@! $(call floorplan_check,ulysses_slice,$(R15_SLICE_DEF),tests/cases/spare_used_bad.tcl) \
		> $(SPARE_CHECK_DIR)/spare_used_bad.log 2>&1
	@grep "^applying\|^tied\|^joined\|^FAIL\|floorplan check" $(SPARE_CHECK_DIR)/spare_used_bad.log
	@for check in spare_ties spare_chains; do \
		grep -q "^FAIL $$check:" $(SPARE_CHECK_DIR)/spare_used_bad.log || { echo "the check missed the bad $$check"; exit 1; }; \
	done
