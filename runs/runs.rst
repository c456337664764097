Runs
====

One row for each layout run that decided something. Slack is at SS (0.63 V, 100 C) with the 941 ps clock, 28 ps of
setup uncertainty and 5% derates, and hold at FF. Until the clock tree exists, clocks are ideal and wires are
estimated from placement, so every figure here is an estimate. SRAM paths rest on the macro's typical view.

.. list-table::
   :header-rows: 1

   * - Run
     - RTL commit
     - LANES
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold WNS (ps)
     - Overflow
     - DRC
     - Area (um2)
     - Record
   * - synthesis trial
     - ``cfa150b``
     - 30, 32, 36
     - synthesis
     - +2, +2, +15 (estimate)
     - 0
     - not timed
     - n/a
     - n/a
     - 6,470, 6,668, 7,141 (as synthesis reports it)
     - synthesis_trial
   * - place-32
     - ``cfa150b``
     - 32
     - detailed placement
     - +40.4
     - 0
     - -467 (no repair)
     - not routed
     - not routed
     - not recorded
     - trial_placement
   * - place-36
     - ``1902acc``
     - 36
     - detailed placement
     - +50.1
     - 0
     - -6.4 (no repair)
     - not routed
     - not routed
     - 8,189 (cells, taps and SRAMs)
     - trial_placement
