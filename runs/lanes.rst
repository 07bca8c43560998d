Lane count
==========

The specification accepts 4 to 8 lanes after trial synthesis, with the
throughput goal in proportion (``sb_cycles * lanes / 8 <= 768``), and plans
about 50,000 cells. ``LANES`` is a define of ``pibc_pkg`` (``PIBC_LANES``), so
both builds come from the same RTL. Every unit whose width follows the sample
rate narrows with it, and the ports keep their widths (*pibc interface*).

Both builds were synthesized at the slow corner with the same settings
(``make synth``, with ``PIBC_LANES=8`` on the command line for the 8-lane
build) from 7dbaa99. The column "before" is the RTL frozen at d98ff4c, which
had 8 lanes and no 4-lane build. Cells include buffers and ties, and macros
are left out of the area.

.. list-table::
   :header-rows: 1

   * - unit
     - cells before
     - cells 8 lanes
     - cells 4 lanes
     - flops before
     - flops 8 lanes
     - flops 4 lanes
     - cell um2 before
     - cell um2 8 lanes
     - cell um2 4 lanes
   * - (top)
     - 56
     - 56
     - 56
     - 4
     - 4
     - 4
     - 8.9
     - 8.9
     - 8.9
   * - ``u_apb``
     - 3,407
     - 3,407
     - 3,407
     - 664
     - 664
     - 664
     - 434.3
     - 434.3
     - 434.3
   * - ``u_axi``
     - 6,350
     - 6,350
     - 6,350
     - 1,286
     - 1,286
     - 1,286
     - 894.2
     - 894.2
     - 894.2
   * - ``u_bv_check``
     - 3,992
     - 4,011
     - 4,011
     - 400
     - 400
     - 400
     - 459.1
     - 461.3
     - 461.3
   * - ``u_desc_in``
     - 2,646
     - 2,646
     - 2,646
     - 503
     - 503
     - 503
     - 329.1
     - 328.8
     - 328.8
   * - ``u_idx_rd``
     - 12,416
     - 12,358
     - 9,917
     - 1,442
     - 1,445
     - 1,263
     - 1,422.0
     - 1,420.9
     - 1,169.6
   * - ``u_idx_wr``
     - 2,493
     - 2,729
     - 2,711
     - 394
     - 390
     - 390
     - 310.8
     - 328.4
     - 329.3
   * - ``u_pal_build``
     - 17,002
     - 19,407
     - 19,407
     - 1,786
     - 2,530
     - 2,530
     - 1,981.5
     - 2,316.8
     - 2,316.8
   * - ``u_recon``
     - 9,169
     - 8,760
     - 7,223
     - 1,438
     - 1,272
     - 1,046
     - 1,126.9
     - 1,072.0
     - 890.0
   * - ``u_ref_align``
     - 28,734
     - 24,477
     - 19,250
     - 3,748
     - 3,273
     - 2,697
     - 3,373.9
     - 2,917.5
     - 2,297.7
   * - ``u_ref_fetch``
     - 12,729
     - 13,859
     - 13,800
     - 1,623
     - 1,613
     - 1,613
     - 1,525.7
     - 1,624.5
     - 1,622.1
   * - ``u_resid_in``
     - 2,721
     - 2,721
     - 2,721
     - 519
     - 519
     - 519
     - 387.1
     - 387.1
     - 387.1
   * - ``u_seq``
     - 14,235
     - 16,047
     - 16,047
     - 2,915
     - 3,113
     - 3,113
     - 1,841.8
     - 1,998.3
     - 1,998.3
   * - ``u_wb``
     - 30,959
     - 41,240
     - 31,536
     - 3,836
     - 5,411
     - 3,925
     - 3,619.6
     - 4,815.5
     - 3,681.7
   * - total
     - 146,909
     - 158,068
     - 139,082
     - 20,558
     - 22,423
     - 19,953
     - 17,714.8
     - 19,008.6
     - 16,820.1

The macros are the same in all three builds: 17 SRAMs, 12,230.1 um2.

``wb_stage`` grows by 10,000 cells from 4 to 8 lanes, because at 4 lanes two
half beats are joined into one 8-sample beat ahead of its input slice and its
item queue holds 16 items instead of 64. ``ref_align`` (funnel and chroma
average), ``idx_read`` (reads and color lookup) and ``recon`` narrow with the
lanes. ``pal_build`` and ``block_seq`` grew from the frozen RTL at both
counts, by the palette queue and the walkers that take a job ahead, which the
throughput needed (run record *Workload throughput*).

Choice
------

The 4-lane build has 139,082 cells and the 8-lane build 158,068, so
``LANES`` is 4, the value nearer 50,000. Both are far above the estimate,
which the specification's Size section gives as a plan, and the *pibc plan* now
carries the measured count. Neither build is padded or cut in function.

At 4 lanes the workload run gives 1,536 cycles a superblock, 768 after the
normalization, which meets the goal with no cycle to spare. At 8 lanes it
gives 770 (run record *Workload throughput*). Every bench run passes at both values
(``make bench LANES=4`` and ``LANES=8``).
