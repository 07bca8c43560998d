// Block sequencer

module block_seq
  import pibc_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  output logic        idle,

  input  logic        cmd_valid,
  output logic        cmd_ready,
  input  cmd_t        cmd,

  input  logic        frame_drained,
  input  logic        pipe_idle,
  input  logic        cap_valid,
  output logic        cap_take,
  input  frame_cfg_t  cap_cfg,

  output frame_cfg_t  cfg,
  output logic        frame_start,
  output logic [15:0] frame_sbs,
  output logic        ev_unsupported,
  output logic        busy,

  output logic        pb_job_valid,
  input  logic        pb_job_ready,
  output job_t        pb_job,

  output logic        iw_job_valid,
  input  logic        iw_job_ready,
  output job_t        iw_job,

  output logic        ir_job_valid,
  input  logic        ir_job_ready,
  output job_t        ir_job,

  output logic        cp_job_valid,
  input  logic        cp_job_ready,
  output job_t        cp_job,

  output logic        rc_job_valid,
  input  logic        rc_job_ready,
  output job_t        rc_job
);

  // job streams, one bit each in targets
  localparam int PB = 0;
  localparam int IW = 1;
  localparam int IR = 2;
  localparam int CP = 3;
  localparam int RC = 4;

  // Reconstruction is the slowest consumer, so its queue is the deepest and
  // lets the index writer and the copy path run several blocks ahead.
  localparam int RC_DEPTH = 4;
  localparam int DEPTH    = 2;

  // The index reader takes a job only when it starts to walk the block, so
  // its queue bounds how far the descriptor stream can run ahead of it.
  localparam int IR_DEPTH = 4;

  // A job less the frame geometry, which holds for every queued job because
  // a FRAME beat waits until the queues are empty.
  typedef struct packed {
    block_t      blk;
    tile_t       tile;
    logic [15:0] sb_seq;
    logic [15:0] tile_sb_seq0;
    logic        avail_up;
    logic        avail_left;
  } entry_t;

  logic        take;
  logic        take_frame;
  logic        take_tile;
  logic        take_block;
  logic        frame_ok;
  logic        undrained;
  logic        pipe_empty;

  logic [4:0]  room;
  logic [4:0]  targets;
  logic        placed;
  entry_t      next_entry;
  entry_t      pb_entry;
  entry_t      iw_entry;
  entry_t      ir_entry;
  entry_t      cp_entry;
  entry_t      rc_entry;
  logic        queues_empty;

  logic [13:0] coded_w;
  logic [13:0] coded_h;
  logic [10:0] blocks_w;
  logic [10:0] blocks_h;
  logic [10:0] frame_blocks_w;
  logic [10:0] frame_blocks_h;
  logic [7:0]  sb_cols;
  logic [7:0]  sb_rows;
  tile_t       tile;
  logic [15:0] tile_seq0;

  logic        have_sb;
  logic [15:0] seq;
  logic [7:0]  last_sb_row;
  logic [7:0]  last_sb_col;
  logic [7:0]  sb_row;
  logic [7:0]  sb_col;
  logic        same_sb;
  logic [15:0] block_sb_seq;

  logic [1:0]  fill_pb;
  logic [1:0]  fill_iw;
  logic [2:0]  fill_ir;
  logic [1:0]  fill_cp;
  logic [2:0]  fill_rc;

  // Take a BLOCK beat once every queue that gets it has room, and place it in
  // the same cycle.
  assign frame_ok   = !busy && frame_drained && pipe_empty && cap_valid && queues_empty;
  assign placed     = ((room | ~targets) == '1);
  assign cmd_ready  = (cmd.op == CMD_FRAME) ? frame_ok : ((cmd.op != CMD_BLOCK) || placed);
  assign take       = cmd_valid && cmd_ready;
  assign take_frame = take && (cmd.op == CMD_FRAME);
  assign take_tile  = take && (cmd.op == CMD_TILE);
  assign take_block = take && (cmd.op == CMD_BLOCK);
  assign cap_take   = take_frame;

  // size the coded frame from the captured set
  assign blocks_w = 11'((cap_cfg.width + 14'd7) >> 3);
  assign blocks_h = 11'((cap_cfg.height + 14'd7) >> 3);
  assign sb_cols  = 8'((cap_cfg.width + 14'd63) >> 6);
  assign sb_rows  = 8'((cap_cfg.height + 14'd63) >> 6);

  // A frame is drained once its coded beats are written back, but recon and
  // wb_stage still carry the beats past its coded plane. Start the next frame
  // only when both are empty, since both judge a beat by the running cfg. The
  // queues were empty a cycle earlier too, so no job can reach recon unseen.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pipe_empty <= 1'b0;
    end else begin
      pipe_empty <= pipe_idle && queues_empty;
    end
  end

  // Write-back may report the previous frame as drained for a cycle or two
  // after frame_start, so busy ends only after frame_drained has fallen.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy           <= 1'b0;
      undrained      <= 1'b0;
      frame_start    <= 1'b0;
      ev_unsupported <= 1'b0;
      frame_sbs      <= '0;
    end else begin
      frame_start    <= take_frame;
      ev_unsupported <= take_frame && cmd.sb128;
      if (take_frame) begin
        busy      <= 1'b1;
        undrained <= 1'b0;
        frame_sbs <= sb_cols * sb_rows;
      end else if (busy && !frame_drained) begin
        undrained <= 1'b1;
      end else if (busy && undrained) begin
        busy <= 1'b0;
      end
    end
  end

  // Hold the configuration for the frame. The coded size is kept in 8x8
  // blocks, and bases and strides without their bits below 7, which are zero.
  logic [13:0] frame_width;
  logic [13:0] frame_height;
  logic [39:7] frame_luma_base;
  logic [39:7] frame_uv_base;
  logic [19:7] frame_luma_stride;
  logic [19:7] frame_uv_stride;

  always_ff @(posedge clk) begin
    if (take_frame) begin
      frame_width       <= cap_cfg.width;
      frame_height      <= cap_cfg.height;
      frame_luma_base   <= cap_cfg.luma_base[39:7];
      frame_uv_base     <= cap_cfg.uv_base[39:7];
      frame_luma_stride <= cap_cfg.luma_stride[19:7];
      frame_uv_stride   <= cap_cfg.uv_stride[19:7];
      frame_blocks_w    <= blocks_w;
      frame_blocks_h    <= blocks_h;
    end
  end

  assign cfg.width       = frame_width;
  assign cfg.height      = frame_height;
  assign cfg.luma_base   = {frame_luma_base, 7'd0};
  assign cfg.uv_base     = {frame_uv_base, 7'd0};
  assign cfg.luma_stride = {frame_luma_stride, 7'd0};
  assign cfg.uv_stride   = {frame_uv_stride, 7'd0};

  assign coded_w = {frame_blocks_w, 3'b000};
  assign coded_h = {frame_blocks_h, 3'b000};

  // track tiles and superblocks
  assign sb_row       = cmd.blk.mi_row[11:4];
  assign sb_col       = cmd.blk.mi_col[11:4];
  assign same_sb      = have_sb && (sb_row == last_sb_row) && (sb_col == last_sb_col);
  assign block_sb_seq = !have_sb ? 16'd0 : (same_sb ? seq : seq + 16'd1);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      have_sb     <= 1'b0;
      seq         <= '0;
      last_sb_row <= '0;
      last_sb_col <= '0;
      tile        <= '0;
      tile_seq0   <= '0;
    end else if (take_frame) begin
      have_sb <= 1'b0;
    end else if (take_tile) begin
      tile      <= cmd.tile;
      tile_seq0 <= have_sb ? seq + 16'd1 : 16'd0;
    end else if (take_block) begin
      have_sb     <= 1'b1;
      seq         <= block_sb_seq;
      last_sb_row <= sb_row;
      last_sb_col <= sb_col;
    end
  end

  // build the job
  always_comb begin
    next_entry.blk          = cmd.blk;
    next_entry.tile         = tile;
    next_entry.sb_seq       = block_sb_seq;
    next_entry.tile_sb_seq0 = tile_seq0;
    next_entry.avail_up     = (cmd.blk.mi_row[3:0] != 4'd0);
    next_entry.avail_left   = (cmd.blk.mi_col != tile.col_start);
  end

  // choose the streams that get the block
  always_comb begin
    targets     = '0;
    targets[PB] = 1'b1;
    targets[IW] = (cmd.blk.kind == KIND_PALETTE);
    targets[IR] = (cmd.blk.kind == KIND_PALETTE);
    targets[CP] = (cmd.blk.kind == KIND_COPY);
    targets[RC] = 1'b1;
  end

  stream_fifo #(
    .WIDTH ($bits(entry_t)),
    .DEPTH (DEPTH)
  ) u_pb_fifo (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (take_block && targets[PB]),
    .in_ready  (room[PB]),
    .in_data   (next_entry),
    .out_valid (pb_job_valid),
    .out_ready (pb_job_ready),
    .out_data  (pb_entry),
    .count     (fill_pb)
  );

  stream_fifo #(
    .WIDTH ($bits(entry_t)),
    .DEPTH (DEPTH)
  ) u_iw_fifo (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (take_block && targets[IW]),
    .in_ready  (room[IW]),
    .in_data   (next_entry),
    .out_valid (iw_job_valid),
    .out_ready (iw_job_ready),
    .out_data  (iw_entry),
    .count     (fill_iw)
  );

  stream_fifo #(
    .WIDTH ($bits(entry_t)),
    .DEPTH (IR_DEPTH)
  ) u_ir_fifo (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (take_block && targets[IR]),
    .in_ready  (room[IR]),
    .in_data   (next_entry),
    .out_valid (ir_job_valid),
    .out_ready (ir_job_ready),
    .out_data  (ir_entry),
    .count     (fill_ir)
  );

  stream_fifo #(
    .WIDTH ($bits(entry_t)),
    .DEPTH (DEPTH)
  ) u_cp_fifo (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (take_block && targets[CP]),
    .in_ready  (room[CP]),
    .in_data   (next_entry),
    .out_valid (cp_job_valid),
    .out_ready (cp_job_ready),
    .out_data  (cp_entry),
    .count     (fill_cp)
  );

  stream_fifo #(
    .WIDTH ($bits(entry_t)),
    .DEPTH (RC_DEPTH)
  ) u_rc_fifo (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (take_block && targets[RC]),
    .in_ready  (room[RC]),
    .in_data   (next_entry),
    .out_valid (rc_job_valid),
    .out_ready (rc_job_ready),
    .out_data  (rc_entry),
    .count     (fill_rc)
  );

  // add the frame geometry to each queued job
  function automatic job_t with_frame(input entry_t queued);
    job_t full;
    full.blk          = queued.blk;
    full.frame_w      = cfg.width;
    full.frame_h      = cfg.height;
    full.coded_w      = frame_blocks_w;
    full.coded_h      = frame_blocks_h;
    full.tile         = queued.tile;
    full.sb_seq       = queued.sb_seq;
    full.tile_sb_seq0 = queued.tile_sb_seq0;
    full.avail_up     = queued.avail_up;
    full.avail_left   = queued.avail_left;
    return full;
  endfunction

  assign pb_job = with_frame(pb_entry);
  assign iw_job = with_frame(iw_entry);
  assign ir_job = with_frame(ir_entry);
  assign cp_job = with_frame(cp_entry);
  assign rc_job = with_frame(rc_entry);

  assign queues_empty = (fill_pb == '0) && (fill_iw == '0) && (fill_ir == '0) && (fill_cp == '0) && (fill_rc == '0);

  // Consumers pop the queues on this unit's clock, so the gate stays open
  // while any queue holds a job.
  assign idle = !busy && queues_empty;

endmodule
