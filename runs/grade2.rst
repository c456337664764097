Speed grade 2 layouts (runs g2-1 to g2-9)
=========================================

Release 1.3 lays out revision 1 for a 842 ps clock from its own synthesis (``make grade2-synth``), on release 1.0's
floorplan, with release 1.2's settings and hooks and those of ``flow/grade2/``. ``make grade2-layout`` takes about
twelve minutes from the netlist to the GDS on eight threads, and gives the same DEF byte for byte when it is run
again (g2-6 and g2-7, and g2-8 and g2-9, each in a work folder of its own and in ``build/grade2/flow``, have equal
DEFs). Each run was judged after
global routing and its repair by the layout tool's estimate (setup at SS), by the hold buffers of the final DEF
counted by the class of their path (the census script at FF on the flow's own parasitics, one session), and two of
them by sign-off.

Synthesis
---------

Revision 1's sources with the grade's SDC, RVT and LVT cells, as for release 1.2:

.. list-table::
   :header-rows: 1

   * - Effort and goal
     - Area (um2)
     - Worst slack by the synthesis estimate
     - Starting utilization
   * - revision 1 at 941 ps (release 1.2)
     - 7,471.4
     - +21.2 ps at 941 ps
     - 53.59%
   * - medium, balanced
     - 7,701.7
     - -26.0 ps (``rst_n`` to ``in_ready``), -13.7 ps
     - about 55.1%
   * - high, balanced
     - 7,597.6
     - -25.7 ps, -17.0 ps
     - about 54.4%
   * - medium, area
     - 7,648.3
     - -27.6 ps, -19.9 ps
     - about 54.7%
   * - high, area (release 1.3)
     - 7,475.5
     - -27.3 ps, -6.0 ps
     - 53.59% (floorplan check)

Only the last keeps the starting utilization within 53% ± 1. The estimate's misses close in the layout.

Runs
----

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Setup after global routing (estimate)
     - SLVT share
     - Hold buffers
   * - g2-1
     - grade synthesis, SLVT cells free in a second setup repair after the tree and after global routing
     - stopped after the tree
     - 
     - 
   * - g2-2
     - clock inverters (CKINVDC) barred
     - +0.5 ps (``in_ready``)
     - 12.84%
     - 1,053: inputs 707, register copies 285 (R2 to SRAM write registers 226), scan hops 43
   * - g2-3
     - M6 straps at a 3.6 um pitch (5.4 um before)
     - -20.3 ps (``in_ready``)
     - 25.45%
     - 1,168: inputs 792, register copies 187, scan hops 123, other 50
   * - g2-4
     - SRAM write registers clocked one buffer earlier, SLVT repair margin -1 ps
     - -19.6 ps (``in_ready``)
     - 24.30%
     - 1,192: inputs 901, register copies 119, scan hops 87, other 59
   * - g2-5
     - -max port delays eased for the repairs after the tree
     - +11.7 ps
     - 18.23%
     - 1,149: inputs 908, register copies 111, other 54, scan hops 52
   * - g2-6, g2-7
     - SLVT twins given by script on the paths below +5 ps, in place of repair with SLVT cells free; HB4 alone in
       hold repair
     - +11.1 ps
     - 0.82%
     - 971: inputs 732, register copies 125, other 51, scan hops 33, SRAM inputs 30
   * - g2-8, g2-9
     - SRAM 8's write registers left on their leaf
     - +9.8 ps
     - 0.60%
     - 956: inputs 720, register copies 124, other 51, scan hops 37, SRAM inputs 24

g2-1 stopped in the scan order step after the tree: placement repair had sized the inverter behind ``rst_q`` up to
a CKINVDCx16, which the chain trace does not pass. Clock inverters are barred from the data paths since.

Sign-off timed g2-2 (slack and electrical: setup +23.2 ps, hold +11.1 ps) and g2-3 and g2-7 in whole runs. Both
passed every check but the views (not yet committed) and the record, and g2-3 also failed routing (three M2
end-of-line markers at one flop pin, 33.5, 66.8 um). g2-3 had setup +20.5 ps and hold +10.6 ps, 131.25 mW, 7,556.8
um2, 301,230 um of wire and a drop of 2.30% on VDD and 1.35% on VSS. g2-7 had setup +19.0 ps and hold +11.8 ps,
131.6 mW, 7,783.7 um2, 299,770 um of wire and the same drop, and its census met every target of the grade but the
clock pin slew: SRAM 8's clock buffer input saw 65.3 ps at TT, because with SRAM 8's write registers early its clock
had to be tapped at the root net (39.2 ps ahead of its launching registers) and driven along a long wire. In g2-8
it is tapped at a leaf net like the others, and the worst clock pin at TT sees 54.4 ps (census session at TT on
the flow's parasitics). g2-9 is release 1.3.

Causes and fixes
----------------

* **SLVT spread.** With SLVT cells free, ``repair_timing`` swapped 14,000 to 20,000 cells after the tree, whatever
  its margin (-1 ps in g2-4), because it aims beyond the margin on estimated wires. Release 1.3 bars SLVT cells in
  every repair and gives SLVT twins only to the cells of paths still below +5 ps after RVT and LVT repair
  (``flow/grade2/slvt_swap.tcl``): 752 cells after the tree in g2-6, none after global routing.
* **``in_ready``.** The layout tool derates the clock path to the reference pin of the port budgets at both ends of
  ``rst_n`` to ``in_ready``, and read it at -20.3 ps in g2-3 where sign-off read +23.6 ps with the same reference
  pin. Repair after the tree chased it over 30,700 cells (20,459 threshold swaps, 639 cones rebuilt, g2-4). The
  repairs after the tree now read the grade's SDC with every -max port delay eased by half the spread between the
  late and early arrival at the reference pin at SS (21.1 ps), which is what the tool adds on each side of a port
  path (``flow/grade2/repair_constraints.sdc``). Hold keeps the delays as written, since the tool and sign-off read
  input hold alike (within 0.3 ps on the five inputs compared in g2-3). Sign-off times the grade's SDC itself.
* **Hold buffers.** Most of them fix the input ports, whose paths need about 40 ps at FF against the zero minimum
  input delay. HB3 gives 26 to 32 ps there and HB4 36 to 41 ps, so release 1.3 repairs hold with HB4 alone: 882 of
  its hold cells after global routing, against 1,054 mostly HB3 in g2-5. The 74 others of release 1.3 (BUFx2 and
  BUFx4) are buffers that setup repair put in where its own sizing broke hold.
* **R2 to SRAM write registers.** These one-cell paths sit near the 12 ps margin, and a few ps of skew decide whether
  each gets a hold cell (226 in g2-2). The clock gates of SRAMs 0 to 7's write registers now hang one buffer higher
  in the tree, which took that class from 187 to 119 buffers (g2-3 to g2-4). They are the block's one named
  useful-skew group. SRAM 8's stay on their leaf (see g2-7 above); without any of them early, g2-8's first try had
  1,005 hold buffers after global routing.
* **Static drop.** See below.

Static drop at the grade's power
--------------------------------

The census of release 1.2 at the grade's power put the drop at 2.96% on VDD and 1.68% on VSS, at the SRAM supply
pins. The SRAM current reaches the VDD straps on M7, which run beside the SRAM columns (the VSS straps run over
them), only along M6. Candidates were compared with the layout tool's own grid analysis on release 1.2's routed
database, with the instance powers of the census's sign-off power run and 3.4 mW per SRAM. That analysis reads
higher than sign-off's (3.94% against 2.96% on VDD for the same grid), so only its ratios were used:

.. list-table::
   :header-rows: 1

   * - Grid
     - VDD
     - VSS
   * - release 1.2 (M6 straps at 5.4 um)
     - 3.94%
     - 2.34%
   * - M6 straps twice as wide
     - 2.80%
     - 1.92%
   * - M6 straps at 4.32 um
     - 2.15%
     - 1.80%
   * - M6 straps at 3.6 um
     - 2.52%
     - 1.42%
   * - M6 straps at 2.7 um
     - 1.85%
     - 1.05%
   * - M6 straps in the SRAM macro grid
     - not connected
     - not connected

A macro grid with M6 stripes cuts the core's M6 straps around the macro and keeps its own within the macro outline,
so the macros' VDD pins were cut off from the grid. The change is therefore the core's M6 pitch, 3.6 um, the least
change that kept both rails under release 1.2's figures with room for the ratio's error. Sign-off read 2.30% and
1.35% on g2-3. Each 0.288 um strap takes about six of the 0.064 um M6 tracks, so the M6 straps take 21% of the
horizontal M6 tracks where they took 14%.

What was not done
-----------------

* No run reached 1,000 hold buffers or fewer with HB3 in hold repair. The count of g2-6 comes from HB4.
* The planned buffer tree for the smoothed phase's fan-out and M5/M6 layer assignment for the critical classes were
  not built. The census of release 1.2 at 842 ps found the worst paths 18 to 21 cells deep with 2.6 to 8 ps of wire,
  and the grade's synthesis and repair closed those classes.
* The drop ratios come from the layout tool's analysis, not from sign-off, and the 4.32 um pitch, which read lower
  on VDD than 3.6 um, was not tried in a layout.
