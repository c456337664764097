include = ["signoff/cpe_slice_eco1.limits.toml", "signoff/power_$feed.toml", "signoff/cpe_slice_eco1_frozen.toml"]
design = "eco/design.json"

[vars]
feed = "straps"

[files]
synth = "build/eco1/synth/cpe_slice.v"
def = "build/eco1/layout/results/asap7/cpe_slice/eco1/6_final.def"
gds = "build/eco1/layout/results/asap7/cpe_slice/eco1/6_final.gds"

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

# ECO FIGURES
# Set from the patch before the run. The patch adds 857 cells (46 scan flops and the 811 cells of the two cones built
# alone) and removes the 395 release 1.0 cells that fed only the replaced D cones. Repair of the patch's nets may add
# up to a fifth of the patch again (171) in buffers, most of them for hold. Release 1.0 cells stay locked through
# every stage, so none moves. The route stage opened 1,649 nets when the goals were set (new nets, nets on a pin
# of a new cell, nets that lost a pin and moved scan connections), and 1,686 in the layout of release 1.1; the
# same number again as the first count is allowed for repair's nets and for neighbours that the router moves aside.

[[goal]]
figure = "cells_added"
max = 1028

[[goal]]
figure = "cells_removed"
min = 395
max = 395

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 3298

# HAND-OFF VIEWS
# Release 1.1 keeps release 1.0's abstract, which an own check proves against this layout. Its timing models are
# committed beside release 1.0's, and every run proves them equal to those that make views writes with RELEASE=1.1.

[[rebuilt]]
committed = "views/release_1_1/cpe_slice_*.lib"
built = "build/release_1_1/views/cpe_slice_*.lib"

# The frozen table is generated from the patch's stage reports and committed; every run proves it equal to the one
# that the rebuilt ECO gives.

[[rebuilt]]
committed = "signoff/cpe_slice_eco1_frozen.toml"
built = "build/eco1/cpe_slice_eco1_frozen.toml"
