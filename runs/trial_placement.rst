Trial placement
===============

The first two layouts took the synthesized netlist through the floorplan, scan swap, pin and SRAM placement, the
power grid, global placement, scan stitching, repair and detailed placement. They judge the floorplan and the
RTL's timing before the clock tree. Commands: ``make place``, ``make check-floorplan`` and ``make place-picture``.

.. image:: cpe_slice_placed.png

The picture shows the run place-36: placement density, the SRAM columns, the M7 straps and the empty north-east
quarter.

Timing at SS
------------

Clocks are ideal, so the 5% window the trial aims at (worst slack no worse than -47 ps) is judged on estimated
wires. Both runs meet it with margin.

.. list-table::
   :header-rows: 1

   * - Stage
     - place-32 WNS (ps)
     - place-36 WNS (ps)
   * - global placement
     - -48.9
     - -267.9
   * - detailed placement
     - -22.5
     - -75.6
   * - after setup repair
     - +40.4
     - +50.1

In place-36 the worst endpoints are the smoother's 14 x 10 products (``u_smoother.g_output[*].g_tap[*]``, +52 to
+57 ps), behind the choice of the tap row, and one input-stage path into the packet stage (+50.1 ps). The three
one-cycle loops are reported on their own:

.. list-table::
   :header-rows: 1

   * - Loop register
     - place-32 slack (ps)
     - place-36 slack (ps)
   * - ``u_unwrap.unwrapped`` (16 bits)
     - +86.6
     - +105.6
   * - ``u_variance.accumulator1`` (39 bits)
     - +301.7
     - +198.8
   * - ``u_variance.accumulator7`` (39 bits)
     - +326.5
     - +233.1

Clock select
------------

In place-32 the worst setup endpoint was not a register but a clock gating check on ``scan_clk`` (+40.4 ps setup,
-467 ps hold at FF in functional mode). Synthesis had mapped the root clock select to a consensus gate,
``OA222 (A1 = ~scan_mode, A2 = scan_clk, B1 = scan_mode, B2 = clk, C1 = scan_clk, C2 = clk)``, which case analysis
on ``scan_mode`` cannot cut because ``scan_clk`` and ``clk`` share the last term. The select is now an inverter and
an AO22 of the kit inside ``cpe_clock_mux``, kept as written by synthesis. In place-36 the gating check is gone and
the worst endpoint is a register.

Floorplan
---------

``make check-floorplan`` on place-36 (0 misses):

.. list-table::
   :header-rows: 1

   * - Figure
     - place-36
   * - die
     - 165.780 x 124.740 um
   * - L-shaped core
     - 14,886.7 um2
   * - starting utilization over the L
     - 52.88%
   * - utilization after placement
     - 55.01%
   * - density south-west
     - 0.567
   * - density north-west
     - 0.553
   * - density south-east
     - 0.569
   * - density north-east (notch)
     - 0 (no rows)
   * - spread from the mean of 0.563
     - 1.8% at most, against 10%
   * - SRAMs
     - 9, in lane order, narrowest channel 5.42 um
   * - scan chains
     - 16, 457 to 458 flops
   * - shapes above M7
     - 0

Open after this run
-------------------

* Hold is not repaired before the clock tree. At FF the SRAM write pins miss by up to 6.4 ps (1,034 ps of TNS over
  about 330 pins), as the design review expected. The plan answers it by clocking the macros early.
* Nothing is routed, so congestion, overflow and DRC are not known.
* The outline is sized from the measured area for now. It is fixed at RTL freeze.
* The M7 strap pitch (12 um) is a placeholder until the static IR drop is measured.
