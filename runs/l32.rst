Derivative L32 layouts (runs l32-1 to l32-5)
=============================================

Release 1.4 lays out revision 1 at 32 lanes from its own synthesis (``make l32-synth``) on an outline of its own,
with release 1.2's settings and hooks and those of ``flow/l32/``. ``make l32-layout`` takes about four minutes from
the netlist to the GDS on eight threads, and gives the same DEF byte for byte when it is run again (l32-3 in
``build/l32/flow`` and in a work folder of its own). Each run was judged after global routing and its repair by the
layout tool's estimate, by the hold buffers of the final DEF (cells named by hold repair, with the buffers that
setup repair put in for hold) and by the spare-cell check, and three of them by sign-off.

First synthesis and outline
---------------------------

The 32-lane copy synthesized with the released script and settings:

.. list-table::
   :header-rows: 1

   * - Figure
     - Plan's estimate
     - First synthesis
   * - Cells
     - 45,800
     - 45,167 (-1.4%)
   * - Registers
     - about 7,000
     - 6,994
   * - Cell area, every flop as its scan twin
     - about 6,900 um2
     - 6,764.3 um2 (6,254.5 um2 as synthesized)
   * - SRAMs
     - 8, 817 um2
     - 8, 817.2 um2

The count lies within 10% of the estimate, so the estimate stands. ``flow/l32/outline.tcl`` sized the outline from
this netlist and 55 spare groups of 1.210 um2 at 53% over the L: 163.620 x 123.120 um (20,144.9 um2), which the
outline step reads as 52.77% and the floorplan check, on the floorplan with its spare cells, as 52.92%. The
derivation is in the specification (Derivative L32). The goals of ``signoff/cpe_slice_l32.toml`` were set from these
figures before the first layout.

Floorplan
---------

Release 1.0's pin, macro, notch and grid scripts drew the new outline unchanged (389 west pins, one every 0.311 um,
387 east pins below the notch, one every 0.153 um, the eight SRAMs in two columns of four with 5.42 um between the
columns). The floorplan check on release 1.4 (``make own-layout RELEASE=1.4``):

.. list-table::
   :header-rows: 1

   * - Quarter
     - Density
     - Against the mean of 0.574
   * - south-west
     - 0.599 (2,386 of 3,984 um2)
     - +4.4%
   * - north-west
     - 0.566 (2,234 of 3,951 um2)
     - -1.4%
   * - south-east
     - 0.559 (2,680 of 4,795 um2)
     - -2.6%
   * - notch
     - empty
     -

The phase path centres at (28.8, 65.8) um, on the height of lane 16 (62.5 um at the west edge), and spreads from
y = 22 to 112 um (tenth to ninetieth percentile). Rotator groups 0 to 2 centre in the south-east quarter, and each
group's repeaters (``r19_cos`` and ``r19_sin``) stand between the phase path and their group. Group 3 (lanes 24 to
31), whose inputs come down the west edge's upper half and whose outputs leave below the notch, centres at (78.3,
67.7) um, at the bend just west of the notch and north of the south-east quarter. Forcing it into that quarter would
take about 430 um2 out of the north-west quarter and put both quarters more than 10% off the mean, so it was left
where the placer puts it.

.. image:: l32_congestion.png

Global routing of release 1.4 (congestion map above) used 24.2% of the tracks, 35.9% on M6 and 34.0% on M4, and left
two tracks of overflow on two M6 edges, at the SRAM column near (60, 83) um. Detailed routing closed them with no
marker.

Spare cells and equivalence
---------------------------

Before the first layout with spares, sign-off's ``equiv`` and ``rtl`` ran on the floorplan with two spare groups
inserted by the layout (``make l32-spare-trial``, run spare-trial), since they compare register by register and the
spare flops have no counterpart:

::

    PASS  equiv        6 of 6 items passed, 57 s
            note: compared only with scan_en = 0, scan_mode = 0
    PASS  rtl          7 of 7 items passed, 446 s
            note: not a full proof: 1697 of 22218 compare points rest on 20000 random cycles

Both passed, so the groups stay inserted by the layout and are not kept through synthesis. ``structure`` found no
constant output on the open outputs of the spare gates, so the ``[[allow]]`` entry planned for them matched nothing
and failed the check in l32-3. It was removed.

Runs
----

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Setup after global routing (estimate)
     - Hold buffers
     - Sign-off
   * - trial placement
     - the outline and release 1.2's recipe, no spare cells
     - +26.4 ps
     - 881
     -
   * - l32-1
     - 56 spare groups
     - +11.0 ps
     - 710 by the log of the repair after global routing (HB3 and HB4); the DEF was not kept
     - slack and electrical: setup +24.8 ps, hold +12.3 ps
   * - l32-2
     - the lattice corner shared by the L's two rectangles taken once (55 groups)
     - +16.1 ps
     - 999: 876 HB3 and 86 HB4, 37 buffers from setup repair
     -
   * - l32-3
     - HB4 alone in hold repair
     - +16.1 ps
     - 813 (776 HB4)
     - whole run: setup +27.1 ps, hold +12.5 ps, VSS drop 1.53%; census: clock pin slew 68.1 ps at TT
   * - lead trial
     - SRAM clock lead of 15 ps in place of 25 ps, to tap the SRAMs below the root
     - not kept
     - 1,154
     -
   * - l32-4
     - SRAM taps stacked apart, clock nets over 75 um routed at twice the width and spacing
     - +20.7 ps
     - 745
     - power and drop: VSS 1.47%, VDD 2.61%
   * - l32-5
     - wide clock nets dropped, the tree builder buffers clock wires over 45 um
     - +17.5 ps
     - 674
     - whole run: every check passed but the record; setup +33.5 ps, hold +11.9 ps

l32-5 is release 1.4.

Causes and fixes
----------------

* **Hold buffers.** Most of them fix the input ports, whose paths need about 40 ps at FF against the zero minimum
  input delay behind the port buffers. In l32-2, 876 of 999 hold cells were HB3, about two for each of the 405 input
  buffers. The HB4 covers that need alone, as release 1.3 found, and the count fell to 813 (l32-3). The repair
  after global routing put in 710 hold cells in l32-1 and 975 in l32-2 with the same cells allowed, so the count
  moves by more than 200 with the placement.
* **Clock pin slew.** The census of l32-3 found four tree buffers over 60 ps at TT, all on the root net of the
  free-running tree (68.1 ps at ``clkbuf_leaf_0``). That net spanned 150 um with 14 loads, from the root buffer beside
  the clock pin at (69, 17) um to leaves at (30, 63) um, and seven SRAM tap buffers (BUFx16f, 2.4 fF each) hung on it
  at the root buffer. The tree of the 32-lane block is one level shallower than release 1.2's, so the taps met their
  25 ps lead only at the root net. Smaller tap buffers took the far pins only to 62.7 ps (timed on l32-3 with the tap
  masters swapped). A lower lead (lead trial) moved the taps down but left them 7 to 14 ps ahead and cost 1,154 hold
  buffers. Wide wires on the long clock nets (l32-4) added 15% of wire capacitance and raised the far pins from 71.9
  to 74.4 ps on the flow's parasitics, since the driver's own slew (44.8 ps) was most of it. In l32-5 the tree
  builder buffers every clock wire over 45 um (``-distance_between_buffers``): the tree has nine levels in place of
  seven, the taps find their lead one or two levels below the root (25.2 to 45.3 ps), the worst clock pin sees
  36.3 ps at TT, and the mean insertion delay at SS rises from 216.7 to 243.4 ps.
* **VSS drop.** In l32-3 the worst VSS drop, 10.7 mV (1.53%), stood at the root buffer and the seven tap buffers in
  one heap, against 3 mV three microns away and 10.3 mV at the SRAMs. Taps of one driver are now stacked away from it,
  one every four rows (``flow/l32/clock_tree.tcl``), and the drop is 1.47% at SRAM 3 (l32-4 and l32-5).

Figures of release 1.4 against l32-3 (sign-off and census):

.. list-table::
   :header-rows: 1

   * - Figure
     - l32-3
     - l32-5 (release 1.4)
   * - Setup at SS, hold at FF
     - +27.1 ps, +12.5 ps
     - +33.5 ps, +11.9 ps
   * - Power at TT
     - 105.05 mW
     - 105.14 mW
   * - Cell area (goal 7,237 um2)
     - 7,232.8 um2
     - 7,227.4 um2
   * - Static drop, VDD and VSS
     - 2.61%, 1.53%
     - 2.61%, 1.47%
   * - Hold buffers
     - 813
     - 674
   * - Worst clock pin slew at TT
     - 68.1 ps
     - 36.3 ps
   * - Mean insertion delay at SS, skew over all registers
     - 216.7 ps, 17.1 ps
     - 243.4 ps, 19.6 ps

What was not done
-----------------

* The cell area of release 1.4 lies 9.6 um2 under its goal. A layout that adds about 40 hold or clock cells will
  miss it.
* Rotator group 3 stands north of the south-east quarter (see Floorplan).
* The hold buffer count varies by more than 200 between placements with the same settings, and only one placement
  of each setting was made.
* Two M6 edges kept one track of overflow each after global routing in l32-5. Detailed routing and sign-off found
  no marker, but the tracks there are full.
