# cpe_slice

`cpe_slice` is the pilot-aided carrier phase recovery slice of a 100G coherent-lite DSP (DP-QPSK near 31 GBd, two
slices per chip, one per polarization). Every 941 ps cycle it takes a beat of 36 equalized symbols, estimates the
carrier phase from two known pilots per beat with an 8-tap Wiener smoother whose taps follow the measured phase-noise
variance, and derotates every symbol. It is built for ASAP7 with M8 and M9 removed, in a 168.480 x 126.360 um
rectangle whose north-east quarter is left to the chip's frequency-offset estimator.

**SIGNOFF PASS** in run signoff-5 (`make signoff` at `32449e8`): every check of the sign-off command passed or had nothing
to judge, and the project's own checks passed.

![Routed layout, placement density](runs/route_layout.png)

## Targets

The RTL is frozen at `3762bbb`, which fixed the review cases DR-12 and DR-13 (`runs/review_fixes.rst`). The layout
figures come from run signoff-5, made by `make signoff` at commit `32449e8`; its main figures are in
`runs/signoff.csv`. SRAM timing and power rest on the macro's typical view and are estimates.

| Target | Limit | Measured | Run |
| --- | --- | --- | --- |
| Latency, input port to output port | at most 24 cycles | 22 | bench workload |
| Throughput | at least 30 symbols and one beat per cycle | 36 symbols, 1 beat per cycle | bench workload |
| Lanes | 30 to 36, nearest 50,000 instances | 36 (48,036 instances at synthesis) | signoff-5 |
| Setup at SS, both modes, extracted | 0 ps | +27.9 ps (functional, SS) | signoff-5 |
| Hold at FF, both modes, extracted | 0 ps | +9.6 ps (both modes) | signoff-5 |
| Port registers from the mean clock arrival | at most 47 ps (5% of the period) | 27.8 ps | signoff-5 |
| Static IR drop per rail (TT, 3 mW per SRAM) | 3% | VDD 2.64%, VSS 1.50% | signoff-5 |
| SLVT share of instances | at most 28% | 0% | own check, signoff-5 layout |
| Starting utilization over the L-shaped core | 53% | 53.21% | floorplan check, `make place` at `32449e8` |
| Density of each quarter | within 10% of the mean | within 5.3% (routed) | own check, signoff-5 layout |
| Scan chains | at most 1,000 flops | 16 chains of 468 to 469 | own check, signoff-5 layout |
| No shape on M8, M9, V7, V8, V9 in the GDS | none | none | own check, signoff-5 layout |
| DRC, LVS, router markers | none | 0, 0, 0 | signoff-5 |
| Coverage of lines and branches | 90% | 100%, 99.4% | signoff-5 |
| Mutants caught, all and control | 26 of 30, 14 of 20 | 29 of 30, 20 of 20 | signoff-5 |

## Status

Closed:
- Specification, interface note, design review table and a bit-exact reference model.
- The RTL at 36 lanes (frozen at `3762bbb`), its testbench (eleven runs, equal to the model in every cycle, in both
  simulators), the short runs at 30 and 36 lanes, a four-state reset check and the scan flush of the final netlist.
- The review cases DR-12 to DR-14: window entries from before reset or before the first `in_sof` are no longer used
  as past pilots, and a residual frequency offset no longer raises the variance. Each case has its test, and the
  RTL of `1902acc` failed DR-12 and DR-13 before the fix. The outline was fixed again at 53% with the RTL of
  `3762bbb`: 168.480 x 126.360 um, in place of 165.780 x 124.740 um.
- Constraints for the functional and scan-shift modes, the derived M1 to M7 platform, synthesis at SS, placement,
  the clock tree with the SRAMs clocked early, routing on M2 to M7, fill and the GDS.
- Setup and hold in both modes at SS, TT and FF with extracted parasitics, DRC, LVS, equivalence, gate-level
  simulation, crossings and the clock checks, all passing in sign-off.
- Static IR drop on both rails, with the SRAM grid sized from the measured drop.

Open:
- The sign-off analysis adds the 3 mW of the limits to the power of the SRAM's own Liberty view, about 8.9 mW a
  macro in all, so the drop figures are pessimistic against the requirement's estimate.
- The limit of the mean square difference in the variance (reached only when a `BLOCK_LOG2` write shortens a block)
  has no bench test; coverage lists it as the one branch not taken.
- The hand-off views (abstract, timing models, SPEF) are not built yet.
- One mutant survives: an inverted write clock at one SRAM writes the same word half a cycle early, which no port
  can show in a zero-delay simulation.

## Use

The test command (run by CI) is:

    make ci

It checks the model and the generated files, runs the sign-off command's lock, design, bench, coverage and mutant
checks, the 30 and 36 lane runs, the four-state reset check, and the flow through placement with its guards, the
equivalence of the placed netlist and the early sign-off run in both modes. A clean run took about 7 minutes
(`.ci/run` on a clean clone at `1a26126`).

`make route` builds the routed layout and GDS, `make own-checks` runs the project's own checks on it, and `make
signoff` does all of that and runs the full sign-off (about 25 minutes).

The project needs the machine's `signoff` command, OpenROAD with its flow scripts and the ASAP7 platform in
`$FLOW_HOME`, KLayout, Verilator and Python 3. The synthesis, layout, simulation and equivalence tools, their
versions and the steps each one runs are listed in [tools/README.rst](tools/README.rst).

## Layout of the repository

| Folder | Contents |
| --- | --- |
| `rtl/` | SystemVerilog RTL, one module per file |
| `tb/` | testbench, four-state reset bench, scan shift bench and the SRAM simulation model |
| `model/` | reference model and the coefficient generator |
| `tests/` | case generator, generated cases and the check scripts |
| `constraints/` | SDC for both modes |
| `flow/` | flow settings and hooks: outline, pins, SRAMs, power grid, scan, clock tree, routing, checks |
| `scripts/` | platform derivation and the own layout checks |
| `signoff/` | sign-off configuration, the locked limits and the pending misses |
| `doc/` | specification, interface note, design review, verification |
| `runs/` | run table, run records and pictures |
| `tools/` | everything that names the tools |
