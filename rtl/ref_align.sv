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
  input  logic [1:0][1:0]  fill_bank,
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
  localparam int         CTX_DEPTH   = 2;
  localparam int         JOB_DEPTH   = 1;

  // word sources of the funnel registers
  localparam logic [2:0] SRC_HOLD      = 3'd0;
  localparam logic [2:0] SRC_BANK      = 3'd1;
  localparam logic [2:0] SRC_ALONG     = 3'd2;
  localparam logic [2:0] SRC_DOWN      = 3'd3;
  localparam logic [2:0] SRC_DOWN2     = 3'd4;
  localparam logic [2:0] SRC_UP2       = 3'd5;
  localparam logic [2:0] SRC_UP2_ALONG = 3'd6;

  // roles are row 0 low, row 0 high, row 1 low, row 1 high, row 2 low, row 2 high
  localparam int ALONG_FROM     [6] = '{1, 1, 3, 3, 5, 5};
  localparam int DOWN_FROM      [6] = '{2, 3, 4, 5, 4, 5};
  localparam int DOWN2_FROM     [6] = '{4, 5, 4, 5, 4, 5};
  localparam int UP2_FROM       [6] = '{0, 1, 2, 3, 0, 1};
  localparam int UP2_ALONG_FROM [6] = '{1, 1, 3, 3, 1, 1};

  localparam int QUEUE_WIDTH = 7 + 2 + 80;

  typedef logic [7:0][9:0] word_t;

  // geometry of one plane of a job, with offsets that turn a beat position
  // into a ring slot and a column from the first fetched word by one add
  typedef struct packed {
    logic [5:0] origin_x;
    logic [6:0] column_offset;
    logic [6:0] slot_offset;
    logic [3:0] edge_word;
    logic [2:0] edge_pos;
    logic [2:0] tx_w_log;
    logic [6:0] limit_w;
  } plane_ctx_t;

  // reference columns and room of a job, worked out as it is queued
  typedef struct packed {
    logic [12:0] luma_ref_x;
    logic [11:0] chroma_ref_x;
    logic [13:0] luma_room;
    logic [13:0] chroma_room;
  } job_reach_t;

  // what the walk of one job needs besides its beat positions
  typedef struct packed {
    logic          reject;
    logic          half_x;
    logic          half_y;
    logic [6:0]    end_slot;
    logic [6:0]    chroma_base;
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

  // one beat with its rows, words, banks and addresses worked out
  typedef struct packed {
    logic            zero;
    logic            last;
    logic            quad;
    logic            first;
    logic            half_x;
    logic            half_y;
    logic [2:0]      phase;
    logic [5:0]      need;
    logic [2:0][5:0] row_slot;
    logic [6:0]      top_slot;
    logic [3:0]      word_low;
    logic [3:0]      word_high;
    logic [5:0][1:0] bank;
    logic [5:0][3:0] bank_select;
    logic [5:0][7:0] addr;
    logic [5:0]      edge_word;
    logic [2:0]      edge_pos;
    logic [6:0]      release_slot;
    logic            release_en;
  } issue_t;

  // word choice, phase and rejection of one read for funnel stage 1
  typedef struct packed {
    logic [5:0][2:0] source;
    logic [5:0][1:0] bank;
    logic [2:0]      phase;
    logic            zero;
  } pick_t;

  // taps and average of one beat for funnel stage 2
  typedef struct packed {
    logic            main;
    logic            last;
    logic            quad;
    logic            half_x;
    logic            half_y;
  } blend_t;

  // walker and job contexts
  logic                      queue_valid;
  logic [$bits(job_t)+$bits(job_reach_t)+7:0] queue_data;
  job_reach_t                reach_in;
  job_reach_t                reach;
  job_t                      queue_job;
  logic                      queue_reject;
  logic [6:0]                queue_slot;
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

  // context of the queued job
  logic [12:0]               offer_x;
  logic [11:0]               offer_chroma_x;
  logic [12:0]               luma_last_x;
  logic [6:0]                luma_w;
  logic [6:0]                luma_h;
  logic [6:0]                luma_y;
  logic [6:0]                chroma_x;
  logic [6:0]                chroma_y;
  logic [12:0]               chroma_width;
  logic [11:0]               chroma_last_x;
  logic [6:0]                chroma_w;
  logic [6:0]                chroma_h;
  logic [6:0]                chroma_base;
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
  logic [6:0]                row_slot_in;
  logic [6:0]                column;
  logic [6:0]                tx_w_mask;
  logic [6:0]                tx_right;
  logic                      beat_half_x;
  logic                      beat_half_y;

  // stage B: reuse, bank reads and issue
  logic [2:0][6:0]           row_slot;
  logic [5:0][3:0]           bank_word;
  issue_t                    ready_in;
  issue_t                    ready_beat;
  logic                      ready_valid;
  logic                      ready_load;
  logic [5:0][5:0]           want_slot;
  logic [5:0][3:0]           want_word;
  logic [5:0]                need;
  logic [5:0][2:0]           source;
  logic [5:0][2:0]           use_source;
  logic [5:0]                read;
  logic                      conflict;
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
  logic [3:0]                bank_edge;
  logic [3:0]                read_request;
  logic [3:0][7:0]           request_addr;
  logic [3:0]                request_edge;
  logic [2:0]                request_edge_pos;
  logic [3:0]                edge_q;
  logic [2:0]                edge_pos_q;
  logic [3:0]                bank_ce;
  logic [3:0]                bank_we;
  logic [3:0][7:0]           bank_addr;
  logic [3:0][127:0]         bank_wdata;
  logic [3:0][127:0]         bank_rdata;
  logic [3:0]                queue_in_valid;
  logic [3:0]                queue_in_ready;
  logic [3:0][QUEUE_WIDTH-1:0] queue_in_data;
  logic [3:0]                queue_out_valid;
  logic [3:0][QUEUE_WIDTH-1:0] queue_out_data;
  logic [3:0][6:0]           queue_tag;
  logic [3:0][1:0]           queue_offset;
  logic [3:0][79:0]          queue_word;
  logic [3:0][6:0]           bank_lag;
  logic [3:0][6:0]           bank_lag_q;
  logic [1:0][6:0]           pair_lag;
  logic [6:0]                most_lag;
  logic [6:0]                pushed;
  logic [6:0]                pushed_q;
  logic [6:0]                pushed_qq;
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
  logic [2:0][15:0][9:0]     shift_next;
  logic [2:0][8:0][9:0]      shifted;
  logic [7:0][9:0]           lane;
  logic [$clog2(OUT_DEPTH+1)-1:0] out_count;

  // The walker takes a job only when its previous walk is over, so a queue
  // in front of it lets the fetch take and fill the next job meanwhile.
  stream_fifo #(
    .WIDTH ($bits(job_reach_t) + $bits(job_t) + 8),
    .DEPTH (JOB_DEPTH)
  ) u_job_fifo (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (align_job_valid),
    .in_ready  (align_job_ready),
    .in_data   ({reach_in, align_job, align_reject, align_slot}),
    .out_valid (queue_valid),
    .out_ready (take_job),
    .out_data  (queue_data),
    .count     ()
  );

  assign reach        = queue_data[$bits(job_t)+$bits(job_reach_t)+7:$bits(job_t)+8];
  assign queue_job    = queue_data[$bits(job_t)+7:8];
  assign queue_reject = queue_data[7];
  assign queue_slot   = queue_data[6:0];

  // find the reference columns and the room in the coded plane of an offered job
  always_comb begin
    offer_x               = {align_job.blk.mi_col[10:0], 2'b00};
    offer_chroma_x        = (align_job.blk.w_log == 3'd0) ? {align_job.blk.mi_col[10:0], 1'b0} - 12'd2
                                                          : {align_job.blk.mi_col[10:0], 1'b0};
    reach_in.luma_ref_x   = offer_x + align_job.blk.bv_col[12:0];
    reach_in.chroma_ref_x = offer_chroma_x + align_job.blk.bv_col[12:1];
    reach_in.luma_room    = align_job.coded_w - {1'b0, offer_x};
    reach_in.chroma_room  = {1'b0, align_job.coded_w[13:1]} - {2'b00, offer_chroma_x};
  end

  // Every job gives at least one beat, since its first transform block
  // starts at the block origin, so a context leaves with the job's last beat.
  assign take_job = queue_valid && walk_ready && ctx_in_ready;

  tx_walk u_walk (
    .clk        (clk),
    .rst_n      (rst_n),
    .job_valid  (queue_valid && ctx_in_ready),
    .job_ready  (walk_ready),
    .job        (queue_job),
    .beat_valid (beat_valid),
    .beat_ready (beat_ready),
    .beat       (beat)
  );

  // find the plane origins, vector phases and clamp columns of the queued job
  always_comb begin
    luma_w        = 7'd4 << queue_job.blk.w_log;
    luma_h        = 7'd4 << queue_job.blk.h_log;
    luma_y        = {queue_job.blk.mi_row[4:0], 2'b00};
    luma_last_x   = queue_job.frame_w[12:0] - 13'd1;
    chroma_w      = (queue_job.blk.w_log == 3'd0) ? 7'd4 : (7'd2 << queue_job.blk.w_log);
    chroma_h      = (queue_job.blk.h_log == 3'd0) ? 7'd4 : (7'd2 << queue_job.blk.h_log);
    chroma_x      = (queue_job.blk.w_log == 3'd0) ? {queue_job.blk.mi_col[5:0], 1'b0} - 7'd2 : {queue_job.blk.mi_col[5:0], 1'b0};
    chroma_y      = (queue_job.blk.h_log == 3'd0) ? {queue_job.blk.mi_row[5:0], 1'b0} - 7'd2 : {queue_job.blk.mi_row[5:0], 1'b0};
    chroma_width  = queue_job.frame_w[13:1] + {12'd0, queue_job.frame_w[0]};
    chroma_last_x = 12'(chroma_width - 13'd1);
    chroma_base   = queue_slot + luma_h;

    luma_edge_gap   = {1'b0, luma_last_x[12:3]} - {1'b0, reach.luma_ref_x[12:3]};
    chroma_edge_gap = {1'b0, chroma_last_x[11:3]} - {1'b0, reach.chroma_ref_x[11:3]};
  end

  // Samples right of the last frame column are copies of it. Only the word
  // that holds that column is patched, since valid vectors never reach a
  // further word.
  always_comb begin
    ctx_in.reject               = queue_reject;
    ctx_in.half_x               = queue_job.blk.bv_col[0];
    ctx_in.half_y               = queue_job.blk.bv_row[0];
    ctx_in.end_slot             = chroma_base + (queue_job.blk.has_chroma ? chroma_h + {6'd0, queue_job.blk.bv_row[0]} : 7'd0);
    ctx_in.chroma_base          = chroma_base;
    ctx_in.luma.origin_x        = {queue_job.blk.mi_col[3:0], 2'b00};
    ctx_in.luma.column_offset   = {4'd0, reach.luma_ref_x[2:0]} - {queue_job.blk.mi_col[4:0], 2'b00};
    ctx_in.luma.slot_offset     = queue_slot - luma_y;
    ctx_in.luma.edge_word       = (luma_edge_gap > 11'd15) ? 4'd15 : luma_edge_gap[3:0];
    ctx_in.luma.edge_pos        = luma_last_x[2:0];
    ctx_in.luma.tx_w_log        = queue_job.blk.txw_log;
    ctx_in.luma.limit_w         = (reach.luma_room < {7'd0, luma_w}) ? reach.luma_room[6:0] : luma_w;
    ctx_in.chroma.origin_x      = chroma_x[5:0];
    ctx_in.chroma.column_offset = {4'd0, reach.chroma_ref_x[2:0]} - chroma_x;
    ctx_in.chroma.slot_offset   = chroma_base - chroma_y;
    ctx_in.chroma.edge_word     = (chroma_edge_gap > 10'd15) ? 4'd15 : chroma_edge_gap[3:0];
    ctx_in.chroma.edge_pos      = chroma_last_x[2:0];
    ctx_in.chroma.tx_w_log      = queue_job.blk.ctxw_log;
    ctx_in.chroma.limit_w       = (reach.chroma_room < {7'd0, chroma_w}) ? reach.chroma_room[6:0] : chroma_w;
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
    row_slot_in = beat.y[6:0] + plane_ctx.slot_offset;
    column      = beat.x[6:0] + plane_ctx.column_offset;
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
    placed_in.slot         = row_slot_in;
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
      placed_in.release_slot = ctx.chroma_base;
    end else begin
      placed_in.release_slot = row_slot_in;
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
    .out_ready (ready_load),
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

  assign first_use = ready_beat.first && !pre_done;

  // name the rows, words, banks and addresses of each role (rows 0 to 2, low and high word)
  always_comb begin
    row_slot[0] = placed.slot;
    row_slot[1] = placed.slot + 7'd1;
    row_slot[2] = placed.slot + 7'd2;
    ready_in.zero         = placed.zero;
    ready_in.last         = placed.last;
    ready_in.quad         = placed.quad;
    ready_in.first        = placed.first;
    ready_in.half_x       = placed.half_x;
    ready_in.half_y       = placed.half_y;
    ready_in.phase        = placed.phase;
    ready_in.need[0]      = !placed.zero;
    ready_in.need[1]      = !placed.zero && placed.need_high;
    ready_in.need[2]      = !placed.zero && placed.two_rows;
    ready_in.need[3]      = !placed.zero && placed.two_rows && placed.need_high;
    ready_in.need[4]      = !placed.zero && placed.three_rows;
    ready_in.need[5]      = !placed.zero && placed.three_rows && placed.need_high;
    ready_in.top_slot     = placed.three_rows ? row_slot[2] : (placed.two_rows ? row_slot[1] : row_slot[0]);
    ready_in.word_low     = placed.word;
    ready_in.word_high    = placed.word + 4'd1;
    ready_in.edge_word    = {placed.edge_high, placed.edge_low, placed.edge_high, placed.edge_low,
                             placed.edge_high, placed.edge_low};
    ready_in.edge_pos     = placed.edge_pos;
    ready_in.release_slot = placed.release_slot;
    ready_in.release_en   = placed.release_en;
    for (int k = 0; k < 3; k++) begin
      ready_in.row_slot[k] = row_slot[k][5:0];
    end
    for (int r = 0; r < 6; r++) begin
      bank_word[r]            = placed.word + 4'(r % 2) + (placed.v_plane ? V_OFFSET : 4'd0);
      ready_in.bank[r]        = bank_word[r][1:0] + {row_slot[r / 2][0], 1'b0};
      ready_in.bank_select[r] = 4'b0001 << ready_in.bank[r];
      ready_in.addr[r]        = {row_slot[r / 2][5:0], bank_word[r][3:2]};
    end
  end

  // The issue register holds the beat whose reads are being decided, so
  // that decision starts from registers.
  assign ready_load = !ready_valid || issue_main;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_valid <= 1'b0;
    end else if (ready_load) begin
      ready_valid <= placed_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (ready_load) begin
      ready_beat <= ready_in;
    end
  end

  always_comb begin
    for (int r = 0; r < 6; r++) begin
      need[r]      = ready_beat.need[r];
      want_slot[r] = ready_beat.row_slot[r / 2];
      want_word[r] = (r % 2 == 1) ? ready_beat.word_high : ready_beat.word_low;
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
  assign filled_ok  = ready_beat.zero || ((filled - 7'd1 - ready_beat.top_slot) < 7'd64);
  assign credit_ok  = (pending < 3'(OUT_DEPTH));
  assign issue_main = ready_valid && filled_ok && !conflict && credit_ok;
  assign issue_pre  = ready_valid && filled_ok && conflict;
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
      pending       <= '0;
      release_point <= '0;
      tail          <= '0;
    end else begin
      pending <= pending + {2'b00, issue_main} - {2'b00, cpp_valid && cpp_ready};
      if (issue_main && !ready_beat.zero && ready_beat.release_en) begin
        release_point <= ready_beat.release_slot;
      end
      tail <= (release_gap > filled_gap) ? filled : release_point;
    end
  end

  assign ring_tail = tail;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ev_fill_stall <= 1'b0;
    end else begin
      ev_fill_stall <= ready_valid && !filled_ok && credit_ok;
    end
  end

  // send reads to the banks
  always_comb begin
    for (int b = 0; b < 4; b++) begin
      bank_read[b] = 1'b0;
      bank_edge[b] = 1'b0;
      read_addr[b] = '0;
      for (int r = 0; r < 6; r++) begin
        if (issue && read[r] && ready_beat.bank_select[r][b]) begin
          bank_read[b] = 1'b1;
          bank_edge[b] = bank_edge[b] | ready_beat.edge_word[r];
          read_addr[b] = read_addr[b] | ready_beat.addr[r];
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
    request_addr     <= read_addr;
    request_edge     <= bank_edge;
    request_edge_pos <= ready_beat.edge_pos;
  end

  // queue fill words by bank
  always_comb begin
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
  // names the oldest row that still waits in that bank. The lags are
  // registered with their own copy of the pushed count, so the filled
  // pointer is three cycles late, which only delays a read.
  assign pair_lag[0] = (bank_lag_q[0] > bank_lag_q[1]) ? bank_lag_q[0] : bank_lag_q[1];
  assign pair_lag[1] = (bank_lag_q[2] > bank_lag_q[3]) ? bank_lag_q[2] : bank_lag_q[3];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pushed     <= '0;
      pushed_q   <= '0;
      pushed_qq  <= '0;
      bank_lag_q <= '0;
      most_lag   <= '0;
      filled     <= '0;
    end else begin
      if (fill_take && fill_row_last) begin
        pushed <= fill_slot + 7'd1;
      end
      pushed_q   <= pushed;
      pushed_qq  <= pushed_q;
      bank_lag_q <= bank_lag;
      most_lag   <= (pair_lag[0] > pair_lag[1]) ? pair_lag[0] : pair_lag[1];
      filled     <= pushed_qq - most_lag;
    end
  end

  // carry the control of each read down the funnel
  always_comb begin
    pick0.source    = use_source;
    pick0.bank      = ready_beat.bank;
    pick0.phase     = ready_beat.phase;
    pick0.zero      = ready_beat.zero;
    blend0.main     = issue_main;
    blend0.last     = ready_beat.last;
    blend0.quad     = ready_beat.quad;
    blend0.half_x   = ready_beat.half_x;
    blend0.half_y   = ready_beat.half_y;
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
    pickq      <= pick0;
    pick1      <= pickq;
    pick2      <= pick1;
    blendq     <= blend0;
    blend1     <= blendq;
    blend2     <= blend1;
    blend3     <= blend2;
    read_q     <= read_request;
    edge_q     <= request_edge;
    edge_pos_q <= request_edge_pos;
  end

  // register the read data, copying the edge sample rightward in the word
  // that holds the last frame column
  always_ff @(posedge clk) begin
    for (int b = 0; b < 4; b++) begin
      if (read_q[b]) begin
        for (int s = 0; s < 8; s++) begin
          if (edge_q[b] && (3'(s) > edge_pos_q)) begin
            bank_word_q[b][s] <= bank_rdata[b][16 * edge_pos_q +: 10];
          end else begin
            bank_word_q[b][s] <= bank_rdata[b][16 * s +: 10];
          end
        end
      end
    end
  end

  // funnel stage 1: pick each role's word
  always_comb begin
    for (int r = 0; r < 6; r++) begin
      case (pick2.source[r])
        SRC_BANK:      role_next[r] = bank_word_q[pick2.bank[r]];
        SRC_ALONG:     role_next[r] = role_word[ALONG_FROM[r]];
        SRC_DOWN:      role_next[r] = role_word[DOWN_FROM[r]];
        SRC_DOWN2:     role_next[r] = role_word[DOWN2_FROM[r]];
        SRC_UP2:       role_next[r] = role_word[UP2_FROM[r]];
        SRC_UP2_ALONG: role_next[r] = role_word[UP2_ALONG_FROM[r]];
        default:       role_next[r] = role_word[r];
      endcase
    end
  end

  // shift each row's two words to the vector's phase
  always_comb begin
    for (int k = 0; k < 3; k++) begin
      window[k]     = {role_next[2 * k + 1], role_next[2 * k]};
      shift1[k]     = pick2.phase[0] ? (window[k] >> 10) : window[k];
      shift2[k]     = pick2.phase[1] ? (shift1[k] >> 20) : shift1[k];
      shift_next[k] = pick2.phase[2] ? (shift2[k] >> 40) : shift2[k];
    end
  end

  // A rejected beat clears the shifted rows only, so that the rounding sum
  // gives zero without a mux at the output. The held words are not reused
  // after it, because the next job starts with no words held.
  always_ff @(posedge clk) begin
    if (c2_valid) begin
      role_word <= role_next;
      for (int k = 0; k < 3; k++) begin
        shifted[k] <= pick2.zero ? '0 : shift_next[k][8:0];
      end
    end
  end

  // funnel stage 2: pick the taps and average for chroma
  always_comb begin
    for (int i = 0; i < 8; i++) begin
      logic [9:0]  top_left;
      logic [9:0]  top_right;
      logic [9:0]  bottom_left;
      logic [9:0]  bottom_right;
      logic [9:0]  second_tap;
      logic [9:0]  third_tap;
      logic [9:0]  fourth_tap;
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
      // stand in the left or upper sample for an unused tap, so that one
      // four-input sum with rounding serves every phase
      second_tap = blend3.half_x ? top_right : top_left;
      third_tap  = blend3.half_y ? bottom_left : top_left;
      fourth_tap = blend3.half_y ? (blend3.half_x ? bottom_right : bottom_left) : second_tap;
      total      = {2'b00, top_left} + {2'b00, second_tap} + {2'b00, third_tap} + {2'b00, fourth_tap} + 12'd2;
      lane[i]    = 10'(total >> 2);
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

  // Stay awake until the ring pointers have caught up. A stall event falls
  // while its beat still waits, so idle needs no term for it.
  assign idle = !queue_valid && (ctx_count == '0) && !placed_valid && !ready_valid &&
                !cq_valid && !c1_valid && !c2_valid && !c3_valid && (out_count == '0) &&
                (queue_out_valid == 4'd0) && (pushed_q == pushed) && (pushed_qq == pushed) &&
                (filled == pushed) && (tail == release_point);

endmodule
