Verification
============

The slice is verified against its interface note at three levels: a bit-exact reference model, a self-checking
testbench that compares every output in every cycle with the model's vectors, and the sign-off command's own checks
(bench, coverage, mutants and, on the layout, gate-level simulation and equivalence). Our own short checks cover
what the sign-off command does not measure.

Reference model
---------------

``model/cpe_model.py`` models the block cycle by cycle at its ports, from the interface note alone. Its self-checks
(``model/test_model.py``) cover the angle procedure against ``atan2`` (within 2 + 128/|z| LSB, since the procedure
scales its inputs by 16 only), derotation with no phase error, the 22-cycle latency, bubbles at one slot in eleven
against the same symbols without gaps, the ID register at every lane count, the status codes, the slot from which a
tap write is used, and reset. ``model/cpe_coefficients.py`` generates the default taps, thresholds and the
quarter-wave sine table, with ``--check`` to fail on a stale output.

Testbench
---------

``tb/cpe_slice_tb.sv`` reads one vector file a run from ``tests/cases``, made by ``tests/gen_cases.py`` from a
channel (QPSK data, PRBS pilots, a phase offset, random-walk laser phase noise, a frequency drift, Gaussian noise, 6-bit
quantization) through the model. Every output is compared in every cycle, ``out_data`` included on bubbles. The bench
also checks on its own the reset rule of ``in_ready``, the 22-cycle latency of each beat, held data on bubbles and, in
the phase-offset runs, that the derotated lanes fall on the constellation (within 1.21 + 0.065 A LSB, with A the
amplitude).

.. list-table::
   :header-rows: 1

   * - Run
     - Cycles
     - What it shows
   * - ``workload``
     - 2,332
     - sustained traffic; latency, throughput and the activity for power
   * - ``bubbles``
     - 1,719
     - bubbles at one slot in eleven and in bursts of two in five, equal to the gap-free stream (DR-1, DR-6)
   * - ``gaps``
     - 1,366
     - three or more bubbles or packets in a row, the rule for missing future pilots
   * - ``phase_offsets``
     - 887
     - 0, 30, -100 and 135 degrees onto the constellation, with resets in mid-traffic and a transfer offered in the
       first cycle after each (DR-2, DR-8)
   * - ``row_select``
     - 2,727
     - rows at 24 and 30 dB pilot SNR and 100 kHz and 3 MHz linewidth, read back by packet, follow linewidth (DR-3)
   * - ``packets``
     - 1,034
     - register reads and writes in mid-traffic, tap writes to the row in use, unknown opcodes and addresses,
       read-only writes, flag clear
   * - ``sof_restarts``
     - 966
     - ``in_sof`` restarts of the pilot sequence and seed writes
   * - ``phase_wrap``
     - 1,868
     - a frequency offset that turns the carrier about 325 times, and the variance clamp
   * - ``saturation``
     - 532
     - large symbols rotated by 45 degrees
   * - ``reset_traffic``
     - 978
     - reset in mid-traffic with ``in_valid`` high

The runs take under a second together in Verilator. ``tests/run_lanes.sh`` runs a short case at 30 and 36 lanes
(DR-4). A copy of a vector file with one expected bit flipped fails the bench in both simulators.

Four-state reset check
----------------------

``tests/four_state.sh`` runs ``tb/cpe_slice_reset_tb.sv`` in the four-state simulator from an unknown start, with
unknown inputs during reset. After power-up and after a reset in mid-traffic it checks that ``in_ready``,
``out_valid``, ``out_mark``, ``out_sof`` and ``scan_out`` are known in every cycle, that every packet reply is known and
reads its reset value, and that derotated lanes are known once the window is refilled (DR-5, DR-7). It fails when
the reset of ``out_valid``, of one tap entry or of the unwrap register is removed.

Sign-off checks on the RTL
--------------------------

``make ci`` runs the sign-off command's lock, design, bench, coverage and mutant checks. On the RTL of ``1902acc``
(run ``ci_function``) the runs reached 99.5% of lines and 99.2% of branches, and caught 29 of 30 mutants and 20 of 20
in control logic. One mutant survives every draw so far: the write clock of
one SRAM inverted. The macro then writes the same word half a cycle early, and since no read meets a write of the
same word within 14 cycles, no port can show it in a zero-delay simulation. We list it and have no test for it.

Own checks on the layout
------------------------

``make own-checks`` runs, on the files that the sign-off configuration names:

* the GDS layer check (no shape on M8, M9, V7, V8 or V9; fails on a copy with one M8 box),
* the SLVT share (at most 28% of instances; fails on a netlist moved to SLVT),
* the floorplan check on the routed DEF (utilization over the L, nothing in the notch, pin sides and order, macro
  orientation and channels, chain lengths, no wire above M7; fails on a wire added in the notch),
* the scan flush, which shifts a random pattern through all 16 chains of the final netlist and checks each chain's
  length and inversion (fails on a netlist with one chain broken).
