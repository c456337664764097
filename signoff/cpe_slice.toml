include = ["signoff/cpe_slice.limits.toml", "signoff/power_$feed.toml"]
design = "design.json"

# The supply feed of the IR analysis: straps (over their whole length, the sign-off case) or edges (only where the
# straps end at the block's edges, for the integration notes).
[vars]
feed = "straps"

[files]
synth = "build/synth/cpe_slice.v"
def = "build/route/results/asap7/cpe_slice/base/6_final.def"
gds = "build/route/results/asap7/cpe_slice/base/6_final.gds"

[platform]
lef = ["build/platform/asap7_m7/lef/asap7_tech_1x_201209.lef",
       "build/platform/asap7_m7/lef/asap7sc7p5t_28_R_1x_220121a.lef",
       "build/platform/asap7_m7/lef/asap7sc7p5t_28_L_1x_220121a.lef",
       "build/platform/asap7_m7/lef/asap7sc7p5t_28_SL_1x_220121a.lef"]

# HAND-OFF VIEWS
# The abstract and the timing models are committed, and every run proves them equal to those that make views
# writes from the routed layout.

[[rebuilt]]
committed = "views/cpe_slice.lef"
built = "build/views/cpe_slice.lef"

[[rebuilt]]
committed = "views/cpe_slice_*.lib"
built = "build/views/cpe_slice_*.lib"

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
model = ["tb/macros/fakeregfile_32x46.sv"]

# SCAN

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the chains stitched by location after global placement"

# OUTLINE
# Frozen with the RTL: the rectangle around the L-shaped core, sized at 53% starting utilization.

[[goal]]
figure = "die_width_um"
min = 168.47
max = 168.49

[[goal]]
figure = "die_height_um"
min = 126.35
max = 126.37
