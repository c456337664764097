include = ["signoff/cpe_slice_l32_eco2.limits.toml", "signoff/power_$feed.toml"]
design = "derivative/design_l32_eco2.json"

[vars]
feed = "straps"

[files]
synth = "build/l32_eco2/synth/cpe_slice.v"
def = "build/l32_eco2/layout/results/asap7/cpe_slice/eco2/6_final.def"
gds = "build/l32_eco2/layout/results/asap7/cpe_slice/eco2/6_final.gds"

[platform]
lef = ["build/platform/asap7_m7/lef/asap7_tech_1x_201209.lef",
       "build/platform/asap7_m7/lef/asap7sc7p5t_28_R_1x_220121a.lef",
       "build/platform/asap7_m7/lef/asap7sc7p5t_28_L_1x_220121a.lef",
       "build/platform/asap7_m7/lef/asap7sc7p5t_28_SL_1x_220121a.lef"]

# MODES

[[mode]]
name = "func"
sdc = ["constraints/cpe_slice.sdc"]
vars = { SIGNOFF_MODE = "func" }

[[mode]]
name = "shift"
sdc = ["constraints/cpe_slice.sdc"]
vars = { SIGNOFF_MODE = "shift" }

# MACROS

[[macro]]
name = "fakeregfile_32x46"
model = ["build/l32_eco2/src/tb/macros/fakeregfile_32x46.sv"]

# SCAN

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan, and the chains are stitched by location after global placement and again along the clock tree once it is built"

# METAL-ONLY CHANGE
# Release 1.5 is release 1.4's routed layout with the pin moves of flow/l32_eco2/edits.tcl. The count registers and
# bits 40 and 41 of the reply register take a new next state, and five spare gates of group 4 take logic. Every
# other cell, its place, the clock tree and the layers that carry the straps and the long buses stay as they were.
# The logic item compares registers and ports, so the used spare gates are not named under except: an entry for them
# matched no change and failed the check (run eco2-trial-1). The spare-cell check names them instead.

[frozen]
start = "build/l32/flow/results/asap7/cpe_slice/base/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "base_layers", "clock_tree", "logic"]
layers = ["M5", "M6", "M7", "V4", "V5", "V6"]
except = [
  "u_slip_monitor.slip_count[0]", "u_slip_monitor.slip_count[1]", "u_slip_monitor.slip_count[2]",
  "u_slip_monitor.slip_count[3]", "u_slip_monitor.slip_count[4]", "u_slip_monitor.slip_count[5]",
  "u_slip_monitor.slip_count[6]", "u_slip_monitor.slip_count[7]", "u_slip_monitor.slip_count[8]",
  "u_slip_monitor.slip_count[9]", "u_slip_monitor.slip_count[10]", "u_slip_monitor.slip_count[11]",
  "u_slip_monitor.slip_count[12]", "u_slip_monitor.slip_count[13]", "u_slip_monitor.slip_count[14]",
  "u_slip_monitor.slip_count[15]", "u_slip_monitor.slip_count[16]", "u_slip_monitor.slip_count[17]",
  "u_slip_monitor.slip_count[18]", "u_slip_monitor.slip_count[19]", "u_slip_monitor.slip_count[20]",
  "u_slip_monitor.slip_count[21]", "u_slip_monitor.slip_count[22]", "u_slip_monitor.slip_count[23]",
  "u_slip_monitor.slip_count[24]", "u_slip_monitor.slip_count[25]", "u_slip_monitor.slip_count[26]",
  "u_slip_monitor.slip_count[27]", "u_slip_monitor.slip_count[28]", "u_slip_monitor.slip_count[29]",
  "u_slip_monitor.slip_count[30]", "u_slip_monitor.slip_count[31]",
  "u_packet.r2_data[40]", "u_packet.r2_data[41]",
]
reason = "revision 2 clears the slip count with the slip flag and reads ID 0xC501_0220, so the 32 count registers and reply bits 40 and 41 take a new next state from the spare gates of group 4"

# GOALS
# Set from the edit script before the run. It moves 32 pins and adds none, so no cell is added, removed, moved or
# resized, and the cell area is release 1.4's (7,227.4 um2, spare cells counted). The moves touch 19 nets: five new
# ones on the outputs of the spare gates, nine that gain a pin and five that only lose one, whose wiring is cut back.
# Only those may be routed again. Setup, hold, power and drop keep release 1.4's goals.

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 19

[[goal]]
figure = "cell_area_um2"
min = 7227.3
max = 7227.5

[[goal]]
figure = "setup_slack_ns"
min = 0.0202

[[goal]]
figure = "hold_slack_ns"
min = 0.0079

[[goal]]
figure = "power_mw"
max = 112

[[goal]]
figure = "ir_drop_pct"
max = 2.64

# HAND-OFF VIEWS
# Release 1.5 keeps release 1.4's abstract, which the project's abstract check proves against this layout and equal
# to the one rebuilt from it below the header line. Its timing models, standalone SDCs, spare-cell list (with the
# cells used), mask list and interface note are committed in views/release_1_5, and every run proves them equal to
# those that make views writes with RELEASE=1.5.

[[rebuilt]]
committed = "views/release_1_5/cpe_slice_*.lib"
built = "build/release_1_5/views/cpe_slice_*.lib"

[[rebuilt]]
committed = "views/release_1_5/cpe_slice_*.sdc"
built = "build/release_1_5/views/cpe_slice_*.sdc"

[[rebuilt]]
committed = "views/release_1_5/cpe_slice_spare_cells.csv"
built = "build/release_1_5/views/cpe_slice_spare_cells.csv"

[[rebuilt]]
committed = "views/release_1_5/cpe_slice_mask_list.csv"
built = "build/release_1_5/views/cpe_slice_mask_list.csv"

[[rebuilt]]
committed = "views/release_1_5/interface.rst"
built = "build/release_1_5/views/interface.rst"
