# RELEASE 1.5
# Read by the Makefile after its revision 2 layout variables. Synthesis builds revision 2's copy with the released
# script and settings. The layout tool runs the edits, the scratch routing and the database step in sessions of
# their own on four threads, and the stock flow writes the final views and the GDS of the variant eco2.

$(L32_ECO2_SYNTH): $(L32_ECO2_SRC)/applied $(PLATFORM_STAMP) $(L32_ECO2_SYNTH_STAMP)
	mkdir -p $(@D)
	$(GATESYN) $(SYNTH_SCRIPT) $(L32_ECO2_SRC) $(PLATFORM_DIR) $(@D) > $(@D)/synth.log 2>&1 || \
		{ tail -n 5 $(@D)/synth.log; exit 1; }

L32_ECO2_SESSION = ECO_LEFS="$(L32_ECO2_LEFS)" $(LAYPNR) -no_init -no_splash -threads 4 -exit

# The stage's script, its log's name and its own variables
define l32_eco2_stage
	mkdir -p $(L32_ECO2_STAGES)
	$(3) $(L32_ECO2_SESSION) $(ROOT)/flow/l32_eco2/$(1) > $(L32_ECO2_STAGES)/$(2).log 2>&1 || \
		{ tail -n 5 $(L32_ECO2_STAGES)/$(2).log; exit 1; }
endef

$(L32_ECO2_STAGES)/1_patched.def: $(L32_ECO2_STAGES)/0_start.txt $(L32_ECO2_STAMP)
	$(call l32_eco2_stage,apply.tcl,1_apply,ECO_START_DEF=$(L32_ECO2_START) ECO_EDITS=$(ROOT)/flow/l32_eco2/edits.tcl \
		ECO_CHANGES=$(L32_ECO2_STAGES)/1_changes.tsv ECO_PATCHED_DEF=$@)

$(L32_ECO2_STAGES)/3_routed.def: $(L32_ECO2_STAGES)/2_scratch.def
	$(call l32_eco2_stage,route.tcl,3_route,ECO_SCRATCH_DEF=$< ECO_ROUTING_LAYERS=$(L32_ECO2_ROUTING) \
		ECO_DRC=$(L32_ECO2_STAGES)/3_route_drc.rpt ECO_ROUTED_DEF=$@)

# The database takes release 1.4's constraints, from which the stock flow's final report and GDS steps go on.
$(L32_ECO2_RESULTS)/6_1_fill.odb: $(L32_ECO2_STAGES)/4_final.def
	mkdir -p $(@D)
	cp $(L32_RESULTS)/6_1_fill.sdc $(L32_RESULTS)/6_final.sdc $(@D)/
	$(call l32_eco2_stage,finish.tcl,5_database,ECO_FINAL_DEF=$< ECO_OUTPUT=$@)

L32_ECO2_FLOW_MAKE = $(FLOW_MAKE) DESIGN_CONFIG=$(ROOT)/flow/l32/config.mk WORK_HOME=$(L32_ECO2_WORK) \
	SYNTH_NETLIST_FILES=$(L32_ECO2_SYNTH) FLOW_VARIANT=eco2 NUM_CORES=4

$(L32_ECO2_GDS): $(L32_ECO2_RESULTS)/6_1_fill.odb $(L32_ECO2_SYNTH)
	$(L32_ECO2_FLOW_MAKE) do-6_report do-gds > $(L32_ECO2_STAGES)/6_finish.log 2>&1 || \
		{ tail -n 5 $(L32_ECO2_STAGES)/6_finish.log; exit 1; }

# TOUCHED ENDPOINTS
# Each corner of each layout is timed by the layout tool in a session of its own, with the parasitics that the last
# whole sign-off run of that release extracted.
ECO2_ENDPOINTS_DIR := $(BUILD)/release_1_5/endpoints
ECO2_ENDPOINTS_SESSION = PLATFORM_DIR=$(PLATFORM_DIR) SRAM_MASTER=fakeregfile_32x46 SDC_FILE=$(ROOT)/constraints/cpe_slice.sdc \
	MODE=func ECO_CHANGES=$(L32_ECO2_STAGES)/1_changes.tsv

$(ECO2_ENDPOINTS_DIR)/release_1_4_%.txt: FORCE
	mkdir -p $(@D)
	$(ECO2_ENDPOINTS_SESSION) CORNER=$* ODB_FILE=$(L32_RESULTS)/6_final.odb \
		SPEF_FILE=$(BUILD)/signoff/cpe_slice_l32/parasitics/$*.spef FIGURES_FILE=$@ \
		$(LAYPNR) -exit $(ROOT)/scripts/eco_endpoints.tcl > $(@:.txt=.log) 2>&1 || { tail -n 2 $(@:.txt=.log); exit 1; }

$(ECO2_ENDPOINTS_DIR)/release_1_5_%.txt: FORCE
	mkdir -p $(@D)
	$(ECO2_ENDPOINTS_SESSION) CORNER=$* ODB_FILE=$(L32_ECO2_RESULTS)/6_final.odb \
		SPEF_FILE=$(BUILD)/signoff/cpe_slice_l32_eco2/parasitics/$*.spef FIGURES_FILE=$@ \
		$(LAYPNR) -exit $(ROOT)/scripts/eco_endpoints.tcl > $(@:.txt=.log) 2>&1 || { tail -n 2 $(@:.txt=.log); exit 1; }

# CHANGED REGISTERS
# Revision 1's and revision 2's syntheses compared point by point under the pairs that register names give. The run
# lists the points that differ and ends as inconclusive, which passes here only when no point is left undecided.
# Every point listed must be one of the 34 that the change reaches.
L32_ECO2_REGISTERS_DIR := $(or $(realpath $(L32_ECO2_DIR)),$(L32_ECO2_DIR))/registers
L32_ECO2_CHANGED := '^u_slip_monitor\.slip_count\[[0-9]*\]\$$_SDFFE_PP0P_:data$$\|^u_packet\.r2_data\[4[01]\]\$$_DFF_P_:data$$'
L32_ECO2_POINTS := import json, sys; reasons = json.load(open(sys.argv[1]))["reasons"]; \
	left = [reason for reason in reasons if reason["code"] == "points-left"]; \
	assert len(left) == 1 and left[0]["detail"].endswith("and 0 are not decided"), reasons; \
	[print(item.removeprefix("differs ")) for item in left[0]["objects"]]

l32-eco2-registers: $(L32_ECO2_REGISTERS_DIR)/differ.txt

$(L32_ECO2_REGISTERS_DIR)/differ.txt: $(L32_SYNTH) $(L32_ECO2_SYNTH) $(ROOT)/tools/eqcheck_revisions.yaml
	rm -rf $(@D)
	mkdir -p $(@D)/in
	cp $(L32_SYNTH) $(@D)/in/revision1.v
	cp $(L32_ECO2_SYNTH) $(@D)/in/revision2.v
	cp $(L32_DIR)/synth/reference.v.boxes $(@D)/in/
	sed 's#@LIB_DIR@#$(KIT_LIB_DIR)#' $(ROOT)/tools/eqcheck_revisions.yaml > $(@D)/job.yaml
	cd $(@D) && $(EQCHECK) --config job.yaml > run.log 2>&1; test $$? -eq 2 || { tail -n 3 $(@D)/run.log; exit 1; }
	python3 -c '$(L32_ECO2_POINTS)' $(@D)/report.json | sort > $@.new
	test $$(grep -c $(L32_ECO2_CHANGED) $@.new) -eq 34 || { echo "eco: the 34 changed registers are not all listed"; exit 1; }
	! grep -v $(L32_ECO2_CHANGED) $@.new || { echo "eco: a register outside the count and ID bits 8 and 9 differs"; exit 1; }
	mv $@.new $@

# The fault case plants bit 42 of the reply register among the differing points, and passes only when the check
# names it.
l32-eco2-registers-fault: $(L32_ECO2_REGISTERS_DIR)/differ.txt
	sed '2a u_packet.r2_data[42]$$_DFF_P_:data' $< > $(L32_ECO2_REGISTERS_DIR)/planted.txt
	grep -v $(L32_ECO2_CHANGED) $(L32_ECO2_REGISTERS_DIR)/planted.txt | tee $(L32_ECO2_REGISTERS_DIR)/planted.log
	test "$$(cat $(L32_ECO2_REGISTERS_DIR)/planted.log)" = 'u_packet.r2_data[42]$$_DFF_P_:data'
