# POWER, FED AT THE EDGES
# For the integration notes only: the supply is fed only where each M7 strap ends at the block's edge (the south
# edge, the north edge in the west half and the notch edge in the east half). Straps lie at x = 4.08 + 12k (VSS) and
# 10.08 + 12k (VDD), and each point sits 0.13 um inside the strap's end.

[power]
mode = "func"
workload = "test=workload"

sources.VDD = [
    ["M7", 10.080, 1.200], ["M7", 10.080, 125.160], ["M7", 22.080, 1.200], ["M7", 22.080, 125.160],
    ["M7", 34.080, 1.200], ["M7", 34.080, 125.160], ["M7", 46.080, 1.200], ["M7", 46.080, 125.160],
    ["M7", 58.080, 1.200], ["M7", 58.080, 125.160], ["M7", 70.080, 1.200], ["M7", 70.080, 125.160],
    ["M7", 82.080, 1.200], ["M7", 82.080, 125.160], ["M7", 94.080, 1.200], ["M7", 94.080, 62.980],
    ["M7", 106.080, 1.200], ["M7", 106.080, 62.980], ["M7", 118.080, 1.200], ["M7", 118.080, 62.980],
    ["M7", 130.080, 1.200], ["M7", 130.080, 62.980], ["M7", 142.080, 1.200], ["M7", 142.080, 62.980],
    ["M7", 154.080, 1.200], ["M7", 154.080, 62.980], ["M7", 166.080, 1.200], ["M7", 166.080, 62.980],
]
sources.VSS = [
    ["M7", 4.080, 1.200], ["M7", 4.080, 125.160], ["M7", 16.080, 1.200], ["M7", 16.080, 125.160],
    ["M7", 28.080, 1.200], ["M7", 28.080, 125.160], ["M7", 40.080, 1.200], ["M7", 40.080, 125.160],
    ["M7", 52.080, 1.200], ["M7", 52.080, 125.160], ["M7", 64.080, 1.200], ["M7", 64.080, 125.160],
    ["M7", 76.080, 1.200], ["M7", 76.080, 125.160], ["M7", 88.080, 1.200], ["M7", 88.080, 62.980],
    ["M7", 100.080, 1.200], ["M7", 100.080, 62.980], ["M7", 112.080, 1.200], ["M7", 112.080, 62.980],
    ["M7", 124.080, 1.200], ["M7", 124.080, 62.980], ["M7", 136.080, 1.200], ["M7", 136.080, 62.980],
    ["M7", 148.080, 1.200], ["M7", 148.080, 62.980], ["M7", 160.080, 1.200], ["M7", 160.080, 62.980],
]
