pibc release note
=================

Release 1.0 is not made. The closing pass (``make signoff`` from a clean
clone of 424e67f brought to 7fee013, run record *First full pass*, section
Closing pass) gives SIGNOFF FAIL, and ``signoff run --release`` on its
database was stopped before its verdict, when it ran out of memory beside
two other sign-off runs.

What passes on that database: timing in both modes at SS, TT and FF, the
clock tree targets, the static drop (17.4 and 18.0 mV against 18.9 mV at
SS), electrical limits but clock slew, routing, DRC, LVS, equivalence, gate
simulation, coverage, the project's checks and the hand-off views with
``make check-views``.

Listed misses:

.. list-table::
   :header-rows: 1

   * - item
     - figure
     - cause
   * - clock slew
     - 97.0 ps at 2 ``pclk`` pins against 60 ps
     - the reset synchronizer flops' clock net; the routed ECO stage that
       buffers such pins was off
   * - mutants
     - 25 of 30 against 85%
     - two survivors change only clock power, three are unreachable by a
       legal stream
   * - record
     - power 130.4 mW against 179.5 mW recorded
     - the ``--record`` run of the closing pass did not complete

The figures rest on abstract SRAM models with typical-corner Liberty only:
their timing is the same at every corner and their power is the drawn
figure of the specification plus their Liberty pin power, so power and
static drop near the macros are estimates. ASAP7 has one set of extraction
rules, so the three SPEF views hold the same extraction.
