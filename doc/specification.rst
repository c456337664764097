cpe_slice specification
=======================

``cpe_slice`` is the carrier phase recovery slice of a 100G coherent-lite DSP for metro access (DP-QPSK near 31 GBd). The chip
carries two copies, one for each polarization. Each copy takes ``LANES`` equalized symbols per cycle at 1.0625 GHz, estimates the
carrier phase from two known pilots per beat, smooths the pilot phases with an 8-tap Wiener filter and derotates every symbol.
We follow the parallel, PLL-free feed-forward structure of "Coherent optical communication: towards realtime systems at
40 Gbit/s and beyond" (Pfau et al., Optics Express 16(2), 2008), sections 3.2 and 4. Its coupler front end (section 5) is outside
the block.

What is seen at the ports and registers is specified in the interface note, which is the reference for the testbench and the
model. This note covers the implementation.

Pipeline
--------

Stage ``Rk`` is the register that holds slot ``t`` in cycle ``t + k``. The latency from the input port to the output port is 22
cycles, two under the limit of 24.

.. list-table::
   :header-rows: 1

   * - Stage
     - Phase path
     - Data path
   * - R1
     - input register: every input, ``rst_n`` included
     - input register
   * - R2
     - conjugate products of pilots A and B, folded into the right half-plane; PRBS state advanced in cycle ``t + 1``
     - command executed in cycle ``t + 1``; the reply replaces a packet's data
   * - R3 to R6
     - angle, three CORDIC iterations a stage; R6 holds ``pA`` and ``pB``
     - R3 is the SRAM write register; the macro writes at the end of cycle ``t + 3``
   * - R7
     - wrapped increments ``d1``, ``d2``; ``pL`` updated; the beat is marked counted or as the first ``in_sof`` after reset
     - pilot lanes and control travel in flops beside the SRAMs
   * - R8
     - unwrap loop (``U``, the window and its valid bits shift at the end of cycle ``t + 7``); ``s1`` squares; the block
       counter and ``M`` advance in cycle ``t + 8``
     -
   * - R9, R10
     - spacing-7 differences, ``E`` and ``B`` at the block end; then ``s7`` squares and ``F``; the accumulators add in
       cycle ``t + 10``
     -
   * - R11, R12
     - ``D`` and ``F``\ :sup:`2` at the block end; then the mean square difference and ``Q``; ``VARIANCE`` and the row are
       set in cycle ``t + 12``
     -
   * - R13
     - the window is read in cycle ``t + 12`` (the beat entering in that cycle is formed from ``U`` and its increments) and
       R13 holds ``R`` and the relative phases; the row and the taps are read in cycle ``t + 13``
     -
   * - R14, R15
     - smoother: the 24 products, then the three boundary phases
     -
   * - R16
     - interpolation to the group phases, held as the 8-bit table index of each group
     -
   * - R17
     - cos and sin of each group
     - the SRAM read address register holds slot ``t``'s word
   * - R18, R19
     - fan-out repeaters
     - macro read data in cycle ``t + 18``; R19 is the read register
   * - R20, R21
     - 
     - rotators: products, then sum, round and saturate; packets bypass
   * - R22
     -
     - output register

The delay line writes word ``P`` and reads word ``P - 14`` (modulo 32) in every cycle, where ``P`` is a free-running 5-bit pointer,
so slot ``t`` is written in cycle ``t + 3`` and its address is read in cycle ``t + 17``.

Units
-----

.. list-table::
   :header-rows: 1

   * - Unit
     - Work
     - Stages
   * - Input stage
     - registers every input at the west edge and forms ``in_ready``
     - R1
   * - Pilot extraction
     - PRBS known values, exact product with the conjugate of each known pilot, 12-bit angle by a 12-step CORDIC
     - R2 to R6
   * - Unwrap
     - wrapped increments between pilots (feed-forward), then the one-cycle loop on ``U``
     - R7, R8
   * - Window and lookahead
     - eight symbol beats of unwrapped phases with a valid bit each, shifted on symbol beats only; the due beat and its
       neighbours are picked by the count of symbol beats in the five following slots, and invalid ones replaced
     - R9 to R13
   * - Variance
     - squared pilot-phase differences at spacings 1 and 7 and the sum of increments over a block of counted beats, the
       slope term, ``VARIANCE`` and the row at each block end
     - R7 to R12
   * - Wiener smoother
     - eight taps of the row in use on phases relative to the due beat's pilot A, three outputs per beat
     - R14, R15
   * - Interpolation
     - linear, to the centre of each group of eight lanes
     - R16
   * - cos and sin
     - a quarter-wave table of 65 entries for each group
     - R17
   * - Fan-out
     - two registered repeater stages that carry each group's cos and sin to its rotators
     - R18, R19
   * - Delay line
     - the data lanes of every slot in SRAM, the two pilot lanes and the slot's control bits in flops
     - R2 to R19
   * - Packet unit
     - command decode, register map, counters, sticky flags and the reply
     - R2
   * - Rotators
     - one complex multiply per lane, then sum, round and saturate to six bits; packets bypass them
     - R20, R21
   * - Output stage
     - output register at the east edge
     - R22

The phase path has four one-cycle loops: the unwrap register ``U`` (a 16-bit add of an increment formed a cycle earlier,
and a hold select), the two variance accumulators (two-operand adds of 39 bits) and the increment sum ``M`` (a two-operand
add of 29 bits, beside the block counter). Everything else is feed-forward. The loops sit together in the placement, and LVT
cells are allowed on them.

Sizes
-----

* The SRAMs hold the ``(LANES - 2) x 12`` data bits of each slot, so ``ceil((LANES - 2) x 12 / 46)`` macros are needed: eight at
  ``LANES = 30`` and 32, nine at 34 and 36 (408 of 414 bits used). The words are 32 deep and the data wait 14 cycles in them.
* The accumulators need 39 bits: a squared difference is at most 2\ :sup:`22`, two of them are added per beat, and a block is at
  most 2\ :sup:`15` beats.
* ``M`` needs 29 bits, since ``e`` is at most 4,096 in magnitude. ``F`` is limited to 15 bits and a sign. While a block
  holds at most 2\ :sup:`B` beats the limit changes nothing, because ``Q`` is then at least 12.5 million, above 2\ :sup:`22`,
  the largest mean square difference, so ``V`` is negative either way. Only a block that ``BLOCK_LOG2`` shortens in
  mid-block can hold more beats, and its estimate means little. ``F``\ :sup:`2` takes 30 bits and ``Q`` 24. The mean
  square difference is held to 25 bits, which cannot change ``VARIANCE`` because ``Q`` stays below 2\ :sup:`24`.
* Relative phases in the smoother are clamped to 14 bits (plus and minus two turns). A 14 x 10 product and a sum of
  eight fit in 27 bits.
* ``G = ceil(LANES / 8)`` groups: four at ``LANES = 30`` and 32, five at 34 and 36.

Clocking
--------

``clk`` (941 ps, 1.0627 GHz) and ``scan_clk`` (10 ns) meet in one clock multiplexer at the root of the tree, selected by
``scan_mode``. ``scan_mode`` is static in each mode, so the multiplexer needs no glitch protection, and each mode sees one clock,
so there is no crossing. The SRAMs run on the same tree as the flops.

The macros have only a typical timing view (218 ps clock to read data, 50 ps setup and hold), which sign-off derates by 10%.
All SRAM figures are therefore estimates. Hold at FF needs about 58 ps at the macro inputs against about 37 ps of flop
clock-to-output, so the macros are clocked about 25 ps early before any hold buffer is spent. That leaves about 200 ps at SS for
the path from the write register into the macro, which is why the write and read registers sit next to the macros.

Reset
-----

``rst_n`` is synchronous to ``clk`` and is registered with the other inputs. The registered copy resets every register that
holds state from one beat to the next: valid bits, the delay-line pointer, counters, the PRBS, ``U``, the last pilot phase, the
window and its valid bits, the record of an ``in_sof`` since reset, the three block sums and the block counter, ``VARIANCE`` and the row, sticky flags, configuration and the tap table. Datapath
stage registers have no reset. ``in_ready`` is ``rst_n`` AND the registered ``rst_n``, so no beat is accepted in a cycle in which
``rst_n`` is low. That port-to-port path has 941 - 376 - 376 - 28 = 161 ps, so the two pins sit next to each other on the west
edge.

Clock gating
------------

Every clock gate is a kit ``ICGx1`` behind ``cpe_clock_gate``, with ``scan_en`` on its test enable.

* The wide data path (input data, the packet stage, the SRAM write and read registers, the pilot-lane flops, rotators and the
  output register) is gated by the slot's valid bit.
* The window is gated by the symbol-beat strobe and the tap table by its write strobe.
* A gated register that has a reset has the reset in its gate enable, so the reset values load (the tap defaults among them).

The phase path stages run in every slot. Each beat's three boundary phases are computed in its own slot, so a bubble never
leaves a beat with a stale neighbour.

Scan
----

The design has full scan with the kit's scan flops. The RTL carries the ports (``scan_in`` and ``scan_out``, 16 chains, outputs
tied low), and the flow swaps every flop for its scan twin after the floorplan and stitches the chains by location after global
placement, with at most 1,000 flops a chain (about 400 planned). The SRAMs are not scanned. ``scan_en`` gets its own buffer tree.
In scan shift mode ``scan_mode`` selects ``scan_clk`` and ``scan_en`` opens every clock gate.

Floorplan
---------

The outline is a rectangle W x H (H = 0.75 W) with its north-east quarter (x > W/2, y > H/2) left to the chip's
frequency-offset estimator. No row, cell, wire, via, pin or strap lies in that notch. Utilization is measured over the
L-shaped core, one margin (1.08 um) inside the die and outside the notch.

* The core area is (cell area + SRAM area) / 0.53, with every flop counted as the scan flop that replaces it. With
  ``m`` the margin, the L has the area (W - 2m)(H - 2m) - WH/4, which is solved for W and rounded up to two sites.
* At ``LANES = 36`` (run place-36) the cells took 6,938 um2 and the nine SRAMs 919 um2, so the L needed
  (6,938 + 919) / 0.53 = 14,825 um2. Rounding to the site grid gave a die of 165.780 x 124.740 um, 52.88% full at
  the start. The plan's first estimate, 152 x 114 um, assumed 6,000 um2 of cells.
* The RTL was frozen at commit ``1902acc`` with that outline. The fixes for DR-12 and DR-13 (commit ``3762bbb``) added
  about 2,000 cells and 255 um2, which would have started the frozen outline 54.7% full. The RTL was frozen again at
  ``3762bbb`` and the outline fixed again. It was sized from the netlist of those fixes before their last four flops
  (the return of ``VARIANCE`` and the row to 0) were added: the cells took 7,207 um2, the L needed (7,207 + 919) / 0.53
  = 15,332 um2, and rounding gave W = 168.480 um, H = 126.360 um and an L of 15,335 um2. At ``3762bbb`` the cells take
  7,221 um2 and the floorplan check reads 53.21%. The notch is
  x > 84.240 um and y > 63.180 um, and the core lies one margin inside the die (1.080 to 167.400 um by 1.080 to
  125.280 um). The flow settings hold these figures, and sign-off holds the die to them. From the freeze on, an RTL
  change needs a reason from a report, a review or a failing test.

Placement follows the data flow from west to east:

* ``in_*`` pins are on the west edge, lane 0 at the south end, in lane order over the full height, with ``rst_n``
  next to ``in_ready``. ``out_*`` pins are on the east edge below the notch, lane 0 at the south end, in the same
  order. ``clk`` and ``scan_*`` are on the south edge.
* The input registers lie in a west strip, in lane order.
* The phase path (pilot extraction, unwrap, window, variance, smoother, table and packet unit) lies in the west half,
  centred on the height of lane ``LANES/2`` and spread over its whole height, so the north-west quarter carries its
  share.
* The SRAMs stand in two lane-ordered columns on the east side of the west half, with channels of at least 5 um
  (5.42 um at place-36 and in the routed layout). The west column faces its pins west and the east column east, each toward its logic, with
  the write and read registers beside the pins.
* The rotators lie in the south-east quarter in lane order, with the output registers along the east edge. Those
  that do not fit spill west along the south edge, not north.
* Every quarter starts within 10% of the mean density of the three occupied quarters (1.8% at place-36).
* Soft placement blockages 3 um wide run along the west and south edges of the notch. The upper lanes turn east
  there, and the blockages keep those tracks free of cell pins.

Metal stack and power grid
--------------------------

The product drops M8 and M9. A build script copies the kit's platform under ``build/`` and removes M8, M9, V7, V8 and
V9 from its technology LEF and its layer tables, and nothing else. Signals route on M2 to M7.

.. list-table::
   :header-rows: 1

   * - Layer
     - Direction
     - Width (um)
     - Pitch (um)
   * - M1, M2
     - rails
     - 0.018
     - one row
   * - M5
     - vertical
     - 0.12
     - 5.4
   * - M6
     - horizontal
     - 0.288
     - 5.4
   * - M7
     - vertical
     - 0.544
     - 12
   * - M5 over each SRAM
     - vertical
     - 0.12
     - 1.08

The M7 straps are the block's power pins, and supply enters through them over their whole length. Every strap stops
at the notch. The M6 to M7 vias use a cut pitch of 78 nm, since the generated arrays otherwise break the V6 spacing
rule. The M7 pitch trades the 3% static drop limit (at the typical corner with 3 mW per SRAM) against the vertical
tracks that the bus bend needs.

The grid was sized from the measured drop. Each SRAM draws its current through M4 bars across its width. With only
the core's M5 straps across the macros the drop reached 5.0% on VDD and 5.4% on VSS at the SRAMs, while the cells
away from them dropped 2.1% at most. The macro grid therefore has its own M5 straps at 1.08 um over every SRAM. It
keeps the horizontal halo but has no vertical one, because a halo above and below each macro kept the core straps
off the adjacent rows and left one rail fed from one end (4.36% on VSS). With both changes the drop is 2.70% on VDD
and 1.32% on VSS, and the M7 pitch stays at 12 um. The figures of each run are in the run records. Note that the sign-off analysis adds
the 3 mW to the power of the macro's own Liberty view, so it draws about 8.9 mW a macro.

Hand-off views
--------------

The block is handed over as GDS, a LEF abstract, Liberty models, the routed netlist, SPEF and SDC, all written by
``make views`` from the routed layout. The integration notes describe them for the chip team. Two checks hold the
views to the routed block, and each tolerance below follows from how the view is made.

* The abstract must equal the routed layout exactly: size, outline, every pin's name, direction, layer, rectangle
  and edge, and the M7 straps. Its obstructions cover the L on M1 to M7 and stand back from each pin and strap by
  the spacing that the technology LEF asks of a wide shape (0.072 um on M4 to M7, 0.018 um below). With
  USEMINSPACING OBS OFF a router keeps that spacing from an obstruction, so a wire can reach the pin and no wire
  of another net fits beside it.
* The views are written with the parasitics that sign-off times the block with: OpenROAD's extraction of the routed
  DEF with the kit's rules and cut resistances. The models are compared with the routed block timed with the
  parasitics of the release's sign-off run and the mode's constraints without the driving cell, at exactly the input slews and output loads of each table point, so table interpolation and the
  driver add no error. Setup and hold are compared with the 5% derates and without clock uncertainty, delay arcs
  without derates, as the models carry them. Three effects remain. The models print times to 0.01 ps and
  capacitances to 0.0001 fF. Their late delay arcs read up to 0.8 ps above the timer. And the models keep an input
  port's own wire at its delay for a sharp edge, while the timer's late side lets it grow with the input slew, by
  up to 3.55 ps on ``in_data[192]``, whose port wire carries 12 fF. Each time is therefore allowed 1 ps plus the
  growth measured on its own path, and each capacitance 0.001 fF. An arc 10 ps off fails at every table point,
  and so does a model whose clock arrival is 2% of the mean insertion delay off (2.8 to 3.6 ps at FF).

Revision 1 (pilot slip monitor)
-------------------------------

Release 1.1 is revision 1 of the block. It adds a pilot slip monitor, made as an ECO (ECO 1) on the routed database of
release 1.0 rather than by a new run of the flow.

A step near half a turn between neighbouring pilots leaves the unwrap's choice of turn to the noise, and a wrong choice
(a pilot slip) corrupts the smoothed phase of every beat whose window spans it. Release 1.0 gives no sign of such steps
at its registers. Revision 1 counts the beats whose increments reach a programmable limit, in the new registers
``SLIP_LIMIT`` and ``SLIP_COUNT`` and a new sticky flag, bit 5 of ``ERROR_FLAGS``. The revision field of ``ID`` reads 1.
The interface note gives the registers and their timing.

The monitor only reads the phase path. The data path, the latency, the ports and every other register stay as in
release 1.0.

Slip rule
~~~~~~~~~

The interface note (Slip monitor) defines the rule. The RTL meets it with one compare on the increments ``d1`` and
``d2`` while the beat is at R7:

* A beat is checked once the record of an ``in_sof`` since reset is set. That record is set at the end of the first
  ``in_sof`` beat's own cycle at R7, so that beat and every beat before it are compared while it is still clear.
* Each increment is turned into its magnitude in 12 unsigned bits. The magnitude of -2048 is 2048, which still fits.
* A limit of 0 turns the check off, because a compare against 0 would count every checked beat. A limit of 1 counts
  every checked beat with a non-zero increment, and limits of 2049 to 4095 count none, since no magnitude exceeds 2048.
* Only [11:0] of a write is kept, so any write whose low 12 bits are 0 (``0x1000`` among them) stops the count.

The compare drives one slip bit in R8, which reset clears so that a slip of a slot that a reset discards is never
counted. The slip bit increments the 32-bit count and raises flag bit 5. The compare reads ``d1`` and ``d2`` from their
R7 registers and not their sum, which starts the worst path of the unwrap loop, so the loop gains no load. The compare
sits near the R7 registers and the counter beside the packet unit and its read multiplexer, so only the slip bit
travels between them.

The monitor adds 46 flops (12 for ``SLIP_LIMIT``, the slip bit, 32 for the count and the new flag) and no clock gate,
and all of them are reset. The packet unit's decode gains two addresses and its read multiplexer a 32-bit source, on
the command path from R1 to R2, so that path is timed on the release 1.0 database before the change.

Implementation as an ECO
~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.0's RTL, tests, flow and configuration stay in the tree as released, so make still rebuilds its database.
Every RTL, model and test change of the ECO is a patch in ``eco/``, which make applies to a copy of the sources under
``build/eco1/src``. ``make signoff`` rebuilds release 1.0 from a clean checkout, then the ECO, and signs off both.

The ECO works on the routed database of release 1.0. We do not synthesize the changed RTL as a whole and compare two
netlists, because synthesis names its unnamed cells anew in every run and the routed netlist also differs from
synthesis by scan, repair and the clock tree. Such a difference lists thousands of cells and cannot be replayed. The
netlist patch is anchored at registers instead:

* The revision-1 RTL is synthesized whole, and the fan-in of each target register is cut from that netlist back to
  register outputs. The targets are the monitor's registers, the new registers of the packet unit and the release
  1.0 registers whose next state changes (the reply bits ``r2_data[63:32]`` and ``r2_data[25:24]`` and error flags
  1 and 2).
* The monitor's cone and the packet unit's cone (reply bits, address decode and error flags) are each synthesized
  anew and alone, with a prefix on the names of their cells and nets (``eco1_monitor``, ``eco1_packet``). They join
  the routed netlist by register name, and the new registers become scan flops.
* Release 1.0 cells that the patch leaves without load are removed, back to the registers.

A scripted stage applies the patch to the routed database:

* New cells are placed in free sites near their fan-in and fan-out. Release 1.0 cells stay locked while the new
  ones are legalized and repaired, so none of them moves.
* Each new flop is a scan flop clocked from an existing leaf of the clock tree, so the tree gains no buffer. A leaf
  takes at most two new flops, and none if one of its registers launches a path with under 60 ps of setup slack,
  because every added pin delays the whole leaf.
* Each new flop is stitched into its chain right behind the flop whose leaf clocks it, so its own scan input comes
  from the same leaf. Chain ends are moved between neighbouring chains so that the chains keep the balance that our chain check
  holds (within one flop), and every chain stays under 1,000 flops. The scan paths are timed for hold, with scan enable free, in the repair
  stages on the patched database, before the goals are set.
* Only the patch's nets are repaired, and only new and changed nets are routed. Fill, extraction and the hand-off
  views follow.

The ECO has its own sign-off configuration (``signoff/cpe_slice_eco1.toml``) with release 1.0's limits, unchanged, in
a locked copy. Its frozen table starts from the release 1.0 routed database and keeps the ports, pins, pin order,
outline and the logic outside the patch. The patch's cells are excepted by name, with the reason. Its own goals are
on the cells added, removed and moved and on the nets rerouted, set from the patch before the run with an allowance
for hold cells. Equivalence is proved against the whole synthesis of the revision-1 RTL and against that RTL.

Derivative L32
--------------

Release 1.4 (``cpe_slice_l32``) is revision 1 built at ``LANES = 32``, the configuration of the requirements' product
figures: 32 symbols per cycle and one pilot every 16 symbols, 34 GBd at 1.0625 GHz. Function, latency (22 cycles),
constraints, clocks, modes and corners are those of revision 1. The 36-lane releases stay as they are.

Sources
~~~~~~~

The RTL takes ``LANES`` as a parameter, but the testbench cannot override it and the case generator builds its twelve
runs at 36 lanes. The derivative is therefore made as ECO 1 was. ``derivative/l32.patch`` is applied to a copy of the
revision-1 sources under ``build/l32/src``, and the released RTL, testbenches, model, tests and ECO patches are never
edited. ``make l32-source`` copies ``build/eco1/src``, applies the patch and generates the cases into the copy's own
``tests/cases``. The patch changes these lines and no others:

* the default of ``LANES`` in ``cpe_slice``, the testbench, the four-state reset bench and the scan bench, from 36 to 32
* the lane count of the generator's twelve runs, from 36 to 32
* the PRBS source state of the first restart case in ``start_up``, from 1008 to 1012 beats ahead

The last line is needed because the random stream before that case depends on the lane count. At 32 lanes the wrong
pilots of state 1008 leave the estimated row at 0, so the restart would clear nothing and the generator's own check
fails. State 1012 is the nearest later one whose block reads row 3. The lane runs keep their 30 and 36 lanes.
``make l32-patch-check`` holds the patch to these lines.

The scan flush reads the chain count from the flow's settings and traces the chains with the floorplan check's LEF
reader. Those files are copied in as they stand, and the copy gets a link to the derived platform's LEF folder.

What moves with the lane count
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Every other port and register is as in revision 1.

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Figure
     - Revision 1 (36 lanes)
     - Derivative L32
   * - ``in_data`` and ``out_data``
     - 432 bits
     - 384 bits
   * - Pilot lanes
     - 0 and 18
     - 0 and 16
   * - Lane groups of the smoothed phase
     - five (the last of four lanes)
     - four of eight lanes
   * - SRAMs (``fakeregfile_32x46``)
     - nine, 408 of 414 bits used
     - ceil(30 x 12 / 46) = 8, 360 of 368 bits used
   * - ``ID``
     - ``0xC501_0124``
     - ``0xC501_0120``
   * - ``SCAN_CHAINS``
     - 16
     - 16

``SCAN_CHAINS`` stays 16 because about 7,000 registers
(an estimate before synthesis) give about 440 flops a chain, well under the limit of 1,000.

Outline and floorplan
~~~~~~~~~~~~~~~~~~~~~

The outline has the block's shape, a rectangle W x H (H = 0.75 W) with its north-east quarter notched, and is sized
as release 1.0's was (section Floorplan), with the spare cells as a term of their own. ``flow/l32/outline.tcl``
computes it at every floorplan from the synthesized netlist, so release 1.0's fixed ``DIE_AREA`` and ``CORE_AREA``
never reach the derivative.

* The first synthesis of the 32-lane copy (``make l32-synth``) gave 45,167 cells and 6,994 registers, 1.4% under the
  plan's estimate of 45,800 cells and about 7,000 registers, so the estimate stands. The cells take 6,254.5 um2, and
  6,764.3 um2 with every flop counted as the scan flop that replaces it. The eight SRAMs take 817.2 um2.
* A spare group is ten cells and a tie cell, 1.210 um2 (section Spare cells). The lattice on this outline has 55
  groups, 66.6 um2. The outline step repeats the sizing until the group count of the outline it gives stops changing.
* The L needs (6,764.3 + 817.2 + 66.6) / 0.53 = 14,432 um2. Rounding W up to two sites and H to two rows gives a die of
  163.620 x 123.120 um (20,144.9 um2, 5.4% under the released 21,289.1 um2) with an L of 14,494.0 um2, which starts
  52.77% full. The notch is x > 81.810 um and y > 61.560 um, and the core lies one margin inside the die (1.080 to
  162.540 um by 1.080 to 122.040 um).

The floorplan scripts of release 1.0 find their objects by query and take the lane count from the ports, so they draw
the derivative's floorplan unchanged:

* 389 west pins (``in_*`` in lane order, with ``in_valid``, ``in_mark``, ``in_sof``, ``rst_n`` and ``in_ready``
  between lanes 15 and 16) over the full height, one every 0.311 um.
* 387 east pins (``out_*``) below the notch over 59.4 um, one every 0.153 um, on M4 and M6 in turn as in release 1.0.
* The eight SRAMs in two columns of four, SRAM k at the height of its lanes, 11.3 um apart within a column and with
  a 5.4 um channel between the columns. The phase path centres on lane 16's height.
* Rails and straps at release 1.2's pitches and widths, stopping at the notch.

Spare cells
~~~~~~~~~~~

A later fix of the derivative should need new masks for the metal layers only, so spare cells are placed from the
start. A group holds two NAND2x1, two NOR2x1, two INVx1, one BUFx2 (the kit's smallest buffer), one AOI22x1, one
OAI22x1 and one SDFHx1, all RVT, and a TIELOx1 that holds every logic input and the flop's D low. Gate outputs are left
open. Every cell is named ``spare_<group>_<role>``.

* The groups lie on a lattice over each of the L's two rectangles (the west half at full height and the east half
  below the notch). Rows are at most 14 um apart, points 28 um apart along a row, and every other row is shifted by
  14 um. Any place in the core is then within about 14 um of Manhattan distance of a lattice point, which leaves
  about 1 um for the group's own size and legalization against the reach of 15 um. Each group is placed on free sites next to its
  point.
* ``flow/l32/spare_cells.tcl`` inserts the groups after the scan swap and before the first global placement and fixes
  them. The gates, the tie cells and the tie nets are marked dont-touch, so that no repair sizes, buffers or removes
  them. The flops stay unmarked, because the chain stitch and the tree builder must connect them.
* The spare flop is a scan register like any other. Its clock pin is on the free-running clock net, so the tree
  builder clocks it from its nearest leaf, its scan enable is on ``scan_en``, and the chain stitch takes it into its
  neighbours' chain. A fix that uses it therefore stays testable, and no register of the block is unclocked.
* ``scripts/spare_cells.py`` checks the groups on the routed layout (count, masters, ties, open outputs, clock,
  scan enable, chain, fixed status and reach) and writes the list of every spare cell with its master and place.

Clock tree and hold
~~~~~~~~~~~~~~~~~~~

The derivative keeps release 1.2's tree (LVT buffers, the SRAM taps under the lead rule, the chains stitched again
along the tree, one hold repair after global routing with a 12 ps margin) with three changes, each from a run of the
record "Derivative L32 layouts":

* The tree builder buffers every clock wire longer than 45 um. Without that limit the 32-lane tree had seven levels,
  its root net spanned 150 um, and its farthest pins saw 68 ps of slew at TT. With it the tree has nine levels, the
  worst clock pin sees 36 ps and the mean insertion delay at SS is 243 ps.
* The SRAM tap buffers that share a tree net are stacked away from its driver, one every four rows, because eight
  clock buffers in one spot made the block's worst VSS drop.
* Hold is repaired with the HB4 alone, which covers the 40 ps that an input port path needs at FF where the HB3 took
  two cells.

Derivative L32, revision 2
--------------------------

Release 1.5 (``cpe_slice_l32_eco2``) is revision 2 of derivative L32. It is made as a metal-only ECO (ECO 2) on the
routed layout of release 1.4, with the spare cells that release 1.4 placed for it. Ports, latency (22 cycles), the
data path, every other register and reply, and the scan chains stay as in release 1.4.

In revision 1 a write of 1 to bit 5 of ``ERROR_FLAGS`` clears the slip flag, while ``SLIP_COUNT`` keeps counting
from the last reset. Software that measures slips over a window must then read the count at both ends. Revision 2
makes the flag and the count describe the same window: the write that clears bit 5 also sets ``SLIP_COUNT`` to 0. After
such a clear, bit 5 is set exactly when the count is not 0, until the count wraps. A write with bit 5 clear leaves the
count as it is, and the reply to a write is as in revision 1. ``ID`` reads ``0xC501_0220``.

Clear of the slip count
~~~~~~~~~~~~~~~~~~~~~~~

The clear keeps the timing of the clear of the flag. A write in slot ``t`` is executed in cycle ``t + 1`` and sets the
count to 0 at the end of that cycle. The slip bit of beat ``u`` sits in R8 in cycle ``u + 8`` and adds to the count at
the end of that cycle, so the slip of beat ``t - 7`` meets the clear. We count it after the clear, as the first slip
of the new window. The flag's existing rule (a raise wins over a clear in one cycle) then leaves bit 5 set, and the
count reads 1, so the two still agree.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Slip of beat (clear in slot ``t``)
     - ``SLIP_COUNT`` read in slot ``t + 2``, no other slip
   * - ``t - 8``
     - 0, counted before the clear and removed by it
   * - ``t - 7``
     - 1, counted in the cycle of the clear, after it
   * - ``t - 6``
     - 1, counted in the next cycle

A read in slot ``t + 1`` or later returns the new window's count. The interface note gives the full timing and the
meetings of the clear with slips, reads and a second clear.

The RTL change is small:

* ``cpe_packet`` drives ``slip_clear`` from bit 5 of the flag clear, the decode of an ``ERROR_FLAGS`` write ANDed with
  its data bit 5 that already clears the flag, and its revision constant becomes 2.
* ``cpe_slice`` carries ``slip_clear`` to the monitor.
* In ``cpe_slip_monitor`` the count register loads ``{31'd0, r8_slip}`` on a clear, ahead of the increment. The slip
  bit in that cycle becomes the new count, so no slip is lost or counted twice.

The clear therefore starts at the command registers (R1) and ends at the 32 count registers, and adds no register.

Sources of revision 2
~~~~~~~~~~~~~~~~~~~~~

Revision 2 is made from the derivative's copy as the derivative is made from revision 1. ``make l32-eco2-source``
copies ``build/l32/src`` to ``build/l32_eco2/src``, adds the interface note, applies ``derivative/eco2.patch`` and
generates the copy's cases. The patch changes:

* the RTL above,
* the model (the clear and revision 2 in ``ID``), its ``ID`` test, and a new model test of the clear,
* the generator's ``ID`` constant and its own slot rules, which now count ``SLIP_COUNT`` and bit 5 from the last clear,
* the ``packets`` run, which ends with the new cases of the clear,
* the expected ``ID`` of the four-state reset bench,
* the interface note, with revision 2 added to its register table, its timing of configuration and its order on
  shared resources.

The new cases join ``packets`` and do not form a run of their own, because the sign-off bench takes at most twelve
runs and the derivative already has twelve. ``make l32-eco2-patch-check`` holds the patch to the listed code lines
and the two new functions by name, and allows any change to the interface note. Revision 1's files and the
derivative's lane patch stay as they are, so ``make l32-source`` gives the same copy as before.

Mapping on release 1.4
~~~~~~~~~~~~~~~~~~~~~~

We worked the mapping out on release 1.4's routed netlist before the edit script was written. Synthesis with the
released settings gives revision 2 with 45,313 cells, 146 more than revision 1's first synthesis, and the same 6,994
registers. A register-by-register equivalence run of the two synthesized netlists finds 31 next states that differ,
every one of them among the 32 count registers and ``r2_data`` bits 40 and 41 (bits 8 and 9 of ``ID``), and leaves 42
points undecided within its time budget, so it names the changed registers but proves nothing else. The RTL change
reaches exactly those 34 registers. Sign-off's ``equiv`` then proves the ECO's layout against revision 2's synthesis.

Reset and enable of the count. The count registers are scan flops without a reset pin, so synthesis folded the
synchronous reset and the enable into the logic before each D input, on nets that are shared:

.. list-table::
   :header-rows: 1
   :widths: 22 40 38

   * - Net
     - Function
     - Used by
   * - ``net3372``
     - run, that is not in reset (a buffer branch of ``rst_q``)
     - the last gate of bits 0 to 8 but bit 4, and configuration registers and counters of the packet unit
   * - ``net3393``
     - reset (an inverting branch of ``rst_q``)
     - the last gate (an AOI211) of bit 4, flags of the packet unit and the tap table
   * - ``net3369``
     - run
     - the load enable's AND2, the other counters and the delay line
   * - ``_028074_``
     - load enable, slip and run (AND2x4)
     - bit 0 and every gate of bits 9 to 31 on the increment side
   * - ``_028073_``
     - hold enable, no slip and run (AND2x2)
     - every gate of bits 9 to 31 on the hold side

A clear on the reset side alone, or on the load side alone, leaves the other term of a bit alive, so it has to reach
both. The clear is therefore folded into run. A gated run, ``slip_run = run and not clear``, replaces run on the last
gates of bits 1 to 8, on the hold enable's AND2 and on the load enable's AND2, and its complement ``slip_reset``
replaces the reset on bit 4. On a clear every term of bits 1 to 31 then goes to 0, on the hold side and on the load
side. Bit 0 must load the slip bit of the same cycle instead: its first product (q0, run, no slip) takes ``slip_run``,
and its second product (not q0, slip and run) becomes ``count0_load`` and slip, where ``count0_load`` is run and not
(q0 and ``slip_run``). Without a clear this is q0 XOR slip, and with one it is the slip bit.

``ID``. Bit 8 of ``ID`` (``r2_data[40]``) carries the term of address 0 as the input ``_023246_``, not (address is 0),
of one AND4 in its read multiplexer. That input moves to the net of its neighbour, so the AND4 becomes an AND3 of the
other read terms. Bit 9 (``r2_data[41]``) takes the term on an early branch of its read multiplexer, the AND3 of three
register read terms, whose input ``_027181_`` moves to ``_027181_`` AND not (address is 0), made by a spare NAND2 and
a spare inverter. The tap table's read, the deepest source of the multiplexer, is not touched.

Spare gates. Group 4 (at 12.9 to 16.0 um, 14.3 um) lies within 10 um of the slip monitor's low bits and of the command
decode, so every gate of the change comes from it:

.. list-table::
   :header-rows: 1
   :widths: 22 40 38

   * - Spare cell
     - Function
     - Reach
   * - ``spare_4_oai22``
     - ``slip_reset`` = not ((not write of ``ERROR_FLAGS`` or not data bit 5) and run)
     - 3.8 um to the write decode, 10.9 um to ``r1_data[37]``, 5.3 um to its loads
   * - ``spare_4_inv_0``
     - ``slip_run`` = not ``slip_reset``
     - 15.7 um to its farthest load (the hold enable's AND2)
   * - ``spare_4_aoi22``
     - ``count0_load`` = not ((q0 and ``slip_run``) or reset)
     - 10.1 um to bit 0's AO32
   * - ``spare_4_nand2_0``
     - not (read term and not (address is 0)) of ``ID`` bit 9
     - 8.0 um to the read term, 1.5 um to its load
   * - ``spare_4_inv_1``
     - the gated read term of ``ID`` bit 9
     - 6.2 um to the AND3 of bit 9

The reset of ``count0_load`` comes from ``net3392``, a reset buffer 8 um away that runs on M1 to M4 only. The
second spare group (group 8, about 16 um away) is not needed.

Budgets. Each edit is measured against the slack of its own endpoint at release 1.4 (sign-off parasitics, setup at
SS and hold at FF), before the script:

.. list-table::
   :header-rows: 1
   :widths: 30 22 16 16 16

   * - Edit (pin moved)
     - Endpoints behind it
     - Slack at the pin, SS
     - Worst endpoint, SS
     - Worst endpoint, FF
   * - ``slip_run`` on the last gates of bits 1 to 8 (in place of run)
     - count bits 1 to 8
     - +457.6 ps or more
     - +361.4 ps (bit 8)
     - +42.2 ps (bit 3)
   * - ``slip_reset`` on bit 4's AOI211 (in place of the reset)
     - count bit 4
     - +495.0 ps
     - +466.2 ps
     - +43.7 ps
   * - ``slip_run`` on the hold enable's AND2
     - count bits 9 to 31
     - +306.3 ps
     - +92.6 ps (bit 31)
     - +40.5 ps (bit 31)
   * - ``slip_run`` on the load enable's AND2
     - count bits 0 and 9 to 31
     - +511.9 ps
     - +92.6 ps (bit 31)
     - +39.6 ps (bit 0)
   * - bit 0: ``slip_run``, ``count0_load`` and slip on its AO32
     - count bit 0
     - +461.8 ps
     - +461.8 ps
     - +39.6 ps
   * - ``ID`` bit 8: the AND4 input moved to its neighbour's net
     - ``r2_data[40]``
     - +392.2 ps
     - +183.2 ps
     - +50.1 ps
   * - ``ID`` bit 9: the gated read term on the AND3
     - ``r2_data[41]``
     - +285.9 ps
     - +165.5 ps
     - +51.4 ps

The clear's new path runs from the write decode (``_027655_`` at 672 ps at SS) through ``spare_4_oai22`` and
``spare_4_inv_0`` with eleven loads, which we estimated at about 150 ps with its wire, so ``slip_run`` reaches the
hold enable's AND2 at about 820 ps, where the old run net arrived at 602 ps with +306 ps of slack. Each edit's budget
is its pin's slack less the setup floor of +20.2 ps, so the tightest is the hold enable's, 286 ps of added delay against
about 220 ps used. The worst endpoint of the count, bit 31 at +92.6 ps, is set by the carry chain from the slip bit,
which the change does not touch. The two spare gates of ``ID`` bit 9 add about 90 ps to a branch with +285.9 ps, while
its endpoint's worst path, through the tap table's read, stays as it was. On the hold side the new paths start at
the write decode (247 ps at FF) or at run (269 ps) and pass one or two more gates, so we expected no hold slack of
these endpoints to fall below release 1.4's +39.6 ps. Nets that gain or lose a pin change the load of their other
endpoints a little, which sign-off's slack check covers for the whole block. The endpoints timed again on the ECO's
layout are in the record of release 1.5.
