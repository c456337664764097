Trial synthesis
===============

The full RTL (revision ``cfa150b``) was synthesized at the slow corner (SS, 0.63 V, 100 C) against the
functional-mode constraints, with ``clk`` at 941 ps. The run decides the lane count: the plan asks for the
``LANES`` value in the accepted range of 30 to 36 whose netlist comes nearest 50,000 instances.

Commands
--------

.. code-block:: sh

   make synth
   make synth LANES=30
   make synth LANES=36
   make equivalence

``LANES`` is overridden in synthesis only. The netlists are in ``build/synth``, ``build/synth_lanes30`` and
``build/synth_lanes36``, each with its cell list, timing report and path estimate.

Setup
-----

* RVT and LVT cells of the SS Liberty, with the register file view read last. SLVT was not offered, because the
  estimate met the clock without it.
* Every flop maps to ``DFFHQN*`` so that the layout can swap it for its ``SDFH*`` scan twin. ``DFFHQx4``, the
  falling-edge, asynchronous and latch cells and the platform's ``*x1p*`` and ``*xp*`` sizes are barred.
* Registers keep their source names and values (no merging of equal or constant registers, no inverted storage),
  and every clock gate of the RTL is kept as instantiated.
* The SDC is the project's own, so port budgets, uncertainty and derates are those of sign-off.

Results
-------

Counts include the SRAM macros. Vt shares are of all instances.

.. list-table::
   :header-rows: 1

   * - ``LANES``
     - Instances
     - Flops
     - RVT
     - LVT
     - SLVT
     - SRAMs
     - Area (um2)
     - Estimated slack (ps)
     - Worst slack before repair (ps)
     - TNS before repair (ps)
   * - 30
     - 41,852
     - 6,514
     - 29,615 (70.8%)
     - 12,229 (29.2%)
     - 0
     - 8
     - 6,470.5
     - +2
     - -189.5
     - -52,590
   * - 32
     - 43,260
     - 6,762
     - 29,827 (68.9%)
     - 13,425 (31.0%)
     - 0
     - 8
     - 6,667.6
     - +2
     - -279.6
     - -61,681
   * - 36
     - 45,771
     - 7,314
     - 32,196 (70.3%)
     - 13,566 (29.6%)
     - 0
     - 9
     - 7,140.7
     - +15
     - -284.3
     - -42,332

Each lane adds about 650 instances over a base of about 22,000 that does not scale with the lane count. No
lane count in the accepted range reaches 50,000: ``LANES = 36`` comes nearest, 4,229 short (8.5%), and 50,000
would need about 43 lanes. Scan swaps flops one for one, so it does not change the count. We set ``LANES = 36``
(commit ``349a9d2``). No logic is added to reach the planned size, so the block stays about 8% under it. The
netlist at 36 lanes after the clock-select change (``1902acc``) holds 45,846 instances.

The estimated slack includes the buffering, wires and clock tree that layout will add. The slack before repair
takes ideal clocks, wires by fan-out and no buffers on wide nets, so it shows where repair must work, not a miss.

Worst paths
-----------

At ``LANES = 32`` the ten worst endpoints before repair all start at the forced-row enable and end in the first
smoother stage, where the selected tap row feeds the 14 x 10 products.

.. list-table::
   :header-rows: 1

   * - Start
     - End
     - Stages
     - Slack (ps)
   * - ``u_packet.cfg_force_row_en``
     - ``u_phase_path.u_smoother.g_output[1].g_tap[3].g_product.stored[21]``
     - 27
     - -279.6
   * - ``u_packet.cfg_force_row_en``
     - ``u_phase_path.u_smoother.g_output[1].g_tap[3].g_product.stored[23]``
     - 26
     - -268.5
   * - ``u_packet.cfg_force_row_en``
     - ``u_phase_path.u_smoother.g_output[1].g_tap[3].g_product.stored[20]``
     - 26
     - -266.9
   * - ``u_packet.cfg_force_row_en``
     - ``u_phase_path.u_smoother.g_output[1].g_tap[3].g_product.stored[16]``
     - 26
     - -265.5
   * - ``u_packet.cfg_force_row_en``
     - ``u_phase_path.u_smoother.g_output[1].g_tap[3].g_product.stored[22]``
     - 25
     - -263.0
   * - ``u_packet.cfg_force_row_en``
     - ``u_phase_path.u_smoother.g_output[1].g_tap[3].g_product.stored[18]``
     - 25
     - -255.4
   * - ``u_packet.cfg_force_row_en``
     - ``u_phase_path.u_smoother.g_output[1].g_tap[3].g_product.stored[19]``
     - 25
     - -250.7
   * - ``u_packet.cfg_force_row_en``
     - ``u_phase_path.u_smoother.g_output[0].g_tap[6].g_product.stored[21]``
     - 25
     - -247.1
   * - ``u_packet.cfg_force_row_en``
     - ``u_phase_path.u_smoother.g_output[1].g_tap[6].g_product.stored[17]``
     - 25
     - -237.6
   * - ``u_packet.cfg_force_row_en``
     - ``u_phase_path.u_smoother.g_output[2].g_tap[3].g_product.stored[21]``
     - 25
     - -236.6

The path spends about 350 ps in the row choice, with fan-outs of 15 to 25, before the product starts, and the
product with its sum takes the rest. The estimate, with buffers on those fan-outs, meets 941 ps by 2 ps, so
this stage has no margin for placement. Registering the selected row a cycle earlier would take the choice off
the path.

Other figures from the estimate at ``LANES = 32``:

* ``rst_n`` to ``in_ready`` (port to port, 161 ps budget): 24 ps of slack.
* The output registers to ``out_data``: 42 ps of slack.

Checks
------

* The synthesized netlist at ``LANES = 32`` was proved equal to the RTL in about 30 s. The proof starts from a
  held ``rst_n``, lets registers pair freely, and lets an unknown value of the RTL take any value. The RTL has
  one such value: the quarter-wave table read in ``cpe_trig`` (``falling``) has a 7-bit index that could address
  rows past the 65 entries. It never does (the index is 1 to 64), but while the value is open the registers can
  only be paired freely, not one to one. Glitches on the clock select are not looked at, and the SRAMs are
  compared at their pins.
* The early sign-off run (lock, sdc, constrained, exceptions) passed on this netlist in both modes. It used a
  scratch design description, because the project had none yet.

Not checked
-----------

* Hold, which synthesis does not time.
* The fast corner.
* SRAM timing rests on the typical view only, so every path into or out of the macros is an estimate.
* The netlists at 30 and 36 lanes were not proved equal to the RTL.
