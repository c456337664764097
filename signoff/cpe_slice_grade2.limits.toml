# Fulvous-CPE slice, revision 1, speed grade 2 (1.1875 GHz): limits from the specification, with the in_ready budget and the SRAM power scaled to the grade's clock

kind = "block"
kit = "asap7"
cells = 100000                      # twice the planned 50,000 instances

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
macro_mw.fakeregfile_32x46 = 3.4    # SRAM power for IR analysis, per macro: 3 mW at 1.0625 GHz scaled to 1.1875 GHz

# CLOCKS

[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 0.941                   # no slower than the 1.0625 GHz grade; the grade's own period is a goal of its configuration
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = ["scan_clk"]
modes = ["shift"]
period_ns = 10.0                    # 100 MHz test clock
uncertainty_ns = [0.008, 0.028]

# PORTS

[[timing.port]]
name = ["in_*", "rst_n"]            # equalizer bus; in_ready keeps 40% of the period (376 of 941 ps), 337 of 842 ps
modes = ["func"]
input_ns = [0.0, 0.376]
output_ns = [0.0, 0.337]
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
figure = "bench_symbols_per_cycle"  # sustained workload
min = 30

[[goal]]
figure = "beats_per_cycle"          # throughput scales with the lane count
value = "bench_symbols_per_cycle / bench_lanes"
min = 1.0

[[goal]]
figure = "die_area_um2"             # outline fixed at RTL freeze: 168.480 x 126.360 um, 53% starting utilization
min = 21284
max = 21294
