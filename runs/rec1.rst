Second layout of revision 1 (runs rec1-1 to rec1-8)
===================================================

Release 1.2 lays out the revision-1 netlist (``build/eco1/synth/cpe_slice.v``) from the start, on release 1.0's
floorplan, with the settings of ``flow/rec1/config.mk`` and the hooks in ``flow/rec1/``. ``make rec1-layout`` takes
three to four minutes from the netlist to the GDS on eight threads, and gives the same DEF byte for byte when it is
run again. Each run below changed one or two things against the one before. They were judged after global routing
and its repair, where release 1.2's hold buffers are inserted, by the layout tool's estimate (setup at SS, hold at
FF), and by a count of the hold buffers of the final DEF by the class of the path they sit on. Sign-off timed three
of them. The slack, electrical and clocks checks ran on rec1-3 (setup +34.6 ps at SS against +3.0 ps in the estimate after
global routing, and hold +10.3 ps at FF; the clocks check was stopped unfinished when rec1-4 superseded the layout). A whole run on release 1.2's layout stopped in every netlist check, because its netlist reader refused a
cell and a net of the same name, and a whole run on the renamed layout passed every check but the record, which needs
the recorded run. Run release-1.2 then signed it off.

Settings that every run shares
------------------------------

* The tree is built of LVT buffers (BUFx12f and BUFx16f) with clock wires estimated on M5, its skew bounded at
  30 ps. The 145 clock gates become ICGx3 (LVT) and the clock select AO22x2 (LVT) before it is built. Release 1.0's
  tree used RVT BUFx12, ICGx1 and AO22x1, with a mean insertion delay of 329 ps at SS.
* The SRAMs keep release 1.0's lead rule (the lowest tree net that clocks a macro at least 25 ps ahead of its
  launching registers at FF, and no more than 50 ps while a lower net is left). Each macro's clock buffer is now fed
  by a tap buffer (BUFx16f) that stands at the driver of the chosen net, so that the long wire to the macro is driven
  by a sized cell. In release 1.1 that wire was driven by the tree net itself, and the macro clock buffers' inputs
  saw 132 to 143 ps of slew at TT (census of release 1.1).

Runs
----

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Setup (estimate)
     - Hold buffers
     - Largest classes of hold buffers
   * - rec1-1
     - new tree, input registers, R1 to R2 copies and ``rst_q`` asked 20 ps early (at SS), hold repaired after the
       tree and again after global routing, with HB1 to HB4 allowed
     - +3.2 (``rst_n`` to ``in_ready``)
     - 2,344
     - scan hops 1,160, inputs 443, write registers 335, R2 128
   * - rec1-2
     - hold repaired once, after global routing, and clock nets held to M5 and M6
     - +3.1
     - 2,098
     - scan hops 1,008, inputs 398, write registers 331, R2 149
   * - rec1-3
     - ``rst_q`` off the early branch, only HB3 and HB4 allowed
     - +3.0
     - 1,831
     - scan hops 734, inputs 424, write registers 366, R2 98
   * - rec1-4
     - no early branch, buffers barred in hold repair (HB2 to HB4 only)
     - +12.9
     - 1,552
     - inputs 697, scan hops 712, write registers 20
   * - rec1-5
     - scan chains stitched again along the tree, HB3 and HB4 only
     - +14.0
     - 933
     - inputs 760, scan hops 44, pilot line 27, write registers 22
   * - rec1-6
     - early branch of R1, R2 and the SRAM write registers, 25 ps at SS
     - +14.9
     - 887
     - inputs 457, write registers 135, outputs 155, pilot line 49
   * - rec1-7
     - rec1-5 again, from ``make rec1-layout``
     - +14.0
     - 933
     - the same DEF as rec1-5, byte for byte
   * - rec1-8
     - rec1-5 without the tree option that builds register latencies as skew, and the clock layers set for all
       clock nets by the router's layer range
     - +13.7
     - 1,157
     - inputs 970

Release 1.2 is rec1-5's settings, with the tap buffer renamed after sign-off's netlist reader refused a cell and a net
of the same name (``..._clock_tap``). The new names moved a few cells and gave 933 hold buffers again.

Hold buffers by stage
---------------------

In rec1-1 the repair after the tree, on placement estimates, inserted 1,145 hold buffers, and the repair after
global routing 1,109 more: the skew of the clock wires as global routing prices them differs from the estimate that
the tree was built on, so most of the first repair's work was redone or undone. From rec1-2 on, the step after the
tree repairs setup only, and hold is repaired once, on global routes. Release 1.2's 933 hold buffers came 18 from
the repair after placement (BUFx4, before the tree) and 915 from the repair after global routing (HB3 and HB4).

Scan order
----------

Release 1.0 stitches the chains by location after the first global placement, before the tree exists, so 2,411 of
the 7,530 flop-to-flop hops crossed clock leaves and many went from an early leaf to a later one. From rec1-5 on,
``flow/rec1/scan_order.tcl`` stitches them again after the tree is built, before repair: each chain takes a
west-to-east share of the leaves, keeps its hops within a leaf, and orders the leaves so that a hop which crosses
leaves goes to a leaf that is not later by more than the estimated hold slack allows. Its report for release 1.2::

                                             Before        After
   Hops within one leaf                           5119         7293
   Hops across leaves                             2411          237
   Hops below 12 ps                                411            2
   SI wire length (um)                           20640        17160

The hold buffers on scan hops fell from 712 (rec1-4) to 44 (rec1-5).

Early branch
------------

The plan of release 1.2 put the input registers, the R1 to R2 copies and the ``in_ready`` path on an early branch,
so that the offset would fall on the paths into the delay line. The tree builder made that branch with the latency
asked of each register's clock pin (rec1-1 to rec1-3). At FF the branch came out about 10 ps early for 20 ps asked at
SS. The measurements did not bear the plan out:

* The paths from R2 into the SRAM write registers are copies with no logic, so the offset fell on them, and they
  took 331 to 366 hold buffers (rec1-1 to rec1-3).
* With ``rst_q`` on the branch, the output hold of ``in_ready`` took a hold buffer on the path that ``rst_n`` shares
  with it to ``in_ready``, and that port-to-port path, which has a 161 ps budget, was left with +3 ps of setup at the
  estimate.
* With the write registers on the branch too (rec1-6), the input ports needed about one hold buffer each (457),
  but the write registers still took 135, the output registers and ports 155 and the pilot line 49. The total fell
  by only 46 against rec1-5, while the branch spread the register arrivals by about 20 ps more at SS, against the
  50 ps skew target.

The input ports keep most of their hold buffers in any case. The census of release 1.1 found that their hold is set
by the derates: an input port's hold path gets no pessimism removal against the register that its budget counts
from, so 5% early and 5% late on two whole clock paths cost about a tenth of the insertion delay. Release 1.2 has no
early branch, and its lower insertion delay is what reduces that part.
