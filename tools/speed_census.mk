# SPEED CENSUS
# Release 1.2's routed layout at speed grade 2 (842 ps). Run the sessions side by side with make -j3 at most,
# since each takes four threads.

SPEED_CENSUS_ODB ?= $(BUILD)/rec1/flow/results/asap7/cpe_slice/base/6_final.odb
SPEED_CENSUS_DEF ?= $(SPEED_CENSUS_ODB:.odb=.def)
SPEED_CENSUS_GDS ?= $(SPEED_CENSUS_ODB:.odb=.gds)
SPEED_CENSUS_SYNTH ?= $(BUILD)/eco1/synth/cpe_slice.v
SPEED_CENSUS_PARASITICS ?= $(BUILD)/signoff/cpe_slice_rec1/parasitics
SPEED_CENSUS_DIR ?= $(BUILD)/speed_census/release_1_2
SPEED_CENSUS_REPORT = $(dir $(SPEED_CENSUS_PARASITICS))report.json
SPEED_CENSUS_SDC := $(ROOT)/constraints/cpe_slice_grade2.sdc
SPEED_CENSUS_RELEASED_SDC := $(ROOT)/constraints/cpe_slice.sdc
SPEED_CENSUS_SCRIPT = python3 $(ROOT)/scripts/speed_census.py
SPEED_CENSUS_DROP_RUN := $(BUILD)/signoff/census_grade2

SPEED_CENSUS_SESSIONS := func_SS shift_SS func_FF shift_FF
SPEED_CENSUS_FILES := $(foreach session,$(SPEED_CENSUS_SESSIONS),$(SPEED_CENSUS_DIR)/$(session).txt)

.PHONY: speed-census speed-census-drop speed-census-fault

speed-census: $(SPEED_CENSUS_DIR)/summary.txt

# The stem is MODE_CORNER. The inputs are dated first, then the layout is timed with the grade's constraints and,
# at the end of the session, with the released ones, whose worst slack must equal release 1.2's sign-off figure.
speed_mode = $(word 1,$(subst _, ,$*))
speed_corner = $(word 2,$(subst _, ,$*))

$(SPEED_CENSUS_DIR)/%.txt: $(ROOT)/scripts/speed_census.tcl $(ROOT)/scripts/speed_census.py $(SPEED_CENSUS_SDC) \
		$(SPEED_CENSUS_RELEASED_SDC) $(SPEED_CENSUS_ODB) $(SPEED_CENSUS_PARASITICS)/SS.spef \
		$(SPEED_CENSUS_PARASITICS)/FF.spef $(SPEED_CENSUS_REPORT)
	mkdir -p $(@D)
	$(SPEED_CENSUS_SCRIPT) inputs --root $(ROOT) --odb $(SPEED_CENSUS_ODB) --def $(SPEED_CENSUS_DEF) \
		--spef $(SPEED_CENSUS_PARASITICS)/$(speed_corner).spef --report $(SPEED_CENSUS_REPORT) \
		--sdc $(SPEED_CENSUS_SDC) --sdc $(SPEED_CENSUS_RELEASED_SDC)
	PLATFORM_DIR=$(PLATFORM_DIR) SRAM_MASTER=fakeregfile_32x46 ODB_FILE=$(SPEED_CENSUS_ODB) \
		SPEF_FILE=$(SPEED_CENSUS_PARASITICS)/$(speed_corner).spef SDC_FILE=$(SPEED_CENSUS_SDC) \
		RELEASED_SDC_FILE=$(SPEED_CENSUS_RELEASED_SDC) REPORT_JSON=$(SPEED_CENSUS_REPORT) \
		MODE=$(speed_mode) CORNER=$(speed_corner) PATH_CLASSES_REVISION=1 CENSUS_FILE=$@ \
		$(LAYPNR) -threads 4 -exit $(ROOT)/scripts/speed_census.tcl > $(@:.txt=.log) 2>&1 || \
		{ tail -n 2 $(@:.txt=.log); exit 1; }

# The drop map reads the pin voltages of the partial sign-off run. Its supply is that of the typical corner, where
# sign-off analyses power.
SPEED_CENSUS_REPORT_OPTIONS = --drop-run $(SPEED_CENSUS_DROP_RUN) --def $(SPEED_CENSUS_DEF) \
	--macro-lef $(PLATFORM_DIR)/lef/fakeregfile_32x46.lef --supply 0.7

$(SPEED_CENSUS_DIR)/summary.txt: $(ROOT)/scripts/speed_census.py $(SPEED_CENSUS_FILES) $(SPEED_CENSUS_DIR)/drop_run.done
	$(SPEED_CENSUS_SCRIPT) report $(SPEED_CENSUS_FILES) $(SPEED_CENSUS_REPORT_OPTIONS) \
		--report $(SPEED_CENSUS_DIR)/census.txt --map $(SPEED_CENSUS_DIR)/drop_map.png --summary $@
	cat $@

# FAULTS
# The census must pass on its own files and exit 1 on four planted faults: a SPEF that is missing, a SPEF older
# than a layout that sign-off never read, a session file with a line that it cannot read, and one with a failing
# endpoint left out, so that the classes no longer sum to the session's count. The target passes only then.

SPEED_FAULT_DIR = $(SPEED_CENSUS_DIR)/fault
SPEED_FAULT_INPUTS = $(SPEED_CENSUS_SCRIPT) inputs --root $(ROOT) --report $(SPEED_CENSUS_REPORT) --sdc $(SPEED_CENSUS_SDC)
SPEED_FAULT_REPORT = $(SPEED_CENSUS_SCRIPT) report $(SPEED_CENSUS_REPORT_OPTIONS) --report $(SPEED_FAULT_DIR)/census.txt \
	--summary $(SPEED_FAULT_DIR)/summary.txt $(filter-out %/func_SS.txt,$(SPEED_CENSUS_FILES))

speed-census-fault: $(SPEED_CENSUS_DIR)/summary.txt
	rm -rf $(SPEED_FAULT_DIR)
	mkdir -p $(SPEED_FAULT_DIR)
	$(SPEED_CENSUS_SCRIPT) report $(SPEED_CENSUS_FILES) $(SPEED_CENSUS_REPORT_OPTIONS) \
		--report $(SPEED_FAULT_DIR)/census.txt --summary $(SPEED_FAULT_DIR)/summary.txt
	touch -d '2020-01-01' $(SPEED_FAULT_DIR)/old.spef
	touch $(SPEED_FAULT_DIR)/layout.odb
	echo "stand-in layout" > $(SPEED_FAULT_DIR)/layout.def
	awk '/^endpoint/ && !done {print $$0 " ps"; done = 1; next} {print}' $(SPEED_CENSUS_DIR)/func_SS.txt \
		> $(SPEED_FAULT_DIR)/not_read_func_SS.txt
	awk '/^endpoint/ && !done {done = 1; next} {print}' $(SPEED_CENSUS_DIR)/func_SS.txt \
		> $(SPEED_FAULT_DIR)/endpoint_removed_func_SS.txt
	$(SPEED_FAULT_INPUTS) --odb $(SPEED_CENSUS_ODB) --def $(SPEED_CENSUS_DEF) --spef $(SPEED_FAULT_DIR)/missing.spef \
		> $(SPEED_FAULT_DIR)/missing.log 2>&1; echo "missing: exit $$?" | tee -a $(SPEED_FAULT_DIR)/exits.txt; \
	$(SPEED_FAULT_INPUTS) --odb $(SPEED_FAULT_DIR)/layout.odb --def $(SPEED_FAULT_DIR)/layout.def \
		--spef $(SPEED_FAULT_DIR)/old.spef > $(SPEED_FAULT_DIR)/older.log 2>&1; \
		echo "older: exit $$?" | tee -a $(SPEED_FAULT_DIR)/exits.txt; \
	$(SPEED_FAULT_REPORT) $(SPEED_FAULT_DIR)/not_read_func_SS.txt > $(SPEED_FAULT_DIR)/not_read.log 2>&1; \
		echo "not_read: exit $$?" | tee -a $(SPEED_FAULT_DIR)/exits.txt; \
	$(SPEED_FAULT_REPORT) $(SPEED_FAULT_DIR)/endpoint_removed_func_SS.txt > $(SPEED_FAULT_DIR)/class_sum.log 2>&1; \
		echo "class_sum: exit $$?" | tee -a $(SPEED_FAULT_DIR)/exits.txt
	! grep -v 'exit 1$$' $(SPEED_FAULT_DIR)/exits.txt
	grep -q 'missing.spef is missing' $(SPEED_FAULT_DIR)/missing.log
	grep -q 'old.spef is older than the layout, and the sign-off run never read' $(SPEED_FAULT_DIR)/older.log
	grep -q 'line not understood: endpoint' $(SPEED_FAULT_DIR)/not_read.log
	grep -q 'the classes sum to' $(SPEED_FAULT_DIR)/class_sum.log
	tail -qn 1 $(SPEED_FAULT_DIR)/missing.log $(SPEED_FAULT_DIR)/older.log $(SPEED_FAULT_DIR)/not_read.log \
		$(SPEED_FAULT_DIR)/class_sum.log

# DROP AT THE GRADE'S POWER
# A sign-off configuration written for this run: the grade's locked limits (3.4 mW per SRAM) and the strap feed,
# release 1.2's routed files, and both modes timed with the grade's constraints. Only the power and drop checks
# run. The bench takes its clock period from the design description, and the power check wants the workload at
# the period of the constraints, so the run reads a copy of the description with clk at the grade's period.

SPEED_CENSUS_PERIOD_NS := 0.842
SPEED_CENSUS_DESIGN := $(SPEED_CENSUS_DIR)/design_grade2.json
SPEED_CENSUS_CONFIG := $(SPEED_CENSUS_DIR)/census_grade2.toml
relative_to_root = $(patsubst $(ROOT)/%,%,$(abspath $(1)))

define SPEED_CENSUS_TOML
include = ["signoff/cpe_slice_grade2.limits.toml", "signoff/power_straps.toml"]
design = "$(call relative_to_root,$(SPEED_CENSUS_DESIGN))"

[files]
synth = "$(call relative_to_root,$(SPEED_CENSUS_SYNTH))"
def = "$(call relative_to_root,$(SPEED_CENSUS_DEF))"
gds = "$(call relative_to_root,$(SPEED_CENSUS_GDS))"

[platform]
lef = ["build/platform/asap7_m7/lef/asap7_tech_1x_201209.lef",
       "build/platform/asap7_m7/lef/asap7sc7p5t_28_R_1x_220121a.lef",
       "build/platform/asap7_m7/lef/asap7sc7p5t_28_L_1x_220121a.lef",
       "build/platform/asap7_m7/lef/asap7sc7p5t_28_SL_1x_220121a.lef"]

[[mode]]
name = "func"
sdc = ["constraints/cpe_slice_grade2.sdc"]
vars = { SIGNOFF_MODE = "func" }

[[mode]]
name = "shift"
sdc = ["constraints/cpe_slice_grade2.sdc"]
vars = { SIGNOFF_MODE = "shift" }

[[macro]]
name = "fakeregfile_32x46"
model = ["build/eco1/src/tb/macros/fakeregfile_32x46.sv"]

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched by location, then along the clock tree"
endef

speed-census-drop: $(SPEED_CENSUS_DIR)/drop_run.done

$(SPEED_CENSUS_DESIGN): $(ROOT)/eco/design.json
	mkdir -p $(@D)
	$(SPEED_CENSUS_SCRIPT) design $< --clock clk --period-ns $(SPEED_CENSUS_PERIOD_NS) --output $@

$(SPEED_CENSUS_CONFIG): export SPEED_CENSUS_TOML := $(SPEED_CENSUS_TOML)
$(SPEED_CENSUS_CONFIG): $(SPEED_CENSUS_DESIGN) $(SPEED_CENSUS_SDC) $(ROOT)/signoff/cpe_slice_grade2.limits.toml \
		$(ROOT)/signoff/power_straps.toml
	printf '%s\n' "$$SPEED_CENSUS_TOML" > $@
	signoff validate $@

# A drop over the limit fails the run but still writes the voltage files, and the census then shows it as a miss,
# so only a run that could not write them stops here. The run's own folder is emptied by every run.
$(SPEED_CENSUS_DIR)/drop_run.done: $(SPEED_CENSUS_CONFIG)
	rm -f $@
	cd $(ROOT) && signoff run $(call relative_to_root,$<) --only power,ir \
		--out $(call relative_to_root,$(SPEED_CENSUS_DROP_RUN)) > $(SPEED_CENSUS_DIR)/drop_run.log 2>&1 || \
		tail -n 5 $(SPEED_CENSUS_DIR)/drop_run.log
	test -s $(SPEED_CENSUS_DROP_RUN)/ir/VDD.voltage.csv -a -s $(SPEED_CENSUS_DROP_RUN)/ir/VSS.voltage.csv
	touch $@
