Routed ECO trial
================

``flow/eco.tcl`` repairs what routing leaves. It extracts the routed
design in an ``openroad`` process of its own and reads the SPEF for each corner, buffers
register clock pins slower than 55 ps, repairs slew, load, setup and hold
with small margins by sizing and buffering, and legalizes only new and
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
