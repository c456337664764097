# RELEASE 1.2
# Read by the Makefile after its release 1.2 variables. The stock flow runs the revision-1 netlist from the start
# with the settings of flow/rec1/config.mk, in a work folder of its own, on the layout tool with eight threads.
# Without a bound the tree builder spends skew on data paths, and release 1.2 needs an even tree, so its skew is
# bounded at 30 ps. With -latency_as_skew the builder also balances each register's own latency as skew, which gave
# the input registers an earlier place in the tree: 915 hold buffers against 1,157 without it (runs rec1-5 and
# rec1-8). The hooks' procedures that use the tool's own commands stand in rec1_hooks.tcl.

REC1_TREE_OPTIONS := -max_skew 30 -latency_as_skew
REC1_FLOW_MAKE = $(FLOW_MAKE) DESIGN_CONFIG=$(ROOT)/flow/rec1/config.mk WORK_HOME=$(REC1_WORK) \
	SYNTH_NETLIST_FILES=$(ECO_SYNTH) CTS_TOOL_ARGS="$(REC1_TREE_OPTIONS)" REC1_HOOKS=$(ROOT)/tools/rec1_hooks.tcl

$(REC1_GDS): $(ECO_SYNTH) $(PLATFORM_STAMP) $(REC1_STAMP)
	$(REC1_FLOW_MAKE) clean_all
	mkdir -p $(REC1_WORK)
	$(REC1_FLOW_MAKE) finish > $(REC1_WORK)/finish.log 2>&1 || { tail -n 5 $(REC1_WORK)/finish.log; exit 1; }
