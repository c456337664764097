export DESIGN_NAME     = cpe_slice
export DESIGN_NICKNAME = cpe_slice
export PLATFORM        = asap7

PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
export FLOW_SCRIPTS  = $(PROJECT_ROOT)/flow
export PLATFORM_DIR  = $(PROJECT_ROOT)/build/platform/asap7_m7
export WORK_HOME    ?= $(PROJECT_ROOT)/build/flow

# SYNTHESIS
# The netlist comes from the project's own synthesis step, so the flow only reads it.

export SYNTH_NETLIST_FILES ?= $(PROJECT_ROOT)/build/synth/cpe_slice.v
export SDC_FILE            = $(PROJECT_ROOT)/constraints/cpe_slice.sdc
export ASAP7_USE_VT        = RVT LVT
export CORNER              = WC

# CONSTRAINTS
# The SDC selects its mode from SIGNOFF_MODE and defaults to func, the mode that the flow times.

export SDC_MODES      = func shift
export PRE_SYNTH_TCL  = $(FLOW_SCRIPTS)/constraints.tcl

# LIBRARIES AND CORNERS

export SRAM_MASTER     = fakeregfile_32x46
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/$(SRAM_MASTER).lef
export SRAM_LIB_FILE   = $(PLATFORM_DIR)/lib/NLDM/$(SRAM_MASTER).lib
export ADDITIONAL_LIBS = $(SRAM_LIB_FILE)
export GDS_ALLOW_EMPTY = fake.*

# The register file has a typical view only, and it is read last in each corner because its units are ns and pF.
export CORNERS         = slow fast
export SLOW_LIB_FILES  = $(WC_NLDM_LIB_FILES) $(SRAM_LIB_FILE)
export FAST_LIB_FILES  = $(BC_NLDM_LIB_FILES) $(SRAM_LIB_FILE)

# The platform assigns its own list after this file is read, so the list is held with override. Every flop is a
# DFFHQN until the scan swap and an SDFH after it, so the other sequential cells stay out, and clock gates come
# from the RTL alone.
override export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7* DFFLQ*_ASAP7* DFFASRHQN*_ASAP7* \
                                 DHL*_ASAP7* DLL*_ASAP7* SDFL*_ASAP7* ICG*_ASAP7*

# FLOORPLAN
# The outline is fixed with the RTL: outline.tcl sized it from the frozen netlist at 53% over the L-shaped core
# (W = 168.480, H = 126.360, the notch x > 84.240 and y > 63.180), and now only reports the utilization.

export CORE_UTILIZATION_TARGET = 53
export CORE_ASPECT_RATIO       = 0.75
export CORE_MARGIN             = 1.08
export DIE_AREA                = 0 0 168.480 126.360
export CORE_AREA               = 1.080 1.080 167.400 125.280
export NOTCH_CHANNEL           = 3.0
export PRE_FLOORPLAN_TCL       = $(FLOW_SCRIPTS)/outline.tcl
export POST_FLOORPLAN_TCL      = $(FLOW_SCRIPTS)/floorplan.tcl
export IO_CONSTRAINTS          = $(FLOW_SCRIPTS)/pins.tcl

export PIN_EDGE_LAYERS = M4 M6
export PIN_SOUTH_LAYER = M5
export IO_PLACER_H     = $(PIN_EDGE_LAYERS)
export IO_PLACER_V     = $(PIN_SOUTH_LAYER)

# MACROS AND SCAN SWAP

export PRE_MACRO_PLACE_TCL    = $(FLOW_SCRIPTS)/scan_replace.tcl
export MACRO_PLACEMENT_TCL    = $(FLOW_SCRIPTS)/macros.tcl
export POST_MACRO_PLACE_TCL   = $(FLOW_SCRIPTS)/macro_registers.tcl
export PRE_TAPCELL_TCL        = $(FLOW_SCRIPTS)/macro_check.tcl
export MACRO_CHANNEL          = 5.4
export MACRO_EAST_STRIP       = 15.12
export MACRO_REGISTER_DENSITY = 0.5
export MACRO_PLACE_HALO       = 2.7 1.08
export MACRO_ROWS_HALO_X      = 2.7
export MACRO_ROWS_HALO_Y      = 1.08

# POWER GRID
# The M7 pitch is sized from the measured static drop, against the vertical tracks that the bus bend needs.

export PDN_TCL         = $(FLOW_SCRIPTS)/pdn.tcl
export POST_PDN_TCL    = $(FLOW_SCRIPTS)/floorplan_check.tcl
export PDN_M5_PITCH    = 5.4
export PDN_M6_PITCH    = 5.4
export PDN_M7_PITCH    = 12.0
export PDN_M7_WIDTH    = 0.544
export PDN_SRAM_M5_PITCH = 1.08

# ROUTING LAYERS

export MIN_ROUTING_LAYER     = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER     = M7

# SCAN
# Chains are stitched by location after a first placement, and scan_en gets a buffer tree of its own.

export SCAN_CHAINS                   = 16
export SCAN_CHAIN_LIMIT              = 1000
export SCAN_ENABLE_FANOUT            = 24
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_SCRIPTS)/scan_stitch.tcl

# PLACEMENT

export GPL_TIMING_DRIVEN                 = 1
export GPL_ROUTABILITY_DRIVEN            = 1
export PLACE_DENSITY_LB_ADDON            = 0.10
export TNS_END_PERCENT                   = 100
export POST_DETAIL_PLACE_TCL             = $(FLOW_SCRIPTS)/placed.tcl

# Registers that close one-cycle loops (the unwrap register, the two variance accumulators and the increment sum),
# each reported on its own after placement.
export LOOP_REGISTERS = u_phase_path.u_unwrap.unwrapped* u_phase_path.u_variance.accumulator1* \
                        u_phase_path.u_variance.accumulator7* u_phase_path.u_variance.step_sum*

# CLOCK TREE
# The tree is built of BUFx12 with its wires estimated on M5. The SRAMs are off the tree while it is built and are
# joined to it afterwards SRAM_CLOCK_LEAD (ps) ahead of their launching registers. Timing repair runs in the
# post-tree hook, once the SDC has been read again on the built tree, and the SDC goes there under a name of its
# own because the stock step clears SDC_FILE.

export CTS_BUF_LIST           = BUFx12_ASAP7_75t_R
export CLOCK_WIRE_LAYER       = M5
export PRE_CTS_TCL            = $(FLOW_SCRIPTS)/clock_tree_prepare.tcl
export POST_CTS_TCL           = $(FLOW_SCRIPTS)/clock_tree.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export PROJECT_SDC            = $(SDC_FILE)
export SRAM_CLOCK_BUFFER      = BUFx12_ASAP7_75t_R
export SRAM_CLOCK_LEAD        = 25

# Hold is repaired to 12 ps on estimated wires. Extraction takes about 6 ps of it, and the rest covers hold at the
# top, which flat timing reads a few ps worse than the block alone.
export HOLD_SLACK_MARGIN      = 12

# The stock metrics time every path from the clock port, which never ends where scan_mode selects the clock ahead
# of the reference pin of the port delays. The hooks write their own timing reports instead.
export SKIP_REPORT_METRICS    = 1

# ROUTING

export POST_GLOBAL_ROUTE_TCL = $(FLOW_SCRIPTS)/global_routed.tcl
