# cpe_slice

`cpe_slice` is the pilot-aided carrier phase recovery slice of a 100G coherent-lite DSP (DP-QPSK near 31 GBd, two
slices per chip, one per polarization). Every 941 ps cycle it takes a beat of 36 equalized symbols, estimates the
carrier phase from two known pilots per beat with an 8-tap Wiener smoother whose taps follow the measured phase-noise
variance, and derotates every symbol. It is built for ASAP7 with M8 and M9 removed, in a 168.480 x 126.360 um
rectangle whose north-east quarter is left to the chip's frequency-offset estimator.

**Release 1.0**, signed off: run release-1.0 gave SIGNOFF PASS (`make signoff` on a clean clone at `2adad1a`, with
`--record`) and passed the release bars (`signoff run signoff/cpe_slice.toml --release`, nothing pending), and
the project's own checks passed, the hand-off view checks among them.

![Routed layout: cells, the nine SRAMs, the M7 straps and the notch](runs/route_layout.png)

## Targets

The RTL is frozen at `3762bbb`. Every layout figure comes from run release-1.0 on the layout that `make signoff`
rebuilt from commit `2adad1a`; its main figures are in `runs/signoff.csv`. SRAM timing and power rest on the
macro's typical view and are estimates.

| Target | Limit | Measured | Run |
| --- | --- | --- | --- |
| Latency, input port to output port | at most 24 cycles | 22 | release-1.0, bench workload |
| Throughput | at least 30 symbols and one beat per cycle | 36 symbols, 1 beat per cycle | release-1.0, bench workload |
| Lanes | 30 to 36, nearest 50,000 instances | 36 (48,036 instances at synthesis) | release-1.0 |
| Outline | 21,284 to 21,294 um2 (168.480 x 126.360 um) | 21,289 um2 | release-1.0 |
| Setup at SS, both modes, extracted | 0 ps | +27.9 ps (functional, SS) | release-1.0 |
| Hold at FF, both modes, extracted | 0 ps | +9.6 ps (both modes) | release-1.0 |
| Port registers from the mean clock arrival | at most 47 ps (5% of the period) | 27.8 ps | release-1.0 |
| Static IR drop per rail (TT, 3 mW per SRAM) | 3% | VDD 2.64%, VSS 1.50% | release-1.0 |
| SLVT share of instances | at most 28% | 0% | own check, release-1.0 layout |
| Starting utilization over the L-shaped core | 53% | 53.21% | floorplan check, release-1.0 layout |
| Density of each quarter | within 10% of the mean | within 5.3% (routed) | own check, release-1.0 layout |
| Scan chains | at most 1,000 flops | 16 chains of 468 to 469 | own check, release-1.0 layout |
| No shape on M8, M9, V7, V8, V9 in the GDS | none | none | own check, release-1.0 layout |
| DRC, LVS, router markers | none | 0, 0, 0 | release-1.0 |
| Coverage of lines and branches | 90% | 100%, 100% | release-1.0 |
| Mutants caught, all and control | 26 of 30, 14 of 20 | 30 of 30, 20 of 20 | release-1.0 |
| Abstract against the routed DEF and GDS | exact | equal, 35 checks | own check, release-1.0 layout |
| Timing models against the routed block | 1 ps plus the port wire's slew growth | within it, 5 models | own check, release-1.0 layout |
| Committed views against the rebuilt ones | equal | equal | release-1.0 |

## Status

Closed:
- Specification, interface note, design review table and a bit-exact reference model.
- The RTL at 36 lanes (frozen at `3762bbb`), its testbench (twelve runs, equal to the model in every cycle, in both
  simulators), the short runs at 30 and 36 lanes, a four-state reset check and the scan flush of the final netlist.
  The SRAM model checks that its two clock pins rise together, which catches an inverted SRAM write clock, and the
  run `block_shorten` takes the limit of the mean square difference.
- Constraints for the functional and scan-shift modes, the derived M1 to M7 platform, synthesis at SS, placement,
  the clock tree with the SRAMs clocked early, routing on M2 to M7, fill and the GDS.
- Setup and hold in both modes at SS, TT and FF with extracted parasitics, DRC, LVS, equivalence, gate-level
  simulation, crossings and the clock checks, all passing in sign-off.
- Static IR drop on both rails, with the SRAM grid sized from the measured drop.
- The hand-off views (`make views`): GDS, LEF abstract, Liberty models for the functional mode at SS, TT and FF and
  scan shift at SS and FF, the routed netlist, SPEF for each corner and a standalone SDC for each mode. The abstract
  and the models are committed in `views/`, proved equal to the rebuilt ones in every sign-off run, and checked
  against the routed block (`make check-abstract`, `make check-views`), and each check fails on a planted fault.
  `doc/integration.rst` has the notes for the chip team.
- The worst paths by class and the clock figures of the final layout (`runs/closure.rst`).

Open:
- The sign-off IR analysis adds the 3 mW of the limits to the power of the SRAM's own Liberty view, about 8.9 mW a
  macro in all, so the drop figures are pessimistic against the requirement's estimate.
- Fed only where the M7 straps end at the block's edges, the block drops 25.1% on VDD and 22.1% on VSS (run
  ir-edges), so the chip must feed the straps along their length. Fed so, the block leaves 0.36% of the 3% on VDD
  to the chip's grid.
- Hold at FF has under 20 ps of margin in four classes: scan shift (+9.6 ps), the input ports (+14.3 ps, +12.7 ps in
  shift), SRAM writes (+17.2 ps) and two one-cell copies in the phase fanout (+16.5 and +19.3 ps).
  `runs/closure.rst` says what we would try next.
- One clock gate's clock pin sees 62.6 ps of slew at TT, above the 60 ps that sign-off holds register clock pins to,
  and the inputs of the SRAM clock buffers see 140 to 156 ps. Sign-off judges neither.
- The SRAM cells in the GDS are empty, because the kit's register file has no layout.
- The kit's technology LEF has no OVERLAP layer, so a reader drops the abstract's L-shaped outline with a warning.
- Limits remark: `cells = 100000` in the locked limits lets sign-off accept 150,000 cells against about 50,000 in the
  requirements.

## Use

The test command (run by CI) is:

    make ci

It checks the model and the generated files, runs the sign-off command's lock, design, bench, coverage and mutant
checks, the 30 and 36 lane runs, the four-state reset check, and the flow through placement with its guards, the
equivalence of the placed netlist and the early sign-off run in both modes. A clean run took 7 min 20 s
(`.ci/run` on a clean clone with an empty HOME, at `808ae23`).

`make route` builds the routed layout and GDS, `make views` the hand-off views, `make own-checks` runs the
project's own checks on them, and `make signoff` does all of that, runs the full sign-off and writes the clock
figures and worst paths by class (about 30 minutes). The release bars are a run of their own, after a recorded one:
`signoff run signoff/cpe_slice.toml --release`.

The project needs the machine's `signoff` command, OpenROAD with its flow scripts and the ASAP7 platform in
`$FLOW_HOME`, KLayout, Verilator, ImageMagick (for the layout picture) and Python 3. The synthesis, layout,
simulation and equivalence tools, their versions and the steps each one runs are listed in
[tools/README.rst](tools/README.rst).

## Layout of the repository

| Folder | Contents |
| --- | --- |
| `rtl/` | SystemVerilog RTL, one module per file |
| `tb/` | testbench, four-state reset bench, scan shift bench and the SRAM simulation model |
| `model/` | reference model and the coefficient generator |
| `tests/` | case generator, generated cases and the check scripts |
| `constraints/` | SDC for both modes |
| `flow/` | flow settings and hooks: outline, pins, SRAMs, power grid, scan, clock tree, routing, checks |
| `scripts/` | platform derivation, the own layout checks, the view writers and checks, the run figures |
| `signoff/` | sign-off configuration, the locked limits and the power analysis setups |
| `doc/` | specification, interface note, design review, verification, integration notes |
| `views/` | the committed LEF abstract and Liberty models, generated by `make views` |
| `runs/` | run table, run records and pictures |
| `tools/` | everything that names the tools |
