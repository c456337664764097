Worst paths by class and clock figures (run release-1.0)
========================================================

Run release-1.0 is ``make signoff SIGNOFF_FLAGS=--record`` on a clean clone at ``2adad1a``. After the sign-off run,
``make clock-figures`` and ``make path-classes`` time the routed layout with the sign-off parasitics, one corner a
session (setup at SS, hold at FF), and group the worst endpoints by class. Both gave the same figures, to the last
digit, on the layout of run signoff-6 in the project's own checkout. Slack is in ps. Where the layout tool and
sign-off differ at one endpoint, sign-off's reading is given in brackets. SRAM paths rest on the typical-only macro
view and are estimates.

The worst slack of each mode and corner agrees with the sign-off report within 0.1 ps (setup +27.85 against
+27.94 at SS, hold +9.70 against +9.60 at FF, in both modes). The layout tool reads output-port slacks 21 to 54 ps
below sign-off, because it times an output delay against the budget's reference pin from the other side, and the
script adds that difference back.

Worst paths by class
--------------------

.. list-table::
   :header-rows: 1

   * - Class
     - Setup at SS
     - Hold at FF
     - What limits it
   * - Unwrap loop (``unwrapped``)
     - +50.7
     - +43.5
     - setup: 18 stages of adders from ``r7_step``; hold: derates on the unshared clock paths (22.8 ps)
   * - Variance accumulators (``accumulator1``, ``accumulator7``, ``step_sum``)
     - +107.0 (+110.8)
     - +28.0
     - setup: 18 stages into ``step_sum[24]``; hold: the one-cell loop of ``accumulator7[0]`` against a 14.4 ps hold
       time
   * - Smoothed phase to the lane groups
     - +27.9
     - +16.5
     - setup: 21 stages from ``r15_boundary[33]`` to ``r16_index[20]`` and -38.4 ps of skew; hold: one buffer from
       ``r17_sin[4]`` to ``r18_sin[4]``, with 20.2 ps of derates
   * - Fanout to the 36 rotators
     - +42.0 (+46.4)
     - +19.3
     - setup: 19 stages into the rotator products; hold: one inverter from ``r18_cos[19]`` to ``r19_cos[19]``
   * - SRAM read
     - +690.9
     - +110.8 (+112.6)
     - setup: the macro's clock-to-output (239.8 ps); hold: the SRAM clock lead (+52.1 ps of skew)
   * - SRAM write (every macro input)
     - +412.4 (+414.3)
     - +19.6 (+17.2)
     - setup: the clock lead (-118.5 ps on ``wen_in``); hold: the macro's 50 ps hold time against 55.3 ps of
       launch at ``g_sram[3]``
   * - Input ports
     - +190.8 (+188.6)
     - +14.3
     - the 376 ps input budget; ``in_data[93]`` already has three hold buffers
   * - Output ports
     - +250.3 (+252.4)
     - +36.2
     - the 424 ps output budget
   * - ``rst_n`` to ``in_ready``
     - +78.7
     - +28.5
     - both port budgets
   * - Scan shift (shift mode)
     - +9086.9
     - +9.7 (+9.6)
     - hold: an abutting chain hop with no cell between the smoother taps, 13.3 ps of derates and 3.5 ps of skew

The table gives the functional mode, and the last row the scan shift mode. In scan shift the port classes read
+12.7 ps of hold on the inputs, +36.2 ps on the outputs and +28.5 ps from ``rst_n`` to ``in_ready``. Setup in shift
is at least +5,622 ps in every class.

Some lines of the report::

    smoothed phase to the lane groups: worst setup slack +27.9 ps
      start u_phase_path.u_smoother.r15_boundary[33]$_DFF_P_/QN (SDFHx2_ASAP7_75t_L) at 460.0 ps
      end u_phase_path.u_interp.r16_index[20]$_DFF_P_/D (SDFHx3_ASAP7_75t_R)
      launch clock 379.2 ps, capture clock 288.3 ps, skew -38.4 ps, clock derates less CRPR 39.1 ps
      data path 695.6 ps over 27 um: stages 21, cells 691.9 ps (buffers and inverters 113.7 ps), wires 3.8 ps

    SRAM write: worst hold slack +19.6 ps
      endpoint +19.6 ps (sign-off +17.2 ps) u_delay_line.g_sram[3].u_sram.u_macro/wdata_in[2]
      hold budget: 55.3 ps from the launching clock pin against skew -31.8 ps, derates 9.5 ps,
        hold time and uncertainty 58.0 ps

    scan stitch: worst hold slack +9.7 ps
      endpoint +9.7 ps (sign-off +9.6 ps) u_phase_path.u_smoother.g_output[2].g_tap[5].g_product.stored[6]$_DFF_P_/SI
      hold budget: 40.6 ps from the launching clock pin against skew +3.5 ps, derates 13.3 ps,
        hold time and uncertainty 14.1 ps

No setup class has less than 20 ps. These hold classes do, and we would try the following next:

* Scan shift (+9.6 ps). A delay cell on the few chain hops below 15 ps, or stitching within a clock leaf where the
  placement order allows. Raising the flow's hold margin for all paths cost setup in run hold-12, and these hops
  have 10 ns of setup to spare.
* Input ports (+14.3 ps, +12.7 ps in scan shift). The input registers are the latest port registers (27.8 ps after the mean at SS) and the
  minimum input delay counts from the mean, so moving their leaf buffers about 10 ps earlier helps hold and costs
  input setup, which has 190 ps.
* SRAM write (+17.2 ps at sign-off). The clock lead of ``g_sram[0]`` to ``g_sram[3]`` at FF is 33 to 41 ps against
  51 to 62 ps for the other five, and the lead pays the macro's hold time one for one. Tapping their clock buffers
  from an earlier net would even it out, and SRAM read hold (+110 ps) and write setup (+412 ps) can absorb it.
* Smoothed phase (+16.5 ps) and fanout (+19.3 ps). These are one-cell copies from register to register with large
  setup, so a delay cell on each costs no setup.

Clock figures
-------------

``clk`` in functional mode. Arrivals are midway between early and late, so the derates cancel.

.. list-table::
   :header-rows: 1

   * - Corner
     - Mean insertion delay
     - Earliest to latest
     - Skew, all registers
     - Skew, port registers
     - Port registers from the mean
   * - SS
     - 328.6
     - 289.5 to 367.1
     - 77.6
     - 54.6
     - 27.8
   * - TT
     - 232.9
     - 204.0 to 265.6
     - 61.6
     - 47.8
     - 25.8
   * - FF
     - 179.0
     - 156.3 to 207.7
     - 51.4
     - 43.8
     - 23.6

* SRAM clock lead, the mean arrival at a macro's registers less its clock pin: 33 to 41 ps for ``g_sram[0]`` to
  ``g_sram[3]`` and 41 to 62 ps for the others at FF; 67 to 81 ps and 103 to 122 ps at SS. The flow aims at 25 ps
  before the earliest launching register, a different measure.
* Worst clock slew at the register clock pins: 35.9 ps at SS, 25.5 ps at TT (sign-off's figure, limit 60 ps) and
  20.8 ps at FF.
* 422 clock buffers, no clock inverters and 145 clock gates. 5,479 of the 7,500 registers (73.1%) are behind a
  gate.
* The clock takes 5.34 mW of 118.36 mW (4.5%) in the sign-off power report (TT, workload run). Of the total,
  79.7 mW is the SRAMs', an estimate from the macro's view and the specification's 3 mW.

Weaknesses found
----------------

These pass every check and are listed because the measurements showed them:

* The clock pin of the clock gate ``u_coef_table.g_entry[9]`` sees 62.6 ps of slew at TT (83.7 ps at SS), above the
  60 ps that sign-off holds the register clock pins to. Sign-off does not judge gate pins.
* The inputs of the SRAM clock buffers see 140 to 156 ps of slew. The two timers differ by 2.4 ps of SRAM write
  hold on that stage.
* The layout tool and sign-off differ by 2 to 4 ps at a few endpoints (``q_sin[12]``, ``step_sum[24]``, the SRAM
  write hold), which the script reports and does not correct.

What was not done
-----------------

The script compares each class's endpoints with sign-off's slack at the same endpoints. It does not search
sign-off's own reports for the worst endpoint of each class. Setup paths outside the classes are not reported;
the next ones are the smoother products from ``cfg_force_row_en`` (+28.4 ps), the CORDIC angle stage (+28.8 ps) and
the rotator products fed from the SRAM read registers (+32.0 ps). The failing cases of the two scripts were run once on bad
copies of their inputs and are not part of ``make signoff``. Each stopped the target with a message and no figure::

    Error: clock_figures.tcl, 9 clock figures: .../missing_run/parasitics/SS.spef is missing
    clock figures: .../bad_run/report.json: no clock or total power in the power check (KeyError('clock_power_mw'))
    clock figures: tt_bad.txt:5: line not understood: 'skew_ps n/a'
    path classes: worst setup slack +27.85 ps differs from sign-off's +29.94 ps by more than 1 ps
