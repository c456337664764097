Census of release 1.2 at speed grade 2 (run census-1.2-grade2)
===============================================================

Run census-1.2-grade2 times release 1.2's routed database (``build/rec1/flow/results/asap7/cpe_slice/base/6_final.odb``)
with the grade's constraints (``constraints/cpe_slice_grade2.sdc``, clk at 842 ps) and the parasitics that release
1.2's whole sign-off run extracted (``build/signoff/cpe_slice_rec1/parasitics``). It is the first step of release 1.3
(the architecture, section "After release 1.2: speed grade 2 at 1.1875 GHz (release 1.3)"), and each fix of that
release is meant to answer a line of it. Commands:

.. code-block:: sh

   make -j3 speed-census
   make speed-census-fault

``scripts/speed_census.tcl`` times one mode and corner a session in the layout tool with four threads (setup at SS,
hold at FF, both modes), and ``scripts/speed_census.py`` merges the four sessions and the drop run into
``build/speed_census/release_1_2/census.txt`` and ``summary.txt``. A session takes under 10 s and the merge 2 s. The
static drop comes from a partial sign-off run, ``signoff run build/speed_census/release_1_2/census_grade2.toml
--only power,ir --out build/signoff/census_grade2``, which took about ten minutes.

Method
------

* Every timed endpoint (16,204 in each session) is taken with its worst path. Slack is counted as sign-off counts
  it, which on output ports adds back the part of the reference pin's derates that the layout tool leaves out.
* The classes are those of the path class report (``make path-classes``), tested on that worst path, plus "other"
  for a path in none of them. An endpoint whose path falls in several classes is counted once, in the first of
  this order: port to port, input ports, output ports, scan stitch, command path, slip monitor, then the classes
  named by one end in the report's order. No failing endpoint fell in two classes.
* The merge stops when the classes do not sum to the session's own count of endpoints under the floor (0 ps for
  setup, +7.9 ps for hold), on a line that it cannot read, or when a session is missing.
* Each session then reads the released constraints over the grade's. Its worst slack must equal release 1.2's
  sign-off figure within 1 ps, and every endpoint is set beside sign-off's own slack there.
* Depth counts the cells after the launching register. Skew is the capture clock's arrival less the launch clock's,
  both taken midway between early and late so that the derates cancel. A port path takes the reference pin of the
  port delays as its register.
* The parasitics are older than the database, because the flow wrote release 1.2's layout again after the sign-off
  run. The DEF beside the database has the sha256 that the sign-off run recorded for it, so the census takes them.
  A SPEF older than a layout that sign-off did not read stops the run.

Setup at SS
-----------

762 endpoints fail in functional mode, WNS -70.2 ps and TNS -22,331 ps. Scan shift has none: its worst path keeps
+1,892 ps.

.. list-table::
   :header-rows: 1

   * - Class
     - Failing endpoints
     - WNS (ps)
     - TNS (ps)
     - Worst slack (ps)
   * - port to port
     - 0
     -
     - 0
     - +21.2
   * - input ports
     - 0
     -
     - 0
     - +98.2
   * - output ports
     - 0
     -
     - 0
     - +165.7
   * - scan stitch
     - 0
     -
     - 0
     - +170.6
   * - command path
     - 0
     -
     - 0
     - +27.0
   * - slip monitor
     - 0
     -
     - 0
     - +50.4
   * - unwrap loop
     - 1
     - -0.1
     - -0.1
     - -0.1
   * - variance accumulators
     - 0
     -
     - 0
     - +8.5
   * - smoothed phase to the lane groups
     - 27
     - -64.8
     - -1,061.0
     - -64.8
   * - fanout to the rotators
     - 67
     - -57.9
     - -1,388.1
     - -57.9
   * - SRAM read
     - 0
     -
     - 0
     - +578.6
   * - SRAM write
     - 0
     -
     - 0
     - +300.9
   * - other
     - 667
     - -70.2
     - -19,882.2
     - -70.2
   * - total
     - 762
     - -70.2
     - -22,331.4
     -

Most of the failing endpoints (88%) lie outside the report's classes, so the classes alone would miss the main work
of the grade. By unit:

.. list-table::
   :header-rows: 1

   * - Unit (class other)
     - Failing endpoints
     - WNS (ps)
     - TNS (ps)
   * - ``u_phase_path.u_angle_b``
     - 41
     - -70.2
     - -1,493.3
   * - ``u_phase_path.u_smoother``
     - 319
     - -69.9
     - -11,812.2
   * - ``u_phase_path.u_angle_a``
     - 35
     - -65.2
     - -1,266.5
   * - ``u_phase_path.u_lookahead``
     - 102
     - -61.3
     - -1,422.0
   * - ``g_lane[*]`` (rotators)
     - 122
     - -59.0
     - -2,754.8
   * - ``u_phase_path.u_variance``
     - 44
     - -56.8
     - -1,108.6
   * - ``u_packet``
     - 3
     - -18.4
     - -21.1
   * - ``u_phase_path.u_window``
     - 1
     - -3.8
     - -3.8

Worst path of each class
------------------------

Functional mode at SS. Cells and wires are the data path after the launching register's clock-to-output. The VT
mix counts the cells of the depth (RVT/LVT/SLVT), and the fan-out is the largest on any net of the path.

.. list-table::
   :header-rows: 1

   * - Class
     - Slack (ps)
     - Start, end
     - Cells, wires (ps)
     - Depth
     - RVT/LVT/SLVT
     - Largest fan-out
     - Skew (ps)
   * - port to port
     - +21.2
     - ``rst_n``, ``in_ready``
     - 77.0, 0.7
     - 3
     - 0/3/0
     - 2 (``rst_n``)
     - 0
   * - input ports
     - +98.2
     - ``in_data[246]``, ``u_input_stage.r1_data[246]``
     - 276.1, 0.4
     - 4
     - 4/0/0
     - 2 (``in_data[246]``)
     - +4.9
   * - output ports
     - +165.7
     - ``u_output_stage.out_sof``, ``out_sof``
     - 96.0, 20.1
     - 2
     - 2/0/0
     - 2 (``_007544_``)
     - +5.7
   * - scan stitch
     - +170.6
     - ``scan_in[12]``, ``g_lane[28].u_rotator.rotated[0]`` (SI)
     - 234.6, 3.6
     - 3
     - 3/0/0
     - 2 (``scan_in[12]``)
     - -5.9
   * - command path
     - +27.0
     - ``u_input_stage.r1_data[15]``, ``u_packet.r2_data[56]``
     - 617.6, 8.7
     - 13
     - 6/7/0
     - 15 (``_043955_``)
     - -2.6
   * - slip monitor
     - +50.4
     - ``u_packet.cfg_slip_limit[1]``, ``u_slip_monitor.r8_slip``
     - 552.9, 7.2
     - 14
     - 11/3/0
     - 5 (``_005450_``)
     - +5.2
   * - unwrap loop
     - -0.1
     - ``u_phase_path.u_unwrap.unwrapped[1]``, ``unwrapped[15]``
     - 704.2, 2.6
     - 19
     - 0/19/0
     - 8 (``_015560_``)
     - 0
   * - variance accumulators
     - +8.5
     - ``u_phase_path.u_variance.r8_step[0]``, ``step_sum[13]``
     - 693.1, 2.0
     - 18
     - 3/15/0
     - 6 (``_029434_``)
     - +0.6
   * - smoothed phase to the lane groups
     - -64.8
     - ``u_phase_path.u_smoother.r15_boundary[3]``, ``u_phase_path.u_interp.r16_index[14]``
     - 719.2, 5.9
     - 21
     - 3/18/0
     - 5 (``_005520_``)
     - -3.5
   * - fanout to the rotators
     - -57.9
     - ``u_phase_path.u_fanout.r19_sin[26]``, ``g_lane[25].u_rotator.q_sin[12]``
     - 722.1, 8.0
     - 18
     - 2/16/0
     - 50 (``net3192``)
     - +4.3
   * - SRAM read
     - +578.6
     - ``u_delay_line.g_sram[8]`` (``rdata_out[26]``), ``u_delay_line.g_sram[8].read_word[26]``
     - 0, 0.1
     - 0
     - 0/0/0
     - 1 (``_007941_``)
     - +54.2
   * - SRAM write
     - +300.9
     - ``u_delay_line.line_valid[3]``, ``u_delay_line.g_sram[5]`` (``wen_in``)
     - 186.1, 66.5
     - 3
     - 3/0/0
     - 6 (``_012128_``)
     - -64.0
   * - other
     - -70.2
     - ``u_phase_path.u_angle_b.r4_x[6]``, ``u_phase_path.u_angle_b.r5_y[4]``
     - 766.1, 4.2
     - 21
     - 4/17/0
     - 15 (``_035019_``)
     - -0.5

The worst path of each failing class is deep logic with almost no wire delay and no skew to speak of, and none of
its cells is SLVT. These paths are 18 to 21 cells, mostly LVT, so threshold swaps to SLVT are the first lever that keeps the
footprint. The fan-out class is the one exception with a wide net (50 loads), which fits the planned buffer tree
for the smoothed phase. The unwrap loop sits at zero, and sign-off reads that endpoint about 1 ps better than the
layout tool at 941 ps, so it passes or fails by a picosecond. It is the one-cycle loop that pipelining cannot
remove.

Hold at FF
----------

Hold does not depend on the period here, and nothing is under the +7.9 ps floor. The worst figure equals release
1.2's sign-off (+12.5 ps).

.. list-table::
   :header-rows: 1

   * - Class
     - Worst, func (ps)
     - Worst, shift (ps)
     - Failing, under +7.9
   * - port to port
     - +27.0
     - +27.0
     - 0, 0
   * - input ports
     - +16.9
     - +16.1
     - 0, 0
   * - output ports
     - +49.2
     - +49.2
     - 0, 0
   * - scan stitch (func), scan shift (shift)
     - +12.5
     - +12.5
     - 0, 0
   * - command path
     - +33.9
     -
     - 0, 0
   * - slip monitor
     - +40.6
     -
     - 0, 0
   * - unwrap loop
     - +44.4
     -
     - 0, 0
   * - variance accumulators
     - +28.8
     -
     - 0, 0
   * - smoothed phase to the lane groups
     - +20.4
     -
     - 0, 0
   * - fanout to the rotators
     - +20.4
     -
     - 0, 0
   * - SRAM read
     - +121.8
     -
     - 0, 0
   * - SRAM write
     - +22.0
     -
     - 0, 0
   * - other
     - +17.2
     - +16.1
     - 0, 0

Static drop at the grade's power
--------------------------------

The drop run reads a generated configuration under ``build/speed_census/release_1_2/``, which includes the grade's
locked limits (3.4 mW per SRAM) and the strap feed, and points at release 1.2's routed files with both modes on the
grade's constraints. The workload ran clk at 0.842 ns.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2 at 941 ps
     - Release 1.2 at 842 ps
   * - Power at the workload, TT
     - 116.62 mW
     - 130.62 mW
   * - VDD drop
     - 2.644%
     - 2.965% (20.75 mV)
   * - VSS drop
     - 1.499%
     - 1.680% (11.76 mV)

Both nets peak at an SRAM supply pin. VDD peaks at (64.98, 49.58) um on ``u_delay_line.g_sram[3]``, and VSS at
(53.48, 9.94) um on ``u_delay_line.g_sram[0]``. The drop stays within the 3% limit, but only 0.035% is left on VDD,
as the architecture foresaw. Worst drop at each SRAM, in %:

.. list-table::
   :header-rows: 1

   * - SRAM
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
     - 8
   * - VDD
     - 2.812
     - 2.410
     - 2.825
     - 2.965
     - 2.837
     - 2.918
     - 2.302
     - 2.918
     - 2.870
   * - VSS
     - 1.680
     - 1.421
     - 1.466
     - 1.431
     - 1.598
     - 1.452
     - 1.633
     - 1.284
     - 1.632

The map gives the worst drop in % over bins of 16.85 x 15.79 um (bin centres in um, north at the top). Bins
without a pin (the notch) show a dash. Away from the SRAM column the drop stays under 0.8% on both nets.

.. code-block:: text

   VDD     x   8.4   25.3   42.1   59.0   75.8   92.7  109.5  126.4  143.2  160.1
   y 118.5    0.28   0.39   0.55   2.87   0.39      -      -      -      -      -
     102.7    0.32   0.42   0.55   2.92   0.46      -      -      -      -      -
      86.9    0.44   0.39   0.61   2.30   0.61      -      -      -      -      -
      71.1    0.44   0.48   0.66   2.92   0.56      -      -      -      -      -
      55.3    0.49   0.33   0.52   2.96   0.48   0.37   0.36   0.40   0.34   0.31
      39.5    0.51   0.33   0.56   2.82   0.72   0.39   0.32   0.38   0.45   0.38
      23.7    0.33   0.30   0.48   2.41   0.57   0.34   0.37   0.43   0.43   0.40
       7.9    0.42   0.36   0.60   2.81   0.63   0.45   0.43   0.31   0.34   0.32

   VSS     x   8.4   25.3   42.1   59.0   75.8   92.7  109.5  126.4  143.2  160.1
   y 118.5    0.36   0.36   0.52   1.63   0.61      -      -      -      -      -
     102.7    0.37   0.36   0.43   1.28   0.53      -      -      -      -      -
      86.9    0.35   0.42   0.62   1.63   0.60      -      -      -      -      -
      71.1    0.36   0.33   0.46   1.45   0.43      -      -      -      -      -
      55.3    0.40   0.37   0.52   1.60   0.49   0.37   0.37   0.35   0.41   0.34
      39.5    0.26   0.34   0.50   1.47   0.69   0.40   0.35   0.41   0.37   0.59
      23.7    0.33   0.28   0.46   1.42   0.47   0.42   0.49   0.32   0.40   0.45
       7.9    0.34   0.25   0.52   1.68   0.50   0.36   0.38   0.40   0.48   0.36

The merge also draws both nets at 2 um in ``build/speed_census/release_1_2/drop_map.png``.

Report lines
------------

.. code-block:: text

   PASS  power        4 of 4 items passed, 397 s
   PASS  ir           2 of 2 items passed, 523 s
   figures: power_mw=130.62
   period/clk: the workload test=workload runs clk at 0.842 ns, and the mode func signs it off at 0.842 ns
   drop/VDD: 2.9649 % (at most 3), 20.8 mV at u_delay_line.g_sram[3].u_sram.u_macro (64.978, 49.584)
   With the released constraints the worst slack is +28.84 ps against sign-off's +29.16 ps.
   With the released constraints the worst hold slack is +12.49 ps against sign-off's +12.48 ps.

What failed, and what was not counted
-------------------------------------

* The first drop run failed its power check ("the workload test=workload runs clk at 0.941 ns, and the mode func
  signs it off at 0.842 ns"), because the bench takes its period from the design description. The run now reads
  a copy of ``eco/design.json`` with clk at 0.842 ns, written by the make rule.
* There is no sign-off timing run at 842 ps. With the released constraints, 1,598 of the 16,204 setup endpoints
  differ from sign-off's own slack by more than 1 ps (at most +17.5 ps, sign-off the better). With each endpoint
  moved by its difference, 746 fail instead of 762. Counts near zero are uncertain by that much.
* Setup is counted at SS only and hold at FF only. The class of an endpoint follows its worst path, so a failing
  path behind a worse one at the same endpoint is not counted in its own class.
* SRAM paths, the SRAM power and therefore the drop rest on the typical-only SRAM view and the 3.4 mW estimate,
  and are estimates. The workload's activity comes from a run without cell delays, so glitch power is left out.
* The drop map covers pins only, not the grid's wires. The fault target (missing SPEF, SPEF older than an unread
  layout, an unreadable line, an endpoint removed) passed, with each fault stopping the census.
