// Reference alignment

module ref_align
  import pibc_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  output logic             idle,

  input  logic             align_job_valid,
  output logic             align_job_ready,
  input  job_t             align_job,
  input  logic             align_reject,
  input  logic [6:0]       align_slot,

  input  logic             fill_valid,
  output logic             fill_ready,
  input  logic [6:0]       fill_slot,
  input  logic [1:0]       fill_mask,
  input  logic [1:0][3:0]  fill_index,
  input  logic [1:0][79:0] fill_data,
  input  logic             fill_row_last,

  output logic [6:0]       ring_tail,

  output logic             cpp_valid,
  input  logic             cpp_ready,
  output pred_t            cpp,

  output logic             ev_fill_stall
);

  // V words sit six words after U words in a chroma row slot
  localparam logic [3:0] V_OFFSET    = 4'd6;
  localparam int         QUEUE_DEPTH = 3;
  localparam int         OUT_DEPTH   = 6;
  localparam int         CTX_DEPTH   = 3;

  // word sources of the funnel registers
  localparam logic [2:0] SRC_HOLD  = 3'd0;
  localparam logic [2:0] SRC_BANK  = 3'd1;
  localparam logic [2:0] SRC_ALONG = 3'd2;
  localparam logic [2:0] SRC_DOWN  = 3'd3;
  localparam logic [2:0] SRC_DOWN2 = 3'd4;
  localparam logic [2:0] SRC_UP2   = 3'd5;
  localparam logic [2:0] SRC_UP2_ALONG = 3'd6;

  // roles are row 0 low, row 0 high, row 1 low, row 1 high, row 2 low, row 2 high
  localparam int ALONG_FROM [6] = '{1, 1, 3, 3, 5, 5};
  localparam int DOWN_FROM  [6] = '{2, 3, 4, 5, 4, 5};
  localparam int DOWN2_FROM [6] = '{4, 5, 4, 5, 4, 5};
  localparam int UP2_FROM   [6] = '{0, 1, 2, 3, 0, 1};
  localparam int UP2_ALONG_FROM [6] = '{1, 1, 3, 3, 1, 1};

  localparam int QUEUE_WIDTH = 7 + 2 + 80;

  typedef logic [7:0][9:0] word_t;

  // geometry of one plane of a job
  typedef struct packed {
    logic [5:0] origin_x;
    logic [5:0] origin_y;
    logic [6:0] base;
    logic [2:0] phase;
    logic [3:0] edge_word;
    logic [2:0] edge_pos;
    logic [2:0] tx_w_log;
    logic [6:0] limit_w;
  } plane_ctx_t;

  // what the walk of one job needs besides its beat positions
  typedef struct packed {
    logic          reject;
    logic          half_x;
    logic          half_y;
    logic [6:0]    end_slot;
    plane_ctx_t    luma;
    plane_ctx_t    chroma;
  } job_ctx_t;

  // one beat placed in the ring
  typedef struct packed {
    logic       zero;
    logic       last;
    logic       quad;
    logic       first;
    logic       v_plane;
    logic       half_x;
    logic       half_y;
    logic [6:0] slot;
    logic [3:0] word;
    logic [2:0] phase;
    logic       need_high;
    logic       two_rows;
    logic       three_rows;
    logic       edge_low;
    logic       edge_high;
    logic [2:0] edge_pos;
    logic [6:0] release_slot;
    logic       release_en;
  } beat_job_t;

  // word choice of one read for funnel stage 1
  typedef struct packed {
    logic [5:0][2:0] source;
    logic [5:0][1:0] bank;
    logic [5:0]      edge_word;
    logic [2:0]      edge_pos;
  } pick_t;

  // shift and average of one beat for funnel stage 2
  typedef struct packed {
    logic            main;
    logic            zero;
    logic            last;
    logic            quad;
    logic            half_x;
    logic            half_y;
    logic [2:0]      phase;
  } blend_t;

  // walker and job contexts
  logic                      walk_ready;
  logic                      take_job;
  logic                      ctx_in_ready;
  logic                      ctx_valid;
  logic [$clog2(CTX_DEPTH+1)-1:0] ctx_count;
  job_ctx_t                  ctx_in;
  job_ctx_t                  ctx;
  plane_ctx_t                plane_ctx;
  logic                      beat_valid;
  logic                      beat_ready;
  beat_pos_t                 beat;
  logic                      job_start;
  logic [1:0]                last_plane;

  // context of an offered job
  logic [12:0]               luma_x;
  logic [12:0]               luma_ref_x;
  logic [12:0]               luma_last_x;
  logic [13:0]               luma_room;
  logic [6:0]                luma_w;
  logic [6:0]                luma_h;
  logic [11:0]               chroma_x;
  logic [5:0]                chroma_y;
  logic [11:0]               chroma_ref_x;
  logic [12:0]               chroma_width;
  logic [11:0]               chroma_last_x;
  logic [13:0]               chroma_room;
  logic [6:0]                chroma_w;
  logic [6:0]                chroma_h;
  logic [10:0]               luma_edge_gap;
  logic [9:0]                chroma_edge_gap;

  // stage A: one beat with its rows, words and release point
  logic                      placed_valid;
  logic                      placed_ready;
  logic                      first_use;
  logic                      pre_done;
  beat_job_t                 placed_in;
  beat_job_t                 placed;

  logic                      plane_c;
  logic [5:0]                rel_x;
  logic [5:0]                rel_y;
  logic [6:0]                column;
  logic [6:0]                tx_w_mask;
  logic [6:0]                tx_right;
  logic                      beat_half_x;
  logic                      beat_half_y;

  // stage B: reuse, bank reads and issue
  logic [2:0][6:0]           row_slot;
  logic [5:0][5:0]           want_slot;
  logic [5:0][3:0]           want_word;
  logic [5:0][3:0]           bank_word;
  logic [5:0]                need;
  logic [5:0][2:0]           source;
  logic [5:0][2:0]           use_source;
  logic [5:0]                read;
  logic [5:0][1:0]           role_bank;
  logic [5:0][7:0]           role_addr;
  logic                      conflict;
  logic [6:0]                top_slot;
  logic                      filled_ok;
  logic                      credit_ok;
  logic                      issue_main;
  logic                      issue_pre;
  logic                      issue;
  logic [5:0]                tag_valid;
  logic [5:0][5:0]           tag_slot;
  logic [5:0][3:0]           tag_word;
  logic [2:0]                pending;
  logic [6:0]                tail;
  logic [6:0]                release_point;
  logic [6:0]                release_gap;
  logic [6:0]                filled_gap;

  // banks and write queues
  logic [3:0]                bank_read;
  logic [3:0][7:0]           read_addr;
  logic [3:0]                read_request;
  logic [3:0][7:0]           request_addr;
  logic [3:0]                bank_ce;
  logic [3:0]                bank_we;
  logic [3:0][7:0]           bank_addr;
  logic [3:0][127:0]         bank_wdata;
  logic [3:0][127:0]         bank_rdata;
  logic [1:0][1:0]           fill_bank;
  logic [3:0]                queue_in_valid;
  logic [3:0]                queue_in_ready;
  logic [3:0][QUEUE_WIDTH-1:0] queue_in_data;
  logic [3:0]                queue_out_valid;
  logic [3:0][QUEUE_WIDTH-1:0] queue_out_data;
  logic [3:0][6:0]           queue_tag;
  logic [3:0][1:0]           queue_offset;
  logic [3:0][79:0]          queue_word;
  logic [3:0][6:0]           bank_lag;
  logic [6:0]                most_lag;
  logic [6:0]                pushed;
  logic [6:0]                filled;
  logic                      fill_take;

  // funnel pipeline
  logic                      cq_valid;
  logic                      c1_valid;
  logic                      c2_valid;
  logic                      c3_valid;
  pick_t                     pick0;
  pick_t                     pickq;
  pick_t                     pick1;
  pick_t                     pick2;
  blend_t                    blend0;
  blend_t                    blendq;
  blend_t                    blend1;
  blend_t                    blend2;
  blend_t                    blend3;
  logic [3:0]                read_q;
  word_t [3:0]               bank_word_q;
  word_t [5:0]               role_word;
  word_t [5:0]               role_next;
  logic [2:0][15:0][9:0]     window;
  logic [2:0][15:0][9:0]     shift1;
  logic [2:0][15:0][9:0]     shift2;
  logic [2:0][15:0][9:0]     shifted;
  logic [7:0][9:0]           lane;
  logic [$clog2(OUT_DEPTH+1)-1:0] out_count;

  // Every job gives at least one beat, since its first transform block
  // starts at the block origin, so a context leaves with the job's last beat.
  assign align_job_ready = walk_ready && ctx_in_ready;
  assign take_job        = align_job_valid && align_job_ready;

  tx_walk u_walk (
    .clk        (clk),
    .rst_n      (rst_n),
    .job_valid  (align_job_valid && ctx_in_ready),
    .job_ready  (walk_ready),
    .job        (align_job),
    .beat_valid (beat_valid),
    .beat_ready (beat_ready),
    .beat       (beat)
  );

  // find the plane origins, vector phases and clamp columns of an offered job
  always_comb begin
    luma_w      = 7'd4 << align_job.blk.w_log;
    luma_h      = 7'd4 << align_job.blk.h_log;
    luma_x      = {align_job.blk.mi_col[10:0], 2'b00};
    luma_ref_x  = luma_x + align_job.blk.bv_col[12:0];
    luma_last_x = align_job.frame_w[12:0] - 13'd1;
    luma_room   = align_job.coded_w - {1'b0, luma_x};

    chroma_w      = (align_job.blk.w_log == 3'd0) ? 7'd4 : (7'd2 << align_job.blk.w_log);
    chroma_h      = (align_job.blk.h_log == 3'd0) ? 7'd4 : (7'd2 << align_job.blk.h_log);
    chroma_x      = (align_job.blk.w_log == 3'd0) ? {align_job.blk.mi_col[10:0], 1'b0} - 12'd2 : {align_job.blk.mi_col[10:0], 1'b0};
    chroma_y      = (align_job.blk.h_log == 3'd0) ? {align_job.blk.mi_row[4:0], 1'b0} - 6'd2 : {align_job.blk.mi_row[4:0], 1'b0};
    chroma_ref_x  = chroma_x + align_job.blk.bv_col[12:1];
    chroma_width  = align_job.frame_w[13:1] + {12'd0, align_job.frame_w[0]};
    chroma_last_x = 12'(chroma_width - 13'd1);
    chroma_room   = {1'b0, align_job.coded_w[13:1]} - {2'b00, chroma_x};

    luma_edge_gap   = {1'b0, luma_last_x[12:3]} - {1'b0, luma_ref_x[12:3]};
    chroma_edge_gap = {1'b0, chroma_last_x[11:3]} - {1'b0, chroma_ref_x[11:3]};
  end

  // Samples right of the last frame column are copies of it. Only the word
  // that holds that column is patched, since valid vectors never reach a
  // further word.
  always_comb begin
    ctx_in.reject           = align_reject;
    ctx_in.half_x           = align_job.blk.bv_col[0];
    ctx_in.half_y           = align_job.blk.bv_row[0];
    ctx_in.end_slot         = align_slot + luma_h + (align_job.blk.has_chroma ? chroma_h + {6'd0, align_job.blk.bv_row[0]} : 7'd0);
    ctx_in.luma.origin_x    = luma_x[5:0];
    ctx_in.luma.origin_y    = {align_job.blk.mi_row[3:0], 2'b00};
    ctx_in.luma.base        = align_slot;
    ctx_in.luma.phase       = luma_ref_x[2:0];
    ctx_in.luma.edge_word   = (luma_edge_gap > 11'd15) ? 4'd15 : luma_edge_gap[3:0];
    ctx_in.luma.edge_pos    = luma_last_x[2:0];
    ctx_in.luma.tx_w_log    = align_job.blk.txw_log;
    ctx_in.luma.limit_w     = (luma_room < {7'd0, luma_w}) ? luma_room[6:0] : luma_w;
    ctx_in.chroma.origin_x  = chroma_x[5:0];
    ctx_in.chroma.origin_y  = chroma_y;
    ctx_in.chroma.base      = align_slot + luma_h;
    ctx_in.chroma.phase     = chroma_ref_x[2:0];
    ctx_in.chroma.edge_word = (chroma_edge_gap > 10'd15) ? 4'd15 : chroma_edge_gap[3:0];
    ctx_in.chroma.edge_pos  = chroma_last_x[2:0];
    ctx_in.chroma.tx_w_log  = align_job.blk.ctxw_log;
    ctx_in.chroma.limit_w   = (chroma_room < {7'd0, chroma_w}) ? chroma_room[6:0] : chroma_w;
  end

  stream_fifo #(
    .WIDTH ($bits(job_ctx_t)),
    .DEPTH (CTX_DEPTH)
  ) u_ctx_fifo (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (take_job),
    .in_ready  (ctx_in_ready),
    .in_data   (ctx_in),
    .out_valid (ctx_valid),
    .out_ready (beat_valid && beat_ready && beat.last),
    .out_data  (ctx),
    .count     (ctx_count)
  );

  // check that every beat has its job context
  always_ff @(posedge clk) begin
    if (rst_n && beat_valid) begin
      assert (ctx_valid);
    end
  end

  // place each beat in the ring
  always_comb begin
    plane_c     = (beat.plane != PLANE_Y);
    plane_ctx   = plane_c ? ctx.chroma : ctx.luma;
    beat_half_x = plane_c && ctx.half_x;
    beat_half_y = plane_c && ctx.half_y;
    rel_x       = beat.x[5:0] - plane_ctx.origin_x;
    rel_y       = beat.y[5:0] - plane_ctx.origin_y;
    column      = {1'b0, rel_x} + {4'd0, plane_ctx.phase};
    tx_w_mask   = 7'((8'd4 << plane_ctx.tx_w_log) - 8'd1);
    tx_right    = ({1'b0, rel_x} | tx_w_mask) + 7'd1;
  end

  // Rows above the current one are released only inside a transform block
  // that reaches the right limit. In raster and in transform_tree order every
  // later block of the plane then lies lower down. U keeps its rows for V.
  always_comb begin
    placed_in.zero         = ctx.reject;
    placed_in.last         = beat.last;
    placed_in.quad         = beat.quad;
    placed_in.first        = job_start || (beat.plane != last_plane);
    placed_in.v_plane      = (beat.plane == PLANE_V);
    placed_in.half_x       = beat_half_x;
    placed_in.half_y       = beat_half_y;
    placed_in.slot         = plane_ctx.base + {1'b0, rel_y};
    placed_in.word         = column[6:3];
    placed_in.phase        = column[2:0];
    placed_in.need_high    = beat.quad ? ({1'b0, column[2:0]} + {3'd0, beat_half_x} > 4'd4)
                                  : ((column[2:0] != 3'd0) || beat_half_x);
    placed_in.two_rows     = beat_half_y || beat.quad;
    placed_in.three_rows   = beat_half_y && beat.quad;
    placed_in.edge_low     = (column[6:3] == plane_ctx.edge_word);
    placed_in.edge_high    = (column[6:3] + 4'd1 == plane_ctx.edge_word);
    placed_in.edge_pos     = plane_ctx.edge_pos;
    placed_in.release_en   = beat.last || (beat.plane == PLANE_U) || (tx_right >= plane_ctx.limit_w);
    if (beat.last) begin
      placed_in.release_slot = ctx.end_slot;
    end else if (beat.plane == PLANE_U) begin
      placed_in.release_slot = ctx.chroma.base;
    end else begin
      placed_in.release_slot = plane_ctx.base + {1'b0, rel_y};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      job_start  <= 1'b1;
      last_plane <= PLANE_Y;
    end else if (beat_valid && beat_ready) begin
      job_start  <= beat.last;
      last_plane <= beat.plane;
    end
  end

  // The skid register keeps the issue decision out of the walker's ready.
  stream_reg #(
    .WIDTH ($bits(beat_job_t))
  ) u_beat_reg (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (beat_valid),
    .in_ready  (placed_ready),
    .in_data   (placed_in),
    .out_valid (placed_valid),
    .out_ready (issue_main),
    .out_data  (placed)
  );

  assign beat_ready = placed_ready;

  // a pre-read of row 0 leaves it held, so the beat is no longer first
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pre_done <= 1'b0;
    end else if (issue_main) begin
      pre_done <= 1'b0;
    end else if (issue_pre) begin
      pre_done <= 1'b1;
    end
  end

  assign first_use = placed.first && !pre_done;

  // name the words each role needs: rows 0 to 2, low and high word
  always_comb begin
    row_slot[0] = placed.slot;
    row_slot[1] = placed.slot + 7'd1;
    row_slot[2] = placed.slot + 7'd2;
    need[0] = !placed.zero;
    need[1] = !placed.zero && placed.need_high;
    need[2] = !placed.zero && placed.two_rows;
    need[3] = !placed.zero && placed.two_rows && placed.need_high;
    need[4] = !placed.zero && placed.three_rows;
    need[5] = !placed.zero && placed.three_rows && placed.need_high;
    for (int r = 0; r < 6; r++) begin
      want_slot[r] = row_slot[r / 2][5:0];
      want_word[r] = placed.word + 4'(r % 2);
      bank_word[r] = want_word[r] + (placed.v_plane ? V_OFFSET : 4'd0);
      role_bank[r] = bank_word[r][1:0] + {row_slot[r / 2][0], 1'b0};
      role_addr[r] = {want_slot[r], bank_word[r][3:2]};
    end
  end

  // reuse a word the funnel already holds, else read its bank
  function automatic logic holds(input int q, input int r);
    return tag_valid[q] && !first_use && (tag_slot[q] == want_slot[r]) && (tag_word[q] == want_word[r]);
  endfunction

  always_comb begin
    source[0] = holds(0, 0) ? SRC_HOLD : holds(1, 0) ? SRC_ALONG : holds(2, 0) ? SRC_DOWN :
                holds(4, 0) ? SRC_DOWN2 : SRC_BANK;
    source[1] = holds(1, 1) ? SRC_HOLD : holds(3, 1) ? SRC_DOWN : holds(5, 1) ? SRC_DOWN2 : SRC_BANK;
    source[2] = holds(2, 2) ? SRC_HOLD : holds(3, 2) ? SRC_ALONG : SRC_BANK;
    source[3] = holds(3, 3) ? SRC_HOLD : SRC_BANK;
    source[4] = holds(4, 4) ? SRC_HOLD : holds(0, 4) ? SRC_UP2 : holds(1, 4) ? SRC_UP2_ALONG : SRC_BANK;
    source[5] = holds(5, 5) ? SRC_HOLD : holds(1, 5) ? SRC_UP2 : SRC_BANK;
  end

  // Rows 0 and 2 share their banks, so a beat that must read both first
  // reads row 0 alone and then finds it held. Along a row of 4-wide chroma
  // transforms row 2 is usually still held as row 0 of the previous beat.
  assign conflict = ((need[0] && (source[0] == SRC_BANK)) || (need[1] && (source[1] == SRC_BANK))) &&
                    ((need[4] && (source[4] == SRC_BANK)) || (need[5] && (source[5] == SRC_BANK)));

  always_comb begin
    for (int r = 0; r < 6; r++) begin
      use_source[r] = (need[r] && !(conflict && (r >= 2))) ? source[r] : SRC_HOLD;
      read[r]       = (use_source[r] == SRC_BANK);
    end
  end

  // wait for the rows to be filled and for room at the output
  assign top_slot   = placed.three_rows ? row_slot[2] : (placed.two_rows ? row_slot[1] : row_slot[0]);
  assign filled_ok  = placed.zero || ((filled - 7'd1 - top_slot) < 7'd64);
  assign credit_ok  = (pending < 3'(OUT_DEPTH));
  assign issue_main = placed_valid && filled_ok && !conflict && credit_ok;
  assign issue_pre  = placed_valid && filled_ok && conflict;
  assign issue      = issue_main || issue_pre;

  // track the words the funnel registers will hold
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tag_valid <= '0;
    end else if (issue) begin
      for (int r = 0; r < 6; r++) begin
        case (use_source[r])
          SRC_BANK: begin
            tag_valid[r] <= 1'b1;
            tag_slot[r]  <= want_slot[r];
            tag_word[r]  <= want_word[r];
          end
          SRC_ALONG: begin
            tag_valid[r] <= tag_valid[ALONG_FROM[r]];
            tag_slot[r]  <= tag_slot[ALONG_FROM[r]];
            tag_word[r]  <= tag_word[ALONG_FROM[r]];
          end
          SRC_DOWN: begin
            tag_valid[r] <= tag_valid[DOWN_FROM[r]];
            tag_slot[r]  <= tag_slot[DOWN_FROM[r]];
            tag_word[r]  <= tag_word[DOWN_FROM[r]];
          end
          SRC_DOWN2: begin
            tag_valid[r] <= tag_valid[DOWN2_FROM[r]];
            tag_slot[r]  <= tag_slot[DOWN2_FROM[r]];
            tag_word[r]  <= tag_word[DOWN2_FROM[r]];
          end
          SRC_UP2: begin
            tag_valid[r] <= tag_valid[UP2_FROM[r]];
            tag_slot[r]  <= tag_slot[UP2_FROM[r]];
            tag_word[r]  <= tag_word[UP2_FROM[r]];
          end
          SRC_UP2_ALONG: begin
            tag_valid[r] <= tag_valid[UP2_ALONG_FROM[r]];
            tag_slot[r]  <= tag_slot[UP2_ALONG_FROM[r]];
            tag_word[r]  <= tag_word[UP2_ALONG_FROM[r]];
          end
          default: begin
            if (first_use) begin
              tag_valid[r] <= 1'b0;
            end
          end
        endcase
      end
    end
  end

  // Rows of transform blocks below the coded frame are fetched but never
  // read, so the tail follows the release point only as far as the filled
  // rows. Passing rows that the fetch has not written would lock it out.
  assign release_gap = release_point - tail;
  assign filled_gap  = filled - tail;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending <= '0;
      release_point <= '0;
      tail    <= '0;
    end else begin
      pending <= pending + {2'b00, issue_main} - {2'b00, cpp_valid && cpp_ready};
      if (issue_main && !placed.zero && placed.release_en) begin
        release_point <= placed.release_slot;
      end
      tail <= (release_gap > filled_gap) ? filled : release_point;
    end
  end

  assign ring_tail = tail;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ev_fill_stall <= 1'b0;
    end else begin
      ev_fill_stall <= placed_valid && !filled_ok && credit_ok;
    end
  end

  // send reads to the banks
  always_comb begin
    for (int b = 0; b < 4; b++) begin
      bank_read[b] = 1'b0;
      read_addr[b] = '0;
      for (int r = 0; r < 6; r++) begin
        if (issue && read[r] && (role_bank[r] == 2'(b))) begin
          bank_read[b] = 1'b1;
          read_addr[b] = read_addr[b] | role_addr[r];
        end
      end
    end
  end

  // Bank reads are registered before they reach the macros, so that the
  // issue decision and the bank steering get a cycle of their own.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_request <= '0;
    end else begin
      read_request <= bank_read;
    end
  end

  always_ff @(posedge clk) begin
    request_addr <= read_addr;
  end

  // queue fill words by bank
  always_comb begin
    for (int k = 0; k < 2; k++) begin
      fill_bank[k] = fill_index[k][1:0] + {fill_slot[0], 1'b0};
    end
    fill_ready = (!fill_mask[0] || queue_in_ready[fill_bank[0]]) &&
                 (!fill_mask[1] || queue_in_ready[fill_bank[1]]);
    fill_take  = fill_valid && fill_ready;
    for (int b = 0; b < 4; b++) begin
      queue_in_valid[b] = 1'b0;
      queue_in_data[b]  = {fill_slot, fill_index[1][3:2], fill_data[1]};
      if (fill_take && fill_mask[0] && (fill_bank[0] == 2'(b))) begin
        queue_in_valid[b] = 1'b1;
        queue_in_data[b]  = {fill_slot, fill_index[0][3:2], fill_data[0]};
      end else if (fill_take && fill_mask[1] && (fill_bank[1] == 2'(b))) begin
        queue_in_valid[b] = 1'b1;
      end
    end
  end

  // Reads take the port first, so a fill word waits only while its own
  // bank is being read.
  for (genvar b = 0; b < 4; b++) begin : gen_queue
    stream_fifo #(
      .WIDTH (QUEUE_WIDTH),
      .DEPTH (QUEUE_DEPTH)
    ) u_queue (
      .clk       (clk),
      .rst_n     (rst_n),
      .in_valid  (queue_in_valid[b]),
      .in_ready  (queue_in_ready[b]),
      .in_data   (queue_in_data[b]),
      .out_valid (queue_out_valid[b]),
      .out_ready (!read_request[b]),
      .out_data  (queue_out_data[b]),
      .count     ()
    );

    assign queue_tag[b]    = queue_out_data[b][88:82];
    assign queue_offset[b] = queue_out_data[b][81:80];
    assign queue_word[b]   = queue_out_data[b][79:0];
    assign bank_ce[b]      = read_request[b] || queue_out_valid[b];
    assign bank_we[b]      = !read_request[b];
    assign bank_addr[b]    = read_request[b] ? request_addr[b] : {queue_tag[b][5:0], queue_offset[b]};

    for (genvar s = 0; s < 8; s++) begin : gen_sample
      assign bank_wdata[b][16*s +: 16] = {6'd0, queue_word[b][10*s +: 10]};
    end

    assign bank_lag[b] = queue_out_valid[b] ? (pushed - queue_tag[b]) : 7'd0;
  end

  sram_256x128 u_ref_bank [3:0] (
    .clk   (clk),
    .ce    (bank_ce),
    .we    (bank_we),
    .addr  (bank_addr),
    .wdata (bank_wdata),
    .rdata (bank_rdata)
  );

  // A row is complete once every queue has written past it. A queue head
  // names the oldest row that still waits in that bank.
  always_comb begin
    most_lag = '0;
    for (int b = 0; b < 4; b++) begin
      if (bank_lag[b] > most_lag) begin
        most_lag = bank_lag[b];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pushed <= '0;
      filled <= '0;
    end else begin
      if (fill_take && fill_row_last) begin
        pushed <= fill_slot + 7'd1;
      end
      filled <= pushed - most_lag;
    end
  end

  // carry the control of each read down the funnel
  always_comb begin
    pick0.source    = use_source;
    pick0.bank      = role_bank;
    pick0.edge_word = {placed.edge_high, placed.edge_low, placed.edge_high, placed.edge_low, placed.edge_high, placed.edge_low};
    pick0.edge_pos  = placed.edge_pos;
    blend0.main     = issue_main;
    blend0.zero     = placed.zero;
    blend0.last     = placed.last;
    blend0.quad     = placed.quad;
    blend0.half_x   = placed.half_x;
    blend0.half_y   = placed.half_y;
    blend0.phase    = placed.phase;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cq_valid <= 1'b0;
      c1_valid <= 1'b0;
      c2_valid <= 1'b0;
      c3_valid <= 1'b0;
    end else begin
      cq_valid <= issue;
      c1_valid <= cq_valid;
      c2_valid <= c1_valid;
      c3_valid <= c2_valid;
    end
  end

  always_ff @(posedge clk) begin
    pickq  <= pick0;
    pick1  <= pickq;
    pick2  <= pick1;
    blendq <= blend0;
    blend1 <= blendq;
    blend2 <= blend1;
    blend3 <= blend2;
    read_q <= read_request;
  end

  // register the read data
  always_ff @(posedge clk) begin
    for (int b = 0; b < 4; b++) begin
      if (read_q[b]) begin
        for (int s = 0; s < 8; s++) begin
          bank_word_q[b][s] <= bank_rdata[b][16*s +: 10];
        end
      end
    end
  end

  // funnel stage 1: pick each role's word and copy the edge sample rightward
  always_comb begin
    for (int r = 0; r < 6; r++) begin
      case (pick2.source[r])
        SRC_BANK: begin
          role_next[r] = bank_word_q[pick2.bank[r]];
          if (pick2.edge_word[r]) begin
            for (int s = 0; s < 8; s++) begin
              if (3'(s) > pick2.edge_pos) begin
                role_next[r][s] = bank_word_q[pick2.bank[r]][pick2.edge_pos];
              end
            end
          end
        end
        SRC_ALONG: role_next[r] = role_word[ALONG_FROM[r]];
        SRC_DOWN:  role_next[r] = role_word[DOWN_FROM[r]];
        SRC_DOWN2: role_next[r] = role_word[DOWN2_FROM[r]];
        SRC_UP2:   role_next[r] = role_word[UP2_FROM[r]];
        SRC_UP2_ALONG: role_next[r] = role_word[UP2_ALONG_FROM[r]];
        default:   role_next[r] = role_word[r];
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (c2_valid) begin
      role_word <= role_next;
    end
  end

  // funnel stage 2: shift to the vector's phase and average for chroma
  always_comb begin
    for (int k = 0; k < 3; k++) begin
      window[k]  = {role_word[2 * k + 1], role_word[2 * k]};
      shift1[k]  = blend3.phase[0] ? (window[k] >> 10) : window[k];
      shift2[k]  = blend3.phase[1] ? (shift1[k] >> 20) : shift1[k];
      shifted[k] = blend3.phase[2] ? (shift2[k] >> 40) : shift2[k];
    end
    for (int i = 0; i < 8; i++) begin
      logic [9:0]  top_left;
      logic [9:0]  top_right;
      logic [9:0]  bottom_left;
      logic [9:0]  bottom_right;
      logic [10:0] upper;
      logic [10:0] lower;
      logic [11:0] total;
      if (blend3.quad && (i >= 4)) begin
        top_left     = shifted[1][i % 4];
        top_right    = shifted[1][i % 4 + 1];
        bottom_left  = shifted[2][i % 4];
        bottom_right = shifted[2][i % 4 + 1];
      end else begin
        top_left     = shifted[0][i];
        top_right    = shifted[0][i + 1];
        bottom_left  = shifted[1][i];
        bottom_right = shifted[1][i + 1];
      end
      upper   = blend3.half_x ? ({1'b0, top_left} + {1'b0, top_right}) : {top_left, 1'b0};
      lower   = blend3.half_x ? ({1'b0, bottom_left} + {1'b0, bottom_right}) : {bottom_left, 1'b0};
      total   = blend3.half_y ? ({1'b0, upper} + {1'b0, lower}) : {upper, 1'b0};
      total   = total + 12'd2;
      lane[i] = blend3.zero ? 10'd0 : total[11:2];
    end
  end

  stream_fifo #(
    .WIDTH ($bits(pred_t)),
    .DEPTH (OUT_DEPTH)
  ) u_out_fifo (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (c3_valid && blend3.main),
    .in_ready  (),
    .in_data   ({lane, blend3.last}),
    .out_valid (cpp_valid),
    .out_ready (cpp_ready),
    .out_data  (cpp),
    .count     (out_count)
  );

  // stay awake until the ring pointers have caught up and the event has fallen
  assign idle = (ctx_count == '0) && !placed_valid && !cq_valid && !c1_valid && !c2_valid && !c3_valid &&
                (out_count == '0) && (queue_out_valid == 4'd0) && (filled == pushed) &&
                (tail == release_point) && !ev_fill_stall;

endmodule
