pibc unit interfaces
====================

The units of ``pibc`` talk over valid/ready streams whose payload types are in
``rtl/pibc_pkg.sv``. A beat moves on a rising edge with valid and ready both
1. Every unit has the ports ``clk`` (its own gated clock, except for
``axi_port`` and the ``clk`` side of ``apb_regs``, which run on ``clk``
itself), ``rst_n`` (the core reset after ``reset_sync``, synchronous, active
low) and ``idle`` (1 when the unit holds no work, so that the top can close
its clock gate). The top opens a
unit's gate while ``idle`` is 0, while any stream into it is valid, and while
``rst_n`` is 0. The four units that hold SRAMs (``pal_build``, ``idx_read``,
``ref_align`` and ``wb_stage``) also take ``core_clk`` (the free core clock),
``clock_on`` (the enable of their own gate) and ``test_enable`` (``scan_en``)
for the clock gates of their SRAM wrappers.

Streams
-------

.. list-table::
   :header-rows: 1

   * - stream
     - from
     - to
     - payload
     - content
   * - ``cmd``
     - ``desc_in``
     - ``block_seq``
     - ``cmd_t``
     - FRAME, TILE and BLOCK beats, decoded, in stream order
   * - ``pal``
     - ``desc_in``
     - ``pal_build``
     - ``pal_beat_t``
     - PALETTE beats
   * - ``idx``
     - ``desc_in``
     - ``idx_write``
     - ``idx_beat_t``
     - INDEX beats
   * - ``res``
     - ``resid_in``
     - ``recon``
     - ``logic [127:0]``
     - residual beats
   * - ``pb_job``
     - ``block_seq``
     - ``pal_build``
     - ``job_t``
     - every block
   * - ``iw_job``
     - ``block_seq``
     - ``idx_write``
     - ``job_t``
     - palette blocks
   * - ``ir_job``
     - ``block_seq``
     - ``idx_read``
     - ``job_t``
     - palette blocks
   * - ``cp_job``
     - ``block_seq``
     - ``bv_check``
     - ``job_t``
     - copy blocks
   * - ``rc_job``
     - ``block_seq``
     - ``recon``
     - ``job_t``
     - every block
   * - ``plt``
     - ``pal_build``
     - ``idx_read``
     - ``palette_t``
     - the palettes of each palette block
   * - ``pp``
     - ``idx_read``
     - ``recon``
     - ``pred_t``
     - palette prediction beats, in sample order
   * - ``cpp``
     - ``ref_align``
     - ``recon``
     - ``pred_t``
     - copy prediction beats, in sample order (zero for a rejected vector)
   * - ``rb``
     - ``recon``
     - ``wb_stage``
     - ``recon_beat_t``
     - every reconstructed beat with its position

``block_seq`` offers a block on each of its job streams independently, so a
slow consumer delays only its own path. ``pred_t.last`` and
``beat_pos_t.last`` mark the last beat of a block. ``tx_walk`` gives the
sample order, and every unit that walks a block uses it, so the orders agree
by construction.

Signals
-------

.. list-table::
   :header-rows: 1

   * - signal
     - from
     - to
     - meaning
   * - ``cfg`` (``frame_cfg_t``)
     - ``block_seq``
     - ``ref_fetch``, ``wb_stage``
     - configuration of the running frame, loaded at ``frame_start`` and
       stable to the frame's end
   * - ``frame_start``, ``frame_sbs[15:0]``
     - ``block_seq``
     - ``wb_stage``, ``bv_check``
     - one-cycle pulse when a FRAME beat is taken, and the frame's superblock
       count
   * - ``wb_sb_done[15:0]``
     - ``wb_stage``
     - ``bv_check``, ``apb_regs``
     - superblocks of the frame completely written back, in decode order
   * - ``frame_drained``
     - ``wb_stage``
     - ``block_seq``
     - 1 when every superblock of the last frame is written back (1 after
       reset)
   * - ``cap_valid``, ``cap_take``, ``cap_cfg``
     - ``apb_regs``, ``block_seq``
     - ``block_seq``, ``apb_regs``
     - a captured configuration is waiting; ``cap_take`` consumes it at a
       FRAME beat
   * - ``ev_*``
     - units
     - ``apb_regs``
     - one-cycle events: ``ev_frame_done`` (``wb_stage``), ``ev_axi_error``
       (``ref_fetch`` or ``wb_stage``), ``ev_bv_error`` (``bv_check``),
       ``ev_unsupported`` (``block_seq``), ``ev_fill_stall`` (``ref_align``),
       ``ev_staging_stall`` (``wb_stage``, a cycle in which ``rb`` is valid
       and not ready because the staging position is not free); ``busy``
       (``block_seq``)

AXI channels inside the block
-----------------------------

``ref_fetch`` drives AR and takes R, ``wb_stage`` drives AW and W and takes B,
each through ``axi_port``, which holds a register slice on every channel. The
inner channels carry ``*_valid``, ``*_ready`` and only the bits of the port's
fields that can change. ``axi_port`` drives the ID, burst and size as
constants and restores the fixed bits of the addresses, lengths, data and
strobes at the port.

.. list-table::
   :header-rows: 1

   * - channel
     - signals
   * - AR
     - ``ar_valid``, ``ar_ready``, ``ar_addr[39:5]`` (the 32-byte beat
       address), ``ar_len[2:0]`` (beats less 1, at most 8)
   * - R
     - ``r_valid``, ``r_ready``, ``r_data[255:0]`` (bits 15:10 of each
       container are 0), ``r_resp[1:0]``, ``r_last``
   * - AW
     - ``aw_valid``, ``aw_ready``, ``aw_addr[39:5]`` (single-beat bursts)
   * - W
     - ``w_valid``, ``w_ready``, ``w_samples`` (16 samples of 10 bits),
       ``w_narrow`` (only the first 8 samples are written, ``wstrb`` is
       ``0000ffff``)
   * - B
     - ``b_valid``, ``b_ready``, ``b_resp[1:0]``

Memories
--------

Each unit instantiates its own memory wrappers: ``pal_build`` holds
``u_pal_ram``, ``idx_read`` holds ``u_idx_bank[0..7]`` (``idx_write`` drives
their write ports through ``idx_read``'s ports), ``ref_align`` holds
``u_ref_bank[0..3]`` and ``wb_stage`` holds ``u_wb_bank[0..3]``. A wrapper
registers nothing itself. It gates ``clk``, the free core clock, with one
clock gate for each macro clock pin, enabled while ``clk_enable`` (the unit's
gate enable) and the port's enable are both 1, or while ``rst_n`` is 0. The
macro sees exactly the edges on which it would read or write, as it did
behind the unit's gate. Read data appears after the rising edge that samples
the address, and holds until the next read. A read in the cycle of a write to
the same word returns the old word.

.. list-table::
   :header-rows: 1

   * - wrapper
     - macro
     - ports
   * - ``sram_64x256``
     - ``fakeram7_64x256``
     - ``clk``, ``clk_enable``, ``test_enable``, ``rst_n``, ``ce``, ``we``,
       ``addr[5:0]``, ``wdata[255:0]``, ``rdata[255:0]``
   * - ``sram_1r1w_128x64``
     - ``fakeregfile_128x64``
     - ``clk``, ``clk_enable``, ``test_enable``, ``rst_n``, ``rd_en``,
       ``rd_addr[6:0]``, ``rd_data[63:0]``, ``wr_en``, ``wr_addr[6:0]``,
       ``wr_data[63:0]``, ``wr_mask[63:0]`` (1 writes the bit)
   * - ``sram_256x128``
     - ``fakeram_256x128``
     - ``clk``, ``clk_enable``, ``test_enable``, ``rst_n``, ``ce``, ``we``,
       ``addr[7:0]``, ``wdata[127:0]``, ``rdata[127:0]``
   * - ``sram_256x64``
     - ``fakeram_256x64``
     - ``clk``, ``clk_enable``, ``test_enable``, ``rst_n``, ``ce``, ``we``,
       ``addr[7:0]``, ``wdata[63:0]``, ``rdata[63:0]``

Library modules
---------------

``stream_fifo`` (parameters ``WIDTH``, ``DEPTH``; ports ``in_*``, ``out_*``,
``count``) and ``stream_reg`` (a register slice with a skid entry, whose
``in_ready`` is a register and whose ``out_ready`` drives only load enables)
serve every unit. ``tx_walk`` turns a job into beat positions in sample order.
