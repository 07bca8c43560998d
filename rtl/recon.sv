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
  // enters only when the queue and the two stages before it together have a
  // free entry.
  localparam int DEPTH = 4;

  logic                  beat_valid;
  logic                  beat_ready;
  beat_pos_t             beat;
  logic [1:0]            kind;
  logic                  use_palette;
  logic                  use_copy;
  logic                  pred_valid;
  logic                  pred_last;
  logic                  room;
  logic                  fire;

  logic                  staged;
  logic                  summed;
  logic [LANES-1:0][16:0] sum_q;
  beat_pos_t             sum_pos;
  logic [LANES-1:0][9:0] pred_q;
  logic [127:0]          resid_q;
  beat_pos_t             pos_q;
  logic [LANES-1:0][9:0] clipped;
  recon_beat_t           result;

  logic                  queue_ready;
  logic                  queue_valid;
  logic                  queue_taken;
  logic                  sample_beat_last;
  recon_beat_t           queue_beat;
  logic [2:0]            fill;
  logic                  sample_room;

  tx_walk u_walk (
    .clk        (clk),
    .rst_n      (rst_n),
    .job_valid  (rc_job_valid),
    .job_ready  (rc_job_ready),
    .job        (rc_job),
    .beat_valid (beat_valid),
    .beat_ready (beat_ready),
    .beat       (beat)
  );

  // keep the kind of the block being walked
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      kind <= KIND_PASS;
    end else if (rc_job_valid && rc_job_ready) begin
      kind <= rc_job.blk.kind;
    end
  end

  assign use_palette = (kind == KIND_PALETTE);
  assign use_copy    = (kind == KIND_COPY);
  assign pred_valid  = use_palette ? pp_valid : (use_copy ? cpp_valid : 1'b1);
  assign pred_last   = use_palette ? pp.last : cpp.last;

  // join position, prediction and residual
  assign room       = ({2'd0, staged} + {2'd0, summed} + fill) < 3'(DEPTH);
  assign fire       = beat_valid && res_valid && pred_valid && room;
  assign beat_ready = fire;
  assign res_ready  = fire;
  assign pp_ready   = fire && use_palette;
  assign cpp_ready  = fire && use_copy;

  // check that the prediction ends with the block
  always @(posedge clk) begin
    if (rst_n && fire && (use_palette || use_copy)) begin
      assert (pred_last == beat.last);
    end
  end

  // register the operands
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      staged <= 1'b0;
      summed <= 1'b0;
    end else begin
      staged <= fire;
      summed <= staged;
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
      resid_q <= res;
      pos_q   <= beat;
    end
  end

  // add the residual
  always_ff @(posedge clk) begin
    if (staged) begin
      for (int lane = 0; lane < LANES; lane++) begin
        sum_q[lane] <= {7'd0, pred_q[lane]} + {resid_q[16 * lane + 15], resid_q[16 * lane +: 16]};
      end
      sum_pos <= pos_q;
    end
  end

  // clip to 0..1023
  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      if (sum_q[lane][16]) begin
        clipped[lane] = 10'd0;
      end else if (sum_q[lane][15:10] != 6'd0) begin
        clipped[lane] = 10'd1023;
      end else begin
        clipped[lane] = sum_q[lane][9:0];
      end
    end
  end

  assign result.pos  = sum_pos;
  assign result.data = clipped;

  stream_fifo #(
    .WIDTH ($bits(recon_beat_t)),
    .DEPTH (DEPTH)
  ) u_queue (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (summed),
    .in_ready  (queue_ready),
    .in_data   (result),
    .out_valid (queue_valid),
    .out_ready (queue_taken),
    .out_data  (queue_beat),
    .count     (fill)
  );

  // check that the credit keeps the queue from overflowing
  always @(posedge clk) begin
    if (rst_n && summed) begin
      assert (queue_ready);
    end
  end

  // send each beat to the port and to write-back together
  assign queue_taken = sample_room && rb_ready;
  assign rb_valid    = queue_valid && sample_room;
  assign rb          = queue_beat;

  stream_reg #(
    .WIDTH (83)
  ) u_sample (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (queue_valid && rb_ready),
    .in_ready  (sample_room),
    .in_data   ({queue_beat.pos.plane, queue_beat.pos.last, queue_beat.data}),
    .out_valid (sample_valid),
    .out_ready (sample_ready),
    .out_data  ({sample_plane, sample_beat_last, sample_data})
  );

  // hold last low while no beat is offered, so that it is known from reset
  assign sample_last = sample_valid && sample_beat_last;

  assign idle = rc_job_ready && !staged && !summed && (fill == '0) && !sample_valid;

endmodule
