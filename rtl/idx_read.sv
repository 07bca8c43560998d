// Index map reader and color lookup

module idx_read
  import pibc_pkg::*;
(
  input  logic            clk,
  input  logic            core_clk,
  input  logic            clock_on,
  input  logic            test_enable,
  input  logic            rst_n,
  output logic            idle,

  input  logic            ir_job_valid,
  output logic            ir_job_ready,
  input  job_t            ir_job,

  input  logic            plt_valid,
  output logic            plt_ready,
  input  palette_t        plt,

  output logic            pp_valid,
  input  logic            pp_ready,
  output pred_t           pp,

  input  logic [7:0]      bank_wr_en,
  input  logic [7:0][6:0] bank_wr_addr,
  input  logic [7:0][3:0] bank_wr_slot,
  input  logic [7:0][2:0] bank_wr_index,

  input  logic [7:0]      ring_done,
  output logic [7:0]      ring_free
);

  // Geometry of one block's maps. The onscreen part is a multiple of 4 luma
  // or 2 chroma samples, so the last row and column leave out low bits that
  // are always 1.
  typedef struct packed {
    logic [1:0] cols_log_y;
    logic [1:0] cols_log_uv;
    logic [5:2] last_row_y;
    logic [5:2] last_col_y;
    logic [5:1] last_row_uv;
    logic [5:1] last_col_uv;
    logic       has_uv;
  } maps_t;

  // colors of one block
  typedef struct packed {
    logic [7:0][9:0] y;
    logic [7:0][9:0] u;
    logic [7:0][9:0] v;
  } colors_t;

  // block loading
  logic            walk_valid;
  logic            walk_ready;
  logic            load;
  logic [1:0]      in_flight;
  logic            load_tag;
  logic [7:0]      read_ptr;
  maps_t           job_maps;
  logic [5:0]      job_words;
  logic [5:0]      job_words_y;
  logic [1:0][7:0] end_ptr;
  colors_t [1:0]   colors;

  // geometry of one block's maps in the banks
  typedef struct packed {
    maps_t      maps;
    logic [6:0] base_y;
    logic [6:0] base_uv;
    logic       has_y;
    logic       tag;
  } geom_t;

  geom_t           next_geom;
  logic            walk_start;

  // block in the walker
  geom_t           geom;
  logic [1:0]      plane_seen;
  logic            plane_first;
  logic [3:0]      origin_group;
  logic [5:0]      origin_row;

  logic            slot_ready;
  logic            beat_valid;
  logic            beat_ready;
  beat_pos_t       beat;
  logic            stall;

  // Beat position in its map. Quad is the lowest field, so that the slice can
  // leave it out at four lanes.
  typedef struct packed {
    logic [1:0] plane;
    logic       tag;
    logic       palette_on;
    logic       last;
    logic [3:0] group;
    logic [5:0] row;
    logic [6:0] base;
    logic [1:0] cols_log;
    logic [5:1] last_col;
    logic [5:1] last_row;
    logic       quad;
  } position_t;

  localparam int PLACE_BITS = $bits(position_t) - ((LANES == 8) ? 0 : 1);

  position_t             place;
  logic                  placed_valid;
  logic [PLACE_BITS-1:0] placed_bits;
  position_t             placed;

  // lane columns after the clamp
  logic [LANES-1:0][6:0] lane_col;
  logic [LANES-1:0]      lane_clamped;
  logic [7:0]            bank_used;
  logic [7:0][2:0]       col_high;
  logic [5:0]            row_first;
  logic [5:0]            row_second;
  logic [8:0]            row_slots_first;
  logic [3:0]            row_slots_second;

  // Bank read addresses. A slot's bit 3 comes from the row alone, so every
  // bank shares it.
  logic                  addr_valid;
  logic [1:0]            addr_plane;
  logic                  addr_tag;
  logic                  addr_palette_on;
  logic                  addr_last;
  logic [6:0]            addr_word;
  logic [7:0]            addr_bank_en;
  logic [7:0][2:0]       addr_slot_first;
  logic                  addr_slot_first_high;
  logic [7:0][2:0]       addr_slot_second;
  logic                  addr_slot_second_high;
  logic [LANES-1:0]      addr_clamped;
  logic                  addr_group_odd;
  logic [2:1]            addr_last_bank;
  logic                  addr_quad;

  // read data at bank outputs
  logic                  data_valid;
  logic [1:0]            data_plane;
  logic                  data_tag;
  logic                  data_palette_on;
  logic                  data_last;
  logic [7:0][2:0]       data_slot_first;
  logic                  data_slot_first_high;
  logic [7:0][2:0]       data_slot_second;
  logic                  data_slot_second_high;
  logic [LANES-1:0]      data_clamped;
  logic                  data_group_odd;
  logic [2:1]            data_last_bank;
  logic                  data_quad;
  logic [7:0][63:0]      bank_rd_data;

  // indices picked per bank
  logic                  pick_valid;
  logic [1:0]            pick_plane;
  logic                  pick_tag;
  logic                  pick_palette_on;
  logic                  pick_last;
  logic [7:0][2:0]       pick_first;
  logic [7:0][2:0]       pick_first_low;
  logic [7:0][2:0]       pick_first_high;
  logic                  pick_slot_first_high;
  logic [7:0][2:0]       pick_second;
  logic [LANES-1:0]      pick_clamped;
  logic                  pick_group_odd;
  logic [2:1]            pick_last_bank;
  logic                  pick_quad;

  // indices in lane order
  logic                  lane_valid;
  logic [1:0]            lane_plane;
  logic                  lane_tag;
  logic                  lane_palette_on;
  logic                  lane_last;
  logic [LANES-1:0][2:0] lane_index;

  logic                  out_ready;
  pred_t                 out_beat;

  // log2 of columns per bank
  function automatic logic [1:0] cols_log(input logic [2:0] width_log);
    return (width_log == 3'd0) ? 2'd0 : 2'(width_log - 3'd1);
  endfunction

  // words per bank of a map
  function automatic logic [5:0] map_words(input logic [2:0] width_log, input logic [2:0] height_log);
    logic [3:0] slots_log;
    slots_log = {1'b0, height_log} + 4'd2 + {2'd0, cols_log(width_log)};
    return (slots_log > 4'd4) ? (6'd1 << (slots_log - 4'd4)) : 6'd1;
  endfunction

  // ring words of the Y map
  function automatic logic [5:0] luma_words(input block_t blk);
    return (blk.pal_size_y != 4'd0) ? map_words(blk.w_log, blk.h_log) : 6'd0;
  endfunction

  // ring words of the UV map
  function automatic logic [5:0] chroma_words(input block_t blk);
    logic [2:0] width_log;
    logic [2:0] height_log;
    width_log  = (blk.w_log == 3'd0) ? 3'd0 : blk.w_log - 3'd1;
    height_log = (blk.h_log == 3'd0) ? 3'd0 : blk.h_log - 3'd1;
    return ((blk.pal_size_uv != 4'd0) && blk.has_chroma) ? map_words(width_log, height_log) : 6'd0;
  endfunction

  // map widths and onscreen extents
  function automatic maps_t block_maps(input job_t job);
    logic [13:0] room_w;
    logic [13:0] room_h;
    logic [6:0]  size_w;
    logic [6:0]  size_h;
    logic [6:0]  onscreen_w;
    logic [6:0]  onscreen_h;
    logic [6:0]  uv_w;
    logic [6:0]  uv_h;
    size_w                 = 7'd4 << job.blk.w_log;
    size_h                 = 7'd4 << job.blk.h_log;
    room_w                 = {job.coded_w, 3'b000} - {job.blk.mi_col[11:0], 2'b00};
    room_h                 = {job.coded_h, 3'b000} - {job.blk.mi_row[11:0], 2'b00};
    onscreen_w             = (room_w < {7'd0, size_w}) ? room_w[6:0] : size_w;
    onscreen_h             = (room_h < {7'd0, size_h}) ? room_h[6:0] : size_h;
    uv_w                   = (onscreen_w >> 1) + ((job.blk.w_log == 3'd0) ? 7'd2 : 7'd0);
    uv_h                   = (onscreen_h >> 1) + ((job.blk.h_log == 3'd0) ? 7'd2 : 7'd0);
    block_maps.has_uv      = (job.blk.pal_size_uv != 4'd0) && job.blk.has_chroma;
    block_maps.cols_log_y  = cols_log(job.blk.w_log);
    block_maps.cols_log_uv = cols_log((job.blk.w_log == 3'd0) ? 3'd0 : job.blk.w_log - 3'd1);
    block_maps.last_row_y  = onscreen_h[5:2] - 4'd1;
    block_maps.last_col_y  = onscreen_w[5:2] - 4'd1;
    block_maps.last_row_uv = uv_h[5:1] - 5'd1;
    block_maps.last_col_uv = uv_w[5:1] - 5'd1;
  endfunction

  // The writer completes slots in block order, so the next slot is complete once ring_done has moved past read_ptr. The flag is a cycle late after a load, when the walker is busy anyway.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_ready <= 1'b0;
    end else begin
      slot_ready <= (ring_done != read_ptr);
    end
  end

  // Start a block once its slot is complete and its palette is here. Two blocks at most are in flight, one for each palette register.
  assign job_maps     = block_maps(ir_job);
  assign job_words_y  = luma_words(ir_job.blk);
  assign job_words    = job_words_y + chroma_words(ir_job.blk);
  assign walk_valid   = ir_job_valid && plt_valid && slot_ready && (in_flight != 2'd2);
  assign load         = walk_valid && walk_ready;
  assign ir_job_ready = load;
  assign plt_ready    = load;

  tx_walk #(
    .AHEAD (1'b1)
  ) u_walk (
    .clk        (clk),
    .rst_n      (rst_n),
    .job_valid  (walk_valid),
    .job_ready  (walk_ready),
    .job        (ir_job),
    .beat_valid (beat_valid),
    .beat_ready (beat_ready),
    .beat       (beat),
    .walk_start (walk_start),
    .walk_busy  ()
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_ptr <= 8'd0;
      load_tag <= 1'b0;
    end else if (load) begin
      read_ptr <= read_ptr + {2'd0, job_words};
      load_tag <= !load_tag;
    end
  end

  // The walker takes the next block while it walks the current one, so the
  // block's map geometry waits in a second set until its walk starts.
  always_ff @(posedge clk) begin
    if (load) begin
      next_geom.maps    <= job_maps;
      next_geom.base_y  <= read_ptr[6:0];
      next_geom.base_uv <= read_ptr[6:0] + {1'b0, job_words_y};
      next_geom.has_y   <= (ir_job.blk.pal_size_y != 4'd0);
      next_geom.tag     <= load_tag;
      end_ptr[load_tag] <= read_ptr + {2'd0, job_words};
      colors[load_tag]  <= {plt.y, plt.u, plt.v};
    end
    if (walk_start) begin
      geom <= next_geom;
    end
  end

  // count blocks in flight
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_flight <= 2'd0;
    end else if (load && !(lane_valid && lane_last && !stall)) begin
      in_flight <= in_flight + 2'd1;
    end else if (!load && (lane_valid && lane_last && !stall)) begin
      in_flight <= in_flight - 2'd1;
    end
  end

  // Every stage moves together. The stall comes from registers only, so it never waits on pp_ready.
  assign stall = lane_valid && !out_ready;

  // The walk of every plane starts at the plane origin, so the first beat of a
  // plane sets the origin of its map. Every beat starts a group of four
  // columns, so the origin keeps only the group.
  assign plane_first = (beat.plane != plane_seen);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      plane_seen <= 2'd3;
    end else if (beat_valid && beat_ready) begin
      plane_seen <= beat.last ? 2'd3 : beat.plane;
    end
  end

  always_ff @(posedge clk) begin
    if (beat_valid && beat_ready && plane_first) begin
      origin_group <= beat.x[5:2];
      origin_row   <= beat.y[5:0];
    end
  end

  // place the beat in its map
  always_comb begin
    place.plane = beat.plane;
    place.tag   = geom.tag;
    place.last  = beat.last;
    place.quad  = beat.quad;
    place.group = plane_first ? 4'd0 : beat.x[5:2] - origin_group;
    place.row   = plane_first ? 6'd0 : beat.y[5:0] - origin_row;
    if (beat.plane == PLANE_Y) begin
      place.palette_on = geom.has_y;
      place.base       = geom.base_y;
      place.cols_log   = geom.maps.cols_log_y;
      place.last_col   = {geom.maps.last_col_y, 1'b1};
      place.last_row   = {geom.maps.last_row_y, 1'b1};
    end else begin
      place.palette_on = geom.maps.has_uv;
      place.base       = geom.base_uv;
      place.cols_log   = geom.maps.cols_log_uv;
      place.last_col   = geom.maps.last_col_uv;
      place.last_row   = geom.maps.last_row_uv;
    end
  end

  // The slice keeps the stall out of the walker's next-state logic.
  stream_reg #(
    .WIDTH (PLACE_BITS)
  ) u_place (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (beat_valid),
    .in_ready  (beat_ready),
    .in_data   (place[$bits(position_t)-1 -: PLACE_BITS]),
    .out_valid (placed_valid),
    .out_ready (!stall),
    .out_data  (placed_bits)
  );

  // A beat holds two rows only at eight lanes.
  if (LANES == 8) begin : g_place_pair
    assign placed = placed_bits;
  end else begin : g_place_row
    assign placed = {placed_bits, 1'b0};
  end

  // Clamp to the onscreen part and find each lane's bank. Lanes clamped to one column share its bank and word, so every bank reads at most one word.
  always_comb begin
    bank_used = 8'd0;
    col_high  = '0;
    for (int i = 0; i < LANES; i++) begin
      lane_col[i]     = {1'b0, placed.group, 2'b00} + (placed.quad ? 7'(i % 4) : 7'(i));
      lane_clamped[i] = (lane_col[i] > {1'b0, placed.last_col, 1'b1});
      if (lane_clamped[i]) begin
        lane_col[i] = {1'b0, placed.last_col, 1'b1};
      end
      bank_used[lane_col[i][2:0]] = 1'b1;
      col_high[lane_col[i][2:0]]  = lane_col[i][5:3];
    end
    row_first        = (placed.row > {placed.last_row, 1'b1}) ? {placed.last_row, 1'b1} : placed.row;
    row_second       = (placed.row + 6'd1 > {placed.last_row, 1'b1}) ? {placed.last_row, 1'b1} : placed.row + 6'd1;
    row_slots_first  = {3'd0, row_first} << placed.cols_log;
    row_slots_second = row_second[3:0] << placed.cols_log;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      addr_valid   <= 1'b0;
      addr_bank_en <= 8'd0;
    end else if (!stall) begin
      addr_valid   <= placed_valid;
      addr_bank_en <= placed_valid ? bank_used : 8'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (!stall) begin
      for (int b = 0; b < 8; b++) begin
        addr_slot_first[b] <= row_slots_first[2:0] | col_high[b];
      end
      addr_slot_first_high <= row_slots_first[3];
      addr_clamped         <= lane_clamped;
      addr_group_odd       <= placed.group[0];
      addr_last_bank       <= placed.last_col[2:1];
      addr_word            <= placed.base + {2'd0, row_slots_first[8:4]};
      addr_plane           <= placed.plane;
      addr_tag             <= placed.tag;
      addr_palette_on      <= placed.palette_on;
      addr_last            <= placed.last;
    end
  end

  // index banks, columns b mod 8
  for (genvar b = 0; b < 8; b++) begin : g_bank
    logic [63:0] write_data;
    logic [63:0] write_mask;

    // Write the three index bits of the slot. Bit 3 of every slot stays unused.
    always_comb begin
      for (int s = 0; s < 16; s++) begin
        write_data[4 * s +: 4] = {1'b0, bank_wr_index[b]};
        write_mask[4 * s +: 4] = {1'b0, {3{bank_wr_slot[b] == 4'(s)}}};
      end
    end

    sram_1r1w_128x64 u_idx_bank (
      .clk         (core_clk),
      .clk_enable  (clock_on),
      .test_enable (test_enable),
      .rst_n       (rst_n),
      .rd_en       (addr_bank_en[b] && !stall),
      .rd_addr     (addr_word),
      .rd_data     (bank_rd_data[b]),
      .wr_en       (bank_wr_en[b]),
      .wr_addr     (bank_wr_addr[b]),
      .wr_data     (write_data),
      .wr_mask     (write_mask)
    );
  end

  // release words after last read
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ring_free <= 8'd0;
    end else if (addr_valid && addr_last && !stall) begin
      ring_free <= end_ptr[addr_tag];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      data_valid <= 1'b0;
    end else if (!stall) begin
      data_valid <= addr_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (!stall) begin
      data_slot_first      <= addr_slot_first;
      data_slot_first_high <= addr_slot_first_high;
      data_clamped         <= addr_clamped;
      data_group_odd       <= addr_group_odd;
      data_last_bank       <= addr_last_bank;
      data_plane           <= addr_plane;
      data_tag             <= addr_tag;
      data_palette_on      <= addr_palette_on;
      data_last            <= addr_last;
    end
  end

  // pick the first row's slot in each bank
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pick_valid <= 1'b0;
    end else if (!stall) begin
      pick_valid <= data_valid;
    end
  end

  // Both halves of each word are picked, and the half is chosen after the
  // register. One flop selecting the half at all eight banks, which span the
  // index row, made the worst placed path of this unit.
  always_ff @(posedge clk) begin
    if (!stall) begin
      for (int b = 0; b < 8; b++) begin
        pick_first_low[b]  <= bank_rd_data[b][4 * {1'b0, data_slot_first[b]} +: 3];
        pick_first_high[b] <= bank_rd_data[b][4 * {1'b1, data_slot_first[b]} +: 3];
      end
      pick_slot_first_high <= data_slot_first_high;
      pick_clamped    <= data_clamped;
      pick_group_odd  <= data_group_odd;
      pick_last_bank  <= data_last_bank;
      pick_plane      <= data_plane;
      pick_tag        <= data_tag;
      pick_palette_on <= data_palette_on;
      pick_last       <= data_last;
    end
  end

  assign pick_first = pick_slot_first_high ? pick_first_high : pick_first_low;

  // At eight lanes the second row of a 4-wide beat comes from the same words.
  if (LANES == 8) begin : g_pair
    always_ff @(posedge clk) begin
      if (!stall) begin
        for (int b = 0; b < 8; b++) begin
          addr_slot_second[b] <= row_slots_second[2:0] | col_high[b];
          pick_second[b]      <= bank_rd_data[b][4 * {data_slot_second_high, data_slot_second[b]} +: 3];
        end
        addr_slot_second_high <= row_slots_second[3];
        addr_quad             <= placed.quad;
        data_slot_second      <= addr_slot_second;
        data_slot_second_high <= addr_slot_second_high;
        data_quad             <= addr_quad;
        pick_quad             <= data_quad;
      end
    end
  end else begin : g_row
    assign addr_slot_second      = '0;
    assign addr_slot_second_high = 1'b0;
    assign addr_quad             = 1'b0;
    assign data_slot_second      = '0;
    assign data_slot_second_high = 1'b0;
    assign data_quad             = 1'b0;
    assign pick_second           = '0;
    assign pick_quad             = 1'b0;
  end

  // route bank indices to lanes
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lane_valid <= 1'b0;
    end else if (!stall) begin
      lane_valid <= pick_valid;
    end
  end

  // A lane reads the bank of its own column, or the bank of the last column
  // where the clamp applies. Lanes 4 to 7 of a 4-wide beat read the banks of
  // lanes 0 to 3 again.
  always_ff @(posedge clk) begin
    if (!stall) begin
      for (int i = 0; i < LANES; i++) begin
        logic [2:0] bank;
        bank = {pick_group_odd ^ ((i >= 4) && !pick_quad), 2'(i % 4)};
        if (pick_clamped[i]) begin
          bank = {pick_last_bank, 1'b1};
        end
        lane_index[i] <= (pick_quad && (i >= 4)) ? pick_second[bank] : pick_first[bank];
      end
      lane_plane      <= pick_plane;
      lane_tag        <= pick_tag;
      lane_palette_on <= pick_palette_on;
      lane_last       <= pick_last;
    end
  end

  // look up the colors
  always_comb begin
    logic [7:0][9:0] palette;
    case (lane_plane)
      PLANE_U: palette = colors[lane_tag].u;
      PLANE_V: palette = colors[lane_tag].v;
      default: palette = colors[lane_tag].y;
    endcase
    for (int i = 0; i < LANES; i++) begin
      out_beat.data[i] = lane_palette_on ? palette[lane_index[i]] : 10'd0;
    end
    out_beat.last = lane_last;
  end

  stream_reg #(
    .WIDTH ($bits(pred_t))
  ) u_out (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (lane_valid),
    .in_ready  (out_ready),
    .in_data   (out_beat),
    .out_valid (pp_valid),
    .out_ready (pp_ready),
    .out_data  (pp)
  );

  // The banks are clocked by this unit, so a write from idx_write keeps its clock running.
  assign idle = (in_flight == 2'd0) && !pp_valid && (bank_wr_en == 8'd0);

endmodule
