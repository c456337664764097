include = ["signoff/cpe_slice_eco1.limits.toml", "signoff/power_$feed.toml"]
design = "eco/design.json"

[vars]
feed = "straps"

[files]
synth = "build/eco1/synth/cpe_slice.v"
def = "build/eco1/layout/cpe_slice.def"
gds = "build/eco1/layout/cpe_slice.gds"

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
reason = "scan flops are swapped in after the floorplan and the chains stitched by location after global placement"
