ECO 2 on release 1.4 (runs eco2-1 to eco2-whole-1)
===================================================

Release 1.5 makes revision 2 of derivative L32 on release 1.4's routed layout in the metal layers alone.
``make l32-eco2`` starts from the DEF that ``make l32-layout`` rebuilds, checks its hash against
``flow/l32_eco2/start.sha256``, applies the 32 pin moves of ``flow/l32_eco2/edits.tcl``, routes the changed nets in a
scratch layout in which every other net is held as special wiring, splices their routes into the patched layout and
hands it to the stock flow's final report and GDS steps. The whole stage takes about 70 s on four threads. Each trial
was checked by layer against release 1.4 (``make def-layers``) before it was judged.

Revision 2 and its changed registers
------------------------------------

Revision 2 synthesized with the released script and settings (``make l32-eco2-synth``) has 45,313 cells and 6,994
registers, against 45,167 and 6,994 for revision 1. ``make l32-eco2-registers`` compares the two syntheses point by
point under the pairs that register names give: 34 points differ and none is left undecided, the 32 count registers
and ``r2_data`` bits 40 and 41. Its fault case plants bit 42 among them and sees the check name it. An earlier
comparison without name pairs (run before the edit script) named 31 differing points among the same registers and
left 42 undecided, so it proved nothing about the rest.

Before the edit script, the 34 endpoints were timed on release 1.4 with the parasitics of its sign-off run: setup
at SS from +92.6 ps (count bit 31, the end of the carry chain) to +468.7 ps, hold at FF from +39.6 ps (count bit 0)
to +62.8 ps, ``r2_data[40]`` and ``[41]`` at +183.2 and +165.5 ps (SS) and +50.1 and +51.4 ps (FF). The mapping and
each edit's budget against these figures are in the specification (Derivative L32, revision 2, Mapping on release
1.4). ``make eco-endpoints RELEASE=1.5`` repeats the table on both releases, and ``runs/release_1_5.rst`` gives it in
full.

Runs
----

.. list-table::
   :header-rows: 1
   :widths: 14 40 46

   * - Run
     - What changed
     - Result
   * - eco2-1
     - First stage, by hand in a scratch folder: the edits, then every changed net taken off and routed again unless
       it runs on a held layer, where the branch to a removed pin is cut back.
     - The cut-back stopped: it dropped every element that touched one other element and no pin, so it took the
       M5 patches at the via stacks of ``_023246_`` with the branch. The cut now starts at the removed pin and drops
       an element only while the remaining pins stay joined without it.
   * - eco2-2
     - The cut-back from the removed pin. Nets that only lose pins are cut back even when they run on M1 to M4
       alone, so five of the six keep their wiring (``_028074_`` with 24 pins among them).
     - The scratch layout routed 14 nets (13 in full and the branch of ``_023246_``) in 8 s on M2 to M4, 218 um of
       wire. The router reported three findings: a short and a minimum area at the pin where the branch of
       ``_023246_`` meets the held wiring (the branch is a net of its own there, so the joint reads as a short), and a
       minimum area on M3 (0.61 against 0.666 um2) where the cut of ``_023246_`` left a short piece of metal at a
       via stack.
   * - eco2-3
     - A cut that leaves a piece under the minimum area keeps a stub of the cut segment, inside its old shape, long
       enough on its own. The splice accepts only findings at branch joints.
     - Two findings, both at the branch joint. 19 nets rerouted, all changes on M1 to M4 and V1 to V3, special nets
       unchanged, every other net's wiring as before. On the flow's own extraction, the touched endpoints keep
       +78.6 ps of setup at SS (count bit 31) and +42.1 ps of hold at FF, and the block's worst setup and hold
       equal release 1.4's on the same extraction. This is release 1.5's layout; ``make l32-eco2`` repeats it byte
       for byte.
   * - eco2-trial-1
     - Sign-off's logic, timing and layout groups on eco2-3.
     - All passed but ``frozen``: its items passed (no cell added, removed, moved or resized, 19 nets rerouted,
       ports, pins, placement, base layers, clock tree and logic kept, M5 to M7 and V4 to V6 unchanged), and the
       five spare gates named under ``except`` matched no change, since the logic item compares registers and
       ports. They were taken off the list. ``equiv`` passed 6 of 6 against revision 2's synthesis, setup +33.5 ps,
       hold +11.9 ps, power 105.14 mW, cell area 7,227.4 um2, drop 2.61%, all as release 1.4.
   * - eco2-whole-1
     - A whole sign-off run of ``cpe_slice_l32_eco2`` with the views of ``views/release_1_5``.
     - See below.

Scratch layout and splice
-------------------------

The nets that the edits touch fall in two kinds. A net on M1 to M4 alone that gains a pin (or a new net) is taken
off and routed again in full. A net that only loses pins, or runs on a held layer, keeps its wiring: the branch to a
removed pin is cut back, and a pin that it gains is joined by a branch routed as a net of its own from the nearest
pin that stays. In the scratch layout every other net, 55,316 of them, is special wiring of the same shapes (boxes
for segments and patches, since special wiring has no end extension, and zero-width paths for vias), so the router
can move none of them. ``scripts/eco_wiring.py`` writes the base and scratch layouts and splices the routes back.

.. list-table::
   :header-rows: 1

   * - Net
     - Change
     - Wiring
   * - ``eco2_slip_reset``, ``eco2_slip_run``, ``eco2_count0_load``, ``eco2_id_n``, ``eco2_id``
     - new, on the spare gates' outputs
     - routed
   * - ``net3372`` (run), ``net3392`` (reset), ``_004065_``, ``_026918_``, ``_027151_``, ``_027181_``, ``_027655_``,
       ``_027760_``
     - gain a pin (``net3372`` and ``_027181_`` also lose some)
     - routed again in full, M1 to M4
   * - ``_023246_`` (not address 0)
     - loses ``ID`` bit 8's AND4 input, gains the spare NAND2
     - runs on M5 and M6: 5 elements cut on M1 to M3 with 2 stubs kept, and a branch of 4.6 um from its driver
   * - ``net3369`` (run), ``net3393`` (reset)
     - lose one pin each
     - run on M5 to M7: 5 elements cut each, on M1 to M4
   * - ``_028074_``, ``_004833_``, ``spare_4_low``
     - lose pins
     - 3, 2 and 22 elements cut, on M1 to M3

Note that the router's checks in the scratch layout see only the regions that it routed. The layout's DRC is
sign-off's.

Release 1.4 rebuilt
-------------------

While the mask list was written, one of its make rules named release 1.4's GDS as a prerequisite. Make judged it
stale and started release 1.4's layout rule, which begins by cleaning its work folder, so release 1.4's routed files
were removed once. ``make l32-layout`` rebuilt them in 2 min 50 s, and the rebuilt DEF's hash equals the committed
start hash. No rule of the mask list names a layout file now.

Sign-off
--------

Run eco2-whole-1 (``signoff run signoff/cpe_slice_l32_eco2.toml --record`` on the working build, with the files of
the release commit ``7595398``) gave SIGNOFF PASS with 30 checks passed: frozen 15 of 15 (no cell added, removed,
moved or resized, 19 nets rerouted, M5 to M7 and V4 to V6 unchanged), ``equiv`` 6 of 6 and ``rtl`` 7 of 7 against
revision 2, bench, coverage and mutants on revision 2's copy, DRC and LVS, the views rebuilt equal, and the goals 18
of 18. Setup +33.5 ps at SS and hold +11.9 ps at FF, power 105.14 mW, cell area 7,227.4 um2 and drop 2.61% are
release 1.4's. Run release-1.5 repeated it on a clean clone; ``runs/release_1_5.rst`` has the release's figures and
the touched endpoints before and after.
