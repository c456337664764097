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

# FLOORPLAN AND PLACEMENT
# Any change to the netlist, the constraints or the flow's scripts reruns the flow from the netlist.

FLOW_WORK := $(BUILD)/flow
FLOW_RESULTS := $(FLOW_WORK)/results/asap7/cpe_slice/base
FLOW_REPORTS := $(FLOW_WORK)/reports/asap7/cpe_slice/base
FLOW_INPUTS := $(ROOT)/flow/config.mk $(filter-out %picture.tcl,$(wildcard $(ROOT)/flow/*.tcl)) $(ROOT)/constraints/cpe_slice.sdc
PLACED_DEF := $(FLOW_RESULTS)/3_place.def
PLACED_NETLIST := $(FLOW_RESULTS)/3_place.v

include $(ROOT)/tools/tools.mk

.PHONY: place check-floorplan place-early place-picture

place: $(PLACED_DEF)

$(PLACED_DEF): $(SYNTH_DIR)/cpe_slice.v $(PLATFORM_STAMP) $(FLOW_INPUTS)
	$(FLOW_MAKE) clean_all
	mkdir -p $(FLOW_WORK)
	$(FLOW_MAKE) place 2>&1 | tee $(FLOW_WORK)/place.log

check-floorplan: $(PLACED_DEF)
	python3 $(ROOT)/flow/check_floorplan.py --config $(ROOT)/flow/config.mk --platform $(PLATFORM_DIR) \
		--floorplan $(FLOW_RESULTS)/2_floorplan.def $(PLACED_DEF)

# The early run covers every mode of the sign-off configuration.
place-early: $(PLACED_DEF)
	cd $(ROOT) && signoff run signoff/cpe_slice.toml --early $(PLACED_DEF) --out $(BUILD)/signoff/early_place

place-picture: $(FLOW_REPORTS)/cpe_slice_placed.png

$(FLOW_REPORTS)/cpe_slice_placed.png: $(PLACED_DEF)
	DEF_FILE=$< IMAGE_FILE=$@ IMAGE_WIDTH=600 PLATFORM_DIR=$(PLATFORM_DIR) SRAM_MASTER=fakeregfile_32x46 \
		QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -gui $(ROOT)/flow/picture.tcl

# CLOCK TREE, ROUTING AND GDS
# The routed layout is built from the netlist in a work folder of its own, apart from the placement that CI checks.

ROUTE_WORK := $(BUILD)/route
ROUTE_RESULTS := $(ROUTE_WORK)/results/asap7/cpe_slice/base
ROUTE_REPORTS := $(ROUTE_WORK)/reports/asap7/cpe_slice/base
FINAL_DEF = $(ROUTE_RESULTS)/6_final.def
FINAL_GDS = $(ROUTE_RESULTS)/6_final.gds

.PHONY: route route-timing route-congestion route-picture

route: $(FINAL_GDS)

$(FINAL_GDS): $(SYNTH_DIR)/cpe_slice.v $(PLATFORM_STAMP) $(FLOW_INPUTS)
	$(FLOW_MAKE) WORK_HOME=$(ROUTE_WORK) clean_all
	mkdir -p $(ROUTE_WORK)
	$(FLOW_MAKE) WORK_HOME=$(ROUTE_WORK) finish 2>&1 | tee $(ROUTE_WORK)/route.log

# The congestion map after global routing, drawn by openroad.
route-congestion: $(ROUTE_REPORTS)/cpe_slice_congestion.png

$(ROUTE_REPORTS)/cpe_slice_congestion.png: $(FINAL_GDS)
	DEF_FILE=$(ROUTE_RESULTS)/5_1_grt.def IMAGE_FILE=$@ IMAGE_WIDTH=400 PLATFORM_DIR=$(PLATFORM_DIR) \
		SRAM_MASTER=fakeregfile_32x46 MIN_ROUTING_LAYER=M2 MIN_CLK_ROUTING_LAYER=M4 MAX_ROUTING_LAYER=M7 \
		QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -gui $(ROOT)/flow/congestion_picture.tcl

# The routed layout, drawn like the placed one.
route-picture: $(ROUTE_REPORTS)/cpe_slice_routed.png

$(ROUTE_REPORTS)/cpe_slice_routed.png: $(FINAL_GDS)
	DEF_FILE=$(FINAL_DEF) IMAGE_FILE=$@ IMAGE_WIDTH=600 PLATFORM_DIR=$(PLATFORM_DIR) SRAM_MASTER=fakeregfile_32x46 \
		QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -gui $(ROOT)/flow/picture.tcl

# Setup, hold, limits and clocks of the routed layout, extracted afresh.
route-timing: $(FINAL_GDS)
	cd $(ROOT) && signoff run signoff/cpe_slice.toml --only slack,electrical,clocks --out $(BUILD)/signoff/route_timing

# CONTINUOUS INTEGRATION
# The README's test command. Each step fails the target on its own failure.

.PHONY: ci ci-model ci-function ci-lanes ci-four-state ci-flow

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

ci-flow: platform synth place check-floorplan equivalence-place place-early

# OWN CHECKS
# Targets that the sign-off command does not measure, on the layout that its configuration names and on the
# netlist written beside that DEF. Every check runs, and the target fails if any of them misses.

READ_FILES_ENTRY := import sys, tomllib; print(tomllib.load(open(sys.argv[1], "rb"))["files"][sys.argv[2]])
signoff_file = $(shell python3 -c '$(READ_FILES_ENTRY)' $(ROOT)/signoff/cpe_slice.toml $(1))
SIGNOFF_DEF = $(ROOT)/$(call signoff_file,def)
SIGNOFF_GDS = $(ROOT)/$(call signoff_file,gds)
SIGNOFF_NETLIST = $(basename $(SIGNOFF_DEF)).v
OWN_CHECKS := own-gds-layers own-vt own-layout own-scan-flush

.PHONY: own-checks $(OWN_CHECKS)

own-checks:
	@status=0; \
	for check in $(OWN_CHECKS); do \
		echo "== $$check"; \
		$(MAKE) --no-print-directory $$check || status=1; \
	done; \
	exit $$status

own-gds-layers:
	python3 $(ROOT)/scripts/check_gds_layers.py $(SIGNOFF_GDS)

own-vt:
	python3 $(ROOT)/scripts/check_vt.py $(SIGNOFF_DEF)

own-layout:
	python3 $(ROOT)/flow/check_floorplan.py --config $(ROOT)/flow/config.mk --platform $(PLATFORM_DIR) $(SIGNOFF_DEF)

own-scan-flush:
	bash $(ROOT)/tests/scan_flush.sh $(SIGNOFF_NETLIST) $(BUILD)/scan_flush/final

# SIGN-OFF
# Rebuilds the routed layout from the checkout, then runs the sign-off command and the own checks. Both always run,
# and the target fails if either fails. Misses that stand in signoff/pending leave the verdict open, not failed.

.PHONY: signoff

# SIGNOFF_FLAGS=--record renews runs/signoff.csv after a change that moves the main figures.
SIGNOFF_FLAGS ?=

signoff: route
	@status=0; \
	cd $(ROOT) && signoff run signoff/cpe_slice.toml $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) --no-print-directory own-checks || status=1; \
	exit $$status
