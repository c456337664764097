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

# RELEASE
# The hand-off views, the own checks and the run figures are made for release 1.0 by default, for the layout of
# ECO 1 with RELEASE=1.1, for the second layout of revision 1 with RELEASE=1.2, for speed grade 2 with
# RELEASE=1.3, which alone reads the grade's constraints, for derivative L32 with RELEASE=1.4, and for its metal-only
# revision 2 with RELEASE=1.5. Release 1.0's files keep their places in the build folder.

RELEASE ?= 1.0
ifeq ($(RELEASE),1.0)
  LAYOUT_RESULTS = $(BUILD)/route/results/asap7/cpe_slice/base
  RELEASE_BUILD = $(BUILD)
  SIGNOFF_CONFIG = signoff/cpe_slice.toml
  SIGNOFF_NAME = cpe_slice
  REVISION = 0
else ifeq ($(RELEASE),1.1)
  LAYOUT_RESULTS = $(BUILD)/eco1/layout/results/asap7/cpe_slice/eco1
  RELEASE_BUILD = $(BUILD)/release_1_1
  SIGNOFF_CONFIG = signoff/cpe_slice_eco1.toml
  SIGNOFF_NAME = cpe_slice_eco1
  REVISION = 1
else ifeq ($(RELEASE),1.2)
  LAYOUT_RESULTS = $(BUILD)/rec1/flow/results/asap7/cpe_slice/base
  RELEASE_BUILD = $(BUILD)/release_1_2
  SIGNOFF_CONFIG = signoff/cpe_slice_rec1.toml
  SIGNOFF_NAME = cpe_slice_rec1
  REVISION = 1
else ifeq ($(RELEASE),1.3)
  LAYOUT_RESULTS = $(BUILD)/grade2/flow/results/asap7/cpe_slice/base
  RELEASE_BUILD = $(BUILD)/release_1_3
  SIGNOFF_CONFIG = signoff/cpe_slice_grade2.toml
  SIGNOFF_NAME = cpe_slice_grade2
  REVISION = 1
  RELEASE_SDC = $(ROOT)/constraints/cpe_slice_grade2.sdc
else ifeq ($(RELEASE),1.4)
  LAYOUT_RESULTS = $(BUILD)/l32/flow/results/asap7/cpe_slice/base
  RELEASE_BUILD = $(BUILD)/release_1_4
  SIGNOFF_CONFIG = signoff/cpe_slice_l32.toml
  SIGNOFF_NAME = cpe_slice_l32
  REVISION = 1
else ifeq ($(RELEASE),1.5)
  LAYOUT_RESULTS = $(BUILD)/l32_eco2/layout/results/asap7/cpe_slice/eco2
  RELEASE_BUILD = $(BUILD)/release_1_5
  SIGNOFF_CONFIG = signoff/cpe_slice_l32_eco2.toml
  SIGNOFF_NAME = cpe_slice_l32_eco2
  REVISION = 2
else
  $(error RELEASE must be 1.0, 1.1, 1.2, 1.3, 1.4 or 1.5)
endif
RELEASE_SDC ?= $(ROOT)/constraints/cpe_slice.sdc
LAYOUT_DEF = $(LAYOUT_RESULTS)/6_final.def
LAYOUT_GDS = $(LAYOUT_RESULTS)/6_final.gds

# FLOORPLAN AND PLACEMENT
# Any change to the netlist, the constraints or the flow's scripts reruns the flow from the netlist. The scripts are
# followed by a hash of their content, as the netlist is, so that a new checkout of the same files redoes nothing.

FLOW_WORK := $(BUILD)/flow
FLOW_RESULTS := $(FLOW_WORK)/results/asap7/cpe_slice/base
FLOW_REPORTS := $(FLOW_WORK)/reports/asap7/cpe_slice/base
FLOW_INPUTS := $(ROOT)/flow/config.mk $(filter-out %picture.tcl,$(wildcard $(ROOT)/flow/*.tcl)) $(ROOT)/constraints/cpe_slice.sdc
FLOW_STAMP := $(BUILD)/flow_inputs.sha256
PLACED_DEF := $(FLOW_RESULTS)/3_place.def
PLACED_NETLIST := $(FLOW_RESULTS)/3_place.v

$(FLOW_STAMP): FORCE
	$(call write_stamp,$(call hash_of,$(FLOW_INPUTS)))

include $(ROOT)/tools/tools.mk

.PHONY: place check-floorplan place-early place-picture

place: $(PLACED_DEF)

$(PLACED_DEF): $(SYNTH_DIR)/cpe_slice.v $(PLATFORM_STAMP) $(FLOW_STAMP)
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
		DENSITY_MAP=1 QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -gui $(ROOT)/flow/picture.tcl

# CLOCK TREE, ROUTING AND GDS
# The routed layout is built from the netlist in a work folder of its own, apart from the placement that CI checks.

ROUTE_WORK := $(BUILD)/route
ROUTE_RESULTS := $(ROUTE_WORK)/results/asap7/cpe_slice/base
ROUTE_REPORTS := $(ROUTE_WORK)/reports/asap7/cpe_slice/base
FINAL_DEF = $(ROUTE_RESULTS)/6_final.def
FINAL_GDS = $(ROUTE_RESULTS)/6_final.gds

.PHONY: route route-timing route-congestion route-picture

route: $(FINAL_GDS)

$(FINAL_GDS): $(SYNTH_DIR)/cpe_slice.v $(PLATFORM_STAMP) $(FLOW_STAMP)
	$(FLOW_MAKE) WORK_HOME=$(ROUTE_WORK) clean_all
	mkdir -p $(ROUTE_WORK)
	$(FLOW_MAKE) WORK_HOME=$(ROUTE_WORK) finish 2>&1 | tee $(ROUTE_WORK)/route.log

# The congestion map after global routing, drawn by openroad.
route-congestion: $(ROUTE_REPORTS)/cpe_slice_congestion.png

$(ROUTE_REPORTS)/cpe_slice_congestion.png: $(FINAL_GDS)
	DEF_FILE=$(ROUTE_RESULTS)/5_1_grt.def IMAGE_FILE=$@ IMAGE_WIDTH=400 PLATFORM_DIR=$(PLATFORM_DIR) \
		SRAM_MASTER=fakeregfile_32x46 MIN_ROUTING_LAYER=M2 MIN_CLK_ROUTING_LAYER=M4 MAX_ROUTING_LAYER=M7 \
		QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -gui $(ROOT)/flow/congestion_picture.tcl

# The routed layout for the README: cells, SRAMs, M7 straps and pins. The viewer leaves out cells of under a few
# pixels, so the picture is drawn four times larger and then shrunk with ImageMagick.
route-picture: $(ROUTE_REPORTS)/cpe_slice_routed.png

$(ROUTE_REPORTS)/cpe_slice_routed.png: $(FINAL_GDS)
	DEF_FILE=$(FINAL_DEF) IMAGE_FILE=$(@:.png=_large.png) IMAGE_WIDTH=2400 PLATFORM_DIR=$(PLATFORM_DIR) \
		SRAM_MASTER=fakeregfile_32x46 QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -gui \
		$(ROOT)/flow/picture.tcl < /dev/null
	convert $(@:.png=_large.png) -filter Box -resize 600x450 -strip -colors 64 $@

# Setup, hold, limits and clocks of the routed layout, extracted afresh.
route-timing: $(FINAL_GDS)
	cd $(ROOT) && signoff run signoff/cpe_slice.toml --only slack,electrical,clocks --out $(BUILD)/signoff/route_timing

# ABSTRACT
# The LEF view is written from the routed DEF and compared with the DEF and the GDS. The fault case moves one west
# pin 10 um north in a copy, and passes only when the check fails on that pin.

ABSTRACT_LEF := $(RELEASE_BUILD)/views/cpe_slice.lef
ABSTRACT_TECH_LEF := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
ABSTRACT_FAULT := $(RELEASE_BUILD)/abstract_fault/cpe_slice_pin_moved.lef
CHECK_ABSTRACT = python3 $(ROOT)/scripts/check_abstract.py --def $(LAYOUT_DEF) --gds $(LAYOUT_GDS) \
	--tech-lef $(ABSTRACT_TECH_LEF)

.PHONY: check-abstract check-abstract-fault

$(ABSTRACT_LEF): $(LAYOUT_GDS) $(ROOT)/scripts/write_abstract.py
	mkdir -p $(@D)
	python3 $(ROOT)/scripts/write_abstract.py --tech-lef $(ABSTRACT_TECH_LEF) --out $@ $(LAYOUT_DEF)

check-abstract: $(ABSTRACT_LEF)
	$(CHECK_ABSTRACT) --lef $<

check-abstract-fault: $(ABSTRACT_LEF)
	mkdir -p $(dir $(ABSTRACT_FAULT))
	sed -E '/^  PIN in_data\[0\]$$/,/^  END in_data\[0\]$$/ s/RECT ([0-9.]+) ([0-9]+)\.([0-9]+) ([0-9.]+) ([0-9]+)\./RECT \1 1\2.\3 \4 1\5./' \
		$< > $(ABSTRACT_FAULT)
	! cmp -s $< $(ABSTRACT_FAULT)
	$(CHECK_ABSTRACT) --lef $(ABSTRACT_FAULT) > $(ABSTRACT_FAULT).log; status=$$?; cat $(ABSTRACT_FAULT).log; \
		test $$status -eq 1 && grep -q '^MISS  pin in_data\[0\]' $(ABSTRACT_FAULT).log

# TIMING VIEWS
# Netlist, parasitics and constraints of the routed block, and its Liberty model for each mode and corner. The
# parasitics are extracted by OpenROAD from the routed DEF, as sign-off extracts them (scripts/views_extract.tcl), so
# that the views carry the timing that sign-off closed; the other rules stand in tools/tools.mk. check-views times
# the block at the points of every model's tables with the parasitics of the release's sign-off run, so it runs after
# sign-off, and compares. The fault cases move one setup table of in_data[192], the input whose long port wire gets
# the largest allowance, by 10 ps in a copy, and the clock arrival of the FF model by 2% of the mean arrival (every
# clock-to-output and hold table later, every setup table earlier), and each passes only when the check fails on it.

VIEWS_MODELS := func_ss func_tt func_ff shift_ss shift_ff
VIEWS := $(VIEWS_DIR)/cpe_slice.v $(foreach corner,ss tt ff,$(VIEWS_DIR)/cpe_slice_$(corner).spef) \
	$(VIEWS_DIR)/cpe_slice_func.sdc $(VIEWS_DIR)/cpe_slice_shift.sdc \
	$(foreach model,$(VIEWS_MODELS),$(VIEWS_DIR)/cpe_slice_$(model).lib)
VIEWS_FAULT := $(VIEWS_CHECK_DIR)/fault/cpe_slice_func_ss.lib
VIEWS_CLOCK_FAULT := $(VIEWS_CHECK_DIR)/fault/cpe_slice_func_ff.lib
CHECK_LIBERTY = python3 $(ROOT)/scripts/check_liberty.py

.PHONY: views check-views check-views-fault
.NOTINTERMEDIATE: $(VIEWS) $(foreach model,$(VIEWS_MODELS),$(VIEWS_CHECK_DIR)/$(model).points)

# Release 1.4 hands over the list of its spare cells with the views (rule under SPARE CELLS). Release 1.5 hands over
# that list with the cells used, its mask list and its interface note (rules under MASK LIST and DERIVATIVE L32
# REVISION 2 SOURCES).
SPARE_LIST = $(RELEASE_BUILD)/views/cpe_slice_spare_cells.csv

views: $(LAYOUT_GDS) $(ABSTRACT_LEF) $(VIEWS) $(if $(filter 1.4 1.5,$(RELEASE)),$(SPARE_LIST)) \
	$(if $(filter 1.5,$(RELEASE)),$(BUILD)/release_1_5/views/interface.rst)

# One extraction for each corner's file, since ASAP7's rules hold a single model
$(VIEWS_DIR)/cpe_slice_%.spef: $(ROOT)/scripts/views_extract.tcl $(VIEWS_ROUTED)/6_final.gds
	mkdir -p $(VIEWS_LOG_DIR) $(@D)
	PLATFORM_DIR=$(PLATFORM_DIR) VIEWS_DEF=$(LAYOUT_DEF) VIEWS_SPEF=$@ \
		openroad -no_init -no_splash -threads 4 -exit $< > $(VIEWS_LOG_DIR)/spef_$*.log 2>&1 || \
		{ tail -n 5 $(VIEWS_LOG_DIR)/spef_$*.log; exit 1; }

$(VIEWS_CHECK_DIR)/%.points: $(VIEWS_DIR)/cpe_slice_%.lib $(ROOT)/scripts/check_liberty.py
	mkdir -p $(@D)
	$(CHECK_LIBERTY) points $< $@

check-views: $(foreach model,$(VIEWS_MODELS),$(VIEWS_CHECK_DIR)/$(model).timing)
	$(CHECK_LIBERTY) compare \
		$(foreach model,$(VIEWS_MODELS),$(VIEWS_DIR)/cpe_slice_$(model).lib=$(VIEWS_CHECK_DIR)/$(model).timing)

check-views-fault: $(VIEWS_CHECK_DIR)/func_ss.timing $(VIEWS_CHECK_DIR)/func_ff.timing
	mkdir -p $(dir $(VIEWS_FAULT))
	$(CHECK_LIBERTY) fault $(VIEWS_DIR)/cpe_slice_func_ss.lib $(VIEWS_FAULT) --pin 'in_data[192]' \
		--timing-type setup_rising --table rise_constraint --shift-ps 10
	$(CHECK_LIBERTY) compare $(VIEWS_FAULT)=$< > $(VIEWS_FAULT).log; status=$$?; cat $(VIEWS_FAULT).log; \
		test $$status -eq 1 && grep -q '^setup in_data\[192\] rise ' $(VIEWS_FAULT).log
	$(CHECK_LIBERTY) clock-fault $(VIEWS_DIR)/cpe_slice_func_ff.lib $(VIEWS_CLOCK_FAULT) \
		--measured $(VIEWS_CHECK_DIR)/func_ff.timing --percent 2
	$(CHECK_LIBERTY) compare $(VIEWS_CLOCK_FAULT)=$(VIEWS_CHECK_DIR)/func_ff.timing > $(VIEWS_CLOCK_FAULT).log; \
		status=$$?; tail -n 8 $(VIEWS_CLOCK_FAULT).log; \
		test $$status -eq 1 && grep -q '^clock_to_output .* off by -' $(VIEWS_CLOCK_FAULT).log

# ECO 1 SOURCES
# Release 1.0's sources stay as they are. The ECO's changes to the RTL, the model and the tests are patches in eco/,
# applied in order to a copy in the build folder, where the test vectors are then generated at revision 1.

ECO_DIR := $(BUILD)/eco1
ECO_SRC := $(ECO_DIR)/src
ECO_PATCHES := $(sort $(wildcard $(ROOT)/eco/*.patch))
ECO_COPIED := rtl model tb tests tools constraints
# Of the copied tools and constraints, only the simulation scripts and the released SDC are revision-1 sources,
# so later make includes, hooks and the speed grade's constraints leave the copy and all built on it as it was.
ECO_SOURCE_FILES = $(sort $(shell find $(addprefix $(ROOT)/,$(ECO_COPIED)) -type f))
# The ECO 2 stage's own test inputs stand in tests/cases too, but are no revision-1 source.
ECO2_TEST_CASES := $(ROOT)/tests/cases/spare_edits.tcl
ECO_SOURCE_INPUTS = $(ECO_PATCHES) $(filter-out $(ROOT)/tools/% $(ROOT)/constraints/% $(ECO2_TEST_CASES),$(ECO_SOURCE_FILES)) \
	$(ROOT)/tools/simulate.sh $(ROOT)/tools/simulate_netlist.sh $(ROOT)/constraints/cpe_slice.sdc
ECO_SOURCE_STAMP := $(ECO_DIR)/source.sha256

.PHONY: eco-source

eco-source: $(ECO_SRC)/applied

$(ECO_SOURCE_STAMP): FORCE
	$(call write_stamp,$(call hash_of,$(ECO_SOURCE_INPUTS)))

$(ECO_SRC)/applied: $(ECO_SOURCE_STAMP)
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r $(addprefix $(ROOT)/,$(ECO_COPIED)) $(ECO_SRC)/
	for patch in $(ECO_PATCHES); do patch -p1 --quiet --no-backup-if-mismatch -d $(ECO_SRC) < $$patch || exit 1; done
	if [ -f $(ECO_SRC)/tests/gen_cases.py ]; then python3 $(ECO_SRC)/tests/gen_cases.py; fi
	touch $@

# ECO 1 LAYOUT
# The ECO is made on release 1.0's routed database by scripted stages, each of which saves a database of its own.
# The netlist patch is anchored at registers: the cones that feed the registers named in eco/*_cones.txt are cut
# from the revision-1 synthesis, built anew alone by synthesis and given the cone's prefix. Every stage is redone
# when the content of an ECO script or of its inputs changes.

ECO_SYNTH := $(ECO_DIR)/synth/cpe_slice.v
ECO_CONES := $(ECO_DIR)/cones
ECO_STAGES := $(ECO_DIR)/stages
ECO_WORK := $(ECO_DIR)/layout
ECO_RESULTS := $(ECO_WORK)/results/asap7/cpe_slice/eco1
ECO_START := $(ROUTE_RESULTS)/6_final.odb
ECO_FINAL_DEF := $(ECO_RESULTS)/6_final.def
ECO_FINAL_GDS := $(ECO_RESULTS)/6_final.gds
ECO_CONE_NAMES := $(patsubst $(ROOT)/eco/%_cones.txt,%,$(wildcard $(ROOT)/eco/*_cones.txt))
ECO_SCRIPTS := $(sort $(wildcard $(ROOT)/flow/eco_*.tcl $(ROOT)/scripts/eco_*.py $(ROOT)/eco/*_cones.txt)) \
	$(ROOT)/tools/eco_synth.tcl $(ROOT)/tools/eco_hooks.tcl $(ROOT)/tools/synth.tcl $(ROOT)/constraints/cpe_slice.sdc
ECO_STAMP := $(ECO_DIR)/scripts.sha256
ECO_CELL_LEFS := $(addprefix $(PLATFORM_DIR)/lef/,asap7sc7p5t_28_R_1x_220121a.lef asap7sc7p5t_28_L_1x_220121a.lef \
	asap7sc7p5t_28_SL_1x_220121a.lef fakeregfile_32x46.lef)

# Stage settings. A clock leaf takes at most ECO_LEAF_LOADS new registers, and none where a register on it launches
# a path with less than ECO_LEAF_SLACK (ps) of setup slack. Repair before routing keeps the flow's hold margin on
# estimated wires; repair on the routed wires aims at the setup and hold margins below (ps).
ECO_LEAF_LOADS := 2
ECO_LEAF_SLACK := 60
ECO_HOLD_SLACK_MARGIN := 12
ECO_SETUP_MARGIN := 15
ECO_HOLD_MARGIN := 5
# The flow's list of barred cells
ECO_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7* DFFLQ*_ASAP7* DFFASRHQN*_ASAP7* DHL*_ASAP7* DLL*_ASAP7* \
	SDFL*_ASAP7* ICG*_ASAP7*
ECO_FILL_CELLS := $(foreach flavour,R L,$(addsuffix $(flavour),FILLERxp5_ASAP7_75t_ FILLER_ASAP7_75t_ \
	DECAPx1_ASAP7_75t_ DECAPx2_ASAP7_75t_ DECAPx4_ASAP7_75t_ DECAPx6_ASAP7_75t_ DECAPx10_ASAP7_75t_))

.PHONY: eco-patch eco-layout
.NOTINTERMEDIATE: $(ECO_CONES)/eco1_%.v $(ECO_CONES)/eco1_%.json $(ECO_CONES)/built/eco1_%.v

$(ECO_STAMP): FORCE
	$(call write_stamp,$(call hash_of,$(ECO_SCRIPTS)) $(ECO_LEAF_LOADS) $(ECO_LEAF_SLACK) $(ECO_HOLD_SLACK_MARGIN) $(ECO_SETUP_MARGIN) $(ECO_HOLD_MARGIN))

$(ECO_CONES)/eco1_%.v $(ECO_CONES)/eco1_%.json: $(ECO_SYNTH) $(ECO_STAMP)
	mkdir -p $(ECO_CONES)
	python3 $(ROOT)/scripts/eco_cones.py --netlist $(ECO_SYNTH) $(addprefix --lef ,$(ECO_CELL_LEFS)) \
		--targets $(ROOT)/eco/$*_cones.txt --module eco1_$* --verilog $(ECO_CONES)/eco1_$*.v \
		--map $(ECO_CONES)/eco1_$*.json

$(ECO_CONES)/patch.tcl: $(foreach cone,$(ECO_CONE_NAMES),$(ECO_CONES)/built/eco1_$(cone).v) $(ROUTE_RESULTS)/6_final.v
	python3 $(ROOT)/scripts/eco_patch.py --revision1 $(ECO_SYNTH) --routed $(ROUTE_RESULTS)/6_final.v \
		$(addprefix --lef ,$(ECO_CELL_LEFS)) \
		$(foreach cone,$(ECO_CONE_NAMES),--cone $(ECO_CONES)/built/eco1_$(cone).v $(ECO_CONES)/eco1_$(cone).json eco1_$(cone)) \
		--output $@ --summary $(ECO_CONES)/summary.json

include $(ROOT)/tools/eco.mk

# The frozen table of the ECO's sign-off, with the patch's registers as exceptions. Sign-off proves the committed
# copy equal to this one.
$(ECO_DIR)/cpe_slice_eco1_frozen.toml: $(ECO_STAGES)/4_scan.odb $(ROOT)/scripts/eco_frozen.py
	python3 $(ROOT)/scripts/eco_frozen.py --apply $(ECO_STAGES)/2_apply.txt --scan $(ECO_STAGES)/4_scan.txt \
		--start $(patsubst $(ROOT)/%,%,$(ROUTE_RESULTS))/6_final.def --output $@

# The routed layout of the ECO with the patch's cells marked, drawn as the routed picture of release 1.0.
ECO_MARKED := eco1_* u_slip_monitor.* u_packet.cfg_slip_limit* u_packet.error_flags?5?*
ECO_PICTURE := $(ECO_DIR)/cpe_slice_eco1_routed.png

.PHONY: eco-picture

eco-picture: $(ECO_PICTURE)

$(ECO_PICTURE): $(ECO_FINAL_GDS)
	DEF_FILE=$(ECO_FINAL_DEF) IMAGE_FILE=$(@:.png=_large.png) IMAGE_WIDTH=2400 PLATFORM_DIR=$(PLATFORM_DIR) \
		SRAM_MASTER=fakeregfile_32x46 MARK_CELLS="$(ECO_MARKED)" QT_QPA_PLATFORM=offscreen openroad -no_init \
		-no_splash -gui $(ROOT)/flow/picture.tcl < /dev/null
	convert $(@:.png=_large.png) -filter Box -resize 600x450 -strip -colors 64 $@

eco-patch: $(ECO_CONES)/patch.tcl

eco-layout: $(ECO_FINAL_GDS) $(ECO_DIR)/cpe_slice_eco1_frozen.toml

# RELEASE 1.2 LAYOUT
# A new layout of revision 1 from its synthesis, on release 1.0's floorplan. Its settings and hooks stand in
# flow/rec1/, which release 1.0's flow neither reads nor hashes. The layout is redone when the content of those
# files, of release 1.0's settings and hooks that they read, or of the constraints changes.

REC1_DIR := $(BUILD)/rec1
REC1_WORK := $(REC1_DIR)/flow
REC1_RESULTS := $(REC1_WORK)/results/asap7/cpe_slice/base
REC1_GDS := $(REC1_RESULTS)/6_final.gds
REC1_INPUTS = $(FLOW_INPUTS) $(sort $(wildcard $(ROOT)/flow/rec1/*)) $(ROOT)/tools/rec1.mk \
	$(ROOT)/tools/rec1_hooks.tcl
REC1_STAMP := $(REC1_DIR)/inputs.sha256

.PHONY: rec1-layout

$(REC1_STAMP): FORCE
	$(call write_stamp,$(call hash_of,$(REC1_INPUTS)))

include $(ROOT)/tools/rec1.mk

rec1-layout: $(REC1_GDS)

# The routed layout of release 1.2, drawn as the routed picture of release 1.0.
REC1_PICTURE := $(REC1_DIR)/cpe_slice_rec1_routed.png

.PHONY: rec1-picture

rec1-picture: $(REC1_PICTURE)

$(REC1_PICTURE): $(REC1_GDS)
	DEF_FILE=$(REC1_RESULTS)/6_final.def IMAGE_FILE=$(@:.png=_large.png) IMAGE_WIDTH=2400 PLATFORM_DIR=$(PLATFORM_DIR) \
		SRAM_MASTER=fakeregfile_32x46 QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -gui \
		$(ROOT)/flow/picture.tcl < /dev/null
	convert $(@:.png=_large.png) -filter Box -resize 600x450 -strip -colors 64 $@

# SPEED GRADE 2 (RELEASE 1.3)
# Revision 1 built anew for the grade's clock of 842 ps: its own synthesis from the revision-1 sources and the
# grade's constraints, and a layout on release 1.0's floorplan whose settings and hooks stand in flow/grade2/. No
# file that the flows of releases 1.0 to 1.2 read changes, so their layouts rebuild as they were.

GRADE2_DIR := $(BUILD)/grade2
GRADE2_SDC := $(ROOT)/constraints/cpe_slice_grade2.sdc
GRADE2_SYNTH := $(GRADE2_DIR)/synth/cpe_slice.v
GRADE2_SYNTH_SCRIPT := $(ROOT)/tools/grade2_synth.tcl
GRADE2_SYNTH_STAMP := $(GRADE2_DIR)/synth_inputs.sha256
GRADE2_WORK := $(GRADE2_DIR)/flow
GRADE2_RESULTS := $(GRADE2_WORK)/results/asap7/cpe_slice/base
GRADE2_GDS := $(GRADE2_RESULTS)/6_final.gds
GRADE2_INPUTS = $(REC1_INPUTS) $(sort $(wildcard $(ROOT)/flow/grade2/*)) $(ROOT)/tools/grade2.mk $(GRADE2_SDC)
GRADE2_STAMP := $(GRADE2_DIR)/inputs.sha256

.PHONY: grade2-synth grade2-layout grade2-picture grade2-sdc-difference

$(GRADE2_SYNTH_STAMP): FORCE
	$(call write_stamp,$(call hash_of,$(GRADE2_SYNTH_SCRIPT) $(GRADE2_SDC) $(ROOT)/tools/grade2.mk))

$(GRADE2_STAMP): FORCE
	$(call write_stamp,$(call hash_of,$(GRADE2_INPUTS)))

include $(ROOT)/tools/grade2.mk

grade2-synth: $(GRADE2_SYNTH)

grade2-layout: $(GRADE2_GDS)

grade2-sdc-difference: $(GRADE2_DIR)/sdc_written/difference_func.txt $(GRADE2_DIR)/sdc_written/difference_shift.txt

# The routed layout of release 1.3, drawn as the routed picture of release 1.0.
GRADE2_PICTURE := $(GRADE2_DIR)/cpe_slice_grade2_routed.png

grade2-picture: $(GRADE2_PICTURE)

$(GRADE2_PICTURE): $(GRADE2_GDS)
	DEF_FILE=$(GRADE2_RESULTS)/6_final.def IMAGE_FILE=$(@:.png=_large.png) IMAGE_WIDTH=2400 PLATFORM_DIR=$(PLATFORM_DIR) \
		SRAM_MASTER=fakeregfile_32x46 QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -gui \
		$(ROOT)/flow/picture.tcl < /dev/null
	convert $(@:.png=_large.png) -filter Box -resize 600x450 -strip -colors 64 $@

# DERIVATIVE L32 SOURCES
# Revision 1 at 32 lanes. The released files stay as they are. derivative/l32.patch is applied to a copy of the
# revision-1 sources, where the test vectors are then generated at 32 lanes.

L32_DIR := $(BUILD)/l32
L32_SRC := $(L32_DIR)/src
L32_PATCH := $(ROOT)/derivative/l32.patch

# The scan flush reads the chain count from the flow's settings and traces chains with the floorplan check's LEF
# reader. The revision-1 copy holds neither, so they are copied in as they stand.
L32_ADDED := flow/config.mk flow/check_floorplan.py scripts/netlist.py
L32_SOURCE_INPUTS = $(ECO_SOURCE_INPUTS) $(L32_PATCH) $(addprefix $(ROOT)/,$(L32_ADDED))
L32_SOURCE_STAMP := $(L32_DIR)/source.sha256

.PHONY: l32-source l32-short-run l32-patch-check l32-patch-check-fault

l32-source: $(L32_SRC)/applied

$(L32_SOURCE_STAMP): FORCE
	$(call write_stamp,$(call hash_of,$(L32_SOURCE_INPUTS)))

# The scan flush looks for the derived platform's LEF under build/ in the folder that it runs from, so the copy
# gets a link to it.
$(L32_SRC)/applied: $(ECO_SRC)/applied $(L32_SOURCE_STAMP)
	rm -rf $(L32_SRC)
	mkdir -p $(L32_SRC)/flow $(L32_SRC)/scripts $(L32_SRC)/build/platform/asap7_m7
	cp -r $(addprefix $(ECO_SRC)/,$(ECO_COPIED)) $(L32_SRC)/
	patch -p1 --quiet --no-backup-if-mismatch -d $(L32_SRC) < $(L32_PATCH)
	for file in $(L32_ADDED); do cp $(ROOT)/$$file $(L32_SRC)/$$file || exit 1; done
	ln -s $(PLATFORM_DIR)/lef $(L32_SRC)/build/platform/asap7_m7/lef
	python3 $(L32_SRC)/tests/gen_cases.py
	touch $@

# One run of the copy's bench at its default lane count. The packet run reads the ID register and carries data on
# every lane.
L32_SHORT := $(L32_DIR)/short_run
L32_SHORT_TEST := packets
L32_CELL_MODELS := $(foreach model,SEQ_RVT_TT_220101 AO_RVT_TT_201020 INVBUF_RVT_TT_201020,\
	$(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_$(model).v)

l32-short-run: $(L32_SRC)/applied
	mkdir -p $(L32_SHORT)
	{ echo +incdir+$(L32_SRC)/rtl; ls $(L32_SRC)/rtl/*.sv; echo $(L32_SRC)/tb/macros/fakeregfile_32x46.sv; \
		printf '%s\n' $(L32_CELL_MODELS); echo $(L32_SRC)/tb/cpe_slice_tb.sv; } > $(L32_SHORT)/files.f
	cd $(L32_SRC) && tools/simulate.sh $(L32_SHORT)/files.f cpe_slice_tb +test=$(L32_SHORT_TEST) \
		> $(L32_SHORT)/$(L32_SHORT_TEST).log 2>&1; status=$$?; tail -n 3 $(L32_SHORT)/$(L32_SHORT_TEST).log; \
		test $$status -eq 0 && grep -q '^test $(L32_SHORT_TEST): .*, 32 lanes$$' $(L32_SHORT)/$(L32_SHORT_TEST).log && \
		test "$$(tail -n 1 $(L32_SHORT)/$(L32_SHORT_TEST).log)" = "BENCH PASS"

# The patch may change the lane counts and the source state of the first restart case alone. The fault case sets
# SCAN_CHAINS to 8 in a copy of the patch, and passes only when the check fails on that line.
L32_PATCH_FAULT := $(L32_DIR)/patch_fault/l32_scan_chains.patch

l32-patch-check:
	python3 $(ROOT)/scripts/check_derivative_patch.py $(L32_PATCH)

l32-patch-check-fault:
	mkdir -p $(dir $(L32_PATCH_FAULT))
	perl -0pe 's/^(-  parameter int LANES = 36,\n)(\+  parameter int LANES = 32,\n) (  parameter int SCAN_CHAINS = )16\n/$${1}-$${3}16\n$${2}+$${3}8\n/m' \
		$(L32_PATCH) > $(L32_PATCH_FAULT)
	! cmp -s $(L32_PATCH) $(L32_PATCH_FAULT)
	python3 $(ROOT)/scripts/check_derivative_patch.py $(L32_PATCH_FAULT) > $(L32_PATCH_FAULT).log; status=$$?; \
		cat $(L32_PATCH_FAULT).log; \
		test $$status -eq 1 && grep -q '^MISS  rtl/cpe_slice.sv .*SCAN_CHAINS = 8' $(L32_PATCH_FAULT).log

# DERIVATIVE L32 REVISION 2 SOURCES
# Revision 2 of the derivative (ECO 2), in which a clear of the slip flag also restarts the slip count.
# derivative/eco2.patch is applied to a copy of the 32-lane sources with the interface note added, where the test
# vectors are then generated at revision 2.

L32_ECO2_DIR := $(BUILD)/l32_eco2
L32_ECO2_SRC := $(L32_ECO2_DIR)/src
L32_ECO2_PATCH := $(ROOT)/derivative/eco2.patch
L32_ECO2_SOURCE_INPUTS = $(L32_ECO2_PATCH) $(ROOT)/doc/interface.rst
L32_ECO2_SOURCE_STAMP := $(L32_ECO2_DIR)/source.sha256

.PHONY: l32-eco2-source l32-eco2-short-run l32-eco2-patch-check l32-eco2-patch-check-fault l32-eco2-wrong-models \
	l32-eco2-wrong-models-fault l32-eco2-interface

l32-eco2-source: $(L32_ECO2_SRC)/applied

$(L32_ECO2_SOURCE_STAMP): FORCE
	$(call write_stamp,$(call hash_of,$(L32_ECO2_SOURCE_INPUTS)))

# The copy takes its own link to the derived platform's LEF, for the scan flush.
$(L32_ECO2_SRC)/applied: $(L32_SRC)/applied $(L32_ECO2_SOURCE_STAMP)
	rm -rf $(L32_ECO2_SRC)
	cp -r $(L32_SRC) $(L32_ECO2_SRC)
	rm -f $(L32_ECO2_SRC)/applied $(L32_ECO2_SRC)/tests/cases/*.hex
	mkdir -p $(L32_ECO2_SRC)/doc
	cp $(ROOT)/doc/interface.rst $(L32_ECO2_SRC)/doc/interface.rst
	ln -sfn $(PLATFORM_DIR)/lef $(L32_ECO2_SRC)/build/platform/asap7_m7/lef
	patch -p1 --quiet --no-backup-if-mismatch -d $(L32_ECO2_SRC) < $(L32_ECO2_PATCH)
	python3 $(L32_ECO2_SRC)/tests/gen_cases.py
	touch $@

# The same packet run as the derivative's short run, which at revision 2 ends with the cases of the clear.
L32_ECO2_SHORT := $(L32_ECO2_DIR)/short_run

l32-eco2-short-run: $(L32_ECO2_SRC)/applied
	mkdir -p $(L32_ECO2_SHORT)
	{ echo +incdir+$(L32_ECO2_SRC)/rtl; ls $(L32_ECO2_SRC)/rtl/*.sv; echo $(L32_ECO2_SRC)/tb/macros/fakeregfile_32x46.sv; \
		printf '%s\n' $(L32_CELL_MODELS); echo $(L32_ECO2_SRC)/tb/cpe_slice_tb.sv; } > $(L32_ECO2_SHORT)/files.f
	cd $(L32_ECO2_SRC) && tools/simulate.sh $(L32_ECO2_SHORT)/files.f cpe_slice_tb +test=$(L32_SHORT_TEST) \
		> $(L32_ECO2_SHORT)/$(L32_SHORT_TEST).log 2>&1; status=$$?; tail -n 3 $(L32_ECO2_SHORT)/$(L32_SHORT_TEST).log; \
		test $$status -eq 0 && grep -q '^test $(L32_SHORT_TEST): .*, 32 lanes$$' $(L32_ECO2_SHORT)/$(L32_SHORT_TEST).log && \
		test "$$(tail -n 1 $(L32_ECO2_SHORT)/$(L32_SHORT_TEST).log)" = "BENCH PASS"

# The patch may change the lines of the clear and of ID revision 2, add the model's test of the clear and the new
# cases, and change the interface note. The fault case sets the revision to 3 in a copy of the patch, and passes only
# when the check fails on that line.
L32_ECO2_PATCH_FAULT := $(L32_ECO2_DIR)/patch_fault/eco2_revision3.patch

l32-eco2-patch-check:
	python3 $(ROOT)/scripts/check_derivative_patch.py --allowed eco2 $(L32_ECO2_PATCH)

l32-eco2-patch-check-fault:
	mkdir -p $(dir $(L32_ECO2_PATCH_FAULT))
	sed "s/^+  localparam logic \[7:0\] REVISION = 8'd2;$$/+  localparam logic [7:0] REVISION = 8'd3;/" \
		$(L32_ECO2_PATCH) > $(L32_ECO2_PATCH_FAULT)
	! cmp -s $(L32_ECO2_PATCH) $(L32_ECO2_PATCH_FAULT)
	python3 $(ROOT)/scripts/check_derivative_patch.py --allowed eco2 $(L32_ECO2_PATCH_FAULT) \
		> $(L32_ECO2_PATCH_FAULT).log; status=$$?; grep '^MISS \|misses$$' $(L32_ECO2_PATCH_FAULT).log; \
		test $$status -eq 1 && grep -q "^MISS  rtl/cpe_packet.sv .*REVISION = 8'd3" $(L32_ECO2_PATCH_FAULT).log

# Each wrong model is applied to a scratch copy of revision 2, whose generator then writes the packet run from it
# (its own slot rules fail there, so its exit status is not used). The bench runs the revision-2 RTL against those
# vectors, and the check traces every mismatch to a case, which holds because the right vectors pass the short run.
# A model passes only when it fails exactly its cases.
L32_ECO2_WRONG_DIR := $(L32_ECO2_DIR)/wrong_models
L32_ECO2_WRONG := revision1 every_write drop_meeting
L32_ECO2_WRONG_CASES := --model revision1=t-8,t-7,t-6,next-slot,hundreds,repeated,other-bits \
	--model every_write=other-bits --model drop_meeting=t-7,repeated
L32_ECO2_WRONG_CHECK = python3 $(ROOT)/scripts/check_wrong_models.py --source $(L32_ECO2_SRC) --run $(L32_SHORT_TEST) \
	--work $(L32_ECO2_WRONG_DIR)

l32-eco2-wrong-models: l32-eco2-short-run
	rm -rf $(L32_ECO2_WRONG_DIR)
	mkdir -p $(L32_ECO2_WRONG_DIR)
	for model in $(L32_ECO2_WRONG); do \
		copy=$(L32_ECO2_WRONG_DIR)/$$model; \
		cp -r $(L32_ECO2_SRC) $$copy || exit 1; \
		patch -p1 --quiet --no-backup-if-mismatch -d $$copy < $(ROOT)/derivative/eco2_wrong_$$model.patch || exit 1; \
		python3 $$copy/tests/gen_cases.py $(L32_SHORT_TEST) > $$copy.generator.log 2>&1; \
		{ echo +incdir+$$copy/rtl; ls $$copy/rtl/*.sv; echo $$copy/tb/macros/fakeregfile_32x46.sv; \
			printf '%s\n' $(L32_CELL_MODELS); echo $$copy/tb/cpe_slice_tb.sv; } > $$copy.files.f; \
		(cd $$copy && tools/simulate.sh $$copy.files.f cpe_slice_tb +test=$(L32_SHORT_TEST)) > $$copy.bench.log 2>&1; \
		echo "$$model: $$(grep -c '^$(L32_SHORT_TEST): .*slot [0-9]' $$copy.generator.log) problems found by the" \
			"generator, $$(grep '^BENCH ' $$copy.bench.log | tail -n 1)"; \
	done
	$(L32_ECO2_WRONG_CHECK) $(L32_ECO2_WRONG_CASES)

# The fault case names a case that the model restarting on every write does not fail, on the runs above.
l32-eco2-wrong-models-fault: l32-eco2-wrong-models
	$(L32_ECO2_WRONG_CHECK) --model every_write=other-bits,t-7 > $(L32_ECO2_WRONG_DIR)/fault.log; status=$$?; \
		cat $(L32_ECO2_WRONG_DIR)/fault.log; \
		test $$status -eq 1 && grep -q '^MISS  every_write: .*; expected other-bits t-7$$' $(L32_ECO2_WRONG_DIR)/fault.log

# The interface note of revision 2 for the hand-off of release 1.5.
l32-eco2-interface: $(BUILD)/release_1_5/views/interface.rst

$(BUILD)/release_1_5/views/interface.rst: $(L32_ECO2_SRC)/applied
	mkdir -p $(@D)
	cp $(L32_ECO2_SRC)/doc/interface.rst $@

# DERIVATIVE L32 LAYOUT (RELEASE 1.4)
# The 32-lane copy of revision 1 synthesized with the released script and settings, and laid out on an outline of
# its own with release 1.2's recipe and spare cells. Its settings and hooks stand in flow/l32/. No file that the
# flows of releases 1.0 to 1.3 read changes, so their layouts rebuild as they were.

L32_SYNTH := $(L32_DIR)/synth/cpe_slice.v
L32_SYNTH_STAMP := $(L32_DIR)/synth_inputs.sha256
L32_WORK := $(L32_DIR)/flow
L32_RESULTS := $(L32_WORK)/results/asap7/cpe_slice/base
L32_GDS := $(L32_RESULTS)/6_final.gds
L32_INPUTS = $(REC1_INPUTS) $(sort $(wildcard $(ROOT)/flow/l32/*)) $(ROOT)/tools/l32.mk
L32_STAMP := $(L32_DIR)/inputs.sha256
L32_TRIAL := $(L32_DIR)/spare_trial

.PHONY: l32-synth l32-layout l32-picture

$(L32_SYNTH_STAMP): FORCE
	$(call write_stamp,$(call hash_of,$(SYNTH_SCRIPT) $(ROOT)/constraints/cpe_slice.sdc $(ROOT)/tools/l32.mk))

$(L32_STAMP): FORCE
	$(call write_stamp,$(call hash_of,$(L32_INPUTS)))

include $(ROOT)/tools/l32.mk

l32-synth: $(L32_SYNTH)

l32-layout: $(L32_GDS)

# Equivalence with spare registers that the layout adds: sign-off's equiv and rtl checks on the floorplan with two
# spare groups, through a copy of the configuration that names that DEF. It decided that the groups are inserted in
# the layout and not kept through synthesis.
.PHONY: l32-spare-trial

l32-spare-trial: $(L32_TRIAL)/2_spares.def
	sed 's#^def = .*#def = "$(patsubst $(ROOT)/%,%,$(L32_TRIAL))/2_spares.def"#' $(ROOT)/signoff/cpe_slice_l32.toml \
		> $(L32_TRIAL)/cpe_slice_l32.toml
	cd $(ROOT) && signoff run $(patsubst $(ROOT)/%,%,$(L32_TRIAL))/cpe_slice_l32.toml --only equiv,rtl \
		--out build/signoff/l32_spare_trial

# The congestion map of release 1.4 after global routing, drawn as release 1.0's.
L32_CONGESTION := $(L32_DIR)/cpe_slice_l32_congestion.png

.PHONY: l32-congestion

l32-congestion: $(L32_CONGESTION)

$(L32_CONGESTION): $(L32_GDS)
	DEF_FILE=$(L32_RESULTS)/5_1_grt.def IMAGE_FILE=$@ IMAGE_WIDTH=400 PLATFORM_DIR=$(PLATFORM_DIR) \
		SRAM_MASTER=fakeregfile_32x46 MIN_ROUTING_LAYER=M2 MIN_CLK_ROUTING_LAYER=M4 MAX_ROUTING_LAYER=M7 \
		QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -gui $(ROOT)/flow/congestion_picture.tcl

# The routed layout of release 1.4 with its spare cells marked, drawn as the routed picture of release 1.0.
L32_PICTURE := $(L32_DIR)/cpe_slice_l32_routed.png

l32-picture: $(L32_PICTURE)

$(L32_PICTURE): $(L32_GDS)
	DEF_FILE=$(L32_RESULTS)/6_final.def IMAGE_FILE=$(@:.png=_large.png) IMAGE_WIDTH=2400 PLATFORM_DIR=$(PLATFORM_DIR) \
		SRAM_MASTER=fakeregfile_32x46 MARK_CELLS="spare_*" QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash \
		-gui $(ROOT)/flow/picture.tcl < /dev/null
	convert $(@:.png=_large.png) -filter Box -resize 600x450 -strip -colors 64 $@

# DERIVATIVE L32 REVISION 2 LAYOUT (RELEASE 1.5)
# Revision 2 is made on release 1.4's routed layout in the metal layers alone, with release 1.4's spare cells. The
# edits stand in flow/l32_eco2/edits.tcl, one pin move a line. The stage starts from the DEF that l32-layout
# rebuilds, and stops when its hash differs from the one committed for release 1.4. The changed nets are routed on
# M2 to M4 in a scratch layout that holds every other net as special wiring, and their routes are spliced into the
# patched layout, so nothing else moves. The stock flow then extracts it and writes the GDS. Revision 2 is also
# synthesized whole with the released settings, for sign-off's equivalence check. The rules that run the tools
# stand in tools/l32_eco2.mk.

L32_ECO2_SYNTH := $(L32_ECO2_DIR)/synth/cpe_slice.v
L32_ECO2_SYNTH_STAMP := $(L32_ECO2_DIR)/synth_inputs.sha256
L32_ECO2_STAGES := $(L32_ECO2_DIR)/eco
L32_ECO2_WORK := $(L32_ECO2_DIR)/layout
L32_ECO2_RESULTS := $(L32_ECO2_WORK)/results/asap7/cpe_slice/eco2
L32_ECO2_GDS := $(L32_ECO2_RESULTS)/6_final.gds
L32_ECO2_START := $(L32_RESULTS)/6_final.def
L32_ECO2_HASH := $(ROOT)/flow/l32_eco2/start.sha256
L32_ECO2_STAMP := $(L32_ECO2_DIR)/eco_inputs.sha256
L32_ECO2_LEFS := $(addprefix $(PLATFORM_DIR)/lef/,asap7_tech_1x_201209.lef asap7sc7p5t_28_R_1x_220121a.lef \
	asap7sc7p5t_28_L_1x_220121a.lef asap7sc7p5t_28_SL_1x_220121a.lef fakeregfile_32x46.lef)

# The straps and the long buses run on M5 to M7, which stay as in release 1.4. New routes take M2 to M4, and M1 at
# the pins.
L32_ECO2_HELD := M5 M6 M7 V4 V5 V6
L32_ECO2_ROUTING := M2-M4

.PHONY: l32-eco2 l32-eco2-synth l32-eco2-registers

$(L32_ECO2_SYNTH_STAMP): FORCE
	$(call write_stamp,$(call hash_of,$(SYNTH_SCRIPT) $(ROOT)/constraints/cpe_slice.sdc $(ROOT)/tools/l32_eco2.mk))

$(L32_ECO2_STAMP): FORCE
	$(call write_stamp,$(call hash_of,$(sort $(wildcard $(ROOT)/flow/l32_eco2/*)) $(ROOT)/scripts/eco_wiring.py \
		$(ROOT)/tools/l32_eco2.mk))

l32-eco2-synth: $(L32_ECO2_SYNTH)

l32-eco2: $(L32_ECO2_GDS)

$(L32_ECO2_STAGES)/0_start.txt: $(L32_GDS) $(L32_ECO2_HASH)
	mkdir -p $(@D)
	sha256sum < $(L32_ECO2_START) | cut -d' ' -f1 > $@.new
	cmp -s $@.new $(L32_ECO2_HASH) || { echo "eco: $(L32_ECO2_START) is not release 1.4's routed DEF"; \
		rm -f $@.new; exit 1; }
	mv $@.new $@

$(L32_ECO2_STAGES)/2_scratch.def: $(L32_ECO2_STAGES)/1_patched.def
	python3 $(ROOT)/scripts/eco_wiring.py prepare --patched $< --changes $(L32_ECO2_STAGES)/1_changes.tsv \
		--lef $(L32_ECO2_LEFS) --held-layers $(L32_ECO2_HELD) --base $(L32_ECO2_STAGES)/2_base.def --scratch $@ \
		--report $(L32_ECO2_STAGES)/2_prepare.txt

$(L32_ECO2_STAGES)/4_final.def: $(L32_ECO2_STAGES)/3_routed.def
	python3 $(ROOT)/scripts/eco_wiring.py splice --base $(L32_ECO2_STAGES)/2_base.def --routed $< \
		--drc $(L32_ECO2_STAGES)/3_route_drc.rpt --output $@

include $(ROOT)/tools/l32_eco2.mk

# Every endpoint behind a cell that an edit touches, timed on release 1.4 and on release 1.5 with each release's
# sign-off parasitics: setup at SS and hold at FF, against the floors of release 1.4. The fault case reads a copy of
# the table with one endpoint's hold under its floor, and one with a line that it cannot read.
ECO2_ENDPOINTS = python3 $(ROOT)/scripts/eco_endpoints.py --min-setup 20.2 --min-hold 7.9
ECO2_ENDPOINT_FILES = $(foreach release,1_4 1_5,$(ECO2_ENDPOINTS_DIR)/release_$(release)_SS.txt) \
	$(foreach release,1_4 1_5,$(ECO2_ENDPOINTS_DIR)/release_$(release)_FF.txt)

.PHONY: eco-endpoints eco-endpoints-fault

eco-endpoints: $(ECO2_ENDPOINT_FILES)
	$(ECO2_ENDPOINTS) --setup $(wordlist 1,2,$^) --hold $(wordlist 3,4,$^) --table $(ECO2_ENDPOINTS_DIR)/table.tsv

eco-endpoints-fault: $(ECO2_ENDPOINT_FILES)
	mkdir -p $(ECO2_ENDPOINTS_DIR)/fault
	awk -F'\t' 'BEGIN { OFS = "\t" } NR == 2 { $$2 = "5.0" } { print }' $(word 4,$^) > $(ECO2_ENDPOINTS_DIR)/fault/under.txt
	sed '3s/\t.*/\tnone/' $(word 4,$^) > $(ECO2_ENDPOINTS_DIR)/fault/not_read.txt
	! $(ECO2_ENDPOINTS) --setup $(wordlist 1,2,$^) --hold $(word 3,$^) $(ECO2_ENDPOINTS_DIR)/fault/under.txt \
		--table $(ECO2_ENDPOINTS_DIR)/fault/under.tsv > $(ECO2_ENDPOINTS_DIR)/fault/under.log
	grep -q '^MISS hold of .*: +5.0 ps, under +7.9$$' $(ECO2_ENDPOINTS_DIR)/fault/under.log
	! $(ECO2_ENDPOINTS) --setup $(wordlist 1,2,$^) --hold $(word 3,$^) $(ECO2_ENDPOINTS_DIR)/fault/not_read.txt \
		--table $(ECO2_ENDPOINTS_DIR)/fault/not_read.tsv > $(ECO2_ENDPOINTS_DIR)/fault/not_read.log
	grep -q '^FAIL .*line 3 not read' $(ECO2_ENDPOINTS_DIR)/fault/not_read.log
	cat $(ECO2_ENDPOINTS_DIR)/fault/under.log | tail -n 2; cat $(ECO2_ENDPOINTS_DIR)/fault/not_read.log

# The routed layout of release 1.5 with the spare cells that the edits use marked, drawn as release 1.4's.
L32_ECO2_PICTURE := $(L32_ECO2_DIR)/cpe_slice_l32_eco2_routed.png
L32_ECO2_USED = $(shell sed -n 's/^eco_move_pin \(spare_[^/]*\)\/.*/\1/p' $(ROOT)/flow/l32_eco2/edits.tcl | sort -u)

.PHONY: l32-eco2-picture

# The detail shows the 40 x 30 um of the south-west corner that holds spare group 4 and the slip monitor's count.
L32_ECO2_DETAIL := $(L32_ECO2_DIR)/cpe_slice_l32_eco2_detail.png

l32-eco2-picture: $(L32_ECO2_PICTURE) $(L32_ECO2_DETAIL)

$(L32_ECO2_PICTURE): $(L32_ECO2_GDS)
	DEF_FILE=$(L32_ECO2_RESULTS)/6_final.def IMAGE_FILE=$(@:.png=_large.png) IMAGE_WIDTH=2400 \
		PLATFORM_DIR=$(PLATFORM_DIR) SRAM_MASTER=fakeregfile_32x46 MARK_CELLS="$(L32_ECO2_USED)" \
		QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -gui $(ROOT)/flow/picture.tcl < /dev/null
	convert $(@:.png=_large.png) -filter Box -resize 600x450 -strip -colors 64 $@

$(L32_ECO2_DETAIL): $(L32_ECO2_GDS)
	DEF_FILE=$(L32_ECO2_RESULTS)/6_final.def IMAGE_FILE=$(@:.png=_large.png) IMAGE_WIDTH=1600 IMAGE_AREA="0 0 40 30" \
		PLATFORM_DIR=$(PLATFORM_DIR) SRAM_MASTER=fakeregfile_32x46 MARK_CELLS="$(L32_ECO2_USED)" \
		QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -gui $(ROOT)/flow/picture.tcl < /dev/null
	convert $(@:.png=_large.png) -filter Box -resize 600x450 -strip -colors 64 $@

# CONTINUOUS INTEGRATION
# The README's test command. Each step fails the target on its own failure.

.PHONY: ci ci-model ci-function ci-lanes ci-four-state ci-flow ci-revision1 ci-l32 ci-l32-eco2

ci: ci-model ci-function ci-lanes ci-four-state ci-flow ci-revision1 ci-l32 ci-l32-eco2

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

# The model, the bench, the four-state test and the lane runs at revision 1, from the patched copy.
ci-revision1: eco-source
	python3 $(ECO_SRC)/model/test_model.py
	bash $(ECO_SRC)/tests/four_state.sh
	bash $(ECO_SRC)/tests/run_lanes.sh
	signoff run signoff/cpe_slice_eco1.toml --only lock,design,bench,coverage,mutants --out build/signoff/ci_function_eco1

# The derivative at 32 lanes, from its own copy, and the check of its patch. Of the derivative's two revisions CI
# runs the sign-off bench, coverage and mutants of revision 2 alone, to keep its time near 20 minutes. Sign-off
# runs them for both.
ci-l32: l32-patch-check l32-patch-check-fault l32-short-run
	python3 $(L32_SRC)/model/test_model.py
	python3 $(L32_SRC)/tests/gen_cases.py --check
	bash $(L32_SRC)/tests/four_state.sh

# Revision 2 of the derivative, from its own copy, and the check of its patch.
ci-l32-eco2: l32-eco2-patch-check l32-eco2-patch-check-fault l32-eco2-short-run
	python3 $(L32_ECO2_SRC)/model/test_model.py
	python3 $(L32_ECO2_SRC)/tests/gen_cases.py --check
	bash $(L32_ECO2_SRC)/tests/four_state.sh
	signoff run signoff/cpe_slice_l32_eco2.toml --only lock,design,bench,coverage,mutants \
		--out build/signoff/ci_function_l32_eco2

# CENSUS
# Hold buffers, repair cells and the clock tree of a routed layout, from its sign-off parasitics. The rules stand in
# tools/census.mk, whose defaults are release 1.1's. With RELEASE=1.2, 1.3 or 1.4 they take that release's layout,
# and census-check holds its summary to its targets. Release 1.3 clocks the SRAM write registers early on purpose, so
# its skew target holds for the registers outside that group, and its port paths are timed at release 1.2's mean
# insertion delays. Release 1.4 is a new hand-off, so its port paths are timed at its own mean insertion delays.

ifeq ($(RELEASE),1.2)
  CENSUS_ODB = $(LAYOUT_RESULTS)/6_final.odb
  CENSUS_PARASITICS = $(BUILD)/signoff/$(SIGNOFF_NAME)/parasitics
  CENSUS_DIR = $(BUILD)/census/release_1_2
  CENSUS_RENAMES =
else ifeq ($(RELEASE),1.3)
  CENSUS_ODB = $(LAYOUT_RESULTS)/6_final.odb
  CENSUS_PARASITICS = $(BUILD)/signoff/$(SIGNOFF_NAME)/parasitics
  CENSUS_DIR = $(BUILD)/census/release_1_3
  CENSUS_RENAMES =
  CENSUS_GROUPS = write=u_delay_line.g_sram*.write_word*
  CENSUS_LIMITS = --max hold_buffers=1000 --max insertion_mean_ss_ps=260 --max skew_outside_groups_ss_ps=50 \
	--max clock_pin_slew_worst_tt_ps=60 --min sram_read_hold_ss_ps=40.8
  PORT_ARRIVAL_SS = 233.4
  PORT_ARRIVAL_FF = 143.0
else ifeq ($(RELEASE),1.4)
  CENSUS_ODB = $(LAYOUT_RESULTS)/6_final.odb
  CENSUS_PARASITICS = $(BUILD)/signoff/$(SIGNOFF_NAME)/parasitics
  CENSUS_DIR = $(BUILD)/census/release_1_4
  CENSUS_RENAMES =
  CENSUS_LIMITS = --max hold_buffers=900 --max insertion_mean_ss_ps=260 --max skew_all_ss_ps=50 \
	--max clock_pin_slew_worst_tt_ps=60 --min sram_read_hold_ss_ps=40.8
  PORT_ARRIVAL_SS = 243.4
  PORT_ARRIVAL_FF = 146.2
else ifeq ($(RELEASE),1.5)
  CENSUS_ODB = $(LAYOUT_RESULTS)/6_final.odb
  CENSUS_PARASITICS = $(BUILD)/signoff/$(SIGNOFF_NAME)/parasitics
  CENSUS_DIR = $(BUILD)/census/release_1_5
  CENSUS_RENAMES =
  CENSUS_LIMITS = --min hold_buffers=674 --max hold_buffers=674 --max insertion_mean_ss_ps=260 --max skew_all_ss_ps=50 \
	--max clock_pin_slew_worst_tt_ps=60 --min sram_read_hold_ss_ps=40.8
  PORT_ARRIVAL_SS = 243.4
  PORT_ARRIVAL_FF = 146.2
endif

include $(ROOT)/tools/census.mk

# SPEED CENSUS
# Release 1.2's routed layout timed at speed grade 2's clock with its sign-off parasitics: failing endpoints by
# class, the worst path of each, hold by class and the static drop at the grade's power. The rules stand in
# tools/speed_census.mk.

include $(ROOT)/tools/speed_census.mk

# RUN FIGURES
# Clock figures and the worst paths by class of the routed layout, for its run record. They read the parasitics and
# report.json of the last whole sign-off run, which must have run on the same layout. The sessions that time each
# corner stand in tools/tools.mk.

FIGURE_PATH_SESSIONS := func_SS func_FF shift_SS shift_FF

.PHONY: clock-figures path-classes path-classes-fault command-path

clock-figures: $(foreach corner,SS TT FF,$(FIGURES_DIR)/clock_$(corner).txt)
	python3 $(ROOT)/scripts/clock_figures.py $(addprefix --corner ,$^) --report $(SIGNOFF_RUN)/report.json \
		--output $(FIGURES_DIR)/clock_figures.txt

# The R1 to R2 command path, setup at SS and hold at FF. It is the ECO's first stage on release 1.0's layout.
command-path: $(FIGURES_DIR)/command_path_func_SS.txt $(FIGURES_DIR)/command_path_func_FF.txt
	cat $^

path-classes: $(foreach session,$(FIGURE_PATH_SESSIONS),$(FIGURES_DIR)/paths_$(session).txt)
	for file in $^; do cat $$file; echo; done > $(FIGURES_DIR)/path_classes.txt
	cat $(FIGURES_DIR)/path_classes.txt

# Every endpoint must fall in a class. The fault case times the functional mode at SS without the pilot extraction
# class, and the session must stop on the endpoints that it leaves without one and write no figures.
path-classes-fault: $(FIGURES_DIR)/paths_fault.log
	grep '^no class: \|match no class\|^exit status' $<
	grep -q '^exit status [1-9]' $< && grep -q 'path classes: [0-9]* of [0-9]* endpoints match no class' $< && \
		test ! -e $(FIGURES_DIR)/paths_fault.txt

# OWN CHECKS
# Targets that the sign-off command does not measure, on the layout that its configuration names and on the
# netlist written beside that DEF. Every check runs, and the target fails if any of them misses.

READ_FILES_ENTRY := import sys, tomllib; print(tomllib.load(open(sys.argv[1], "rb"))["files"][sys.argv[2]])
signoff_file = $(shell python3 -c '$(READ_FILES_ENTRY)' $(ROOT)/$(SIGNOFF_CONFIG) $(1))
SIGNOFF_DEF = $(ROOT)/$(call signoff_file,def)
SIGNOFF_GDS = $(ROOT)/$(call signoff_file,gds)
SIGNOFF_NETLIST = $(basename $(SIGNOFF_DEF)).v
OWN_CHECKS := own-gds-layers own-vt own-layout own-scan-flush own-abstract own-abstract-fault own-views own-views-fault \
	$(if $(filter 1.1 1.2 1.3 1.5,$(RELEASE)),own-abstract-release own-abstract-release-fault) \
	$(if $(filter 1.2 1.3 1.4 1.5,$(RELEASE)),census-check census-check-fault) \
	$(if $(filter 1.3 1.4 1.5,$(RELEASE)),own-grade own-grade-fault) \
	$(if $(filter 1.4,$(RELEASE)),own-spares own-spares-fault) \
	$(if $(filter 1.5,$(RELEASE)),own-spares spares-used-fault def-layers def-layers-fault mask-list-fault \
	eco-endpoints eco-endpoints-fault l32-eco2-registers l32-eco2-registers-fault)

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

# Releases 1.3 and 1.4 have a synthesis of their own, so their starting utilization is checked on their floorplan
# too. Release 1.4's floorplan is read once its spare cells are in, since its outline counts them. Release 1.5 is
# checked on release 1.4's floorplan, and its netlist is flushed by the scan bench of revision 2's copy.
ifeq ($(RELEASE),1.4)
  LAYOUT_SETTINGS = $(ROOT)/flow/l32/config.mk
  START_DEF = $(LAYOUT_RESULTS)/3_0_spares.def
  SCAN_FLUSH = $(L32_SRC)/tests/scan_flush.sh
else ifeq ($(RELEASE),1.5)
  LAYOUT_SETTINGS = $(ROOT)/flow/l32/config.mk
  START_DEF = $(L32_RESULTS)/3_0_spares.def
  SCAN_FLUSH = $(L32_ECO2_SRC)/tests/scan_flush.sh
else
  LAYOUT_SETTINGS = $(ROOT)/flow/config.mk
  START_DEF = $(if $(filter 1.3,$(RELEASE)),$(LAYOUT_RESULTS)/2_floorplan.def)
  SCAN_FLUSH = $(ROOT)/tests/scan_flush.sh
endif

own-layout:
	python3 $(ROOT)/flow/check_floorplan.py --config $(LAYOUT_SETTINGS) --platform $(PLATFORM_DIR) \
		$(if $(START_DEF),--floorplan $(START_DEF)) $(SIGNOFF_DEF)

# Release 1.4's netlist is flushed by the scan bench of its 32-lane copy.
own-scan-flush: $(if $(filter 1.4,$(RELEASE)),$(L32_SRC)/applied) $(if $(filter 1.5,$(RELEASE)),$(L32_ECO2_SRC)/applied)
	bash $(SCAN_FLUSH) $(SIGNOFF_NETLIST) \
		$(BUILD)/scan_flush/final$(if $(filter 1.4,$(RELEASE)),_l32)$(if $(filter 1.5,$(RELEASE)),_l32_eco2)

# The hand-off views against the routed block, and each check once more on a view with a planted fault.
own-abstract: check-abstract
own-abstract-fault: check-abstract-fault
own-views: check-views
own-views-fault: check-views-fault

# Releases 1.1 to 1.3 keep release 1.0's abstract, and release 1.5 keeps release 1.4's: the committed LEF is checked
# against their layout, and the rebuilt one must equal it in every line but the generator's first, which names the
# DEF it came from. The fault case compares the LEF with the moved pin instead, and passes only when the comparison
# fails.
RELEASE_1_0_LEF := $(ROOT)/views/cpe_slice.lef
KEPT_LEF = $(if $(filter 1.5,$(RELEASE)),$(ROOT)/views/release_1_4/cpe_slice.lef,$(RELEASE_1_0_LEF))
KEPT_DEF = $(if $(filter 1.5,$(RELEASE)),$(L32_RESULTS),$(ROUTE_RESULTS))/6_final.def
KEPT_NAME = release $(if $(filter 1.5,$(RELEASE)),1.4,1.0)'s
same_abstract = diff <(tail -n +2 $(KEPT_LEF)) <(tail -n +2 $(1)) > /dev/null

.PHONY: own-abstract-release own-abstract-release-fault

own-abstract-release: $(ABSTRACT_LEF)
	$(CHECK_ABSTRACT) --lef $(KEPT_LEF) --header-def $(KEPT_DEF)
	$(call same_abstract,$(ABSTRACT_LEF)) && echo "abstract: equal to $(KEPT_NAME) below the header line"

own-abstract-release-fault: check-abstract-fault
	! $(call same_abstract,$(ABSTRACT_FAULT)) && echo "abstract: the LEF with a moved pin differs from $(KEPT_NAME)"

# SPEED GRADE FIGURES
# SLVT count, share and leakage at TT from sign-off's power report, and the static drop of each rail from its drop
# reports, against the grade's targets. The fault case reads a copy of those reports with the VSS drop over its
# target and one with a drop line that it cannot read, and passes only when the check fails on both.

GRADE_FIGURES = python3 $(ROOT)/scripts/grade_figures.py
GRADE_LIMITS := --max-slvt-pct 28 --max-drop VDD=2.64 --max-drop VSS=1.50
GRADE_FAULT_DIR = $(RELEASE_BUILD)/grade_fault

.PHONY: own-grade own-grade-fault

own-grade:
	$(GRADE_FIGURES) $(SIGNOFF_RUN) $(GRADE_LIMITS)

own-grade-fault:
	rm -rf $(GRADE_FAULT_DIR)
	for fault in over_limit not_read; do mkdir -p $(GRADE_FAULT_DIR)/$$fault/power $(GRADE_FAULT_DIR)/$$fault/ir; \
		cp $(SIGNOFF_RUN)/power/instances.tsv $(GRADE_FAULT_DIR)/$$fault/power/; \
		cp $(SIGNOFF_RUN)/ir/VDD.log $(SIGNOFF_RUN)/ir/VSS.log $(GRADE_FAULT_DIR)/$$fault/ir/; done
	sed -i 's/^Percentage drop .*/Percentage drop  : 1.51 %/' $(GRADE_FAULT_DIR)/over_limit/ir/VSS.log
	sed -i 's/^Percentage drop .*/Percentage drop  : n\/a/' $(GRADE_FAULT_DIR)/not_read/ir/VSS.log
	! $(GRADE_FIGURES) $(GRADE_FAULT_DIR)/over_limit $(GRADE_LIMITS) | tee $(GRADE_FAULT_DIR)/over_limit.log
	grep -q '^MISS  VSS drop: 1.51%' $(GRADE_FAULT_DIR)/over_limit.log
	! $(GRADE_FIGURES) $(GRADE_FAULT_DIR)/not_read $(GRADE_LIMITS) | tee $(GRADE_FAULT_DIR)/not_read.log
	grep -q '^FAIL .*line not understood' $(GRADE_FAULT_DIR)/not_read.log

# SPARE CELLS
# The spare groups of release 1.4's routed layout against their rules, and the list of every spare cell, which the
# hand-off carries. The fault case plants three faults in copies of the routed DEF (one spare unfixed, one spare
# input moved to another group's tie and one group removed), and passes only when the check fails on each.

SPARE_CELLS = python3 $(ROOT)/scripts/spare_cells.py --settings $(ROOT)/flow/l32/config.mk --clock-tree
SPARE_FAULT_DIR = $(RELEASE_BUILD)/spares_fault

.PHONY: own-spares own-spares-fault

# Release 1.5's spare cells are checked with the edits that use some of them.
SPARE_USED = $(if $(filter 1.5,$(RELEASE)),--used $(ROOT)/flow/l32_eco2/edits.tcl)

own-spares:
	$(SPARE_CELLS) $(SIGNOFF_DEF) $(SPARE_USED)

# The list is written from the project's root, so that its first line names the DEF by a path in the checkout.
$(SPARE_LIST): $(LAYOUT_GDS) $(ROOT)/scripts/spare_cells.py $(ROOT)/flow/l32/config.mk \
		$(if $(filter 1.5,$(RELEASE)),$(ROOT)/flow/l32_eco2/edits.tcl)
	mkdir -p $(@D)
	cd $(ROOT) && $(SPARE_CELLS) $(patsubst $(ROOT)/%,%,$(LAYOUT_DEF)) \
		$(if $(filter 1.5,$(RELEASE)),--used flow/l32_eco2/edits.tcl) --list $@ > $(@:.csv=.log) || \
		{ tail -n 5 $(@:.csv=.log); exit 1; }

own-spares-fault:
	rm -rf $(SPARE_FAULT_DIR)
	mkdir -p $(SPARE_FAULT_DIR)
	perl -pe 's/^(\s*- spare_5_nand2_0 \S+ \+) FIXED /$$1 PLACED /' $(SIGNOFF_DEF) > $(SPARE_FAULT_DIR)/unfixed.def
	perl -pe 's/ \( spare_5_nand2_0 A \)//; s/^(\s*- spare_6_low) /$$1 ( spare_5_nand2_0 A ) /' $(SIGNOFF_DEF) \
		> $(SPARE_FAULT_DIR)/retied.def
	removed=$$(grep -c '^ *- spare_7_[^ ]* [^ ]* + ' $(SIGNOFF_DEF)); perl -ne 'next if /^\s*- spare_7_\S+ \S+ \+ /; \
		s/^COMPONENTS (\d+) ;/"COMPONENTS " . ($$1 - '$$removed') . " ;"/e; s/ \( spare_7_\S+ \S+ \)//g; print' \
		$(SIGNOFF_DEF) > $(SPARE_FAULT_DIR)/removed.def
	for fault in unfixed retied removed; do ! cmp -s $(SIGNOFF_DEF) $(SPARE_FAULT_DIR)/$$fault.def || exit 1; done
	$(SPARE_CELLS) $(SPARE_FAULT_DIR)/unfixed.def > $(SPARE_FAULT_DIR)/unfixed.log; status=$$?; \
		cat $(SPARE_FAULT_DIR)/unfixed.log; \
		test $$status -eq 1 && grep -q '^MISS fixed: .* not so: spare_5_nand2_0$$' $(SPARE_FAULT_DIR)/unfixed.log
	$(SPARE_CELLS) $(SPARE_FAULT_DIR)/retied.def > $(SPARE_FAULT_DIR)/retied.log; status=$$?; \
		cat $(SPARE_FAULT_DIR)/retied.log; \
		test $$status -eq 1 && grep -q '^MISS ties: .*spare_5_nand2_0/A on spare_6_low' $(SPARE_FAULT_DIR)/retied.log
	$(SPARE_CELLS) $(SPARE_FAULT_DIR)/removed.def > $(SPARE_FAULT_DIR)/removed.log; status=$$?; \
		cat $(SPARE_FAULT_DIR)/removed.log; \
		test $$status -eq 1 && grep -q '^MISS groups: ' $(SPARE_FAULT_DIR)/removed.log

# MASK LIST
# The metal-only ECO of release 1.5 against release 1.4's routed layout. mask-list compares the two GDS files layer
# by layer and writes the mask list for the hand-off; def-layers compares each net's wiring by layer, quickly enough
# to judge every trial. Both fail on a change outside MASK_ALLOWED. spares-used runs the spare-cell check with the
# ECO's edits. MASK_ECO_DEF, MASK_ECO_GDS and SPARE_EDITS can be set where the ECO's files stand elsewhere.
# The fault cases add one M2 and one M5 shape to a copy of the GDS and a shape on a layer that the map lacks to
# another, and move one M5 wire and one M2 wire in copies of the DEF. They pass only when the M5 change and the
# unmapped layer fail and the M2 change is listed and allowed.

MASK_BASE = $(BUILD)/l32/flow/results/asap7/cpe_slice/base/6_final
MASK_ECO_DEF ?= $(L32_ECO2_RESULTS)/6_final.def
MASK_ECO_GDS ?= $(L32_ECO2_RESULTS)/6_final.gds
MASK_ALLOWED ?= M1 M2 M3 M4 V1 V2 V3
MASK_LIST_FILE ?= $(BUILD)/release_1_5/views/cpe_slice_mask_list.csv
MASK_LIST = python3 $(ROOT)/scripts/mask_list.py
MASK_FAULT_DIR = $(BUILD)/release_1_5/mask_fault
MASK_PLANT := import sys, klayout.db as db; layout = db.Layout(); layout.read(sys.argv[1]); \
	top = layout.top_cells()[0]; [top.shapes(layout.layer(int(layer), 0)).insert(db.DBox(120, 100, 120.2, 100.2)) \
	for layer in sys.argv[3:]]; layout.write(sys.argv[2])

.PHONY: mask-list mask-list-fault def-layers def-layers-fault spares-used spares-used-fault

# The layouts are read here and never made: release 1.4's layout rule starts its flow by cleaning the work folder,
# so neither GDS nor DEF is a prerequisite. The list is written from the project's root, so that its first line
# names the files by paths in the checkout.
mask-list:
	mkdir -p $(dir $(MASK_LIST_FILE))
	cd $(ROOT) && $(MASK_LIST) gds $(patsubst $(ROOT)/%,%,$(MASK_BASE).gds $(MASK_ECO_GDS)) \
		--allowed $(MASK_ALLOWED) --list $(MASK_LIST_FILE)

def-layers:
	$(MASK_LIST) def $(MASK_BASE).def $(MASK_ECO_DEF) --allowed $(MASK_ALLOWED)

ifeq ($(RELEASE),1.5)
views: mask-list
endif

mask-list-fault:
	rm -rf $(MASK_FAULT_DIR)/gds
	mkdir -p $(MASK_FAULT_DIR)/gds
	python3 -c '$(MASK_PLANT)' $(MASK_BASE).gds $(MASK_FAULT_DIR)/gds/added.gds 20 50
	python3 -c '$(MASK_PLANT)' $(MASK_BASE).gds $(MASK_FAULT_DIR)/gds/unmapped.gds 250
	$(MASK_LIST) gds $(MASK_BASE).gds $(MASK_FAULT_DIR)/gds/added.gds --allowed $(MASK_ALLOWED) \
		> $(MASK_FAULT_DIR)/gds/added.log; status=$$?; grep -v '^ok ' $(MASK_FAULT_DIR)/gds/added.log; \
		test $$status -eq 1 && grep -q '^changed M2 .* 1 *0.0400 ' $(MASK_FAULT_DIR)/gds/added.log && \
		grep -q '^MISS layers changed outside the allowed ones: M5$$' $(MASK_FAULT_DIR)/gds/added.log
	$(MASK_LIST) gds $(MASK_BASE).gds $(MASK_FAULT_DIR)/gds/unmapped.gds > $(MASK_FAULT_DIR)/gds/unmapped.log; \
		status=$$?; cat $(MASK_FAULT_DIR)/gds/unmapped.log; \
		test $$status -eq 2 && grep -q '^FAIL .*layers not in the map: 250/0$$' $(MASK_FAULT_DIR)/gds/unmapped.log

def-layers-fault:
	rm -rf $(MASK_FAULT_DIR)/def
	mkdir -p $(MASK_FAULT_DIR)/def
	perl -pe 's/^(\s*NEW M5 \( 141228 9228 \) \( \* )9372 \)/$${1}9408 )/' $(MASK_BASE).def \
		> $(MASK_FAULT_DIR)/def/moved_m5.def
	perl -pe 's/^(\s*NEW M2 \( 152199 1935 \) \( )152253 \* \)/$${1}152289 * )/' $(MASK_BASE).def \
		> $(MASK_FAULT_DIR)/def/moved_m2.def
	for fault in moved_m5 moved_m2; do ! cmp -s $(MASK_BASE).def $(MASK_FAULT_DIR)/def/$$fault.def || exit 1; done
	$(MASK_LIST) def $(MASK_BASE).def $(MASK_FAULT_DIR)/def/moved_m5.def --allowed $(MASK_ALLOWED) \
		> $(MASK_FAULT_DIR)/def/moved_m5.log; status=$$?; cat $(MASK_FAULT_DIR)/def/moved_m5.log; \
		test $$status -eq 1 && grep -q '^MISS    M5   1 net changed: _000032_$$' $(MASK_FAULT_DIR)/def/moved_m5.log
	$(MASK_LIST) def $(MASK_BASE).def $(MASK_FAULT_DIR)/def/moved_m2.def --allowed $(MASK_ALLOWED) \
		> $(MASK_FAULT_DIR)/def/moved_m2.log; status=$$?; cat $(MASK_FAULT_DIR)/def/moved_m2.log; \
		test $$status -eq 0 && grep -q '^changed M2   1 net changed: _000001_$$' $(MASK_FAULT_DIR)/def/moved_m2.log

# The spare-cell fault case applies the edits of tests/cases/spare_edits.tcl to a copy of release 1.4's DEF, which
# must pass, then in copies of that puts one edited input back on its tie, moves an unused spare input onto a logic
# net and shifts the used cell by one site. It passes only when the check fails on each.

SPARE_EDITS ?= $(ROOT)/flow/l32_eco2/edits.tcl
SPARE_USE_TEST := $(ROOT)/tests/cases/spare_edits.tcl
SPARE_USE_DIR = $(BUILD)/release_1_5/spares_used_fault

spares-used:
	$(SPARE_CELLS) $(MASK_ECO_DEF) --used $(SPARE_EDITS)

spares-used-fault:
	rm -rf $(SPARE_USE_DIR)
	mkdir -p $(SPARE_USE_DIR)
	perl -pe 's/ \( spare_12_nand2_0 [AB] \)//g; s/^(\s*- _028800_) /$$1 ( spare_12_nand2_0 A ) /; \
		s/^(\s*- _028805_) /$$1 ( spare_12_nand2_0 B ) /; s/ \( _069211_ B \)//; \
		s/^NETS (\d+) ;/"NETS " . ($$1 + 1) . " ;"/e; \
		s/^END NETS/    - eco_test_y ( spare_12_nand2_0 Y ) ( _069211_ B ) + USE SIGNAL ;\nEND NETS/' \
		$(MASK_BASE).def > $(SPARE_USE_DIR)/applied.def
	perl -pe 's/ \( spare_12_nand2_0 B \)//; s/^(\s*- spare_12_low) /$$1 ( spare_12_nand2_0 B ) /' \
		$(SPARE_USE_DIR)/applied.def > $(SPARE_USE_DIR)/kept_tie.def
	perl -pe 's/ \( spare_12_nand2_1 A \)//; s/^(\s*- _028800_) /$$1 ( spare_12_nand2_1 A ) /' \
		$(SPARE_USE_DIR)/applied.def > $(SPARE_USE_DIR)/untied.def
	perl -pe 's/^(\s*- spare_12_nand2_0 \S+ \+ FIXED \( )40716 /$${1}40770 /' \
		$(SPARE_USE_DIR)/applied.def > $(SPARE_USE_DIR)/moved.def
	! cmp -s $(MASK_BASE).def $(SPARE_USE_DIR)/applied.def
	for fault in kept_tie untied moved; do ! cmp -s $(SPARE_USE_DIR)/applied.def $(SPARE_USE_DIR)/$$fault.def || exit 1; done
	$(SPARE_CELLS) $(SPARE_USE_DIR)/applied.def --used $(SPARE_USE_TEST) --list $(SPARE_USE_DIR)/applied.csv \
		> $(SPARE_USE_DIR)/applied.log; status=$$?; cat $(SPARE_USE_DIR)/applied.log; \
		test $$status -eq 0 && grep -q '^spare_12_nand2_0,.*,eco_test_y = ~(_028800_ & _028805_)$$' $(SPARE_USE_DIR)/applied.csv
	$(SPARE_CELLS) $(SPARE_USE_DIR)/kept_tie.def --used $(SPARE_USE_TEST) > $(SPARE_USE_DIR)/kept_tie.log; status=$$?; \
		grep -v '^PASS ' $(SPARE_USE_DIR)/kept_tie.log; test $$status -eq 1 && \
		grep -q '^MISS connections: .* spare_12_nand2_0/B on spare_12_low, not _028805_ ' $(SPARE_USE_DIR)/kept_tie.log
	$(SPARE_CELLS) $(SPARE_USE_DIR)/untied.def --used $(SPARE_USE_TEST) > $(SPARE_USE_DIR)/untied.log; status=$$?; \
		grep -v '^PASS ' $(SPARE_USE_DIR)/untied.log; test $$status -eq 1 && \
		grep -q '^MISS ties: .* spare_12_nand2_1/A on _028800_ ' $(SPARE_USE_DIR)/untied.log
	$(SPARE_CELLS) $(SPARE_USE_DIR)/moved.def --used $(SPARE_USE_TEST) > $(SPARE_USE_DIR)/moved.log; status=$$?; \
		grep -v '^PASS ' $(SPARE_USE_DIR)/moved.log; test $$status -eq 1 && \
		grep -q '^MISS place: .* spare_12_nand2_0 NAND2x1_ASAP7_75t_R 40.770 41.310 FS, was ' $(SPARE_USE_DIR)/moved.log

# SIGN-OFF
# Rebuilds release 1.0 from the checkout, then the ECO of release 1.1 on release 1.0's layout, release 1.2's layout of
# revision 1, release 1.3's layout of speed grade 2, release 1.4's layout of derivative L32 and the metal-only ECO of
# release 1.5 on it. For each, the sign-off command runs on its own configuration, which also proves the committed
# views equal to the rebuilt ones, then the own checks and the run figures (with the port paths of releases 1.2 and
# 1.3 at the clock arrivals of the release before). All of them always run, and the target fails if any fails.
# Misses that stand in signoff/pending leave the verdict open, not failed.

.PHONY: signoff release-signoff release-picture

# SIGNOFF_FLAGS=--record renews runs/signoff.csv after a change that moves the main figures.
SIGNOFF_FLAGS ?=

signoff:
	@status=0; \
	$(MAKE) --no-print-directory RELEASE=1.0 release-signoff || status=1; \
	$(MAKE) --no-print-directory RELEASE=1.1 release-signoff || status=1; \
	$(MAKE) --no-print-directory RELEASE=1.2 release-signoff || status=1; \
	$(MAKE) --no-print-directory RELEASE=1.3 release-signoff || status=1; \
	$(MAKE) --no-print-directory RELEASE=1.4 release-signoff || status=1; \
	$(MAKE) --no-print-directory RELEASE=1.5 release-signoff || status=1; \
	exit $$status

release-signoff: views release-picture
	@status=0; \
	cd $(ROOT) && signoff run $(SIGNOFF_CONFIG) $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) --no-print-directory own-checks || status=1; \
	$(MAKE) --no-print-directory clock-figures path-classes path-classes-fault command-path || status=1; \
	$(if $(filter 1.2 1.3 1.4 1.5,$(RELEASE)),$(MAKE) --no-print-directory port-arrivals || status=1;) \
	exit $$status

ifeq ($(RELEASE),1.0)
release-picture: route-picture
else ifeq ($(RELEASE),1.1)
release-picture: eco-picture eco-layout
else ifeq ($(RELEASE),1.2)
release-picture: rec1-picture
else ifeq ($(RELEASE),1.3)
release-picture: grade2-picture
else ifeq ($(RELEASE),1.4)
release-picture: l32-picture
else
release-picture: l32-eco2-picture
endif
