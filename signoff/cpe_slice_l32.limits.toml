# Fulvous-CPE slice, revision 1, derivative L32: limits from the specification at 32 lanes (one pilot every 16 symbols, 32 symbols per cycle)

kind = "block"
kit = "asap7"
cells = 92000                       # twice the derivative's estimate of 45,800 instances at 32 lanes

[[corner]]
name = "SS"                         # 0.63 V, 100 C: setup
role = "slow"

[[corner]]
name = "TT"
role = "typical"

[[corner]]
name = "FF"                         # hold is closed here too
role = "fast"

[limits]
ir_drop_pct = 3                     # static drop per rail

[routing]
top_layer = "M7"                    # M8 and M9 are not in the product's stack
top_supply_layer = "M7"

[power]
macro_mw.fakeregfile_32x46 = 3.0    # SRAM power for IR analysis, per macro

# CLOCKS

[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 0.941                   # 1.0625 GHz at SS
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = ["scan_clk"]
modes = ["shift"]
period_ns = 10.0                    # 100 MHz test clock
uncertainty_ns = [0.008, 0.028]

# PORTS

[[timing.port]]
name = ["in_*", "rst_n"]            # equalizer bus
modes = ["func"]
input_ns = [0.0, 0.376]
output_ns = [0.0, 0.376]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = ["out_*"]                    # demapper bus
modes = ["func"]
output_ns = [0.0, 0.424]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = ["scan_*", "clk"]            # tester ports in functional mode, 40% of the period
modes = ["func"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = ["*"]                        # every port in scan shift, 40% of the test clock period
modes = ["shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# GOALS

[[goal]]
figure = "bench_latency_cycles"     # input port to output port
max = 24

[[goal]]
figure = "bench_lanes"              # the derivative's lane count
min = 32
max = 32

[[goal]]
figure = "bench_symbols_per_cycle"  # sustained workload, 34 GBd at 1.0625 GHz
min = 32

[[goal]]
figure = "beats_per_cycle"          # throughput scales with the lane count
value = "bench_symbols_per_cycle / bench_lanes"
min = 1.0

[[goal]]
figure = "die_area_um2"             # outline of the derivative, fixed at its first synthesis: 163.620 x 123.120 um, 53% starting utilization
min = 20140
max = 20150
