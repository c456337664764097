SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:

ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
BUILD := $(ROOT)/build
export FLOW_HOME ?= /opt/orfs/flow

PLATFORM_DIR := $(BUILD)/platform/asap7_m7
PLATFORM_STAMP := $(PLATFORM_DIR).sha256

# The lane count stays at the RTL default unless a trial names it.
LANES ?=
SYNTH_DIR := $(BUILD)/synth$(if $(LANES),_lanes$(LANES))
SYNTH_INPUTS := $(sort $(wildcard $(ROOT)/rtl/*.sv $(ROOT)/rtl/*.svh)) $(ROOT)/constraints/cpe_slice.sdc

.PHONY: all platform synth equivalence FORCE

all: synth

# A stage is redone when the hash of its inputs changes. The stamp is written only then, so its time stamp
# follows the content and not the last call.
define write_stamp
	@mkdir -p $(@D)
	@echo '$(1)' | cmp -s - $@ || echo '$(1)' > $@
endef

hash_of = $(firstword $(shell cat $(1) | sha256sum))

# PLATFORM

platform: $(PLATFORM_STAMP)

$(PLATFORM_STAMP): FORCE
	tclsh $(ROOT)/scripts/derive_platform.tcl
	tclsh $(ROOT)/scripts/check_platform.tcl

# SYNTHESIS

synth: $(SYNTH_DIR)/cpe_slice.v

include $(ROOT)/tools/tools.mk

# FLOORPLAN AND PLACEMENT
# Any change to the netlist, the constraints or the flow's scripts reruns the flow from the netlist.

FLOW_WORK := $(BUILD)/flow
FLOW_RESULTS := $(FLOW_WORK)/results/asap7/cpe_slice/base
FLOW_REPORTS := $(FLOW_WORK)/reports/asap7/cpe_slice/base
FLOW_INPUTS := $(ROOT)/flow/config.mk $(filter-out %/picture.tcl,$(wildcard $(ROOT)/flow/*.tcl)) $(ROOT)/constraints/cpe_slice.sdc
PLACED_DEF := $(FLOW_RESULTS)/3_place.def

.PHONY: place check-floorplan place-early place-picture

place: $(PLACED_DEF)

$(PLACED_DEF): $(SYNTH_DIR)/cpe_slice.v $(PLATFORM_STAMP) $(FLOW_INPUTS)
	$(FLOW_MAKE) clean_all
	mkdir -p $(FLOW_WORK)
	$(FLOW_MAKE) place 2>&1 | tee $(FLOW_WORK)/place.log

check-floorplan: $(PLACED_DEF)
	python3 $(ROOT)/flow/check_floorplan.py --config $(ROOT)/flow/config.mk --platform $(PLATFORM_DIR) \
		--floorplan $(FLOW_RESULTS)/2_floorplan.def $(PLACED_DEF)

place-early: $(PLACED_DEF)
	signoff run signoff/cpe_slice.toml --early $(PLACED_DEF)

place-picture: $(FLOW_REPORTS)/cpe_slice_placed.png

$(FLOW_REPORTS)/cpe_slice_placed.png: $(PLACED_DEF)
	DEF_FILE=$< IMAGE_FILE=$@ IMAGE_WIDTH=600 PLATFORM_DIR=$(PLATFORM_DIR) SRAM_MASTER=fakeregfile_32x46 \
		QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -gui $(ROOT)/flow/picture.tcl

# CONTINUOUS INTEGRATION
# The README's test command. Each step fails the target on its own failure.

.PHONY: ci ci-model ci-function ci-lanes ci-four-state

ci: ci-model ci-function ci-lanes ci-four-state ci-flow

ci-model:
	python3 model/test_model.py
	python3 model/cpe_coefficients.py --check
	python3 tests/gen_cases.py --check

ci-function:
	signoff run signoff/cpe_slice.toml --only lock,design,bench,coverage,mutants --out build/signoff/ci_function

ci-lanes:
	bash tests/run_lanes.sh

ci-four-state:
	bash tests/four_state.sh
