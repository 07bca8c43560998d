// Block vector check

module bv_check
  import pibc_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  output logic        idle,

  input  logic        frame_start,
  input  logic [15:0] wb_sb_done,

  input  logic        cp_job_valid,
  output logic        cp_job_ready,
  input  job_t        cp_job,

  output logic        bv_job_valid,
  input  logic        bv_job_ready,
  output job_t        bv_job,
  output logic        bv_reject,

  output logic        ev_bv_error
);

  localparam logic [2:0] STEP_EDGES    = 3'd1;
  localparam logic [2:0] STEP_PRODUCTS = 3'd2;
  localparam logic [2:0] STEP_DECIDE   = 3'd3;
  localparam logic [2:0] STEP_WAIT     = 3'd4;

  job_t        held;
  logic        held_valid;
  logic [2:0]  step;
  logic        take;
  logic        give;

  // reference edges of the held block
  logic [13:0]        block_x;
  logic [13:0]        block_y;
  logic [6:0]         block_w;
  logic [6:0]         block_h;
  logic signed [16:0] ref_left;
  logic signed [16:0] ref_top;
  logic signed [16:0] ref_right_last;
  logic signed [16:0] ref_bottom_last;
  logic signed [16:0] tile_left;
  logic signed [16:0] tile_top;
  logic signed [16:0] tile_right;
  logic signed [16:0] tile_bottom;
  logic               pair_x;
  logic               pair_y;

  // stage 1 registers
  logic        in_tile;
  logic        small_vector;
  logic [6:0]  ref_sb_row;
  logic [6:0]  ref_sb_col;
  logic [6:0]  own_sb_row;
  logic [6:0]  own_sb_col;
  logic [6:0]  ref_tile_row;
  logic [6:0]  own_tile_row;
  logic [6:0]  tile_sb_col0;
  logic [7:0]  tile_sb_cols;

  // stage 2 registers
  logic [14:0] ref_row_part;
  logic [14:0] own_row_part;
  logic [6:0]  ref_col_part;
  logic [6:0]  own_col_part;
  logic        wavefront_ok;
  logic        edges_ok;

  // stage 3 registers
  logic        reject;
  logic [15:0] last_sb;

  // write-back pointer of this frame
  logic [15:0] sb_done;
  logic        armed;

  logic [6:0]  row_gap;
  logic [10:0] wave_limit;
  logic [15:0] ref_index;
  logic [15:0] own_index;

  assign cp_job_ready = !held_valid;
  assign take         = cp_job_valid && cp_job_ready;
  assign give         = bv_job_valid && bv_job_ready;
  assign idle         = !held_valid && armed && !ev_bv_error;

  // hold one block until it has left
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      held_valid <= 1'b0;
      step       <= '0;
    end else if (take) begin
      held_valid <= 1'b1;
      step       <= STEP_EDGES;
    end else if (give) begin
      held_valid <= 1'b0;
      step       <= '0;
    end else if (held_valid && (step != STEP_WAIT)) begin
      step <= step + 3'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (take) begin
      held <= cp_job;
    end
  end

  // find the reference edges and the tile bounds
  always_comb begin
    block_x   = {held.blk.mi_col, 2'b00};
    block_y   = {held.blk.mi_row, 2'b00};
    block_w   = 7'd4 << held.blk.w_log;
    block_h   = 7'd4 << held.blk.h_log;
    pair_x    = held.blk.has_chroma && (held.blk.w_log == 3'd0);
    pair_y    = held.blk.has_chroma && (held.blk.h_log == 3'd0);

    ref_left        = $signed({3'b000, block_x}) + 17'(held.blk.bv_col);
    ref_top         = $signed({3'b000, block_y}) + 17'(held.blk.bv_row);
    ref_right_last  = ref_left + $signed({10'd0, block_w}) - 17'sd1;
    ref_bottom_last = ref_top + $signed({10'd0, block_h}) - 17'sd1;

    tile_left   = $signed({3'b000, held.tile.col_start, 2'b00}) + (pair_x ? 17'sd4 : 17'sd0);
    tile_top    = $signed({3'b000, held.tile.row_start, 2'b00}) + (pair_y ? 17'sd4 : 17'sd0);
    tile_right  = $signed({3'b000, held.tile.col_end, 2'b00});
    tile_bottom = $signed({3'b000, held.tile.row_end, 2'b00});
  end

  // Test the tile edges and find the superblocks. The standard also bounds
  // each vector component below 2048 samples (1 << 14 in eighth samples),
  // so a larger vector is rejected as well.
  always_ff @(posedge clk) begin
    if (step == STEP_EDGES) begin
      in_tile      <= (ref_left >= tile_left) && (ref_top >= tile_top) &&
                      (ref_right_last < tile_right) && (ref_bottom_last < tile_bottom);
      small_vector <= (held.blk.bv_col > -16'sd2048) && (held.blk.bv_col < 16'sd2048) &&
                      (held.blk.bv_row > -16'sd2048) && (held.blk.bv_row < 16'sd2048);
      ref_sb_row   <= ref_bottom_last[12:6];
      ref_sb_col   <= ref_right_last[12:6];
      own_sb_row   <= held.blk.mi_row[10:4];
      own_sb_col   <= held.blk.mi_col[10:4];
      ref_tile_row <= ref_bottom_last[12:6] - held.tile.row_start[10:4];
      own_tile_row <= held.blk.mi_row[10:4] - held.tile.row_start[10:4];
      tile_sb_col0 <= held.tile.col_start[10:4];
      tile_sb_cols <= 8'((held.tile.col_end - held.tile.col_start + 12'd15) >> 4);
    end
  end

  // multiply superblock rows by the tile width, and apply the wavefront rule
  assign row_gap    = own_sb_row - ref_sb_row;
  assign wave_limit = {4'd0, own_sb_col} + {2'b00, row_gap, 2'b00} + {4'd0, row_gap};

  always_ff @(posedge clk) begin
    if (step == STEP_PRODUCTS) begin
      ref_row_part <= ref_tile_row * tile_sb_cols;
      own_row_part <= own_tile_row * tile_sb_cols;
      ref_col_part <= ref_sb_col - tile_sb_col0;
      own_col_part <= own_sb_col - tile_sb_col0;
      wavefront_ok <= (ref_sb_row <= own_sb_row) &&
                      ({4'd0, ref_sb_col} + 11'd4 < wave_limit);
      edges_ok     <= in_tile && small_vector;
    end
  end

  // The extra chroma row and column of a half-sample vector never leave the
  // superblock of the luma reference's last row and column, because an odd
  // vector puts that luma edge on an even sample. The luma corner decides.
  assign ref_index = 16'(ref_row_part) + {9'd0, ref_col_part};
  assign own_index = 16'(own_row_part) + {9'd0, own_col_part};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reject <= 1'b0;
    end else if (step == STEP_DECIDE) begin
      reject <= !(edges_ok && wavefront_ok && (ref_index + 16'd4 < own_index));
    end
  end

  always_ff @(posedge clk) begin
    if (step == STEP_DECIDE) begin
      last_sb <= held.tile_sb_seq0 + ref_index;
    end
  end

  // Write-back may clear its count a little after frame_start, so the copy
  // of the pointer stays at zero until it has seen the count at zero. The
  // unit reports busy until then, and while its event is raised, to keep
  // its clock running for both.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      armed   <= 1'b0;
      sb_done <= '0;
    end else if (frame_start) begin
      armed   <= 1'b0;
      sb_done <= '0;
    end else if (!armed) begin
      armed <= (wb_sb_done == 16'd0);
    end else begin
      sb_done <= wb_sb_done;
    end
  end

  // pass the block on once its reference is written back
  assign bv_job_valid = held_valid && (step == STEP_WAIT) && (reject || (last_sb < sb_done));
  assign bv_job       = held;
  assign bv_reject    = reject;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ev_bv_error <= 1'b0;
    end else begin
      ev_bv_error <= give && reject;
    end
  end

endmodule
