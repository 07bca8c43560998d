// Reference alignment

module ref_align
  import pibc_pkg::*;
(
  input  logic             clk,
  input  logic             core_clk,
  input  logic             clock_on,
  input  logic             test_enable,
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

  // A beat reads two words of each of its rows. At eight lanes a beat of a
  // 4-wide transform covers two rows, and a third for a vertical half-sample.
  localparam int ROWS      = (LANES == 8) ? 3 : 2;
  localparam int ROLES     = 2 * ROWS;
  localparam int TAPS      = LANES + 1;
  localparam int TAP_BITS  = (LANES == 8) ? 3 : 2;

  // Role 2k holds the low word of row k and role 2k + 1 its high word. A
  // role keeps its own word first, then tries these moves in order.
  typedef int move_list_t [9];
  localparam int         MOVES     = (ROWS == 3) ? 9 : 4;
  localparam move_list_t MOVE_TO   = (ROWS == 3) ? move_list_t'{0, 0, 0, 1, 1, 2, 4, 4, 5}
                                                 : move_list_t'{0, 0, 1, 2, 0, 0, 0, 0, 0};
  localparam move_list_t MOVE_FROM = (ROWS == 3) ? move_list_t'{1, 2, 4, 3, 5, 3, 0, 1, 1}
                                                 : move_list_t'{1, 2, 3, 3, 0, 0, 0, 0, 0};

  localparam int QUEUE_WIDTH = 7 + 2 + 80;

  typedef logic [7:0][9:0] word_t;

  // geometry of one plane of a job, with offsets that turn a beat position
  // into a ring slot and a column from the first fetched word by one add
  typedef struct packed {
    logic [5:0] origin_x;
    logic [6:0] column_offset;
    logic [6:0] slot_offset;
    logic [2:0] tx_w_log;
    logic [6:0] limit_w;
  } plane_ctx_t;

  // The plane contexts leave out low bits that are zero or equal to another
  // field of the job context (see the views below).
  typedef struct packed {
    logic [5:2] origin_x;
    logic [6:1] column_offset;
    logic [6:2] slot_offset;
    logic [2:0] tx_w_log;
    logic [6:2] limit_w;
  } luma_ctx_t;

  typedef struct packed {
    logic [5:1] origin_x;
    logic [6:2] column_offset;
    logic [6:1] slot_offset;
    logic [2:0] tx_w_log;
    logic [6:1] limit_w;
  } chroma_ctx_t;

  // Room of a job in the coded plane, worked out as it is queued. The coded
  // size is a multiple of 8 and the origin one of 4 luma or 2 chroma
  // samples, so the low bits are zero, and bit 2 of the luma room is bit 0
  // of the job's column. None of them is stored.
  typedef struct packed {
    logic [13:3] luma_room;
    logic [13:1] chroma_room;
  } job_reach_t;

  // what the walk of one job needs besides its beat positions
  typedef struct packed {
    logic          reject;
    logic          half_x;
    logic          half_y;
    logic [6:0]    end_slot;
    logic [6:0]    chroma_base;
    luma_ctx_t     luma;
    chroma_ctx_t   chroma;
  } job_ctx_t;

  // One beat placed in the ring. Mode holds half_x, half_y and tall, which
  // marks a beat whose sample beat covers two rows of a 4-wide transform and
  // starts with this row: a quad beat at eight lanes, and at four lanes the
  // first half of such a pair, which then waits for the rows of both halves.
  typedef struct packed {
    logic                 zero;
    logic                 last;
    logic                 first;
    logic                 v_plane;
    logic [2:0]           mode;
    logic [6:0]           slot;
    logic [3:0]           word;
    logic [2:0]           phase;
    logic                 need_high;
    logic [6:0]           release_slot;
    logic                 release_en;
  } beat_job_t;

  // One beat with its rows and words worked out. Words include the V
  // offset, and the banks of all roles follow from that of role 0. A
  // rejected beat needs no role.
  typedef struct packed {
    logic                 last;
    logic                 first;
    logic [TAP_BITS-1:0]  mode;
    logic [2:0]           phase;
    logic [ROLES-1:0]     need;
    logic [1:0][5:0]      row_slot;
    logic [6:0]           top_slot;
    logic [3:0]           word_low;
    logic [3:0]           word_high;
    logic [3:0]           bank_select;
    logic [6:0]           release_slot;
    logic                 release_en;
  } issue_t;

  // word choice and shift of one issue, for funnel stage 1
  typedef struct packed {
    logic                 zero;
    logic [2:0]           phase;
    logic [3:0]           bank_select;
    logic [ROLES-1:0]     read;
    logic [MOVES-1:0]     take;
  } pick_t;

  // taps of one issue, for funnel stage 2
  typedef struct packed {
    logic                 main;
    logic                 last;
    logic [TAP_BITS-1:0]  mode;
  } tap_t;

  // a beat of two rows of four at eight lanes
  function automatic logic is_quad(input logic [TAP_BITS-1:0] mode);
    return (TAP_BITS == 3) && mode[TAP_BITS-1];
  endfunction

  // Banks of a role from the one-hot bank of role 0. The high word sits one
  // bank on, and the next row two banks on.
  function automatic logic [3:0] role_banks(input logic [3:0] select, input int role);
    int         step;
    logic [3:0] result;
    step = (role % 2) + 2 * ((role / 2) % 2);
    for (int b = 0; b < 4; b++) begin
      result[b] = select[(b + 4 - step) % 4];
    end
    return result;
  endfunction

  // job queue and walker
  logic                      queue_valid;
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
  plane_ctx_t                luma_view;
  plane_ctx_t                chroma_view;
  plane_ctx_t                plane_ctx;
  logic                      beat_valid;
  logic                      beat_ready;
  beat_pos_t                 beat;
  logic                      job_start;
  logic [1:0]                last_plane;
  logic                      pair_second;

  // context of the queued job
  logic [12:0]               offer_x;
  logic [11:0]               offer_chroma_x;
  logic [13:0]               offer_room;
  logic [13:0]               offer_chroma_room;
  logic [2:0]                luma_ref_x;
  logic [2:0]                chroma_ref_x;
  logic [13:0]               luma_room;
  logic [13:0]               chroma_room;
  logic [6:0]                luma_w;
  logic [6:0]                luma_h;
  logic [6:0]                luma_y;
  logic [6:0]                chroma_x;
  logic [6:0]                chroma_y;
  logic [6:0]                chroma_w;
  logic [6:0]                chroma_h;
  logic [6:0]                chroma_base;
  logic [6:0]                luma_column_offset;
  logic [6:0]                chroma_column_offset;
  logic [6:0]                luma_slot_offset;
  logic [6:0]                chroma_slot_offset;

  // placed beat
  logic                      placed_valid;
  logic                      placed_ready;
  logic                      first_use;
  logic                      pre_done;
  beat_job_t                 placed_in;
  beat_job_t                 placed;

  logic                      plane_c;
  logic                      narrow;
  logic                      tall;
  logic [5:0]                rel_x;
  logic [6:0]                row_slot_in;
  logic [6:0]                column;
  logic [6:0]                tx_w_mask;
  logic [6:0]                tx_right;
  logic                      beat_half_x;
  logic                      beat_half_y;

  // issue
  logic [2:0][6:0]           row_slot;
  logic [2:0]                rows_used;
  logic [3:0]                word_in;
  logic [1:0]                bank_in;
  issue_t                    ready_in;
  issue_t                    ready_beat;
  logic [5:1]                third_slot;
  logic                      ready_valid;
  logic                      ready_load;
  logic                      beat_zero;
  logic [ROLES-1:0][5:0]     want_slot;
  logic [ROLES-1:0][3:0]     want_word;
  logic [ROLES-1:0]          found;
  logic [MOVES-1:0]          move;
  logic [ROLES-1:0]          active;
  logic [ROLES-1:0]          read;
  logic [MOVES-1:0]          take;
  logic                      conflict;
  logic                      filled_ok;
  logic                      credit_ok;
  logic                      issue_main;
  logic                      issue_pre;
  logic                      issue;
  logic [ROLES-1:0]          tag_valid;
  logic [ROLES-1:0][5:0]     tag_slot;
  logic [ROLES-1:0][3:0]     tag_word;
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

  // funnel
  logic                      cq_valid;
  logic                      c1_valid;
  logic                      c2_valid;
  pick_t                     pick0;
  pick_t                     pickq;
  pick_t                     pick1;
  tap_t                      tap0;
  tap_t                      tapq;
  tap_t                      tap1;
  tap_t                      tap2;
  word_t [3:0]               bank_word;
  logic [ROWS-1:0][TAPS-1:0][9:0] shifted;
  word_t [ROLES-1:0]         role_word;
  word_t [ROLES-1:0]         role_next;
  logic [ROWS-1:0][15:0][9:0] window;
  logic [ROWS-1:0][15:0][9:0] shift1;
  logic [ROWS-1:0][15:0][9:0] shift2;
  logic [ROWS-1:0][15:0][9:0] shift3;
  logic [ROWS-1:0][TAPS-1:0][9:0] row_taps;
  logic [LANES-1:0][9:0]     lane;
  logic [$clog2(OUT_DEPTH+1)-1:0] out_count;

  // find the room in the coded plane of an offered job
  always_comb begin
    offer_x              = {align_job.blk.mi_col[10:0], 2'b00};
    offer_chroma_x       = (align_job.blk.w_log == 3'd0) ? {align_job.blk.mi_col[10:0], 1'b0} - 12'd2
                                                         : {align_job.blk.mi_col[10:0], 1'b0};
    offer_room           = {align_job.coded_w, 3'b000} - {1'b0, offer_x};
    offer_chroma_room    = {1'b0, align_job.coded_w, 2'b00} - {2'b00, offer_chroma_x};
    reach_in.luma_room   = offer_room[13:3];
    reach_in.chroma_room = offer_chroma_room[13:1];
  end

  // The walker prepares the next job while it walks the current one, so a
  // one-entry queue in front of it is enough to let the fetch go ahead.
  assign align_job_ready = !queue_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_valid <= 1'b0;
    end else if (align_job_valid && align_job_ready) begin
      queue_valid <= 1'b1;
    end else if (take_job) begin
      queue_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (align_job_valid && align_job_ready) begin
      reach        <= reach_in;
      queue_job    <= align_job;
      queue_reject <= align_reject;
      queue_slot   <= align_slot;
    end
  end

  // Every job gives at least one beat, since its first transform block
  // starts at the block origin, so a context leaves with the job's last
  // beat. The context queue holds the walked job and the one prepared.
  assign take_job = queue_valid && walk_ready && ctx_in_ready;

  tx_walk #(
    .AHEAD (1'b1)
  ) u_walk (
    .clk        (clk),
    .rst_n      (rst_n),
    .job_valid  (queue_valid && ctx_in_ready),
    .job_ready  (walk_ready),
    .job        (queue_job),
    .beat_valid (beat_valid),
    .beat_ready (beat_ready),
    .beat       (beat),
    .walk_start (),
    .walk_busy  ()
  );

  // find the plane origins, vector phases and clamp columns of the queued job
  always_comb begin
    luma_w        = 7'd4 << queue_job.blk.w_log;
    luma_h        = 7'd4 << queue_job.blk.h_log;
    luma_y        = {queue_job.blk.mi_row[4:0], 2'b00};
    chroma_w      = (queue_job.blk.w_log == 3'd0) ? 7'd4 : (7'd2 << queue_job.blk.w_log);
    chroma_h      = (queue_job.blk.h_log == 3'd0) ? 7'd4 : (7'd2 << queue_job.blk.h_log);
    chroma_x      = (queue_job.blk.w_log == 3'd0) ? {queue_job.blk.mi_col[5:0], 1'b0} - 7'd2 : {queue_job.blk.mi_col[5:0], 1'b0};
    chroma_y      = (queue_job.blk.h_log == 3'd0) ? {queue_job.blk.mi_row[5:0], 1'b0} - 7'd2 : {queue_job.blk.mi_row[5:0], 1'b0};
    chroma_base   = queue_slot + luma_h;

    luma_ref_x         = 3'({queue_job.blk.mi_col[0], 2'b00} + queue_job.blk.bv_col[2:0]);
    chroma_ref_x       = 3'(chroma_x[2:0] + queue_job.blk.bv_col[3:1]);
    luma_room[13:3]    = reach.luma_room;
    luma_room[2]       = queue_job.blk.mi_col[0];
    luma_room[1:0]     = 2'b00;
    chroma_room[13:1]  = reach.chroma_room;
    chroma_room[0]     = 1'b0;

    luma_column_offset   = {4'd0, luma_ref_x} - {queue_job.blk.mi_col[4:0], 2'b00};
    chroma_column_offset = {4'd0, chroma_ref_x} - chroma_x;
    luma_slot_offset     = queue_slot - luma_y;
    chroma_slot_offset   = chroma_base - chroma_y;
  end

  always_comb begin
    ctx_in.reject               = queue_reject;
    ctx_in.half_x               = queue_job.blk.bv_col[0];
    ctx_in.half_y               = queue_job.blk.bv_row[0];
    ctx_in.end_slot             = chroma_base + (queue_job.blk.has_chroma ? chroma_h + {6'd0, queue_job.blk.bv_row[0]} : 7'd0);
    ctx_in.chroma_base          = chroma_base;
    ctx_in.luma.origin_x        = queue_job.blk.mi_col[3:0];
    ctx_in.luma.column_offset   = luma_column_offset[6:1];
    ctx_in.luma.slot_offset     = luma_slot_offset[6:2];
    ctx_in.luma.tx_w_log        = queue_job.blk.txw_log;
    ctx_in.luma.limit_w         = (luma_room < {7'd0, luma_w}) ? luma_room[6:2] : luma_w[6:2];
    ctx_in.chroma.origin_x      = chroma_x[5:1];
    ctx_in.chroma.column_offset = chroma_column_offset[6:2];
    ctx_in.chroma.slot_offset   = chroma_slot_offset[6:1];
    ctx_in.chroma.tx_w_log      = queue_job.blk.ctxw_log;
    ctx_in.chroma.limit_w       = (chroma_room < {7'd0, chroma_w}) ? chroma_room[6:1] : chroma_w[6:1];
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

  // Rebuild the full plane contexts. The luma origin is a multiple of 4 and
  // the chroma origin is even, so the low bits of each offset are those of
  // the vector (bv_col bits 2:0 for luma, 3:1 for chroma) and of the chroma
  // base slot.
  always_comb begin
    luma_view.origin_x        = {ctx.luma.origin_x, 2'b00};
    luma_view.column_offset   = {ctx.luma.column_offset, ctx.half_x};
    luma_view.slot_offset     = {ctx.luma.slot_offset, ctx.chroma_base[1:0]};
    luma_view.tx_w_log        = ctx.luma.tx_w_log;
    luma_view.limit_w         = {ctx.luma.limit_w, 2'b00};
    chroma_view.origin_x      = {ctx.chroma.origin_x, 1'b0};
    chroma_view.column_offset = {ctx.chroma.column_offset, ctx.luma.column_offset[2:1]};
    chroma_view.slot_offset   = {ctx.chroma.slot_offset, ctx.chroma_base[0]};
    chroma_view.tx_w_log      = ctx.chroma.tx_w_log;
    chroma_view.limit_w       = {ctx.chroma.limit_w, 1'b0};
  end

  // place each beat in the ring
  always_comb begin
    plane_c     = (beat.plane != PLANE_Y);
    plane_ctx   = plane_c ? chroma_view : luma_view;
    beat_half_x = plane_c && ctx.half_x;
    beat_half_y = plane_c && ctx.half_y;
    narrow      = (LANES == 4) || beat.quad;
    tall        = (LANES == 8) ? beat.quad : (!pair_second && (plane_ctx.tx_w_log == 3'd0));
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
    placed_in.zero      = ctx.reject;
    placed_in.last      = beat.last;
    placed_in.first     = job_start || (beat.plane != last_plane);
    placed_in.v_plane   = (beat.plane == PLANE_V);
    placed_in.mode      = {tall, beat_half_y, beat_half_x};
    placed_in.slot      = row_slot_in;
    placed_in.word      = column[6:3];
    placed_in.phase     = column[2:0];
    placed_in.need_high = narrow ? ({1'b0, column[2:0]} + {3'd0, beat_half_x} > 4'd4)
                                 : ((column[2:0] != 3'd0) || beat_half_x);
    placed_in.release_en = beat.last || (beat.plane == PLANE_U) || (tx_right >= plane_ctx.limit_w);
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

  // At four lanes count the halves of each sample beat. Every block has an
  // even number of beats, so the count restarts with each block.
  if (LANES == 4) begin : gen_pair
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        pair_second <= 1'b0;
      end else if (beat_valid && beat_ready) begin
        pair_second <= !pair_second && !beat.last;
      end
    end
  end else begin : gen_no_pair
    assign pair_second = 1'b0;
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

  // name the rows, words and banks of the placed beat
  always_comb begin
    rows_used[0] = 1'b1;
    rows_used[1] = placed.mode[1] || ((LANES == 8) && placed.mode[2]);
    rows_used[2] = placed.mode[1] && ((LANES == 8) && placed.mode[2]);
    row_slot[0]  = placed.slot;
    row_slot[1]  = placed.slot + 7'd1;
    row_slot[2]  = placed.slot + 7'd2;
    word_in      = placed.word + (placed.v_plane ? V_OFFSET : 4'd0);
    bank_in      = word_in[1:0] + {placed.slot[0], 1'b0};

    ready_in.last         = placed.last;
    ready_in.first        = placed.first;
    ready_in.mode         = TAP_BITS'(placed.mode);
    ready_in.phase        = placed.phase;
    for (int k = 0; k < ROWS; k++) begin
      ready_in.need[2 * k]     = !placed.zero && rows_used[k];
      ready_in.need[2 * k + 1] = !placed.zero && rows_used[k] && placed.need_high;
    end
    ready_in.row_slot[0]  = row_slot[0][5:0];
    ready_in.row_slot[1]  = row_slot[1][5:0];
    ready_in.top_slot     = placed.slot + {6'd0, placed.mode[1]} + {6'd0, placed.mode[2]};
    ready_in.word_low     = word_in;
    ready_in.word_high    = word_in + 4'd1;
    ready_in.bank_select  = 4'b0001 << bank_in;
    ready_in.release_slot = placed.release_slot;
    ready_in.release_en   = placed.release_en;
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

  assign beat_zero = !ready_beat.need[0];

  // The third row's slot has the parity of the first, so only its upper
  // bits are kept.
  always_comb begin
    for (int r = 0; r < ROLES; r++) begin
      if (r / 2 == 2) begin
        want_slot[r] = {third_slot, ready_beat.row_slot[0][0]};
      end else begin
        want_slot[r] = ready_beat.row_slot[r / 2];
      end
      want_word[r] = (r % 2 == 1) ? ready_beat.word_high : ready_beat.word_low;
    end
  end

  // reuse a word the funnel already holds, else read its bank
  function automatic logic holds(input int q, input int r);
    return tag_valid[q] && !first_use && (tag_slot[q] == want_slot[r]) && (tag_word[q] == want_word[r]);
  endfunction

  always_comb begin
    for (int r = 0; r < ROLES; r++) begin
      found[r] = holds(r, r);
    end
    for (int m = 0; m < MOVES; m++) begin
      move[m]               = !found[MOVE_TO[m]] && holds(MOVE_FROM[m], MOVE_TO[m]);
      found[MOVE_TO[m]]     = found[MOVE_TO[m]] || move[m];
    end
  end

  always_comb begin
    for (int r = 0; r < ROLES; r++) begin
      active[r] = ready_beat.need[r] && !(conflict && (r >= 2));
      read[r]   = active[r] && !found[r];
    end
    for (int m = 0; m < MOVES; m++) begin
      take[m] = move[m] && active[MOVE_TO[m]];
    end
  end

  if (ROWS == 3) begin : gen_third_row
    always_ff @(posedge clk) begin
      if (ready_load) begin
        third_slot <= row_slot[2][5:1];
      end
    end

    // Rows 0 and 2 share their banks, so a beat that must read both first
    // reads row 0 alone and then finds it held. Along a row of 4-wide chroma
    // transforms row 2 is usually still held as row 0 of the previous beat.
    assign conflict = (ready_beat.need[0] && !found[0] || ready_beat.need[1] && !found[1]) &&
                      (ready_beat.need[4] && !found[4] || ready_beat.need[5] && !found[5]);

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
  end else begin : gen_two_rows
    assign third_slot = '0;
    assign conflict   = 1'b0;
    assign pre_done   = 1'b0;
  end

  assign first_use = ready_beat.first && !pre_done;

  // wait for the rows to be filled and for room at the output
  assign filled_ok  = beat_zero || ((filled - 7'd1 - ready_beat.top_slot) < 7'd64);
  assign credit_ok  = (pending < 3'(OUT_DEPTH));
  assign issue_main = ready_valid && filled_ok && !conflict && credit_ok;
  assign issue_pre  = ready_valid && filled_ok && conflict;
  assign issue      = issue_main || issue_pre;

  // track the words the funnel registers will hold
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tag_valid <= '0;
    end else if (issue) begin
      for (int r = 0; r < ROLES; r++) begin
        if (read[r]) begin
          tag_valid[r] <= 1'b1;
          tag_slot[r]  <= want_slot[r];
          tag_word[r]  <= want_word[r];
        end else if (first_use) begin
          tag_valid[r] <= 1'b0;
        end else begin
          for (int m = 0; m < MOVES; m++) begin
            if ((MOVE_TO[m] == r) && take[m]) begin
              tag_valid[r] <= tag_valid[MOVE_FROM[m]];
              tag_slot[r]  <= tag_slot[MOVE_FROM[m]];
              tag_word[r]  <= tag_word[MOVE_FROM[m]];
            end
          end
        end
      end
    end
  end

  // Rows of transform blocks below the coded frame are fetched but never
  // read, so the tail follows the release point only as far as the filled
  // rows. Passing rows that the fetch has not written would lock it out.
  assign release_gap = release_point - tail;
  assign filled_gap  = filled - tail;

  // The count after a taken beat is worked out beside the count without
  // one, and the late cpp_ready from recon only selects between them.
  logic [2:0] pending_kept;
  logic [2:0] pending_taken;

  assign pending_kept  = pending + {2'b00, issue_main};
  assign pending_taken = pending_kept - 3'd1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending       <= '0;
      release_point <= '0;
      tail          <= '0;
    end else begin
      pending <= (cpp_valid && cpp_ready) ? pending_taken : pending_kept;
      if (issue_main && !beat_zero && ready_beat.release_en) begin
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
    bank_read = '0;
    read_addr = '0;
    for (int r = 0; r < ROLES; r++) begin
      logic [3:0] select;
      select = role_banks(ready_beat.bank_select, r);
      for (int b = 0; b < 4; b++) begin
        if (issue && read[r] && select[b]) begin
          bank_read[b] = 1'b1;
          read_addr[b] = read_addr[b] | {want_slot[r], want_word[r][3:2]};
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
    .clk         (core_clk),
    .clk_enable  (clock_on),
    .test_enable (test_enable),
    .rst_n       (rst_n),
    .ce          (bank_ce),
    .we          (bank_we),
    .addr        (bank_addr),
    .wdata       (bank_wdata),
    .rdata       (bank_rdata)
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

  // Carry the control of each read down the funnel. Without an issue no role
  // reads or takes a word, so the funnel registers need no load enable.
  always_comb begin
    pick0.zero        = beat_zero;
    pick0.phase       = ready_beat.phase;
    pick0.bank_select = ready_beat.bank_select;
    pick0.read        = issue ? read : '0;
    pick0.take        = issue ? take : '0;
    tap0.main         = issue_main;
    tap0.last         = ready_beat.last;
    tap0.mode         = ready_beat.mode;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cq_valid <= 1'b0;
      c1_valid <= 1'b0;
      c2_valid <= 1'b0;
    end else begin
      cq_valid <= issue;
      c1_valid <= cq_valid;
      c2_valid <= c1_valid;
    end
  end

  always_ff @(posedge clk) begin
    pickq      <= pick0;
    pick1      <= pickq;
    tapq       <= tap0;
    tap1       <= tapq;
    tap2       <= tap1;
  end

  // Words past the last frame column were patched as they were filled.
  always_comb begin
    for (int b = 0; b < 4; b++) begin
      for (int s = 0; s < 8; s++) begin
        bank_word[b][s] = bank_rdata[b][16 * s +: 10];
      end
    end
  end

  // Funnel stage 1 picks each role's word from its bank, another role or
  // itself, and shifts each row to the vector's phase. It takes the place of
  // a read data register, so that a beat reaches recon two cycles after its
  // bank read.
  always_comb begin
    for (int r = 0; r < ROLES; r++) begin
      logic [3:0] select;
      logic       keep;
      select = role_banks(pick1.bank_select, r);
      keep   = !pick1.read[r];
      for (int m = 0; m < MOVES; m++) begin
        if (MOVE_TO[m] == r) begin
          keep = keep && !pick1.take[m];
        end
      end
      role_next[r] = {80{keep}} & role_word[r];
      for (int b = 0; b < 4; b++) begin
        role_next[r] = role_next[r] | ({80{pick1.read[r] && select[b]}} & bank_word[b]);
      end
      for (int m = 0; m < MOVES; m++) begin
        if (MOVE_TO[m] == r) begin
          role_next[r] = role_next[r] | ({80{pick1.take[m]}} & role_word[MOVE_FROM[m]]);
        end
      end
    end
  end

  always_comb begin
    for (int k = 0; k < ROWS; k++) begin
      window[k]   = {role_next[2 * k + 1], role_next[2 * k]};
      shift1[k]   = pick1.phase[0] ? (window[k] >> 10) : window[k];
      shift2[k]   = pick1.phase[1] ? (shift1[k] >> 20) : shift1[k];
      shift3[k]   = pick1.phase[2] ? (shift2[k] >> 40) : shift2[k];
      row_taps[k] = shift3[k][TAPS-1:0];
    end
  end

  // A rejected beat clears the shifted rows only, so that the rounding sum
  // gives zero without a mux at the output. The held words are not reused
  // after it, because the next job starts with no words held.
  always_ff @(posedge clk) begin
    role_word <= role_next;
    shifted   <= pick1.zero ? '0 : row_taps;
  end

  // funnel stage 2: pick the taps and average for chroma
  always_comb begin
    for (int i = 0; i < LANES; i++) begin
      logic        upper;
      int          column_index;
      logic [9:0]  top_left;
      logic [9:0]  top_right;
      logic [9:0]  bottom_left;
      logic [9:0]  bottom_right;
      logic [9:0]  second_tap;
      logic [9:0]  third_tap;
      logic [9:0]  fourth_tap;
      logic [11:0] total;
      upper        = is_quad(tap2.mode) && (i >= 4);
      column_index = upper ? i - 4 : i;
      top_left     = shifted[upper ? 1 : 0][column_index];
      top_right    = shifted[upper ? 1 : 0][column_index + 1];
      bottom_left  = shifted[upper ? 2 : 1][column_index];
      bottom_right = shifted[upper ? 2 : 1][column_index + 1];
      // stand in the left or upper sample for an unused tap, so that one
      // four-input sum with rounding serves every phase
      second_tap = tap2.mode[0] ? top_right : top_left;
      third_tap  = tap2.mode[1] ? bottom_left : top_left;
      fourth_tap = tap2.mode[1] ? (tap2.mode[0] ? bottom_right : bottom_left) : second_tap;
      total      = {2'b00, top_left} + {2'b00, second_tap} + {2'b00, third_tap} + {2'b00, fourth_tap} + 12'd2;
      lane[i]    = total[11:2];
    end
  end

  stream_fifo #(
    .WIDTH ($bits(pred_t)),
    .DEPTH (OUT_DEPTH)
  ) u_out_fifo (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (c2_valid && tap2.main),
    .in_ready  (),
    .in_data   ({lane, tap2.last}),
    .out_valid (cpp_valid),
    .out_ready (cpp_ready),
    .out_data  (cpp),
    .count     (out_count)
  );

  // Stay awake until the ring pointers have caught up. A stall event falls
  // while its beat still waits, so idle needs no term for it.
  assign idle = !queue_valid && (ctx_count == '0) && !placed_valid && !ready_valid &&
                !cq_valid && !c1_valid && !c2_valid && (out_count == '0) &&
                (queue_out_valid == 4'd0) && (pushed_q == pushed) && (pushed_qq == pushed) &&
                (filled == pushed) && (tail == release_point);

endmodule
