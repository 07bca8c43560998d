Watermark ECO
=============

This record gives the runs of the superblock watermark ECO of release 1.3:
the patched function and its bench, the ECO script on release 1.2's routed
database, and the sign-off of both designs. The flow repeats exactly at its
pinned thread counts (8 threads, 12 for detailed routing, 2 for the checks).

Function
--------

The patch (``eco/watermark.patch``) changes ``rtl/apb_regs.sv`` only among
the RTL files. The frame's watermark joins the configuration set as its
leading field, and the status word gains the watermark event as its leading
bit, so that every register bit of 1.2 keeps its name and place. STATUS bit 4
and IRQ_ENABLE bit 4 are registers of their own beside the 4-bit registers of
1.2. The core takes the frame's watermark from the captured set at
``cap_take`` and raises the event in the cycle in which the write-back count
steps onto it. The count returns to 0 only at the next frame's start, two
cycles after ``cap_take``, and stands still between the two, so the event is
tied to a step of the count (a change of its lowest bit) and the last
frame's final count never raises the next frame's event.

The bench keeps its ten runs. The new cases ride in them: the watermark case
(17 back-to-back frames with their own watermarks, 0 and one above the count
among them) in ``pass``, the W-1 check of a row's completion in the first
frames of ``palette`` and ``copy``, the resets in ``reset_core``,
``reset_apb`` and ``pass``, and W1C writes of bit 4 beside the events in
every run. The bench takes the row formula from the TILE beats and checks
that the event comes after the last B response of every superblock of the
row and within 60 clock cycles of the one that completes it. The largest
delay seen over seeds 1 to 7 was 49 cycles.

``signoff run signoff/pibc_watermark.toml --only
lock,design,bench,coverage,mutants -j 3`` on commit a5c588d, with the
layout flow beside it:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - bench
     - 14 of 14 items passed (ten runs)
   * - coverage
     - lines 99.35%, branches 98.47%
   * - mutants
     - 90% (27 of 30, all) and 95% (control), survivors 2, 5 and 29 (all)
       and 96 (control), the same as 1.2's; 80.0% and 95.0% by the design's
       own bench alone, which binds at a release

``make eco-check-xprop`` (XPROP PASS, 13 control outputs known from the
fourth edge of each reset) and ``make eco-check-latency`` (6 cycles at 4 and
8 lanes) passed on the patched RTL.

Bad inputs
~~~~~~~~~~

Each new check was seen to fail on a mutated copy of the patched RTL, run
outside the repository. The lines are quoted without their cycle numbers.

.. list-table::
   :header-rows: 1

   * - bad input
     - runs that fail
     - BENCH FAIL line
   * - event at watermark + 1
     - all 10
     - ``frame 0: no SB_WATERMARK event within 60 cycles of the B response
       that completes superblock 6, with W1C writes of bit 4 running``
   * - event at watermark - 1
     - all 10
     - ``frame 0: SB_WATERMARK event at cycle 14477 before the B response
       that completes superblock 6``
   * - event raised for watermark 0
     - pass
     - ``frame 3: SB_WATERMARK event at cycle 32076 before the B response
       that completes superblock 2``
   * - bit 4 not W1C
     - all 10
     - ``STATUS bit 4 stays set through back-to-back W1C writes``
   * - W1C clear wins over the new event
     - palette, pass, axi_error, reset_core
     - ``frame 1: no SB_WATERMARK event within 60 cycles of the B response
       that completes superblock 2, with W1C writes of bit 4 running``
   * - compare with the live register, not the frame's
     - palette, copy, pass, axi_error, reset_core, reset_apb
     - ``frame 0: SB_WATERMARK event at cycle 10244 before the B response
       that completes superblock 6``
   * - live register taken when the frame takes its set
     - pass, reset_apb
     - ``frame 0: no SB_WATERMARK event within 60 cycles of the B response
       that completes superblock 2, with W1C writes of bit 4 running``
   * - ``apb_irq`` ignores bit 4
     - all 10
     - ``frame 0: no SB_WATERMARK event within 60 cycles of the B response
       that completes superblock 2``
   * - ``apb_irq`` ignores IRQ_ENABLE bit 4
     - all 10
     - ``apb_irq is 1 with STATUS 00000011 and IRQ_ENABLE 00000000``
   * - event dropped unless it meets a transfer's load
     - all 10
     - ``frame 1: no SB_WATERMARK event within 60 cycles of the B response
       that completes superblock 4``
   * - byte strobes ignored
     - all 10
     - ``SB_WATERMARK with apb_pstrb 0001: register 038 reads 00005678,
       expected 0000ff78 under mask ffffffff``
   * - bits 31:16 not 0
     - all 10
     - ``SB_WATERMARK: register 038 reads ffffffff, expected 0000ffff under
       mask ffffffff``
   * - 0x038 still returns ``apb_pslverr``
     - all 10
     - ``after power-up: register 038 reads 00000000 with apb_pslverr 1,
       expected 0``
   * - IRQ_ENABLE bit 4 not readable
     - all 10
     - ``IRQ_ENABLE: register 008 reads 0000000f, expected 0000001f under
       mask ffffffff``
   * - SB_WATERMARK kept by ``presetn``
     - reset_apb, pass
     - ``reset_apb: first read of SB_WATERMARK after the reset gave
       0000ffff, apb_pslverr 0``
   * - STATUS bit 4 kept by ``presetn``
     - pass
     - ``pass: STATUS reads 00000010 after the idle APB reset, apb_pslverr 0``
   * - IRQ_ENABLE bit 4 kept by ``presetn``
     - reset_apb, pass
     - ``after the APB reset: register 008 reads 00000010, expected 00000000
       under mask ffffffff``
   * - SB_WATERMARK cleared by ``rst_n``
     - reset_core
     - ``after the core reset: register 038 reads 00000000, expected 00000004
       under mask ffffffff``
   * - core watermark cleared by ``presetn``
     - reset_apb
     - ``frame 0: no SB_WATERMARK event within 60 cycles of the B response
       that completes superblock 2, with W1C writes of bit 4 running``
   * - raster row count in the case and the bench (watermark 4 on a frame of
       two tile columns)
     - palette
     - ``frame 0: SB_WATERMARK event at cycle 12208 before superblock row 0
       is written back``

No RTL change can make the row check fail before the count check does, so
the last row changes the case and the bench's formula instead.

Weaknesses
~~~~~~~~~~

- ``rst_n`` that leaves the core's frame watermark as it is passes every
  run: the count returns to 0 with the reset and the next frame takes its
  own watermark, so nothing differs at the ports.
- Four checks were not seen failing on their own, because another check
  fires first: the rule that at least one W1C write meets an event, bit 4
  still set after a plain W1C write, ``apb_irq`` high with bit 4 clear, and
  the message for an event more than 60 cycles late.
- That a watermark equal to the frame's count arrives with or before
  FRAME_DONE is not checked, only the 60-cycle bound.
- The W1C check meets an event in about half of the events, so the ``pass``
  run needs at least one meeting among 12 and would fail about once in 4,000
  other seeds.
- A commit in flight when ``presetn`` falls is not produced on purpose, and
  the mid-frame ``presetn`` of ``reset_apb`` comes before any watermark
  event, so bit 4's clear is checked only at the idle APB reset.
- The missing watermark-0 guard and bit 4 kept by ``presetn`` are each
  caught by one run only.

What failed on the way
~~~~~~~~~~~~~~~~~~~~~~

The first version of the bench served the watermark from inside its APB
access task, which then reached itself through the register reads. Its own
build passed, but the bench check failed to compile it:

::

   error run: make exited with 2: Vbench___024root__0_long0.cpp:10:13: error:
   declaration of 'VlCoroutine Vbench___024root::__VnoInFunc_pibc_tb__DOT__apb_access_TOP(...)'
   outside of class is not definition [-fpermissive]

The watermark service now calls a transfer task that serves nothing, and the
bench check passes.
