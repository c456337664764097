# RELEASE 1.3
# Read by the Makefile after its speed grade 2 variables. Synthesis builds revision 1 for the grade's constraints
# at high effort with area as its goal, which keeps the starting utilization of release 1.2 where the balanced
# goal grew the netlist by 120 to 230 um2. The stock flow then runs the grade's netlist from the start with the
# settings of flow/grade2/config.mk on the layout tool with eight threads, with release 1.2's tree options and hooks.

GRADE2_SYNTH_OPTIONS := high area

$(GRADE2_SYNTH): $(ECO_SRC)/applied $(PLATFORM_STAMP) $(GRADE2_SYNTH_STAMP)
	mkdir -p $(@D)
	$(GATESYN) $(GRADE2_SYNTH_SCRIPT) $(ECO_SRC) $(GRADE2_SDC) $(PLATFORM_DIR) $(@D) $(GRADE2_SYNTH_OPTIONS) \
		> $(@D)/synth.log 2>&1 || { tail -n 5 $(@D)/synth.log; exit 1; }

GRADE2_FLOW_MAKE = $(FLOW_MAKE) DESIGN_CONFIG=$(ROOT)/flow/grade2/config.mk WORK_HOME=$(GRADE2_WORK) \
	SYNTH_NETLIST_FILES=$(GRADE2_SYNTH) CTS_TOOL_ARGS="$(REC1_TREE_OPTIONS)" REC1_HOOKS=$(ROOT)/tools/rec1_hooks.tcl

$(GRADE2_GDS): $(GRADE2_SYNTH) $(PLATFORM_STAMP) $(GRADE2_STAMP)
	$(GRADE2_FLOW_MAKE) clean_all
	mkdir -p $(GRADE2_WORK)
	$(GRADE2_FLOW_MAKE) finish > $(GRADE2_WORK)/finish.log 2>&1 || { tail -n 5 $(GRADE2_WORK)/finish.log; exit 1; }

# The released constraints and the grade's, each as the timer writes them on release 1.2's routed layout in a
# session of its own, and their difference in each mode.
GRADE2_SDC_DIR := $(GRADE2_DIR)/sdc_written

$(GRADE2_SDC_DIR)/%.sdc: $(ROOT)/scripts/sdc_written.tcl $(REC1_RESULTS)/6_final.odb FORCE
	mkdir -p $(@D)
	PLATFORM_DIR=$(PLATFORM_DIR) SRAM_MASTER=fakeregfile_32x46 ODB_FILE=$(REC1_RESULTS)/6_final.odb \
		SDC_FILE=$(ROOT)/constraints/$(word 1,$(subst ., ,$*)).sdc MODE=$(word 2,$(subst ., ,$*)) WRITTEN_FILE=$@ \
		$(LAYPNR) -no_init -no_splash -threads 2 -exit $(ROOT)/scripts/sdc_written.tcl > $(@:.sdc=.log) 2>&1 || \
		{ tail -n 2 $(@:.sdc=.log); exit 1; }

$(GRADE2_SDC_DIR)/difference_%.txt: $(GRADE2_SDC_DIR)/cpe_slice.%.sdc $(GRADE2_SDC_DIR)/cpe_slice_grade2.%.sdc
	diff $^ > $@; test $$? -le 1
	cat $@
