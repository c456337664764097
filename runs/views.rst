Hand-off views and sign-off's parasitics
=========================================

The timing views (SPEF, Liberty models, standalone SDCs) were written with the layout tool's own extraction until
commit ``8b10431``, and the model check timed the block with that same SPEF. The integration notes take their
insertion delays from sign-off's parasitics. For the same layout the two gave different mean clock arrivals, by
the same few percent at every corner and release:

.. list-table::
   :header-rows: 1

   * - Release, corner
     - Integration notes (sign-off's parasitics)
     - SDC header until ``8b10431``, mean of the registers
     - Gap
   * - 1.4 and 1.5, SS / TT / FF
     - 243.4 / 180.9 / 146.2 ps
     - 249.6 / 185.0 / 149.0 ps
     - +6.2 / +4.1 / +2.8 ps
   * - 1.3, SS / TT / FF
     - 233.1 / 174.8 / 142.7 ps
     - 238.8 / 178.8 / 145.6 ps
     - +5.7 / +4.0 / +2.9 ps

Two causes were possible: the views' extraction, or the constraints session, which alone loads all three corners.

Run views-extraction-1 (release 1.0)
------------------------------------

On release 1.0's routed layout, rebuilt in this session from the committed files, with the parasitics of a partial
sign-off run (``signoff run signoff/cpe_slice.toml --only slack -j 4``, its own folder) and the layout tool's SPEF
of ``make views`` at ``8b10431``. All sessions are the layout tool's timer with the released SDC read on the built
tree and the clocks propagated, as the views' sessions read them. The mean is sign-off's (its SDC helper's
``mean_clock_arrival``, over the register and SRAM clock pins).

.. list-table::
   :header-rows: 1

   * - Session
     - SS
     - TT
     - FF
   * - One corner, sign-off's SPEF
     - 328.50 ps
     - 232.84 ps
     - 178.95 ps
   * - One corner, sign-off's SPEF read again after the SDC
     - 328.50 ps
     -
     -
   * - Three corners, sign-off's SPEFs
     - 328.50 ps
     - 232.84 ps
     - 178.95 ps
   * - One corner, the layout tool's SPEF
     - 332.54 ps
     -
     -
   * - One corner, the layout tool's SPEF read again after the SDC
     - 332.54 ps
     -
     -

The three-corner session gives the same means as sessions of one corner, so the constraints session is not the
cause. The extraction is: over the 62,437 nets that both SPEFs hold, the layout tool's has 14.4% more capacitance
(48.53 against 42.43 pF) and 1.9% less resistance, and on the 415 clock nets 16.4% more capacitance (1.876
against 1.611 pF) and 2.2% less resistance. Its own log counts 584,603 pieces of metal and 202,260 coupling
capacitors, where OpenROAD's extraction that sign-off runs counts 485,092 resistor segments and 603,820 coupling
capacitors. With its SPEF the mean arrival at SS is 4.0 ps (1.2%) late on release 1.0, and the gap of the table
above is the same effect on the later layouts.

The fix
-------

``scripts/views_extract.tcl`` extracts the views' SPEF in an OpenROAD session: the routed DEF read with the
platform's LEFs, the kit's cut resistances from the platform's ``setRC.tcl`` set on the technology's cut layers
(V1 to V3 17.2 ohm, V4 and V5 11.8 ohm, V6 8.2 ohm), and the platform's extraction rules. On release 1.0 its SPEF
equals sign-off's ``parasitics/SS.spef`` but for the date line (20 s). The models and SDCs are then written by the
layout tool with that SPEF, as before. ``make check-views`` now times every model's points with the parasitics of
the release's own sign-off run, and fails when they are missing or older than the layout.

On release 1.0, with the partial run's parasitics (the same as sign-off's):

* The new models pass: largest differences 0.8 ps on clock to output, 3.4 ps on setup of ``in_data[192]`` (within
  1 ps plus its port wire's slew growth), 0.01 ps on hold, 0.0001 fF on capacitance; 0 mismatches.
* The models of ``8b10431`` fail it in all five: 104,335 to 114,461 times outside the tolerance, up to 18.5 ps on
  clock to output (``out_data[423]``, SS), 8.1 ps on setup, 6.7 ps on hold and 3.7 fF on capacitance.
* The new fault case moves the FF model's clock arrival by 2% of the mean arrival that the check's session reads
  (176.9 ps, so 3.54 ps; every clock-to-output and hold table later, every setup table earlier, 3,616 tables) and
  fails with 168,224 mismatches, the first on a clock-to-output arc. The existing case (setup of ``in_data[192]``
  moved 10 ps) fails as before.

The SDC headers now give the reference register's arrival, the mean over the registers without the SRAMs (the
integration notes' figure) and sign-off's mean with the SRAM clock pins, which reads 0.0 to 0.1 ps lower. Headers of
the regenerated views against the integration notes (func, SS / TT / FF):

.. list-table::
   :header-rows: 1

   * - Release
     - Mean of the registers, header
     - Integration notes
     - With the SRAM clock pins
   * - 1.0
     - 328.6 / 232.9 / 179.0 ps
     - 328.6 / 232.9 / 179.0 ps
     - 328.5 / 232.8 / 179.0 ps
   * - 1.1
     - 329.4 / 233.5 / 179.4 ps
     - 329.4 / 233.5 / 179.4 ps
     - 329.3 / 233.4 / 179.4 ps
   * - 1.2
     - 233.4 / 175.3 / 143.0 ps
     - 233.4 / 175.3 / 143.0 ps
     - 233.3 / 175.3 / 142.9 ps
   * - 1.3
     - 233.1 / 174.8 / 142.7 ps
     - 233.1 / 174.8 / 142.7 ps
     - 233.0 / 174.8 / 142.7 ps
   * - 1.4 and 1.5
     - 243.4 / 180.9 / 146.2 ps
     - 243.4 / 180.9 / 146.2 ps
     - 243.3 / 180.9 / 146.2 ps

The reference register of release 1.4's functional SDC reads 243.2 / 180.9 / 146.2 ps (249.7 / 185.0 / 148.9 ps
before). Releases 1.4 and 1.5 now differ in their models by up to 1.7 ps at the table points that both hold (clock
to ``in_ready``) and 0.6 ps (setup and hold of ``in_data[29]``), since OpenROAD's extraction counts the coupling of
the wires that revision 2 reroutes to their neighbours (686 nets change between the two SPEFs, twelve clock nets
among them). The models of ``8b10431`` already differed by up to 1.7 ps on ``in_ready``.

The layouts, the sign-off parasitics and the integration notes' timing figures do not change.

Run views-1 (all six releases)
------------------------------

``make signoff SIGNOFF_FLAGS=--record`` at ``3c2e893``, on a build that the same session had rebuilt from the
committed files (release 1.4's routed DEF equal to ``flow/l32_eco2/start.sha256``, and the seven layout pictures
equal to the committed ones byte for byte), 87 min 20 s. Each release's views were written by the new flow before
its sign-off run, and the committed ones equal them.

.. list-table::
   :header-rows: 1

   * - Configuration
     - Verdict
     - Model check (five models, sign-off's parasitics)
     - Clock fault: arrival, shift, mismatches
   * - ``cpe_slice``
     - SIGNOFF PASS, 29 checks
     - 0 mismatches
     - 176.9 ps, 3.54 ps, 168,224
   * - ``cpe_slice_eco1``
     - SIGNOFF PASS, 30 checks
     - 0 mismatches
     - 177.4 ps, 3.55 ps, 168,218
   * - ``cpe_slice_rec1``
     - SIGNOFF PASS, 30 checks
     - 0 mismatches
     - 141.2 ps, 2.82 ps, 170,234
   * - ``cpe_slice_grade2``
     - SIGNOFF PASS, 30 checks
     - 0 mismatches
     - 140.9 ps, 2.82 ps, 169,190
   * - ``cpe_slice_l32``
     - SIGNOFF PASS, 29 checks
     - 0 mismatches
     - 144.4 ps, 2.89 ps, 153,080
   * - ``cpe_slice_l32_eco2``
     - SIGNOFF PASS, 30 checks
     - 0 mismatches
     - 144.4 ps, 2.89 ps, 153,080

The setup fault case (``in_data[192]`` moved 10 ps) failed with 64 mismatches in each. Every other own check and
run figure passed, and ``--record`` left ``runs/signoff.csv`` unchanged. The clock fault's arrival is the mean at
the register clock pins in the check's session at FF, whose clock port is ideal as in the model.

The release bars of ``cpe_slice_l32_eco2`` (``signoff run signoff/cpe_slice_l32_eco2.toml --release`` on the same
build, after the run) gave SIGNOFF PASS with 31 checks passed and nothing pending. The bars of the other five
configurations were not run again.
