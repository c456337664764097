# cpe_slice

`cpe_slice` is the pilot-aided carrier phase recovery slice of a 100G coherent-lite DSP (DP-QPSK near 31 GBd, two
slices per chip, one per polarization). Every 941 ps cycle (842 ps in speed grade 2) it takes a beat of 36 equalized
symbols (32 in derivative L32), estimates the carrier phase from two known pilots per beat with an 8-tap Wiener
smoother whose taps follow the measured phase-noise variance, and derotates every symbol. It is built for ASAP7 with
M8 and M9 removed, in a 168.480 x 126.360 um rectangle (163.620 x 123.120 um for derivative L32) whose north-east
quarter is left to the chip's frequency-offset estimator.

Six releases stand in this repository. All six are signed off. Releases 1.0 to 1.2 run `clk` at 1.0625 GHz (941
ps), release 1.3 is speed grade 2 of revision 1 at 1.1875 GHz (842 ps), release 1.4 is derivative L32, revision 1 at
32 lanes and 1.0625 GHz with spare cells for a later metal-only fix, and release 1.5 is revision 2 of derivative L32,
made as such a fix.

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
- **Release 1.2** (commit `d0d165f`) is a second layout of revision 1 (recovery 1): the function, ports, pins and
  abstract of release 1.1, laid out anew from the revision-1 synthesis on release 1.0's floorplan, with an LVT clock
  tree, the scan chains stitched again along it and hold repaired once with the kit's hold cells. It has 933 hold
  buffers against release 1.1's 4,341 and a mean insertion delay of 233.4 ps at SS against 329.4 ps. Run
  release-1.2 (`make signoff` on a clean clone at `d0d165f`, with `--record`, 91 minutes) rebuilt and signed off
  all three releases: SIGNOFF PASS for the three configurations, and the own checks of all three passed, release
  1.2's census targets among them. The release bars of release 1.2 (`signoff run signoff/cpe_slice_rec1.toml
  --release` on the same build) gave SIGNOFF PASS with 31 checks passed and nothing pending. Commits after
  `d0d165f` leave every file that release 1.2's build reads as it was, but for two comments in `flow/rec1/`.
- **Release 1.3** (commit `dda0b83`) is speed grade 2: revision 1 closed at 842 ps, with the function, ports, pins,
  outline and abstract of release 1.2, from its own synthesis (high effort, area first, 53.59% starting utilization)
  and layout on release 1.0's floorplan. Its M6 straps stand at 3.6 um to keep release 1.2's static drop at the
  grade's power, 319 cells (0.60%) are SLVT, and it has 956 hold buffers. Run release-1.3 (`make signoff` on a
  clean clone at `dda0b83`, with `--record`, 132 minutes) rebuilt and signed off all four releases: SIGNOFF PASS for
  the four configurations, and the own checks of all four passed, release 1.3's grade figures and census targets
  among them. The release bars of release 1.3 (`signoff run signoff/cpe_slice_grade2.toml --release` on the same
  build) gave SIGNOFF PASS with 31 checks passed and nothing pending. Commits after `dda0b83` leave every file
  that release 1.3's build reads as it was.
- **Release 1.4** (commit `86f4ca6`) is derivative L32: revision 1 at 32 lanes (32 symbols per cycle, eight SRAMs),
  made from a patch on a copy of revision 1's sources, synthesized with the released settings and laid out on an
  outline of its own (163.620 x 123.120 um, 52.92% starting utilization) with release 1.2's recipe, 55 groups of
  spare cells and its own abstract. Run release-1.4 (`make signoff` on a clean clone at `86f4ca6`, with `--record`,
  153 minutes) rebuilt and signed off all five releases: SIGNOFF PASS for the five configurations, and the own checks
  of all five passed, release 1.4's census targets, drop limits and spare-cell check among them. The release bars of
  release 1.4 (`signoff run signoff/cpe_slice_l32.toml --release` on the same build) gave SIGNOFF PASS with 30 checks
  passed and nothing pending. Later commits leave release 1.4's layout as it was: run release-1.5 rebuilt its
  routed DEF byte for byte.
- **Release 1.5** (commit `7595398`) is ECO 2, revision 2 of derivative L32: a write of `ERROR_FLAGS` with bit 5 set also sets
  `SLIP_COUNT` to 0, and `ID` reads `0xC501_0220`. It is made on release 1.4's routed layout in the metal layers
  alone (`make l32-eco2`): 32 pin moves, five gates of spare group 4, 19 nets rerouted on M1 to M4, no cell added,
  removed, moved or resized, and M5 to M7 and V4 to V6 as in release 1.4. Its sources are a second patch on the
  derivative's copy (`derivative/eco2.patch`). Run release-1.5 (`make signoff` on a clean clone at `7595398`, with
  `--record`, 166 minutes) rebuilt and signed off all six releases: SIGNOFF PASS for the six configurations, and the
  own checks of all six passed, release 1.5's frozen table, spare-cell check, mask list and touched endpoints among
  them. The release bars of release 1.5 (`signoff run signoff/cpe_slice_l32_eco2.toml --release` on the same build)
  gave SIGNOFF PASS with 31 checks passed and nothing pending.

Commits after `7595398` leave every layout as it was. From `ca9ed1d` on, the hand-off views of all six releases
are written with the parasitics with which sign-off times the block, and the model check times each release with
the parasitics of its own sign-off run (`runs/views.rst`); the committed models of all six releases and the SDCs of
releases 1.3 to 1.5 were written again. Run views-1 (`make signoff` with `--record` at `3c2e893`, on a build that
the same session had rebuilt from the committed files, 87 minutes) signed off all six configurations again: SIGNOFF
PASS for each, with the new views compared equal to the rebuilt ones, and the own checks of all six passed, the
model check and its two fault cases among them. The release bars of release 1.5 (`signoff run
signoff/cpe_slice_l32_eco2.toml --release` on the same build) gave SIGNOFF PASS again with 31 checks passed and
nothing pending; those of releases 1.0 to 1.4 were not run again.

![Routed layout of release 1.5, the spare cells that revision 2 uses in green](runs/release_1_5_layout.png)

## Targets

SRAM timing and power rest on the macro's typical view and are estimates. The figures of release 1.0 come from run
release-1.0 at `2adad1a` (and were the same in runs release-1.1 to release-1.4), those of release 1.1 from run
release-1.1 at `529ae6b` (the same in runs release-1.2 to release-1.4), those of release 1.2 from run release-1.2 at
`d0d165f` (the same in runs release-1.3 and release-1.4), those of release 1.3 from run release-1.3 at `dda0b83`, and those of
release 1.4 from run release-1.4 at `86f4ca6`. Run release-1.4 gave the figures of releases 1.0 to 1.3 again. The
figures of release 1.5 come from run release-1.5 at `7595398`, which gave the figures of releases 1.0 to 1.4 again
and equal those of run eco2-whole-1 before it. Run views-1 at `3c2e893` gave the figures of all six again. Run
interface-note-1 (`make RELEASE=1.5 release-signoff` at `e0d2514`, after a change of the interface note alone) gave
SIGNOFF PASS and release 1.5's recorded figures again, and its own checks passed. The main figures of all six are in
`runs/signoff.csv`.

Cell counts of a synthesis differ by tool: synthesis counts every instance of its netlist, the SRAMs among them
(45,167 for the derivative's first synthesis, 45,313 for revision 2), while sign-off's `synth_cells` leaves the
SRAMs out (45,159 and 45,305), and its `logic_cells` leaves out buffers and ties too.

| Target | Limit | Release 1.0 | Release 1.1 | Release 1.2 | Release 1.3 | Release 1.4 | Run |
| --- | --- | --- | --- | --- | --- | --- | --- |
| Period of `clk` at SS | 941 ps (1.3: 842 ps) | 941 ps | 941 ps | 941 ps | 842 ps | 941 ps | sign-off |
| Latency, input port to output port | at most 24 cycles | 22 | 22 | 22 | 22 | 22 | bench workload |
| Throughput | at least 30 symbols and one beat per cycle (1.4: 32 symbols) | 36 symbols, 1 beat | 36 symbols, 1 beat | 36 symbols, 1 beat | 36 symbols, 1 beat | 32 symbols, 1 beat | bench workload |
| Lanes | 30 to 36, nearest 50,000 instances (1.4: 32) | 36 (48,036 at synthesis) | 36 (48,497 at synthesis) | 36 (48,497 at synthesis) | 36 (48,177 at synthesis) | 32 (45,159 at synthesis) | sign-off |
| Outline | 21,284 to 21,294 um2 (168.480 x 126.360 um; 1.4: 20,140 to 20,150 um2, 163.620 x 123.120 um, a goal) | 21,289 um2 | 21,289 um2 | 21,289 um2 | 21,289 um2 | 20,145 um2 | sign-off |
| Setup at SS, both modes, extracted | 0 ps (1.2, 1.4: +20.2 ps) | +27.9 ps | +20.2 ps | +29.2 ps | +18.4 ps | +33.5 ps | sign-off |
| Hold at FF, both modes, extracted | 0 ps (1.2 to 1.4: +7.9 ps) | +9.6 ps | +7.9 ps | +12.5 ps | +11.7 ps | +11.9 ps | sign-off |
| Port registers from the mean clock arrival | at most 5% of the period (47 ps, 1.3: 42 ps) | 27.8 ps | 31.6 ps | 8.3 ps | 23.7 ps | 10.3 ps | sign-off |
| Static IR drop per rail (TT) | 3% (1.3, 1.4: VDD 2.64%, VSS 1.50%) | VDD 2.64%, VSS 1.50% | VDD 2.64%, VSS 1.50% | VDD 2.64%, VSS 1.50% | VDD 2.30%, VSS 1.35% (3.4 mW per SRAM) | VDD 2.61%, VSS 1.47% | sign-off, own check |
| SLVT share of instances | at most 28% | 0% | 0% | 0% | 0.60% (319 cells, 4.2 uW at TT) | 0% | own check |
| Starting utilization over the L-shaped core | 53% ± 1 | 53.21% | 53.21% (the floorplan of 1.0) | 53.21% (the floorplan of 1.0) | 53.59% | 52.92% (its own outline, spare cells counted) | own check |
| Scan chains | at most 1,000 flops | 16 of 468 to 469 | 16 of 471 to 472 | 16 of 471 to 472, ordered along the tree | 16 of 471 to 472, ordered along the tree | 16 of 440 to 441, ordered along the tree, spare flops included | own check |
| No shape on M8, M9, V7, V8, V9 in the GDS | none | none | none | none | none | none | own check |
| DRC, LVS, router markers | none | 0, 0, 0 | 0, 0, 0 | 0, 0, 0 | 0, 0, 0 | 0, 0, 0 | sign-off |
| Coverage of lines and branches | 90% | 100%, 100% | 100%, 100% | 100%, 100% | 100%, 100% | 100%, 100% | sign-off |
| Mutants caught, all and control | 26 of 30, 14 of 20 | 30 of 30, 20 of 20 | 30 of 30, 20 of 20 | 30 of 30, 20 of 20 | 30 of 30, 20 of 20 | 30 of 30, 20 of 20 | sign-off |
| Abstract against the routed DEF and GDS | exact | equal, 35 checks | release 1.0's abstract, equal, 35 checks | release 1.0's abstract, equal, 35 checks | release 1.0's abstract, equal, 35 checks | its own abstract, equal, 35 checks | own check |
| Timing models against the routed block, timed with sign-off's parasitics | 1 ps plus the port wire's slew growth | within it, 5 models | within it, 5 models | within it, 5 models | within it, 5 models | within it, 5 models | own check |
| Committed views against the rebuilt ones | equal | equal | equal (models and frozen table) | equal (models) | equal (models and SDCs) | equal (abstract, models, SDCs and spare-cell list) | sign-off |

The ECO's own goals, set from the patch before the run (`signoff/cpe_slice_eco1.toml`), and its frozen check:

| ECO figure | Goal | Release 1.1 |
| --- | --- | --- |
| Cells added | at most 1,028 (857 of the patch and a fifth more for repair) | 993 |
| Cells removed | 395, those of the patch | 395 |
| Release 1.0 cells moved | none | 0 |
| Nets rerouted | at most 3,298 | 2,381 |
| Ports, pins, pin order, outline, logic outside the patch | unchanged | unchanged (155 patch registers excepted by name) |

Release 1.2's own targets, from the plan of recovery 1, with release 1.1's figures from its census (run census-1.1).
The first five are goals of `signoff/cpe_slice_rec1.toml`, the rest the census check of `make own-checks
RELEASE=1.2`:

| Release 1.2 figure | Target | Release 1.1 | Release 1.2 | Run |
| --- | --- | --- | --- | --- |
| Standard cell area (`cell_area_um2`) | at most 7,780 um2 | 8,032.3 um2 | 7,697.9 um2 | sign-off |
| Power on the workload at TT (`power_mw`) | at most 117.7 mW | 118.72 mW | 116.62 mW | sign-off |
| Wire length (`wire_length_um`) | at most 311,838 um | 311,840 um | 292,288 um | sign-off |
| Setup at SS, hold at FF, both modes | at least +20.2 ps, +7.9 ps | +20.2 ps, +7.9 ps | +29.2 ps, +12.5 ps | sign-off |
| Ports, pins, pin order and outline against release 1.1's routed DEF | unchanged | | unchanged | sign-off |
| Hold buffers | at most 1,000 | 4,341 | 933 | own check |
| Mean insertion delay of `clk` at SS | at most 260 ps | 329.4 ps | 233.4 ps | own check |
| Skew over all registers at SS | at most 50 ps | 77.6 ps | 18.3 ps | own check |
| Slew at any clock pin of the tree at TT | at most 60 ps | 142.9 ps | 55.0 ps | own check |
| SRAM read hold at SS (estimate) | at least release 1.1's | +40.8 ps | +78.7 ps | own check |

Release 1.3's own targets, from the plan of speed grade 2, with release 1.2's figures. The first six are goals of
`signoff/cpe_slice_grade2.toml`, set before the run, the rest own checks of `make own-checks RELEASE=1.3`:

| Release 1.3 figure | Target | Release 1.2 | Release 1.3 | Run |
| --- | --- | --- | --- | --- |
| Period of `clk` at SS (`period_ns`), setup met in both modes | at most 0.842 ns | 0.941 ns | 0.842 ns, +18.4 ps | sign-off |
| Power on the workload at TT (`power_mw`) | at most 134 mW | 116.62 mW | 131.71 mW | sign-off |
| Standard cell area (`cell_area_um2`) | at most 8,100 um2 | 7,697.9 um2 | 7,819.6 um2 | sign-off |
| Wire length (`wire_length_um`) | at most 311,838 um | 292,288 um | 300,276 um | sign-off |
| Hold at FF, both modes (`hold_slack_ns`) | at least +7.9 ps | +12.5 ps | +11.7 ps | sign-off |
| Static drop, worst rail (`ir_drop_pct`) | at most 2.64% | 2.64% | 2.30% | sign-off |
| VSS drop from sign-off's drop report | at most 1.50% | 1.50% | 1.35% | own check |
| Starting utilization on the grade's netlist | 53% ± 1 | | 53.59% | own check |
| Hold buffers | at most 1,000 | 933 | 956 | own check |
| Mean insertion delay of `clk` at SS | at most 260 ps | 233.4 ps | 233.1 ps | own check |
| Skew over the registers at SS, outside the named group | at most 50 ps | 18.3 ps | 25.3 ps (38.4 ps with it) | own check |
| Slew at any clock pin of the tree at TT | at most 60 ps | 55.0 ps | 52.6 ps | own check |
| SRAM read hold at SS (estimate) | at least +40.8 ps | +78.7 ps | +76.6 ps | own check |

Release 1.4's own targets, from the plan of derivative L32, with release 1.2's figures. The first six are goals of
`signoff/cpe_slice_l32.toml`, set at the first synthesis before the first layout, the rest own checks of `make
own-checks RELEASE=1.4`:

| Release 1.4 figure | Target | Release 1.2 | Release 1.4 | Run |
| --- | --- | --- | --- | --- |
| Outline (`die_area_um2`) | 20,140 to 20,150 um2, sized at the first synthesis | 21,289 um2 | 20,145 um2 (163.620 x 123.120 um) | sign-off |
| Setup at SS, hold at FF, both modes | at least +20.2 ps, +7.9 ps | +29.2 ps, +12.5 ps | +33.5 ps, +11.9 ps | sign-off |
| Power on the workload at TT (`power_mw`) | at most 112 mW | 116.62 mW | 105.14 mW | sign-off |
| Standard cell area (`cell_area_um2`) | at most 7,237 um2 (1.06 x 6,764.3 um2 synthesized, plus 66.6 um2 of spare cells) | 7,697.9 um2 | 7,227.4 um2 | sign-off |
| Static drop, worst rail (`ir_drop_pct`) | at most 2.64% | 2.64% | 2.61% | sign-off |
| Lanes and symbols per cycle (`bench_lanes`, `bench_symbols_per_cycle`) | 32, at least 32 | 36, 36 | 32, 32 | sign-off |
| VSS drop from sign-off's drop report | at most 1.50% | 1.50% | 1.47% | own check |
| Starting utilization, spare cells counted | 53% ± 1 | 53.21% | 52.92% | own check |
| Density by quarter against the mean of the three | within 10% | within 10% (release 1.0) | +4.4%, -1.4%, -2.6% | own check |
| SLVT share | at most 28% | 0% | 0% (no SLVT cell) | own check |
| Hold buffers | at most 900 | 933 | 674 | own check |
| Mean insertion delay of `clk` at SS | at most 260 ps | 233.4 ps | 243.4 ps | own check |
| Skew over all registers at SS | at most 50 ps | 18.3 ps | 19.6 ps | own check |
| Slew at any clock pin of the tree at TT | at most 60 ps | 55.0 ps | 36.3 ps | own check |
| SRAM read hold at SS (estimate) | at least +40.8 ps | +78.7 ps | +76.2 ps | own check |
| Spare cells | about 60 groups, a group within 15 um (Manhattan) of every cell, tied, fixed, clocked, scanned, listed | none | 55 groups, 605 cells, 66.6 um2, 14.61 um at worst | own check |

Release 1.5 (ECO 2, revision 2 of derivative L32) against release 1.4:

| Release 1.5 figure | Target | Release 1.4 | Release 1.5 | Run |
| --- | --- | --- | --- | --- |
| Function | revision 2: `ID` `0xC501_0220`, the count cleared with bit 5 | revision 1 | revision 2 (bench 12 of 12, coverage 100%, mutants 30 of 30, 20 of 20) | sign-off |
| Cells added, removed, moved, resized (`cells_*`) | 0, 0, 0, 0 | | 0, 0, 0, 0 | sign-off |
| Nets rerouted (`nets_rerouted`) | at most 19, the nets of the edit script | | 19 | sign-off |
| Layers changed against release 1.4 | at most M1 to M4 and V1 to V3 | | M2, M3, M4, V1, V2, V3 | sign-off (frozen), own check |
| Ports, pins, placement, base layers, clock tree, logic, M5 to M7, V4 to V6 | unchanged, 34 registers excepted | | unchanged | sign-off |
| Equivalence with revision 2's synthesis | proved | | proved, 6 of 6 items | sign-off |
| Setup at SS, hold at FF, both modes | at least +20.2 ps, +7.9 ps | +33.5 ps, +11.9 ps | +33.5 ps, +11.9 ps | sign-off |
| Touched endpoints (34), setup at SS and hold at FF | at least +20.2 ps, +7.9 ps | +92.6 ps, +39.6 ps | +92.2 ps, +40.5 ps | own check |
| Power at TT (`power_mw`), static drop (`ir_drop_pct`) | at most 112 mW, 2.64% | 105.14 mW, 2.61% | 105.14 mW, 2.61% | sign-off |
| VSS drop from sign-off's drop report | at most 1.50% | 1.47% | 1.47% | own check |
| Standard cell area (`cell_area_um2`) | 7,227.4 um2 within 0.1 | 7,227.4 um2 | 7,227.4 um2 | sign-off |
| Hold buffers | 674, as release 1.4 | 674 | 674 | own check |
| Scan chains | unchanged | 16 of 440 to 441 | 16 of 440 to 441 | own check |
| Spare cells | used cells as the script says, the others tied, fixed and open | 55 groups unused | 5 cells of group 4 used | own check |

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

Closed for release 1.2 (recovery 1, second layout of revision 1):
- The census of release 1.1 (`make census`, `runs/census_1_1.rst`): hold buffers by class and cause, repair cells,
  the clock tree by level and branch, the slew at every clock pin and SRAM read hold at SS, with a check that fails
  on a bad summary.
- The layout from the revision-1 synthesis (`make rec1-layout`, settings and hooks in `flow/rec1/`, which release
  1.0's flow neither reads nor hashes): LVT tree cells, SRAM clock tap buffers, scan chains stitched again along the
  tree, hold repaired once after global routing with the kit's hold cells. `runs/rec1.rst` records the eight layouts
  that led there, the early branch of the plan among them, built, measured and not kept.
- `signoff/cpe_slice_rec1.toml` with its goals, the frozen ports, pins, pin order and outline of release 1.1, and
  the own checks of release 1.2: the census targets, release 1.0's abstract proved against the new layout, the
  timing models in `views/release_1_2/`, the scan flush of the new chains, and the port paths timed at release 1.1's
  clock arrivals (`make port-arrivals RELEASE=1.2`). `runs/release_1_2.rst` compares release 1.1 and 1.2 by census
  line and by class, and the integration notes give the new insertion delays.

Closed for release 1.3 (speed grade 2, 842 ps):
- The grade's constraints beside the released ones, which stay byte for byte, and their difference as the timer
  writes them (`make grade2-sdc-difference`): the period, the `in_ready` output delay and the tester ports' 40%.
- The census of release 1.2 at 842 ps (`make speed-census`, `runs/census_1_2_grade2.rst`): 762 failing endpoints by
  class, the worst path of each, hold by class and the drop map at the grade's power, with a check that fails on a
  bad input.
- The grade's synthesis and layout (`make grade2-synth`, `make grade2-layout`, settings and hooks in
  `flow/grade2/`, which the flows of releases 1.0 to 1.2 neither read nor hash): M6 straps at 3.6 um, SLVT twins on
  the paths still under +5 ps after repair, HB4 hold repair, the SRAM 0 to 7 write registers one buffer early, and
  repairs that read port paths as sign-off does. `runs/grade2.rst` records the nine layouts that led there.
- `signoff/cpe_slice_grade2.toml` with its goals and the frozen ports, pins, pin order and outline of release 1.2;
  the own figures of release 1.3 (`make own-checks RELEASE=1.3`); release 1.0's abstract proved against the new
  layout; the timing models and SDCs in `views/release_1_3/`; the port paths at release 1.2's arrivals. The
  integration notes give the grade's budgets, insertion delays, power and drop, and what a chip moving from release
  1.2 must change. `runs/release_1_3.rst` compares release 1.2 and 1.3 by census line and by class.

Closed for release 1.4 (derivative L32, 32 lanes):
- The 32-lane sources as a patch on a copy of revision 1 (`derivative/l32.patch`, `make l32-source`): `LANES` = 32
  in the top module and the three benches and a lane count for the case generator, held to those lines by `make
  l32-patch-check`, with the cases in the copy's own folder and the design description in `derivative/`. The
  derivative's bench, coverage and mutants, a 32-lane short run, its model tests and its four-state test run in CI.
- The first synthesis (45,167 cells, within 1.4% of the estimate) and the outline sized from it with the spare
  groups counted (`flow/l32/outline.tcl`), derived in the specification, Derivative L32.
- The floorplan of release 1.0 drawn on the new outline, 55 spare groups inserted before global placement, fixed,
  tied, clocked from the tree and stitched into the chains (`flow/l32/spare_cells.tcl`), with their check and list
  (`scripts/spare_cells.py`, `make own-spares RELEASE=1.4`), and the layout (`make l32-layout`, settings and hooks in
  `flow/l32/`, which the flows of releases 1.0 to 1.3 neither read nor hash). `runs/l32.rst` records the trial
  placement, the spare-cell equivalence trial and runs l32-1 to l32-5.
- `signoff/cpe_slice_l32.toml` with its goals, the own figures of release 1.4, its own abstract, timing models, SDCs
  and spare-cell list in `views/release_1_4/`, the port paths at its own mean arrivals, and the integration notes,
  Derivative L32. `runs/release_1_4.rst` compares release 1.2 and 1.4 by census line and by class.

Closed for release 1.5 (ECO 2, revision 2 of derivative L32):
- The sources of revision 2 as a second patch on the derivative's copy (`derivative/eco2.patch`, `make
  l32-eco2-source`): the RTL of the clear and of `ID`, the model, the generator's slot rules and `ID`, the four-state
  bench's `ID` and the interface note, held to those lines by `make l32-eco2-patch-check` and its fault case. New
  cases of the clear at the end of `packets`, each seen to fail on a wrong model (`make l32-eco2-wrong-models`). CI
  runs revision 2's model tests, generator check, short run, four-state bench, and its bench, coverage and mutants.
- Revision 2 synthesized whole, the 34 registers whose next state changes found by comparing it with revision 1's
  (`make l32-eco2-registers`), every touched endpoint timed on release 1.4, and the mapping on release 1.4's netlist
  with each edit's budget, in the specification (Derivative L32, revision 2).
- The ECO stage (`make l32-eco2`): the start DEF checked against its committed hash, the edits of
  `flow/l32_eco2/edits.tcl`, the changed nets routed on M2 to M4 in a scratch layout with every other net held and
  spliced into the patched layout, then extraction and GDS. `runs/l32_eco2.rst` records the trials.
- `signoff/cpe_slice_l32_eco2.toml` with its frozen table (M5 to M7 and V4 to V6 held) and goals; the own figures of
  release 1.5 (spare cells with the cells used, mask list, touched endpoints before and after, hold buffers, drop,
  scan chains and flush); every endpoint of the block given a path class (`make path-classes`), with the worst setup
  and hold paths named; the hand-off in `views/release_1_5/` and the integration notes, Derivative L32, revision 2.

Closed after release 1.5:
- The interface note (and with it revision 2's note in `views/release_1_5/`), the specification and the integration
  notes: the row for thresholds out of order, the cycles of `ERROR_FLAGS` bits 3 and 4 and of `BLOCK_LOG2` and the
  thresholds, the range of a steady phase slope, rising or falling, within which the saturation of the spacing-7
  differences takes `VARIANCE` at most 1% lower, and the mean shift of `VARIANCE` with the slope's sign that rounding the
  mean increment down adds (both from `scripts/slope_range.py`), scan capture, power-up, the smoother's clamp of two turns, and the core rows of the
  36-lane outline.
- The hand-off views written with sign-off's parasitics: OpenROAD's extraction of the routed DEF with the kit's
  rules and cut resistances (`scripts/views_extract.tcl`), equal to sign-off's SPEF but for its date line on
  release 1.0. The layout tool's own extraction gave 14% more capacitance and put the clock 1.2 to 2.5% late in the
  views (run views-extraction-1). The model check times every model with the parasitics of the release's sign-off
  run and fails on a clock arrival moved by 2%, and the SDC headers give the integration notes' mean insertion
  delays.

Open:
- `make check-views` and `make own-checks` need the release's sign-off run first, whose parasitics the model check
  times with; without them the check fails.
- The SDC headers and the integration notes count the mean insertion delay over the registers, while sign-off's
  port budgets count from the mean with the nine SRAM clock pins, 0.0 to 0.1 ps lower. The headers give both.
- `make l32-eco2-wrong-models`, which shows each new case of revision 2 failing on a wrong model, runs outside CI
  and outside `make signoff`.
- Sign-off's DRC deck samples 45 of the die's 221 windows. Over three draws, 832 of the 834 wiring elements that
  release 1.5 changes lay in a window that passed, and one M3 segment (old and new) in none (`runs/release_1_5.rst`).
- The used spare gates are not named under `[frozen] except`: the logic item compares registers and ports, and the
  five names matched no change and failed the check (run eco2-trial-1). The spare-cell check names them instead.
- In the scratch layout the router's checks see only the regions it routed, and a branch that joins a held net
  reads as a short at its joint. The layout's DRC rests on sign-off's decks.
- Release 1.4's patch changes one line beyond the lane counts: the source state of the first restart case of the
  generator's `start_up` run (1008 to 1012), since at 32 lanes the generator's own claim fails on state 1008
  (specification, Derivative L32).
- Release 1.4 has no `[[allow]]` entry for the spare gates' constant outputs: sign-off's structure check reports no
  constant output on a net without loads, and an entry that matched nothing failed the check (run l32-3).
- Release 1.4's rotator group 3 (lanes 24 to 31) stands at the bend north of the south-east quarter, because moving
  it into that quarter would put the quarter densities more than 10% off their mean, and the group repeaters stand
  between the phase path and their groups rather than at the groups' centres (`runs/l32.rst`).
- Release 1.4 meets several targets narrowly: cell area 7,227.4 against 7,237 um2, VDD drop 2.61% against 2.64%,
  VSS drop 1.47% against 1.50%, spare reach 14.61 against 15 um. Its hold buffer count moved by more than 200
  between placements with the same settings.
- Release 1.4's spare flops are not marked dont-touch, since the chain stitch and the tree must reconnect them.
  Repair left them as placed, and the spare-cell check fails if one changes master.
- Release 1.4's tree has nine levels where release 1.2's has eight, from the 45 um limit on clock wires, and its mean
  insertion delay at SS is 243.4 ps.
- Release 1.3's repairs after the tree read every -max port delay eased by half the clock spread at the reference
  pin (21.1 ps), because the layout tool derates that clock path where sign-off does not and read `rst_n` to
  `in_ready` 43 ps worse (`flow/grade2/repair_constraints.sdc`). Sign-off times the grade's SDC as written.
- Release 1.3's write registers of SRAMs 0 to 7 are clocked about 16 ps early at SS, which takes SRAM input hold at
  FF from +22.0 to +14.8 ps (an estimate). The skew over all registers is 38.4 ps at SS with them.
- Release 1.3 did not build the plan's buffer tree for the phase fan-out or a layer assignment for the critical
  classes: the census found those paths deep in logic, not in wire, and the grade's synthesis closed them.
- The grid candidates of release 1.3 were compared with the layout tool's own drop analysis, which reads higher than
  sign-off's. Only the chosen M6 pitch was confirmed by sign-off, and the M6 straps now take 21% of the M6 tracks
  (14% before).
- The sign-off IR analysis adds the 3 mW of the limits to the power of the SRAM's own Liberty view, about 8.9 mW a
  macro in all, so the drop figures are pessimistic against the requirement's estimate.
- Fed only where the M7 straps end at the block's edges, the block drops 25.1% on VDD and 22.1% on VSS (run
  ir-edges, release 1.0), so the chip must feed the straps along their length. Fed so, the block leaves 0.36% of the
  3% on VDD to the chip's grid.
- Hold at FF has under 20 ps of margin in several classes. Release 1.1: scan shift +7.9 ps, the input ports +13.8 ps
  (+12.2 in shift), SRAM writes (+17.2 ps) and the phase fanout (+16.4 and +17.0 ps). Release 1.2: scan shift
  +12.5 ps (the repair margin), the input ports +16.9 ps (+16.1 in shift).
- Release 1.2 moves the clock's insertion delay 96 ps earlier at SS and 36 ps at FF. A chip balanced for release 1.1
  still meets every port check but keeps only +0.6 ps of output hold at FF, so it must move its demapper and
  equalizer registers' clock to release 1.2's figures (`doc/integration.rst`, Release 1.2).
- Release 1.2's input ports still carry 818 hold buffers (1.7 an input). Their need is set by the derates on the two
  whole clock paths of a port check, which get no pessimism removal. The plan's early branch for them was built and
  not kept (`runs/rec1.rst`), and the plan's fewer tree levels were not reached (7 or 8 cells above a register).
- Release 1.1 lost 7.7 ps of setup against release 1.0 on release 1.0 paths whose launching registers also feed the
  patch, and 77 ps on the R1 to R2 command path, which keeps +57.1 ps (`runs/release_1_1.rst`). Release 1.2 has
  +126.0 ps there.
- A new flop's clock pin in release 1.1 sees 53.3 ps of slew at TT, and the inputs of its SRAM clock buffers 132 to
  143 ps. In release 1.2 no clock pin of the tree sees over 55.0 ps at TT, but 11 see over 60 ps at SS (67.9 ps at
  worst, a leaf buffer's input). Sign-off judges only the register pins.
- The SRAM cells in the GDS are empty, because the kit's register file has no layout.
- The kit's technology LEF has no OVERLAP layer, so a reader drops the abstract's L-shaped outline with a warning.
- Limits remark: `cells = 100000` in the locked limits of the 36-lane configurations lets sign-off accept 150,000
  cells against about 50,000 in the requirements, and `cells = 92000` in the derivative's accepts 138,000 against
  its 45,800.

## Use

The test command (run by CI) is:

    make ci

It checks the model and the generated files, runs the sign-off command's lock, design, bench, coverage and mutant
checks, the 30 and 36 lane runs, the four-state reset check, and the flow through placement with its guards, the
equivalence of the placed netlist and the early sign-off run in both modes. It then does the same for revision 1
from the patched copy: the model's tests, the four-state check, the lane runs and the sign-off bench, coverage and
mutant checks of the ECO's configuration. Then it checks the derivative's patch (and the check on a bad patch) and
runs, from the 32-lane copy, a short run, the model's tests, the generator's check and the four-state check. Last it
does the same for revision 2 of the derivative from its own copy, with its patch check, and runs the sign-off bench,
coverage and mutant checks of `cpe_slice_l32_eco2`; of the derivative's two revisions, CI runs those of revision 2
only, and sign-off runs both. A clean run took 20 min 29 s at `86f4ca6` (`.ci/run` on a clean clone with an empty
HOME, beside the release run), 20 min 20 s at `7595398`, also beside the release run, and 11 min 25 s at `ca9ed1d`
beside a sign-off run.

`make route` builds release 1.0's routed layout and GDS, `make views` its hand-off views, `make own-checks` runs the
project's own checks on them, after the release's sign-off run, whose parasitics the model check reads. `make
eco-source` builds the patched revision-1 sources under `build/eco1/src`, `make eco-layout` the ECO on release 1.0's
routed database, `make rec1-layout` release 1.2's layout, `make grade2-synth` and `make grade2-layout` release 1.3's
synthesis and layout, and `make l32-source`, `make l32-synth` and `make l32-layout` release 1.4's sources, synthesis
and layout (`make l32-spare-trial` repeats its equivalence trial with two spare groups), and `make l32-eco2-source`,
`make l32-eco2-synth` and `make l32-eco2` release 1.5's sources, synthesis and metal-only ECO (`make
l32-eco2-registers` lists the registers that revision 2 changes). `RELEASE=1.1` to `RELEASE=1.5` points `views`,
`own-checks`, `clock-figures`, `path-classes` and `command-path` at that release's layout, and with `RELEASE=1.2` or
above also `census` and `port-arrivals`. `make census` alone counts release 1.1, and `make speed-census` times
release 1.2 at the grade's clock. `make signoff` does all of that for the six releases and runs the six sign-off
configurations (about three hours). The release bars are a run of their own, after a recorded one: `signoff run
signoff/NAME.toml --release` for `cpe_slice`, `cpe_slice_eco1`, `cpe_slice_rec1`, `cpe_slice_grade2`,
`cpe_slice_l32` and `cpe_slice_l32_eco2`.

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
| `constraints/` | SDC for both modes, and speed grade 2's beside it |
| `flow/` | flow settings and hooks: outline, pins, SRAMs, power grid, scan, clock tree, routing, checks, the ECO's stages, release 1.2's settings and hooks in `flow/rec1/`, release 1.3's in `flow/grade2/`, release 1.4's (outline, spare cells, clock tree) in `flow/l32/`, and release 1.5's edits, stage scripts and start hash in `flow/l32_eco2/` |
| `scripts/` | platform derivation, the own layout checks, the view writers and checks, the run figures, the censuses, the port paths at the arrivals of the release before, the grade's own figures, the derivative's patch checks, the spare-cell check and list, the wiring of the metal-only ECO, the mask list, the touched endpoints and the wrong-model check |
| `signoff/` | sign-off configurations of the six releases, the locked limits, the ECO's frozen table and the power analysis setups |
| `derivative/` | derivative L32: the 32-lane patch of revision 1's sources, the revision 2 patch with its wrong models, and their design descriptions |
| `eco/` | ECO 1: the patches of the RTL, the model and the tests, the registers whose cones the patch replaces, and the design descriptions of revision 1 at 941 ps and at the grade's 842 ps |
| `doc/` | specification, interface note, design review, verification, integration notes |
| `views/` | the committed LEF abstract and Liberty models, generated by `make views`, the models of releases 1.1 and 1.2 in `views/release_1_1/` and `views/release_1_2/`, release 1.3's models and SDCs in `views/release_1_3/`, release 1.4's abstract, models, SDCs and spare-cell list in `views/release_1_4/`, and release 1.5's models, SDCs, spare-cell list with the cells used, mask list and interface note in `views/release_1_5/` |
| `runs/` | run table, run records and pictures |
| `tools/` | everything that names the tools |
