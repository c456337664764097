Census of release 1.1 (run census-1.1)
======================================

Run census-1.1 counts the hold buffers, the other repair cells and the clock tree of release 1.1's routed database
(``build/eco1/layout/results/asap7/cpe_slice/eco1/6_final.odb`` and its DEF), timed with the parasitics that the
whole sign-off run of ``signoff/cpe_slice_eco1.toml`` extracted from that same database. The census is the first
step of release 1.2 (the architecture, section "After release 1.1: recovery 1, clock tree and hold"), and its
summary is what release 1.2's layout will be held to. Commands:

.. code-block:: sh

   make -j3 census
   make census-check-fault

``scripts/census.tcl`` times one corner a session in the layout tool, with four threads, and writes every clock
pin, clock cell, register arrival, repair cell and hold buffer chain to ``build/census/release_1_1/corner_*.txt``.
``scripts/census.py`` merges the three corners into ``census.txt`` and ``summary.txt`` in the same folder. A session
takes well under a minute, and so does the merge. The layout, the parasitics folder and the output folder are make
variables (``CENSUS_ODB``, ``CENSUS_PARASITICS``, ``CENSUS_DIR``), so release 1.2's layout is counted by the same
commands.

Method
------

* Repair cells are told apart by the name that each repair step gives them, and the prefixes stand in
  ``tools/census.mk``. The cell does not tell: BUFx2 and BUFx4 (RVT) are the only hold buffers, but the same two
  cells are also 452 of the 453 input port buffers, 424 of the 452 output port buffers, 128 setup cells and 5
  design repair cells. The merge counts the DEF with the same rule and stops when the two counts differ.
* The ECO's repair stages renamed their cells with the patch's prefix. Their kinds are taken from the names in the
  stage reports (``build/eco1/stages/5_repair.txt`` and ``7_routed_repair.txt``): 95 hold buffers, 33 setup cells
  and 10 design repair cells.
* Hold buffers in series form a chain. Each chain is judged on the worst hold path through any of its buffers, with
  the cell delay of every hold buffer on that path taken out, at the corner where that leaves the least slack. The
  slack then splits into data (launching clock edge to the capture pin) less skew, derates and check:

  - skew is between the midway arrivals of the capturing and launching clock pins;
  - derates is what the early and late derates add on the two clock paths, less CRPR;
  - check is the hold time plus the 8 ps hold uncertainty.

  The script stops when these parts miss the reported slack by more than 0.5 ps. Port paths take the reference pin
  of the port delays as their launching or capturing register, so their skew is the port register's offset from
  the mean arrival.
* A chain is needed when its path would fall under the repair's 12 ps hold margin without it.

Hold buffers
------------

Release 1.1 has 4,341 hold buffers (2,607 BUFx2, 1,734 BUFx4) in 2,320 chains. Release 1.0's DEF holds 4,262 of
them, and the ECO took 16 away and added 95. Mean parts at the binding corner, in ps:

.. list-table::
   :header-rows: 1

   * - Class of path
     - Chains
     - Buffers
     - Binding corner (FF, TT, SS)
     - Needed
     - Skew
     - Derates
     - Check
     - Data without buffers
   * - input ports
     - 467
     - 1,868
     - 10, 351, 106
     - 467
     - 19.3
     - 42.4
     - 14.2
     - 32.2
   * - scan Q to SI hops
     - 1,170
     - 1,693
     - 1,167, 1, 2
     - 1,076
     - 4.0
     - 20.0
     - 16.0
     - 40.9
   * - register copies (no logic between)
     - 355
     - 441
     - 355, 0, 0
     - 264
     - 5.7
     - 21.9
     - 12.8
     - 48.0
   * - other register paths
     - 152
     - 160
     - 152, 0, 0
     - 59
     - 6.1
     - 21.1
     - 13.9
     - 54.8
   * - output ports
     - 24
     - 24
     - 24, 0, 0
     - 22
     - 16.2
     - 20.7
     - 8.0
     - 56.1
   * - SRAM read data
     - 132
     - 132
     - 0, 0, 132
     - 0
     - 121.2
     - 34.6
     - 13.9
     - 196.5
   * - SRAM inputs
     - 17
     - 17
     - 17, 0, 0
     - 0
     - -51.5
     - 16.7
     - 58.0
     - 55.0
   * - no load
     - 3
     - 6
     -
     -
     -
     -
     -
     -

The buffers by what forces them, counted where the chain would meet the margin without them if that part alone
were zero (a chain can count under more than one part):

.. list-table::
   :header-rows: 1

   * - Class of path
     - Needed buffers
     - Skew or port offset
     - Derates
     - Hold time and uncertainty
   * - input ports
     - 1,868
     - 0
     - 293
     - 2
   * - scan Q to SI hops
     - 1,598
     - 150
     - 1,238
     - 882
   * - register copies
     - 349
     - 136
     - 319
     - 278
   * - other register paths
     - 64
     - 56
     - 64
     - 64
   * - output ports
     - 22
     - 22
     - 22
     - 22
   * - all
     - 3,901
     - 364
     - 1,936
     - 1,248

The derates are the largest part for 3,490 buffers, skew for 215, the hold check for 195 and the port offset for one.
What we read from this:

* Input ports need the most. All 467 chains are needed, and 465 miss hold without their buffers (by 43.7 ps on
  average). The port delays count from the mean arrival, taken at a reference register, and a separate query at TT
  found no CRPR credit on any of the 454 input-port hold endpoints for the clock path that they share with that
  register. So the derates of two whole clock paths (42.4 ps) weigh more than the port registers' lateness (19.3
  ps), and an input register clocked at the mean alone frees no buffer. It would have to be early by roughly the
  derates as well. These chains bind at TT and SS rather than FF because the derates grow with the insertion delay.
* Scan hops see little skew (4.0 ps on average). Their buffers cover the derates and the scan flop's hold time
  against a Q to SI path of one short wire.
* 434 buffers (10%) sit on chains whose path meets the margin without them in this layout, among them all 132 on
  SRAM read data and the 17 on SRAM inputs. The census does not tell when or why they were put in.
* Six buffers in three chains drive no load. In release 1.0 each drove a D pin that the ECO moved to a new net.

Other repair cells
------------------

.. list-table::
   :header-rows: 1

   * - Cause
     - Cells
     - Rule
   * - setup
     - 2,108 (1,654 take part of a driver's sinks, 454 in series)
     - named by the setup repair; setup slack through them at SS is +21.9 ps at worst, +98.0 ps median
   * - slew
     - 13
     - design repair cells whose driver would stay within its max_capacitance without them
   * - capacitance
     - 2
     - design repair cells whose driver would exceed its max_capacitance without them (``load_slew3900``, 345 sinks
       and 415 fF on an SDFHx2, limit 92 fF, and ``eco1_repair_8``, 47.0 fF on an SDFHx1, limit 46 fF)
   * - fan-out
     - 0
     - neither the SDC nor the Liberty files set a fan-out limit

Clock tree of clk
-----------------

The tree has 568 cells: the clock select, 422 BUFx12 (nine of them the SRAM clock buffers) and 145 ICGx1.

.. list-table::
   :header-rows: 1

   * - Level from the port
     - Cells
   * - 1
     - AO22x2 (clock select)
   * - 2
     - 1 BUFx12
   * - 3
     - 13 BUFx12
   * - 4
     - 25 BUFx12, 3 ICGx1
   * - 5
     - 48 BUFx12, 124 ICGx1
   * - 6
     - 245 BUFx12, 18 ICGx1
   * - 7
     - 90 BUFx12

A register has 5 (1,083 registers), 6 (4,886) or 7 (1,577) clock cells above it, and a macro clock pin 3 or 4. The
clock gates stand close to the centroid of the registers below them: 1.3 um median and 10.9 um at most
(``u_output_stage.u_r20_reply_gate``), so moving the gates is not a candidate.

Insertion delay and skew by branch, with arrivals midway between early and late, in ps:

.. list-table::
   :header-rows: 1

   * - Branch
     - Pins
     - SS mean, skew
     - TT mean, skew
     - FF mean, skew
   * - all registers
     - 7,546
     - 329.4, 77.6
     - 233.5, 61.6
     - 179.4, 51.4
   * - gated registers
     - 5,479
     - 328.2, 65.3
     - 231.4, 56.2
     - 176.9, 50.1
   * - ungated registers
     - 2,067
     - 332.6, 67.5
     - 239.1, 56.0
     - 186.1, 49.2
   * - port registers
     - 898
     - 331.4, 59.3
     - 235.1, 50.4
     - 181.0, 45.6
   * - input port registers
     - 450
     - 349.8, 51.4
     - 252.2, 46.1
     - 196.4, 42.0
   * - output port registers
     - 450
     - 313.1, 58.0
     - 218.0, 49.3
     - 165.6, 44.6
   * - SRAM clock pins
     - 18
     - 241.4, 26.6
     - 174.4, 9.9
     - 136.4, 9.1

The input port registers are 20 ps later than the mean at SS and the output port registers 16 ps earlier, which is
the wrong way round for hold at both edges of the block.

Clock pin slew, worst of rise and fall at every input pin of the clock network:

.. list-table::
   :header-rows: 1

   * - Pins
     - Count
     - TT worst (over 60 ps)
     - SS worst (over 60 ps)
     - FF worst (over 60 ps)
   * - clock buffer inputs
     - 422
     - 142.9 (36)
     - 156.3 (78)
     - 139.9 (14)
   * - clock gate CLK
     - 145
     - 67.3 (11)
     - 89.3 (70)
     - 58.3 (0)
   * - register CLK
     - 7,546
     - 53.3 (0)
     - 65.8 (2)
     - 48.0 (0)
   * - SRAM clock pins
     - 18
     - 43.8 (0)
     - 63.2 (16)
     - 34.2 (0)

The five worst at TT are the inputs of the SRAM clock buffers of ``g_sram[7]``, ``[8]``, ``[5]``, ``[6]`` and
``[4]`` (142.9 to 132.4 ps), then ``clkbuf_3_2__f__007993_/A`` (123.1 ps). The worst gate pin is
``u_phase_path.u_coef_table.g_entry[9].u_clock_gate.u_cell/CLK`` and the worst register pin
``u_slip_monitor.slip_count[6]``, a flop of the ECO.

SRAM read hold
--------------

Worst hold slack from each macro's read data to its read registers at SS, in ps. These are estimates, because the
macro has a typical view only.

.. list-table::
   :header-rows: 1

   * - Macro
     - Census
     - Sign-off, same endpoint
   * - g_sram[0] to [2]
     - +93.9, +89.0, +89.6
     - +93.9, +91.1, +89.6
   * - g_sram[3] to [5]
     - +67.2, +45.1, +40.8
     - +69.3, +45.1, +42.7
   * - g_sram[6] to [8]
     - +47.6, +54.3, +60.2
     - +47.5, +56.2, +62.6

Release 1.1's SRAM read hold at SS is +40.8 ps, at ``u_delay_line.g_sram[5].read_word[27]``. Sign-off reads five of
the nine endpoints 1.9 to 2.4 ps better, so the merge allows 5 ps between the two before it stops.

Against release 1.2's targets
-----------------------------

.. list-table::
   :header-rows: 1

   * - Summary line
     - Release 1.1
     - Release 1.2 target
   * - ``hold_buffers``
     - 4,341
     - at most 1,000
   * - ``insertion_mean_ss_ps``
     - 329.4
     - at most 260
   * - ``skew_all_ss_ps``
     - 77.6
     - at most 50
   * - ``clock_pin_slew_worst_tt_ps``
     - 142.9
     - at most 60
   * - ``sram_read_hold_ss_ps``
     - 40.8 (estimate)
     - at least 40.8

``make census-check`` holds a summary to these limits and fails on release 1.1, as it must. The skew over all
registers at SS equals sign-off's ``clock_skew_ns`` (77.6 ps), which the merge checks to 1 ps.

Lines of the report::

   class                       chains  buffers  FF    SS   TT   fails  margin  none  skew   derates  check  data   slack  buffers delay
   input ports                 467     1868     10    106  351  465    2       0     19.3   42.4     14.2   32.2   -43.7  93.0
   scan Q to SI hops           1170    1693     1167  2    1    472    604     94    4.0    20.0     16.0   40.9   0.8    23.9

   TT      buffer    422   36       142.9  u_delay_line.g_sram[7].u_sram.u_macro_clock_buffer/A

Earlier attempts
----------------

* Route-2 (record "First routed layout") fed the two northern SRAM clock buffers from the trunk, 61 and 49 ps ahead at
  FF, and repair put 247 hold buffers on the read data. The lead rule that followed is the one this layout keeps.
* Route-skew bounded the tree's skew at 30 ps. Hold buffers at the tree step fell from 2,799 to 1,737, but repair
  after global routing added 543 setup and 589 hold buffers and the area stayed at 8,599 um2. It was not timed in
  sign-off, so it has no census.
* Hold-12 (record "Review cases DR-12 to DR-14") raised the hold margin from 5 to 12 ps, which took the hold buffers from
  1,985 to 2,382 on the same RTL.

Checks of the census
--------------------

``make census-check-fault`` passes the summary under loose limits and then requires exit status 1 on three faulty
copies of it::

   line_removed: exit 1, census: .../check_fault/line_removed.txt: no line for skew_all_ss_ps
   over_limit: exit 1, census: 1 of 3 limits missed
   not_read: exit 1, census: .../check_fault/not_read.txt:25: line not understood: 'insertion_mean_ss_ps 329.4 ps'

The session refused release 1.0's sign-off parasitics, which are older than its rebuilt database, and the merge
stopped when given release 1.0's DEF with release 1.1's corner files (19 repair cells differ).

Not counted or not checked
--------------------------

* Only the functional mode is timed. Scan shift runs on the same tree through the clock select, and its holds have
  equalled the functional ones since route-2, but the census does not show it for this layout.
* The slack without the hold buffers takes out their cell delay only. The driver's load and slew would change too,
  so the need of a chain near the margin is an estimate.
* The cause of a chain is the largest part of its check. The parts act together, and the table of single parts is
  the better guide to what a fix frees.
* Release 1.0 has no census of its own: its sign-off parasitics were extracted before its database was rebuilt.
* The sign-off run that extracted these parasitics ended with a fail on its lock check alone. Its timing tables and
  figures come from the same run.
* The TT and FF hold figures on SRAM paths rest on the typical view as well.
