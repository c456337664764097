Verification
============

The slice is verified against its interface note at three levels: a bit-exact reference model, a self-checking
testbench that compares every output in every cycle with the model's vectors, and the sign-off command's own checks
(bench, coverage, mutants and, on the layout, gate-level simulation and equivalence). Our own short checks cover
what the sign-off command does not measure.

Reference model
---------------

``model/cpe_model.py`` models the block cycle by cycle at its ports, from the interface note alone. Its self-checks
(``model/test_model.py``) cover:

* the angle procedure against ``atan2`` (within ``2 + 128/|z|`` LSB, since the procedure scales its inputs by 16 only),
* derotation with no phase error, the 22-cycle latency, and bubbles at one slot in eleven against the same symbols
  without gaps,
* the ID register at every lane count, the status codes, the slot from which a tap write is used, and reset,
* a steady phase of 0.45 turn, derotated within 3 degrees from the first beat after reset,
* ten beats with pilots from another PRBS state, then the first ``in_sof``. From that beat on the symbols are within
  3 degrees, and the first block after it reads a ``VARIANCE`` below 100 where the ten beats had driven it to 65,535,
* a steady frequency offset of 10, -10 and 30 MHz with no other noise, which reads a ``VARIANCE`` below 100,
* blocks of four beats in which the estimated row changes 59 times in 400 beats, with the same symbols when a read
  and up to one bubble follow every block end.

The previous model (``8b65d8e``) fails the first three of the last four. It is 43 degrees off on the first beat
after reset and 4.4 degrees off after the first ``in_sof``, and it reads 21,464 at 10 MHz. Its row changes do not
move with gaps either. ``model/cpe_coefficients.py`` generates the default taps, thresholds and the quarter-wave sine
table, with ``--check`` to fail on a stale output.

Testbench
---------

``tb/cpe_slice_tb.sv`` reads one vector file a run from ``tests/cases``, made by ``tests/gen_cases.py`` from a
channel (QPSK data, PRBS pilots, a phase offset, random-walk laser phase noise, a frequency drift, Gaussian noise, 6-bit
quantization) through the model. Every output is compared in every cycle, ``out_data`` included on bubbles. The bench
also checks on its own the reset rule of ``in_ready``, the 22-cycle latency of each beat, held data on bubbles, and
that the same symbols leave unchanged with and without gaps.

In the runs without additive noise (``phase_offsets`` and ``start_up``) the bench also checks that every derotated
lane falls on the constellation, within 1.21 + 0.065 A LSB of 127/128 of the amplitude A in each component. Pilot
lanes must match their known values. The check starts with the first beat after every reset. A beat that the source
sends with pilots from a PRBS state other than the block's own (a source that joined mid-frame) is not checked,
because the block cannot know its pilot lanes. Every beat from the first ``in_sof`` after the reset on is checked,
since that ``in_sof`` invalidates the earlier window entries and no later beat is smoothed from them.

The simulation model of the register file (``tb/macros/fakeregfile_32x46.sv``) checks its own clock pins in every
run, on the RTL and on both netlists. Both pins of every macro take the core clock, so ``wclk`` and ``rclk`` must rise
in the same time step. The model compares the times of their last rising edges 1 ps after each edge, when both
have risen in whatever order the simulator chose, and ends the run with BENCH FAIL when they differ. The first
edge is not checked, because a netlist from a random start may settle one clock net at time 0.

The generator checks claims on the model's outputs before it writes a file, and fails when one does not hold. The
claims are listed with the runs below. ``python3 tests/gen_cases.py --check`` also fails on a stale vector file.

.. list-table::
   :header-rows: 1
   :widths: 16 8 76

   * - Run
     - Cycles
     - What it shows
   * - ``workload``
     - 2,332
     - sustained traffic; latency, throughput and the activity for power
   * - ``bubbles``
     - 3,077
     - bubbles at one slot in eleven and in bursts of two in five, equal to the gap-free stream (DR-1, DR-6). A second
       stretch with blocks of four beats and thresholds of 1,000, 3,000 and 9,000 changes the estimated row 38 times in
       240 beats without gaps. Its symbols are the same with one bubble in eleven, with bursts of two in five, and with
       a bubble or read in each of the five slots after block ends in turn (DR-14)
   * - ``gaps``
     - 1,366
     - three or more bubbles or packets in a row, the rule for missing future pilots
   * - ``phase_offsets``
     - 887
     - 0, 30, -100 and 135 degrees onto the constellation from the first beat, with resets in mid-traffic and a
       transfer offered in the first cycle after each (DR-2, DR-8, DR-12)
   * - ``start_up``
     - 1,613
     - steady phases of 162, 179, -60, -162, 100 and -178 degrees onto the constellation from the first beat after
       reset, with and without an ``in_sof``. Sources that join mid-frame send 1 to 10 beats from another PRBS state
       before the first ``in_sof``, and gaps place that beat in each of the 15 positions of the lookahead of an earlier
       beat (slot 1 to 5, beat 1 to the slot). The first block of 32 beats after reset and after the first ``in_sof``,
       at 50 kHz, reads row 0 and a ``VARIANCE`` above 0 and below ``THRESHOLD1`` (DR-12). In four more resets with
       blocks of four beats, a block ends on beats from another PRBS state and reads row 3. Reads of ``VARIANCE``
       and ``ROW`` after the first ``in_sof`` beat u return that block's values in slot u + 11 and 0 from slot
       u + 12. In two of these resets the block ends on the beat just before u, so slot u + 10 still reads 0
   * - ``row_select``
     - 5,843
     - rows at 24 and 30 dB pilot SNR and 100 kHz and 3 MHz linewidth, read back by packet, follow linewidth (DR-3).
       Residual offsets of 10, -10 and 20 MHz at 300 kHz, each for one block of 512 beats, read row 1, the same row as
       the generator's twin run with the same noise and no offset (DR-13)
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
   * - ``block_shorten``
     - 289
     - ``BLOCK_LOG2`` writes that end blocks of the reset length at 13 to 46 beats, where the new value gives
       blocks of 1 to 8. No symbol beat falls in the six slots before a write, so the whole block runs under the
       old value. Four blocks at offsets of 150 to 400 MHz reach a mean square difference of 1.09 to 1.81 times
       2\ :sup:`25`, the limit that the datapath holds it to, and read a clamped ``VARIANCE``. One of them would
       read 0 if the mean wrapped at the limit instead. A fifth block, at 1 MHz linewidth, stays below the limit
       and reads 20,635

The 20,785 cycles take 1.4 s of simulation together in Verilator, and the bench check of the sign-off command takes
about 45 s with the build on four cores. In the project's own simulator ``block_shorten``, ``workload``,
``phase_offsets``, ``start_up`` and ``reset_traffic`` pass in 0.4 to 0.6 s each. ``tests/run_lanes.sh`` runs a
short case at 30 and 36 lanes (DR-4). A copy of a vector file with one expected bit flipped fails the bench in both
simulators.

Review cases after the freeze
-----------------------------

We ran the generator with the previous model (``8b65d8e``) and the bench on the frozen RTL (``1902acc``) with the
new vectors. The frozen RTL gives exactly the previous model's outputs on the new stimulus, so one column serves for
both.

.. list-table::
   :header-rows: 1
   :widths: 12 36 26 26

   * - Case
     - Claim
     - Previous model and frozen RTL
     - Current model
   * - DR-12
     - ``start_up`` lanes on the constellation
     - 752 lanes off in 33 beats, up to 43 degrees from the nearest point, from beat 0
     - none off
   * - DR-12
     - ``phase_offsets`` lanes on the constellation
     - 156 lanes off in 7 beats, from beat 0
     - none off
   * - DR-12
     - ``start_up`` first blocks, row 0
     - row 3 and ``VARIANCE`` 65,535 in 12 of 13, row 2 and 7,158 in one
     - row 0, 143 to 737
   * - DR-13
     - ``row_select`` offsets, row 1 as without offset
     - row 3, ``VARIANCE`` 28,169 to 65,535
     - row 1, 2,128 to 2,855 (2,385 to 2,791 without offset)
   * - DR-14
     - ``bubbles`` second stretch, equal with gaps
     - equal, 41 row changes
     - equal, 38 row changes

At 162 degrees the first beat after reset was 41 degrees off on the previous model. Every run fails on the frozen RTL
with the new vectors, because every run now checks the first beats after reset bit for bit. The bench's own
constellation check fails there too, on 156 lanes in ``phase_offsets`` and 752 in ``start_up``, and the comparison
without gaps passes.

The return of ``VARIANCE`` and the row to 0 at the first ``in_sof`` came with the fix. A copy of the current model
without it fails exactly the eight ``start_up`` claims on reads in slots u + 12 and u + 13, and the bench on the RTL
fails on the vectors of that copy (19 mismatches).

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
in control logic. One mutant survived every draw: the write clock of
one SRAM inverted. The macro then writes the same word half a cycle early, and since no read meets a write of the
same word within 14 cycles, no port can show it in a zero-delay simulation. Coverage missed one branch, the limit
of the mean square difference in ``cpe_variance``.

We added the clock check of the register file model and the ``block_shorten`` run for these two. On the RTL of
``3bc2e49`` (run ``verif_mutants``) the runs reach 100% of 466 lines and of 171 branches, and catch 30 of 30
mutants and 20 of 20 in control logic. The write clock mutant was drawn on one macro and failed its first run at
the first rising edge of ``rclk`` after the inverted ``wclk``. A copy of the project with ``wclk`` inverted in the
SRAM wrapper fails all twelve runs at 0.472 ns, in Verilator and in the project's own simulator. A copy in which
the mean wraps at 2\ :sup:`25` instead of holding fails ``block_shorten`` with 33 mismatches and passes the other
eleven runs. The gate-level check passes every run on the synthesized and the final netlist, where each macro's
two clock pins share one net.

Own checks on the layout
------------------------

``make own-checks`` runs, on the files that the sign-off configuration names:

* the GDS layer check (no shape on M8, M9, V7, V8 or V9; fails on a copy with one M8 box),
* the SLVT share (at most 28% of instances; fails on a netlist moved to SLVT),
* the floorplan check on the routed DEF (utilization over the L, nothing in the notch, pin sides and order, macro
  orientation and channels, chain lengths, no wire above M7; fails on a wire added in the notch),
* the scan flush, which shifts a random pattern through all 16 chains of the final netlist and checks each chain's
  length and inversion (fails on a netlist with one chain broken).

Revision 1 (ECO 1)
------------------

Release 1.1 adds the pilot slip monitor, with ``SLIP_LIMIT``, ``SLIP_COUNT`` and bit 5 of ``ERROR_FLAGS``. Release
1.0's model, generator and vectors stay as they are. The revision-1 changes to them are patches in ``eco/``, which
``make eco-source`` applies to a copy in ``build/eco1/src`` before it generates that copy's vectors. Both revisions
are tested.

Model and vectors
~~~~~~~~~~~~~~~~~

The model's own tests pass 19 of 19 at revision 1. Six of them cover the slip monitor: the split of a read and of a
limit write, no check on or before the first ``in_sof`` after reset, limits around a half turn, a clear of bit 5 in
the cycle of its raise, and a slip in the slots that a reset discards. The ID check expects revision 1, and the
status check probes ``0x007`` as its unknown address.

Where a run needs an increment of a given size, the generator steers the pilots. A steered beat has pilots chosen so
that the angle procedure gives the wanted angle, and its data lanes are QPSK points turned by the angle of the nearer
pilot. The 6-bit pilots reach only some angles, so every increment, and every limit set around one, is taken from
those that exist.

The generator also works out the replies of ``SLIP_COUNT``, ``SLIP_LIMIT`` and bit 5 from the slot rules of the
interface note, apart from the model. ``make eco-source`` fails where the two disagree, or where a labelled read
does not show what it was written to show.

Runs
~~~~

Revision 1 keeps the same twelve run names. The testbench reads its vectors from the folder that the define
``CASE_FOLDER`` names, and the revision-1 design file sets it to the patched copy's ``tests/cases``. Without the
define the bench reads ``tests/cases``, so release 1.0's runs are unchanged. Three runs gain slip cases.

.. list-table::
   :header-rows: 1
   :widths: 16 8 76

   * - Run
     - Cycles
     - What it adds at revision 1
   * - ``packets``
     - 1,553
     - ``ID`` reads ``0xC501_0124`` and ``SLIP_LIMIT`` its reset value. The run writes ``SLIP_LIMIT`` with bits set
       above its field, writes the read-only ``SLIP_COUNT``, and probes the unknown addresses ``0x007`` and ``0x00F``
       (ECO-m). After slips in slots u and u + 1, ``SLIP_COUNT`` is read in slots u + 7, u + 8 and u + 9, and bit 5
       in slots u + 7 and u + 8 (ECO-2). A write of 1 to bit 5 in slot u + 7 meets the raise, and clears in slots
       u + 6 and u + 8 fall on either side of it. Equal slips in slots t - 6 and t - 5 are placed around each of
       three limit writes in slot t, one that enables the check, one that disables it and one of ``0x1000``. Limits
       of 0, ``0x1000``, 2048, 2049 and ``0xFFFFF7FF`` meet d = -2048 on d1 and on d2, and 2047 meets a limit of
       2048 (ECO-3). Under a limit L, increments with \|d| = L and L - 1 on d1 and on d2, of both signs, are tried
       near 1300, 900, 600 and 1800 and at \|d| = 1. One beat with both increments over the limit counts once.
       Noisy beats run under a limit of 1, and eight slips are separated by bubbles and packets
   * - ``start_up``
     - 2,043
     - 300 beats with wrong pilots come before the first ``in_sof``, and 244 of them reach a quarter turn (the
       generator requires at least 150). The ``in_sof`` beat's own \|d1| is about 1500. ``SLIP_COUNT`` and bit 5 read
       0 throughout, also in slot u + 8 of the ``in_sof`` beat u, and read 1 and set after the first real slip (ECO-1)
   * - ``reset_traffic``
     - 1,263
     - a slip in slot j - k before a reset in cycle j, for k = 5, 6, 7, 8 and 10 with one-cycle resets and for k = 6
       with a two-cycle reset. ``SLIP_COUNT`` and ``ERROR_FLAGS`` are read in the first slot after the reset and again
       8 slots later, and read 0 both times (ECO-m)

The other nine runs keep their stimulus. Of their vectors only those of ``phase_wrap`` change, in 15 ``ERROR_FLAGS``
replies that show bit 5, raised by the large frequency offsets of that run. In the sign-off command's simulator the
22,019 cycles take 1.3 s together (run ``eco_function_tests``).

Planted faults
~~~~~~~~~~~~~~

We planted fifteen faults in the revision-1 RTL, one at a time, and ran the bench and the four-state test on each in
the project's own simulator. Every fault was caught. The faulty copies were made in a scratch folder and are not
kept in the repository.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Fault
     - Runs that fail
   * - limit compared with > instead of >=
     - ``packets``
   * - slip bit without reset
     - ``reset_traffic``, four-state test
   * - count one cycle late
     - ``start_up``, ``packets``
   * - count one cycle early
     - ``packets``
   * - flag raised one cycle late
     - ``packets``
   * - limit registered once more
     - ``packets``
   * - beats checked before the first ``in_sof``
     - ``gaps``, ``start_up``, ``sof_restarts``
   * - a limit of 0 does not turn the check off
     - ``packets``
   * - \|-2048| computed wrongly
     - ``packets``
   * - d2 ignored
     - ``packets``
   * - a clear of bit 5 wins over a raise
     - ``packets``
   * - limit field of 11 bits
     - ``packets``
   * - limit reset value ``0x200``
     - ``packets``
   * - revision 0 in ``ID``
     - ``packets``
   * - ``SLIP_COUNT`` decoded as an unknown address
     - ``start_up``, ``packets``, ``reset_traffic``

Four-state check and lane runs
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

At revision 1 the four-state test reads ``0x006`` and ``0x00E`` in its rotation and takes ``0x007`` as its unknown
address. It cannot predict slips from its random pilots, so ``SLIP_COUNT`` and bit 5 must read 0 until a checked beat
could be counted, and need only be known after that. It passed for seeds 1 to 6. The short runs at 30 and 36 lanes
also pass at revision 1.

Sign-off checks at revision 1
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``signoff/cpe_slice_eco1.toml`` runs the lock, design, bench, coverage and mutant checks on the patched copy. A second
run drew its mutants with another seed.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Check
     - ``eco_function_tests``
     - ``eco_function_tests_seed2``
   * - bench runs passed
     - 12 of 12
     - not run
   * - lines covered
     - 489 of 489
     - not run
   * - branches covered
     - 185 of 185
     - not run
   * - mutants caught
     - 30 of 30
     - 30 of 30
   * - mutants caught in control logic
     - 20 of 20
     - 20 of 20

``make ci-revision1`` runs the model tests, the four-state test, the lane runs and these sign-off checks at revision 1,
and ``make ci`` runs it beside release 1.0's steps. CI passed on a clean clone in 9 min 32 s with both revisions.

Known weaknesses
~~~~~~~~~~~~~~~~

* No short run reaches the upper bits of the 32-bit ``SLIP_COUNT``. A stuck-at mutant there could survive another
  draw, while an inverted bit fails at once.
* The four-state test checks no value of the slip bits once a checked beat could be counted.
* The pilot angles of steered beats come from the model's own angle procedure, so the generator's slot rules are
  independent of the model in timing and counting, but not in the angles.
* Gate-level simulation at revision 1 is not part of this work. It comes from the ECO's whole sign-off run.

Derivative L32
--------------

The derivative's model, generator, benches and vectors are revision 1's, run from the patched copy in
``build/l32/src`` at 32 lanes. The tests and where they run:

* the model's own tests and the generator's check (``gen_cases.py --check``, which regenerates every run, compares it
  with the file and confirms each run's claims) in CI
* a short run of the copy's bench (``packets``, which reads ``ID`` and carries data on every lane) in CI
* the four-state reset test in CI
* the lock, design, bench, coverage and mutant checks of ``signoff/cpe_slice_l32.toml`` in CI and in sign-off
* the scan flush of the copy's scan bench on the derivative's routed netlist, in sign-off (``make own-scan-flush
  RELEASE=1.4``)

``make ci-l32`` runs the CI steps above together with the patch check and its fault case, and ``make ci`` runs it
beside the other steps.

.. list-table::
   :header-rows: 1
   :widths: 26 34 40

   * - Check
     - Result at 32 lanes
     - Command
   * - model tests
     - 19 of 19, ``ID`` 0xC5010120
     - ``python3 build/l32/src/model/test_model.py``
   * - generator check
     - 14 of 14 runs current, every claim met
     - ``python3 build/l32/src/tests/gen_cases.py --check``
   * - short run
     - BENCH PASS, 1,621 cycles, 1.2 s
     - ``make l32-short-run``
   * - four-state reset test
     - BENCH PASS, 440 cycles, seeds 1 to 6 (CI runs seed 1)
     - ``bash build/l32/src/tests/four_state.sh SEED``
   * - bench runs
     - 12 of 12, ``bench_lanes`` 32, ``bench_symbols_per_cycle`` 32, latency 22 cycles
     - ``signoff run signoff/cpe_slice_l32.toml --only lock,design,bench,coverage,mutants`` (run ``l32_function``)
   * - coverage
     - 489 of 489 lines, 185 of 185 branches
     - the same run
   * - mutants
     - 30 of 30, and 20 of 20 in control logic
     - the same run
   * - patch check
     - 6 changes, 0 misses. The fault case (``SCAN_CHAINS`` set to 8) fails on that line.
     - ``make l32-patch-check l32-patch-check-fault``
   * - CI time
     - 4 min 49 s with the copy built, about 12 s more to build it
     - ``make ci-l32`` on four cores

With the lane count changed alone, the generator's check fails on the first restart case of ``start_up``, whose
wrong pilots then leave the row at 0. The patch moves that case's source state (specification, section Derivative
L32). The generator's own claims caught this.

The copy's scan flush was tried on a trial 32-lane synthesis without scan. It read the flow's settings and the LEF,
compiled the scan bench against the 384-bit ports and reported all 16 chains missing, as it must for that netlist.
On the routed netlist of release 1.4 (run l32-5, and again in run release-1.4) the flush passed: 16 chains of 440
or 441 flops, the 55 spare flops among them, every one shifted through. Sign-off's gate-level simulation of the same
netlist passed 24 of 24 items.

Derivative L32, revision 2
--------------------------

Revision 2 (release 1.5) clears ``SLIP_COUNT`` with bit 5 of ``ERROR_FLAGS``. Its model, generator, benches and
vectors are the derivative's, changed by ``derivative/eco2.patch`` and run from the copy in ``build/l32_eco2/src``.

Model and vectors
~~~~~~~~~~~~~~~~~

The model's own tests pass 20 of 20. The ``ID`` test expects revision 2 at every lane count, and a new test places
slips of beats t - 8, t - 7 and t - 6 around a clear in slot t. It reads 0, 1 and 0 in slot t + 1, 0, 1 and 1 in
slot t + 2, bit 5 clear, set and set, and then a count that a write of ``0xFFFFFFDF`` leaves alone.

The generator's slot rules now count ``SLIP_COUNT`` and bit 5 from the last clear of bit 5. Its check passes for all
fourteen runs. Against the derivative's vectors, ``packets`` changes in 3 ``ID`` replies and in 37 ``SLIP_COUNT``
replies that follow a clear, and ends with the new cases (2,177 cycles against 1,621). The lane runs change in their
one ``ID`` reply, and every other run is unchanged.

New cases
~~~~~~~~~

The cases come at the end of ``packets``, after every released part of it, so the released stimulus stays as it was.
``SLIP_LIMIT`` holds its reset value, and every slip is a steered beat with an increment near 1100. Each read carries its
case's name in its expectation. Every clear but the first of ``repeated``, which opens its windows, meets a count
that is not 0, because a clear at a count of 0 reads the same with or without the change.

.. list-table::
   :header-rows: 1
   :widths: 14 56 30

   * - Case
     - Stimulus (clear written in slot t)
     - Reads
   * - ``t-8``, ``t-7``, ``t-6``
     - two slips and eight steady beats, then a slip of beat t - 8, t - 7 or t - 6 and steady beats up to the clear
     - ``SLIP_COUNT`` in slot t + 2 reads 0, 1 and 1, and bit 5 in slot t + 3 is clear, set and set
   * - ``next-slot``
     - a slip, eight steady beats, the clear
     - ``SLIP_COUNT`` in slot t + 1 reads 0, and bit 5 is clear
   * - ``hundreds``
     - 400 slips, eight steady beats, the clear
     - 400 before the clear, 0 in slot t + 2
   * - ``repeated``
     - three clears, each followed by 3, 1 and 2 slips, then clears in slots t and t + 1 that meet slips of beats t - 7
       and t - 6
     - 3, 1 and 2 in their windows, then 1 in slot t + 2 with bit 5 set
   * - ``other-bits``
     - a clear, a slip and eight steady beats, then a slip of beat t - 7 and a write of ``0xFFFFFFDF`` in slot t
     - 2 in slots t + 1 and t + 2, bit 5 set

Wrong models
~~~~~~~~~~~~

Each case is seen to fail on a wrong model. ``make l32-eco2-wrong-models`` applies each of three committed faults
(``derivative/eco2_wrong_*.patch``) to a scratch copy of revision 2, writes ``packets`` with the generator of that
copy, and runs the bench of the revision-2 RTL on it. The right model's vectors pass, so every reply that the wrong
model expects otherwise is one mismatch. ``scripts/check_wrong_models.py`` holds the bench's mismatch count to the
number of replies that differ and traces each reply to its case. The target passes only when each model fails
exactly the cases below, and ``make l32-eco2-wrong-models-fault`` shows that the check fails when a model is said to
fail a case that it passes.

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - Wrong model
     - Bench
     - Cases that fail
   * - revision 1 (no clear of the count, ``ID`` revision 1)
     - 52 mismatches
     - all seven, and 40 released replies (3 ``ID``, 37 ``SLIP_COUNT``)
   * - restart on every write of ``ERROR_FLAGS``
     - 2 mismatches
     - ``other-bits`` alone
   * - drop the slip that meets the clear
     - 2 mismatches
     - ``t-7`` and ``repeated`` alone

The table is the output of ``make l32-eco2-wrong-models`` on the copy built from the committed patch. The bench shows
the mismatches in cycles 2130 and 2131 for the second model (the ``other-bits`` reads of slots 2108 and 2109) and in
cycles 1619 and 2110 for the third (the reads of ``t-7`` in slot 1597 and of ``repeated`` in slot 2088).

The last two models fail no released reply of ``packets``, so without the new cases the bench would pass them. The
generator's own checks also reject each wrong model, with 62, 4 and 4 problems from its slot rules and its labelled
reads.

We also planted five faults in the revision-2 RTL, one at a time in a scratch copy, and ran ``packets``. Each failed
on the cases of its kind. The faulty copies are not kept.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Fault in the RTL
     - Cases that fail
   * - the clear ignored
     - all, 49 mismatches
   * - the clear taken from every ``ERROR_FLAGS`` write
     - ``other-bits``
   * - the count loads 0 on a clear
     - ``t-7``, ``repeated``
   * - the count loads 0 on a clear without a slip and adds the slip to the old count otherwise
     - ``t-7``, ``repeated``
   * - the clear also resets the slip bit
     - ``t-6``, ``repeated``, and one released read of bit 5

The fourth and fifth faults are the clear on the reset side alone and the clear on a branch that also reaches
``r8_slip``, in the RTL's terms.

Checks and CI
~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 24 40 36

   * - Check
     - Result at revision 2
     - Command
   * - model tests
     - 20 of 20, ``ID`` 0xC5010220
     - ``python3 build/l32_eco2/src/model/test_model.py``
   * - generator check
     - 14 of 14 runs current, every claim met
     - ``python3 build/l32_eco2/src/tests/gen_cases.py --check``
   * - short run
     - BENCH PASS, ``packets``, 2,177 cycles
     - ``make l32-eco2-short-run``
   * - four-state reset test
     - BENCH PASS, seed 1
     - ``bash build/l32_eco2/src/tests/four_state.sh``
   * - bench runs
     - 12 of 12, ``bench_lanes`` 32, ``bench_symbols_per_cycle`` 32, latency 22 cycles
     - ``signoff run signoff/cpe_slice_l32_eco2.toml --only lock,design,bench,coverage,mutants``
   * - coverage
     - 491 of 491 lines, 186 of 186 branches
     - the same run
   * - mutants
     - 30 of 30, and 20 of 20 in control logic
     - the same run
   * - patch check
     - 44 changes, 0 misses. The fault case (revision 3 in ``cpe_packet``) fails on that line.
     - ``make l32-eco2-patch-check l32-eco2-patch-check-fault``
   * - wrong models
     - 3 of 3 fail exactly their cases, 7 of 7 cases fail on a wrong model
     - ``make l32-eco2-wrong-models l32-eco2-wrong-models-fault``

Two more draws of mutants (``--seed 2`` and ``--seed 3``) caught 30 of 30 and 29 of 30, with 20 of 20 in control
logic both times. The second draw put a mutant on the count's path through the clear (bit 8 stuck at 0), which only
the ``hundreds`` case reaches. The survivor of the third draw holds the clock multiplexer in functional mode, which no
functional run can show. It lies outside the change and is left as it is.

``make ci-l32-eco2`` runs the patch check and its fault case, the short run, the model tests, the generator's check,
the four-state test and the sign-off checks above. ``make ci-l32`` no longer runs the sign-off checks of revision 1,
which share all of their logic with revision 2 but the clear. On four cores the new target took 4 min 3 s with the
copy built, and building the copy takes about 12 s more. Run one after the other on four cores, the sign-off checks
of revision 2 took 4 min 39 s and those of revision 1 that ``ci-l32`` no longer runs 3 min 35 s, so CI grows by about
1.5 minutes on four cores. With every core the sign-off checks of revision 2 took 1 min 42 s. A whole CI run was not
timed.

Not run here: gate-level simulation, equivalence and the scan flush of revision 2, which need its layout, and the
lane runs at 30 and 36 lanes on the revision-2 RTL, since revision 2 exists only at 32 lanes. The four-state test
checks the new ``ID`` but not the clear, whose effect on a count of random slips it cannot predict.
