cpe_slice interface
===================

``cpe_slice`` derotates one polarization of a DP-QPSK stream. Every clock cycle it can take one beat of ``LANES`` equalized
symbols from the equalizer and, exactly ``L = 22`` cycles later, deliver the same beat derotated to the demapper. This note
specifies what is seen at the ports and registers, bit for bit, so that the testbench and the reference model can be written
from it alone. ``H = LANES/2`` is the pilot spacing
in symbols.

The note covers two revisions, which the ``ID`` register tells apart. Revision 0 is release 1.0. Revision 1 is release
1.1 (ECO 1), which adds a pilot slip monitor. What is marked as revision 1 does not exist in revision 0, and everything
else holds for both.

Ports
-----

All ports are sampled and driven on the rising edge of ``clk`` in functional mode.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``clk``
     - in
     - 1
     - core clock, 941 ps
   * - ``rst_n``
     - in
     - 1
     - synchronous reset, active low
   * - ``in_valid``
     - in
     - 1
     - a beat is offered
   * - ``in_ready``
     - out
     - 1
     - the beat is taken in this cycle
   * - ``in_mark``
     - in
     - 1
     - the beat is a configuration packet
   * - ``in_sof``
     - in
     - 1
     - first symbol beat of a pilot frame
   * - ``in_data``
     - in
     - 12 x LANES
     - lane i in bits [12i+11:12i], I in the upper six bits, Q in the lower six, both two's complement
   * - ``out_valid``
     - out
     - 1
     - a beat is delivered
   * - ``out_mark``
     - out
     - 1
     - the beat is a status packet
   * - ``out_sof``
     - out
     - 1
     - ``in_sof`` of the same beat
   * - ``out_data``
     - out
     - 12 x LANES
     - derotated lanes (same packing) or the status reply
   * - ``scan_clk``
     - in
     - 1
     - test clock, 10 ns
   * - ``scan_mode``
     - in
     - 1
     - selects ``scan_clk`` for the whole block; static in each mode. With ``scan_mode`` high and ``scan_en`` low
       (capture) the block works as in functional mode, clocked by ``scan_clk``
   * - ``scan_en``
     - in
     - 1
     - shift enable; 0 in functional mode
   * - ``scan_in``
     - in
     - 16
     - scan chain inputs
   * - ``scan_out``
     - out
     - 16
     - scan chain outputs

``in_mark``, ``in_sof`` and ``in_data`` are read only in a cycle in which ``in_valid`` and ``in_ready`` are both high.

Slots
-----

Every cycle is a slot. Slot ``t`` is *accepted* when ``in_valid`` and ``in_ready`` are both high in cycle ``t``. An accepted slot is a
*symbol beat* when ``in_mark`` is low and a *packet beat* when it is high. Every other slot is a *bubble*.

The block never stalls and has no ready from the demapper. Each slot leaves the block exactly ``L = 22`` cycles after it entered,
so order and spacing are kept:

.. list-table::
   :header-rows: 1

   * - Slot ``t``
     - Cycle ``t + 22``
   * - symbol beat
     - ``out_valid`` = 1, ``out_mark`` = 0, ``out_sof`` = ``in_sof`` of slot ``t``, ``out_data`` = the derotated lanes
   * - packet beat
     - ``out_valid`` = 1, ``out_mark`` = 1, ``out_sof`` = ``in_sof`` of slot ``t``, ``out_data`` = the reply
   * - bubble
     - ``out_valid`` = 0, ``out_mark`` = 0, ``out_sof`` = 0, ``out_data`` holds its value of cycle ``t + 21``

``in_ready`` is high in every cycle except those described under reset.

Reset
-----

``rst_n`` is synchronous to ``clk`` and is registered with the other inputs, so the logic behind the input register is reset one
cycle after the port.

* ``in_ready`` = ``rst_n`` AND ``rst_q``, where ``rst_q`` is ``rst_n`` of the previous cycle. No slot is accepted in a cycle in which
  ``rst_n`` is low, nor in the first cycle after it returns high.
* If ``rst_n`` is low in cycle ``j`` and high in cycle ``j - 1``, every register that holds state is reset at the end of cycle
  ``j + 1``. Outputs of cycles up to ``j + 1`` are delivered as usual (slots up to ``j - 21``). Slots ``j - 20`` to ``j - 1`` are
  discarded: from cycle ``j + 2`` on, ``out_valid``, ``out_mark`` and ``out_sof`` are 0 until the first slot accepted after the reset
  reaches the output. ``out_data`` is not reset and holds.
* At power-up the first cycle with ``rst_n`` low counts as cycle ``j``, and ``out_data`` is undefined until the first slot
  accepted after the reset reaches the output.
* If ``rst_n`` is high in cycle ``k`` for the first time after a reset, ``in_ready`` is low in cycle ``k`` and high from cycle ``k + 1``.
  The first slot that can be accepted is ``k + 1``.
* Reset values are given with each register below. The pilot window and its valid bits, the unwrap register, the last pilot
  phase, the PRBS state, the variance sums, the block counter, the record of an ``in_sof`` since reset, the status counters, the
  sticky flags, the configuration registers and the tap table are all reset. Pipeline data registers are not.

The block has one clock domain in each mode, so there is no reset of one domain alone. ``scan_mode`` and ``scan_en`` are 0 in
functional mode, and the test clock ``scan_clk`` is then unused.

Pilots
------

Lanes ``0`` and ``H`` of every symbol beat carry known QPSK pilots. A beat therefore carries two pilots, ``A`` (lane 0) and ``B``
(lane ``H``), and the pilots of successive symbol beats form one sequence with a spacing of ``H`` symbols. Bubbles and packet beats
carry no pilots and do not advance anything in the phase path.

The known values come from a PRBS with the polynomial x\ :sup:`15` + x\ :sup:`14` + 1 in a 15-bit state ``S``. One step computes
``b = S[14] XOR S[13]`` and shifts, ``S = {S[13:0], b}``. Each symbol beat takes four steps, giving bits ``b0`` to ``b3`` in order.
On a symbol beat with ``in_sof`` high, the steps start from the ``PRBS_SEED`` register instead of ``S``. After the beat, ``S`` holds the
state after the fourth step. ``S`` resets to ``15'h7FFF``. ``in_sof`` on a packet beat is ignored and sets bit 3 of
``ERROR_FLAGS`` as a failed command sets its flag.

.. list-table::
   :header-rows: 1

   * - Pilot
     - Known I
     - Known Q
   * - A (lane 0)
     - ``b0 ? -1 : +1``
     - ``b1 ? -1 : +1``
   * - B (lane ``H``)
     - ``b2 ? -1 : +1``
     - ``b3 ? -1 : +1``

Phase path
----------

Phases are unsigned fractions of a turn. A 12-bit phase counts 1/4096 turn; the unwrapped phase ``U`` is a 16-bit value modulo 16
turns. ``wrap12(x)`` maps an integer into [-2048, 2047] modulo 4096, ``wrap16(x)`` into [-32768, 32767] modulo 65536,
``sat(x, lo, hi)`` clamps, and ``>>>`` is an arithmetic shift that rounds toward minus infinity.

Pilot error. With received lane ``(rI, rQ)`` and known ``(kI, kQ)``, the exact product with the conjugate is
``zI = rI*kI + rQ*kQ`` and ``zQ = rQ*kI - rI*kQ``, in [-64, 64].

Angle. ``p = angle(zI, zQ)`` is computed by this procedure, which the RTL and the model follow exactly:

1. If ``zI < 0``: ``x = -zI*16``, ``y = -zQ*16``, ``a = 32768``; else ``x = zI*16``, ``y = zQ*16``, ``a = 0``.
2. For ``i`` from 0 to 11: if ``y >= 0``, then ``x, y, a = x + (y >>> i), y - (x >>> i), a + T[i]``; else
   ``x, y, a = x - (y >>> i), y + (x >>> i), a - T[i]`` (all right sides use the old ``x`` and ``y``).
3. ``p = ((a + 8) >>> 4) mod 4096``.

``T`` = 8192, 4836, 2555, 1297, 651, 326, 163, 81, 41, 20, 10, 5 (65536 times atan(2\ :sup:`-i`) / 2 pi, rounded).

Unwrap. Let ``pA`` and ``pB`` be the angles of the beat's two pilots and ``pL`` the angle of pilot B of the previous symbol beat
(``pL`` resets to 0). Then ``d1 = wrap12(pA - pL)``, ``d2 = wrap12(pB - pA)``, ``UA = (U + d1) mod 65536`` and
``UB = (U + d1 + d2) mod 65536``. The unwrap register ``U`` (reset 0) takes ``UB`` after each symbol beat, and ``pL`` takes ``pB``.

Window. The window holds the ``(UA, UB)`` pairs of the last eight symbol beats, newest first, ``W[0]`` to ``W[7]``. It shifts only on
symbol beats. Each entry has a valid bit. Reset clears every valid bit (and the pairs to zeros), and an entering beat is valid.
The first symbol beat with ``in_sof`` after a reset clears the valid bits of every entry older than itself, because pilots taken
before it may have been compared with the wrong PRBS values. Later ``in_sof`` beats clear nothing. The valid entries are
therefore ``W[0]`` to ``W[n - 1]`` for some ``n``, and ``W[n - 1]`` is the *oldest valid* entry.

Lookahead. Each slot ``t`` is *due* at the smoother five slots after its pair enters the window, and the smoother sees the window as
it stands in cycle ``t + 13``, which holds every symbol beat up to slot ``t + 5``. Let ``s`` be the number of symbol beats among slots
``t + 1`` to ``t + 5``. The due beat then sits at ``W[s]``. With ``f = min(3, s)``, the beats ``E[j]`` around it are:

* ``E[j] = W[s - j]`` for ``j`` from -2 to ``f``;
* for ``j`` from ``f + 1`` to 3 (future beats not seen within five slots), both phases of ``E[j]`` are ``E[f].UB``. This is the rule
  for missing future pilots: the newest unwrapped phase seen is held;
* an entry of the first rule that is not valid is replaced, in both its phases, by the A phase of the oldest valid entry. This
  is the rule for missing past pilots: the oldest unwrapped phase seen is held.

When the due slot is a symbol beat, its own entry or a newer one is valid, so the oldest valid entry exists. The replacement
applies to every ``j``, so a beat that entered before the first ``in_sof`` after a reset but is due after it is smoothed from the
pilots of that ``in_sof`` beat and later ones.

With up to two bubbles or packets among the five following slots, ``f = 3`` and the result is the same as without gaps. The one
exception is a beat that entered before the first ``in_sof`` after a reset, whose past pilots are replaced or not as that ``in_sof``
falls within its lookahead or beyond it. A slot that is not a symbol beat is also due, but its phases are not used.

Smoother. The ten pilot phases around the due beat are ``P[0..9]`` = ``E[-2].UB, E[-1].UA, E[-1].UB, E[0].UA, E[0].UB, E[1].UA,
E[1].UB, E[2].UA, E[2].UB, E[3].UA``. With ``R = E[0].UA`` and ``rel[m] = sat(wrap16(P[m] - R), -8192, 8191)``, the three boundary
phases are, for ``o`` = 0 (pilot A), 1 (pilot B) and 2 (lane 0 of the next beat):

``phi[o] = (R + ((sum over i = 0..7 of TAP[row][i] * rel[o + i]) + 128) >>> 8) mod 65536``

``TAP`` entries are 10-bit two's complement with eight fraction bits. ``row`` is the row in use in cycle ``t + 13`` (see variance).

Interpolation. Lanes form ``G = ceil(LANES/8)`` groups of eight, the last one shorter when ``LANES`` is not a multiple of 8.
Group ``g`` spans lanes ``8g`` to ``last = min(8g + 7, LANES - 1)`` and ``x2 = 8g + last`` is twice its centre in symbols. If
``x2 < LANES``: base ``phi[0]``, next ``phi[1]``, ``x = x2``; else base ``phi[1]``, next ``phi[2]``, ``x = x2 - LANES``. The weight is
``w = floor((512*x + LANES) / (2*LANES))`` and the group phase is

``theta = ((base + ((wrap16(next - base) * w + 128) >>> 8)) mod 65536) mod 4096``.

cos and sin. ``k = ((theta + 8) >>> 4) mod 256``, ``C = round(127 * cos(2 pi k / 256))`` and ``S = round(127 * sin(2 pi k / 256))``,
rounded half away from zero (no value is a half). The values are generated and committed as a table.

Rotator. Each lane ``(I, Q)`` of group ``g`` leaves as ``I' = sat((I*C + Q*S + 64) >>> 7, -32, 31)`` and
``Q' = sat((Q*C - I*S + 64) >>> 7, -32, 31)``. The pilot lanes are derotated like the others.

Variance and row
----------------

The row of taps follows the phase-noise variance. A symbol beat is *counted* when the entry ``W[4]`` is valid just after the beat
entered the window, that is when the beat and the four symbol beats before it are all valid. For each counted beat the model forms
``s1 = d1^2 + d2^2``, ``s7 = sat(wrap16(UA - W[4].UB), -2048, 2047)^2 + sat(wrap16(UB - W[3].UA), -2048, 2047)^2`` and
``e = d1 + d2``, with ``W`` as it holds just after the beat entered. These are the squared pilot-phase differences at spacings 1
and 7 and the sum of the beat's two increments.

Three sums ``A1``, ``A7`` and ``M`` (``M`` signed) and a block counter ``C``, all reset to 0, advance on each counted beat ``t`` in
cycle ``t + 8`` with ``B = BLOCK_LOG2`` as it stands in that cycle:

* if ``C + 1 < 2^B``: ``C = C + 1``, ``A1 = A1 + s1``, ``A7 = A7 + s7``, ``M = M + e``;
* else the block ends: ``C = 0``, ``A1 = A7 = M = 0``, and ``D = (A7 + s7) - (A1 + s1)``, ``E = M + e`` and ``B`` are taken.

In cycle ``t + 8`` of the first symbol beat with ``in_sof`` after a reset, ``C``, ``A1``, ``A7`` and ``M`` are set to 0 and nothing is
taken, so no block mixes pilots from before and after that beat. That beat is never counted itself, since it clears ``W[4]``.
In its cycle ``t + 12``, ``VARIANCE`` and the estimated row return to 0, so a row estimated from pilots before it is not kept.

The difference of the two mean squares is six times the phase-noise variance plus 48 times the square of the mean increment,
so a steady phase slope such as a residual frequency offset is removed with the mean of the increments (for the range, see
below):

* ``F = sat(floor(64 E / 2^(B + 1)), -32767, 32767)``, the mean increment in 1/64 LSB;
* ``Q = floor(3 F^2 / 256)``, which is 48 times the squared mean increment;
* ``V = floor(D / 2^(B + 1)) - Q``.

In cycle ``t + 12`` of the beat that ended a block, ``VARIANCE = sat(V, 0, 65535)``, and the estimated row becomes 3, 2, 1 or 0 as
``VARIANCE`` is at least ``THRESHOLD3``, ``THRESHOLD2``, ``THRESHOLD1`` or none of them. The thresholds are compared from
``THRESHOLD3`` down, and the first one that ``VARIANCE`` reaches gives the row, also where they are not ascending. A ``V`` above
65535 sets bit 4 of ``ERROR_FLAGS`` at the end of the same cycle. The
new row is in use from cycle ``t + 13``, so the beat that ends a block is the first smoothed with it. The row in use is
``FORCE_ROW`` when ``FORCE_ROW_EN`` is set, else the estimated row (reset 0).

The slope term also takes off the share of the variance that the mean increment carries. For a random walk ``VARIANCE`` therefore
reads ``1 - 4/2^B`` of six times the variance on average, 0.4% low at the reset value of ``BLOCK_LOG2``. Blocks of four beats
or fewer give no usable estimate.

The slope is removed only while the spacing-7 differences of ``s7`` stay within its saturation, since a saturated difference
takes off more than ``s7`` holds. At the noise for which the default rows are generated (pilot SNR 14 dB and the walk of each
row), the saturation takes ``VARIANCE`` at most 1% lower on average up to a slope of 219, 220, 215 and 197 per pilot
spacing (1/4096 turn), rising or falling, at the noise of rows 0, 1, 2 and 3: about 83 to 93 MHz of residual frequency
offset of either sign at 31 GBd with ``H`` = 18 (36 lanes), 93 to 104 MHz with ``H`` = 16 (32 lanes). A steeper slope of
either sign reads low, down to 0, and the estimated row falls with it toward row 0.

Because ``F`` is rounded down, a slope ``m`` per pilot spacing also shifts ``VARIANCE`` on average by
``0.75 m (1 - 2^(5 - B))``, up for a rising phase and down for a falling one, beside the saturation above: where the phase
noise spreads ``E`` over many steps of ``2^(B - 5)``, the fraction of a unit that the rounding drops from ``F`` averages
``(1 - 2^(5 - B)) / 2``, and ``Q`` moves by 1.5 ``m`` for each unit of ``F``. The shift does not shrink with longer blocks
and is 0 for ``BLOCK_LOG2`` up to 5. At the reset value of ``BLOCK_LOG2`` it is 0.73 ``m``, so 159, 160, 156 and 143 at the
slopes above: 19%, 6.4%, 1.9% and 0.6% of ``VARIANCE`` at the noise of rows 0 to 3 (827, 2,481, 8,269 and 24,807). A
threshold is therefore reached where six times the phase-noise variance is lower by the shift for a rising phase and higher
by it for a falling one.

A steady slope ``m`` per pilot spacing also offsets the smoothed phase by ``m`` times the taps' centre of mass,
(sum over i of ``TAP[row][i]`` * (i - 3)) / 256, which is 0.44, 0.34, 0.19 and 0.06 for the default rows 0 to 3. These
figures are printed by ``scripts/slope_range.py``.

Both the variance and the smoother take the beats in slot order, and the smoother reads the row in cycle ``u + 13`` for slot
``u``. A row change therefore falls between the same two symbol beats whatever bubbles or packets lie between them.

Slip monitor (revision 1)
-------------------------

The monitor counts the symbol beats whose pilot phase moves by a large step from one pilot to the next, which is the
sign of a pilot slip. It reads the increments ``d1`` and ``d2`` of the unwrap and changes nothing in the phase path or
in the data.

A symbol beat is *checked* when it comes after the first symbol beat with ``in_sof`` after a reset. That beat is not
checked itself, because its ``d1`` reaches back to a beat whose pilots may have been compared with the wrong PRBS
values, and no beat before it is checked either.

A checked beat *slips* when ``SLIP_LIMIT`` is not 0 and ``|d1| >= SLIP_LIMIT`` or ``|d2| >= SLIP_LIMIT``. Here ``|d|``
is the magnitude of the increment as an unsigned number from 0 to 2048, so ``|-2048|`` is 2048. Each beat that slips
adds 1 to ``SLIP_COUNT`` and sets bit 5 of ``ERROR_FLAGS``, whether one increment or both reach the limit.

Packets
-------

A packet beat carries one command in ``in_data[63:0]``. The rest of the beat is ignored. The command is executed in cycle ``t + 1``
for slot ``t``, and its reply replaces the beat's data on the way out.

.. list-table::
   :header-rows: 1

   * - Bits
     - Command
     - Reply
   * - [7:0]
     - tag
     - tag
   * - [11:8]
     - opcode: 1 read, 2 write
     - opcode
   * - [23:12]
     - register address
     - register address
   * - [27:24]
     - ignored
     - status: 0 done, 1 unknown opcode, 2 unknown address, 3 read-only
   * - [31:28]
     - ignored
     - 0
   * - [63:32]
     - write data
     - the register's value after the command, 0 unless the status is 0

Bits above 63 of the reply are 0. An unknown opcode is not checked for its address. A write to a read-only register changes
nothing. Each failed command sets its sticky flag.

Timing of configuration
-----------------------

A command in slot ``t`` sees the registers as they stand in cycle ``t + 1`` and a write changes them from cycle ``t + 2``. Counters
read in slot ``t`` count the slots before ``t``, except ``SLIP_COUNT`` (below). The same rule places every other use:

* ``PRBS_SEED`` is used by every ``in_sof`` beat in a later slot.
* A write of ``TAP``, ``FORCE_ROW`` or ``FORCE_ROW_EN`` in slot ``t`` is used for every symbol beat from slot ``t - 11`` on (the smoother
  reads them in cycle ``u + 13`` for slot ``u``). Beats up to slot ``t - 12`` use the old value. Writing the row in use is allowed.
* ``BLOCK_LOG2`` is used in cycle ``u + 8`` of each counted beat ``u``, so a write in slot ``t`` is used from beat ``t - 6`` on. The
  thresholds are used in cycle ``u + 12`` of the beat ``u`` that ends a block, so a write in slot ``t`` is used by the block ends of
  beats from slot ``t - 10`` on. Bit 4 of ``ERROR_FLAGS`` is set at the end of that cycle ``u + 12`` too.

In revision 1 the slip monitor compares symbol beat ``u`` once its increments are formed, so its count and its limit
split the slots later than the other registers:

.. list-table::
   :header-rows: 1

   * - Event (revision 1)
     - Cycle or slot
   * - compare of the ``d1`` and ``d2`` of beat ``u`` with ``SLIP_LIMIT``
     - cycle ``u + 7``
   * - slip bit of beat ``u``, a register that reset clears
     - set at the end of cycle ``u + 7``
   * - ``SLIP_COUNT`` and ``ERROR_FLAGS`` bit 5
     - change at the end of cycle ``u + 8``
   * - read of either in slot ``t``
     - shows the slips of the checked beats up to slot ``t - 8``
   * - write of ``SLIP_LIMIT`` in slot ``t``
     - used for every symbol beat from slot ``t - 5`` on, the old value up to slot ``t - 6``

Registers
---------

Addresses are 12-bit word addresses. Every register is 32 bits wide on reads, with unused bits 0.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Fields
     - Revision
   * - ``0x000``
     - ``ID``
     - RO
     - ``0xC501_00nn`` in revision 0, ``0xC501_01nn`` in revision 1
     - [15:8] revision, [7:0] ``nn`` = LANES
     - 0, 1
   * - ``0x001``
     - ``CONTROL``
     - RW
     - ``0x0000_00A0``
     - [0] ``FORCE_ROW_EN``, [2:1] ``FORCE_ROW``, [7:4] ``BLOCK_LOG2``
     - 0, 1
   * - ``0x002``
     - ``PRBS_SEED``
     - RW
     - ``0x0000_7FFF``
     - [14:0]
     - 0, 1
   * - ``0x003`` to ``0x005``
     - ``THRESHOLD1`` to ``3``
     - RW
     - generated
     - [15:0]
     - 0, 1
   * - ``0x006``
     - ``SLIP_LIMIT``
     - RW
     - ``0x0000_0400``
     - [11:0] in 1/4096 turn (the reset value is a quarter turn), 0 turns the slip check off
     - 1
   * - ``0x008``
     - ``VARIANCE``
     - RO
     - 0
     - [15:0], six times the phase-noise variance per pilot spacing in (1/4096 turn)\ :sup:`2`, with a steady phase slope
       removed (see Variance and row)
     - 0, 1
   * - ``0x009``
     - ``ROW``
     - RO
     - 0
     - [1:0] row in use, [3:2] estimated row
     - 0, 1
   * - ``0x00A``
     - ``BEAT_COUNT``
     - RO
     - 0
     - symbol beats, modulo 2\ :sup:`32`
     - 0, 1
   * - ``0x00B``
     - ``PACKET_COUNT``
     - RO
     - 0
     - packet beats, modulo 2\ :sup:`32`
     - 0, 1
   * - ``0x00C``
     - ``FRAME_COUNT``
     - RO
     - 0
     - symbol beats with ``in_sof``, modulo 2\ :sup:`32`
     - 0, 1
   * - ``0x00D``
     - ``ERROR_FLAGS``
     - RW1C
     - 0
     - sticky: [0] unknown opcode, [1] unknown address, [2] read-only write, [3] ``in_sof`` on a packet, [4] variance
       clamped, [5] slip seen (revision 1 only)
     - 0, 1
   * - ``0x00E``
     - ``SLIP_COUNT``
     - RO
     - 0
     - checked symbol beats that slipped, modulo 2\ :sup:`32`
     - 1
   * - ``0x100 + 8r + i``
     - ``TAP[r][i]``
     - RW
     - generated
     - [9:0], row ``r`` = 0 to 3, tap ``i`` = 0 to 7
     - 0, 1

Writes keep only the listed fields. ``ERROR_FLAGS`` bits are cleared by writing 1. A flag raised by a command reads as set from the
next slot on. A flag raised in the same cycle as a write of 1 to it stays set, and the reply to that write (the flags as they
stand in cycle ``t + 1`` with the written ones cleared) does not show it. ``VARIANCE`` and ``ROW`` change at the end of cycle
``u + 12`` of the beat ``u`` that ends a block or is the first ``in_sof`` after a reset, so a read in slot ``u + 12`` or later
returns the new values. Row 0 is for the lowest phase noise. Rows and thresholds
are generated by ``model/cpe_coefficients.py``.

In revision 0 the addresses ``0x006`` and ``0x00E`` are unknown (status 2), and bit 5 of ``ERROR_FLAGS`` reads 0 and
ignores writes. In revision 1 a read of either register and a write of ``SLIP_LIMIT`` are done (status 0), and a
write of ``SLIP_COUNT`` is a read-only write (status 3). A write of ``0x1000`` to ``SLIP_LIMIT`` keeps only the zeros of
[11:0], so it turns the check off.

Order on shared resources
-------------------------

* Commands execute in slot order, one per cycle, so two packets to one register need no rule beyond their order.
* A ``TAP`` write and the smoother's read of the same row can meet in one cycle. The smoother then uses the old value; the slot
  rule above gives the exact split.
* A row change at a block end and a ``FORCE_ROW`` write can meet in one cycle. The row in use is then taken from both as written.
* A block end and the return to 0 at the first ``in_sof`` after a reset never meet in one cycle, because that beat is not
  counted. A block that ends on the beat before it is reported for one cycle, in slot ``u + 11`` of the ``in_sof`` beat ``u``.
* The delay line writes and reads different words in every cycle (the read offset is 14 words), so no read meets a write of the
  same word.

In revision 1 the slip monitor adds these meetings, each placed by the table under Timing of configuration:

* A ``SLIP_COUNT`` read in slot ``u + 7`` meets the count of beat ``u``. The read returns the count before it.
* A ``SLIP_LIMIT`` write in slot ``t`` meets the compare of beat ``t - 6``, which uses the old limit.
* A write of 1 to bit 5 of ``ERROR_FLAGS`` in slot ``u + 7`` meets the raise of beat ``u``. The bit stays set, as for the
  other flags, and the reply to the write does not show it.
* A reset discards the slip bit with the slots that it discards, so no slip of those slots reaches ``SLIP_COUNT`` or bit
  5 after the reset. Both read 0 after a reset until a checked beat accepted after it slips.
