Release 1.2 (run release-1.2)
=============================

Release 1.2 is a second layout of revision 1, the function of release 1.1, laid out anew from the revision-1
synthesis on release 1.0's floorplan (outline, pins, pin order, macro places and M7 straps). It takes the place of
release 1.1 at the chip with fewer hold buffers and a faster, more even clock tree. The layouts that led to it are in
the record "Second layout of revision 1", and the figures of release 1.1 that it answers are in the record "Census of
release 1.1".

Run release-1.2 is ``make signoff SIGNOFF_FLAGS=--record`` on a clean clone at ``d0d165f``, placed beside the
locked limits. It rebuilt release 1.0 and signed it off, then the ECO of release 1.1 on it, then release 1.2's
layout, each with its own checks and run figures. It took 91 min 28 s and ended with SIGNOFF PASS for all three
configurations (29, 30 and 30 checks passed), and every own check and run figure of the three releases passed. The
figures of release 1.0 and 1.1 were those of their own release runs, and ``--record`` added release 1.2's rows to
``runs/signoff.csv`` without changing theirs. The release bars of release 1.2 ran on the same build afterwards
(``signoff run signoff/cpe_slice_rec1.toml --release``): SIGNOFF PASS with 31 checks passed, the record among them,
nothing pending and no row that starts with 'tool:'.

Lines of the sign-off report of release 1.2::

   PASS  slack        36 of 36 items passed, 286 s
   PASS  frozen       4 of 4 items passed, 317 s
   PASS  clocks       10 of 10 items passed, 1133 s
   PASS  goals        10 of 10 items passed, 0 s
   figures: ... cell_area_um2=7697.9 wire_length_um=2.9229e+05 power_mw=116.62 period_ns=0.941
            setup_slack_ns=0.029159 hold_slack_ns=0.012484 ...
   SIGNOFF PASS cpe_slice_rec1: 30 passed; not applicable: antenna, levels, faults, record

Lines of the census check of ``make own-checks RELEASE=1.2``::

   met  hold_buffers 933, at most 1000
   met  insertion_mean_ss_ps 233.4, at most 260
   met  skew_all_ss_ps 18.3, at most 50
   met  clock_pin_slew_worst_tt_ps 55, at most 60
   met  sram_read_hold_ss_ps 78.7, at least 40.8

Fixes by census line
--------------------

Each fix answers a line of release 1.1's census. All of them went into one layout, and each was judged after global
routing and its repair, with setup and hold buffers counted together (runs rec1-1 to rec1-8), and then on the routed,
extracted layout in sign-off.

.. list-table::
   :header-rows: 1
   :widths: 24 30 23 23

   * - Census line of release 1.1
     - Fix
     - Expected
     - Release 1.2
   * - Mean insertion 329.4 ps at SS, 5 to 7 RVT cells from the port
     - LVT tree buffers (BUFx12f, BUFx16f), clock gates made ICGx3 (LVT) and the clock select AO22x2 (LVT), clock
       nets held to M5 and M6, skew bounded at 30 ps
     - at most 260 ps
     - 233.4 ps at SS, 7 or 8 cells from the port
   * - Skew 77.6 ps over all registers at SS
     - the same tree, and the SRAMs off it while it is built
     - at most 50 ps
     - 18.3 ps
   * - 1,693 hold buffers on scan hops, 1,076 chains needed
     - chains stitched again along the built tree, each hop within a leaf or towards a leaf that is not later by more
       than its hold slack allows
     - a few tens
     - 16
   * - 1,868 hold buffers on input ports, set by the derates (42.4 ps of the need on average)
     - a faster tree, which shortens both derated clock paths, and a hold cell of about 30 ps in place of two or
       three buffers
     - about one cell an input
     - 818 (1.7 an input)
   * - 441 hold buffers on register copies
     - hold repaired once, after global routing, where the clock wires are priced as they are routed
     - a few tens
     - 68
   * - Every hold buffer a BUFx2 or BUFx4
     - the kit's HB3 and HB4 hold cells allowed in hold repair, and the buffers barred there
     - fewer cells for the same delay
     - 915 HB3 and HB4, 18 BUFx4 from the repair after placement
   * - SRAM clock buffer inputs at 132 to 143 ps of slew at TT
     - a BUFx16f tap buffer at the driver of the tapped tree net, feeding each macro's clock buffer
     - under 60 ps
     - worst clock pin of the whole tree 55.0 ps at TT
   * - Clock gate pins up to 67.3 ps at TT
     - ICGx3 gates with the tree's leaves sized by the tree builder
     - under 60 ps
     - 37.8 ps at TT
   * - SRAM read hold at SS +40.8 ps (estimate)
     - the lead rule of release 1.0 kept (at least 25 ps at FF, at most 50 ps while a lower net is left)
     - no worse
     - +78.7 ps (estimate)

The plan also named an early branch for the input registers, the R1 to R2 copies and the ``in_ready`` path. It was
built and measured in runs rec1-1 to rec1-3 and rec1-6 and not kept, because the offset fell on the one-cell copies
from R2 into the SRAM write registers and on the ``rst_n`` to ``in_ready`` path (record "Second layout of revision 1",
section Early branch). The plan's fewer levels were not reached either: the LVT tree has 7 or 8 cells above each
register against 5 to 7 in release 1.1, and is faster for its cells. The 12 ps hold repair margin, the SRAM lead rule,
the SDC and the M7 straps are those of release 1.1.

Buffers by stage
----------------

Hold and setup buffers inserted at each step of the flow, from the layout tool's logs. Release 1.1 adds its ECO's
repair to release 1.0's layout.

.. list-table::
   :header-rows: 1

   * - Step
     - Release 1.0 (and 1.1)
     - Release 1.2
   * - Repair after placement
     - 207 setup, 17 hold, 4 design
     - 165 setup, 18 hold, 5 design
   * - Repair after the tree
     - 3,591 hold
     - setup only, no buffer
   * - Repair after global routing
     - 385 setup, 655 hold, 1 design
     - 489 setup, 915 hold, 1 design
   * - ECO of release 1.1
     - 95 hold added, 16 removed
     -
   * - Hold buffers in the final layout
     - 4,262 (1.0), 4,341 (1.1)
     - 933

The census counts 2,195 setup cells in release 1.2 against 2,108 in release 1.1, so the setup repair took back 87 of
the 3,408 hold buffers that release 1.2 saves.

Figures
-------

Setup at SS and hold at FF over both modes, from sign-off. The other clock figures come from the census and from
``make clock-figures`` on the sign-off parasitics.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1
     - Release 1.2
     - Target of release 1.2
   * - Hold buffers
     - 4,341
     - 933
     - at most 1,000
   * - Cell area (``cell_area_um2``)
     - 8,032.3 um2
     - 7,697.9 um2
     - at most 7,780
   * - Power on the workload at TT (``power_mw``)
     - 118.72 mW
     - 116.62 mW (clock 4.98 mW)
     - at most 117.7
   * - Wire length (``wire_length_um``)
     - 311,840 um
     - 292,288 um
     - at most 311,838
   * - Mean insertion delay of ``clk`` at SS, TT, FF
     - 329.4, 233.5, 179.4 ps
     - 233.4, 175.3, 143.0 ps
     - at most 260 ps at SS
   * - Skew over all registers at SS
     - 77.6 ps
     - 18.3 ps
     - at most 50 ps
   * - Port registers from the mean arrival at SS (sign-off's window of 47 ps)
     - 31.6 ps
     - 8.3 ps
     -
   * - Worst slew at any clock pin of the tree at TT
     - 142.9 ps (47 pins over 60 ps)
     - 55.0 ps (none over 60 ps)
     - at most 60 ps
   * - Setup at SS, hold at FF, both modes
     - +20.2 ps, +7.9 ps
     - +29.2 ps, +12.5 ps
     - at least +20.2 ps, +7.9 ps
   * - SRAM read hold at SS (estimate)
     - +40.8 ps
     - +78.7 ps
     - at least +40.8 ps
   * - Static IR drop, VDD and VSS
     - 2.64%, 1.50%
     - 2.64%, 1.50%
     - 3% per rail

Worst paths by class, from ``make path-classes`` (setup at SS, hold at FF, functional mode, in ps):

.. list-table::
   :header-rows: 1

   * - Class
     - Setup, 1.1
     - Setup, 1.2
     - Hold, 1.1
     - Hold, 1.2
   * - Unwrap loop
     - +50.2
     - +98.9
     - +43.5
     - +44.4
   * - Variance accumulators
     - +107.0
     - +107.5
     - +28.0
     - +28.8
   * - Smoothed phase to the lane groups
     - +37.0
     - +34.3
     - +16.4
     - +20.3
   * - Fanout to the rotators
     - +42.0
     - +41.1
     - +17.0
     - +20.4
   * - SRAM read
     - +690.7
     - +677.6
     - +110.8
     - +121.8
   * - SRAM write
     - +412.3
     - +399.9
     - +19.6
     - +22.0
   * - Input ports
     - +187.7
     - +197.2
     - +13.8
     - +16.9
   * - Output ports
     - +253.1
     - +264.7
     - +35.7
     - +49.2
   * - Scan stitch (and scan shift, hold)
     - +218.4
     - +229.9
     - +7.8
     - +12.5
   * - Command path, R1 to R2
     - +57.1
     - +126.0
     - +34.4
     - +33.9
   * - Slip monitor
     - +93.5
     - +149.4
     - +29.2
     - +40.6

The worst setup path of release 1.2 (+29.2 ps at sign-off) ends at ``u_phase_path.u_angle_b.r5_y[4]``, in no
class of the script. The worst hold (+12.5 ps) is a scan hop into ``u_lookahead.g_term[2].g_relative.stored[12]``,
the repair margin itself.

Port paths at release 1.1's clock arrivals
------------------------------------------

A chip balanced for release 1.1 clocks its equalizer and demapper registers at release 1.1's mean arrivals (329.4 ps
at SS, 179.4 ps at FF), about 96 and 36 ps later than release 1.2's. ``make port-arrivals RELEASE=1.2`` times the port
paths with the chip's registers there, beside the same paths against release 1.2's own mean (the layout tool's
readings)::

   paths             arrival       slack_ps  start                                    end
   input ports       329.4 ps        +122.3  in_data[246]                             u_input_stage.r1_data[246]$_DFF_P_/D
   output ports      329.4 ps        +339.6  u_output_stage.out_sof$_SDFF_PP0_/QN     out_sof
   rst_n to in_ready 329.4 ps         +81.2  rst_n                                    in_ready
   input ports       179.4 ps         +65.6  in_data[85]                              u_input_stage.r1_data[85]$_DFF_P_/D
   output ports      179.4 ps          +0.6  u_output_stage.out_data[84]$_DFF_P_/QN   out_data[84]
   rst_n to in_ready 179.4 ps         +27.0  rst_n                                    in_ready

Every port path still meets its check, but output hold at FF falls to +0.6 ps, against +37.7 ps at release 1.2's own
mean. A chip that takes release 1.2 must move its demapper registers' clock to release 1.2's insertion delay, as the
integration notes say. Against release 1.2's own mean the layout tool reads output ports and ``rst_n`` to ``in_ready``
21 to 55 ps below sign-off, because it takes the reference register's early arrival for setup and its late one for
hold. The readings at release 1.1's arrivals have no reference register and need no such correction.

Not run and open
----------------

* The plan's fewer tree levels: 7 or 8 cells stand above each register.
* Hold at FF is +12.5 ps at worst, the repair margin, and 94 of the hold buffers sit on paths that the census finds
  met by the margin without them.
* Scan shift is timed by sign-off, but the census and the port paths at release 1.1's arrivals time the functional
  mode only, and the port paths only at SS and FF.
* SRAM timing and power rest on the macro's typical view and are estimates.
