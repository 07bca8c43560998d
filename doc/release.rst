pibc release note
=================

Release 1.0 is not made. The verdict run (``make signoff
SIGNOFF_FLAGS=--record`` from a clean clone of db492a9, its finish stage at
910a3d1; run record *First full pass*, section Verdict run) gives SIGNOFF
FAIL on data slew, with the mutant bar open. ``signoff run --release`` on
its database gives SIGNOFF FAIL: 26 checks passed, and the two listed
misses below fail, since the release bars allow no open item (run record
*First full pass*, section Release run).

What passes on that database: timing in both modes at SS, TT and FF, the
clock tree targets, the clock slew at the registers (51.2 ps against
60 ps), the static drop (17.4 and 18.0 mV against 18.9 mV at SS), load
limits, routing, DRC, LVS, equivalence, gate simulation, coverage, the
project's checks and the hand-off views with ``make check-views``.

Listed misses:

.. list-table::
   :header-rows: 1

   * - item
     - figure
     - cause
   * - data slew
     - 350.1 ps at the fast corner and 328.2 ps at the typical one against
       320 ps, on 55 and 22 pins
     - two ``u_seq`` nets of 87 and 90 loads whose routed wires read 37%
       over global route's estimate; three attempts missed (the flow's slew
       margin, a routed ECO split whose route did not clear, a fanout limit
       after global route)
   * - mutants
     - 25 of 30 against 85%
     - two survivors change only clock power, three are unreachable by a
       legal stream

The figures rest on abstract SRAM models with typical-corner Liberty only:
their timing is the same at every corner and their power is the drawn
figure of the specification plus their Liberty pin power, so power and
static drop near the macros are estimates. ASAP7 has one set of extraction
rules, so the three SPEF views hold the same extraction.
