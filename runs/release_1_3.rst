Release 1.3 (run release-1.3)
=============================

Release 1.3 is speed grade 2 of the block: revision 1, the function of releases 1.1 and 1.2, closed with ``clk`` at
1.1875 GHz (842 ps at SS) from its own synthesis on release 1.0's floorplan (outline, pins, pin order, macro places
and M7 straps). A chip closed at the faster clock takes it in place of release 1.2, which stays the block of the
1.0625 GHz grade. The census of release 1.2 at 842 ps that the fixes answer is in the record "Census of release 1.2
at speed grade 2", and the layouts that led to release 1.3 are in the record "Speed grade 2 layouts".

Run release-1.3 is ``make signoff SIGNOFF_FLAGS=--record`` on a clean clone at ``dda0b83``, placed beside the
locked limits. It rebuilt and signed off releases 1.0, 1.1 and 1.2, then synthesized and laid out release 1.3 and
signed it off, each with its own checks and run figures. It took 132 min 30 s and ended with SIGNOFF PASS for all
four configurations (29, 30, 30 and 30 checks passed), and every own check and run figure of the four releases
passed. The figures of releases 1.0 to 1.2 were those of their own release runs, and ``--record`` added release
1.3's rows to ``runs/signoff.csv`` without changing theirs. The layout of the clean clone equals the checkout's byte
for byte (DEF), and its sign-off figures equal those of run g2-9. The release bars of release 1.3 ran on
the same build afterwards (``signoff run signoff/cpe_slice_grade2.toml --release``): SIGNOFF PASS with 31 checks
passed, the record among them, nothing pending and no row that starts with 'tool:'.

Lines of the sign-off report of release 1.3::

   PASS  slack        36 of 36 items passed, 340 s
   PASS  frozen       4 of 4 items passed, 365 s
   PASS  ir           2 of 2 items passed, 1054 s
   PASS  clocks       10 of 10 items passed, 1251 s
   PASS  goals        11 of 11 items passed, 0 s
   figures: ... synth_cells=48177 cell_area_um2=7819.6 wire_length_um=3.0028e+05 power_mw=131.71 period_ns=0.842
            setup_slack_ns=0.018439 hold_slack_ns=0.011743 ...

Lines of ``make own-checks RELEASE=1.3``::

   ok    starting utilization (floorplan, cells and macros over the L): 53.59% against 53%
   ok    SLVT share: 0.60% (limit 28%), 4.24 uW of 34.51 uW cell leakage
   ok    VDD drop: 2.30% (limit 2.64%)
   ok    VSS drop: 1.35% (limit 1.50%)
   met  hold_buffers 956, at most 1000
   met  insertion_mean_ss_ps 233.1, at most 260
   met  skew_outside_groups_ss_ps 25.3, at most 50
   met  clock_pin_slew_worst_tt_ps 52.6, at most 60
   met  sram_read_hold_ss_ps 76.6, at least 40.8

Constraints of the grade
------------------------

``constraints/cpe_slice_grade2.sdc`` is the released SDC with the period of ``clk`` at 842 ps and the ``in_ready``
output delay at 337 ps. ``make grade2-sdc-difference`` reads both files on release 1.2's routed database, one mode
a session, and writes them back with the timer's ``write_sdc``. In functional mode the written constraints differ in
37 lines: the clock's period, the ``in_ready`` -max output delay and the -max delays of the 35 tester ports
(``scan_clk``, ``scan_mode``, ``scan_en``, ``scan_in*``, ``scan_out*``), which the SDC gives as 40% of the period
(376.4 ps at 941 ps, 336.8 ps at 842 ps). In scan shift they are equal::

   < create_clock -name clk -period 941.0000 [get_ports {clk}]
   > create_clock -name clk -period 842.0000 [get_ports {clk}]
   < set_input_delay 376.4000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [...] [get_ports {scan_en}]
   > set_input_delay 336.8000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [...] [get_ports {scan_en}]
   < set_output_delay 376.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [...] [get_ports {in_ready}]
   > set_output_delay 337.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [...] [get_ports {in_ready}]

There is no new exception (sign-off's exceptions check counts the same two as in release 1.2).

Fixes by census line
--------------------

Each fix answers a line of the census of release 1.2 at 842 ps. All of them went into one layout, judged after
global routing and its repair and confirmed by sign-off on the routed, extracted layout.

.. list-table::
   :header-rows: 1

   * - Census line
     - Fix
     - Release 1.2 at 842 ps
     - Release 1.3
   * - 762 endpoints fail at SS, the worst paths 18 to 21 cells deep with 2.6 to 8 ps of wire and no SLVT cell
     - synthesis of revision 1 for the grade's SDC, at high effort with area as the goal, within the starting
       utilization
     - WNS -70.2 ps, TNS -22,331 ps
     - setup +18.4 ps, 53.59% starting utilization
   * - the same
     - SLVT twins for the cells of paths still under +5 ps after RVT and LVT repair, never in hold repair
     - no SLVT cell
     - 319 SLVT cells (0.60%), 4.24 uW at TT
   * - smoothed phase to the lane groups -64.8 ps, fanout to the rotators -57.9 ps
     - none of their own: the synthesis and repair closed them, so no buffer tree of its own and no layer assignment
       were built
     - -64.8 ps, -57.9 ps
     - +21.1 ps, +39.4 ps
   * - VDD drop 2.96%, VSS 1.68% at the grade's power, peaking at the SRAM supply pins
     - M6 straps at a 3.6 um pitch (5.4 um before), on M6 as the plan allows, where the SRAM current leaves the
       column for the M7 VDD straps
     - VDD 2.96%, VSS 1.68%
     - VDD 2.30%, VSS 1.35%
   * - ``rst_n`` to ``in_ready`` has 101 ps at 842 ps
     - ``in_ready`` output delay 337 ps (the grade's limits); repairs after the tree read port paths as sign-off
       does
     - +21.2 ps
     - +20.1 ps (sign-off's reading)
   * - hold: release 1.2's 933 hold buffers, most on the input ports
     - release 1.2's tree, SRAM taps, scan order and single hold repair kept; HB4 alone in hold repair; the write
       registers of SRAMs 0 to 7 clocked one buffer early
     - 933 in release 1.2
     - 956

The SLVT cells sit on the smoother's paths: 314 of the 319 lead to a register of ``u_phase_path.u_smoother``, 3 to
``u_packet.cfg_force_row_en`` and 2 to ``u_packet.r2_data`` (the first register that each cell's output reaches).

The new M6 straps take about six of the 0.064 um M6 tracks each, so the straps take 21% of the horizontal M6
tracks where they took 14%, about 138 more tracks across the core's height. Routing stayed clean (0 router markers,
300,276 um of wire against 292,288 um in release 1.2).

Useful skew
-----------

The write registers of SRAMs 0 to 7 (368 registers behind the gates ``u_delay_line.g_sram[0-7].u_write_gate``)
are the one named group. Their gates hang one buffer higher in the tree, which clocks them 16.4 ps before the other
registers at SS (12.9 ps at TT, 11.1 ps at FF). The group is there for hold, not setup:

* Hold gain: the R2 to write register paths, one cell each, needed fewer hold cells (187 to 119 buffers in runs g2-3
  and g2-4). Their setup, which the earlier capture shortens, is a single cell against the whole period.
* Setup gain: the paths from the group into the SRAMs start earlier (SRAM write class +306.5 ps at SS).
* Hold cost: the same paths into the SRAMs lose hold, +14.8 ps at FF against +22.0 ps in release 1.2 (an estimate,
  since the SRAM has only a typical view). The SRAM taps follow the lead rule as before, 25.5 to 33.2 ps ahead of
  their launching registers at FF.

The skew over the other registers is 25.3 ps at SS, and over all registers 38.4 ps.

Hold buffers by stage
---------------------

.. list-table::
   :header-rows: 1

   * - Stage
     - Release 1.2
     - Release 1.3
   * - after detailed placement (hold repair of the placement hook)
     - 18
     - 16
   * - after the tree (setup repair's own hold fixes)
     - 
     - 46
   * - on global routes, setup repair
     - 
     - 12
   * - on global routes, hold repair
     - 915 (HB3 and HB4)
     - 882 (HB4)
   * - total in the final DEF
     - 933
     - 956

By class (census of release 1.3): inputs 720, register copies 124, other register paths 51, scan hops 37, SRAM
inputs 24. Setup repair cells: 2,241 (2,195 in release 1.2).

Release 1.2 against 1.3
-----------------------

Sign-off and census figures (release 1.2 from run release-1.2, release 1.3 from run release-1.3):

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2
     - Release 1.3
   * - Period of ``clk`` at SS
     - 941 ps
     - 842 ps
   * - Setup at SS, hold at FF, both modes
     - +29.2 ps, +12.5 ps
     - +18.4 ps, +11.7 ps
   * - Power on the workload at TT
     - 116.62 mW
     - 131.71 mW
   * - Standard cell area
     - 7,697.9 um2
     - 7,819.6 um2
   * - Wire length
     - 292,288 um
     - 300,276 um
   * - Static drop, VDD and VSS
     - 2.64%, 1.50% (3.0 mW a SRAM)
     - 2.30%, 1.35% (3.4 mW a SRAM)
   * - SLVT cells
     - 0
     - 319 (0.60%)
   * - Hold buffers
     - 933
     - 956
   * - Mean insertion delay at SS, TT, FF
     - 233.4, 175.3, 143.0 ps
     - 233.1, 174.8, 142.7 ps
   * - Skew over all registers at SS
     - 18.3 ps
     - 38.4 ps (25.3 ps outside the write group)
   * - Port registers from the mean arrival at SS
     - 8.3 ps
     - 23.7 ps
   * - Worst clock pin slew at TT
     - 55.0 ps
     - 52.6 ps
   * - SRAM read hold at SS (estimate)
     - +78.7 ps
     - +76.6 ps

Worst paths by class, from ``make path-classes`` (functional mode, in ps; release 1.2 at its own 941 ps):

.. list-table::
   :header-rows: 1

   * - Class
     - Setup, 1.2
     - Setup, 1.3
     - Hold, 1.2
     - Hold, 1.3
   * - unwrap loop
     - +98.9
     - +60.9
     - +44.4
     - +46.9
   * - variance accumulators
     - +107.5
     - +26.7
     - +28.8
     - +28.9
   * - smoothed phase to the lane groups
     - +34.3
     - +21.1
     - +20.3
     - +18.5
   * - fanout to the rotators
     - +41.1
     - +39.4
     - +20.4
     - +20.0
   * - SRAM read
     - +677.6
     - +588.5
     - +121.8
     - +118.5
   * - SRAM write
     - +399.9
     - +306.5
     - +22.0
     - +14.8
   * - input ports
     - +197.2
     - +83.1
     - +16.9
     - +22.9
   * - output ports
     - +264.7
     - +132.1
     - +49.2
     - +48.3
   * - port to port
     - +81.2
     - +20.1
     - +27.0
     - +27.5
   * - scan stitch
     - +229.9
     - +145.5
     - +12.5
     - +11.7
   * - command path
     - +126.0
     - +117.5
     - +33.9
     - +21.7
   * - slip monitor
     - +149.4
     - +69.7
     - +40.6
     - +26.6

The worst setup path of release 1.3 (+18.4 ps at sign-off) ends at ``u_phase_path.u_variance.r10_spacing7[23]``, in
no class of the report when this record was written. Since release 1.5 the report gives every endpoint a class, and
this one is in variance stages. The variance accumulators read +26.7 ps here and +90.4 ps in sign-off, whose path to the
same endpoint differs.

Port paths at release 1.2's arrivals
------------------------------------

With the chip's equalizer and demapper registers at release 1.2's mean insertion delays (233.4 ps at SS, 143.0 ps
at FF), ``make port-arrivals RELEASE=1.3`` gives input setup +104.2 ps, output setup +110.9 ps and ``rst_n`` to
``in_ready`` +20.1 ps at SS, and input hold +35.7 ps, output hold +37.6 ps and ``rst_n`` to ``in_ready`` +27.5 ps
at FF. Release 1.3's mean arrival is within 0.5 ps of release 1.2's at every corner.

What failed or went unchecked
-----------------------------

* The drop candidates were compared with the layout tool's own grid analysis, which reads higher than sign-off's.
  Only the chosen grid was confirmed by sign-off.
* The SLVT classification follows each cell's output to the first register it reaches, not the timing paths.
* The planned buffer tree for the phase fan-out and the M5/M6 layer assignment were not built, since those classes
  closed without them.
* ``rst_n`` to ``in_ready`` and the other port paths are repaired on eased -max port delays (half the clock spread
  at the reference pin, 21.1 ps). Sign-off times the grade's SDC as written.
