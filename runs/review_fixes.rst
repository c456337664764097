Review cases DR-12 to DR-14
===========================

A second review of the plan gave three cases after the RTL freeze. Each became a test that ran on the frozen RTL
(``1902acc``) before anything was changed. Two failed, and the fixes moved the RTL, the outline and the hold margin.
The layout was then rebuilt from the checkout and signed off again (run signoff-5).

The cases on the frozen design
------------------------------

The bench runs of the new vectors (commit ``757cd50``) fail on the frozen RTL in every run, because every run now
compares the first beats after reset. The frozen RTL gives exactly the outputs of the previous model (``8b65d8e``)
on the new stimulus, and the generator's claims on that model show the causes:

.. list-table::
   :header-rows: 1

   * - Case
     - Claim
     - Frozen design
     - After the fix
   * - DR-12
     - lanes on the constellation from the first beat after reset (``start_up``)
     - 752 lanes off in 33 beats, 41 degrees off at 0.45 turn on beat 0
     - none off
   * - DR-12
     - first block after reset and after the first ``in_sof`` reads row 0
     - row 3 and ``VARIANCE`` 65,535 in 12 of 13 reads
     - row 0, ``VARIANCE`` 143 to 737
   * - DR-13
     - a 10, -10 or 20 MHz residual offset at 300 kHz keeps row 1 (``row_select``)
     - row 3, ``VARIANCE`` 28,169 to 65,535
     - row 1, 2,128 to 2,855
   * - DR-14
     - 38 row changes leave the same symbols under every gap pattern (``bubbles``)
     - equal
     - equal

DR-14 held already: the variance and the smoother both take beats in slot order, and the row of a block end is in
use from the cycle in which the smoother reads it for the block-ending beat. DR-12 was fixed with a valid bit for
every window entry and the restart of the variance at the first ``in_sof``, DR-13 with the sum of increments over
the block and the slope term (commits ``a807c69``, ``cab14b3`` and ``3762bbb``).

Cost of the fix
---------------

The first version of the slope term limited the mean increment only at 2\ :sup:`22`, since a block that
``BLOCK_LOG2`` shortens in mid-block can hold more than 2\ :sup:`B` beats, and it synthesized to 48,684 cells. The
specification now limits it to 15 bits and a sign, which changes nothing for a block of at most 2\ :sup:`B` beats,
and the mean square difference is held to 25 bits. That gave 47,882 cells in a scratch synthesis, and sign-off
counts 48,036 at ``3762bbb`` against 45,837 at ``1902acc``.

The frozen outline would have started 54.69% full (floorplan check on run review-route-0, the fixes without their
last four flops, at 165.780 x 124.740 um), outside the 53% target by more than the check's point. The outline was
therefore fixed again at 53% from that netlist: 168.480 x 126.360 um. At ``3762bbb`` the check reads 53.21%. On the
new outline the same netlist gave +30.4 ps of setup and +7.6 ps of hold (run review-route-1, ``--only
slack,electrical``).

Hold margin
-----------

Signoff-4 left 2.7 ps of hold in scan shift at FF, on input ports, with the flow repairing hold to 5 ps on estimated
wires. Flat timing at a top reads hold inside a block a few ps worse than the block alone, so we raised
``HOLD_SLACK_MARGIN`` to 12 ps and measured it on the frozen RTL first (run hold-12, ``--only slack,electrical``):

.. list-table::
   :header-rows: 1

   * - Figure
     - signoff-4 (5 ps)
     - hold-12 (12 ps)
     - signoff-5 (12 ps, new RTL and outline)
   * - hold at FF, worst mode
     - +2.7 ps
     - +6.0 ps
     - +9.6 ps
   * - setup at SS
     - +37.9 ps
     - +23.7 ps
     - +27.9 ps
   * - hold buffers inserted
     - 1,985
     - 2,382
     - 3,591

The setup loss in hold-12 is on the CORDIC stage ``r3_x`` to ``r4_x`` of the angle unit, a path that no hold buffer
touches, so we read it as a different placement rather than the cost of the margin.

Signoff-5
---------

``make signoff SIGNOFF_FLAGS=--record`` at ``32449e8`` (RTL of ``3762bbb``) gave SIGNOFF PASS with 28
checks passed and the own checks passed::

   PASS  slack        36 of 36 items passed
   PASS  ir           2 of 2 items passed
   figures: synth_cells=48036 die_area_um2=21289 cell_area_um2=7963.9 power_mw=118.36 setup_slack_ns=0.027938 hold_slack_ns=0.009595
   SIGNOFF PASS cpe_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - signoff-4
     - signoff-5
   * - die
     - 165.780 x 124.740 um
     - 168.480 x 126.360 um
   * - cells at synthesis, placed
     - 45,837, 52,403
     - 48,036, 56,192
   * - setup at SS
     - +37.9 ps
     - +27.9 ps
   * - hold at FF (functional, shift)
     - +4.3 ps, +2.7 ps
     - +9.6 ps, +9.6 ps
   * - port registers from the mean arrival
     - 21.3 ps
     - 27.8 ps
   * - IR drop VDD, VSS
     - 2.70%, 1.32%
     - 2.64%, 1.50%
   * - power (workload, TT)
     - 117.5 mW
     - 118.4 mW
   * - lines, branches covered
     - 99.5%, 99.2%
     - 100%, 99.4%
   * - mutants caught, all and control
     - 29 of 30, 20 of 20
     - 29 of 30, 20 of 20

The branch that coverage misses is the limit of the mean square difference at 2\ :sup:`25` (``cpe_variance.sv``),
which only a block shortened in mid-block by a ``BLOCK_LOG2`` write, with large squares, can reach. The bench does
not reach it. Random stress runs against the model outside the repository limited the mean increment in 521 of
1,180 block ends and passed, but they are not kept, so this branch stays without a test. The surviving mutant is the
known one, an inverted SRAM write clock.

The placed trial of CI (``make place`` at the same commit) reads +40.8 ps at SS with ideal clocks, and the loop
paths +100.8 ps (unwrap), +227.0 and +267.6 ps (the two accumulators) and +143.8 ps (the increment sum).
