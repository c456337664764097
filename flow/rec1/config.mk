# Release 1.2 builds the revision-1 netlist on release 1.0's floorplan with release 1.0's settings, except those
# below. Release 1.0's settings file and hooks are read as they stand and never edited, so that its layout and
# release 1.1's rebuild unchanged.

include $(dir $(lastword $(MAKEFILE_LIST)))../config.mk

export REC1_SCRIPTS = $(PROJECT_ROOT)/flow/rec1

# CLOCK TREE
# LVT buffers and clock gates. The tree's own options, a bound on skew among them, come from the tool's make
# include as CTS_TOOL_ARGS.

export CTS_BUF_LIST        = BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L
export CTS_ARGS            = -buf_list "$(CTS_BUF_LIST)" $(CTS_TOOL_ARGS)
export CLOCK_GATE_MASTER   = ICGx3_ASAP7_75t_L
export CLOCK_SELECT_MASTER = AO22x2_ASAP7_75t_L
export PRE_CTS_TCL         = $(REC1_SCRIPTS)/clock_tree_prepare.tcl
export POST_CTS_TCL        = $(REC1_SCRIPTS)/clock_tree.tcl

# SRAM CLOCKS

export SRAM_CLOCK_BUFFER = BUFx12f_ASAP7_75t_L
export SRAM_TAP_BUFFER   = BUFx16f_ASAP7_75t_L

# SCAN ORDER AND REPAIR
# After the tree the chains are stitched again along it. Hold is repaired once, after global routing, and there
# only with the kit's hold cells, which every other step leaves alone.

export SCAN_ORDER_REPORT = $(REPORTS_DIR)/4_scan_order.rpt
export HOLD_CELLS        = HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R
export HOLD_BARRED_CELLS = BUF*_ASAP7_75t_*

# ROUTING
# Clock nets keep to M5 and M6, where the tree was sized, and the stock repair after global routing gives way to
# the hook's.

export CLOCK_ROUTING_LAYERS    = M5-M6
export SKIP_INCREMENTAL_REPAIR = 1
export POST_GLOBAL_ROUTE_TCL   = $(REC1_SCRIPTS)/global_routed.tcl
