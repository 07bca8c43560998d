// Reconstruction

module recon
  import pibc_pkg::*;
(
  input  logic          clk,
  input  logic          rst_n,
  output logic          idle,

  input  logic          rc_job_valid,
  output logic          rc_job_ready,
  input  job_t          rc_job,

  input  logic          pp_valid,
  output logic          pp_ready,
  input  pred_t         pp,

  input  logic          cpp_valid,
  output logic          cpp_ready,
  input  pred_t         cpp,

  input  logic          res_valid,
  output logic          res_ready,
  input  logic [127:0]  res,

  output logic          sample_valid,
  input  logic          sample_ready,
  output logic [79:0]   sample_data,
  output logic [1:0]    sample_plane,
  output logic          sample_last,

  output logic          rb_valid,
  input  logic          rb_ready,
  output recon_beat_t   rb
);

  // The queue holds every beat that has left the operand stage, so a beat
  // enters only when the queue and the stage before it together have a free
  // entry.
  localparam int DEPTH = 4;

  // A position is carried without x[0], which is always 0, and without quad
  // at four lanes, where it is always 0.
  localparam int POS_BITS = (LANES == 8) ? 29 : 28;

  typedef logic [POS_BITS-1:0] pos_bits_t;

  typedef struct packed {
    pos_bits_t             pos;
    logic [LANES-1:0][9:0] data;
  } entry_t;

  logic                      beat_valid;
  logic                      beat_ready;
  beat_pos_t                 beat;
  logic                      walk_start;
  logic                      walk_busy;
  logic [1:0]                next_kind;
  logic [1:0]                kind;
  logic                      use_palette;
  logic                      use_copy;
  logic                      pred_valid;
  logic                      pred_last;
  logic                      room;
  logic                      fire;
  pos_bits_t                 beat_bits;
  logic                      res_last;
  logic [16*LANES-1:0]       res_lanes;

  logic                      staged;
  logic [LANES-1:0][9:0]     pred_q;
  logic [16*LANES-1:0]       resid_q;
  pos_bits_t                 pos_q;
  logic [LANES-1:0][16:0]    sum;
  entry_t                    result;

  logic                      queue_ready;
  logic                      queue_valid;
  logic                      queue_taken;
  entry_t                    queue_entry;
  beat_pos_t                 queue_pos;
  logic [2:0]                fill;
  logic                      port_valid;
  logic [7:0][9:0]           port_data;
  logic                      sample_room;

  // The walker prepares the next job while it walks the current one, so the
  // kind of the next block waits here until its walk starts.
  tx_walk #(
    .AHEAD (1'b1)
  ) u_walk (
    .clk        (clk),
    .rst_n      (rst_n),
    .job_valid  (rc_job_valid),
    .job_ready  (rc_job_ready),
    .job        (rc_job),
    .beat_valid (beat_valid),
    .beat_ready (beat_ready),
    .beat       (beat),
    .walk_start (walk_start),
    .walk_busy  (walk_busy)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      next_kind <= KIND_PASS;
      kind      <= KIND_PASS;
    end else begin
      if (rc_job_valid && rc_job_ready) begin
        next_kind <= rc_job.blk.kind;
      end
      if (walk_start) begin
        kind <= next_kind;
      end
    end
  end

  assign use_palette = (kind == KIND_PALETTE);
  assign use_copy    = (kind == KIND_COPY);
  assign pred_valid  = use_palette ? pp_valid : (use_copy ? cpp_valid : 1'b1);
  assign pred_last   = use_palette ? pp.last : cpp.last;

  // Join position, prediction and residual. The free entries of the queue
  // are counted in a register of their own, because a room test on the
  // queue's count lay on the worst placed path into the units that feed
  // this join.
  logic [2:0] credit;
  logic [2:0] credit_kept;
  logic [2:0] credit_fired;

  assign credit_kept  = credit + {2'd0, queue_valid && queue_taken};
  assign credit_fired = credit_kept - 3'd1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit <= 3'(DEPTH);
    end else begin
      credit <= fire ? credit_fired : credit_kept;
    end
  end

  assign room       = (credit != 3'd0);
  assign fire       = beat_valid && res_valid && pred_valid && room;
  assign beat_ready = fire;
  assign res_ready  = fire && res_last;
  assign pp_ready   = fire && use_palette;
  assign cpp_ready  = fire && use_copy;

  // drop the constant position bits on the way in and restore them on the way out
  if (LANES == 8) begin : g_pos8
    assign beat_bits = {beat.plane, beat.x[12:1], beat.y, beat.quad, beat.last};
    assign queue_pos = {queue_entry.pos[28:15], 1'b0, queue_entry.pos[14:0]};
  end else begin : g_pos4
    assign beat_bits = {beat.plane, beat.x[12:1], beat.y, beat.last};
    assign queue_pos = {queue_entry.pos[27:14], 1'b0, queue_entry.pos[13:1], 1'b0, queue_entry.pos[0]};
  end

  // select the residual lanes of the beat
  if (LANES == 8) begin : g_res8
    assign res_last  = 1'b1;
    assign res_lanes = res;
  end else begin : g_res4
    logic res_half;

    // Lanes 0-3 of a residual beat go with the first beat of four and lanes
    // 4-7 with the second. A pair never spans two blocks, so the half
    // restarts at 0 with every block.
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        res_half <= 1'b0;
      end else if (fire) begin
        res_half <= !res_half;
      end
    end

    assign res_last  = res_half;
    assign res_lanes = res_half ? res[127:64] : res[63:0];
  end

  // check that the prediction ends with the block, and the residual with the pair
  always @(posedge clk) begin
    if (rst_n && fire && (use_palette || use_copy)) begin
      assert (pred_last == beat.last);
    end
    if (rst_n && fire && beat.last) begin
      assert (res_last);
    end
  end

  // register the operands
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      staged <= 1'b0;
    end else begin
      staged <= fire;
    end
  end

  always_ff @(posedge clk) begin
    if (fire) begin
      if (use_palette) begin
        pred_q <= pp.data;
      end else if (use_copy) begin
        pred_q <= cpp.data;
      end else begin
        pred_q <= '0;
      end
      resid_q <= res_lanes;
      pos_q   <= beat_bits;
    end
  end

  // Add the residual and clip to 0..1023 on the way into the queue. A
  // separate sum register made the copy path seven cycles long at four lanes.
  always_comb begin
    result.pos = pos_q;
    for (int lane = 0; lane < LANES; lane++) begin
      sum[lane] = {7'd0, pred_q[lane]} + {resid_q[16 * lane + 15], resid_q[16 * lane +: 16]};
      if (sum[lane][16]) begin
        result.data[lane] = 10'd0;
      end else if (sum[lane][15:10] != 6'd0) begin
        result.data[lane] = 10'd1023;
      end else begin
        result.data[lane] = sum[lane][9:0];
      end
    end
  end

  stream_fifo #(
    .WIDTH ($bits(entry_t)),
    .DEPTH (DEPTH)
  ) u_queue (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (staged),
    .in_ready  (queue_ready),
    .in_data   (result),
    .out_valid (queue_valid),
    .out_ready (queue_taken),
    .out_data  (queue_entry),
    .count     (fill)
  );

  // check that the credit keeps the queue from overflowing
  always @(posedge clk) begin
    if (rst_n && staged) begin
      assert (queue_ready);
    end
    if (rst_n) begin
      assert ({2'd0, staged} + fill + credit == 3'(DEPTH));
    end
  end

  assign rb.pos    = queue_pos;
  assign rb.data   = queue_entry.data;

  // hand each beat to write-back and the port
  if (LANES == 8) begin : g_port8
    assign rb_valid    = queue_valid && sample_room;
    assign queue_taken = sample_room && rb_ready;
    assign port_valid  = queue_valid && rb_ready;
    assign port_data   = queue_entry.data;
  end else begin : g_port4
    logic            pair_held;
    logic [3:0][9:0] pair_low;

    // Hold the first beat of a pair after write-back has taken it, and send
    // both to the port with the second, whose position gives plane and last.
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        pair_held <= 1'b0;
      end else if (queue_valid && queue_taken) begin
        pair_held <= !pair_held;
      end
    end

    always_ff @(posedge clk) begin
      if (queue_valid && queue_taken && !pair_held) begin
        pair_low <= queue_entry.data;
      end
    end

    assign rb_valid    = queue_valid && (sample_room || !pair_held);
    assign queue_taken = rb_ready && (sample_room || !pair_held);
    assign port_valid  = queue_valid && rb_ready && pair_held;
    assign port_data   = {queue_entry.data, pair_low};
  end

  // Last enters the port register only with a valid beat and is cleared in
  // reset, so that the register drives sample_last directly and is 0 whenever
  // no beat is offered.
  stream_reg #(
    .WIDTH       (83),
    .RESET_CLEAR (83'(1) << 80)
  ) u_sample (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (port_valid),
    .in_ready  (sample_room),
    .in_data   ({queue_pos.plane, port_valid && queue_pos.last, port_data}),
    .out_valid (sample_valid),
    .out_ready (sample_ready),
    .out_data  ({sample_plane, sample_last, sample_data})
  );

  assign idle = !walk_busy && !staged && (fill == '0) && !sample_valid;

endmodule
