# Speed grade 2 (release 1.3) builds its own synthesis of revision 1 with release 1.2's settings, except those
# below. The settings files and hooks of releases 1.0 to 1.2 are read as they stand and never edited.

include $(dir $(lastword $(MAKEFILE_LIST)))../rec1/config.mk

export GRADE2_SCRIPTS = $(PROJECT_ROOT)/flow/grade2

# CONSTRAINTS
# Repairs after the tree read the grade's SDC with the -max port delays eased by what the layout tool alone adds
# to port paths (repair_constraints.sdc).

export SDC_FILE    = $(PROJECT_ROOT)/constraints/cpe_slice_grade2.sdc
export PROJECT_SDC = $(GRADE2_SCRIPTS)/repair_constraints.sdc

# LIBRARIES
# SLVT cells are loaded but barred everywhere. Once setup repair with RVT and LVT cells is done, after the tree and
# again on global routes, the cells of the paths that still end below SLVT_SETUP_BOUND (ps) take the SLVT twin of
# their master, in at most SLVT_ROUNDS rounds.

export ASAP7_USE_VT     = RVT LVT SLVT
export SLVT_CELLS       = *_ASAP7_75t_SL
override DONT_USE_CELLS += $(SLVT_CELLS)
export SLVT_SETUP_BOUND = 5
export SLVT_ROUNDS      = 4

# Placement repair sized the inverter behind the input reset register up to a clock inverter, which the scan order
# step after the tree does not pass through. Clock inverters stay out of the data paths.
override DONT_USE_CELLS += CKINVDC*_ASAP7*

# HOLD REPAIR
# Each input port path needs about 40 ps at FF (the zero minimum input delay against the derated clock paths), which
# one HB4 (36 to 41 ps) covers where the HB3 (26 to 32 ps) took two. Hold is repaired with the HB4 alone.

export HOLD_CELLS = HB4xp67_ASAP7_75t_R

# POWER GRID
# At the grade's power the drop peaks at the SRAM supply pins, whose current reaches the VDD straps on M7 only along
# M6 (the M7 VDD straps pass beside the SRAM columns, the VSS straps over them). More M6 straps give it more
# crossings with the SRAMs' own M5 straps and more paths to M7. The macro grid cannot carry them: a macro grid with
# M6 cuts the core's M6 straps around the macro and keeps its own within the macro outline.

export PDN_M6_PITCH = 3.6

# CLOCK TREE AND REPAIR
# The write registers of SRAMs 0 to 7 are clocked one buffer early (clock_tree.tcl). With those of SRAM 8 early too,
# its clock had to be tapped at the root net, and the long wire from there gave its clock buffer 65 ps of slew at TT.

export POST_CTS_TCL          = $(GRADE2_SCRIPTS)/clock_tree.tcl
export EARLY_WRITE_GATES     = u_delay_line.g_sram??[0-7]??.u_write_gate.u_cell
export POST_GLOBAL_ROUTE_TCL = $(GRADE2_SCRIPTS)/global_routed.tcl
