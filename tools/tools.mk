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
