// Reference row fetch

module ref_fetch
  import pibc_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  output logic             idle,

  input  frame_cfg_t       cfg,

  input  logic             bv_job_valid,
  output logic             bv_job_ready,
  input  job_t             bv_job,
  input  logic             bv_reject,

  output logic             align_job_valid,
  input  logic             align_job_ready,
  output job_t             align_job,
  output logic             align_reject,
  output logic [6:0]       align_slot,

  output logic             ar_valid,
  input  logic             ar_ready,
  output logic [39:0]      ar_addr,
  output logic [7:0]       ar_len,

  input  logic             r_valid,
  output logic             r_ready,
  input  logic [255:0]     r_data,
  input  logic [1:0]       r_resp,
  input  logic             r_last,

  output logic             fill_valid,
  input  logic             fill_ready,
  output logic [6:0]       fill_slot,
  output logic [1:0]       fill_mask,
  output logic [1:0][3:0]  fill_index,
  output logic [1:0][79:0] fill_data,
  output logic             fill_row_last,

  input  logic [6:0]       ring_tail,

  output logic             ev_axi_error
);

  // V words sit six words after U words in a chroma row slot
  localparam logic [3:0] V_OFFSET = 4'd6;
  localparam int PLAN_DEPTH  = 2;
  localparam int BURST_DEPTH = 16;

  // rows, bursts and slots of one plane
  typedef struct packed {
    logic [6:0]  rows;
    logic [6:0]  grow;
    logic [2:0]  beats;
    logic [3:0]  last_word;
    logic        odd;
    logic [6:0]  slot;
  } plane_shape_t;

  // one plane of a planned job
  typedef struct packed {
    logic [39:0]  addr;
    plane_shape_t shape;
  } plane_plan_t;

  // one burst in flight
  typedef struct packed {
    logic [6:0]        slot;
    logic              chroma;
    logic signed [4:0] first_word;
    logic [3:0]        last_word;
    logic              row_last;
  } burst_t;

  // plane geometry of the offered job
  logic [12:0] luma_x;
  logic [12:0] luma_y;
  logic [6:0]  luma_w;
  logic [6:0]  luma_h;
  logic [9:0]  luma_end_group;
  logic [12:0] luma_last_row;
  logic [11:0] chroma_x0;
  logic [11:0] chroma_y0;
  logic [6:0]  chroma_w;
  logic [6:0]  chroma_h;
  logic [11:0] chroma_x;
  logic [11:0] chroma_y;
  logic [8:0]  chroma_end_group;
  logic [11:0] chroma_last_row;
  logic [13:0] chroma_rows_from;
  logic        half_x;
  logic        half_y;
  logic [6:0]  chroma_rows;
  logic [6:0]  job_rows;

  logic [6:0]  alloc;
  logic        take;
  logic        credit;

  // plan pipeline
  logic        plan1_valid;
  logic        plan2_valid;
  logic        plan3_valid;
  logic        plan1_chroma;
  logic        plan2_chroma;
  logic        plan3_chroma;
  logic [12:0] plan1_luma_row;
  logic [11:0] plan1_chroma_row;
  logic [8:0]  plan1_luma_beat;
  logic [8:0]  plan1_chroma_beat;
  logic [8:0]  plan2_luma_beat;
  logic [8:0]  plan2_chroma_beat;
  logic [19:0] plan2_luma_low;
  logic [18:0] plan2_luma_high;
  logic [18:0] plan2_chroma_low;
  logic [17:0] plan2_chroma_high;
  logic [25:0] luma_product;
  logic [24:0] chroma_product;
  plane_shape_t plan1_luma;
  plane_shape_t plan1_chroma_shape;
  plane_shape_t plan2_luma;
  plane_shape_t plan2_chroma_shape;
  plane_plan_t  plan3_luma;
  plane_plan_t  plan3_chroma_plan;

  logic                         plan_out_valid;
  logic                         plan_out_ready;
  logic [2*$bits(plane_plan_t):0] plan_out_data;
  logic [$clog2(PLAN_DEPTH+1)-1:0] plan_count;

  // row loop
  logic        active;
  logic        chroma;
  logic        chroma_next;
  logic        second;
  plane_plan_t plane;
  plane_plan_t chroma_plan;
  logic [6:0]  row;
  logic        split;
  logic [2:0]  first_beats;
  logic        slot_free;
  logic        issue;
  logic        row_done;
  logic        plane_done;
  burst_t      burst_in;

  logic        burst_out_valid;
  logic        burst_in_ready;
  burst_t      burst_out;
  logic [$clog2(BURST_DEPTH+1)-1:0] burst_count;

  // read data
  logic [2:0]        beat;
  logic signed [4:0] word;
  logic signed [4:0] word_next;
  logic              fill_in_ready;
  logic              take_beat;
  logic [1:0]        mask;
  logic [1:0][3:0]   index;
  logic [1:0][79:0]  words;

  // find the reference rows and columns of each plane
  always_comb begin
    luma_w   = 7'd4 << bv_job.blk.w_log;
    luma_h   = 7'd4 << bv_job.blk.h_log;
    luma_x   = {bv_job.blk.mi_col[10:0], 2'b00} + bv_job.blk.bv_col[12:0];
    luma_y   = {bv_job.blk.mi_row[10:0], 2'b00} + bv_job.blk.bv_row[12:0];
    luma_end_group = 10'((luma_x + {6'd0, luma_w} - 13'd1) >> 3);

    chroma_x0 = (bv_job.blk.w_log == 3'd0) ? {bv_job.blk.mi_col[10:0], 1'b0} - 12'd2 : {bv_job.blk.mi_col[10:0], 1'b0};
    chroma_y0 = (bv_job.blk.h_log == 3'd0) ? {bv_job.blk.mi_row[10:0], 1'b0} - 12'd2 : {bv_job.blk.mi_row[10:0], 1'b0};
    chroma_w  = (bv_job.blk.w_log == 3'd0) ? 7'd4 : (7'd2 << bv_job.blk.w_log);
    chroma_h  = (bv_job.blk.h_log == 3'd0) ? 7'd4 : (7'd2 << bv_job.blk.h_log);
    half_x    = bv_job.blk.bv_col[0];
    half_y    = bv_job.blk.bv_row[0];
    chroma_x  = chroma_x0 + bv_job.blk.bv_col[12:1];
    chroma_y  = chroma_y0 + bv_job.blk.bv_row[12:1];
    chroma_end_group = 9'((chroma_x + {5'd0, chroma_w} - 12'd1 + {11'd0, half_x}) >> 3);
    chroma_rows = chroma_h + {6'd0, half_y};
    job_rows    = luma_h + (bv_job.blk.has_chroma ? chroma_rows : 7'd0);

    luma_last_row    = cfg.height[12:0] - 13'd1;
    chroma_last_row  = 12'(((cfg.height + 14'd1) >> 1) - 14'd1);
    chroma_rows_from = {2'b00, chroma_last_row} - {2'b00, chroma_y};
  end

  // Valid vectors keep every reference inside the tile, so only the last row
  // and column of the frame can clamp a reference position.
  assign credit           = ({2'b00, plan1_valid} + {2'b00, plan2_valid} + {2'b00, plan3_valid} + 3'(plan_count)) < 3'(PLAN_DEPTH);
  assign bv_job_ready     = align_job_ready && (bv_reject || credit);
  assign align_job_valid  = bv_job_valid && (bv_reject || credit);
  assign align_job        = bv_job;
  assign align_reject     = bv_reject;
  assign align_slot       = alloc;
  assign take             = bv_job_valid && bv_job_ready && !bv_reject;

  // allocate row slots in job order
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      alloc <= '0;
    end else if (take) begin
      alloc <= alloc + job_rows;
    end
  end

  // plan stage 1: clamp the first rows and size the bursts
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      plan1_valid <= 1'b0;
    end else begin
      plan1_valid <= take;
    end
  end

  always_ff @(posedge clk) begin
    if (take) begin
      plan1_chroma          <= bv_job.blk.has_chroma;
      plan1_luma_row        <= (luma_y > luma_last_row) ? luma_last_row : luma_y;
      plan1_chroma_row      <= (chroma_y > chroma_last_row) ? chroma_last_row : chroma_y;
      plan1_luma_beat       <= luma_x[12:4];
      plan1_chroma_beat     <= chroma_x[11:3];
      plan1_luma.rows       <= luma_h;
      plan1_luma.grow       <= (luma_y >= luma_last_row) ? 7'd0 :
                               ((luma_last_row - luma_y) > 13'd127) ? 7'd127 : 7'(luma_last_row - luma_y);
      plan1_luma.beats      <= 3'(luma_end_group[9:1] - luma_x[12:4]) + 3'd1;
      plan1_luma.last_word  <= 4'(luma_end_group - luma_x[12:3]);
      plan1_luma.odd        <= luma_x[3];
      plan1_luma.slot       <= alloc;
      plan1_chroma_shape.rows      <= chroma_rows;
      plan1_chroma_shape.grow      <= chroma_rows_from[13] ? 7'd0 :
                                      (chroma_rows_from > 14'd127) ? 7'd127 : 7'(chroma_rows_from);
      plan1_chroma_shape.beats     <= 3'(chroma_end_group - chroma_x[11:3]) + 3'd1;
      plan1_chroma_shape.last_word <= 4'(chroma_end_group - chroma_x[11:3]);
      plan1_chroma_shape.odd       <= 1'b0;
      plan1_chroma_shape.slot      <= alloc + luma_h;
    end
  end

  // plan stage 2: multiply the first rows by the strides in two halves
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      plan2_valid <= 1'b0;
    end else begin
      plan2_valid <= plan1_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (plan1_valid) begin
      plan2_chroma       <= plan1_chroma;
      plan2_luma         <= plan1_luma;
      plan2_chroma_shape <= plan1_chroma_shape;
      plan2_luma_beat    <= plan1_luma_beat;
      plan2_chroma_beat  <= plan1_chroma_beat;
      plan2_luma_low     <= plan1_luma_row * cfg.luma_stride[13:7];
      plan2_luma_high    <= plan1_luma_row * cfg.luma_stride[19:14];
      plan2_chroma_low   <= plan1_chroma_row * cfg.uv_stride[13:7];
      plan2_chroma_high  <= plan1_chroma_row * cfg.uv_stride[19:14];
    end
  end

  // plan stage 3: add the bases
  assign luma_product   = {6'd0, plan2_luma_low} + {plan2_luma_high, 7'd0};
  assign chroma_product = {6'd0, plan2_chroma_low} + {plan2_chroma_high, 7'd0};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      plan3_valid <= 1'b0;
    end else begin
      plan3_valid <= plan2_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (plan2_valid) begin
      plan3_chroma            <= plan2_chroma;
      plan3_luma.shape        <= plan2_luma;
      plan3_chroma_plan.shape <= plan2_chroma_shape;
      plan3_luma.addr         <= cfg.luma_base + {7'd0, luma_product, 7'd0} + {26'd0, plan2_luma_beat, 5'd0};
      plan3_chroma_plan.addr  <= cfg.uv_base + {8'd0, chroma_product, 7'd0} + {26'd0, plan2_chroma_beat, 5'd0};
    end
  end

  stream_fifo #(
    .WIDTH (2 * $bits(plane_plan_t) + 1),
    .DEPTH (PLAN_DEPTH)
  ) u_plan_fifo (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (plan3_valid),
    .in_ready  (),
    .in_data   ({plan3_chroma, plan3_luma, plan3_chroma_plan}),
    .out_valid (plan_out_valid),
    .out_ready (plan_out_ready),
    .out_data  (plan_out_data),
    .count     (plan_count)
  );

  // split a row that would cross a 4 KB boundary
  assign split       = ({1'b0, plane.addr[11:5]} + {5'd0, plane.shape.beats}) > 8'd128;
  assign first_beats = split ? 3'(8'd128 - {1'b0, plane.addr[11:5]}) : plane.shape.beats;
  assign slot_free   = (plane.shape.slot - ring_tail) < 7'd64;
  assign issue       = active && (!ar_valid || ar_ready) && burst_in_ready && slot_free;
  assign row_done    = issue && (second || !split);
  assign plane_done  = row_done && (row == plane.shape.rows - 7'd1);
  assign plan_out_ready = !active || (plane_done && !chroma_next);

  always_comb begin
    burst_in.slot      = plane.shape.slot;
    burst_in.chroma    = chroma;
    burst_in.last_word = plane.shape.last_word;
    burst_in.row_last  = second || !split;
    if (!second) begin
      burst_in.first_word = -5'(plane.shape.odd);
    end else if (chroma) begin
      burst_in.first_word = 5'(first_beats);
    end else begin
      burst_in.first_word = 5'({first_beats, 1'b0}) - 5'(plane.shape.odd);
    end
  end

  // walk the rows of each plane, luma first
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active      <= 1'b0;
      chroma      <= 1'b0;
      chroma_next <= 1'b0;
      second      <= 1'b0;
      row         <= '0;
    end else if (plan_out_valid && plan_out_ready) begin
      active      <= 1'b1;
      chroma      <= 1'b0;
      chroma_next <= plan_out_data[2*$bits(plane_plan_t)];
      second      <= 1'b0;
      row         <= '0;
    end else if (plane_done) begin
      active      <= chroma_next;
      chroma      <= 1'b1;
      chroma_next <= 1'b0;
      second      <= 1'b0;
      row         <= '0;
    end else if (row_done) begin
      second <= 1'b0;
      row    <= row + 7'd1;
    end else if (issue) begin
      second <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (plan_out_valid && plan_out_ready) begin
      plane       <= plan_out_data[$bits(plane_plan_t) +: $bits(plane_plan_t)];
      chroma_plan <= plan_out_data[0 +: $bits(plane_plan_t)];
    end else if (plane_done) begin
      plane <= chroma_plan;
    end else if (row_done) begin
      plane.shape.slot <= plane.shape.slot + 7'd1;
      if (row < plane.shape.grow) begin
        plane.addr <= plane.addr + (chroma ? {20'd0, cfg.uv_stride} : {20'd0, cfg.luma_stride});
      end
    end
  end

  // drive AR
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ar_valid <= 1'b0;
    end else if (!ar_valid || ar_ready) begin
      ar_valid <= issue;
    end
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      ar_addr <= second ? {plane.addr[39:12] + 28'd1, 12'd0} : plane.addr;
      ar_len  <= {5'd0, second ? (plane.shape.beats - first_beats - 3'd1) : (first_beats - 3'd1)};
    end
  end

  stream_fifo #(
    .WIDTH ($bits(burst_t)),
    .DEPTH (BURST_DEPTH)
  ) u_burst_fifo (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (issue),
    .in_ready  (burst_in_ready),
    .in_data   (burst_in),
    .out_valid (burst_out_valid),
    .out_ready (take_beat && r_last),
    .out_data  (burst_out),
    .count     (burst_count)
  );

  // place the words of each R beat in the row slot
  assign r_ready   = fill_in_ready && burst_out_valid;
  assign take_beat = r_valid && r_ready;
  assign word      = burst_out.first_word + (burst_out.chroma ? 5'(beat) : 5'({beat, 1'b0}));
  assign word_next = word + 5'sd1;

  always_comb begin
    if (burst_out.chroma) begin
      mask     = 2'b11;
      index[0] = word[3:0];
      index[1] = word[3:0] + V_OFFSET;
      for (int i = 0; i < 8; i++) begin
        words[0][10*i +: 10] = r_data[32*i +: 10];
        words[1][10*i +: 10] = r_data[32*i + 16 +: 10];
      end
    end else begin
      mask[0]  = !word[4];
      mask[1]  = (word_next <= $signed({1'b0, burst_out.last_word}));
      index[0] = word[3:0];
      index[1] = word_next[3:0];
      for (int i = 0; i < 8; i++) begin
        words[0][10*i +: 10] = r_data[16*i +: 10];
        words[1][10*i +: 10] = r_data[16*i + 128 +: 10];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat <= '0;
    end else if (take_beat) begin
      beat <= r_last ? 3'd0 : beat + 3'd1;
    end
  end

  stream_reg #(
    .WIDTH (7 + 2 + 8 + 160 + 1)
  ) u_fill_reg (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (r_valid && burst_out_valid),
    .in_ready  (fill_in_ready),
    .in_data   ({burst_out.slot, mask, index, words, burst_out.row_last && r_last}),
    .out_valid (fill_valid),
    .out_ready (fill_ready),
    .out_data  ({fill_slot, fill_mask, fill_index, fill_data, fill_row_last})
  );

  // flag error responses
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ev_axi_error <= 1'b0;
    end else begin
      ev_axi_error <= take_beat && (r_resp != 2'b00);
    end
  end

  // stay awake while the error event is raised, so that it falls
  assign idle = !active && !plan_out_valid && !plan1_valid && !plan2_valid && !plan3_valid &&
                !ar_valid && (burst_count == '0) && !fill_valid && fill_in_ready && !ev_axi_error;

endmodule
