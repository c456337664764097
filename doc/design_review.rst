Design review
=============

The plan of the slice was reviewed before any design work by reviewers who had only the requirements and the plan. They worked
concrete cases through it and reported the faults below, each with the case that shows it. The plan was fixed before the RTL
was written, and no requirement was eased. The last column names the test or run that covers each fix.

A second review of the plan, after the RTL freeze, gave DR-12 to DR-14, and all three held for the plan. Each case was turned
into a test and run on the frozen design first. DR-12 and DR-13 failed there and were fixed in the specification, the model
and the RTL. The frozen design already met DR-14, which now has its own test.

.. list-table::
   :header-rows: 1
   :widths: 6 10 34 28 22

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - DR-1
     - serious
     - At 34 GBd a line near 31 GBd leaves about one slot in eleven empty. With slots B0, B1, bubble, B2, B3, B4, a lookahead
       counted in slots leaves B1 one beat short, so every bubble degrades the three beats before it (about 29% of beats).
     - The window, unwrap and variance advance on symbol beats only. The smoother runs in every slot for the due beat and
       takes its window position from the symbol beats seen in a five-slot lookahead. Up to two non-symbol slots in five
       change nothing.
     - Testbench runs with bubbles at one slot in eleven and in bursts of two in five, equal to the model and to the same
       symbols without gaps.
   * - DR-2
     - serious
     - A pilot (1+j)/sqrt(2) received as (20, 20) with no phase error. Swaps and negations alone give an angle of 1/8 turn, so
       the data point (20, -20) derotates to (0, -28), on a decision boundary.
     - The exact product with the conjugate of the known pilot, in the model and the RTL.
     - Testbench runs with zero and fixed phase offsets that check the derotated lanes against the constellation.
   * - DR-3
     - serious
     - At 8 dB pilot SNR the squared pilot increment holds 0.16 rad\ :sup:`2` of additive noise against
       6.5e-4 rad\ :sup:`2` of laser phase noise, so a row chosen from it follows SNR and not phase noise.
     - Two accumulators of squared pilot-phase differences at spacings 1 and 7. Their difference is six times the
       phase-noise variance and drives the row thresholds.
     - Testbench run at two pilot SNRs and two linewidths, in which the row read back follows linewidth only.
   * - DR-4
     - serious
     - LANES may be 30 to 36, but 36 lanes of 12 bits are 432 bits, more than the 414 bits of nine macros.
     - The two pilot lanes travel in flops beside the SRAMs, which hold (LANES - 2) x 12 bits, 408 at LANES = 36.
     - Trial synthesis at LANES = 30, 32 and 36, and short testbench runs at 30 and 36.
   * - DR-5
     - serious
     - The tap table's clock gate opens only on its write strobe. No packet arrives during reset, so the defaults never load,
       and a gate-level run from a random start smooths with random taps.
     - A gated register that has a reset has the reset in its gate enable.
     - Four-state simulation after reset, and the sign-off gate-level runs from random and all-ones starts (run
       signoff-2).
   * - DR-6
     - serious
     - With the phase path gated by its own slot's valid bit, a beat before a bubble interpolates toward a stale phase of the
       next beat.
     - Only the wide data path is gated by slot valid. Each beat's three boundary phases are computed in its own slot.
     - The DR-1 runs, with bubbles and packets at every lane position of the lookahead.
   * - DR-7
     - serious
     - The variance estimate, the PRBS, the last pilot phase and the sticky flags were not reset. From all ones the variance
       picks the top row for about 130 beats, and a random PRBS gives wrong pilots until ``in_sof``.
     - Every register that holds state from one beat to the next is reset.
     - Four-state simulation in which no control output is unknown after reset, and the gate-level runs from all ones
       (run signoff-2).
   * - DR-8
     - serious
     - ``rst_n`` falls in cycle j while a registered ``in_ready`` is still high, so a beat is accepted and then dropped with no
       reply.
     - ``in_ready`` is ``rst_n`` AND a ready register. The two pins sit together and the 161 ps path between them is timed.
     - Testbench run with reset asserted in mid-traffic with ``in_valid`` high and a transfer offered in the first cycle after
       reset ends. Port timing in sign-off.
   * - DR-9
     - serious
     - The zones left the north-west quarter near 16% full while the south half started near 72%, exactly where the bus bends.
       The area sum was also wrong (13,055 um\ :sup:`2`, not 13,600).
     - The phase logic is centred on lane LANES/2 over the whole west half, rotators spill west and not north, and every
       quarter starts within 10% of the mean density. The outline was recomputed.
     - Floorplan run record with the density of each quarter (trial placement) and the global-route congestion map
       (first routed layout).
   * - DR-10
     - moderate
     - The SRAM has a typical-only timing view, which sign-off derates by 10%, not 5%. Hold at FF needs about 58 ps at its
       inputs against about 37 ps of flop clock-to-output.
     - The budget states 10% on the SRAMs, SRAM figures are marked as estimates, and the macros are clocked about 25 ps early.
     - The constraints, and setup and hold in both modes at SS and FF in sign-off (run signoff-2).
   * - DR-11
     - moderate
     - An exponential variance average is a second loop, a four-operand add of about 28 bits (about 1,000 ps in RVT at SS).
     - Three loops are listed: the unwrap register and two block accumulators with two-operand adds, placed together, LVT
       allowed.
     - Placed timing report of the three loop paths at SS.
   * - DR-12
     - serious
     - Reset cleared the window, and the zeros were used as past pilots. With a steady carrier phase of 0.45 turn, the first
       beat after reset was derotated 41 degrees off in its worst lane. Pilots taken before the first ``in_sof``, compared
       with the wrong PRBS values, polluted the window and the variance sums in the same way.
     - A valid bit for every window entry, cleared by reset and by the first ``in_sof`` after it. Invalid entries take the
       oldest valid phase, only beats with four valid predecessors enter the variance sums, and that ``in_sof`` restarts the
       block.
     - Run ``start_up``, and the constellation check from the first beat after every reset in every run.
   * - DR-13
     - serious
     - The difference at spacings 7 and 1 cancels white angle noise but not a steady phase slope, which adds 48 times its
       square. A 10 MHz residual offset at 200 kHz linewidth raised ``VARIANCE`` from 1,775 to 28,573 and chose row 3
       instead of row 1.
     - The sum of increments over the block gives the mean slope, and 48 times its square is taken off before the
       thresholds.
     - Run ``row_select``, with residual offsets at low linewidth and two SNRs.
   * - DR-14
     - moderate
     - With the new row applied a fixed number of cycles after the block end while the smoother works five slots behind,
       bubbles in the lookahead would change which beats use the new row.
     - The variance and the smoother take beats in slot order, and the row of a block end is in use from the cycle in
       which the smoother reads it for the block-ending beat, so the change falls between the same two beats.
     - Run ``bubbles``, with short blocks, frequent row changes and gaps after block ends.

Review of ECO 1
---------------

The plan of ECO 1 (the pilot slip monitor of release 1.1) was reviewed once, by reading, against the released
interface note and specification, before the change was made. Each finding below was checked against the plan, and
the plan was fixed. No requirement was eased. The runs named in the last column are those of revision 1.

.. list-table::
   :header-rows: 1
   :widths: 6 10 34 28 22

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - ECO-1
     - serious
     - After a reset the source sends 200 symbol beats before its first ``in_sof``. With a beat checked as soon as
       ``W[1]`` is valid, beats 2 to 200 are checked against pilots from the PRBS reset state. About three in four of
       their increments reach a quarter turn, so ``SLIP_COUNT`` reads about 150 and bit 5 is set with no slip at all.
     - Only beats after the first ``in_sof`` beat after a reset are checked, neither that beat nor any before it.
     - Run ``start_up``, with a long start before the first ``in_sof``, and count and flag at 0 until a real slip.
   * - ECO-2
     - serious
     - A slip in slot 115 and a read in slot 120. Under the rule that a counter read in slot t counts the slots before
       t the read returns 1, yet the increments of slot 115 exist only in cycle 122. The plan left the compare stage
       open, so every split was undefined by a cycle.
     - The compare stage is fixed at the R7 increment registers, and the splits of the count, the flag and a limit
       write follow from it (interface note, Timing of configuration).
     - Run ``packets``, with reads and limit writes at each split, equal to the model in every cycle.
   * - ECO-3
     - serious
     - A write of ``0x1000`` meant to stop the count leaves [11:0] at 0, and a limit of 0 counted every beat.
     - A limit of 0 turns the check off, and ``|d|`` is an unsigned value up to 2048.
     - Run ``packets``, with limits of 0, 2048 and 2049 and a write of ``0x1000`` against d = -2048, and a limit of 1
       against increments of +-1. The model's own tests also hold a limit of 1 against d = -2048.
   * - ECO-4
     - serious
     - A whole resynthesis renames the unnamed cells, and the routed netlist differs from synthesis by scan, repair and
       the clock tree. A difference by name then lists thousands of cells and cannot be replayed, and with only the
       pins and outline frozen nothing shows that the rest is unchanged.
     - A patch of the routed netlist anchored at registers, with the monitor and the changed cones synthesized alone.
       The logic outside the patch is frozen, and the ECO's goals come from the patch.
     - The ECO sign-off run, with its frozen check keeping the logic outside the patch, and the ECO figures against
       their goals.
   * - ECO-5
     - serious
     - Put on their nearest chains, the 45 new flops that the plan counted make chains of 469 and 514, while our chain
       check holds all lengths within one. A new hop onto another clock leaf can also miss shift hold, which had
       +9.6 ps at worst in release 1.0.
     - New flops are stitched on their own clock leaf, chain ends move between neighbouring chains to keep the
       balance, and shift hold is timed before the goals are set.
     - Our chain check and scan flush on the ECO layout, and shift-mode hold at FF in the ECO sign-off.
   * - ECO-m
     - minor
     - The release 1.0 tests use ``0x006`` and ``0x00E`` as unknown addresses and expect revision 0 in ``ID``. A slip
       bit without reset would raise the count from a slot that the reset discards.
     - The revision-1 tests probe unknown addresses at ``0x007`` and ``0x00F`` and expect revision 1, and the slip
       bit is reset.
     - Run ``packets`` (probes at ``0x007`` and ``0x00F``) and run ``reset_traffic`` (a reset in mid-traffic with a
       slip in the discarded slots).

Review of recovery 1
--------------------

The plan of release 1.2 (a second layout of revision 1 that removes the causes of release 1.1's hold buffers and
slow clock tree) was reviewed by reading, against release 1.1's census and the integration notes, before the layout
was changed. Each finding below was checked against the plan, and the plan was fixed. No target was eased.

.. list-table::
   :header-rows: 1
   :widths: 6 10 34 28 22

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - REC-1
     - serious
     - The chip clocks its equalizer and demapper registers at the block's insertion delay (329.4, 233.5 and 179.4 ps
       in release 1.1). A tree of 250 ps at SS is near 136 ps at FF, so a chip balanced for release 1.1 captures
       demapper data about 43 ps after the new mean, against +35.7 ps of output hold.
     - The insertion delay at each corner is a hand-off figure. It is published with its change from release 1.1 in
       the integration notes and the timing models, and the port paths are reported with the chip's registers at
       release 1.1's mean arrivals.
     - The integration notes, release 1.2, and ``make port-arrivals RELEASE=1.2`` at SS and FF (run release-1.2).
   * - REC-2
     - serious
     - Clocking only the input registers early moves hold from the ports onto the one-cell R1 to R2 copies (368 data
       bits and 64 reply bits) and onto ``rst_q`` to ``in_ready``, so a few hundred buffers come back.
     - R1, R2 and the ``in_ready`` path share the early branch, so that the offset falls on the paths into the delay
       line, with the offset derived from the SS and FF arrivals against sign-off's 47 ps window and the skew target.
     - Hold by class at FF on the routed layouts rec1-1 to rec1-6, with R1 to R2 and R2 onward named. The
       early branch was built and measured, and release 1.2 has none (record of release 1.2, Early branch).
   * - REC-3
     - serious
     - Hold repaired to 5 ps left +2.7 ps at sign-off (run signoff-4), below the +7.9 ps floor. The 12 ps margin
       exists for the loss to extraction and for the chip's flat timing.
     - The 12 ps repair margin stays and is not a candidate for savings.
     - Hold at FF against the floor in the sign-off of release 1.2, both modes.
   * - REC-4
     - serious
     - Feeding the SRAM clock buffers from an earlier net adds lead that doubles at SS, where the typical-only view's
       read data are fixed. The taps of run route-2 cost 247 buffers, and SRAM read hold at SS was +51.8 ps.
     - The 50 ps lead rule stays, SRAM read hold at SS is a margin, and the buffers' input slew is met by a sized
       buffer at the chosen tap.
     - SRAM read hold at SS and the slew at every clock pin at TT in the census of release 1.2.
   * - REC-5
     - serious
     - Run route-skew bounded skew at 30 ps and cut the hold buffers of the tree step from 2,799 to 1,737, but repair
       after global routing added 543 setup and 589 hold buffers and the area stayed at 8,599 um2. Judged after the
       tree, it looked 1,000 buffers better.
     - Candidates are judged after global routing and its repair, setup and hold buffers counted together, and
       confirmed on the routed, extracted layout. Route-skew enters the census.
     - The census of release 1.1 and the record of release 1.2, with buffers counted by stage.
   * - REC-m
     - minor
     - Editing the flow's settings or the shared hooks in place changes files that release 1.0's flow hashes, so its
       views and release 1.1's frozen table stop rebuilding. An M7 strap change alters the abstract. The area target
       did not follow from the buffer target, an RVT tree is unlikely to reach 250 ps, the 47 ps window is sign-off's
       own clock check, and a late-to-early scan order leaves ``scan_out`` hold at early chain ends.
     - Release 1.2's settings and hooks stand in files of their own, grid changes stay on M6 and below, the area
       target is 7,780 um2 from the buffer arithmetic, LVT clock cells are allowed with insertion of at most 260 ps,
       the window is named as sign-off's, and the scan order counts ``scan_out`` hold.
     - The rebuilt checks of releases 1.0 and 1.1, the abstract check on release 1.2, the goals of
       ``signoff/cpe_slice_rec1.toml`` and the scan order report.

Review of speed grade 2
-----------------------

The plan of release 1.3 (revision 1 closed at 1.1875 GHz, 842 ps, with the function, pins, outline and abstract of
release 1.2) was reviewed by reading, against release 1.2's figures, before any layout of the grade was made. Each
finding below was checked against the plan, and the plan was fixed. No target was eased.

.. list-table::
   :header-rows: 1
   :widths: 6 10 34 28 22

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - GR-1
     - serious
     - Current rises with the clock by 941/842, and each SRAM's analysis power by 3.4/3.0, so release 1.2's VDD drop of
       2.64% (worst at the SRAMs) becomes about 2.96%, which leaves the chip's grid almost nothing of the 3%.
     - The grade keeps release 1.2's drop (VDD 2.64%, VSS 1.50%) at its own power, with the grid strengthened on M6
       and below where the drop peaks, and the tracks that this takes from the buses counted.
     - The drop map of the census of release 1.2 at 842 ps, the grid candidates in the record of runs g2-1 to g2-9,
       the ``ir_drop_pct`` goal of ``signoff/cpe_slice_grade2.toml`` and ``make own-grade RELEASE=1.3`` for VSS.
   * - GR-2
     - serious
     - Port budgets as shares of the period (337 and 380 ps) relax the specification's 376 and 424 ps, which the data
       ports do not need. Only ``rst_n`` to ``in_ready`` fails at 842 ps: 842 - 376 - 376 - 28 = 62 ps against
       about 80 ps.
     - The inputs keep 376 ps and the demapper outputs 424 ps. Only the ``in_ready`` output delay moves to 40% of the
       period, 337 ps, which leaves the port-to-port path 101 ps. The released constraints stay byte for byte.
     - Sign-off's sdc and slack checks of ``cpe_slice_grade2`` and the difference of the two constraint sets as the
       timer writes them (``make grade2-sdc-difference``, in the record of release 1.3).
   * - GR-3
     - serious
     - An insertion target of 260 ps at SS is about 159 ps at FF, 16 ps later than release 1.2, and a chip balanced
       for release 1.2 would then see input hold at FF fall from +16.9 to +0.6 ps, under the +7.9 ps floor.
     - The insertion delay stays a hand-off figure: it is published at SS, TT and FF with its change from release
       1.2, and the port paths are timed with the chip's registers at release 1.2's mean arrivals at SS and FF.
     - The integration notes, release 1.3, and ``make port-arrivals RELEASE=1.3``.
   * - GR-4
     - moderate
     - The outline is fixed, so 53% ± 1 allows about 7,360 um2 of synthesized cells against 7,290 um2 for revision 1,
       and a synthesis at 842 ps that grows by the 400 um2 of the area ceiling starts near 56%.
     - The starting utilization of 53% ± 1 is a target of the grade. Speed comes first from threshold-voltage swaps,
       placement and buffering, and only then from upsizing.
     - The floorplan check on the grade's synthesized netlist (``make own-layout RELEASE=1.3``) and the synthesis
       table in the record of runs g2-1 to g2-9.

Derivative L32 (release 1.4)
----------------------------

The plan of release 1.4 (revision 1 at 32 lanes with eight SRAMs, its own outline and abstract, and spare cells) was
reviewed by reading, against the released benches, case generator, flow scripts and run records, before its sources
were made. Each finding below was checked against the plan, and the plan was fixed. No target was eased.

.. list-table::
   :header-rows: 1
   :widths: 6 10 34 28 22

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - L32-1
     - serious
     - A copy that changes only the ``LANES`` defaults of the top module and the testbench feeds the 32-lane bench
       the 36-lane cases, since the generator builds all twelve runs at 36 lanes, so every run fails, and with it
       the gate simulation, coverage, mutants and the power workload. The four-state reset bench and the scan bench
       fix 36 lanes of their own.
     - ``derivative/l32.patch`` sets ``LANES`` to 32 in the top module and the three benches and gives the
       generator's twelve runs 32 lanes, in a copy of revision 1 whose cases stay in its own folder. The generator's
       own claims then failed on one restart case, whose hand-picked source state depends on the lane count, so
       the patch also moves that state from 1008 to 1012. The released files stay locked.
     - ``make l32-patch-check`` and its fault case, ``make ci-l32`` (the copy's model tests, generator check,
       32-lane short run and four-state test), sign-off's bench, coverage and mutant checks of ``cpe_slice_l32``
       (verification plan, Derivative L32) and the scan flush of the derivative's routed netlist.
   * - L32-2
     - serious
     - A spare flop with its clock tied low is an unclocked register that stops the flow's placement check and
       fails sign-off's ``constrained`` check. As a ``DFFHQN`` it becomes a scan flop on a chain that never shifts,
       and as an ``SDFH`` outside the chains both chain checks report it.
     - The spare flop is an ``SDFHx1`` with D tied low, its clock on the free-running clock net, so the tree builder
       gives it its nearest leaf, and its scan enable on ``scan_en``. The groups are inserted after the scan swap and
       before global placement, so the chain stitch takes each spare flop into its neighbours' chain, and their
       area is a term of the outline.
     - ``make own-spares RELEASE=1.4`` (clock, scan enable and chain of every spare flop) and its fault case, the
       chain figures of ``make own-layout RELEASE=1.4``, the scan flush, and sign-off's ``constrained`` and
       ``clocks`` checks of ``cpe_slice_l32``.
   * - L32-3
     - moderate
     - Spare cells inserted in the layout have no counterpart in the synthesized netlist or the RTL, so ``equiv``
       and ``rtl`` might refuse the spare registers. Every spare gate has tied inputs, so ``structure`` reports
       constant outputs, and spares put into synthesis are removed unless kept.
     - Every spare cell is named under ``spare_``. The gates' outputs are open, and ``structure`` finds no constant
       output on a net without loads, so the ``[[allow]]`` entry planned on the prefix matched nothing and failed
       the check (run l32-3); it was removed. ``equiv`` and ``rtl`` were tried on the floorplan with two groups (``make
       l32-spare-trial``): both passed, ``equiv`` with 6 of 6 items and ``rtl`` with 7 of 7, so the groups stay
       inserted by the layout and are not kept through synthesis.
     - The trial, and sign-off's ``structure``, ``equiv`` and ``rtl`` checks of ``cpe_slice_l32``.
   * - L32-4
     - moderate
     - The area ceiling of 7,300 um2 lies under the plan's own projection, because release 1.2 grew by 1.056 from
       synthesis to routing, so 6,900 um2 of synthesized cells become about 7,290 um2 before the spare groups.
     - The ceiling was derived at the first synthesis, before the first layout, as 1.06 times the synthesized area
       with scan flops counted plus the spare groups: 1.06 x 6,764.3 + 55 x 1.210 = 7,237 um2.
     - The ``cell_area_um2`` goal of ``signoff/cpe_slice_l32.toml``.
   * - L32-m
     - minor
     - The outline was planned as a goal of the configuration while the flow's settings fix the released outline,
       and "within 15 um" named no measure.
     - ``flow/l32/outline.tcl`` computes the outline from the derivative's netlist and spare groups, and the
       outline is a ``die_area_um2`` goal until it joins the locked limits. Reach is the Manhattan distance from a
       cell's centre to a group's centre, at most 15 um, with 55 groups on this outline.
     - The ``die_area_um2`` goal, the reach figure of ``make own-spares RELEASE=1.4`` and the floorplan check.

ECO 2 (release 1.5)
-------------------

The plan of release 1.5 (revision 2 of derivative L32, made in the metal layers alone with release 1.4's spare cells)
was reviewed by reading, against the released interface note, specification, ECO 1 and derivative patches, case
generator, release 1.4's spare-cell list and run records, before its sources were made. Each finding below was
checked against the plan, and the plan was fixed. No target was eased.

.. list-table::
   :header-rows: 1
   :widths: 8 10 32 30 20

   * - ID
     - Severity
     - Failing case
     - Fix or reason
     - Covered by
   * - ECO2-1
     - serious
     - Count at 57, a slip of beat ``t - 7`` and a clear written in slot ``t``: the count must read 1 with bit 5 set.
       Synthesis merges the counter's reset with its enable on shared nets, so a clear on the reset side alone reads
       58, a clear on both sides reads 0, and a clear that also gates the slip bit loses beat ``t - 6``. A per-bit
       gate needs more two-input gates than the spare groups in reach hold.
     - The mapping was worked out on release 1.4's netlist and written into the specification before the edit
       script: the clear is folded into run on the shared nets, so bits 1 to 31 go to 0 on the hold and the load
       side, and bit 0 loads the slip bit of the same cycle. Five gates of spare group 4 suffice. New cases put slips
       at beats ``t - 8``, ``t - 7`` and ``t - 6`` around a clear.
     - The cases at the end of ``packets`` and ``make l32-eco2-wrong-models``; sign-off's ``equiv`` (layout against
       revision 2's synthesis) and ``rtl`` of ``cpe_slice_l32_eco2``, run eco2-whole-1.
   * - ECO2-2
     - serious
     - The generator's own slot rules count every slip since reset, and ``packets`` writes bit 5 before later reads of
       ``SLIP_COUNT``. The model's ``ID`` test and the generator's claimed reads expect revision 1, so at revision 2
       the source step fails and nothing after it runs.
     - ``derivative/eco2.patch`` changes the generator's slot rules for ``SLIP_COUNT`` and bit 5, its ``ID``
       constant, the model and its ``ID`` test, and ``scripts/check_derivative_patch.py --allowed eco2`` allows
       those lines.
     - ``make l32-eco2-source`` (the generator's own checks), the model tests and ``make l32-eco2-patch-check`` with
       its fault case, in CI.
   * - ECO2-3
     - serious
     - The ``ID`` edit moves a term from ``r2_data[40]`` to ``r2_data[41]``, whose cones carry the tap table's read. A
       spare NAND2x1 adds about 60 ps at SS before its wire, so a term added at the multiplexer output would eat most
       of the endpoint's slack with no new cell to mend it.
     - Every endpoint behind an edit was timed on release 1.4 before the script, and each edit was budgeted against
       its own endpoint. The term leaves bit 40 by a pin moved to its neighbour's net and enters bit 9 on the AND3 of
       three register read terms, an early branch, not at the tap table's read.
     - The budget table of the specification; ``make eco-endpoints RELEASE=1.5`` and its fault case; sign-off's
       ``slack`` of ``cpe_slice_l32_eco2``.
   * - ECO2-m
     - minor
     - A clear at count 0 and a clear across a reset read the same with or without the change. Release 1.4 recorded
       no hash of its routed database. CI took 20.5 minutes beside the release run.
     - Each new case was seen to fail on one wrong model (revision 1's, one that clears on every write, or one that
       drops the slip that meets the clear). The start DEF's hash is committed in ``flow/l32_eco2/start.sha256``, and
       the ECO stage stops when its start differs. CI runs the bench, coverage and mutants of revision 2 only.
     - ``make l32-eco2-wrong-models``; the start check of ``make l32-eco2``; the CI time in the README.
