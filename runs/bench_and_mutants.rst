Bench, coverage and mutants
===========================

``signoff run signoff/pibc.toml --only design,bench,mutants,coverage -j 6``
ran on commit e8f958c. Every bench run passed, and the checks gave:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - bench
     - 12 of 12 items passed, 39 s for the build and the eight runs
   * - coverage
     - lines 99.19% (2,086 of 2,103), branches 97.86% (869 of 888)
   * - mutants, all modules
     - 26 of 30 caught (86.7%, bar 85%), 1 proved equivalent
   * - mutants, control logic
     - 16 of 20 caught (80%, bar 70%), 2 proved equivalent, 1 set aside

The ``design`` check failed in that run only because ``flow/config.mk`` was
not committed yet, and passes from commit 661fe53 on.

After the mixed case moved a plane above 16 GB (commit 5afd7bc), the same
run with goals added gave design, bench, coverage and mutants passed, mutants
27 of 30 (90%) and 16 of 20 (80%), and goals open at 846 cycles.

Workload figures
----------------

.. list-table::
   :header-rows: 1

   * - figure
     - 16a2284
     - 0f1d71d
     - e8f958c
   * - ``sb_cycles``
     - 953
     - 918
     - 846
   * - FILL_STALLS
     - 1,345
     - 1,347
     - 54
   * - STAGING_STALLS
     - 1,126
     - 348
     - 366
   * - ``small_sb_cycles``
     - 1,591
     - 1,591
     - 1,591

At 16a2284 write-back could keep only 16 writes in flight, which the bench's
memory (32 cycles from AW to B at the port) turned into about 0.44 beats a
cycle against the 0.5 needed; 0f1d71d allows 64. At e8f958c the reference
fetch runs a block ahead and the banks take fills on every port that the
aligner does not read, which removed most fill stalls. The remaining 78
cycles a superblock above the goal of 768 are not yet broken down; the
stall counters explain about 26 of them.

Surviving mutants
-----------------

The survivors each show a gap that a better test must close:

.. list-table::
   :header-rows: 1

   * - survivor
     - what no run shows
   * - ``apb_regs``: bit 34 of LUMA_BASE stuck at 0
     - no case placed a plane above 16 GB; the second frame of ``mixed`` now
       does (bases 0x07_0000_0000 and 0x07_0001_0000)
   * - ``tx_walk``: bit 4 of the tree order stuck or inverted
     - unreachable: the standard splits a transform tree at most twice, so
       a copy block has at most 16 luma transform blocks in tree order, and
       the 8-bit order counter is wider than it needs to be
   * - ``wb_stage``: the group compare of ``collide`` stuck at 1
     - no run makes two open side-word groups collide
   * - ``ref_align``: ``!ready_beat.zero`` stuck at 1 in ``release_point``
     - rejected blocks never release a row that a later block waits for
   * - ``clock_gate`` enable and SRAM ``ce`` stuck at 1, ``resid_in``
       ``idle`` stuck
     - power-only changes that no output shows; the proof did not decide them

Not run yet: gate-level simulation, which starts from random values, on a
synthesized or final netlist.

Tests for the surviving mutants
-------------------------------

``signoff run signoff/pibc.toml --only bench,coverage,mutants -j 2`` ran on
the working tree on top of commit d98ff4c, with the ``copy`` case and the
bench changed as below. It reported:

.. code-block:: text

   PASS  bench        12 of 12 items passed, 181 s
   PASS  coverage     3 of 3 items passed, 182 s
   PASS  mutants      2 of 2 items passed, 864 s

.. list-table::
   :header-rows: 1

   * - check
     - before
     - after
   * - bench
     - 12 of 12 items
     - 12 of 12 items, 2.0 s of simulation for the eight runs
   * - coverage, lines
     - 99.19% (2,086 of 2,103)
     - 99.43% (2,091 of 2,103)
   * - coverage, branches
     - 97.86% (869 of 888)
     - 98.09% (871 of 888)
   * - mutants, all modules
     - 27 of 30 (90%)
     - 28 of 30 (93.3%), 1 proved equivalent
   * - mutants, control logic
     - 16 of 20 (80%)
     - 18 of 20 (90%), 2 proved equivalent, 1 set aside

The figures before are those of the runs above, coverage from e8f958c and
mutants from 5afd7bc. Three survivors are now caught. The earlier table was
wrong about two of them.

* ``resid_in``: ``!port_valid`` stuck at 1 in ``idle`` is not a power-only
  change. The unit's clock gate then closes while a beat waits in the port
  register with the FIFO empty, and the beat moves on only when another one
  is offered, so the last beat of a case is never passed on. It survived
  because the residual stream had always run ahead of ``recon`` at the end of
  a case. With random stalls, the bench now offers the last residual beat of
  each frame, and the first of the next, only once every earlier residual
  beat has come out as a sample beat. ``axi_error`` caught the mutant, and by
  hand the palette, copy, pass and both reset runs also time out on it.
* ``tx_walk``: bit 4 of the tree order is reachable. The standard stops at
  two splits (16 transform blocks), but the *pibc interface* takes any luma
  transform size that the halving reaches, and the RTL counts up to 256. The
  ``copy`` case has a second frame (256x128) with a 32x32 copy with 4x4
  transforms and 64x64 copies with 8x8 and 4x4 transforms, so 64 and 256
  transform blocks in tree order. ``copy`` caught the mutant, whose write
  beat of a 32x32 block lands on another beat's address. The same frame
  holds a lossless 32x32 copy, whose luma goes in raster order.
* ``ref_align``: with ``!ready_beat.zero`` stuck at 1, a rejected block
  moves the release point over the row slots that the next valid copy has
  been given, since a rejected block takes no slots, and the ring's tail
  passes rows that are still to be read. In the second frame a rejected
  32x32 copy is followed by a valid 64x64 copy, whose 96 rows do not fit the
  64-row ring at once, so the fetch must wait for rows to be released.
  ``copy`` now stops on the mutant with the watchdog.

Four survivors remain, and no test through the ports can catch them:

.. list-table::
   :header-rows: 1

   * - survivor
     - why no run can show it
   * - ``clock_gate`` enable of ``ref_align`` stuck at 1, ``ce`` of
       ``u_ref_bank[0]`` stuck at 1
     - power only: the clock runs and the bank reads while idle, and no
       output depends on it
   * - ``tx_walk`` in ``idx_read``: ``tree_on`` held in reset
     - ``ir_job`` carries only palette blocks, and a palette block's planes
       are walked in raster order, so this walker never sets ``tree_on``
   * - ``wb_stage``: the group compare of ``collide`` stuck at 1
     - timing only. A beat of a new superblock then waits while any item of an
       older superblock is queued, not only one of its own pair of groups. No
       sample or write changes. With the mutant applied by hand, the workload
       run gives ``sb_cycles`` 866 (846 without) and STAGING_STALLS 682 (366).
       Only the throughput goal limits this, and the bench does not check it

The copy run now takes 0.59 s in Verilator, up from 0.27 s. No case reaches
the ``else`` of the open-group tag compare in ``wb_stage``. It needs a group
of an older superblock still open where the next superblock starts, and a
superblock ends with a chroma beat and starts with a luma beat, which lie in
different groups. Gate-level simulation was not run.

Staging collisions between superblocks
--------------------------------------

At 4 lanes the mutant check on commit 4c265dc drew seven survivors. One of
them, ``collide`` in ``wb_stage`` stuck at 0 (the band check of the decision
stage), showed that no run made a superblock's first beats meet items of the
superblock before it in the same band. Every case had full-height
superblocks, which end in bands far from those where the next one starts, and
a memory that kept up.

The ``staging`` run closes that gap. Its case is one row of 384x8
superblocks that alternate a single 64x32 block, whose chroma items come
last, with eight 8x8 blocks. The run takes AW and W in 10% of the cycles, so
the item queue stays full and the first beats of each superblock arrive while
the last items of the one before still wait in the same bands. With the band
check removed by hand, a beat overwrites a staged word before it is read, and
the run stops with:

.. code-block:: text

   BENCH FAIL axi: frame 0: address 00300000e0, sample container 0 is 032d, expected 029d (cycle 1711)

The run passes at both lane counts (STAGING_STALLS 794 at 4 lanes, 1,662 at
8 lanes) and takes 0.05 s of simulation.

``signoff run signoff/pibc.toml --only design,bench,mutants -j 4`` ran on
commit 4c265dc with the new case and run. It reported:

.. code-block:: text

   PASS  design       14 of 14 items passed, 11 s
   PASS  bench        13 of 13 items passed, 40 s
   FAIL  mutants      1 of 2 items passed, 507 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent)

.. list-table::
   :header-rows: 1

   * - check
     - before
     - after
   * - bench
     - 12 of 12 items
     - 13 of 13 items
   * - mutants, all modules
     - 25 of 30 (83.3%)
     - 25 of 30 (83.3%)
   * - mutants, control logic
     - 18 of 20 (90%), 2 proved equivalent
     - 19 of 20 (95%), 2 proved equivalent

The figures before come from the same command on 7dbaa99 with the RTL that
4c265dc holds. The ``collide`` mutant is in the control draw only, so the
draw over all modules still misses its bar by one mutant. Its five survivors
are:

.. list-table::
   :header-rows: 1

   * - survivor
     - why no run shows it
   * - ``ref_fetch``: ``half_y`` stuck at 1 in ``chroma_rows``
     - ``chroma_rows`` only advances the ring allocation, so each chroma job
       with an even ``bv_row`` leaves one row slot unused. The fetch counts
       its rows and the aligner its slots from their own copies of the
       vector, so no extra row is read and no sample changes, only the room
       in the ring. A case of copies whose reference ends on a superblock's
       last row, with the superblock below not yet decoded, passed with the
       mutant
   * - ``block_seq``: bit 10 of ``col_end`` inverted in the hold value of
       the tile at a FRAME beat
     - the bit is wrong only between a FRAME beat and the next TILE beat,
       which reloads the whole tile. The *pibc interface* requires a TILE
       beat before the first block of each tile, so no legal stream shows it
   * - ``wb_stage``: bit 1 of ``entry_tag[1]`` stuck at 1 where a new
       superblock drops the written entries of its slot
     - entry 1 keeps a stale group only if it holds a written group of slot
       0 or 1 through the three superblocks in between. Entries are reused
       lowest index first, so every group opened while another is still
       open lands in entry 1, and port traffic does not keep it untouched
       that long. The copy, palette, pass and staging cases with random
       stalls at twelve seeds, and nine-frame cases of 8x8, 16x8 and 64x8
       frames, all passed with the mutant
   * - ``clock_gate`` enable of ``ref_align`` and ``ce`` of
       ``u_ref_bank[0]`` stuck at 1
     - power only, as before

The control draw keeps one survivor, ``ref_align``: the term that finds a
held word stuck at 1 where it blocks a move. A role then never takes a word
from another role and reads its bank instead, which returns the same word.
Only bank traffic and the time that fills wait change.

Not run: coverage and gate-level simulation with the new run.

Survivors that no legal stream reaches
--------------------------------------

The three survivors of the draw over all modules that are not power-only
were worked through against the *pibc interface*, on 486e0bf (RTL of
d50c014). ``signoff run signoff/pibc.toml --only design,bench,mutants -j 3``
gave the same five survivors as before:

.. code-block:: text

   PASS  design       14 of 14 items passed, 11 s
   PASS  bench        13 of 13 items passed, 92 s
   OPEN  mutants      1 of 2 items passed, 608 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent)

None of the three changes a sample, a write or the progress of a legal
stream at 4 lanes, so no new case was added and the draw stays at 25 of 30.

With ``half_y`` stuck at 1 in ``chroma_rows``, ``ref_fetch`` gives every
chroma job with an even ``bv_row`` one slot more than it fills. The aligner
takes the first slot of each job from the fetch, so only the slot after the
job's last row is skipped. The fetch would lock up only if a beat needed a
slot 64 or more past the ring's tail. Before a job releases a row it reads
at most 32 luma rows (the upper half of a 64-row block walked in tree
order), and the U plane reads at most 33 chroma rows past the released luma
rows. A copy of the RTL with counters added (outside the repository)
measured at most 32 slots in every run and in a case of 64x64 copies with
odd vertical vectors. The mutant only moves AR requests: with random stalls
the copy run ends its first frame at cycle 21,427 instead of 22,557, and
every beat matches. The mutated bench also passed the copy, palette, pass
and staging runs at seeds 2 to 5.

With bit 1 of ``entry_tag[1]`` stuck at 1, ``wb_stage`` drops a written
entry 1 of slot 0 or 1 two superblocks early instead of keeping it. The
entry could go stale only if its group were still open when the superblock
two after its own starts. The FRAME beat waits for write-back, so both lie
in one frame, and every superblock of a frame except the last has at least
96 beats, while a complete group has its side word written within a few
cycles. The counters found no group older than one superblock at any
superblock start. An early drop would also change no output, since the
item then reads the side word from its bank, which the band check
protects.

The tile bit of ``block_seq`` is reloaded by the TILE beat that must precede
the first block of each tile, and the reference model stops a stream with a
BLOCK beat before its first TILE beat. The bounds above come from reading
the design and from the counters, not from a proof.

Stress run
----------

The ``stress`` run takes the ports to the limits that the *pibc interface*
allows. Each AXI channel, ``sample_ready`` and both input streams pass
through spells. A quarter of them close the channel, for up to 400 cycles
on AXI, 300 on the input streams and 1,000 on ``sample_ready``. The random
stalls of the other runs apply in the open spells. A quarter of the read
bursts and write responses come 100 to 600 cycles after their request. The
case is one 256x128 frame whose lower superblock row holds two 64x64 copies
with half-sample vectors and 32x32 copies with odd and unaligned vectors.
At 4 lanes the run reached 16 reads and 64 writes outstanding, and offered
beats held their payload for up to 624 cycles on AR, 985 on AW, 875 on W
and 1,633 on the sample port. The bench now also checks that
``sample_last`` is 0 in every cycle in which ``sample_valid`` is 0. Each
check failed on a copy of the RTL, outside the repository, with a payload
bit that toggles while its beat waits, for example:

.. code-block:: text

   BENCH FAIL axi: AR valid dropped or payload changed before arready (cycle 17862)

``signoff run signoff/pibc.toml --only design,bench,coverage,mutants -j 4``
on f6c4474 with the run gave ``PASS bench 14 of 14 items``, the same
coverage (lines 99.35%, branches 98.46%), and mutants at 25 of 30 over all
modules and 19 of 20 in control logic, the same figures as without the run,
so it catches no mutant that the other runs miss. The SRAM clock gates of
e633f53 changed the draw. The ``ref_align`` clock-gate enable and the chip
enable of ``u_ref_bank[0]`` no longer appear. Two reset terms of the new
wrapper gates took their places, and the check's proof settled neither:

.. list-table::
   :header-rows: 1

   * - survivor, as the check printed it
     - why no run shows it
   * - ``rtl/sram_1r1w_128x64.sv:35: '!rst_n' stuck at 0, in the logic of
       u_idx_rd.g_bank[3].u_idx_bank.u_write_gate.enable``
     - the macro writes only on an edge with ``wen_in`` 1, and the gate
       opens on it either way, so only clock power in reset changes
   * - ``rtl/sram_256x128.sv:23: ... rst_n inverted in '!rst_n', in the
       logic of u_ref_align.u_ref_bank[0].u_gate.enable``
     - the bank is clocked on every edge out of reset, but the macro acts
       only with ``ce_in`` 1, so only clock power changes

Both passed all ten runs when applied by hand to every bank. The other
three survivors are those traced above, and the stress run passed with
``half_y`` and ``entry_tag[1]`` applied at six seeds. The draw over all
modules stays one mutant short of the bar. The stress run found one
statement of the interface that the RTL does not follow, the FRAME beat
held with ``desc_ready`` low (DR-46); the interface was corrected, not the
RTL. Gate-level simulation of the stress run was not run here; sign-off's
gatesim check runs the bench on the netlist.

Macro clock rule
----------------

The two survivors above change nothing at the ports, but each breaks the
rule that the plan now states for every macro clock pin (*pibc plan*,
section Clock gating, Macro clock rule): out of reset a pin pulses at an
edge exactly when its port's enable is 1, and in reset every pin pulses at
every edge. ``tb/pibc_clock_rule.sv`` checks it with one checker on each of
the 25 clock pins, bound to the four macro modules, and
``pibc_clock_rule_tb`` runs the ten runs of ``pibc_tb`` with the checkers
in (tb/README.rst, section Macro clock rule).

The binds first sat in ``pibc_tb`` itself. Sign-off's design check then
failed, since a sign-off bench may not reach inside the design:

.. code-block:: text

   FAIL  design       13 of 14 items passed, 7 s
           fail bench/inside: 5 places where the bench reaches inside the design: tb/pibc_tb.sv:309 bind fakeram7_64x256, tb/pibc_tb.sv:310 bind fakeram_256x128, tb/pibc_tb.sv:311 bind fakeram_256x64, tb/pibc_tb.sv:312 bind fakeregfile_128x64, tb/pibc_tb.sv:313 bind fakeregfile_128x64

So the binds sit in ``pibc_clock_rule_tb``, an ``[[extra_bench]]`` of
signoff/pibc.toml. Sign-off's coverage and mutant runs include an extra
bench, but a release counts only the design's own bench, and the ``bench``
and ``gatesim`` checks run only the design's own bench. ``pibc_tb`` reads
the checkers' counts at the end of a run where ``pibc_clock_rule_tb`` has
bound them, and fails unless all 25 pins have a checker and both rules have
judged at least one edge. That guard was seen to fail once, on the first
version of the checker, which took the bench's clock through a package
variable that an ``always_comb`` block wrote and Verilator never updated:

.. code-block:: text

   BENCH FAIL macro clock rule: no pulse out of reset or no edge in reset was judged (cycle 9343)

Bad inputs, each a copy of the RTL outside the repository, built with
``pibc_clock_rule_tb`` and run on all ten runs:

.. list-table::
   :header-rows: 1

   * - change, applied to every bank of the wrapper
     - runs failed
     - first BENCH FAIL line
   * - survivor 12: ``'!rst_n'`` stuck at 0 in the write gate of
       ``sram_1r1w_128x64``
     - 10 of 10
     - ``BENCH FAIL macro clock rule: pibc_clock_rule_tb.bench.dut.u_idx_rd.g_bank[0].u_idx_bank.u_macro.u_write_clock_rule saw no clock pulse in reset (1.882 ns)``
   * - survivor 17: ``rst_n`` inverted in ``'!rst_n'`` in the gate of
       ``sram_256x128``
     - 10 of 10
     - ``BENCH FAIL macro clock rule: pibc_clock_rule_tb.bench.dut.u_ref_align.u_ref_bank[3].u_macro.u_clock_rule saw no clock pulse in reset (1.882 ns)``
   * - the gate of ``sram_256x128`` stuck open (``ce || 1'b1``)
     - 6 of 10; palette, pass, small and staging hold no copy block, so
       ``ref_align``'s own gate keeps the banks shut
     - ``BENCH FAIL macro clock rule: pibc_clock_rule_tb.bench.dut.u_ref_align.u_ref_bank[3].u_macro.u_clock_rule pulsed out of reset with its enable at 0 (1414.794 ns)``
       (copy)
   * - the gate of ``sram_256x128`` shut out of reset (``1'b0 || !rst_n``),
       copy run only
     - 1 of 1
     - ``BENCH FAIL macro clock rule: pibc_clock_rule_tb.bench.dut.u_ref_align.u_ref_bank[0].u_macro.u_clock_rule saw no pulse with its enable at 1 (13030.027 ns)``

Mutant 17 shuts the bank's clock in reset as well as opening it out of
reset, and the reset rule sees it first. Without a change every run passed
at 4 and 8 lanes, and ``make check-latency``, whose bench wraps ``pibc_tb``
without the checkers, passed with a copy latency of 6 at both lane counts.

``signoff run signoff/pibc.toml --only design,bench,coverage,mutants -j 6``
with its own ``--out``, on a clean clone of 0b0c026 (the bench change and
the pending list without the mutant row), while the verdict run's synthesis
ran beside it:

.. code-block:: text

   PASS  design       14 of 14 items passed, 8 s
   PASS  bench        14 of 14 items passed, 67 s
   PASS  coverage     3 of 3 items passed, 70 s
           note: 5 points in constant functions, or in code that constants switch off, are not counted
           note: lines: 99.3% by the design's own bench alone, which is what binds at a release
           note: branches: 98.5% by the design's own bench alone, which is what binds at a release
   PASS  mutants      2 of 2 items passed, 371 s
           note: all: set aside by rule, without proof, and redrawn: 18. Each changes only a RAM's idle pins, unused reads or order of words, or scan mode
           note: all: 80.0% by the design's own bench alone, which is what binds at a release
           note: survivor 2 (all): rtl/ref_fetch.sv:234: u_ref_fetch.half_y stuck at 1 in 'chroma_h + {6'd0, half_y}', in the logic of u_ref_fetch.chroma_rows
           note: survivor 5 (all): rtl/block_seq.sv:205: u_seq.u_cp_fifo.in_data[68] inverted in 'have_sb <= 1'b0;', in the logic of u_seq.u_cp_fifo.in_data (Yosys's $mux, pin B, bit 34 of 48)
           note: survivor 29 (all): rtl/wb_stage.sv:559: u_wb.entry_tag[1] stuck at 1 in 'entry_tag[e] == place.tag', in the logic of u_wb.entry_valid (Yosys's $eq, pin A, bit 1 of 2)
           note: control: 95.0% by the design's own bench alone, which is what binds at a release
           note: survivor 96 (control): rtl/ref_align.sv:616: 'tag_valid[q] && !first_use && (tag_slot[q] == want_slot[r]) && (tag_word[q] == want_word[r])' stuck at 1 in '!found[MOVE_TO[m]]', in the logic of u_ref_align.move

The items read ``all: 90 % (at least 85), 27 of 30 caught (1 others proved
equivalent, 1 set aside)`` and ``control: 95 % (at least 70), 19 of 20
caught``. In mutants.csv both survivors are now caught by
``pibc_clock_rule_tb.test=staging``, and so is mutant 23 (the gate of a
staging bank stuck open, ``'ce || !rst_n'`` stuck at 1), which the 1.1 run
had set aside as changing only a RAM's idle pins and redrawn. With 23 kept
in the draw, the design's own bench catches 24 of the 30 (the note's 80%):
12, 17 and 23 fall to the clock rule alone, and 2, 5 and 29 survive as
traced above. A release counts only the design's own bench, which may not
reach the macro pins, and then sets 23 aside again: the release run of 1.2
read 25 of 30 (83.3%), the draw of 1.1, so the release bar still fails (run
record *Release 1.2*, section Release run).

One pass of each bench, from the mutant check's runs with no mutant on:
``pibc_tb`` 5.9 s and ``pibc_clock_rule_tb`` 9.8 s of simulation for its
ten runs, 15.7 s together against the 40 s that sign-off allows.

Gate level: sign-off's ``gatesim`` runs only ``pibc_tb``, so the rule does
not reach the netlists in sign-off. As a probe, ``signoff run --only
gatesim -j 6`` with its own ``--out`` ran a scratch copy with the binds in
``pibc_tb`` on the netlists of the release 1.1 verdict run (synthesis and
final; 0b0c026 keeps their RTL, constraints and flow): ``PASS gatesim 20 of 20 items
passed, 708 s``. Every one of its 80 runs (ten runs, three random starts
and all ones, two netlists) printed the rule's line with 25 pins, for
example ``macro clock rule: 25 pins, 22267 pulses out of reset each with its
enable, 3725 pin edges in reset each with a pulse`` (reset_core, final
netlist).
