Integration notes
=================

``cpe_slice`` is handed to chip integration as a hardened block: the GDS, a LEF abstract, Liberty timing models,
the routed netlist, SPEF for each corner and an SDC for each mode. ``make views`` builds all of them from the
routed layout into ``build/views/``. The SPEF is OpenROAD's extraction of the routed DEF with the kit's rules and
cut resistances, the parasitics with which sign-off times the block, and the models and SDCs are written with it.
The abstract and the timing models are also committed in ``views/``, and every sign-off run proves the committed
copies equal to the rebuilt ones. The figures below come from run release-1.0
unless another run is named.

Outline
-------

The block is a rectangle of 168.480 x 126.360 um with its north-east quarter left to the chip's frequency-offset
estimator. Coordinates are in um from the block's south-west corner.

.. list-table::
   :header-rows: 1

   * - Region
     - x
     - y
   * - Die
     - 0 to 168.480
     - 0 to 126.360
   * - Notch, outside the block
     - 84.240 to 168.480
     - 63.180 to 126.360
   * - Core rows, west half
     - 1.080 to 83.160
     - 1.080 to 125.280
   * - Core rows, east half
     - 83.160 to 167.400
     - 1.080 to 62.100

No cell, wire, via, pin or strap of the block lies in the notch, and the GDS holds no shape there on any layer of
the kit. The chip may place and route there on every layer. The abstract gives the L-shaped outline as a polygon on
the OVERLAP layer. A reader whose technology LEF has no OVERLAP layer (the kit's has it commented out) drops the
outline with a warning and keeps the rest, so the chip must then keep the notch open for its own use with a
blockage of its own.

The SRAMs have no layout in the kit, so their cells in the GDS are empty. A chip-level DRC or LVS sees them as
black boxes with the pins of their LEF.

Pins
----

Signal pins reach 0.084 um (M4 and M5) or 0.070 um (M6) into the block from its edge, and keep the positions at
which they were routed.

.. list-table::
   :header-rows: 1

   * - Interface
     - Pins
     - Edge
     - Layers
     - Order, south to north or west to east
   * - Equalizer input
     - ``in_data[431:0]``, ``in_valid``, ``in_mark``, ``in_sof``, ``rst_n``, ``in_ready``
     - west, y = 1.200 to 125.160
     - M4 and M6 in turn
     - ``in_data`` bit 0 at the south end, in lane and bit order; the controls between bits 215 and 216, at
       y = 62.6 to 63.8
   * - Demapper output
     - ``out_data[431:0]``, ``out_valid``, ``out_mark``, ``out_sof``
     - east, y = 1.152 to 62.040
     - M4 and M6 in turn
     - the same order as the input, controls between bits 215 and 216, at y = 31.4 to 31.8
   * - Clock and test
     - ``clk``, ``scan_clk``, ``scan_mode``, ``scan_en``
     - south, x = 69.9 to 71.7
     - M5
     - ``scan_mode``, ``clk``, ``scan_clk``, ``scan_en``
   * - Scan chains
     - ``scan_in[15:0]``, ``scan_out[15:0]``
     - south, x = 4.5 to 160.0
     - M5
     - chain 0 at the west end, each ``scan_out`` about 1 um east of its ``scan_in``

Lane ``i`` of either bus is bits ``[12i+11:12i]``, with I in the upper six bits. The pins of one edge stand about
0.28 um apart (west) and 0.14 um apart (east), so the chip should route the buses in lane order straight up to the
edge, on the same two layers.

Power
-----

VDD and VSS are M7 straps, 0.544 um wide, running south to north. Each net has 14 straps at a pitch of 12 um, and
the two nets alternate 6 um apart: VSS at x = 4.08 + 12k and VDD at x = 10.08 + 12k (centres, k = 0 to 13). The
seven straps of each net in the west half run from y = 1.071 to 125.289, and the seven in the east half from
y = 1.071 to 63.108, just short of the notch. In the abstract every strap is a power or ground pin of its full
length, and M7 beside each strap is open from one end of the block to the other.

M7 is the top metal of the stack, so the chip's supply must reach the straps from above (bumps or a redistribution
layer) or end-on along M7. The static drop depends on which it is.

.. list-table::
   :header-rows: 1

   * - Supply feed
     - VDD drop
     - VSS drop
     - Run
   * - Over the whole length of every strap (the sign-off case)
     - 2.64% (18.5 mV)
     - 1.50% (10.5 mV)
     - release-1.0
   * - Only where each strap ends at the block's edge (south, north and notch edges)
     - 25.1% (176 mV)
     - 22.1% (155 mV)
     - ir-edges

Both analyses take the workload's activity at TT (0.7 V) and the sign-off power of 118.4 mW. The worst points lie
at the SRAMs in both cases. The specification's limit of 3% per rail covers the block and the chip's grid
together, since their drops add. A block fed along its straps leaves 0.36% (2.5 mV) on VDD and 1.50% (10.5 mV) on
VSS to the chip's grid, measured at the straps. Fed only at the edges, the block alone exceeds the limit eight
times over, so the straps must be fed along their length.

The run ir-edges is ``signoff run signoff/cpe_slice.toml -D feed=edges --only power,ir --out
build/signoff/ir_edges``, with the 28 feed points of each net that ``signoff/power_edges.toml`` lists. Its verdict
is FAIL, as expected, and it is not part of the sign-off.

Clock
-----

``clk`` drives every register and the nine SRAMs through one tree. ``scan_mode`` selects ``scan_clk`` in place of
``clk`` at the root of the tree, so in scan shift the same tree carries the test clock. The SRAMs are clocked ahead
of their registers on purpose, for hold at their inputs (see the specification, Clocking).

.. list-table::
   :header-rows: 1

   * - Corner
     - Mean insertion delay at the registers (ps)
     - Earliest to latest register (ps)
     - Port registers from the mean (ps)
   * - SS
     - 328.6
     - 289.5 to 367.1
     - 27.8
   * - TT
     - 232.9
     - 204.0 to 265.6
     - 25.8
   * - FF
     - 179.0
     - 156.3 to 207.7
     - 23.6

The port budgets of the specification (input delay 376 ps, output delay 424 ps) count from the mean arrival of
``clk`` at the block's registers, not from the ``clk`` pin. The chip must therefore clock its equalizer and
demapper registers with the block's insertion delay at each corner, or take the difference out of their budgets.
The SDC files carry the budgets as numbers against the register nearest the mean arrival. Their headers give
that register's clock arrival, the mean over the registers as in the table above, and the mean with the nine SRAM
clock pins, from which sign-off counts the budgets (up to 0.1 ps lower).

Reset and ``in_ready``
----------------------

``rst_n`` is synchronous to ``clk`` and active low. It is registered with the other inputs, so the block is reset
one cycle after the pin. ``in_ready`` is ``rst_n`` AND its value of the previous cycle, which is the one
combinational path from an input to an output (``rst_n`` to ``in_ready``, about 60 ps at SS). The constraints give
``rst_n`` 376 ps before the block and ``in_ready`` 376 ps after it, so the chip's reset synchronizer and the
equalizer share those budgets as they do on the data bus. No beat is accepted while ``rst_n`` is low or in the first cycle after it rises. The
interface note gives the rest.

Scan
----

The block has 16 scan chains of 468 or 469 flops, with every flop of the design on a chain and the SRAMs not
scanned. In scan shift ``scan_mode`` and ``scan_en`` are high, ``scan_clk`` (10 ns) clocks the whole block, and
every clock gate is open. In functional operation both are low and ``scan_clk`` is unused. The kit's scan flops have
only an inverted output, so some chains invert from ``scan_in`` to ``scan_out``: ``make own-scan-flush`` shifts
patterns through every chain of the routed netlist and prints the length and inversion of each.

Timing models
-------------

.. list-table::
   :header-rows: 1

   * - File
     - Mode
     - Corner
   * - ``cpe_slice_func_ss.lib``
     - functional
     - SS, 0.63 V, 100 C
   * - ``cpe_slice_func_tt.lib``
     - functional
     - TT
   * - ``cpe_slice_func_ff.lib``
     - functional
     - FF
   * - ``cpe_slice_shift_ss.lib``
     - scan shift
     - SS
   * - ``cpe_slice_shift_ff.lib``
     - scan shift
     - FF

Each model was written by ``write_timing_model`` from the routed layout, in a session with only its own corner
loaded, that corner's SPEF and the mode's constraints. With several corners loaded, the fast model takes the slow
clock-to-output and would hide hold misses at the chip. The constraints leave out ``set_driving_cell`` for the
models, so that no arc holds the driver's delay. Setup and hold include the block's 5% derates (10% on the SRAMs)
but no clock uncertainty, and delay arcs carry no derate, since the chip derates them as its own cells. The
functional models hold the arc from ``rst_n`` to ``in_ready``.

``make check-views`` times the routed block with the parasitics of the release's sign-off run at every point of
every model's tables, one corner a session, and compares setup and hold of every input, clock to output of every output and every pin's capacitance,
within the tolerance that the specification derives (Hand-off views). The models keep an input port's own wire at
its delay for a sharp edge, so at slow chip-level slews setup on the west inputs with the longest port wires (such
as ``in_data[192]``) is up to 3.6 ps worse than the model says, and the chip should keep that margin. A model with
one arc moved by 10 ps fails the check, and so does a model whose clock arrives 2% of the mean insertion delay
late (``make check-views-fault``).

The SPEF files of the three corners come from the kit's one set of extraction rules, so they are equal but for
their date line. ``cpe_slice_func.sdc`` and ``cpe_slice_shift.sdc`` stand alone: they source no file, and hold the clock,
uncertainty (28 ps setup, 8 ps hold), case analysis on ``scan_mode`` and ``scan_en``, the derates, the driving cell
and 4 fF loads, and the port budgets as numbers.

Estimates from the SRAM model
-----------------------------

The kit's register file has a typical timing and power view only. These figures rest on it and are estimates:

* every SRAM path at SS and FF, which takes the typical delays with a 10% derate, and with it the SRAM clock lead
  (the SRAMs are reached 33 to 62 ps before the mean arrival at their registers at FF, and 67 to 122 ps at SS);
* the hold of the SRAM inputs (+17.2 ps at FF), against the macro's own 50 ps hold time;
* the block's power (79.7 mW of the 118.4 mW is the SRAMs'), and with it both drop analyses above, which add the
  specification's 3 mW a macro to the view's own power (about 8.9 mW a macro in all), so the drops are pessimistic.

Abstract
--------

``views/cpe_slice.lef`` is a CLASS BLOCK macro with ORIGIN 0 0 and SIZE 168.480 BY 126.360. Obstructions cover the L
on M1 to M7, less an opening around each pin on its own layer (0.072 um on M4 to M7, derived in the specification,
Hand-off views) and a channel along each M7 strap that runs out to the block's edges, so that the chip can also join
a strap end-on in M7. ``make check-abstract`` compares the LEF with the routed DEF and the GDS (size and outline,
every pin's name, direction, layer, shape and edge, the straps, the notch empty on every layer). A LEF with one pin
moved fails it (``make check-abstract-fault``).

Release 1.1
-----------

Release 1.1 is revision 1 of the block, made as an ECO on the routed layout of release 1.0. It adds a pilot slip
monitor with two registers, ``SLIP_LIMIT`` (``0x006``) and ``SLIP_COUNT`` (``0x00E``), and a sticky flag, bit 5 of
``ERROR_FLAGS``. Bits [15:8] of ``ID`` hold the revision, 0 in release 1.0 and 1 in release 1.1, so software can tell
the two apart. The interface note gives the registers, their reset values and their timing. Nothing else changes at the
ports or registers.

The ports, the pins and their positions, the outline, the abstract and the M7 power pins are those of release 1.0.
An own check of every release 1.1 build checks release 1.0's committed abstract against the ECO's routed DEF and GDS
(the same 35 checks) and finds the rebuilt abstract equal to it in every line but the generator's header, so a chip
floorplan built on release 1.0 takes release 1.1 unchanged. The timing models are rebuilt from the ECO's routed
layout in the same way as release 1.0's and committed in ``views/release_1_1/`` under the same names.

Release 1.1 has 46 more scan flops on the same 16 chains, which hold 471 or 472 flops each. The other figures of
this note are release 1.0's. Those that differ in release 1.1 (run release-1.1):

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0
     - Release 1.1
   * - Mean insertion delay at SS, TT and FF
     - 328.6, 232.9, 179.0 ps
     - 329.4, 233.5, 179.4 ps
   * - Port registers from the mean arrival, SS
     - 27.8 ps
     - 31.6 ps
   * - Worst setup and hold inside the block
     - +27.9 ps, +9.6 ps
     - +20.2 ps, +7.9 ps
   * - Power on the workload at TT
     - 118.4 mW
     - 118.7 mW

Static IR drop (VDD 2.64%, VSS 1.50% fed along the straps) is the same in both releases.

Release 1.2
-----------

Release 1.2 is a second layout of revision 1: the function, registers and ports of release 1.1, laid out anew on
release 1.0's floorplan with a faster clock tree and a fifth of the hold buffers. The ports, the pins and their
positions, the pin order, the outline, the M7 power pins and the abstract are those of release 1.0, and an own check
of every release 1.2 build proves release 1.0's committed abstract against the new routed DEF and GDS and finds the
rebuilt abstract equal to it below the header. The timing models are rebuilt from the new layout and committed in
``views/release_1_2/`` under the same names.

The clock's insertion delay changes, and the chip must follow it. The port budgets still count from the mean arrival
at the block's registers, which is now about 96 ps earlier at SS and 36 ps earlier at FF (run release-1.2):

.. list-table::
   :header-rows: 1

   * - Corner
     - Mean insertion delay, release 1.1 (ps)
     - Mean insertion delay, release 1.2 (ps)
     - Change (ps)
     - Earliest to latest register, release 1.2 (ps)
   * - SS
     - 329.4
     - 233.4
     - -96.0
     - 224.0 to 242.3
   * - TT
     - 233.5
     - 175.3
     - -58.2
     - 166.8 to 182.1
   * - FF
     - 179.4
     - 143.0
     - -36.4
     - 134.7 to 149.2

A chip balanced for release 1.1 that keeps its equalizer and demapper registers at release 1.1's arrivals still meets
every port check, but with no margin on output hold at FF: timed so, the worst output hold at FF is +0.6 ps
(``out_data[84]``), against +37.7 ps with the chip's registers at release 1.2's mean. Input setup at SS falls from
+197.2 to +122.3 ps, and ``rst_n`` to ``in_ready`` keeps +81.2 ps of setup and +27.0 ps of hold (``make
port-arrivals RELEASE=1.2``, the layout tool's readings). The chip should move the clock of those registers to
release 1.2's insertion delay at each corner.

Other figures that differ in release 1.2 (run release-1.2):

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1
     - Release 1.2
   * - Port registers from the mean arrival, SS
     - 31.6 ps
     - 8.3 ps
   * - Worst setup and hold inside the block
     - +20.2 ps, +7.9 ps
     - +29.2 ps, +12.5 ps
   * - Power on the workload at TT
     - 118.7 mW
     - 116.6 mW
   * - SRAM clock lead at FF, at the launching registers
     - 33 to 62 ps
     - 33.5 to 49.6 ps
   * - SRAM input hold at FF (estimate, ``make path-classes``)
     - +19.6 ps
     - +22.0 ps

The scan chains hold the same 7,546 flops in 16 chains of 471 or 472, in a new order, so a test program written for
release 1.1's chains must take release 1.2's order from its netlist. Static IR drop (VDD 2.64%, VSS 1.50% fed along
the straps) is the same as in release 1.1.

Release 1.3
-----------

Release 1.3 is speed grade 2: revision 1, the function and registers of releases 1.1 and 1.2, closed with ``clk``
at 1.1875 GHz (842 ps at SS) from a synthesis and a layout of its own. A chip closed at the faster clock takes it in
place of release 1.2. The ports, their pins and positions, the pin order, the outline, the M7 power pins and the
abstract are those of release 1.0, and an own check of every release 1.3 build proves release 1.0's committed
abstract against the routed DEF and GDS. The timing models and the standalone SDC of each mode are committed in
``views/release_1_3/``. The figures below come from run release-1.3.

The grade's constraints (``constraints/cpe_slice_grade2.sdc``) differ from the released ones in the period and in
one port budget. The tester ports' budgets stay 40% of the period.

.. list-table::
   :header-rows: 1

   * - Budget, from the mean clock arrival
     - Release 1.2
     - Release 1.3
   * - ``clk`` period at SS
     - 941 ps
     - 842 ps
   * - Equalizer inputs, input delay
     - 376 ps
     - 376 ps
   * - ``in_ready``, output delay
     - 376 ps
     - 337 ps
   * - Demapper outputs, output delay
     - 424 ps
     - 424 ps
   * - ``rst_n`` to ``in_ready`` inside the block
     - 161 ps
     - 101 ps
   * - Tester ports (``scan_*``), input and output delay
     - 376.4 ps
     - 336.8 ps

The insertion delay is release 1.2's within half a picosecond (sign-off's mean arrival over the registers):

.. list-table::
   :header-rows: 1

   * - Corner
     - Release 1.2 (ps)
     - Release 1.3 (ps)
     - Change (ps)
   * - SS
     - 233.4
     - 233.1
     - -0.3
   * - TT
     - 175.3
     - 174.8
     - -0.5
   * - FF
     - 143.0
     - 142.7
     - -0.3

A chip that clocks its equalizer and demapper registers at release 1.2's mean arrivals meets every port check of
the grade (``make port-arrivals RELEASE=1.3``): at SS input setup +104.2 ps, output setup +110.9 ps and ``rst_n``
to ``in_ready`` +20.1 ps, at FF input hold +35.7 ps, output hold +37.6 ps and ``rst_n`` to ``in_ready`` +27.5 ps.
The block's port registers lie within 23.7 ps of the mean at SS (8.3 ps in release 1.2).

The write registers of SRAMs 0 to 7 are clocked about 16 ps before the other registers at SS (11 ps at FF) on
purpose, to spare hold cells on their one-cell paths from R2. They face no port. The other registers lie within
25.3 ps of each other at SS.

Power and static drop at the grade's clock (run release-1.3, workload at TT):

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2
     - Release 1.3
   * - Power
     - 116.6 mW
     - 131.7 mW
   * - SRAM power for the drop analysis
     - 3.0 mW a macro
     - 3.4 mW a macro
   * - VDD drop, fed along the straps
     - 2.64% (18.5 mV)
     - 2.30% (16.1 mV)
   * - VSS drop, fed along the straps
     - 1.50% (10.5 mV)
     - 1.35% (9.5 mV)
   * - Left to the chip's grid of the 3%, VDD and VSS
     - 0.36%, 1.50%
     - 0.70%, 1.65%

The block's M6 straps stand at a 3.6 um pitch (5.4 um in release 1.2), which holds the drop under release 1.2's at
the higher power. M7 and the straps' places are unchanged. The straps must still be fed along their length.

A chip that moves from release 1.2 to release 1.3 must:

* close its clock at 842 ps and time the block with release 1.3's models and SDCs,
* give ``in_ready`` 337 ps of output delay (40% of the period) where it gave 376 ps,
* keep its equalizer and demapper registers at the block's mean arrival, which has not moved,
* allow for 131.7 mW (15 mW more) on the block's straps, and
* take release 1.3's scan order from its netlist: the chains hold the same 7,546 flops in 16 chains of 471 or 472.

Derivative L32 (release 1.4)
----------------------------

Release 1.4 is revision 1 at 32 lanes: 32 symbols per cycle, pilots at lanes 0 and 16, eight SRAMs and an ``ID`` of
``0xC501_0120``. Its function, registers, latency, clocks, modes and constraints (``constraints/cpe_slice.sdc``) are
those of releases 1.1 and 1.2 at 32 lanes, with the buses 384 bits wide. It is a new block for the chip: outline,
pins, abstract, timing, power and drop all differ from the 36-lane releases, and nothing of the 36-lane abstract
carries over. Its views are committed in ``views/release_1_4/`` (abstract, timing models, standalone SDCs and the
list of spare cells), and ``make views RELEASE=1.4`` rebuilds them with the netlist and SPEF in
``build/release_1_4/views/``. The figures below come from run release-1.4.

Outline and notch
~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Region
     - x (um)
     - y (um)
   * - Die
     - 0 to 163.620
     - 0 to 123.120
   * - Notch, outside the block
     - 81.810 to 163.620
     - 61.560 to 123.120
   * - Core rows, west half
     - 1.080 to 80.730
     - 1.080 to 122.040
   * - Core rows, east half
     - 80.730 to 162.540
     - 1.080 to 60.480

As in the 36-lane releases, nothing of the block lies in the notch, the abstract gives the L on the OVERLAP layer,
and the SRAM cells in the GDS are empty.

Pins and straps
~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Interface
     - Pins
     - Edge
     - Layers
     - Order, south to north or west to east
   * - Equalizer input
     - ``in_data[383:0]``, ``in_valid``, ``in_mark``, ``in_sof``, ``rst_n``, ``in_ready``
     - west, y = 1.212 to 121.884, one every 0.311 um
     - M4 and M6 in turn
     - ``in_data`` bit 0 at the south end, in lane and bit order; the controls between bits 191 and 192, at
       y = 60.9 to 62.2
   * - Demapper output
     - ``out_data[383:0]``, ``out_valid``, ``out_mark``, ``out_sof``
     - east, y = 1.164 to 60.396, one every 0.153 um
     - M4 and M6 in turn
     - the same order, the controls between bits 191 and 192, at y = 30.6 to 30.9
   * - Clock and test
     - ``scan_mode``, ``clk``, ``scan_clk``, ``scan_en``
     - south, x = 67.9 to 69.7
     - M5
     - in that order
   * - Scan chains
     - ``scan_in[15:0]``, ``scan_out[15:0]``
     - south, x = 4.3 to 155.4
     - M5
     - chain 0 at the west end

VDD and VSS are M7 straps 0.544 um wide at a pitch of 12 um, as in the 36-lane releases: VSS at x = 4.08 + 12k
(14 straps) and VDD at x = 10.08 + 12k (13 straps). Those west of the notch run from y = 1.071 to 122.049, those
east of it from y = 1.071 to 61.488. Each strap is a pin of its full length, and the supply must enter along the
straps.

Clock
~~~~~

Insertion delay of ``clk`` (mean over the registers, and the earliest and latest register):

.. list-table::
   :header-rows: 1

   * - Corner
     - Mean (ps)
     - Earliest to latest register (ps)
   * - SS
     - 243.4
     - 232.8 to 252.4
   * - TT
     - 180.9
     - 172.0 to 189.3
   * - FF
     - 146.2
     - 137.9 to 155.3

The port registers lie within 10.3 ps of the mean at SS. The SRAMs are clocked 25.2 to 45.3 ps ahead of their
launching registers at FF. With the chip's equalizer and demapper registers at the block's mean arrival, the port
paths have input setup +198.0 ps, output setup +226.1 ps and ``rst_n`` to ``in_ready`` +77.9 ps at SS, and input
hold +28.8 ps, output hold +35.4 ps and ``rst_n`` to ``in_ready`` +28.2 ps at FF (``make port-arrivals
RELEASE=1.4``).

Power and drop
~~~~~~~~~~~~~~

The block draws 105.1 mW on the workload at TT (70.9 mW of it in the eight SRAMs, an estimate from their typical view and the 3 mW each that the drop analysis adds). Fed along its
straps, the static drop is 2.61% (18.2 mV) on VDD and 1.47% (10.3 mV) on VSS, at the SRAMs, so 0.39% on VDD and
1.53% on VSS of the 3% remain for the chip's grid.

Spare cells
~~~~~~~~~~~

The block holds 55 groups of spare cells, 605 cells in all, on a lattice over the L, so that a later fix can be made
in the metal layers alone. Every standard cell lies within 15 um (Manhattan, 14.6 um at worst) of a group.
``views/release_1_4/cpe_slice_spare_cells.csv`` lists each spare cell with its master, place and group.

.. list-table::
   :header-rows: 1

   * - Cells of a group
     - Names
     - State as delivered
   * - two NAND2x1, two NOR2x1, two INVx1, one BUFx2, one AOI22x1, one OAI22x1 (RVT)
     - ``spare_<group>_nand2_0``, ``_nand2_1``, ``_nor2_0``, ``_nor2_1``, ``_inv_0``, ``_inv_1``, ``_buf``,
       ``_aoi22``, ``_oai22``
     - inputs on the group's tie net ``spare_<group>_low``, outputs open
   * - one SDFHx1
     - ``spare_<group>_flop``
     - clock from the nearest leaf of the tree, D on the tie net, scan enable on ``scan_en``, in its neighbours'
       scan chain
   * - one TIELOx1
     - ``spare_<group>_tie``
     - drives the tie net

A metal-only fix picks a group near the logic to be changed, clears the cells' and the tie net's dont-touch marks in
the database, disconnects the inputs it needs from the tie net, connects them and the output to the logic, and
reroutes the nets it touched. The spare flop keeps its clock, scan enable and chain place, so the chains stay whole.
Such a fix changes only the cells' connections, so it needs new masks for the metal and via layers alone.

Derivative L32, revision 2 (release 1.5)
----------------------------------------

Release 1.5 is revision 2 of derivative L32, made on the routed layout of release 1.4 in the metal layers alone. A
write of ``ERROR_FLAGS`` with bit 5 set now also sets ``SLIP_COUNT`` to 0, and ``ID`` reads ``0xC501_0220``; the
interface note of revision 2 (``views/release_1_5/interface.rst``) gives the register table and the timing of the
clear. Ports, latency, every other register and reply, the clocks, modes and constraints are those of release 1.4.
The figures below come from run eco2-whole-1, and the run release-1.5 repeats them.

What a chip that took release 1.4 takes anew:

.. list-table::
   :header-rows: 1

   * - View
     - Release 1.5
   * - Masks
     - M2, M3, M4, V1, V2 and V3 change (``views/release_1_5/cpe_slice_mask_list.csv``). M1 keeps its shapes as
       merged polygons, and every base layer, M5, M6, M7, V4, V5 and V6 stay as in release 1.4.
   * - Timing models
     - ``views/release_1_5/cpe_slice_{func,shift}_*.lib`` and the standalone SDCs. At the table points that both
       hold, they differ from release 1.4's by at most 1.7 ps (clock to ``in_ready``, earlier) and 0.6 ps (setup
       and hold of ``in_data[29]``): the extraction counts the coupling of the rerouted wires to their neighbours,
       so 686 nets change, twelve clock nets among them.
   * - Spare cells
     - ``views/release_1_5/cpe_slice_spare_cells.csv``, which names what each used cell now does.

What stays: the abstract (``views/release_1_4/cpe_slice.lef``, proved against the release 1.5 layout and equal to the
one rebuilt from it below its header line), the pins and straps, the outline, the clock tree and its insertion delay,
and the power and drop figures of release 1.4 (105.1 mW at TT, 2.61% on VDD and 1.47% on VSS).

The change uses five cells of spare group 4 (``spare_4_oai22``, ``spare_4_inv_0``, ``spare_4_aoi22``,
``spare_4_nand2_0`` and ``spare_4_inv_1``), so 54 groups are whole and group 4 keeps one NAND2, two NOR2, the buffer
and its flop for a later fix there. The clear starts at the command registers and ends at the 32 count registers, and
the ``ID`` term moves from ``r2_data`` bit 40 to bit 41. None of these paths reaches a port.
