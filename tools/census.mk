# CENSUS
# Hold buffers, repair cells and the clock tree of a routed layout, timed by the layout tool one corner a session
# with the sign-off parasitics of that layout, and merged into a report and a summary. The defaults are release
# 1.1's. Run the corners side by side with make -j3 at most, since each session takes four threads.

CENSUS_ODB ?= $(BUILD)/eco1/layout/results/asap7/cpe_slice/eco1/6_final.odb
CENSUS_DEF ?= $(CENSUS_ODB:.odb=.def)
CENSUS_PARASITICS ?= $(BUILD)/signoff/cpe_slice_eco1/parasitics
CENSUS_DIR ?= $(BUILD)/census/release_1_1
CENSUS_SIGNOFF = $(dir $(CENSUS_PARASITICS))

# The ECO renames its repair cells eco1_repair_N and eco1_routed_repair_N, and its stage reports keep the names
# that the layout tool gave them. A layout built by the flow alone needs none.
CENSUS_RENAMES ?= $(BUILD)/eco1/stages/5_repair.txt $(BUILD)/eco1/stages/7_routed_repair.txt

# Name prefixes of the layout tool's repair cells, each followed by a number: hold repair, port buffers, setup
# repair and design repair (slew, capacitance, fan-out).
CENSUS_NAMES := hold:hold input:input output:output rebuffer:setup load_slew:design

# Register groups clocked apart on purpose, as NAME=PATTERN, whose skew the census reports on its own
CENSUS_GROUPS ?=

CENSUS_CORNERS := SS TT FF
CENSUS_FILES := $(foreach corner,$(CENSUS_CORNERS),$(CENSUS_DIR)/corner_$(corner).txt)
CENSUS_LIBERTY = $(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_*_SS_nldm_*.lib*)
CENSUS_SCRIPT = python3 $(ROOT)/scripts/census.py

.PHONY: census census-check census-check-fault

census: $(CENSUS_DIR)/summary.txt

$(CENSUS_DIR)/corner_%.txt: $(ROOT)/scripts/census.tcl $(RELEASE_SDC) $(CENSUS_ODB) \
		$(CENSUS_PARASITICS)/%.spef $(CENSUS_RENAMES)
	mkdir -p $(@D)
	PLATFORM_DIR=$(PLATFORM_DIR) SRAM_MASTER=fakeregfile_32x46 ODB_FILE=$(CENSUS_ODB) CORNER=$* \
		SPEF_FILE=$(CENSUS_PARASITICS)/$*.spef SDC_FILE=$(RELEASE_SDC) CENSUS_FILE=$@ \
		CENSUS_NAMES="$(CENSUS_NAMES)" CENSUS_RENAMES="$(CENSUS_RENAMES)" \
		$(LAYPNR) -threads 4 -exit $(ROOT)/scripts/census.tcl > $(@:.txt=.log) 2>&1 || \
		{ tail -n 2 $(@:.txt=.log); exit 1; }

$(CENSUS_DIR)/summary.txt: $(ROOT)/scripts/census.py $(CENSUS_FILES) $(CENSUS_DEF) $(CENSUS_SIGNOFF)report.json
	$(CENSUS_SCRIPT) report $(CENSUS_FILES) --def $(CENSUS_DEF) --names "$(CENSUS_NAMES)" \
		--liberty $(CENSUS_LIBERTY) --signoff-dir $(CENSUS_SIGNOFF) --report $(CENSUS_DIR)/census.txt --summary $@ \
		$(addprefix --group ,$(CENSUS_GROUPS))
	cat $@

# RELEASE 1.2 LIMITS
# The targets of release 1.2, with SRAM read hold at SS no worse than release 1.1's census gave.

CENSUS_LIMITS ?= --max hold_buffers=1000 --max insertion_mean_ss_ps=260 --max skew_all_ss_ps=50 \
	--max clock_pin_slew_worst_tt_ps=60 --min sram_read_hold_ss_ps=40.8

census-check: $(CENSUS_DIR)/summary.txt
	$(CENSUS_SCRIPT) check $< $(CENSUS_LIMITS)

# CHECK ON FAULTY SUMMARIES
# The check must pass the summary under loose limits and exit 1 on three faulty copies of it: a line removed, a
# figure over its limit and a line that it cannot read. The target passes only then.

CENSUS_FAULT_DIR = $(CENSUS_DIR)/check_fault
CENSUS_LOOSE = --max hold_buffers=100000 --max skew_all_ss_ps=1000 --min sram_read_hold_ss_ps=-1000

census-check-fault: $(CENSUS_DIR)/summary.txt
	rm -rf $(CENSUS_FAULT_DIR)
	mkdir -p $(CENSUS_FAULT_DIR)
	$(CENSUS_SCRIPT) check $< $(CENSUS_LOOSE)
	grep -v '^skew_all_ss_ps ' $< > $(CENSUS_FAULT_DIR)/line_removed.txt
	sed 's/^hold_buffers .*/hold_buffers 100001/' $< > $(CENSUS_FAULT_DIR)/over_limit.txt
	sed 's/^insertion_mean_ss_ps \(.*\)/insertion_mean_ss_ps \1 ps/' $< > $(CENSUS_FAULT_DIR)/not_read.txt
	for fault in line_removed over_limit not_read; do \
		$(CENSUS_SCRIPT) check $(CENSUS_FAULT_DIR)/$$fault.txt $(CENSUS_LOOSE) > $(CENSUS_FAULT_DIR)/$$fault.log 2>&1; \
		status=$$?; \
		echo "$$fault: exit $$status, $$(tail -n 1 $(CENSUS_FAULT_DIR)/$$fault.log)"; \
		[ $$status -eq 1 ] || exit 1; \
	done
	grep -q 'no line for skew_all_ss_ps' $(CENSUS_FAULT_DIR)/line_removed.log
	grep -q 'MISS hold_buffers 100001' $(CENSUS_FAULT_DIR)/over_limit.log
	grep -q 'line not understood' $(CENSUS_FAULT_DIR)/not_read.log

# PORTS AT RELEASE 1.1's ARRIVALS
# The port paths of the layout, timed with the chip's equalizer and demapper registers at release 1.1's published
# mean insertion delays (the insertion_mean figures of its census) and again at the layout's own mean arrival.
# Setup is timed at SS and hold at FF, one session a corner with four threads. The sessions always run, so that an
# arrival given on the command line takes effect.

PORT_ARRIVAL_SS ?= 329.4
PORT_ARRIVAL_FF ?= 179.4
PORT_FILES = $(CENSUS_DIR)/ports_SS.txt $(CENSUS_DIR)/ports_FF.txt

.PHONY: port-arrivals

port-arrivals: $(PORT_FILES)
	cat $(PORT_FILES:.txt=.rpt)

$(CENSUS_DIR)/ports_%.txt: FORCE
	rm -f $@ $(@:.txt=.rpt)
	mkdir -p $(@D)
	PLATFORM_DIR=$(PLATFORM_DIR) SRAM_MASTER=fakeregfile_32x46 ODB_FILE=$(CENSUS_ODB) CORNER=$* \
		SPEF_FILE=$(CENSUS_PARASITICS)/$*.spef SDC_FILE=$(RELEASE_SDC) \
		PORT_ARRIVAL=$(PORT_ARRIVAL_$*) PORTS_FILE=$@ \
		$(LAYPNR) -threads 4 -exit $(ROOT)/scripts/port_arrivals.tcl > $(@:.txt=.log) 2>&1 || \
		{ tail -n 2 $(@:.txt=.log); exit 1; }
