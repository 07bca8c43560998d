pibc release note
=================

The newest release comes first. Each section names its release commit, the
run that gives its verdict, and its listed misses.

Repairs after release 1.2 (not released)
----------------------------------------

Two faults of release 1.2's RTL, both seen at the ports, are repaired, and
the layout is made anew from the RTL of 84db2d3 (run record *Frame change
and scan enable*):

* A frame now starts only once ``recon`` and ``wb_stage`` hold no beat of
  the frame before. Before, the beats past the coded plane of a frame whose
  transform blocks reach past it could still wait in ``recon`` when the next
  frame started, and were written into the next frame at its own addresses,
  which could also stop the unit for good.
* ``sample_last`` is 0 in core reset. Before, a held last beat left it at 1
  for a cycle after ``sample_valid`` fell.

The shift mode now times ``scan_en`` from its port to every SE pin, which no
mode did before, and misses: setup -280.1 ps at SS and hold -3.9 ps at FF,
both listed in signoff/pending with their cause (a chain of about 80
buffers built for slew alone). A tree built by location is tried at
placement but not yet in the flow. The layout is therefore not signed off,
and no release is made of it. Ports, pins, outline, registers and
constraints in function mode are those of release 1.2.

Watermark ECO (not released)
----------------------------

The watermark ECO adds the superblock watermark interrupt (SB_WATERMARK at
0x038, STATUS bit 4 and IRQ_ENABLE bit 4; *pibc interface*, section
Superblock watermark) as a functional ECO of release 1.2's routed database.
Its script runs at 1a59186, where make builds release 1.2's layout, and is
outside the build and CI since the layout was made anew. On that commit's
development build, its database gives SIGNOFF OPEN with 28 checks passed,
the goal on nets rerouted open (1,637 against 1,400), setup +12.1 ps at SS
and hold +3.6 ps at FF (run record *Watermark ECO*). No verdict run from a
clean clone was made of it. Its patch (eco/) follows the sources at HEAD,
and its patched bench passes the runs of both repairs.

Release 1.2
-----------

Release 1.2 is made from the commit that brings this section (the release
commit), which adds documents and records to 0b0c026. The design
is signed off: the verdict run (``make signoff SIGNOFF_FLAGS=--record`` from
a clean clone of 0b0c026; run record *Release 1.2*, section Verdict run)
gives SIGNOFF PASS with 28 checks passed, and every project check and the
views pass. The release commit holds the runs/signoff.csv that this run
renewed (equal to 1.1's) and its pending list, which is empty.
``make signoff`` of a checkout of the release commit, 834a051, without
``--record`` (on the verdict run's clone) gives the same verdict, SIGNOFF
PASS with 29 checks passed, the record check among them (22 of 22
figures), and every project check and the views pass (run record *Release
1.2*, section Plain sign-off of the release commit).

The change from 1.1 is in the bench alone. The plan now states the macro
clock rule for all 25 macro clock pins (*pibc plan*, section Clock gating,
Macro clock rule), and ``pibc_clock_rule_tb`` checks it in each of the ten
runs, with a checker bound to each pin. It is an extra bench of the
sign-off configuration, since the sign-off bench may not reach inside the
design. It catches the two survivors of 1.1 in the SRAM wrappers' gates, so
the mutant bar passes with 27 of 30 (90%). The RTL, constraints and flow are
those of 1.1, and the flow gave the same final database byte for byte, so
every layout and timing figure of 1.1 stands: setup +12.2 ps at SS, hold
+3.6 ps at FF, ``clk`` insertion 331.6 ps at SS.

Listed misses of the release bars:

.. list-table::
   :header-rows: 1

   * - item
     - figure
     - cause
   * - mutants at a release (``signoff run --release``)
     - 25 of 30 (83.3%) against 85%, the draw of 1.1
     - a release counts only the design's own bench, ``pibc_tb``, which
       sees the ports; the clock rule that catches mutants 12 and 17 (and
       23, which a release sets aside) needs the macro pins, and only the
       extra bench may reach them. The other three survivors, 2, 5 and 29,
       were traced as unreachable by a legal stream (run record *Bench,
       coverage and mutants*). ``signoff run --release`` on the verdict
       run's database gives SIGNOFF FAIL, 28 passed, failed: mutants, with
       its record check passing on all 22 figures (run record *Release
       1.2*, section Release run)

What the sign-off checks leave unread:

- DRC: seven draws of 128 windows (the verdict run's, which is 1.1's, and
  ``--seed`` 1 to 6) read 347 of the die's 640 windows; all passed with
  every marker in the rules that the check does not judge. 293 windows have
  not been read (run record *Release 1.2*, section DRC windows).
- Equivalence: the ``rtl`` check rests the same 11 of 55,966 compare points
  on random cycles as in 1.1 (section Release 1.1 below).
- Gate level: sign-off's ``gatesim`` runs only ``pibc_tb``, so the clock rule
  is not checked on the netlists there. A probe with the checkers in
  ``pibc_tb`` passed ``gatesim`` 20 of 20 on the 1.1 netlists, equal to
  these, with the rule judged in all 80 runs (run record *Bench, coverage
  and mutants*, section Macro clock rule).

The figures through the 17 macros rest on their typical-only views, as in
1.1.

Release 1.1
-----------

Release 1.1 is made from e485412. The design is not signed off. The verdict run
(``make signoff SIGNOFF_FLAGS=--record`` from a clean clone of 9c002a5,
whose RTL, constraints and flow e485412 keeps; run record *Release 1.1*, section
Verdict run) gives SIGNOFF OPEN: every sign-off check passes but the mutant
bar, and every project check passes, ``make check-clock`` included. The
release commit holds the runs/signoff.csv that this run renewed and its
pending list, whose one row is the mutant bar. ``make signoff`` of a
checkout of e485412 without ``--record`` (on the verdict run's clone) gives
the same verdict, SIGNOFF OPEN with 28 checks passed, the record check
among them (22 of 22 figures), and every project check and the views pass
(run record *Release 1.1*, section Plain sign-off of the release commit).
``signoff run --release`` on the verdict run's database gives SIGNOFF FAIL,
28 checks passed and only the mutant bar failing, since the release bars
allow no open item; its record check passes on all 22 figures (section
Release run).

The change from 1.0 is one flow setting, f9f4c5b: every clock net is routed
on M6 and M7. The ``clk`` insertion delay is 331.6 ps at the slow corner
against 350 ps (350.1 ps in 1.0), and the clock slew at the registers
51.2 ps against 60 ps (58.3 ps in 1.0). Setup at the slow corner is
+12.2 ps, hold at the fast corner +3.6 ps (+5.8 ps in 1.0).

The release's views are those that ``make views`` built from the verdict
run's database, and ``make check-views`` passed on them: the GDS, the LEF
abstract, a Liberty model and a SPEF for each corner, the netlist, and the
SDC files of both modes.

Listed misses:

.. list-table::
   :header-rows: 1

   * - item
     - figure
     - cause
   * - mutants (sign-off)
     - 25 of 30 against 85%
     - two survivors change only clock power in the SRAM wrappers' gates,
       three were traced as unreachable by a legal stream (run record
       *Bench, coverage and mutants*)

What the sign-off checks leave unread:

- DRC: the ``drc`` check reads a draw of 128 of the die's 640 windows.
  The verdict run's draw and four more (``--seed`` 1 to 4, each with an
  ``--out`` of its own) read 307 of the 640 windows in all. Every draw
  passed, and every marker lies in the rules that the check counts as
  broken by stock blocks too; none lies outside them. 333 windows have not
  been read (run record *Release 1.1*, section DRC windows).
- Equivalence: the ``rtl`` check proves 55,955 of its 55,966 compare
  points and rests 11 on 20,000 random cycles. Each of the 11 is a register
  bit that holds the low or high bit of a block's kind (pass 0, palette 1,
  copy 2), or the copy-tree flag that the index walker makes from it, in a
  queue that only one kind of block reaches, so the bit is constant in use:

  .. list-table::
     :header-rows: 1

     * - compare points
       - what each holds
     * - ``u_seq.u_cp_fifo.store[168]``, ``store[368]``
       - bit 0 of the kind in both entries of the copy stream's queue, which
         ``u_seq`` fills with copy blocks only (0 there)
     * - ``u_bv_check.bv_job[218]``
       - bit 0 of the kind of the job that the vector check hands on
         (copy blocks only)
     * - ``u_ref_align.queue_job[218]``
       - bit 0 of the kind of the job queued for reference alignment (copy
         blocks only)
     * - ``u_seq.u_ir_fifo.store[169]``, ``[369]``, ``[569]``, ``[769]``
       - bit 1 of the kind in the four entries of the index read stream's
         queue, which ``u_seq`` fills with palette blocks only (0 there)
     * - ``u_idx_rd.u_walk.held[22]``, ``u_walk.start_tree_mode``,
         ``u_walk.next_tree_mode``
       - the copy-tree flag (a copy block that is not lossless) of the
         index walker's held, starting and next block; the walker sees
         palette blocks only (0 there)

  These points are not proved: a difference between the RTL and the netlist
  in one of them that the random cycles missed would show only with a block
  of the other kind in the queue, which ``u_seq``'s choice of streams
  (``targets`` in block_seq.sv) does not let in. That is reasoning from the
  RTL, not a proof.
- Mutants: see the listed miss.

The figures rest on abstract SRAM models with typical-corner Liberty only:
their timing is the same at every corner and their power is the drawn
figure of the specification plus their Liberty pin power, so the timing of
paths to and from the 17 macros at SS and FF, the power (130.6 mW) and the
static drop near the macros are estimates. ASAP7 has one set of extraction
rules, so the three SPEF views hold the same extraction.

Release 1.0
-----------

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

A clean checkout of ed14731
~~~~~~~~~~~~~~~~~~~~~~~~~~~

A ``make signoff`` of a clean checkout of ed14731 gives SIGNOFF FAIL, on
the record check, with the mutant bar open:

::

    FAIL  record       21 of 22 items passed, 0 s
            fail wire_length_um: 7.9836e+05, recorded as 7.82e+05 (within 1.56e+04)

The flow is deterministic at its pinned thread counts, so the run repeats
the verdict run's layout and figures. The runs/signoff.csv that the verdict
run renewed was committed after the release commit, in 5fc6591, and ed14731
still holds the record of the verdict run of db492a9 (781,997 um of wire
against 798,364 um, 2.1% more, beyond the check's 2%). The pending list of
ed14731 also lacks a row for the ``check-clock`` miss that this note and the
README list. The figures of 1.0 stand as recorded above. From 1.1 on, the
release commit holds the renewed record and the pending list of its own
verdict run.

