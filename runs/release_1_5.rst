Release 1.5 (run release-1.5)
=============================

Release 1.5 is revision 2 of derivative L32: a write of ``ERROR_FLAGS`` with bit 5 set also sets ``SLIP_COUNT`` to 0,
and ``ID`` reads ``0xC501_0220``. It is made on release 1.4's routed layout in the metal layers alone, with five gates
of spare group 4. The trials that led to it are in the record "ECO 2 on release 1.4".

Run release-1.5 is ``make signoff SIGNOFF_FLAGS=--record`` on a clean clone at ``7595398``, placed beside the locked
limits. It rebuilt and signed off releases 1.0 to 1.4, then made revision 2's sources and synthesis and the ECO on
release 1.4's rebuilt routed layout (whose DEF matched the committed start hash), and signed it off, each release with
its own checks and run figures. It took 165 min 37 s and ended with SIGNOFF PASS for all six configurations (29, 30,
30, 30, 29 and 30 checks passed), and every own check and run figure of the six releases passed, the planted-fault
cases failing as they must. Release 1.4's configuration passed with the outline in its locked limits. ``--record``
left ``runs/signoff.csv`` as it was: release 1.5's rows, written by run eco2-whole-1 on the same files, matched. Both
layout pictures equal the committed ones byte for byte. The release bars of release 1.5 ran on the same build
afterwards (``signoff run signoff/cpe_slice_l32_eco2.toml --release``): SIGNOFF PASS with 31 checks passed, the record among them, nothing pending and no row that starts with 'tool:'.

Run eco2-whole-1, a whole ``signoff run signoff/cpe_slice_l32_eco2.toml --record`` on the working build with the
files of ``7595398``, had given the same verdict and figures before.

Lines of the sign-off report of release 1.5::

   PASS  rebuilt      10 of 10 items passed, 13 s
   PASS  bench        16 of 16 items passed, 94 s
   PASS  mutants      2 of 2 items passed, 209 s
   PASS  slack        36 of 36 items passed, 243 s
   PASS  equiv        6 of 6 items passed, 274 s
   PASS  frozen       15 of 15 items passed, 307 s
           note: logic: frozen.except allows 34 changes
   PASS  lvs          7 of 7 items passed, 417 s
   PASS  rtl          7 of 7 items passed, 756 s
   PASS  drc          3 of 3 items passed, 771 s
           note: the deck ran on 45 of the die's 221 windows; --seed draws others
   PASS  goals        18 of 18 items passed, 0 s
   figures: bench_latency_cycles=22 bench_symbols_per_cycle=32 bench_lanes=32 synth_cells=45305 die_area_um2=20145
            cell_area_um2=7227.4 wire_length_um=2.7756e+05 power_mw=105.14 period_ns=0.941 setup_slack_ns=0.033517
            hold_slack_ns=0.011924 ...
   SIGNOFF PASS cpe_slice_l32_eco2: 30 passed; not applicable: antenna, levels, faults, record

Lines of ``make own-checks RELEASE=1.5`` in run release-1.5::

   ok    shapes on M1 to M7: 491630 (none on M8, M9, V7, V8, V9)
   ok    starting utilization (floorplan, cells and macros over the L): 52.92% against 53%
   ok    scan chains: 16, lengths 440 to 441 (limit 1000)
   ok    scan flops on no chain: 0 of 7049 (scan flush: BENCH PASS)
   abstract: equal to release 1.4's below the header line
   PASS edits: 32 pins edited, each below a comment and on a pin that the DEF holds
   PASS connections: every edited pin on the net that its edit names
   PASS place: 605 spare cells with release 1.4's master, place and orientation
   layers changed: M1 M2 M3 M4 V1 V2 V3; allowed: M1 M2 M3 M4 V1 V2 V3 (DEF, by net)
   met  hold_buffers 674, at most 674
   met  hold_buffers 674, at least 674
   ok    VSS drop: 1.47% (limit 1.50%)
   34 endpoints; worst setup after +92.2 ps at u_slip_monitor.slip_count[31]$_SDFFE_PP0P_/D, worst hold after +40.5 ps
   figures: groups 55, cells 605, area 66.6 um2, worst reach 14.61 um, used cells 5, used groups 1

.. image:: release_1_5_layout.png

.. image:: release_1_5_detail.png

The routed layout of release 1.5 marks the five spare cells that revision 2 uses in green. They are too small to see
at the block's scale, so the second picture shows the south-west corner (40 x 30 um), where group 4 stands beside the
slip count's low bits.

Edits and spare cells
---------------------

``flow/l32_eco2/edits.tcl`` moves 32 pins, each under a comment that gives the logic it makes. The mapping is derived
in the specification (Derivative L32, revision 2).

.. list-table::
   :header-rows: 1

   * - Spare cell (group 4)
     - Now
     - Inputs
     - Loads, farthest
   * - ``spare_4_oai22`` at (15.444, 14.310)
     - ``slip_reset``: reset or a clear
     - write of ``ERROR_FLAGS`` (3.8 um), ``r1_data[37]`` (10.9 um), run twice
     - ``spare_4_inv_0``, bit 4's AOI211 (5.3 um)
   * - ``spare_4_inv_0`` at (14.148, 14.310)
     - ``slip_run``: run and no clear
     - ``slip_reset``
     - the last gates of bits 0 to 8, the hold and load enables, ``spare_4_aoi22`` (15.7 um)
   * - ``spare_4_aoi22`` at (14.742, 14.310)
     - ``count0_load``: run and not (q0 and ``slip_run``)
     - q0 (10.1 um), ``slip_run``, reset (``net3392``) twice
     - bit 0's AO32 (10.1 um)
   * - ``spare_4_nand2_0`` at (12.852, 14.310)
     - not (a read term of ``ID`` bit 9 and not address 0)
     - ``_027181_`` (8.0 um), ``_023246_``
     - ``spare_4_inv_1`` (1.5 um)
   * - ``spare_4_inv_1`` at (14.310, 14.310)
     - the gated read term of ``ID`` bit 9
     - ``eco2_id_n``
     - the AND3 of ``r2_data[41]`` (6.2 um)

Distances are Manhattan, between cell origins. Group 4 keeps ``spare_4_nand2_1``, both NOR2, the buffer and the flop,
and the other 54 groups are whole.

Frozen figures and nets rerouted
--------------------------------

.. list-table::
   :header-rows: 1

   * - Figure (sign-off's ``frozen``)
     - Goal
     - Release 1.5
   * - ``cells_added``, ``cells_removed``, ``cells_moved``, ``cells_resized``
     - 0
     - 0, 0, 0, 0
   * - ``nets_rerouted``
     - at most 19
     - 19
   * - ports, pins, pin order, outline, placement, base layers, clock tree, logic
     - unchanged, 34 registers excepted
     - 0 changes each
   * - M5, M6, M7, V4, V5, V6
     - unchanged
     - 0 changes each

The 19 nets are the five new nets on the spare gates' outputs, eight that were routed again in full on M1 to M4, and
six whose wiring was kept and cut back, one of them (``_023246_``) with a new branch. ``runs/l32_eco2.rst`` lists them.

Mask list
---------

``views/release_1_5/cpe_slice_mask_list.csv``, from ``make mask-list`` (a flat XOR of each GDS layer against release
1.4's, 76 s):

.. list-table::
   :header-rows: 1

   * - Layer
     - Polygons of the XOR
     - Area of the XOR (um2)
   * - M2
     - 100
     - 0.431
   * - V1
     - 50
     - 0.016
   * - V2
     - 141
     - 0.046
   * - M3
     - 132
     - 1.740
   * - V3
     - 151
     - 0.065
   * - M4
     - 63
     - 2.184

Every other layer, M1 included (six more shapes that merge to the same polygons), is unchanged. A chip that took
release 1.4 needs new masks for M2, M3, M4, V1, V2 and V3.

Touched endpoints
-----------------

Every endpoint behind a cell that an edit touches, timed with each release's sign-off parasitics (``make
eco-endpoints RELEASE=1.5``), in ps:

.. list-table::
   :header-rows: 1

   * - Endpoint
     - Setup SS, 1.4
     - Setup SS, 1.5
     - Hold FF, 1.4
     - Hold FF, 1.5
   * - ``u_packet.r2_data[40]``
     - +183.2
     - +183.1
     - +50.1
     - +50.1
   * - ``u_packet.r2_data[41]``
     - +165.5
     - +165.2
     - +51.4
     - +51.5
   * - ``u_slip_monitor.slip_count[0]``
     - +461.8
     - +214.3
     - +39.6
     - +50.6
   * - ``u_slip_monitor.slip_count[1]``
     - +457.6
     - +238.0
     - +59.2
     - +59.1
   * - ``u_slip_monitor.slip_count[2]``
     - +460.5
     - +234.0
     - +60.6
     - +60.5
   * - ``u_slip_monitor.slip_count[3]``
     - +468.7
     - +278.6
     - +42.2
     - +42.2
   * - ``u_slip_monitor.slip_count[4]``
     - +466.2
     - +385.2
     - +43.7
     - +43.8
   * - ``u_slip_monitor.slip_count[5]``
     - +436.4
     - +239.0
     - +49.6
     - +49.7
   * - ``u_slip_monitor.slip_count[6]``
     - +445.0
     - +277.2
     - +44.1
     - +44.3
   * - ``u_slip_monitor.slip_count[7]``
     - +399.7
     - +277.1
     - +43.8
     - +43.8
   * - ``u_slip_monitor.slip_count[8]``
     - +361.4
     - +242.1
     - +47.3
     - +47.7
   * - ``u_slip_monitor.slip_count[9]``
     - +362.9
     - +164.6
     - +44.5
     - +43.3
   * - ``u_slip_monitor.slip_count[10]``
     - +361.9
     - +163.7
     - +51.4
     - +51.4
   * - ``u_slip_monitor.slip_count[11]``
     - +361.7
     - +163.5
     - +56.0
     - +56.0
   * - ``u_slip_monitor.slip_count[12]``
     - +369.8
     - +138.2
     - +58.5
     - +58.5
   * - ``u_slip_monitor.slip_count[13]``
     - +367.8
     - +136.5
     - +58.1
     - +58.1
   * - ``u_slip_monitor.slip_count[14]``
     - +368.3
     - +129.3
     - +60.5
     - +60.5
   * - ``u_slip_monitor.slip_count[15]``
     - +360.1
     - +161.8
     - +57.1
     - +57.1
   * - ``u_slip_monitor.slip_count[16]``
     - +335.0
     - +125.3
     - +62.8
     - +62.8
   * - ``u_slip_monitor.slip_count[17]``
     - +339.2
     - +135.5
     - +49.9
     - +49.9
   * - ``u_slip_monitor.slip_count[18]``
     - +329.1
     - +128.3
     - +54.5
     - +54.5
   * - ``u_slip_monitor.slip_count[19]``
     - +347.1
     - +158.8
     - +51.1
     - +51.1
   * - ``u_slip_monitor.slip_count[20]``
     - +263.1
     - +132.8
     - +50.5
     - +50.5
   * - ``u_slip_monitor.slip_count[21]``
     - +263.7
     - +130.4
     - +53.1
     - +53.1
   * - ``u_slip_monitor.slip_count[22]``
     - +258.9
     - +124.7
     - +56.1
     - +56.1
   * - ``u_slip_monitor.slip_count[23]``
     - +264.3
     - +156.7
     - +50.1
     - +50.1
   * - ``u_slip_monitor.slip_count[24]``
     - +215.7
     - +112.8
     - +50.2
     - +50.2
   * - ``u_slip_monitor.slip_count[25]``
     - +174.3
     - +131.2
     - +58.6
     - +58.6
   * - ``u_slip_monitor.slip_count[26]``
     - +172.7
     - +158.8
     - +52.6
     - +52.6
   * - ``u_slip_monitor.slip_count[27]``
     - +171.6
     - +155.8
     - +52.6
     - +52.6
   * - ``u_slip_monitor.slip_count[28]``
     - +144.8
     - +126.2
     - +44.9
     - +44.9
   * - ``u_slip_monitor.slip_count[29]``
     - +105.9
     - +105.4
     - +51.7
     - +51.7
   * - ``u_slip_monitor.slip_count[30]``
     - +111.5
     - +111.1
     - +43.3
     - +43.3
   * - ``u_slip_monitor.slip_count[31]``
     - +92.6
     - +92.2
     - +40.5
     - +40.5

The clear costs the count bits 100 to 250 ps of setup at SS, within the budgets of the specification, and bit 31 keeps
its +92 ps, which the carry chain sets. Bit 0's hold rises from +39.6 to +50.6 ps behind the spare AOI22, and bit 9's
falls by 1.2 ps. The two ``ID`` bits move by under 0.5 ps.

Worst paths by class
--------------------

``make path-classes`` now gives every endpoint of the block a class (15,037 in each session of releases 1.4 and 1.5),
and names the block's worst paths:

.. list-table::
   :header-rows: 1

   * - Check
     - Release 1.4
     - Release 1.5
   * - Setup at SS, functional mode
     - +33.5 ps (sign-off), pilot extraction: ``u_angle_b.r3_x[7]`` to ``r4_x[11]``
     - +33.5 ps, the same path
   * - Hold at FF
     - +11.9 ps (sign-off), SRAM write: ``g_sram[3].write_word[14]`` to the SRAM's ``wdata_in[14]``
     - +11.9 ps, the same path
   * - Setup at SS, shift mode
     - +1,888.9 ps, port to port: ``rst_n`` to ``in_ready``
     - +1,888.9 ps, the same path

.. list-table::
   :header-rows: 1

   * - Class (functional mode)
     - Setup SS, 1.4
     - Setup SS, 1.5
     - Hold FF, 1.4
     - Hold FF, 1.5
   * - slip monitor
     - +92.6
     - +92.2
     - +27.4
     - +27.4
   * - command path
     - +74.7
     - +74.4
     - +22.2
     - +22.2
   * - packet unit
     - +80.5
     - +79.6
     - +13.9
     - +13.9
   * - registered reset
     - +206.6
     - +207.8
     - +53.5
     - +52.8
   * - tap table
     - +437.1
     - +436.3
     - +61.5
     - +61.8
   * - clock gate enables
     - +156.1
     - +161.0
     - +68.1
     - +68.1
   * - input ports
     - +176.1
     - +177.3
     - +17.5
     - +17.5
   * - output ports
     - +248.0
     - +246.8
     - +46.1
     - +46.1

Every other class keeps release 1.4's worst slacks. The port and clock gate classes move by a picosecond or so
because the reset nets ``net3372`` and ``net3392``, routed again, load the reset buffers differently. The layout tool
reads the block's worst hold path as scan stitch (+12.6 ps) where sign-off reads the SRAM write above, as in release
1.4. Setup at TT and FF, the SRAM paths and the clock tree are unchanged, and the port paths at release 1.4's mean
arrivals (``make port-arrivals RELEASE=1.5``) keep release 1.4's figures: +198.0, +226.1 and +77.9 ps at SS for the
inputs, the outputs and ``rst_n`` to ``in_ready``, and +28.8, +35.4 and +28.2 ps at FF.

DRC of the changed wiring
-------------------------

Sign-off's DRC deck runs on a sample of windows, 45 of the die's 221. In run eco2-whole-1 its windows held the start
point of 716 of the 834 wiring elements that differ from release 1.4 (518 new, 316 taken off), 86% of them. Two more
runs of the deck alone with other draws (``signoff run ... --only drc --seed 2`` and ``--seed 3``) passed too, and
with them 832 of the 834 lay in a window that passed. The last two are the old and the new M3 segment of
``_004065_`` at x = 7.5 um, y = 12.0 um, next to ``r1_data[37]``, which no window held.

Not run
-------

- ``make l32-eco2-wrong-models`` runs outside CI and outside ``make signoff``. It passed on the working build.
- No DRC window held the M3 segment of ``_004065_`` at x = 7.5 um (above), and a window that holds an element's
  start point may cut the element.
