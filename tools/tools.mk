GATESYN ?= gatesyn

# SYNTHESIS

SYNTH_SCRIPT := $(ROOT)/tools/synth.tcl

$(SYNTH_DIR)/inputs.sha256: FORCE
	$(call write_stamp,$(call hash_of,$(SYNTH_INPUTS) $(SYNTH_SCRIPT)) lanes=$(LANES))

$(SYNTH_DIR)/cpe_slice.v: $(SYNTH_DIR)/inputs.sha256 $(PLATFORM_STAMP)
	$(GATESYN) $(SYNTH_SCRIPT) $(ROOT) $(PLATFORM_DIR) $(SYNTH_DIR) $(LANES) 2>&1 | tee $(SYNTH_DIR)/synth.log

# LAYOUT
# The stock flow runs with the place-and-route tool in place of openroad. It reads the synthesized netlist as
# it stands and skips its own synthesis.

LAYPNR ?= /usr/local/bin/laypnr
FLOW_MAKE = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(ROOT)/flow/config.mk \
	WORK_HOME=$(FLOW_WORK) OPENROAD_EXE=$(LAYPNR) SYNTH_NETLIST_FILES=$(SYNTH_DIR)/cpe_slice.v NUM_CORES=8

# EQUIVALENCE

EQCHECK ?= eqcheck

# The checker refuses paths through symbolic links and inputs in its own folder, so it runs in the real build
# folder with copies of its inputs one level down. The Liberty files are the kit's own, which the derived
# platform links unchanged.
EQCHECK_DIR := $(or $(realpath $(BUILD)),$(BUILD))/eqcheck$(if $(LANES),_lanes$(LANES))
KIT_LIB_DIR := $(realpath $(FLOW_HOME)/platforms/asap7/lib/NLDM)

equivalence: $(EQCHECK_DIR)/equivalent

$(EQCHECK_DIR)/equivalent: $(SYNTH_DIR)/cpe_slice.v $(ROOT)/tools/eqcheck_synth.yaml
	rm -rf $(EQCHECK_DIR)
	mkdir -p $(EQCHECK_DIR)/in
	cp -r $(SYNTH_DIR)/reference.v $(SYNTH_DIR)/reference.v.boxes $(SYNTH_DIR)/cpe_slice.v $(SYNTH_DIR)/stages $(EQCHECK_DIR)/in/
	sed 's#@LIB_DIR@#$(KIT_LIB_DIR)#' $(ROOT)/tools/eqcheck_synth.yaml > $(EQCHECK_DIR)/job.yaml
	cd $(EQCHECK_DIR) && $(EQCHECK) --config job.yaml 2>&1 | tee run.log
	touch $@

# The placed netlist has scan, so its job holds scan_en and scan_mode at 0, and scan_out is taken off a reference
# written for it and off a copy of the netlist, where it stays as an unread wire. The reference needs only the
# libraries of the cells that the RTL instantiates.
EQCHECK_PLACE_DIR := $(or $(realpath $(BUILD)),$(BUILD))/eqcheck_place$(if $(LANES),_lanes$(LANES))
REFERENCE_LIBS := $(addprefix $(KIT_LIB_DIR)/,asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib \
	asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz asap7sc7p5t_AO_RVT_SS_nldm_211120.lib.gz fakeregfile_32x46.lib)

.PHONY: equivalence-place

equivalence-place: $(EQCHECK_PLACE_DIR)/equivalent

$(EQCHECK_PLACE_DIR)/equivalent: $(PLACED_DEF) $(ROOT)/tools/eqcheck_place.yaml
	rm -rf $(EQCHECK_PLACE_DIR)
	mkdir -p $(EQCHECK_PLACE_DIR)/in
	$(GATESYN) ref --top cpe_slice -I $(ROOT)/rtl $(if $(LANES),-G LANES=$(LANES)) \
		$(addprefix --lib ,$(REFERENCE_LIBS)) --remove-port scan_out -o $(EQCHECK_PLACE_DIR)/in/reference.v \
		$(sort $(wildcard $(ROOT)/rtl/*.sv)) > $(EQCHECK_PLACE_DIR)/reference.log 2>&1
	perl -0pe 's/,\s*scan_out\s*\)/)/; s/\boutput\s+(\[[^\]]*\]\s*)?scan_out;/wire $$1scan_out;/' \
		$(PLACED_NETLIST) > $(EQCHECK_PLACE_DIR)/in/cpe_slice.v
	cp -r $(SYNTH_DIR)/stages $(EQCHECK_PLACE_DIR)/in/
	sed 's#@LIB_DIR@#$(KIT_LIB_DIR)#' $(ROOT)/tools/eqcheck_place.yaml > $(EQCHECK_PLACE_DIR)/job.yaml
	cd $(EQCHECK_PLACE_DIR) && $(EQCHECK) --config job.yaml 2>&1 | tee run.log
	touch $@

# RUN FIGURES
# Each corner, or each mode and corner, is timed by the layout tool in a session of its own on the routed database,
# with the parasitics that the last whole sign-off run extracted for that corner. The session's log stays beside
# its figures, and its last lines are shown when it fails.

FIGURES_DIR := $(RELEASE_BUILD)/run_figures
SIGNOFF_RUN := $(BUILD)/signoff/$(SIGNOFF_NAME)
FIGURES_SESSION = PLATFORM_DIR=$(PLATFORM_DIR) SRAM_MASTER=fakeregfile_32x46 ODB_FILE=$(LAYOUT_RESULTS)/6_final.odb \
	SDC_FILE=$(RELEASE_SDC) PATH_CLASSES_REVISION=$(REVISION)

$(FIGURES_DIR)/clock_%.txt: FORCE
	mkdir -p $(@D)
	$(FIGURES_SESSION) CORNER=$* SPEF_FILE=$(SIGNOFF_RUN)/parasitics/$*.spef FIGURES_FILE=$@ \
		$(LAYPNR) -exit $(ROOT)/scripts/clock_figures.tcl > $(@:.txt=.log) 2>&1 || { tail -n 2 $(@:.txt=.log); exit 1; }

$(FIGURES_DIR)/paths_%.txt: FORCE
	mkdir -p $(@D)
	$(FIGURES_SESSION) MODE=$(word 1,$(subst _, ,$*)) CORNER=$(word 2,$(subst _, ,$*)) \
		SPEF_FILE=$(SIGNOFF_RUN)/parasitics/$(word 2,$(subst _, ,$*)).spef REPORT_JSON=$(SIGNOFF_RUN)/report.json \
		FIGURES_FILE=$@ $(LAYPNR) -exit $(ROOT)/scripts/path_classes.tcl > $(@:.txt=.log) 2>&1 || \
		{ tail -n 2 $(@:.txt=.log); exit 1; }

# The fault case of the path classes must fail, so its exit status goes to the end of its log for the make target
# to judge.
$(FIGURES_DIR)/paths_fault.log: FORCE
	mkdir -p $(@D)
	rm -f $(@:.log=.txt)
	$(FIGURES_SESSION) MODE=func CORNER=SS SPEF_FILE=$(SIGNOFF_RUN)/parasitics/SS.spef \
		REPORT_JSON=$(SIGNOFF_RUN)/report.json PATH_CLASSES_DROP='pilot extraction' FIGURES_FILE=$(@:.log=.txt) \
		$(LAYPNR) -exit $(ROOT)/scripts/path_classes.tcl > $@ 2>&1; echo "exit status $$?" >> $@

# The command path is timed on release 1.0's layout before the ECO and again on the ECO's layout, so the layout and
# the folder of its parasitics may be named on the command line. The later ODB_FILE wins over the session's.
COMMAND_PATH_ODB = $(LAYOUT_RESULTS)/6_final.odb
COMMAND_PATH_PARASITICS = $(SIGNOFF_RUN)/parasitics

$(FIGURES_DIR)/command_path_%.txt: FORCE
	mkdir -p $(@D)
	$(FIGURES_SESSION) ODB_FILE=$(COMMAND_PATH_ODB) MODE=$(word 1,$(subst _, ,$*)) CORNER=$(word 2,$(subst _, ,$*)) \
		SPEF_FILE=$(COMMAND_PATH_PARASITICS)/$(word 2,$(subst _, ,$*)).spef FIGURES_FILE=$@ \
		$(LAYPNR) -exit $(ROOT)/scripts/command_path.tcl > $(@:.txt=.log) 2>&1 || \
		{ tail -n 2 $(@:.txt=.log); exit 1; }

# TIMING VIEWS
# Each view but the parasitics is written by the layout tool in a session of its own, on the routed database of the
# release that RELEASE names, with four threads. The parasitics come from OpenROAD's extraction of the routed DEF
# (rule in the Makefile), as sign-off's do, since the layout tool's own extraction gave 14% more capacitance on
# release 1.0 (runs/views.rst). The session's log stays in VIEWS_LOG_DIR, and its last lines are shown when it fails.

VIEWS_DIR := $(RELEASE_BUILD)/views
VIEWS_CHECK_DIR := $(RELEASE_BUILD)/views_check
VIEWS_LOG_DIR := $(RELEASE_BUILD)/views_log
VIEWS_ROUTED := $(LAYOUT_RESULTS)
VIEWS_INPUTS := $(ROOT)/scripts/views_load.tcl $(VIEWS_ROUTED)/6_final.gds
VIEWS_SESSION = PLATFORM_DIR=$(PLATFORM_DIR) VIEWS_DIR=$(VIEWS_DIR) VIEWS_LAYOUT=$(VIEWS_ROUTED)/6_final.odb \
	VIEWS_LAYOUT_NAME=$(patsubst $(ROOT)/%,%,$(VIEWS_ROUTED))/6_final.odb VIEWS_SDC=$(RELEASE_SDC) \
	$(LAYPNR) -no_init -no_splash -threads 4 -exit

# The session's script, its log's name and its own variables
define views_session
	mkdir -p $(VIEWS_LOG_DIR) $(@D)
	$(3) $(VIEWS_SESSION) $(ROOT)/scripts/$(1) > $(VIEWS_LOG_DIR)/$(2).log 2>&1 || \
		{ tail -n 5 $(VIEWS_LOG_DIR)/$(2).log; exit 1; }
endef

$(VIEWS_DIR)/cpe_slice.v: $(ROOT)/scripts/views_netlist.tcl $(VIEWS_INPUTS)
	$(call views_session,views_netlist.tcl,netlist)

$(VIEWS_DIR)/cpe_slice_%.sdc: $(ROOT)/scripts/views_sdc.tcl $(RELEASE_SDC) $(VIEWS_INPUTS) \
		$(VIEWS_DIR)/cpe_slice_ss.spef $(VIEWS_DIR)/cpe_slice_tt.spef $(VIEWS_DIR)/cpe_slice_ff.spef
	$(call views_session,views_sdc.tcl,sdc_$*,VIEWS_CORNERS="ss tt ff" VIEWS_MODE=$*)

# One rule for each corner, whose stem is the mode
VIEWS_LIBERTY_INPUTS := $(ROOT)/scripts/views_liberty.tcl $(RELEASE_SDC) $(VIEWS_INPUTS)

$(VIEWS_DIR)/cpe_slice_%_ss.lib: $(VIEWS_DIR)/cpe_slice_ss.spef $(VIEWS_LIBERTY_INPUTS)
	$(call views_session,views_liberty.tcl,liberty_$*_ss,VIEWS_CORNERS=ss VIEWS_MODE=$*)

$(VIEWS_DIR)/cpe_slice_%_tt.lib: $(VIEWS_DIR)/cpe_slice_tt.spef $(VIEWS_LIBERTY_INPUTS)
	$(call views_session,views_liberty.tcl,liberty_$*_tt,VIEWS_CORNERS=tt VIEWS_MODE=$*)

$(VIEWS_DIR)/cpe_slice_%_ff.lib: $(VIEWS_DIR)/cpe_slice_ff.spef $(VIEWS_LIBERTY_INPUTS)
	$(call views_session,views_liberty.tcl,liberty_$*_ff,VIEWS_CORNERS=ff VIEWS_MODE=$*)

# The block timed at the points of one model's tables, one mode and corner a session, with the parasitics of the
# release's sign-off run at that corner. One rule for each corner, whose stem is the mode; the variables take the
# corner.
VIEWS_CHECK_PARASITICS = $(SIGNOFF_RUN)/parasitics
views_upper = $(subst ss,SS,$(subst tt,TT,$(subst ff,FF,$(1))))
VIEWS_CHECK_VARIABLES = VIEWS_MODE=$* VIEWS_CORNERS=$(1) VIEWS_SPEF=$(VIEWS_CHECK_PARASITICS)/$(call views_upper,$(1)).spef \
	VIEWS_POINTS=$< VIEWS_MEASURED=$@
VIEWS_CHECK_INPUTS := $(ROOT)/scripts/views_check.tcl $(VIEWS_INPUTS)

$(VIEWS_CHECK_DIR)/%_ss.timing: $(VIEWS_CHECK_DIR)/%_ss.points $(VIEWS_CHECK_PARASITICS)/SS.spef $(VIEWS_CHECK_INPUTS)
	$(call views_session,views_check.tcl,check_$*_ss,$(call VIEWS_CHECK_VARIABLES,ss))

$(VIEWS_CHECK_DIR)/%_tt.timing: $(VIEWS_CHECK_DIR)/%_tt.points $(VIEWS_CHECK_PARASITICS)/TT.spef $(VIEWS_CHECK_INPUTS)
	$(call views_session,views_check.tcl,check_$*_tt,$(call VIEWS_CHECK_VARIABLES,tt))

$(VIEWS_CHECK_DIR)/%_ff.timing: $(VIEWS_CHECK_DIR)/%_ff.points $(VIEWS_CHECK_PARASITICS)/FF.spef $(VIEWS_CHECK_INPUTS)
	$(call views_session,views_check.tcl,check_$*_ff,$(call VIEWS_CHECK_VARIABLES,ff))
