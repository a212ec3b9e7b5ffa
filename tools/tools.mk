# Tools and their command lines
#
# synthesis     gatesyn
# layout        laypnr (OpenROAD's commands)
# simulation    poppy
# equivalence   eqcheck
# pictures      openroad
THREADS ?= 4

SYNTH_SCRIPT = tools/synth.tcl

# $(call synthesize,TOP,RESULTS,SOURCES,SDC,PARAMETERS,BLACKBOXES)
define synthesize
	@mkdir -p $(2)
	@echo "synthesis $(1)"
	@SYNTH_TOP='$(1)' SYNTH_RESULTS='$(2)' SYNTH_SOURCES='$(3)' SYNTH_SDC='$(4)' \
	SYNTH_PARAMETERS='$(5)' SYNTH_BLACKBOXES='$(6)' SYNTH_LIBS='$(FLOW_LIBS)' \
	SYNTH_SDC_DIR=/opt/signoff SYNTH_THREADS=$(THREADS) \
	gatesyn $(SYNTH_SCRIPT) > $(2)/synth.log 2>&1 || { tail -20 $(2)/synth.log; exit 1; }
	@grep -h "FLOW-040\|PROOF-001" $(2)/synth.log
endef

# $(call layout,BLOCK,STAGE[,SCRIPT]): one stage script in a fresh session,
# flow/stages/STAGE.tcl unless SCRIPT names another
define layout
	@mkdir -p $(BUILD)/$(1)
	@echo "layout $(1) $(2)"
	@FLOW_BLOCK=$(1) FLOW_RESULTS=$(BUILD)/$(1) FLOW_KIT=$(FLOW_KIT) \
	FLOW_TECH_LEF='$(FLOW_TECH_LEF)' FLOW_LEFS='$(FLOW_LEFS)' FLOW_LIBS='$(FLOW_LIBS)' \
	laypnr -exit -no_init -no_splash -threads $(THREADS) -log $(BUILD)/$(1)/$(2).log $(or $(3),flow/stages/$(2).tcl) \
	> /dev/null 2>&1 || { tail -30 $(BUILD)/$(1)/$(2).log; exit 1; }
endef

# $(call stream,DATABASE,GDS,CELLS,EMPTY): the GDS of a routed database, with
# the cells' layouts from the kit; EMPTY names the cells that have none
define stream
	@echo "stream $(2)"
	@FLOW_TECH_LEF='$(FLOW_TECH_LEF)' FLOW_LEFS='$(FLOW_LEFS)' STREAM_DATABASE=$(1) STREAM_GDS=$(2) \
	STREAM_TECH=$(FLOW_KIT)/KLayout/asap7.lyt STREAM_CELLS='$(3)' STREAM_EMPTY='$(4)' \
	laypnr -exit -no_init -no_splash -threads $(THREADS) -log $(dir $(2))stream.log tools/stream.tcl \
	> /dev/null 2>&1 || { tail -30 $(dir $(2))stream.log; exit 1; }
endef

# $(call picture,DEF,PNG): a layout picture from a DEF
define picture
	@echo "picture $(2)"
	@FLOW_TECH_LEF='$(FLOW_TECH_LEF)' FLOW_LEFS='$(FLOW_LEFS)' PICTURE_DEF=$(1) PICTURE_PNG=$(abspath $(2)) \
	QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -exit -gui scripts/picture.tcl \
	> $(dir $(2))picture.log 2>&1 || { tail -20 $(dir $(2))picture.log; exit 1; }
	@test -s $(2) || { grep -i "warning\|error" $(dir $(2))picture.log; exit 1; }
endef

# $(call floorplan_check,BLOCK,DEF[,CASE]): the project's floorplan and scan check
define floorplan_check
	FLOW_BLOCK=$(1) FLOW_RESULTS=$(BUILD)/$(1) FLOW_KIT=$(FLOW_KIT) \
	FLOW_TECH_LEF='$(FLOW_TECH_LEF)' FLOW_LEFS='$(FLOW_LEFS)' CHECK_DEF=$(2) CHECK_CASE='$(3)' \
	openroad -no_init -no_splash -exit scripts/check_floorplan.tcl
endef

# $(call equivalence,TOP,SOURCES,NETLIST,STAGES,FOLDER,PARAMETERS,CLOCKS[,BLACKBOXES[,RESETS]])
# The scan outputs are tied low in the RTL and driven by the chains in the
# layout, so both sides lose them, and scan_en is held low. With two clocks
# the pulse and crossing guards are off, as eqcheck asks, so the crossings
# are left to sign-off's own check. RESETS names active-low reset inputs,
# held low for the first RESET_TICKS ticks, for a candidate whose registers
# do not pair with the reference's by name.
RESET_TICKS ?= 4
define equivalence
	@echo "equivalence $(1) $(3)"
	@rm -rf $(5) && mkdir -p $(5)/in
	@gatesyn ref --top $(1) $(foreach lib,$(FLOW_LIBS),--lib $(lib)) $(foreach parameter,$(6),-G $(parameter)) \
		$(foreach box,$(8),--blackbox $(box)) \
		--remove-port scan_out --findings $(5)/in/reference.findings -o $(5)/in/reference.v $(2) \
		> $(5)/reference.log 2>&1 || { tail -20 $(5)/reference.log; exit 1; }
	@perl -0pe 's/(module \w+\s*\([^;]*?)\s*,\s*scan_out\)/$$1)/; s/\boutput (\[\d+:\d+\] )?scan_out;/wire $$1scan_out;/' \
		$(3) > $(5)/in/netlist.v
	@cp -r $(4) $(5)/in/stages
	@{ echo "input_paths:"; \
	   echo "  - ['in/reference.v', 'in/reference.v.boxes']"; \
	   echo "  - ['in/netlist.v', 'in/reference.v.boxes']"; \
	   echo "verilog_design1_top: '$(1)'"; \
	   echo "verilog_design2_top: '$(1)'"; \
	   echo "liberty_files: [$(subst $(space),$(comma)$(space),$(strip $(FLOW_LIBS)))]"; \
	   echo "mode: replace"; \
	   echo "golden_x: free"; \
	   echo "coarse_cells: true"; \
	   echo "clock: [$(subst $(space),$(comma)$(space),$(strip $(7)))]"; \
	   $(if $(word 2,$(7)),echo "control_rule: off";) \
	   echo "constants: {scan_en: 0}"; \
	   $(if $(9),echo "reset: {$(subst ;, ,$(subst $(space),$(comma)$(space),$(foreach reset,$(9),$(reset):;0)))}";) \
	   $(if $(9),echo "reset_cycles: $(RESET_TICKS)";) \
	   echo "hints: ['in/stages']"; \
	   echo "threads: $(THREADS)"; \
	   echo "budget_wall_s: 1200"; \
	   echo "report_json: report.json"; \
	   echo "log_file: eqcheck.log"; } > $(5)/job.yaml
	@cd "$$(realpath $(5))" && eqcheck --config job.yaml > run.log 2>&1 || { tail -30 run.log; exit 1; }
	@tail -3 $(5)/run.log
	@touch $(5)/pass
endef
comma := ,
empty :=
space := $(empty) $(empty)

slice-eqcheck: slice-equivalence

# tools that the project needs and that no package provides here
TOOLS_REQUIRED = signoff gatesyn laypnr eqcheck poppy verilator openroad
.PHONY: tools-check
tools-check:
	@for command in $(TOOLS_REQUIRED); do \
		command -v $$command > /dev/null || { echo "$$command is not installed"; exit 1; }; \
	done

# $(call timing_session,SCRIPT,LOG): one of the project's timing or parasitics
# scripts in a fresh session of the router; prints its PASS and FAIL lines
define timing_session
	@mkdir -p $(dir $(2))
	@echo "timing session $(1)"
	@FLOW_BLOCK=checks FLOW_RESULTS=$(dir $(2)) FLOW_KIT=$(FLOW_KIT) FLOW_TECH_LEF='$(FLOW_TECH_LEF)' \
	FLOW_LEFS='$(FLOW_LEFS)' FLOW_LIBS='$(FLOW_LIBS)' \
	laypnr -exit -no_init -no_splash -threads $(THREADS) $(1) > $(2) 2>&1; status=$$?; \
	grep -h "^PASS\|^FAIL" $(2); \
	[ $$status -eq 0 ] || { grep -h "^Error\|ERROR" $(2) | tail -5; echo "see $(2)"; exit 1; }
endef

# $(call targets_check,CASE): the project's target check in OpenROAD, which
# brings the Tcl JSON package that the sign-off reports need
define targets_check
	FLOW_BLOCK=checks FLOW_RESULTS=$(BUILD)/checks FLOW_KIT=$(FLOW_KIT) FLOW_TECH_LEF='$(FLOW_TECH_LEF)' \
	FLOW_LEFS='$(FLOW_LEFS)' CHECK_CASE='$(1)' \
	openroad -no_init -no_splash -exit scripts/check_targets.tcl
endef
