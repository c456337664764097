Release 1.1
===========

Release 1.1 of ``cpe_slice`` is revision 1 of the block (ECO 1, the pilot slip monitor), made as an ECO on release
1.0's routed database. Its sources and scripts are those of commit ``529ae6b``: release 1.0's RTL (``3762bbb``),
tests, flow and configuration unchanged, and the ECO in ``eco/``, ``flow/eco_*.tcl``, ``scripts/eco_*.py`` and
``signoff/cpe_slice_eco1.toml``. Later commits change only the README, the documents, the run records and comments.

.. figure:: eco1_layout.png

   The routed layout of release 1.1, drawn by ``make eco-picture``. The patch's cells are marked in green. Most of
   them sit in the south-west by the packet unit, and the rest lie further north along the west half.

Runs
----

.. list-table::
   :header-rows: 1

   * - Run
     - Command
     - Result
   * - release-1.1
     - ``make signoff SIGNOFF_FLAGS=--record`` on a clean clone at ``529ae6b``, beside the locked limits. It builds
       release 1.0 and signs it off, then the ECO on that database, and signs it off.
     - Release 1.0 SIGNOFF PASS with 29 checks, release 1.1 SIGNOFF PASS with 30 (frozen and rebuilt among them),
       and the own checks of both pass. ``runs/signoff.csv`` gains the rows of ``cpe_slice_eco1`` and keeps release
       1.0's unchanged. The whole target took 67 min 47 s.
   * - release-1.1, bars
     - ``signoff run signoff/cpe_slice_eco1.toml --release`` on the same build
     - SIGNOFF PASS, 31 checks passed (record, rebuilt and frozen among them) and nothing pending, in 26 min 30 s

Release 1.1's part of the run, from its report::

    PASS  frozen       6 of 6 items passed, 620 s
    PASS  equiv        6 of 6 items passed, 918 s
    PASS  goals        10 of 10 items passed, 0 s
            pass cells_added | 993 (at most 1028)
            pass cells_removed | 395 (at least 395, at most 395)
            pass cells_moved | 0 (at most 0)
            pass nets_rerouted | 2381 (at most 3298)
    SIGNOFF PASS cpe_slice_eco1: 30 passed; not applicable: antenna, levels, faults, record

The clean clone rebuilt the ECO's frozen table and timing models byte for byte equal to the committed ones (check
rebuilt, 6 of 6), and its ECO stages gave the same patch as the project's checkout: 46 new registers, 811 cone cells,
395 cells removed and 155 registers excepted.

Release 1.0 against release 1.1
-------------------------------

Figures of run release-1.1 on both layouts. Slack is in ps, setup at SS and hold at FF, in functional mode unless
said. SRAM figures rest on the macro's typical view and are estimates.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0
     - Release 1.1
   * - Setup, worst (both modes)
     - +27.9 (smoothed phase into the smoother's products)
     - +20.2 (``r7_step_b[1]`` into the variance unit)
   * - Hold, worst (both modes)
     - +9.6 (scan shift)
     - +7.9 (scan shift, ``r2_data[79]`` to ``r1_data[80]``)
   * - Port registers from the mean arrival, SS
     - 27.8 ps
     - 31.6 ps (limit 47)
   * - Worst register clock slew, TT
     - 25.4 ps
     - 53.3 ps at a new flop, ``slip_count[6]`` (limit 60)
   * - Static IR drop, VDD and VSS
     - 2.64%, 1.50%
     - 2.64%, 1.50%
   * - Power (workload, TT)
     - 118.4 mW
     - 118.7 mW, clock 5.44 mW
   * - Registers, cells placed, cell area
     - 7,500, 56,192, 7,964 um2
     - 7,546, 56,790, 8,032 um2
   * - Scan chains
     - 16 of 468 to 469
     - 16 of 471 to 472
   * - Insertion delay, mean, SS, TT and FF
     - 328.6, 232.9, 179.0 ps
     - 329.4, 233.5, 179.4 ps

Worst paths by class, from ``make path-classes`` (the layout tool's reading, with sign-off's in brackets where they
differ by over 1 ps at that endpoint):

.. list-table::
   :header-rows: 1

   * - Class
     - Setup, 1.0
     - Setup, 1.1
     - Hold, 1.0
     - Hold, 1.1
   * - Unwrap loop
     - +50.7
     - +50.2
     - +43.5
     - +43.5
   * - Variance accumulators
     - +107.0
     - +107.0
     - +28.0
     - +28.0
   * - Smoothed phase to the lane groups
     - +27.9
     - +37.0
     - +16.5
     - +16.4
   * - Fanout to the rotators
     - +42.0
     - +42.0
     - +19.3
     - +17.0
   * - SRAM read
     - +690.9
     - +690.7
     - +110.8
     - +110.8
   * - SRAM write
     - +412.4
     - +412.3
     - +19.6
     - +19.6
   * - Input ports
     - +190.8
     - +187.7
     - +14.3 (+12.7 in shift)
     - +13.8 (+12.2 in shift)
   * - Output ports
     - +250.3
     - +253.1
     - +36.2
     - +35.7
   * - Scan stitch and shift
     - +268.3
     - +218.4
     - +9.7
     - +7.8
   * - Command path, R1 to R2
     - +134.1
     - +57.1 (+68.7)
     - +29.3
     - +34.4
   * - Slip monitor
     - none
     - +93.5 (+99.3)
     - none
     - +29.2 (+36.2)

The worst setup path of release 1.1 (+20.2 ps into ``u_variance.r8_spacing1[19]``) is in no class of the script:
it starts at ``r7_step_b[1]``, one of the registers whose output now also feeds the monitor.

The command path lost 77 ps of setup. Its reply bits now come from the packet cone built alone: 12 stages from
``r1_data[13]`` to ``r2_data[41]`` with an arrival of 1,162 ps, against 13 stages and 1,113 ps in release 1.0. We
have not split that loss between cells, wires and clock. The R1 to R2 figures of ``make
command-path``, by group of endpoints:

.. list-table::
   :header-rows: 1

   * - Group
     - Setup at SS, 1.0
     - Setup at SS, 1.1
     - Hold at FF, 1.0
     - Hold at FF, 1.1
   * - Reply bits (64)
     - +134.1
     - +57.1
     - +29.3
     - +34.4
   * - Error flags (5, then 6)
     - +332.9
     - +98.9
     - +47.4
     - +47.8
   * - Configuration registers (70, then 82)
     - +234.0
     - +175.0
     - +46.7
     - +51.0

What stays open
---------------

* A new flop's clock pin, ``slip_count[6]``, sees 53.3 ps of slew at TT (65.8 ps at SS), the worst of the block and
  within the 60 ps that sign-off holds at TT. The rule that keeps new flops off leaves with little launch slack sent
  the counter to a farther leaf. A placement of the new flops by their leaf, or one leaf buffer of their own, is what
  we would try next.
* Setup lost 7.7 ps and hold 1.7 ps against release 1.0 on release 1.0 paths (run record eco1).
* Everything that stands open for release 1.0 stands for release 1.1 too (README).
