# Derivative L32 (release 1.4) builds revision 1 at 32 lanes with release 1.2's settings and hooks, except those
# below. The settings files and hooks of releases 1.0 to 1.3 are read as they stand and never edited.

include $(dir $(lastword $(MAKEFILE_LIST)))../rec1/config.mk

export L32_SCRIPTS = $(PROJECT_ROOT)/flow/l32

# FLOORPLAN
# The derivative has an outline of its own, sized by outline.tcl from its synthesized netlist and the spare groups
# at 53% over the L-shaped core. Release 1.0's fixed outline must not reach it.

export DIE_AREA          =
export CORE_AREA         =
export PRE_FLOORPLAN_TCL = $(L32_SCRIPTS)/outline.tcl

# SPARE CELLS
# Groups of spare cells on a lattice of rows SPARE_PITCH (um) apart, inserted and fixed before global placement. The
# tie cell of each group holds the logic inputs and the flop's D low. Every standard cell must have a group centre
# within SPARE_REACH (um) of Manhattan distance.

export SPARE_PREFIX = spare_
export SPARE_GROUP  = NAND2x1_ASAP7_75t_R NAND2x1_ASAP7_75t_R NOR2x1_ASAP7_75t_R NOR2x1_ASAP7_75t_R \
                      INVx1_ASAP7_75t_R INVx1_ASAP7_75t_R BUFx2_ASAP7_75t_R AOI22x1_ASAP7_75t_R OAI22x1_ASAP7_75t_R \
                      SDFHx1_ASAP7_75t_R
export SPARE_TIE    = TIELOx1_ASAP7_75t_R
export SPARE_PITCH  = 14
export SPARE_REACH  = 15
export PRE_GLOBAL_PLACE_SKIP_IO_TCL = $(L32_SCRIPTS)/spare_cells.tcl

# HOLD REPAIR
# The input port paths need about 40 ps at FF, which one HB4 (36 to 41 ps) covers where the HB3 (26 to 32 ps) took
# two. Release 1.3 made the same change.

export HOLD_CELLS = HB4xp67_ASAP7_75t_R

# CLOCK TREE
# The root net of the free-running tree spanned 150 um, from the root buffer beside the clock pin to leaves in the
# north-west, and its farthest pins saw 68 ps of slew at TT (run l32-3). The tree builder now buffers every wire
# longer than CLOCK_BUFFER_DISTANCE (um). The taps of the SRAM clocks are stacked apart (clock_tree.tcl).

export CLOCK_BUFFER_DISTANCE = 45
export CTS_ARGS              = -buf_list "$(CTS_BUF_LIST)" -distance_between_buffers $(CLOCK_BUFFER_DISTANCE) \
                               $(CTS_TOOL_ARGS)
export POST_CTS_TCL          = $(L32_SCRIPTS)/clock_tree.tcl
export SRAM_TAP_ROWS         = 4
