# cpe_slice

`cpe_slice` is the pilot-aided carrier phase recovery slice of a 100G coherent-lite DSP (DP-QPSK near 31 GBd, two
slices per chip, one per polarization). Every 941 ps cycle it takes a beat of 36 equalized symbols, estimates the
carrier phase from two known pilots per beat with an 8-tap Wiener smoother whose taps follow the measured phase-noise
variance, and derotates every symbol. It is built for ASAP7 with M8 and M9 removed, in a rectangle whose north-east
quarter is left to the chip's frequency-offset estimator.

![Placed trial, density](runs/cpe_slice_placed.png)

## Targets

Figures are from the runs named, on the RTL commit given. Slack before the clock tree is an estimate on ideal clocks;
SRAM timing rests on the macro's typical view and is an estimate throughout.

| Target | Limit | Measured | Run, commit |
| --- | --- | --- | --- |
| Latency, input port to output port | at most 24 cycles | 22 | bench workload, `1902acc` |
| Throughput | at least 30 symbols per cycle, one beat per cycle | 36 symbols, 1 beat per cycle | bench workload, `1902acc` |
| Lanes | 30 to 36, nearest 50,000 instances | 36 (45,846 instances at synthesis) | synthesis, `1902acc` |
| Setup at SS, 941 ps, placed | within 5% (no worse than -47 ps) | +50.1 ps, TNS 0 (ideal clocks) | place-36, `1902acc` |
| Setup at SS, routed, extracted | 0 | not yet routed | |
| Hold at FF | 0 | -6.4 ps at SRAM inputs, before the tree | place-36, `1902acc` |
| Starting utilization over the L | 53% | 52.88% | place-36, `1902acc` |
| Density of each quarter | within 10% of the mean | 1.8% | place-36, `1902acc` |
| Scan chains | at most 1,000 flops | 16 chains of 457 to 458 | place-36, `1902acc` |
| SLVT share | at most 28% | 0% (RVT and LVT only) | synthesis, `1902acc` |
| Static IR drop | at most 3% per rail | not yet measured | |
| No shape on M8, M9, V7, V8, V9 | none | none in the placed design | place-36, `1902acc` |

## Status

Closed:
- Specification, interface note, design review table and a bit-exact reference model.
- The full RTL at 36 lanes, its testbench (ten runs, equal to the model in every cycle, in both simulators), the
  short runs at 30 and 36 lanes, and a four-state reset check.
- Constraints for the functional and scan-shift modes, the derived M1 to M7 platform, synthesis at SS with the real
  clock, and a placed trial that meets the clock on estimated wires.

Open:
- Clock tree, routing, GDS and the full sign-off run in both modes.
- Hold at FF, the SRAM clock skew, static IR drop and the M7 strap pitch.
- RTL freeze and the fixed outline.
- One mutant survives: an inverted write clock at one SRAM writes the same data half a cycle early, which no port
  can show in a zero-delay simulation.

## Use

The test command (run by CI) is:

    make ci

It checks the model and the generated files, runs the sign-off command's lock, design, bench, coverage and mutant
checks, the 30 and 36 lane runs, the four-state reset check, and the flow through placement with its equivalence and
early sign-off checks. `make place` builds through placement, and `make check-floorplan` and `make place-picture`
judge and draw it.

The project needs the machine's `signoff` command, OpenROAD with its flow scripts and the ASAP7 platform in
`$FLOW_HOME`, Verilator and Python 3. The synthesis, layout, simulation and equivalence tools, their versions and the
steps each one runs are listed in [tools/README.rst](tools/README.rst).

## Layout of the repository

| Folder | Contents |
| --- | --- |
| `rtl/` | SystemVerilog RTL, one module per file |
| `tb/` | testbench, four-state reset bench and the SRAM simulation model |
| `model/` | reference model and the coefficient generator |
| `tests/` | case generator and the generated cases |
| `constraints/` | SDC for both modes |
| `flow/` | flow settings and hooks: outline, pins, SRAMs, power grid, scan, placement checks |
| `scripts/` | platform derivation and its check |
| `signoff/` | sign-off configuration and the locked limits |
| `doc/` | specification, interface note, design review |
| `runs/` | run table and run records |
| `tools/` | everything that names the tools |
