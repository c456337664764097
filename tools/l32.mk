# RELEASE 1.4
# Read by the Makefile after its derivative L32 variables. Synthesis builds the 32-lane copy of revision 1 with the
# released script and settings. The stock flow then runs that netlist from the start with the settings of
# flow/l32/config.mk on the layout tool with eight threads, with release 1.2's tree options and hooks.

$(L32_SYNTH): $(L32_SRC)/applied $(PLATFORM_STAMP) $(L32_SYNTH_STAMP)
	mkdir -p $(@D)
	$(GATESYN) $(SYNTH_SCRIPT) $(L32_SRC) $(PLATFORM_DIR) $(@D) > $(@D)/synth.log 2>&1 || \
		{ tail -n 5 $(@D)/synth.log; exit 1; }

L32_FLOW_MAKE = $(FLOW_MAKE) DESIGN_CONFIG=$(ROOT)/flow/l32/config.mk WORK_HOME=$(L32_WORK) \
	SYNTH_NETLIST_FILES=$(L32_SYNTH) CTS_TOOL_ARGS="$(REC1_TREE_OPTIONS)" REC1_HOOKS=$(ROOT)/tools/rec1_hooks.tcl

$(L32_GDS): $(L32_SYNTH) $(PLATFORM_STAMP) $(L32_STAMP)
	$(L32_FLOW_MAKE) clean_all
	mkdir -p $(L32_WORK)
	$(L32_FLOW_MAKE) finish > $(L32_WORK)/finish.log 2>&1 || { tail -n 5 $(L32_WORK)/finish.log; exit 1; }

# SPARE TRIAL
# The floorplan with two spare groups, written by the layout tool for sign-off's equivalence checks, which take the
# layout's netlist from this DEF. The settings come from the derivative's settings file.
L32_SPARE_SETTINGS = $(shell cd $(ROOT)/flow && python3 -c 'import check_floorplan as settings; \
	print(" ".join(f"{name}=\"{value}\"" for name, value in settings.read_settings("l32/config.mk").items() \
	if name.startswith("SPARE_")))')

$(L32_TRIAL)/2_spares.def: $(L32_GDS) $(ROOT)/scripts/spare_trial.tcl
	mkdir -p $(@D)
	FLOORPLAN_ODB=$(L32_RESULTS)/2_floorplan.odb L32_SCRIPTS=$(ROOT)/flow/l32 TRIAL_DIR=$(@D) \
		RESULTS_DIR=$(@D) $(L32_SPARE_SETTINGS) \
		$(LAYPNR) -no_init -no_splash -exit $(ROOT)/scripts/spare_trial.tcl > $(@D)/trial.log 2>&1 || \
		{ tail -n 5 $(@D)/trial.log; exit 1; }
