include = ["signoff/cpe_slice_l32.limits.toml", "signoff/power_$feed.toml"]
design = "derivative/design_l32.json"

[vars]
feed = "straps"

[files]
synth = "build/l32/synth/cpe_slice.v"
def = "build/l32/flow/results/asap7/cpe_slice/base/6_final.def"
gds = "build/l32/flow/results/asap7/cpe_slice/base/6_final.gds"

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
model = ["build/l32/src/tb/macros/fakeregfile_32x46.sv"]

# SCAN

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan, and the chains are stitched by location after global placement and again along the clock tree once it is built"

# SPARE CELLS
# Every spare gate has its inputs on its group's tie cell and its output open. The structure check finds no constant
# output on a net without loads, so the spares need no allowance there (run l32-3 failed on an entry for them that
# matched nothing).

# GOALS
# Set at the first synthesis (45,167 cells, 6,764.3 um2 with every flop counted as its scan twin) before the first
# layout. The outline is 163.620 x 123.120 um. The cell area may grow by 6% from synthesis, as release 1.2 grew
# by 5.7%, plus 55 spare groups of 1.210 um2: 1.06 x 6,764.3 + 66.6 = 7,237 um2.

[[goal]]
figure = "die_area_um2"
min = 20140
max = 20150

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
figure = "cell_area_um2"
max = 7237

[[goal]]
figure = "ir_drop_pct"
max = 2.64

# HAND-OFF VIEWS
# Release 1.4 is a new hand-off: its own abstract, timing models, standalone SDCs and the list of its spare cells are
# committed in views/release_1_4, and every run proves them equal to those that make views writes with RELEASE=1.4.

[[rebuilt]]
committed = "views/release_1_4/cpe_slice.lef"
built = "build/release_1_4/views/cpe_slice.lef"

[[rebuilt]]
committed = "views/release_1_4/cpe_slice_*.lib"
built = "build/release_1_4/views/cpe_slice_*.lib"

[[rebuilt]]
committed = "views/release_1_4/cpe_slice_*.sdc"
built = "build/release_1_4/views/cpe_slice_*.sdc"

[[rebuilt]]
committed = "views/release_1_4/cpe_slice_spare_cells.csv"
built = "build/release_1_4/views/cpe_slice_spare_cells.csv"
