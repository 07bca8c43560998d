pibc release note
=================

Release 1.0 is made from ed14731. The design is not signed off. The verdict
run (``make signoff SIGNOFF_FLAGS=--record`` from a clean clone of ed14731;
run record *Wire parasitics*, section Verdict run) gives SIGNOFF OPEN: every
sign-off check passes but the mutant bar. The project's ``make check-clock``
fails on the ``clk`` insertion delay by 0.1 ps. ``signoff run --release`` on
that run's database gives SIGNOFF FAIL, 27 checks passed and only the mutant bar failing, since the release bars allow no open item; its record check passes (22 of 22 figures) against the renewed runs/signoff.csv (run record *Wire parasitics*, section
Release run). The commits after ed14731 change documents and run records,
and one flow setting (clock nets routed on M6 and M7, f9f4c5b) that is not
part of the release and that no sign-off run has read yet.

The release's views are those that ``make views`` built from the verdict
run's database, and ``make check-views`` passed on them: the GDS, the LEF
abstract, a Liberty model and a SPEF for each corner, the netlist, and the
SDC files of both modes.

What passes on that database: timing in both modes at SS, TT and FF (setup
+11.1 ps at SS, hold +5.8 ps at FF), the data slew and load limits at every
corner (worst 267.4 ps and 17.9 fF), the clock slew at the registers
(58.3 ps against 60 ps), the ``clk`` and ``pclk`` skew, the static drop
(17.4 and 18.0 mV against 18.9 mV at SS), routing, DRC, LVS, equivalence,
gate simulation, coverage, crossings, the project's checks but
``check-clock``, and the views with ``make check-views``.

Listed misses:

.. list-table::
   :header-rows: 1

   * - item
     - figure
     - cause
   * - ``clk`` insertion delay (``make check-clock``)
     - 350.1 ps at the slow corner against 350 ps, at
       ``u_wb/entry_group[65]``
     - the larger placement repair of the fitted wire figures moved the
       tree's latest register by 2.9 ps (347.2 ps before); one attempt, a
       stronger gate on the clones nearest the latest arrival, made it later
       (404.9 against 398.7 ps on the estimate), since each swapped gate
       loads its tap tree with 3.7 fF more, and smaller gate clone groups
       left it unchanged (398.9 ps): the trunk and H set the figure; clock
       nets on M6 and M7, after the release (f9f4c5b), gave 331.6 ps on the
       final database of a clean clone of bef13c2 (``make check-clock``),
       which no sign-off run has read yet
   * - mutants (sign-off)
     - 25 of 30 against 85%
     - two survivors change only clock power, three are unreachable by a
       legal stream

The figures rest on abstract SRAM models with typical-corner Liberty only:
their timing is the same at every corner and their power is the drawn
figure of the specification plus their Liberty pin power, so the timing of
paths to and from the 17 macros at SS and FF, the power (130.7 mW, of which
97.6 mW in the macros) and the static drop near the macros are estimates.
ASAP7 has one set of extraction rules, so the three SPEF views hold the same
extraction.
