Release 1.0
===========

Release 1.0 of ``cpe_slice`` is commit ``2adad1a``, with the RTL frozen at ``3762bbb``. Later commits change only
the README, the documents and the run records.

Runs
----

.. list-table::
   :header-rows: 1

   * - Run
     - Command
     - Result
   * - release-1.0
     - ``make signoff SIGNOFF_FLAGS=--record`` on a clean clone at ``2adad1a``, beside the locked limits
     - SIGNOFF PASS, own checks pass, ``runs/signoff.csv`` written
   * - release-1.0, bars
     - ``signoff run signoff/cpe_slice.toml --release`` on the same build
     - SIGNOFF PASS, 30 checks passed, nothing pending (second attempt; see below)
   * - ir-edges
     - ``signoff run signoff/cpe_slice.toml -D feed=edges --only power,ir``
     - FAIL as expected: 25.1% on VDD and 22.1% on VSS with the straps fed at the block's edges alone
   * - signoff-6
     - a whole sign-off run on the layout rebuilt on a new machine, before the views
     - SIGNOFF PASS, with the same figures as signoff-5

The first run of the release bars ended in SIGNOFF FAIL because its mutant check could not start a bench run::

    ERROR mutants      0 of 1 items passed, 98 s
            error run: the bench did not start: prlimit: failed to execute
            .../signoff/cpe_slice/mutants/bench0/test=gaps.sh: Text file busy

The script that could not be started was one that the check had just written for itself, and every other check of
that run passed. The same check passed in release-1.0, in signoff-6 and in the second run of the bars, on the same
files, so we take it for a race in the command's own run harness and list it here. The second run gave::

    PASS  rebuilt      6 of 6 items passed
    PASS  mutants      2 of 2 items passed
    PASS  slack        36 of 36 items passed
    PASS  record       18 of 18 items passed
    SIGNOFF PASS cpe_slice: 30 passed; not applicable: frozen, antenna, levels, faults

A clean clone rebuilds synthesis, the layout and the views in 6.4 minutes, and the whole ``make signoff`` of
release-1.0 took 29 minutes. The rebuilt LEF abstract and all five Liberty models were equal byte for byte to the
committed ones, and the sign-off check ``rebuilt`` proved them equal too.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - signoff-5
     - release-1.0
   * - Setup at SS (functional)
     - +27.9 ps
     - +27.9 ps
   * - Hold at FF (both modes)
     - +9.6 ps
     - +9.6 ps
   * - Port registers from the mean arrival
     - 27.8 ps
     - 27.8 ps
   * - IR drop, VDD and VSS
     - 2.64%, 1.50%
     - 2.64%, 1.50%
   * - Power (TT, workload)
     - 118.4 mW
     - 118.4 mW
   * - DRC, LVS, router markers
     - 0, 0, 0
     - 0, 0, 0
   * - Coverage, lines and branches
     - 100%, 99.4%
     - 100%, 100%
   * - Mutants, all and control
     - 29 of 30, 20 of 20
     - 30 of 30, 20 of 20
   * - Die area
     - 21,289 um2
     - 21,289 um2

The layout is the same as that of signoff-5, because neither the RTL nor the flow's settings changed. The bench
gained the SRAM clock check and the run ``block_shorten``, which took coverage of branches to 100% and caught the
last mutant.

Hand-off views
--------------

``make views`` built the GDS, the LEF abstract, the five Liberty models, the routed netlist, SPEF at SS, TT and FF and
the SDC of both modes. The own checks on them passed:

* ``check-abstract``: 35 checks, among them 908 of 908 signal pins equal to the DEF and the GDS, 14 M7 straps a
  net, and the notch empty in the LEF and on every kit layer of the GDS. The same check fails on a copy with
  ``in_data[0]`` moved 10 um north (3 of 36 checks missed).
* ``check-views``: every table point of the five models within the tolerance, the worst setup difference 3.55 ps
  on ``in_data[192]`` against an allowance of 4.55 ps. The same check fails on a copy with one setup table of
  ``in_data[192]`` moved by 10 ps (64 mismatches).

What stays open
---------------

* The SRAM figures rest on the macro's typical view: SRAM paths, the power and both drop analyses are estimates,
  and the drop is pessimistic because sign-off adds 3 mW to the view's own macro power.
* The straps must be fed along their length. The chip's grid has 0.36% of the 3% left on VDD.
* Hold at FF has under 20 ps in four classes, and two clock pins outside sign-off's slew check see high slews
  (``runs/closure.rst``).
* The GDS has empty SRAM cells, and the kit's technology LEF has no OVERLAP layer for the abstract's outline.
* The locked limits set ``cells = 100000``, twice the requirements' estimate.
