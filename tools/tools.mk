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
