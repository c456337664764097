# ECO 1
# Read by the Makefile after its ECO variables. Synthesis builds the revision-1 netlist and each cone alone; the
# layout tool runs each stage in a session of its own on eight threads, and the stock flow writes the final
# views and the GDS of the variant eco1.

$(ECO_SYNTH): $(ECO_SRC)/applied $(PLATFORM_STAMP) $(ECO_STAMP)
	mkdir -p $(@D)
	$(GATESYN) $(SYNTH_SCRIPT) $(ECO_SRC) $(PLATFORM_DIR) $(@D) > $(@D)/synth.log 2>&1 || { tail -n 5 $(@D)/synth.log; exit 1; }

# Cone ports are timed from a register's clock-to-output, 120 ps, to its setup, 150 ps before the edge.
$(ECO_CONES)/built/eco1_%.v: $(ECO_CONES)/eco1_%.v
	mkdir -p $(@D)
	$(GATESYN) $(ROOT)/tools/eco_synth.tcl $< eco1_$* $(PLATFORM_DIR) $(@D) 120 150 > $(@D)/eco1_$*.log 2>&1 || \
		{ tail -n 5 $(@D)/eco1_$*.log; exit 1; }

ECO_SESSION = PLATFORM_DIR=$(PLATFORM_DIR) SRAM_MASTER=fakeregfile_32x46 PROJECT_SDC=$(ROOT)/constraints/cpe_slice.sdc \
	ECO_PATCH=$(ECO_CONES)/patch.tcl ECO_HOOKS=$(ROOT)/tools/eco_hooks.tcl MIN_ROUTING_LAYER=M2 MIN_CLK_ROUTING_LAYER=M4 MAX_ROUTING_LAYER=M7 \
	$(LAYPNR) -no_init -no_splash -threads 8 -exit

# The stage's script, its log's name and its own variables
define eco_stage
	mkdir -p $(ECO_STAGES)
	$(3) $(ECO_SESSION) $(ROOT)/flow/$(1) > $(ECO_STAGES)/$(2).log 2>&1 || { tail -n 5 $(ECO_STAGES)/$(2).log; exit 1; }
endef

$(ECO_STAGES)/2_applied.odb: $(ECO_START) $(ECO_CONES)/patch.tcl $(ECO_STAMP)
	$(call eco_stage,eco_apply.tcl,2_apply,ECO_START=$(ECO_START) ECO_REPORT=$(ECO_STAGES)/2_apply.txt \
		ECO_CHANGED_NETS=$(ECO_STAGES)/2_changed_nets.txt ECO_OUTPUT=$@)

$(ECO_STAGES)/3_placed.odb: $(ECO_STAGES)/2_applied.odb
	$(call eco_stage,eco_place.tcl,3_place,ECO_INPUT=$< ECO_REPORT=$(ECO_STAGES)/3_place.txt ECO_OUTPUT=$@)

$(ECO_STAGES)/4_scan.odb: $(ECO_STAGES)/3_placed.odb
	$(call eco_stage,eco_scan.tcl,4_scan,SCAN_CHAINS=16 SCAN_CHAIN_LIMIT=1000 ECO_LEAF_LOADS=$(ECO_LEAF_LOADS) ECO_LEAF_SLACK=$(ECO_LEAF_SLACK) \
		ECO_INPUT=$< ECO_REPORT=$(ECO_STAGES)/4_scan.txt ECO_SCAN_NETS=$(ECO_STAGES)/4_scan_nets.txt ECO_OUTPUT=$@)

$(ECO_STAGES)/5_repaired.odb: $(ECO_STAGES)/4_scan.odb
	$(call eco_stage,eco_repair.tcl,5_repair,DONT_USE_CELLS="$(ECO_DONT_USE)" \
		HOLD_SLACK_MARGIN=$(ECO_HOLD_SLACK_MARGIN) ECO_INPUT=$< ECO_SCAN_NETS=$(ECO_STAGES)/4_scan_nets.txt \
		ECO_REPORT=$(ECO_STAGES)/5_repair.txt ECO_OUTPUT=$@)

$(ECO_STAGES)/6_routed.odb: $(ECO_STAGES)/5_repaired.odb
	$(call eco_stage,eco_route.tcl,6_route,ECO_INPUT=$< ECO_CHANGED_NETS=$(ECO_STAGES)/2_changed_nets.txt \
		ECO_SCAN_NETS=$(ECO_STAGES)/4_scan_nets.txt ECO_DRC=$(ECO_STAGES)/6_route_drc.rpt \
		ECO_REPORT=$(ECO_STAGES)/6_route.txt ECO_OUTPUT=$@)

$(ECO_STAGES)/7_repaired.odb: $(ECO_STAGES)/6_routed.odb
	$(call eco_stage,eco_routed_repair.tcl,7_routed_repair,DONT_USE_CELLS="$(ECO_DONT_USE)" \
		SETUP_MARGIN=$(ECO_SETUP_MARGIN) HOLD_MARGIN=$(ECO_HOLD_MARGIN) ECO_INPUT=$< \
		ECO_ROUTED_NETS=$(ECO_STAGES)/6_route.txt ECO_DRC=$(ECO_STAGES)/7_routed_repair_drc.rpt \
		ECO_REPORT=$(ECO_STAGES)/7_routed_repair.txt ECO_OUTPUT=$@)

# The fill stage writes the variant's 6_1_fill.odb with release 1.0's constraints, from which the stock flow's
# final report and GDS steps go on.
$(ECO_RESULTS)/6_1_fill.odb: $(ECO_STAGES)/7_repaired.odb
	mkdir -p $(@D)
	cp $(ROUTE_RESULTS)/6_1_fill.sdc $(@D)/6_1_fill.sdc
	cp $(ROUTE_RESULTS)/6_final.sdc $(@D)/6_final.sdc
	$(call eco_stage,eco_fill.tcl,8_fill,FILL_CELLS="$(ECO_FILL_CELLS)" ECO_INPUT=$< ECO_OUTPUT=$@)

$(ECO_FINAL_GDS): $(ECO_RESULTS)/6_1_fill.odb
	$(FLOW_MAKE) WORK_HOME=$(ECO_WORK) FLOW_VARIANT=eco1 SYNTH_NETLIST_FILES=$(ECO_SYNTH) do-6_report do-gds \
		> $(ECO_STAGES)/9_finish.log 2>&1 || { tail -n 5 $(ECO_STAGES)/9_finish.log; exit 1; }
