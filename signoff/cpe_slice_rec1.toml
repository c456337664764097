include = ["signoff/cpe_slice_rec1.limits.toml", "signoff/power_$feed.toml"]
design = "eco/design.json"

[vars]
feed = "straps"

[files]
synth = "build/eco1/synth/cpe_slice.v"
def = "build/rec1/flow/results/asap7/cpe_slice/base/6_final.def"
gds = "build/rec1/flow/results/asap7/cpe_slice/base/6_final.gds"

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
model = ["build/eco1/src/tb/macros/fakeregfile_32x46.sv"]

# SCAN

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan, and the chains are stitched by location after global placement and again along the clock tree once it is built"

# HAND-OFF
# Release 1.2 is a new layout of revision 1 that the chip takes in place of release 1.1, so the ports, their pins,
# their order and the outline stay those of release 1.1's routed layout.

[frozen]
start = "build/eco1/layout/results/asap7/cpe_slice/eco1/6_final.def"
keep = ["ports", "pins", "pin_order", "outline"]

# GOALS
# Release 1.1's figures from run release-1.1 are the floor of setup and hold and the ceiling of wire length. The
# cell area follows from the hold buffers: release 1.1 spent 361 um2 on 4,262 of them, and at most 1,000 at their
# mean of 0.085 um2 save 277 um2 of its 8,032 um2.

[[goal]]
figure = "cell_area_um2"
max = 7780

[[goal]]
figure = "power_mw"
max = 117.7

[[goal]]
figure = "wire_length_um"
max = 311838

[[goal]]
figure = "setup_slack_ns"
min = 0.0202

[[goal]]
figure = "hold_slack_ns"
min = 0.0079

# HAND-OFF VIEWS
# Release 1.2 keeps release 1.0's abstract, which an own check proves against this layout. Its timing models are
# committed beside those of the earlier releases, and every run proves them equal to those that make views writes
# with RELEASE=1.2.

[[rebuilt]]
committed = "views/release_1_2/cpe_slice_*.lib"
built = "build/release_1_2/views/cpe_slice_*.lib"
