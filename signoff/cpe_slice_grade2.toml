include = ["signoff/cpe_slice_grade2.limits.toml", "signoff/power_$feed.toml"]
design = "eco/design_grade2.json"

[vars]
feed = "straps"

[files]
synth = "build/grade2/synth/cpe_slice.v"
def = "build/grade2/flow/results/asap7/cpe_slice/base/6_final.def"
gds = "build/grade2/flow/results/asap7/cpe_slice/base/6_final.gds"

[platform]
lef = ["build/platform/asap7_m7/lef/asap7_tech_1x_201209.lef",
       "build/platform/asap7_m7/lef/asap7sc7p5t_28_R_1x_220121a.lef",
       "build/platform/asap7_m7/lef/asap7sc7p5t_28_L_1x_220121a.lef",
       "build/platform/asap7_m7/lef/asap7sc7p5t_28_SL_1x_220121a.lef"]

# MODES

[[mode]]
name = "func"
sdc = ["constraints/cpe_slice_grade2.sdc"]
vars = { SIGNOFF_MODE = "func" }

[[mode]]
name = "shift"
sdc = ["constraints/cpe_slice_grade2.sdc"]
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
# A chip closed at the grade's clock takes release 1.3 in place of release 1.2, so the ports, their pins, their
# order and the outline stay those of release 1.2's routed layout.

[frozen]
start = "build/rec1/flow/results/asap7/cpe_slice/base/6_final.def"
keep = ["ports", "pins", "pin_order", "outline"]

# GOALS
# The grade's clock, and release 1.2's ceilings and floors scaled to it. Power follows the clock: 116.6 mW at
# 941 ps is 130.4 mW at 842 ps, and the ceiling leaves the rest for SLVT leakage. The cell area may grow by the
# setup repair that the faster clock takes, and the drop stays release 1.2's at the grade's power.

[[goal]]
figure = "period_ns"
max = 0.842

[[goal]]
figure = "power_mw"
max = 134

[[goal]]
figure = "cell_area_um2"
max = 8100

[[goal]]
figure = "wire_length_um"
max = 311838

[[goal]]
figure = "hold_slack_ns"
min = 0.0079

[[goal]]
figure = "ir_drop_pct"
max = 2.64

# HAND-OFF VIEWS
# Release 1.3 keeps release 1.0's abstract, which an own check proves against this layout. Its timing models and the
# standalone SDC of each mode are committed beside the views of the earlier releases, and every run proves them
# equal to those that make views writes with RELEASE=1.3.

[[rebuilt]]
committed = "views/release_1_3/cpe_slice_*.lib"
built = "build/release_1_3/views/cpe_slice_*.lib"

[[rebuilt]]
committed = "views/release_1_3/cpe_slice_*.sdc"
built = "build/release_1_3/views/cpe_slice_*.sdc"
