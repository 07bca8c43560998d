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
