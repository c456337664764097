ECO 1 on the release 1.0 layout (runs eco1-1 to eco1-6)
=======================================================

ECO 1 adds the pilot slip monitor of revision 1 to release 1.0's routed database (``6_final.odb`` of run
release-1.0, rebuilt by ``make route``). ``make eco-layout`` runs the stages one after the other, each in a session of
its own that saves its database in ``build/eco1/stages``, and a whole run of them takes two to three minutes. Every
figure below comes from partial sign-off runs (``--only`` with the checks named) on the layout of the run in
question, unless it is said to be the layout tool's own reading. Slack is in ps, setup at SS and hold at FF.

The patch
---------

The revision-1 RTL (release 1.0's RTL with ``eco/rtl.patch``) was synthesized whole at SS. From that netlist
``scripts/eco_cones.py`` cut the fan-in of the registers that ``eco/*_cones.txt`` names back to register outputs, and
synthesis built each cone anew and alone, with its inputs at 120 ps after the clock and its outputs due 150 ps
before it:

.. list-table::
   :header-rows: 1

   * - Cone
     - Target registers
     - Cells cut
     - Cells built alone
     - Slack of the cone alone
   * - Slip monitor (prefix ``eco1_monitor``)
     - 33 new (``r8_slip``, ``slip_count``)
     - 263
     - 212
     - +86.5
   * - Packet unit (prefix ``eco1_packet``)
     - 13 new (``cfg_slip_limit``, ``error_flags[5]``) and 36 of release 1.0 (``r2_data[63:32]``, ``r2_data[25:24]``,
       ``error_flags[2:1]``)
     - 532
     - 599
     - +108.7

The packet cone reaches back through the read multiplexer and the tap table's read port to 607 register outputs,
because its targets are the whole reply word. ``scripts/eco_patch.py`` joins both cones to the routed netlist by
register name: 46 new scan flops, 811 new cells and 36 D pins that leave their release 1.0 nets. The apply stage then
removed the 395 release 1.0 cells that were left with no load, back to the registers.

Runs
----

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Setup
     - Hold
     - Cells moved
     - Notes
   * - eco1-1
     - each new flop on the leaf of its nearest free-running flop, repair before routing only
     - +5.9
     - +9.5
     - not run
     - 21 new flops on ``clknet_leaf_25``
   * - eco1-2
     - at most three new flops on a leaf, and repair on the routed wires added
     - +18.0
     - +9.4
     - 6
     - frozen, placement, grid, routing, clocks and electrical pass, port skew 29.6 ps
   * - eco1-3
     - at most one new flop on a leaf
     - +20.8
     - +9.3
     - not run
     -
   * - eco1-4
     - at most two, and none on a leaf that launches a path with under 60 ps of setup slack
     - +19.9
     - +9.2
     - not run
     - worst path now ``r7_step_b[1]`` into the variance unit
   * - eco1-5
     - eco1-4 with a setup margin of 30 ps in the routed repair, in place of 15
     - +20.2
     - +9.1
     - not run
     - 120 repair cells and no gain, so the margin stays at 15
   * - eco1-6
     - eco1-4 with release 1.0 cells locked through the repair before routing too
     - +20.2
     - +7.9
     - 0
     - the layout of release 1.1

Clock leaves
------------

In eco1-1 the worst setup path ran from ``u_packet.cfg_force_row_en`` into the smoother's products, a release 1.0
path that the patch does not touch. Its launch clock came 17.2 ps later than in release 1.0 (353.8 ps of insertion
against 336.6 ps, in the layout tool's reading) and the edge at the flop's clock pin slowed from 34.3 ps to
56.3 ps: the clock stage had put 21 of the 46 new flops on that one leaf, because it is the nearest free-running
leaf to the packet unit. The stage now spreads them: a leaf takes at most ``ECO_LEAF_LOADS`` new flops, and none
where a register on it launches a path with less than ``ECO_LEAF_SLACK`` ps of setup slack, read at SS on the
extracted wires. Two to a leaf with a 60 ps bound (eco1-4) gave the same setup as one to a leaf (eco1-3) within a
picosecond and was kept. The new flops now hang on 24 leaves.

What is left of the lost setup (+20.2 against release 1.0's +27.9) sits on two release 1.0 paths whose launching
register also feeds the patch: ``cfg_force_row_en`` feeds the reply of ``CONTROL``, and ``r7_step_b[1]`` feeds the
monitor's compare. Their output nets carry the cones' loads and were routed again. A buffer at each such register,
placed beside it, would take most of that load off these nets, and is what we would try next.

Legalization
------------

Release 1.0 cells were locked while the new cells found free sites, but in eco1-2 six cells (twelve in a later run)
still moved by one or two sites. They moved in the repair before routing, where repair places its own buffers, and
locking release 1.0 cells through the whole repair stage (eco1-6) left every one of them in place. In that run hold
at FF went from +9.2 ps (eco1-4) to +7.9 ps on the scan path from ``r2_data[79]`` to ``r1_data[80]``, which the
patch does not touch. We have not traced why.

Scan
----

Each new flop went into the chain right behind the flop whose leaf clocks it, and the chains, laid end to end in
order, were cut again into shares of 471 and 472 flops. Before the balance they held 468 to 490. The balance moved
45 scan connections, three at each of the fifteen cuts between neighbouring chains, and every chain still runs from
its ``scan_in`` to its ``scan_out`` (own check). The scan stage writes every flop whose SI input changed and every
``scan_out`` whose last flop changed, and ``scripts/eco_frozen.py`` lists them with the new and the re-coned
registers as the exceptions of the frozen check, 155 in all.

Unchecked here
--------------

The runs in this record are partial, and eco1-3 and eco1-4 were stopped once their slack check had passed, before
their clock checks ended, so only their logs hold their figures. The whole run of the ECO's configuration, the bars of the release and the run
figures are in the record of release 1.1.
