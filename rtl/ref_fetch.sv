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
  output logic [1:0][1:0]  fill_bank,
  output logic [1:0][79:0] fill_data,
  output logic             fill_row_last,

  input  logic [6:0]       ring_tail,

  output logic             ev_axi_error
);

  // V words sit six words after U words in a chroma row slot
  localparam logic [3:0] V_OFFSET = 4'd6;
  localparam int PLAN_DEPTH  = 2;
  // one burst is held in the current-burst register, so 16 reads at most
  localparam int BURST_DEPTH = 15;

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
  logic        plan4_valid;
  logic        plan1_chroma;
  logic        plan2_chroma;
  logic        plan3_chroma;
  logic        plan4_chroma;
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
  logic [1:0]  plan3_luma_beat;
  logic [1:0]  plan3_chroma_beat;
  logic [32:0] luma_offset;
  logic [32:0] chroma_offset;
  plane_shape_t plan1_luma;
  plane_shape_t plan1_chroma_shape;
  plane_shape_t plan2_luma;
  plane_shape_t plan2_chroma_shape;
  plane_shape_t plan3_luma;
  plane_shape_t plan3_chroma_shape;
  plane_plan_t  plan4_luma;
  plane_plan_t  plan4_chroma_plan;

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
  plane_plan_t plan_luma;
  logic [12:0] plane_step;
  logic        step_row;
  logic [13:0] low_next;
  logic [19:0] high_next;
  logic [6:0]  row;
  logic        split;
  logic [2:0]  first_beats;
  logic        slot_free;
  logic        room_here;
  logic        room_next;
  logic        stepped;
  logic        loaded;
  logic        issue;
  logic        row_done;
  logic        plane_done;
  burst_t      burst_in;

  logic        burst_out_valid;
  logic        burst_take;
  logic        current_valid;
  logic [6:0]  current_slot;
  logic        current_chroma;
  logic [3:0]  current_last_word;
  logic        current_row_last;
  logic        burst_in_ready;
  burst_t      burst_out;
  logic [$clog2(BURST_DEPTH+1)-1:0] burst_count;

  // read data
  logic signed [4:0] word;
  logic signed [4:0] word_next;
  logic              fill_in_ready;
  logic              take_beat;
  logic [1:0]        mask;
  logic [1:0][3:0]   index;
  logic [1:0][1:0]   bank;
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

  // pass every job on to the aligner, and plan the fetch of a valid one
  assign credit           = ({2'b00, plan1_valid} + {2'b00, plan2_valid} + {2'b00, plan3_valid} +
                             {2'b00, plan4_valid} + 3'(plan_count)) < 3'(PLAN_DEPTH);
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

  // Plan stage 1 clamps the first rows and sizes the bursts. Valid vectors
  // keep every reference inside the tile, so only the last row and column
  // of the frame can clamp a position, and columns past the last one are
  // fetched as they are stored and replaced by the aligner.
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

  // plan stage 3: sum the partial products and the first beat, in 128-byte units
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      plan3_valid <= 1'b0;
    end else begin
      plan3_valid <= plan2_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (plan2_valid) begin
      plan3_chroma       <= plan2_chroma;
      plan3_luma         <= plan2_luma;
      plan3_chroma_shape <= plan2_chroma_shape;
      plan3_luma_beat    <= plan2_luma_beat[1:0];
      plan3_chroma_beat  <= plan2_chroma_beat[1:0];
      luma_offset        <= {13'd0, plan2_luma_low} + {7'd0, plan2_luma_high, 7'd0} + {26'd0, plan2_luma_beat[8:2]};
      chroma_offset      <= {14'd0, plan2_chroma_low} + {8'd0, plan2_chroma_high, 7'd0} + {26'd0, plan2_chroma_beat[8:2]};
    end
  end

  // Plan stage 4 adds the bases. Bits 6:5 of a base and of a row offset are
  // zero, so they carry the first beat's position within 128 bytes.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      plan4_valid <= 1'b0;
    end else begin
      plan4_valid <= plan3_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (plan3_valid) begin
      plan4_chroma            <= plan3_chroma;
      plan4_luma.shape        <= plan3_luma;
      plan4_chroma_plan.shape <= plan3_chroma_shape;
      plan4_luma.addr         <= {cfg.luma_base[39:7] + luma_offset, plan3_luma_beat, 5'd0};
      plan4_chroma_plan.addr  <= {cfg.uv_base[39:7] + chroma_offset, plan3_chroma_beat, 5'd0};
    end
  end

  stream_fifo #(
    .WIDTH (2 * $bits(plane_plan_t) + 1),
    .DEPTH (PLAN_DEPTH)
  ) u_plan_fifo (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (plan4_valid),
    .in_ready  (),
    .in_data   ({plan4_chroma, plan4_luma, plan4_chroma_plan}),
    .out_valid (plan_out_valid),
    .out_ready (plan_out_ready),
    .out_data  (plan_out_data),
    .count     (plan_count)
  );

  // split a row that would cross a 4 KB boundary
  assign split       = ({1'b0, plane.addr[11:5]} + {5'd0, plane.shape.beats}) > 8'd128;
  assign first_beats = split ? 3'(8'd128 - {1'b0, plane.addr[11:5]}) : plane.shape.beats;
  assign slot_free   = !loaded && (stepped ? room_next : room_here);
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

  // The ring room is registered for the current and the next slot, from
  // the tail of the cycle before. A stale tail only moves later, so the
  // test stays safe, and a freshly loaded plane waits one cycle for it.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      room_here <= 1'b0;
      room_next <= 1'b0;
      stepped   <= 1'b0;
      loaded    <= 1'b1;
    end else begin
      room_here <= (plane.shape.slot - ring_tail) < 7'd64;
      room_next <= (plane.shape.slot + 7'd1 - ring_tail) < 7'd64;
      stepped   <= row_done;
      loaded    <= (plan_out_valid && plan_out_ready) || plane_done;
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

  // Strides are multiples of 128 bytes below 1 MB, so a row step adds to
  // address bits 19:7 and carries into bits 39:20. The next bits 19:7 with
  // their carry, and the incremented bits 39:20, are kept ready in
  // registers, so that a step only selects them. A new plane loads its own
  // bits and steps them in the following cycle, in which no row issues.
  assign plan_luma   = plan_out_data[$bits(plane_plan_t) +: $bits(plane_plan_t)];
  assign plane_step  = chroma ? cfg.uv_stride[19:7] : cfg.luma_stride[19:7];
  assign step_row    = row_done && (row < plane.shape.grow);

  always_ff @(posedge clk) begin
    if (plan_out_valid && plan_out_ready) begin
      plane       <= plan_luma;
      chroma_plan <= plan_out_data[0 +: $bits(plane_plan_t)];
      low_next    <= {1'b0, plan_luma.addr[19:7]};
      high_next   <= plan_luma.addr[39:20];
    end else if (plane_done) begin
      plane     <= chroma_plan;
      low_next  <= {1'b0, chroma_plan.addr[19:7]};
      high_next <= chroma_plan.addr[39:20];
    end else if (loaded) begin
      low_next  <= {1'b0, low_next[12:0]} + {1'b0, plane_step};
      high_next <= high_next + 20'd1;
    end else if (row_done) begin
      plane.shape.slot <= plane.shape.slot + 7'd1;
      if (step_row) begin
        plane.addr[19:7] <= low_next[12:0];
        low_next         <= {1'b0, low_next[12:0]} + {1'b0, plane_step};
        if (low_next[13]) begin
          plane.addr[39:20] <= high_next;
          high_next         <= high_next + 20'd1;
        end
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
    .out_ready (burst_take),
    .out_data  (burst_out),
    .count     (burst_count)
  );

  // hold the burst that R returns now, and count its words
  assign burst_take = burst_out_valid && (!current_valid || (take_beat && r_last));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      current_valid <= 1'b0;
    end else if (!current_valid || (take_beat && r_last)) begin
      current_valid <= burst_out_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (burst_take) begin
      current_slot      <= burst_out.slot;
      current_chroma    <= burst_out.chroma;
      current_last_word <= burst_out.last_word;
      current_row_last  <= burst_out.row_last;
      word              <= burst_out.first_word;
    end else if (take_beat) begin
      word <= word + (current_chroma ? 5'sd1 : 5'sd2);
    end
  end

  // place the words of each R beat in the row slot
  assign r_ready   = fill_in_ready && current_valid;
  assign take_beat = r_valid && r_ready;
  assign word_next = word + 5'sd1;

  always_comb begin
    if (current_chroma) begin
      mask     = 2'b11;
      index[0] = word[3:0];
      index[1] = word[3:0] + V_OFFSET;
      for (int i = 0; i < 8; i++) begin
        words[0][10*i +: 10] = r_data[32*i +: 10];
        words[1][10*i +: 10] = r_data[32*i + 16 +: 10];
      end
    end else begin
      mask[0]  = !word[4];
      mask[1]  = (word_next <= $signed({1'b0, current_last_word}));
      index[0] = word[3:0];
      index[1] = word_next[3:0];
      for (int i = 0; i < 8; i++) begin
        words[0][10*i +: 10] = r_data[16*i +: 10];
        words[1][10*i +: 10] = r_data[16*i + 128 +: 10];
      end
    end
  end

  // The bank of each word goes with it, worked out ahead of the register,
  // so that the aligner's queue steering starts from a register.
  always_comb begin
    for (int k = 0; k < 2; k++) begin
      bank[k] = index[k][1:0] + {current_slot[0], 1'b0};
    end
  end

  stream_reg #(
    .WIDTH (7 + 2 + 8 + 4 + 160 + 1)
  ) u_fill_reg (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (r_valid && current_valid),
    .in_ready  (fill_in_ready),
    .in_data   ({current_slot, mask, index, bank, words, current_row_last && r_last}),
    .out_valid (fill_valid),
    .out_ready (fill_ready),
    .out_data  ({fill_slot, fill_mask, fill_index, fill_bank, fill_data, fill_row_last})
  );

  // flag error responses
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ev_axi_error <= 1'b0;
    end else begin
      ev_axi_error <= take_beat && (r_resp != 2'b00);
    end
  end

  // An error event falls while its beat is still in the fill register, so
  // idle needs no term for it.
  assign idle = !active && !plan_out_valid && !plan1_valid && !plan2_valid && !plan3_valid && !plan4_valid &&
                !ar_valid && (burst_count == '0) && !current_valid && !fill_valid && fill_in_ready;

endmodule
