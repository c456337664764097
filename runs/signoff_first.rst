First full sign-off
===================

The routed layout was taken through the whole sign-off command, both modes at SS, TT and FF with extracted
parasitics, four times. The RTL is the frozen ``1902acc`` throughout. Command: ``signoff run
signoff/cpe_slice.toml`` (about 21 minutes; the clocks, sdc and constrained checks take most of it), then ``make
signoff`` for the last two runs.

signoff-1: the final netlist could not be read
----------------------------------------------

Every check that reads the final netlist stopped on one error::

   ERROR: Cannot add cell `\scan_en_leaf_0_0' because a signal with the same name was already created

The scan stitch named each leaf buffer of the ``scan_en`` tree after the net it drives (336 buffers), which Verilog
allows but Yosys refuses. Gate-level simulation, equivalence, structure, crossings, power, IR drop and parasitics
failed with it. Everything else passed, DRC and LVS included. The buffers are now named
``scan_en_leaf_buffer_*`` and ``scan_en_trunk_buffer_*``, and no other instance shares a name with a net.

signoff-2: static drop at the SRAMs
-----------------------------------

With the names fixed, 27 checks passed and one failed::

   fail drop/VDD: 5.0089 % (at most 3), 35.1 mV at u_delay_line.g_sram[0].u_sram.u_macro (52.126, 9.336)
   fail drop/VSS: 5.3704 % (at most 3), 37.6 mV at u_delay_line.g_sram[8].u_sram.u_macro (52.126, 113.784)

The nine worst nodes were the nine SRAMs. Away from them the drop was small (1.6 mV on average, 14.7 mV at worst on
VDD, beside the west column). Each macro draws its current through eleven M4 bars of each net, and only one core M5
strap of each net (0.12 um at a 5.4 um pitch) crossed each macro, so the whole current of a macro passed through
about eleven vias of one strap.

Note that the command adds the 3 mW of the limits to the power of the macro's own Liberty view (5.86 mW a macro
from the kit's register-file view at TT), so each SRAM draws about 8.9 mW in this analysis, three times the
requirement's estimate. The figures below rest on that.

The macro grid now has its own M5 straps at a 1.08 um pitch over each SRAM, tied to the M4 bars and to the M6
straps. The M7 pitch stays at 12 um, because the drop away from the SRAMs leaves room.

.. list-table::
   :header-rows: 1

   * - Figure
     - signoff-2
     - ir_grid
   * - drop on VDD
     - 5.01% at ``g_sram[0]``
     - 2.70% at ``g_sram[6]``
   * - drop on VSS
     - 5.37% at ``g_sram[8]``
     - 4.36% at ``clkbuf_leaf_1`` (56.754, 51.84)

In ir_grid (``--only power,ir``) the VSS drop moved to one short row between two SRAMs of the west column
(y = 51.84 um, x from 52.8 to 57.8 um). Only 13 nodes there read over 21 mV, all on that row, which carries a clock
leaf buffer. We read it as a rail segment that reaches the grid at one end only, beside the macro halo, but we
have not confirmed that in the grid. That row is the next fix.

signoff-3
---------

``make signoff SIGNOFF_FLAGS=--record`` rebuilt the routed layout with the new macro grid (commit ``a5daa2a``) and ran
the whole command and the own checks. 27 checks passed and one failed, the VSS drop, which stood in
``signoff/pending`` until signoff-4. The own checks passed (no shape above M7 in the GDS, no SLVT, nothing in the notch, 16 chains
of 457 to 458 flops, every chain flushed). The main figures are in ``runs/signoff.csv``.

.. list-table::
   :header-rows: 1

   * - Figure
     - signoff-2
     - signoff-3
   * - setup WNS at SS (both modes)
     - +25.7 ps
     - +38.1 ps
   * - hold WNS at FF (functional, shift)
     - +6.8, +6.8 ps
     - +2.3, +0.7 ps
   * - port registers from the mean arrival (limit 30 ps)
     - 23.4 ps
     - 20.4 ps
   * - clock slew at TT (limit 60 ps)
     - 33.4 ps
     - 24.0 ps
   * - static drop VDD, VSS
     - 5.01%, 5.37%
     - 2.70%, 4.36%
   * - DRC, router markers
     - 0, 0
     - 0, 0
   * - power at TT (workload)
     - 117.4 mW
     - 117.5 mW

The hold margin at FF is thin (0.7 ps in scan shift). The flow repairs hold with 5 ps of margin against its own
estimate, which sign-off's extraction reads a little worse.

signoff-4: the VSS row
----------------------

In the grid the rail of the row at y = 51.84 um ran along the lower edge of ``g_sram[4]``'s macro grid (the macro at
y = 52.92 um with a halo of 1.08 um). The core M5 straps stop where a macro grid begins, so from x = 46.4 um to its
east end at 57.9 um that rail had no strap, and the macro grid ties only M4 to M6. The macro grid now keeps its
horizontal halo and has no vertical one, so the rows above and below each macro get core straps. In ir_halo
(``--only power,ir``) VDD read 2.70% and VSS 1.32%, and the pending row was removed.

``make signoff SIGNOFF_FLAGS=--record`` then gave **SIGNOFF PASS** (28 checks passed, the rest not applicable), and
the own checks passed.

.. list-table::
   :header-rows: 1

   * - Figure
     - signoff-3
     - signoff-4
   * - setup WNS at SS (both modes)
     - +38.1 ps
     - +37.9 ps
   * - hold WNS at FF (functional, shift)
     - +2.3, +0.7 ps
     - +4.3, +2.7 ps
   * - port registers from the mean arrival
     - 20.4 ps
     - 21.3 ps
   * - static drop VDD, VSS
     - 2.70%, 4.36%
     - 2.70%, 1.32%
   * - DRC, router markers
     - 0, 0
     - 0, 0
   * - power at TT (workload)
     - 117.5 mW
     - 117.5 mW

Not run or unchecked
--------------------

* Current density is not judged (ASAP7 has no limits for it).
* The SRAM power, timing and hold figures rest on the macro's typical view and are estimates.
* The kit has no antenna rules, so the antenna check is not applicable.
