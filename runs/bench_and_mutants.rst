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
