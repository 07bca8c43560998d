Routed ECO trial
================

``flow/eco.tcl`` repairs what routing leaves. It extracts the routed design
in an ``openroad`` process of its own. That process also lists register and
SRAM clock pins slower than 60 ps at the typical corner, where sign-off reads
them. The ECO then reads the SPEF for each corner and buffers those pins. It
runs only the repairs (slew and load, setup, hold) that the routed design
fails, with the flow's list of cells not to use, and legalizes only new and
resized cells. It then destroys the wires of every net whose pins changed or
moved, and routes again incrementally. It runs inside the finish stage when
``PIBC_ECO=1``, and stops with an error, leaving no ``6_1_fill.odb``, when it
cannot read its inputs or when its route leaves violations. The nets that it
rerouted, and any other net whose shapes the router changed, are listed in
``6_0_eco_nets.rpt``.

First pass
----------

The first version was tried on the first pass's routed database (4
threads). Its first
report matched the sign-off run of that database:

::

   eco: routed: setup -14.4 ps, hold 8.2 ps, 83 slew and 1 load violations
   [INFO RSZ-0034] Found 18 slew violations.
   [INFO RSZ-0036] Found 4 capacitance violations.
   [INFO RSZ-0038] Inserted 23 buffers in 22 nets.
   [INFO RSZ-0094] Found 6 endpoints with setup violations.
   [INFO RSZ-0051] Resized 3 instances: 3 up, 0 up match, 0 down, 0 VT
   [INFO RSZ-0033] No hold violations found.
   eco: 26 new or resized cells
   eco: rerouting 54 nets

The repair itself took a few minutes. The detailed route did not stay
incremental: pin access for the whole design took 30 minutes, the router
read 1,347,872 guides (every net's), and its first iteration climbed to
2.7 million violations by half way:

::

   [INFO DRT-0157] Number of guides:     1347872
   [INFO DRT-0195] Start 0th optimization iteration.
       Completing 20% with 0 violations.
       Completing 30% with 1697935 violations.
       Completing 50% with 2708838 violations.

That is a full detailed route or worse, about two hours at this size, so the
trial was stopped after 50 minutes of routing and the stage was switched off
for the second full pass. The cause was not found then. The clock-pin buffering
was added after this trial and was checked on the same database with
placement-estimated parasitics only (one ``idx_read`` leaf of 10 pins moved
behind one buffer, no pin left over 55 ps).

Cause and fix
-------------

The first version extracted parasitics in the ECO's own process before
the route. Extraction reorders the wire segments of the nets in its database,
and the detailed router reads the reordered wires as violations. On the
flow's asap7 gcd example, routed with its stock Vt list (519 nets), a
reroute with no change at all gave these first iterations:

=============================  ==========================  =========
Before the route               Violations, iteration 0     Outcome
=============================  ==========================  =========
extracted in the same process  8,080, "pin not visited"    crash
not extracted                  6, on the clock root nets   clean
not extracted, rules taken off 0                           clean
=============================  ==========================  =========

The million violations of the first pass are taken to have the same cause.
This was not rerun on pibc. The ECO now writes the routed database,
extracts it in a second ``openroad`` process and reads the SPEF back, so
its own wires are never reordered. The six violations of the second row are
the clock root nets' double spacing, read against pins that the first route
passed. They made the router reroute the clock root, so the ECO takes the
non-default rules off every net that keeps its wires for the length of the
route and puts them back after it.

Trial on a small design
-----------------------

pibc itself was not run. The stage was tried on the flow's asap7 gcd
example, built to detailed route with pibc's corners, Vt list and route
settings, at a 1200 ps clock, with 2 threads. To give the repair some work,
the ECO's run alone raised the setup uncertainty to 120 ps and set a
125 ps transition limit. The stage ran through ``make do-finish``, the final
report included.

==========================  ===========  ============
Figure                      Routed       After ECO
==========================  ===========  ============
Setup slack (ps)            -33.8        2.9
Hold slack (ps)             43.4         43.4
Slew violations             34           0
Load violations             0            0
Route violations            0            0
==========================  ===========  ============

::

   [INFO RSZ-0038] Inserted 3 buffers in 2 nets.
   [INFO RSZ-0051] Resized 5 instances: 4 up, 0 up match, 0 down, 1 VT
   [INFO RSZ-0043] Swapped pins on 13 instances.
   eco: 9 new or resized cells
   eco: rerouting 42 nets
   [INFO DRT-0199]   Number of violations = 28.
   [INFO DRT-0199]   Number of violations = 0.
   eco: routed with 0 violations, 42 nets rerouted, 0 other nets touched, 47 s

The whole stage took 81 s. A script compared every net's wire shapes in
``5_route.odb`` and ``6_1_fill.odb``. Of 405 nets, 364 were identical in
shapes and encoding and 37 had new shapes, all of them among the 42
rerouted nets. Three nets were new. The two clock root nets kept their
shapes with another encoding. No net outside the list changed. With the
rules left on, the same ECO took four router iterations (33, 4, 4 and 0
violations, 86 s) and rerouted the clock root net.

The stage failed as intended in two runs: with the router held to its
first iteration it stopped on 28 violations, and with a missing extraction
rules file it stopped before any repair. Neither run left a
``6_1_fill.odb``. Without the tightened constraints the stage found nothing
to repair and wrote the routed design unchanged.

Not covered by the trial: the clock-pin buffers (gcd has no slow clock
pin), hold repair (no hold miss), and the second route that follows a pin
without access point (DRT-1231), which gcd never raised.

Trial on pibc's routed database
-------------------------------

The ECO ran on a copy of the routed database of the 4-lane full pass
(486e0bf), in the finish stage with ``PIBC_ECO=1`` and 8 threads. Its first
report agreed with sign-off on that database in hold (+7.0 ps) and in
slew and load (none), and read setup 2.6 ps better (+14.2 against
+11.6 ps):

::

   eco: routed: setup 14.2 ps, hold 7.0 ps, 0 slew and 0 load violations, 500 slow clock pins

The 500 slow clock pins are a weakness of the stage, not of the design. The
ECO takes a pin's slowest edge over both loaded corners, which is the slow
corner's, and compares it with 55 ps, while sign-off judges clock slew at
typical against 60 ps and read at most 49.0 ps. The ECO therefore put 23
leaf buffers in front of 500 register clock pins that sign-off passes, and
the repair after them added 3 slew buffers and 7 hold buffers (33 new or
resized cells, 66 nets to reroute). The router read 1,191,922 guides and
its first iteration took 11 minutes and left 604 violations around the
rerouted nets. The trial was stopped in the second iteration for want of
time, so whether the incremental route converges on pibc is still not
known. The stage stays off by default, and its clock-pin criterion should
read the typical corner, as sign-off does, before it is used.

Clock-pin test at the typical corner
------------------------------------

Sign-off reads clock-pin slew at the typical corner against 60 ps. The
ECO's own session holds only the slow and fast corners, so the test now runs
in the ``openroad`` process that extracts the design. That process reads the
typical libraries, the SPEF that it has just written and the constraints of
the ECO's session, and lists every register and SRAM clock pin over 60 ps.
The ECO buffers only the pins on that list.

The stage also runs only the repairs that the routed design needs (slew and
load, setup, hold), and takes the flow's list of cells not to use, which the
finish stage does not set.

Routed database of the full pass
--------------------------------

The stage ran on a copy of the 4-lane full pass's ``5_route.odb`` (486e0bf)
with ``PIBC_ECO=1`` and 3 threads. Its figures equal sign-off's on the same
database, the typical clock pins included:

::

   eco: typical corner: worst clock pin 49.0 ps, 0 over 60.0 ps
   eco: routed: setup 14.2 ps, hold 7.0 ps, 0 slew and 0 load violations, 0 slow clock pins
   eco: nothing to repair, 6_1_fill.odb is the routed design

The stage took 6 to 7 minutes, most of it in extraction. The ``6_1_fill.odb``
that it wrote is identical to ``5_route.odb`` byte for byte. A dump of both
databases also matched line for line: 340,624 cells with master, place,
orientation and status (206 masters), and 134,290 nets with their pins,
2,326,673 wire shapes, special wires and rules.

Planted hold miss
-----------------

To give the stage work, three cells on the worst fast-corner hold path, to
``u_ref_align/u_ref_bank[0]`` pin ``wd_in[2]``, were turned from LVT or RVT
to SLVT in a copy of the same database: the launching flop, an inverter and
a buffer. A Vt swap keeps every pin and wire, so the copy stays routed, and
its hold slack fell from 7.0 to -1.3 ps.

The first run still repaired slew and load with a 10% margin. Three nets
that passed were buffered, and the hold repair added one buffer:

::

   eco: routed: setup 14.2 ps, hold -1.3 ps, 0 slew and 0 load violations, 0 slow clock pins
   [INFO RSZ-0038] Inserted 3 buffers in 3 nets.
   [INFO RSZ-0032] Inserted 1 hold buffers.
   eco: 4 new or resized cells
   eco: rerouting 8 nets
   [INFO DRT-0199]   Number of violations = 131.
   [INFO DRT-0199]   Number of violations = 1.
   [INFO DRT-0199]   Number of violations = 2.
   [INFO DRT-0199]   Number of violations = 0.
   eco: routed with 0 violations, 8 nets rerouted, 1 other nets touched, 5647 s
   eco: after the ECO: setup 14.2 ps, hold 6.1 ps, 2 slew and 0 load violations, 0 slow clock pins

The incremental route converged. Pin access for the whole design took 36
minutes, and the first two iterations took 27 and 26 minutes, since each
covers the whole die. The whole stage took 105 minutes. A dump of the
database before and after showed 4 new cells, no other cell moved or
resized, 13 fill cells replaced around the new ones, 4 new nets and 5
changed nets, which are the 4 rerouted old nets and one neighbour
(``u_wb/_29714_``) that the router touched. The other 134,283 nets kept
their pins and shapes.

Two slew violations were new. The margin repair had put an ``HB1xp67``
delay cell on ``u_apb/net14953``, 106 um from its load, which read 314.5 ps
against the 320 ps limit before the ECO and 410.3 ps after it. A buffer
that the ECO adds is sized without wires (EST-0027). ``HB1xp67`` and the
hold repair's ``HB4xp67`` are also cells that the flow bars, and the finish
stage sets no list of cells not to use. The stage now runs each repair only
when the routed design fails it, and sets the flow's list first. On the same
copy the present version added one hold buffer and rerouted 2 nets:

::

   eco: routed: setup 14.2 ps, hold -1.3 ps, 0 slew and 0 load violations, 0 slow clock pins
   [INFO RSZ-0046] Found 1 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 1 hold buffers.
   eco: 1 new or resized cells
   eco: rerouting 2 nets

That run was stopped in pin access, for want of time. The same hold repair,
run alone on the copy with the list set, chose ``BUFx2_ASAP7_75t_R`` and
estimated the hold slack at +6.1 ps.

=============================  ============  ============  ============
Figure                         Full pass     Planted,      Planted,
                               (no change)   before        after first run
=============================  ============  ============  ============
Setup slack (ps)               14.2          14.2          14.2
Hold slack (ps)                7.0           -1.3          6.1
Slew and load violations       0 and 0       0 and 0       2 and 0
Clock pins over 60 ps (TT)     0             0             0
Router violations              0             0             0
Stage run time (3 threads)     7 min                       105 min
=============================  ============  ============  ============

The stage failed as intended with one typical library missing. It stopped
within a minute and left no ``6_1_fill.odb``.

The present version then ran on a fresh planted copy to the end, with 3
threads while the closing pass routed beside it:

::

   eco: routed: setup 14.2 ps, hold -1.3 ps, 0 slew and 0 load violations, 0 slow clock pins
   eco: 1 new or resized cells
   eco: rerouting 2 nets
   [INFO DRT-0199]   Number of violations = 0.
   eco: routed with 0 violations, 2 nets rerouted, 0 other nets touched, 4535 s
   eco: after the ECO: setup 14.2 ps, hold 6.1 ps, 0 slew and 0 load violations, 0 slow clock pins
   eco: wrote 6_1_fill.odb

The route cleared at its first iteration, and no net beyond the two
rerouted ones changed. The stage took 88 minutes, most of it in pin access
for the whole design and in its first iteration (25 minutes, 24 GB peak). Not covered: the final report and GDS of the
repaired copy and sign-off on it. The clock-pin buffers and the second
route after a pin without access point (DRT-1231) had nothing to do on
either copy and were not run.

The stage stays off by default. It was shown end to end only while the
closing pass was already routing, and on a design with nothing to fix it
adds about 7 minutes and changes nothing.

Verdict run
-----------

The stage ran, on by default, in ``make signoff SIGNOFF_FLAGS=--record``
from a clean clone of db492a9 (12 threads), on a routed database whose
router had left 0 violations:

::

   eco: typical corner: worst clock pin 51.2 ps, 0 over 60.0 ps
   eco: routed: setup 22.3 ps, hold 1.5 ps, 55 slew and 0 load violations, 0 slow clock pins
   [INFO RSZ-0034] Found 2 slew violations.
   eco: 0 new or resized cells
   eco: rerouting 0 nets
   [ERROR DRT-1231] Pin u_ref_align/role_word\[214\]$_DFF_P_/SE does not have access point
   eco: u_ref_align/role_word\[214\]$_DFF_P_/SE has no access point, rerouting net15197 as well
   [ERROR DRT-1231] Pin u_resid_in/u_port.out_data\[102\]$_DFFE_PP_/SE does not have access point
   eco: u_resid_in/u_port.out_data\[102\]$_DFFE_PP_/SE has no access point, rerouting net15398 as well
   Error: density_fill.tcl, 18 eco: detailed_route left 53 violations (6_0_eco_drc.rpt)

The 55 slew violations are the stage's own count, over the slow and fast
corners that its session holds. ``repair_design``, which sizes without
wires (EST-0027), found 2 and changed nothing, so no cell and no net
changed. The stage still took the fill cells out and ran the router over
the whole die. Its pin access then found no access point at two scan-enable
pins on nets that nothing had touched. The stage destroyed those two nets'
wires, as it is written to, and routed them again among the fixed wires of
the other 134,000 nets. All 53 violations (20 shorts, 15 end-of-line
keep-outs, 12 corner spacings, 3 metal spacings, 2 cut shorts, 1 end-of-line
spacing) lie on ``net15197``. The stage failed as it should, left no
``6_1_fill.odb``, and the run stopped before sign-off. The stage took about 37
minutes, three detailed routes of the whole die.

Fix (910a3d1): where the repairs change no cell and no net, the stage copies
``5_route.odb`` to ``6_1_fill.odb`` and does not route. The same clone,
brought to 910a3d1, went on from its routed database (only the finish stage
depends on the stage's script):

::

   eco: routed: setup 22.3 ps, hold 1.5 ps, 55 slew and 0 load violations, 0 slow clock pins
   eco: 0 new or resized cells
   eco: the repairs changed no cell and no net, 6_1_fill.odb is the routed design

The second route after a pin without access point (DRT-1231) has now run on
pibc: it found both pins and rerouted both nets, but the route among fixed
wires did not clear, so that path still fails on this design wherever it
is needed. It is not needed where the repairs change nothing, and where
they do, the stage stops rather than write a database with violations.

Slew repair on the routed database
----------------------------------

Sign-off on that database failed the data slew at the typical and fast
corners: 22 and 55 pins over 320 ps, all on two nets in ``u_seq`` (run
record *First full pass*, section Verdict run). The ECO had counted the
same 55 pins, but ``repair_design`` sees no wires in this session and found
2. The stage now reads the violating pins from ``report_check_types
-max_slew -violators`` with the routed parasitics, and moves the half of
each such net's loads farthest from its driver behind a ``BUFx12f`` at
their center (3d55f11). On the same routed database:

::

   eco: routed: setup 22.3 ps, hold 1.5 ps, 55 slew and 0 load violations, 0 slow clock pins
   eco: 44 of 87 loads of u_seq/net11489 behind slewbuf_eco_0 at (144.6, 62.7) um
   eco: 45 of 90 loads of u_seq/net11498 behind slewbuf_eco_1 at (144.9, 62.8) um
   eco: 2 new or resized cells
   eco: rerouting 4 nets
   [ERROR DRT-1231] Pin u_ref_align/role_word\[214\]$_DFF_P_/SE does not have access point
   eco: u_ref_align/role_word\[214\]$_DFF_P_/SE has no access point, rerouting 92 nets of the cells around it as well
   [ERROR DRT-1231] Pin u_resid_in/u_port.out_data\[102\]$_DFFE_PP_/SE does not have access point
   eco: u_resid_in/u_port.out_data\[102\]$_DFFE_PP_/SE has no access point, rerouting 79 nets of the cells around it as well
   [INFO DRT-0199]   Number of violations = 2180.
   [INFO DRT-0199]   Number of violations = 974.
   Error: density_fill.tcl, 18 eco: detailed_route left 974 violations (6_0_eco_drc.rpt)

The same two scan-enable pins lost their access points again, on nets that
the repair had not touched, so the stopping pins do not follow from the
change. This version freed the nets of every cell within 1 um of each pin
as well (171 nets), on the reading that the first attempt's 53 violations
lay between the freed net and its neighbours' fixed wires. The route stayed
at 974 violations from its 20th iteration to its 64th (390 end-of-line
keep-outs, 322 shorts, 138 corner spacings), most of them between freed
nets of ``u_ref_align``, and among them 44 on ``u_seq/net11498``, one of the
two split nets. Freeing more nets made it worse, and the stage went back to
freeing the pin's own net only (0ca045e). The stage took about 47 minutes and,
again, stopped without writing a database.

Where the incremental route stands on pibc: it cleared with 2 nets on the
full pass's database, and it has not cleared on the verdict run's database,
where the router loses two pins' access points whatever was changed. The
cause inside the router was not found. A fanout limit in the repair after
global route was then tried instead, and made the slew worse (run record
*First full pass*, section Verdict run). The stage is back to its
verdict-run version (6e85c0c, the script of 910a3d1), which keeps the routed
database where its blind repair changes nothing; the split of 3d55f11 is
not in the flow.
