Release 1.4 (run release-1.4)
=============================

Release 1.4 is derivative L32 of the block: revision 1 at 32 lanes (32 symbols per cycle, 34 GBd at 1.0625 GHz),
with eight SRAMs, an outline of 163.620 x 123.120 um, its own pins and abstract, and 55 groups of spare cells for a
later fix in the metal layers alone. It is a new hand-off. The 36-lane releases stay as they are. The layouts that
led to it are in the record "Derivative L32 layouts".

Run release-1.4 is ``make signoff SIGNOFF_FLAGS=--record`` on a clean clone at ``86f4ca6``, placed beside the
locked limits. It rebuilt and signed off releases 1.0 to 1.3, then made the 32-lane sources, synthesized and laid out
release 1.4 and signed it off, each with its own checks and run figures. It took 152 min 36 s and ended with SIGNOFF
PASS for all five configurations (29, 30, 30, 30 and 29 checks passed), and every own check and run figure of the
five releases passed. The figures of releases 1.0 to 1.3 were those of their own release runs, and ``--record``
added release 1.4's rows to ``runs/signoff.csv`` without changing theirs. Its layout picture equals the
committed one byte for byte, and its recorded figures equal those of run l32-5. The release bars of release 1.4 ran on the same build
afterwards (``signoff run signoff/cpe_slice_l32.toml --release``): SIGNOFF PASS with 30 checks passed, the record
among them, nothing pending and no row that starts with 'tool:'.

Lines of the sign-off report of release 1.4::

   PASS  structure    6 of 6 items passed, 74 s
   PASS  equiv        6 of 6 items passed, 256 s
   PASS  slack        36 of 36 items passed, 289 s
   PASS  rtl          7 of 7 items passed, 813 s
   PASS  ir           2 of 2 items passed, 860 s
   PASS  goals        12 of 12 items passed, 0 s
   figures: bench_latency_cycles=22 bench_symbols_per_cycle=32 bench_lanes=32 synth_cells=45159
            die_area_um2=20145 cell_area_um2=7227.4 wire_length_um=2.775e+05 power_mw=105.14 period_ns=0.941
            setup_slack_ns=0.033517 hold_slack_ns=0.011924 ...

Lines of ``make own-checks RELEASE=1.4``::

   ok    starting utilization (floorplan, cells and macros over the L): 52.92% against 53%
   ok    density south-west: 0.599 (2386 of 3984 um2), mean 0.574
   ok    scan chains: 16, lengths 440 to 441 (limit 1000)
   ok    SLVT share: 0.00% (limit 28%), 0.00 uW of 23.06 uW cell leakage
   ok    VDD drop: 2.61% (limit 2.64%)
   ok    VSS drop: 1.47% (limit 1.50%)
   met  hold_buffers 674, at most 900
   met  insertion_mean_ss_ps 243.4, at most 260
   met  skew_all_ss_ps 19.6, at most 50
   met  clock_pin_slew_worst_tt_ps 36.3, at most 60
   met  sram_read_hold_ss_ps 76.2, at least 40.8
   PASS reach: worst 14.61 um against 15 um, cell hold6024, group 9
   figures: groups 55, cells 605, area 66.6 um2, worst reach 14.61 um
   scan flush: PASS

.. image:: release_1_4_layout.png

The routed layout above marks the spare cells in green: 55 groups on the lattice over the L.

Spare cells
-----------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.4
   * - Groups, cells
     - 55 groups of 11 cells (ten spares and a tie cell), 605 cells, 1.2% of the 49,779 placed cells
   * - Area
     - 66.6 um2 (1.210 um2 a group), 0.9% of the cell area
   * - Reach
     - every standard cell within 14.61 um (Manhattan, cell centre to group centre) of a group, against 15 um
   * - Spare flops
     - 55 ``SDFHx1``, each on a leaf of the tree, its scan enable on ``scan_en`` and in its neighbours' chain
   * - List
     - ``views/release_1_4/cpe_slice_spare_cells.csv``, written by ``scripts/spare_cells.py`` from the routed DEF

The check fails on a copy of the DEF with one spare unfixed, one spare input moved to another group's tie and one
group removed (``make own-spares-fault RELEASE=1.4``).

Hold buffers by stage
---------------------

.. list-table::
   :header-rows: 1

   * - Stage
     - Release 1.2
     - Release 1.4
   * - after detailed placement (hold repair of the placement hook)
     - 18
     - 9
   * - after the tree (setup repair's own hold fixes)
     -
     - 14
   * - on global routes, setup repair
     -
     - 26
   * - on global routes, hold repair
     - 915 (HB3 and HB4)
     - 625 (HB4)
   * - total in the final DEF
     - 933
     - 674

By class (census of release 1.4): inputs 461, register copies 159, other register paths 27, scan hops 18, SRAM
inputs 9. Setup repair cells: 2,036 (2,195 in release 1.2).

Release 1.2 against 1.4
-----------------------

Sign-off and census figures (release 1.2 from run release-1.2, release 1.4 from run release-1.4):

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2 (36 lanes)
     - Release 1.4 (32 lanes)
   * - Outline
     - 168.480 x 126.360 um
     - 163.620 x 123.120 um
   * - Cells at synthesis, registers
     - 48,497, 7,546
     - 45,159, 6,994
   * - Setup at SS, hold at FF, both modes
     - +29.2 ps, +12.5 ps
     - +33.5 ps, +11.9 ps
   * - Power on the workload at TT
     - 116.62 mW
     - 105.14 mW
   * - Standard cell area
     - 7,697.9 um2
     - 7,227.4 um2 (goal 7,237 um2)
   * - Wire length
     - 292,288 um
     - 277,496 um
   * - Static drop, VDD and VSS
     - 2.64%, 1.50%
     - 2.61%, 1.47%
   * - Hold buffers
     - 933
     - 674
   * - Mean insertion delay at SS, TT, FF
     - 233.4, 175.3, 143.0 ps
     - 243.4, 180.9, 146.2 ps
   * - Levels of the tree
     - 8
     - 9
   * - Skew over all registers at SS
     - 18.3 ps
     - 19.6 ps
   * - Port registers from the mean arrival at SS
     - 8.3 ps
     - 10.3 ps
   * - Worst clock pin slew at TT
     - 55.0 ps
     - 36.3 ps
   * - SRAM read hold at SS (estimate)
     - +78.7 ps
     - +76.2 ps

Worst setup at SS and hold at FF by class, functional mode (``make path-classes``):

.. list-table::
   :header-rows: 1

   * - Class
     - Setup, 1.2
     - Setup, 1.4
     - Hold, 1.2
     - Hold, 1.4
   * - unwrap loop
     - +98.9 ps
     - +83.5 ps
     - +44.4 ps
     - +38.0 ps
   * - variance accumulators
     - +107.5 ps
     - +113.5 ps
     - +28.8 ps
     - +28.8 ps
   * - smoothed phase to the lane groups
     - +34.3 ps
     - +50.2 ps
     - +20.3 ps
     - +21.5 ps
   * - fan-out to the rotators
     - +41.1 ps
     - +42.7 ps
     - +20.4 ps
     - +21.8 ps
   * - SRAM read
     - +677.6 ps
     - +668.7 ps
     - +121.8 ps
     - +117.9 ps
   * - SRAM write
     - +399.9 ps
     - +422.6 ps
     - +22.0 ps
     - +15.0 ps
   * - input ports
     - +197.2 ps
     - +176.1 ps
     - +16.9 ps
     - +17.5 ps
   * - output ports
     - +264.7 ps
     - +248.0 ps
     - +49.2 ps
     - +46.1 ps
   * - port to port (``rst_n`` to ``in_ready``)
     - +81.2 ps
     - +77.9 ps
     - +27.0 ps
     - +28.2 ps
   * - scan stitch
     - +229.9 ps
     - +209.9 ps
     - +12.5 ps
     - +12.6 ps
   * - command path
     - +126.0 ps
     - +74.7 ps
     - +33.9 ps
     - +22.2 ps
   * - slip monitor
     - +149.4 ps
     - +92.6 ps
     - +40.6 ps
     - +27.4 ps

The worst path of the block (+33.5 ps at SS) lay in none of these classes when this record was written. Since
release 1.5 every endpoint has a class (``runs/release_1_5.rst``), and that path, from ``u_angle_b.r3_x[7]`` to
``r4_x[11]``, is in the class pilot extraction. The unwrap loop, the variance
accumulators and the smoothed phase are set by logic depth (17 to 22 stages, at most 5.5 ps of wire), as in
release 1.2.

Port paths at the block's own mean arrivals
-------------------------------------------

``make port-arrivals RELEASE=1.4`` times the port paths with the chip's equalizer and demapper registers at the
block's mean clock arrival (243.4 ps at SS, 146.2 ps at FF): at SS input setup +198.0 ps, output setup +226.1 ps
and ``rst_n`` to ``in_ready`` +77.9 ps, at FF input hold +28.8 ps, output hold +35.4 ps and ``rst_n`` to
``in_ready`` +28.2 ps. Timed against the SDC's own reference (the port budgets from the clock arrival at the
reference pin, derated on both sides), the same paths read +176.1, +215.1 and +34.0 ps at SS and +17.5, +29.8 and
+5.6 ps at FF.

What was not checked
--------------------

* SRAM timing and power rest on the macro's typical view and are estimates.
* Rotator group 3 stands at the bend north of the south-east quarter (record "Derivative L32 layouts").
* The cell area lies 9.6 um2 under its goal.
