// Transform-block order walker

module tx_walk
  import pibc_pkg::*;
(
  input  logic      clk,
  input  logic      rst_n,

  input  logic      job_valid,
  output logic      job_ready,
  input  job_t      job,

  output logic      beat_valid,
  input  logic      beat_ready,
  output beat_pos_t beat
);

  // plane geometry of the loaded job
  logic [1:0]  plane;
  logic        chroma_on;
  logic [12:0] origin_x;
  logic [12:0] origin_y;
  logic [2:0]  tx_w_log;
  logic [2:0]  tx_h_log;
  logic [4:0]  tx_cols;
  logic [4:0]  tx_rows;

  // position inside the plane
  logic [4:0]  tx_col;
  logic [4:0]  tx_row;
  logic [5:0]  row;
  logic [2:0]  col_group;

  job_t        held;

  logic        active;
  logic        advance;
  logic        last_group;
  logic        last_row;
  logic        last_tx_col;
  logic        last_tx_row;
  logic        last_plane;
  logic        plane_empty;

  // plane geometry for a plane code
  function automatic void plane_geometry(
    input  job_t        j,
    input  logic [1:0]  p,
    output logic [12:0] ox,
    output logic [12:0] oy,
    output logic [2:0]  twl,
    output logic [2:0]  thl,
    output logic [4:0]  ncols,
    output logic [4:0]  nrows
  );
    logic [12:0] luma_x;
    logic [12:0] luma_y;
    logic [6:0]  size_w;
    logic [6:0]  size_h;
    logic [13:0] limit_w;
    logic [13:0] limit_h;
    logic [13:0] room_w;
    logic [13:0] room_h;
    logic [4:0]  fit_w;
    logic [4:0]  fit_h;
    logic [4:0]  room_cols;
    logic [4:0]  room_rows;

    luma_x = {j.blk.mi_col[10:0], 2'b00};
    luma_y = {j.blk.mi_row[10:0], 2'b00};

    if (p == PLANE_Y) begin
      ox = luma_x;
      oy = luma_y;
      size_w = 7'd4 << j.blk.w_log;
      size_h = 7'd4 << j.blk.h_log;
      twl = j.blk.txw_log;
      thl = j.blk.txh_log;
      limit_w = j.coded_w;
      limit_h = j.coded_h;
    end else begin
      ox = (j.blk.w_log == 3'd0) ? ((luma_x - 13'd4) >> 1) : (luma_x >> 1);
      oy = (j.blk.h_log == 3'd0) ? ((luma_y - 13'd4) >> 1) : (luma_y >> 1);
      size_w = (j.blk.w_log == 3'd0) ? 7'd4 : (7'd2 << j.blk.w_log);
      size_h = (j.blk.h_log == 3'd0) ? 7'd4 : (7'd2 << j.blk.h_log);
      twl = j.blk.ctxw_log;
      thl = j.blk.ctxh_log;
      limit_w = j.coded_w >> 1;
      limit_h = j.coded_h >> 1;
    end

    // transform blocks in the block, and those that start inside the plane
    fit_w = 5'(size_w >> (twl + 3'd2));
    fit_h = 5'(size_h >> (thl + 3'd2));
    room_w = (limit_w > {1'b0, ox}) ? (limit_w - {1'b0, ox}) : 14'd0;
    room_h = (limit_h > {1'b0, oy}) ? (limit_h - {1'b0, oy}) : 14'd0;
    room_cols = (room_w + (14'd4 << twl) - 14'd1) >= (14'd32 << twl) ? 5'd16 : 5'((room_w + (14'd4 << twl) - 14'd1) >> (twl + 3'd2));
    room_rows = (room_h + (14'd4 << thl) - 14'd1) >= (14'd32 << thl) ? 5'd16 : 5'((room_h + (14'd4 << thl) - 14'd1) >> (thl + 3'd2));
    ncols = (room_cols < fit_w) ? room_cols : fit_w;
    nrows = (room_rows < fit_h) ? room_rows : fit_h;
  endfunction

  logic [12:0] next_origin_x;
  logic [12:0] next_origin_y;
  logic [2:0]  next_tx_w_log;
  logic [2:0]  next_tx_h_log;
  logic [4:0]  next_tx_cols;
  logic [4:0]  next_tx_rows;
  logic [1:0]  next_plane;
  logic        load;
  logic        next_plane_step;

  // geometry of the plane that comes next
  always_comb begin
    job_t source;
    source = load ? job : held;
    next_plane = load ? PLANE_Y : plane + 2'd1;
    plane_geometry(source, next_plane, next_origin_x, next_origin_y,
                   next_tx_w_log, next_tx_h_log, next_tx_cols, next_tx_rows);
  end

  assign plane_empty = (tx_cols == 5'd0) || (tx_rows == 5'd0);
  assign last_group  = (tx_w_log == 3'd0) || (col_group == 3'((6'd1 << (tx_w_log - 3'd1)) - 6'd1));
  assign last_row    = (tx_w_log == 3'd0) ? (row == 6'((7'd4 << tx_h_log) - 7'd2))
                                          : (row == 6'((7'd4 << tx_h_log) - 7'd1));
  assign last_tx_col = (tx_col == tx_cols - 5'd1);
  assign last_tx_row = (tx_row == tx_rows - 5'd1);
  assign last_plane  = (plane == PLANE_V) || !chroma_on;

  assign beat_valid = active && !plane_empty;
  assign advance    = active && (plane_empty || beat_ready);
  assign job_ready  = !active;
  assign load       = job_valid && job_ready;

  assign next_plane_step = plane_empty || (last_group && last_row && last_tx_col && last_tx_row);

  // beat position
  always_comb begin
    beat.plane = plane;
    beat.x     = origin_x + 13'({tx_col, 2'b00} << tx_w_log) + 13'({col_group, 3'b000});
    beat.y     = origin_y + 13'({tx_row, 2'b00} << tx_h_log) + 13'(row);
    beat.quad  = (tx_w_log == 3'd0);
    beat.last  = last_plane && last_group && last_row && last_tx_col && last_tx_row;
  end

  // step through beats, transform blocks and planes
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active    <= 1'b0;
      plane     <= PLANE_Y;
      chroma_on <= 1'b0;
      tx_col    <= '0;
      tx_row    <= '0;
      row       <= '0;
      col_group <= '0;
    end else if (load || (advance && next_plane_step && !last_plane)) begin
      if (load) begin
        held      <= job;
        chroma_on <= job.blk.has_chroma;
      end
      active    <= 1'b1;
      plane     <= next_plane;
      origin_x  <= next_origin_x;
      origin_y  <= next_origin_y;
      tx_w_log  <= next_tx_w_log;
      tx_h_log  <= next_tx_h_log;
      tx_cols   <= next_tx_cols;
      tx_rows   <= next_tx_rows;
      tx_col    <= '0;
      tx_row    <= '0;
      row       <= '0;
      col_group <= '0;
    end else if (advance) begin
      if (next_plane_step) begin
        active <= 1'b0;
      end else if (!last_group) begin
        col_group <= col_group + 3'd1;
      end else if (!last_row) begin
        col_group <= '0;
        row       <= row + ((tx_w_log == 3'd0) ? 6'd2 : 6'd1);
      end else if (!last_tx_col) begin
        col_group <= '0;
        row       <= '0;
        tx_col    <= tx_col + 5'd1;
      end else begin
        col_group <= '0;
        row       <= '0;
        tx_col    <= '0;
        tx_row    <= tx_row + 5'd1;
      end
    end
  end

endmodule
