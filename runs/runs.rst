Runs
====

One row for each layout run that decided something. Slack is at SS (0.63 V, 100 C) with the 941 ps clock, 28 ps of
setup uncertainty and 5% derates, and hold at FF. Until the clock tree exists, clocks are ideal and wires are
estimated from placement, so every figure here is an estimate. Routed runs give sign-off's slack on extracted
parasitics, over both modes. Overflow is that of the first global route, and DRC the router's violation count. SRAM
paths rest on the macro's typical view.

.. list-table::
   :header-rows: 1

   * - Run
     - RTL commit
     - LANES
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold WNS (ps)
     - Overflow
     - DRC
     - Area (um2)
     - Record
   * - synthesis trial
     - ``cfa150b``
     - 30, 32, 36
     - synthesis
     - +2, +2, +15 (estimate)
     - 0
     - not timed
     - n/a
     - n/a
     - 6,470, 6,668, 7,141 (as synthesis reports it)
     - synthesis_trial
   * - place-32
     - ``cfa150b``
     - 32
     - detailed placement
     - +40.4
     - 0
     - -467 (no repair)
     - not routed
     - not routed
     - not recorded
     - trial_placement
   * - place-36
     - ``1902acc``
     - 36
     - detailed placement
     - +50.1
     - 0
     - -6.4 (no repair)
     - not routed
     - not routed
     - 8,189 (cells, taps and SRAMs)
     - trial_placement
   * - route-1
     - ``1902acc``
     - 36
     - GDS
     - +26.3
     - 0
     - +6.6
     - 4 tracks on 4 edges
     - 0
     - not kept
     - route_first
   * - route-bend
     - ``1902acc``
     - 36
     - GDS
     - +24.3
     - 0
     - -29.1 (scan shift, SS)
     - 0
     - 0
     - 8,538 (cells, taps and SRAMs)
     - route_first
   * - route-2
     - ``1902acc``
     - 36
     - GDS
     - +30.9
     - 0
     - +6.0
     - 0
     - 0
     - 8,598 (cells, taps and SRAMs)
     - route_first
   * - route-3
     - ``1902acc``
     - 36
     - GDS
     - +25.7
     - 0
     - +6.8
     - 3 tracks on 3 edges
     - 0
     - 8,548 (cells, taps and SRAMs)
     - route_first
   * - route-skew
     - ``1902acc``
     - 36
     - GDS
     - +2.9 (flow estimate)
     - 0
     - +5.1 (flow estimate)
     - 2 tracks on 2 edges
     - 0
     - 8,599 (cells, taps and SRAMs)
     - route_first
   * - signoff-1
     - ``1902acc``
     - 36
     - full sign-off on route-3
     - +25.7
     - 0
     - +6.8
     - 3 tracks on 3 edges (first global route)
     - 0 (DRC and router)
     - 7,556 (cells, sign-off's count)
     - signoff_first
   * - signoff-2
     - ``1902acc``
     - 36
     - full sign-off, outline frozen
     - +25.7
     - 0
     - +6.8
     - not recorded
     - 0 (DRC and router)
     - 7,556 (cells, sign-off's count)
     - signoff_first
   * - signoff-3
     - ``1902acc``
     - 36
     - full sign-off by make signoff, macro grid straps
     - +38.1
     - 0
     - +0.7
     - 1 track on 1 edge (free tracks remain)
     - 0 (DRC and router)
     - 7,575 (cells, sign-off's count)
     - signoff_first
   * - signoff-4
     - ``1902acc``
     - 36
     - SIGNOFF PASS by make signoff, no vertical macro halo in the grid
     - +37.9
     - 0
     - +2.7
     - 0 (first global route)
     - 0 (DRC and router)
     - 7,562 (cells, sign-off's count)
     - signoff_first
   * - hold-12
     - ``1902acc``
     - 36
     - slack and electrical on a layout with hold repaired to 12 ps
     - +23.7
     - 0
     - +6.0
     - not recorded
     - not checked
     - not recorded
     - review_fixes
   * - review-route-0
     - ``3762bbb`` less four flops
     - 36
     - GDS on the frozen outline
     - +13.0 (flow estimate)
     - 0
     - +3.0 (flow estimate)
     - not recorded
     - 0 (router)
     - starting utilization 54.69%
     - review_fixes
   * - review-route-1
     - ``3762bbb`` less four flops
     - 36
     - GDS on the outline fixed again; slack and electrical
     - +30.4
     - 0
     - +7.6
     - not recorded
     - 0 (router)
     - not recorded
     - review_fixes
   * - signoff-5
     - ``3762bbb``
     - 36
     - SIGNOFF PASS by make signoff, outline fixed again, hold repaired to 12 ps
     - +27.9
     - 0
     - +9.6
     - 0 (first global route)
     - 0 (DRC and router)
     - 7,964 (cells, sign-off's count)
     - review_fixes
   * - signoff-6
     - ``3762bbb``
     - 36
     - SIGNOFF PASS by a whole sign-off run on the layout rebuilt on a new machine, with the bench of ``30d8f47``
     - +27.9
     - 0
     - +9.6
     - 0 (first global route)
     - 0 (DRC and router)
     - 7,964 (cells, sign-off's count)
     - closure
   * - ir-edges
     - ``3762bbb``
     - 36
     - power and IR drop only, the straps fed at the block's edges alone (FAIL, for the integration notes)
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - release_1_0
   * - release-1.0
     - ``3762bbb``
     - 36
     - SIGNOFF PASS by make signoff on a clean clone at ``2adad1a`` with the views, and the release bars
     - +27.9
     - 0
     - +9.6
     - 0 (first global route)
     - 0 (DRC and router)
     - 7,964 (cells, sign-off's count)
     - release_1_0, closure
   * - eco1-1
     - ``3762bbb`` with ``eco/rtl.patch``
     - 36
     - ECO on release 1.0's routed layout, nearest leaf for each new flop, repair before routing only: slack and electrical checks
     - +5.9
     - 0
     - +9.5
     - n/a (incremental route)
     - 0 (router)
     - not read
     - eco1
   * - eco1-2
     - ``3762bbb`` with ``eco/rtl.patch``
     - 36
     - ECO on release 1.0's routed layout, three new flops to a leaf at most, routed repair: frozen, placement, grid, routing, slack, clocks, electrical pass
     - +18.0
     - 0
     - +9.4
     - n/a (incremental route)
     - 0 (router)
     - 8,031 (cells, sign-off's count)
     - eco1
   * - eco1-3
     - ``3762bbb`` with ``eco/rtl.patch``
     - 36
     - ECO on release 1.0's routed layout, one new flop to a leaf: slack check (stopped before the clock checks ended)
     - +20.8
     - 0
     - +9.3
     - n/a (incremental route)
     - 0 (router)
     - not read
     - eco1
   * - eco1-4
     - ``3762bbb`` with ``eco/rtl.patch``
     - 36
     - ECO on release 1.0's routed layout, two to a leaf, no leaf under 60 ps of launch slack: slack check (stopped likewise)
     - +19.9
     - 0
     - +9.2
     - n/a (incremental route)
     - 0 (router)
     - not read
     - eco1
   * - eco1-5
     - ``3762bbb`` with ``eco/rtl.patch``
     - 36
     - ECO on release 1.0's routed layout, eco1-4 with a 30 ps setup margin in the routed repair: slack check
     - +20.2
     - 0
     - +9.1
     - n/a (incremental route)
     - 0 (router)
     - not read
     - eco1
   * - eco1-6
     - ``3762bbb`` with ``eco/rtl.patch``
     - 36
     - ECO on release 1.0's routed layout, eco1-4 with release 1.0 cells locked through repair: frozen and slack pass, no cell moved
     - +20.2
     - 0
     - +7.9
     - n/a (incremental route)
     - 0 (router)
     - not read
     - eco1
   * - release-1.1
     - ``3762bbb`` with ``eco/rtl.patch``
     - 36
     - SIGNOFF PASS of both configurations by make signoff on a clean clone at ``529ae6b`` with the views; the ECO's
       release bars
     - +20.2
     - 0
     - +7.9
     - n/a (incremental route)
     - 0 (DRC and router)
     - 8,032 (cells, sign-off's count)
     - release_1_1
   * - rec1-1
     - ``3762bbb`` with ``eco/rtl.patch``
     - 36
     - release 1.2 layout, global route and detailed route: new LVT tree, early branch of R1, R2 and ``rst_q`` (20 ps at SS), hold repaired after the tree and after global routing
     - +3.2 (estimate)
     - 0
     - +12.3 (estimate)
     - not kept
     - 0 (router)
     - not read
     - rec1
   * - rec1-2
     - ``3762bbb`` with ``eco/rtl.patch``
     - 36
     - release 1.2 layout, global route and detailed route: rec1-1 with hold repaired once, after global routing, and clock nets on M5 and M6
     - +3.1 (estimate)
     - 0
     - +12.0 (estimate)
     - 1 track on 1 edge
     - 0 (router)
     - not read
     - rec1
   * - rec1-3
     - ``3762bbb`` with ``eco/rtl.patch``
     - 36
     - release 1.2 layout, global route and detailed route: rec1-2 with ``rst_q`` off the branch and HB3 and HB4 hold cells; slack, electrical and clocks of sign-off in part (setup +34.6, hold +10.3)
     - +3.0 (estimate)
     - 0
     - +12.2 (estimate)
     - not kept
     - 0 (router)
     - not read
     - rec1
   * - rec1-4
     - ``3762bbb`` with ``eco/rtl.patch``
     - 36
     - release 1.2 layout, global route and detailed route: no early branch, buffers barred in hold repair
     - +12.9 (estimate)
     - 0
     - +4.3 (estimate)
     - not kept
     - 0 (router)
     - not read
     - rec1
   * - rec1-5
     - ``3762bbb`` with ``eco/rtl.patch``
     - 36
     - release 1.2 layout, global route and detailed route: rec1-4 with the scan chains stitched again along the tree
     - +14.0 (estimate)
     - 0
     - +2.6 (estimate)
     - 0
     - 0 (router)
     - not read
     - rec1
   * - rec1-6
     - ``3762bbb`` with ``eco/rtl.patch``
     - 36
     - release 1.2 layout, global route and detailed route: rec1-5 with an early branch of R1, R2 and the SRAM write registers (25 ps at SS)
     - +14.9 (estimate)
     - 0
     - +1.9 (estimate)
     - 0
     - 0 (router)
     - not read
     - rec1
   * - rec1-8
     - ``3762bbb`` with ``eco/rtl.patch``
     - 36
     - release 1.2 layout, global route and detailed route: rec1-5 without the tree option that builds register latencies as skew
     - +13.7 (estimate)
     - 0
     - +2.7 (estimate)
     - 0
     - 0 (router)
     - not read
     - rec1
   * - release-1.2
     - ``3762bbb`` with ``eco/rtl.patch``
     - 36
     - SIGNOFF PASS of the three configurations by make signoff on a clean clone at ``d0d165f`` with the views;
       release 1.2's release bars
     - +29.2
     - 0
     - +12.5
     - 0
     - 0 (DRC and router)
     - 7,698 (cells, sign-off's count)
     - release_1_2
   * - census-1.2-grade2
     - ``3762bbb`` with ``eco/rtl.patch``
     - 36
     - release 1.2's routed layout timed at 842 ps with the grade's SDC and sign-off parasitics; drop at the grade's power (partial sign-off run, power and ir)
     - -70.2
     - -22,331
     - +12.5
     - 0
     - not read
     - not read
     - census_1_2_grade2
   * - g2-1
     - ``3762bbb`` with ``eco/rtl.patch``
     - 36
     - release 1.3 layout from the grade's synthesis (high effort, area first): stopped in the scan order step after the tree
     - not reached
     - 
     - 
     - 
     - 
     - 
     - grade2
   * - g2-2
     - ``3762bbb`` with ``eco/rtl.patch``
     - 36
     - release 1.3 layout, global route and detailed route: clock inverters barred, SLVT in a second setup repair; sign-off slack and electrical
     - +23.2
     - 0
     - +11.1
     - 0
     - 0 (router)
     - not read
     - grade2
   * - g2-3
     - ``3762bbb`` with ``eco/rtl.patch``
     - 36
     - g2-2 with M6 straps at 3.6 um; whole sign-off run
     - +20.5
     - 0
     - +10.6
     - 0
     - 3 (router)
     - 7,557
     - grade2
   * - g2-4
     - ``3762bbb`` with ``eco/rtl.patch``
     - 36
     - g2-3 with the SRAM write registers clocked one buffer early and an SLVT repair margin of -1 ps
     - -19.6 (estimate, in_ready)
     - -19.6 (estimate)
     - not read
     - 0
     - 0 (router)
     - not read
     - grade2
   * - g2-5
     - ``3762bbb`` with ``eco/rtl.patch``
     - 36
     - g2-4 with the -max port delays eased for the repairs after the tree
     - +11.7 (estimate)
     - 0
     - not read
     - 0
     - 0 (router)
     - not read
     - grade2
   * - g2-6, g2-7
     - ``3762bbb`` with ``eco/rtl.patch``
     - 36
     - g2-5 with SLVT twins by script below +5 ps and HB4 hold repair; whole sign-off run on g2-7
     - +19.0
     - 0
     - +11.8
     - 0
     - 0 (DRC and router)
     - 7,784
     - grade2
   * - g2-8, g2-9
     - ``3762bbb`` with ``eco/rtl.patch``
     - 36
     - g2-7 with SRAM 8's write registers left on their leaf; whole sign-off run on g2-9
     - +18.4
     - 0
     - +11.7
     - 0
     - 0 (DRC and router)
     - 7,820
     - grade2
   * - release-1.3
     - ``3762bbb`` with ``eco/rtl.patch``
     - 36
     - SIGNOFF PASS of the four configurations by make signoff on a clean clone at ``dda0b83`` with the views; release 1.3's release bars
     - +18.4
     - 0
     - +11.7
     - 0
     - 0 (DRC and router)
     - 7,820 (cells, sign-off's count)
     - release_1_3
   * - l32 trial placement
     - ``3762bbb`` with ``eco/rtl.patch`` and ``derivative/l32.patch``
     - 32
     - layout of the 32-lane synthesis on its own outline with release 1.2's recipe, no spare cells
     - +26.4 (estimate)
     - 0
     - not read
     - 2 after repair
     - 0 (router)
     - not read
     - l32
   * - l32-1
     - ``3762bbb`` with ``eco/rtl.patch`` and ``derivative/l32.patch``
     - 32
     - 56 spare groups; sign-off slack and electrical checks
     - +24.8
     - 0
     - +12.3
     - not kept
     - 0 (router)
     - not read
     - l32
   * - l32-2
     - ``3762bbb`` with ``eco/rtl.patch`` and ``derivative/l32.patch``
     - 32
     - 55 spare groups
     - +16.1 (estimate)
     - 0
     - +5.3 (estimate)
     - not kept
     - 0 (router)
     - not read
     - l32
   * - l32-3
     - ``3762bbb`` with ``eco/rtl.patch`` and ``derivative/l32.patch``
     - 32
     - HB4 hold repair; whole sign-off run (structure, record failed), census
     - +27.1
     - 0
     - +12.5
     - 1 after repair
     - 0 (DRC and router)
     - 7,233
     - l32
   * - l32 lead trial
     - ``3762bbb`` with ``eco/rtl.patch`` and ``derivative/l32.patch``
     - 32
     - SRAM clock lead of 15 ps; not kept (1,154 hold buffers)
     - not read
     - not read
     - not read
     - not read
     - not read
     - not read
     - l32
   * - l32-4
     - ``3762bbb`` with ``eco/rtl.patch`` and ``derivative/l32.patch``
     - 32
     - SRAM taps stacked apart, wide clock nets; sign-off power and drop
     - +20.7 (estimate)
     - 0
     - +4.8 (estimate)
     - 4 after repair
     - 0 (router)
     - not read
     - l32
   * - l32-5
     - ``3762bbb`` with ``eco/rtl.patch`` and ``derivative/l32.patch``
     - 32
     - clock wires buffered over 45 um, no wide nets; whole sign-off run (record failed), census
     - +33.5
     - 0
     - +11.9
     - 2 after repair
     - 0 (DRC and router)
     - 7,227
     - l32
   * - release-1.4
     - ``3762bbb`` with ``eco/rtl.patch`` and ``derivative/l32.patch``
     - 32
     - SIGNOFF PASS of the five configurations by make signoff on a clean clone at ``86f4ca6`` with the views; release 1.4's release bars
     - +33.5
     - 0
     - +11.9
     - 2 after repair
     - 0 (DRC and router)
     - 7,227 (cells, sign-off's count)
     - release_1_4
   * - eco2-1
     - ``3762bbb`` with ``eco/rtl.patch``, ``derivative/l32.patch`` and ``derivative/eco2.patch``
     - 32
     - ECO 2 edits on release 1.4's routed DEF; the cut-back of changed nets stopped at an M5 patch
     - not timed
     - not timed
     - not timed
     - none (no global route)
     - not read
     - 7,227 (no cell changed)
     - l32_eco2
   * - eco2-2
     - as eco2-1
     - 32
     - cut-back from the removed pin, scratch routing of 14 nets on M2 to M4
     - not timed
     - not timed
     - not timed
     - 0 (14 nets)
     - 3 (router, scratch layout)
     - 7,227 (no cell changed)
     - l32_eco2
   * - eco2-3
     - as eco2-1
     - 32
     - stubs kept for the minimum area; splice, extraction and GDS; sign-off's logic, timing and layout groups
       (eco2-trial-1, frozen failed on its except list)
     - +33.5
     - 0
     - +11.9
     - 0 (14 nets)
     - 2 at the branch joint (router, scratch layout)
     - 7,227
     - l32_eco2
   * - eco2-whole-1
     - as eco2-1
     - 32
     - whole sign-off run of ``cpe_slice_l32_eco2`` with the views (SIGNOFF PASS, 30 checks), own checks
     - +33.5
     - 0
     - +11.9
     - 0 (14 nets)
     - 0 (DRC and router)
     - 7,227
     - release_1_5
   * - release-1.5
     - as eco2-1
     - 32
     - SIGNOFF PASS of the six configurations by make signoff on a clean clone at ``7595398`` with the views; release 1.5's release bars
     - +33.5
     - 0
     - +11.9
     - 0 (14 nets)
     - 0 (DRC and router)
     - 7,227 (cells, sign-off's count)
     - release_1_5
