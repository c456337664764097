# cpe_slice

`cpe_slice` is the pilot-aided carrier phase recovery slice of a 100G coherent-lite DSP (DP-QPSK near 31 GBd, two
slices per chip, one per polarization). Every 941 ps cycle it takes a beat of 36 equalized symbols, estimates the
carrier phase from two known pilots per beat with an 8-tap Wiener smoother whose taps follow the measured phase-noise
variance, and derotates every symbol. It is built for ASAP7 with M8 and M9 removed, in a 168.480 x 126.360 um
rectangle whose north-east quarter is left to the chip's frequency-offset estimator.

Two releases stand in this repository. Both are signed off.

- **Release 1.0** (commit `2adad1a`, RTL frozen at `3762bbb`): run release-1.0 gave SIGNOFF PASS (`make signoff` on
  a clean clone, with `--record`) and passed the release bars (`signoff run signoff/cpe_slice.toml --release`,
  nothing pending), and the project's own checks passed, the hand-off view checks among them.
- **Release 1.1** (commit `529ae6b`) is revision 1, ECO 1: a pilot slip monitor (`SLIP_LIMIT`, `SLIP_COUNT`, flag bit
  5 of `ERROR_FLAGS`, `ID` revision 1), made as an ECO on release 1.0's routed database. Release 1.0's RTL, tests,
  flow and configuration are unchanged in the tree, and the RTL, model and test changes are patches in `eco/`. Run
  release-1.1 (`make signoff` on a clean clone, with `--record`, which builds and signs off release 1.0 and then the
  ECO) gave SIGNOFF PASS for both configurations, and the own checks of both passed. The release bars of the ECO's
  configuration (`signoff run signoff/cpe_slice_eco1.toml --release` on the same build) gave SIGNOFF PASS with 31
  checks passed and nothing pending.

![Routed layout of release 1.1, with the ECO's cells marked in green](runs/eco1_layout.png)

## Targets

SRAM timing and power rest on the macro's typical view and are estimates. The figures of release 1.0 come from run
release-1.0 at `2adad1a` (and were the same in run release-1.1), those of release 1.1 from run release-1.1 at
`529ae6b`. The main figures of both are in `runs/signoff.csv`.

| Target | Limit | Release 1.0 | Release 1.1 | Run |
| --- | --- | --- | --- | --- |
| Latency, input port to output port | at most 24 cycles | 22 | 22 | bench workload |
| Throughput | at least 30 symbols and one beat per cycle | 36 symbols, 1 beat | 36 symbols, 1 beat | bench workload |
| Lanes | 30 to 36, nearest 50,000 instances | 36 (48,036 at synthesis) | 36 (48,497 at synthesis) | sign-off |
| Outline | 21,284 to 21,294 um2 (168.480 x 126.360 um) | 21,289 um2 | 21,289 um2 | sign-off |
| Setup at SS, both modes, extracted | 0 ps | +27.9 ps | +20.2 ps | sign-off |
| Hold at FF, both modes, extracted | 0 ps | +9.6 ps | +7.9 ps | sign-off |
| Port registers from the mean clock arrival | at most 47 ps (5% of the period) | 27.8 ps | 31.6 ps | sign-off |
| Static IR drop per rail (TT, 3 mW per SRAM) | 3% | VDD 2.64%, VSS 1.50% | VDD 2.64%, VSS 1.50% | sign-off |
| SLVT share of instances | at most 28% | 0% | 0% | own check |
| Starting utilization over the L-shaped core | 53% | 53.21% | 53.21% (the floorplan of 1.0) | own check |
| Scan chains | at most 1,000 flops | 16 of 468 to 469 | 16 of 471 to 472 | own check |
| No shape on M8, M9, V7, V8, V9 in the GDS | none | none | none | own check |
| DRC, LVS, router markers | none | 0, 0, 0 | 0, 0, 0 | sign-off |
| Coverage of lines and branches | 90% | 100%, 100% | 100%, 100% | sign-off |
| Mutants caught, all and control | 26 of 30, 14 of 20 | 30 of 30, 20 of 20 | 30 of 30, 20 of 20 | sign-off |
| Abstract against the routed DEF and GDS | exact | equal, 35 checks | release 1.0's abstract, equal, 35 checks | own check |
| Timing models against the routed block | 1 ps plus the port wire's slew growth | within it, 5 models | within it, 5 models | own check |
| Committed views against the rebuilt ones | equal | equal | equal (models and frozen table) | sign-off |

The ECO's own goals, set from the patch before the run (`signoff/cpe_slice_eco1.toml`), and its frozen check:

| ECO figure | Goal | Release 1.1 |
| --- | --- | --- |
| Cells added | at most 1,028 (857 of the patch and a fifth more for repair) | 993 |
| Cells removed | 395, those of the patch | 395 |
| Release 1.0 cells moved | none | 0 |
| Nets rerouted | at most 3,298 | 2,381 |
| Ports, pins, pin order, outline, logic outside the patch | unchanged | unchanged (155 patch registers excepted by name) |

## Status

Closed for release 1.0:
- Specification, interface note, design review table and a bit-exact reference model.
- The RTL at 36 lanes (frozen at `3762bbb`), its testbench (twelve runs, equal to the model in every cycle, in both
  simulators), the short runs at 30 and 36 lanes, a four-state reset check and the scan flush of the final netlist.
- Constraints for the functional and scan-shift modes, the derived M1 to M7 platform, synthesis at SS, placement,
  the clock tree with the SRAMs clocked early, routing on M2 to M7, fill and the GDS.
- Setup and hold in both modes at SS, TT and FF with extracted parasitics, DRC, LVS, equivalence, gate-level
  simulation, crossings, the clock checks, static IR drop, all passing in sign-off.
- The hand-off views (`make views`): GDS, LEF abstract, Liberty models for the functional mode at SS, TT and FF and
  scan shift at SS and FF, the routed netlist, SPEF for each corner and a standalone SDC for each mode, committed in
  `views/` and checked against the routed block. `doc/integration.rst` has the notes for the chip team.

Closed for release 1.1 (ECO 1):
- The revision-1 specification, the interface note's new registers and splits, the review table of ECO-1 to ECO-5
  and ECO-m, and the revision-1 section of the verification plan.
- The model and the bench at revision 1 (`eco/model.patch`, `eco/tests.patch`): the slip cases in `packets`,
  `start_up` and `reset_traffic`, coverage and mutants at the limits with the new logic in the draw. CI runs the
  bench at both revisions.
- The ECO as scripted stages on release 1.0's database (`make eco-layout`), each saving a database:
  - the netlist patch anchored at registers, with both cones built alone,
  - placement in free sites with release 1.0 cells locked,
  - clocking from existing leaves, scan stitching and chain balance,
  - repair of the patch's nets only, routing of new and changed nets only, fill and extraction. `runs/eco1.rst` records the layouts that led there.
- Release 1.1's views (`make views RELEASE=1.1`): release 1.0's abstract proved against the ECO's layout, and the
  timing models rebuilt and committed in `views/release_1_1/`. `runs/release_1_1.rst` compares both releases by
  class.

Open:
- The sign-off IR analysis adds the 3 mW of the limits to the power of the SRAM's own Liberty view, about 8.9 mW a
  macro in all, so the drop figures are pessimistic against the requirement's estimate.
- Fed only where the M7 straps end at the block's edges, the block drops 25.1% on VDD and 22.1% on VSS (run
  ir-edges), so the chip must feed the straps along their length. Fed so, the block leaves 0.36% of the 3% on VDD
  to the chip's grid.
- Hold at FF has under 20 ps of margin in several classes. Release 1.0: scan shift (+9.6 ps), the input ports
  (+14.3 ps, +12.7 ps in shift), SRAM writes (+17.2 ps) and the phase fanout (+16.5 and +19.3 ps). Release 1.1: scan
  shift +7.9 ps, the input ports +13.8 ps (+12.2 in shift), SRAM writes (+17.2 ps) and the phase fanout (+16.4 and
  +17.0 ps).
- Release 1.1 lost 7.7 ps of setup against release 1.0 on release 1.0 paths whose launching registers also feed the
  patch, and 77 ps on the R1 to R2 command path, which keeps +57.1 ps (`runs/release_1_1.rst`).
- A new flop's clock pin in release 1.1 sees 53.3 ps of slew at TT, within sign-off's 60 ps, and 65.8 ps at SS.
  One clock gate's clock pin sees 62.6 ps at TT in both releases, and the inputs of the SRAM clock buffers 140 to
  156 ps. Sign-off judges none of these but the first.
- The SRAM cells in the GDS are empty, because the kit's register file has no layout.
- The kit's technology LEF has no OVERLAP layer, so a reader drops the abstract's L-shaped outline with a warning.
- Limits remark: `cells = 100000` in the locked limits (both configurations) lets sign-off accept 150,000 cells
  against about 50,000 in the requirements.

## Use

The test command (run by CI) is:

    make ci

It checks the model and the generated files, runs the sign-off command's lock, design, bench, coverage and mutant
checks, the 30 and 36 lane runs, the four-state reset check, and the flow through placement with its guards, the
equivalence of the placed netlist and the early sign-off run in both modes. It then does the same for revision 1
from the patched copy: the model's tests, the four-state check, the lane runs and the sign-off bench, coverage and
mutant checks of the ECO's configuration. A clean run took 10 min 33 s (`.ci/run` on a clean clone with an empty HOME,
at `8433645`).

`make route` builds release 1.0's routed layout and GDS, `make views` its hand-off views, `make own-checks` runs
the project's own checks on them. `make eco-source` builds the patched revision-1 sources under `build/eco1/src`,
`make eco-layout` the ECO on release 1.0's routed database, and `RELEASE=1.1` points `views`, `own-checks`,
`clock-figures`, `path-classes` and `command-path` at the ECO's layout. `make signoff` does all of that for both
releases and runs both sign-off configurations (about 70 minutes). The release bars are a run of their own, after a
recorded one: `signoff run signoff/cpe_slice.toml --release` and `signoff run signoff/cpe_slice_eco1.toml
--release`.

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
| `flow/` | flow settings and hooks: outline, pins, SRAMs, power grid, scan, clock tree, routing, checks, and the ECO's stages |
| `scripts/` | platform derivation, the own layout checks, the view writers and checks, the run figures |
| `signoff/` | sign-off configurations of both releases, the locked limits, the ECO's frozen table and the power analysis setups |
| `eco/` | ECO 1: the patches of the RTL, the model and the tests, the registers whose cones the patch replaces, and the ECO's design description |
| `doc/` | specification, interface note, design review, verification, integration notes |
| `views/` | the committed LEF abstract and Liberty models, generated by `make views`, and release 1.1's models in `views/release_1_1/` |
| `runs/` | run table, run records and pictures |
| `tools/` | everything that names the tools |
