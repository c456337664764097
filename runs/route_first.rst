First routed layout
===================

These runs took the netlist at ``LANES = 36`` (RTL ``1902acc``) from the floorplan through the clock tree, global
and detailed routing, antenna repair, fill and the GDS, in a work folder of its own. Each final DEF was then timed by
sign-off's slack, electrical and clocks checks with extracted parasitics. Commands:

.. code-block:: sh

   make route
   make route-congestion
   make route-timing

Run route-3 is the layout that ``signoff/cpe_slice.toml`` names. The flow takes three minutes from the netlist to
the GDS on six cores, and the three sign-off checks take 18 minutes, 17 of them in the clocks check.

Clock tree
----------

The tree is built of BUFx12 with clock wires estimated on M5. The nine SRAMs are taken off the clock while it is
built. Each then gets its own buffer, fed from the lowest tree net above its launching registers' clock gate that
clocks it at least 25 ps ahead of all of them at FF (the lead that the design review plans), and no more than 50 ps
ahead while a lower net is left. After that the SDC is read again on the built tree, so that the port budgets
count from the mean arrival, and setup and hold are repaired at SS and FF with 5 ps of hold margin.

In route-2 the lead was measured against arrivals taken before the tap, which loads the branch of the launching
registers too. The two northern SRAMs therefore went to the trunk, 61 and 49 ps ahead at FF. Their read data come a
fixed 196 ps after the clock in the typical-only view, while the tree roughly doubles at SS, so the read registers
of ``g_sram[7]`` would have missed hold there (read register clock 423.5 ps, read data at the register 395.9 ps
before repair, slow corner). Repair put 247 hold buffers on the read data. The hook now times both sides again for
each net and refuses a lead over twice the target. In route-3 the SRAMs are 22 to 35 ps ahead and no hold buffer
sits on read data.

.. list-table::
   :header-rows: 1

   * - Clock figure (route-3)
     - Value
     - Limit
   * - mean latency at SS, TT, FF
     - 323, 225, 169 ps
     -
   * - spread of register arrivals
     - 62 ps
     -
   * - port registers from the mean
     - 23.4 ps (SS)
     - 47.05 ps
   * - slew at register clock pins (TT)
     - 33.4 ps
     - 60 ps
   * - worst SRAM input hold (FF)
     - +19.6 ps (``g_sram[0]`` ``ren_in``), estimate
     -
   * - worst SRAM read data hold (SS)
     - +51.8 ps, estimate
     -

Just over half of the 2,951 hold buffers sit behind the input ports. Their minimum input delay is 0 from the mean
arrival, the input registers come 15 to 19 ps after the mean at SS, and their clock paths share little with the
reference register's, so the derates cost them another 15 to 30 ps. Before repair the worst lines of route-2
were::

   u_delay_line.g_stage[12].pilot[6]$_DFF_P_/SI   234.1  185.7  -48.3 (VIOLATED)
   u_input_stage.r1_data[139]$_DFF_P_/D           229.4  184.5  -44.9 (VIOLATED)

Congestion at the bend
----------------------

The first global route of route-1 ended with 4 tracks over the adjusted capacity on 4 gcell edges, though each still
had free tracks. Two edges were at the inner corner of the notch (x = 84.4 um, y = 57.6 and 60.4 um), with the
tightest area there::

   [INFO GRT-9010] 4 gcell edges exceed the adjusted capacity by 4 tracks; all have free tracks.
   [INFO GRT-9011] Tightest area (83.2, 61.6) (85.5, 63.8) um: 96% of what detailed routing can fill

The congestion map showed a band about 5 um wide along the south edge of the notch and down its west edge, which is
where the upper lanes turn toward the rotators. Cells had been placed right up to the notch. We added soft
placement blockages 3 um wide (``NOTCH_CHANNEL``) along both edges, which leave those tracks to the bend. From
route-bend on the band is gone from the map, the notch corner never overflows, and the tightest area is 90 to 92%,
at the south edge.

The other two edges of route-1 lie on the west edge of SRAM 3 (x = 60 um, y = 49.6 um). Over a macro only M6 runs
horizontally, and the M6 straps take part of it, so the edge has 4 to 6 tracks. In route-3 the first global route
again ended 1 track over on three such edges, at the west edges of SRAM 3 and SRAM 4, each with free tracks. The
incremental routes after repair ended with no overflow in every run, and detailed routing found no violation.

Scan shift hold and the clock select
------------------------------------

Route-bend had the channel but not the next fix. Sign-off failed it in scan shift alone::

   fail hold/shift/SS: -0.029125 ns (at least 0), u_phase_path.u_fanout.r18_sin[23]$_DFF_P_/QN to
        u_delay_line.g_sram[3].read_word[28]$_DFF_P_/SI; 42 of 15289 endpoints miss, by 0.5533 ns in all

The tree builder had copied the clock select (``clone_2_u_clock_mux_u_select`` and others) to share out its load.
In functional mode scan_clk is a data input, so the copies hung on a scan_clk net that repair had buffered as data,
with one branch 85 ps later than another. The flow times the functional mode only and could not see it. The clock
select is now held with dont_touch before the tree is built, and from route-2 on the shift holds equal the
functional ones.

Results
-------

Setup is at SS and hold at FF, over both modes, from sign-off. Hold buffers are those that the tree step and global
routing inserted.

.. list-table::
   :header-rows: 1

   * - Figure
     - route-1
     - route-bend
     - route-2
     - route-3
   * - setup WNS, TNS
     - +26.3 ps, 0
     - +24.3 ps, 0
     - +30.9 ps, 0
     - +25.7 ps, 0
   * - hold WNS (functional, shift)
     - +6.6, +6.6 ps
     - +6.8, -29.1 ps (shift at SS)
     - +6.0, +6.0 ps
     - +6.8, +6.8 ps
   * - overflow, first global route
     - 4 tracks on 4 edges
     - 0
     - 0
     - 3 tracks on 3 edges
   * - overflow after repair
     - 0
     - 0
     - 0
     - 0
   * - router violations, antenna violations
     - 0, 0
     - 0, 0
     - 0, 0
     - 0, 0
   * - port skew, register spread
     - 20.3, 46.8 ps
     - not run
     - 28.1, 66.1 ps
     - 23.4, 61.9 ps
   * - mean clock latency (SS)
     - 314 ps
     - not run
     - 335 ps
     - 323 ps
   * - hold buffers
     - 2,375
     - 2,656
     - 3,363
     - 2,951
   * - area (cells, taps and SRAMs)
     - not kept
     - 8,538 um2
     - 8,598 um2
     - 8,548 um2 (57.4% of the L)

The flow's own estimate after global routing was 13 to 29 ps worse than sign-off's setup slack (+9.6 against +25.7
ps in route-3).

One more trial, route-skew, bounded the tree's skew at 30 ps on route-2's placement, with a tree option that
OpenROAD does not have. Hold buffers at the tree step fell from 2,799 to 1,737, but repair after global routing
added 543 setup and 589 hold buffers, the area came out the same (8,599 um2), and the first global route ended
with 2 tracks over on the west edge of SRAM 3. We did not keep it and did not time it in sign-off.

Not run and open
----------------

* Only the slack, electrical and clocks checks of sign-off ran. Placement, grid, routing, power, IR drop, DRC, LVS
  and equivalence of the routed netlist have not been run on route-3. The GDS holds no shape on M8, M9 or their
  vias, and the floorplan check passes on the final DEF with no SLVT cell.
* The kit has no antenna rules, so the zero antenna count checks nothing.
* The first global route still overflows by a track on a few edges where nets cross the SRAM columns on M6. The
  write and read buses of the east column cross its own macros, because their pins face east. A wider gap between
  the macros of a column, or fewer M6 straps over them, would give the router room there. Neither was tried.
* The input ports cost about 1,600 hold buffers. Clocking the input stage from one level higher in the tree would
  move its registers to about 10 ps before the mean, within the port skew limit. This was not tried.
* The congestion picture is drawn by openroad after a global route of its own, because its heat map needs one in the
  session. It shows the same design, but the overflow figures above are those of the flow's router.
* The stock metric reports are off in every stage (``SKIP_REPORT_METRICS``), and the hooks write their own timing
  reports after the tree and after global routing.
