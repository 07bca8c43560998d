// Write-back stage

module wb_stage
  import pibc_pkg::*;
(
  input  logic         clk,
  input  logic         core_clk,
  input  logic         clock_on,
  input  logic         test_enable,
  input  logic         rst_n,
  output logic         idle,

  input  logic         rb_valid,
  output logic         rb_ready,
  input  recon_beat_t  rb,

  input  frame_cfg_t   cfg,
  input  logic         frame_start,
  input  logic [15:0]  frame_sbs,

  output logic         aw_valid,
  input  logic         aw_ready,
  output logic [39:5]  aw_addr,

  output logic         w_valid,
  input  logic         w_ready,
  output logic [15:0][9:0] w_samples,
  output logic         w_narrow,

  input  logic         b_valid,
  output logic         b_ready,
  input  logic [1:0]   b_resp,

  output logic [15:0]  wb_sb_done,
  output logic         frame_drained,
  output logic         ev_frame_done,
  output logic         ev_axi_error,
  output logic         ev_staging_stall
);

  // A group is an 8x4 area of one half of the AXI beats: eight luma columns, or
  // eight columns of one chroma plane. Each of its four beats keeps 64 bits in a
  // bank word and 16 bits in the group's side word. The banks have no write mask,
  // so the side bits wait in the open table until the group is complete.
  localparam int OPEN       = 12;
  localparam int OPEN_BITS  = 4;
  localparam int QUEUE      = (LANES == 8) ? 64 : 16;
  localparam int QUEUE_BITS = $clog2(QUEUE);
  localparam int BUFS       = (LANES == 8) ? 4 : 2;
  localparam int BUF_BITS   = $clog2(BUFS);
  localparam int CACHE      = 2;
  localparam int CACHE_BITS = 1;
  localparam int MAX_WRITES = 64;

  // An item is one or two rows of AXI beats. The second half of a row always
  // arrives last (right after left, V after U), so it makes the item, or the left
  // half where the coded plane ends in the middle of the beat.
  typedef struct packed {
    logic [7:1] group;
    logic       pair;
    logic [1:0] rows;
    logic [1:0] quad;
    logic       narrow;
    logic [1:0] tag;
  } item_t;

  // an item in a drain buffer, whose rows are counted there
  typedef struct packed {
    logic [7:1] group;
    logic       pair;
    logic [1:0] quad;
    logic       narrow;
    logic [1:0] tag;
  } held_t;

  // an 8-sample beat as the staging takes it
  typedef struct packed {
    logic [1:0]      plane;
    logic [12:2]     x;
    logic [12:0]     y;
    logic            quad;
    logic [7:0][9:0] data;
  } stage_beat_t;

  // a beat placed in its group, ahead of the open table
  typedef struct packed {
    logic [7:0]  group;
    logic [1:0]  slot;
    logic        quad;
    logic        cut;
    logic        narrow;
    logic        maker;
    logic [1:0]  tag;
    logic        new_sb;
    logic [6:0]  sb_x;
    logic [6:0]  sb_y;
    logic [79:0] data;
  } place_t;

  // The words of a pair row lie in four different banks. The half and the row
  // parity turn with the row pair and the column, so that the beat written next
  // and the item read beside it use different banks.
  function automatic logic [1:0] word_bank(logic [7:0] group, logic [1:0] slot);
    return {group[0] ^ slot[1], slot[0] ^ group[1]};
  endfunction

  // round the frame to the coded size
  logic [13:3] coded_w;
  logic [13:3] coded_h;

  always_ff @(posedge clk) begin
    coded_w <= cfg.width[13:3] + 11'(|cfg.width[2:0]);
    coded_h <= cfg.height[13:3] + 11'(|cfg.height[2:0]);
  end

  // join the halves at four lanes
  logic        joined_valid;
  logic        joined_ready;
  logic        joined_held;
  stage_beat_t joined;

  if (LANES == 8) begin : g_lanes8
    assign joined_valid = rb_valid;
    assign rb_ready     = joined_ready;
    assign joined_held  = 1'b0;
    assign joined.plane = rb.pos.plane;
    assign joined.x     = rb.pos.x[12:2];
    assign joined.y     = rb.pos.y;
    assign joined.quad  = rb.pos.quad;
    assign joined.data  = rb.data;
  end else begin : g_lanes4
    // The second half of a 4-wide transform beat is the next row, which makes
    // the pair a two-row beat.
    logic            first_valid;
    logic [1:0]      first_plane;
    logic [12:2]     first_x;
    logic [12:0]     first_y;
    logic [3:0][9:0] first_data;

    assign joined_valid = rb_valid && first_valid;
    assign rb_ready     = !first_valid || joined_ready;
    assign joined_held  = first_valid;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        first_valid <= 1'b0;
      end else if (rb_valid && rb_ready) begin
        first_valid <= !first_valid;
      end
    end

    always_ff @(posedge clk) begin
      if (rb_valid && !first_valid) begin
        first_plane <= rb.pos.plane;
        first_x     <= rb.pos.x[12:2];
        first_y     <= rb.pos.y;
        first_data  <= rb.data;
      end
    end

    assign joined.plane = first_plane;
    assign joined.x     = first_x;
    assign joined.y     = first_y;
    assign joined.quad  = (rb.pos.y[0] != first_y[0]);
    assign joined.data  = {rb.data, first_data};
  end

  // register the input beats
  logic        head_valid;
  logic        head_ready;
  stage_beat_t head;

  stream_reg #(
    .WIDTH ($bits(stage_beat_t))
  ) u_rb_reg (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (joined_valid),
    .in_ready  (joined_ready),
    .in_data   (joined),
    .out_valid (head_valid),
    .out_ready (head_ready),
    .out_data  (head)
  );

  // place the head beat in its group
  logic        head_luma;
  logic [13:0] head_width;
  logic [13:0] head_height;
  logic        head_inside;
  logic [6:0]  head_sb_x;
  logic [6:0]  head_sb_y;
  logic [5:2]  head_local_x;
  logic [5:0]  head_local_y;
  logic [13:0] head_pair_x;
  logic        head_narrow;
  logic        head_new_sb;
  place_t      head_place;

  assign head_luma   = (head.plane == PLANE_Y);
  assign head_width  = head_luma ? {coded_w, 3'b000} : {1'b0, coded_w, 2'b00};
  assign head_height = head_luma ? {coded_h, 3'b000} : {1'b0, coded_h, 2'b00};
  assign head_inside = ({1'b0, head.x, 2'b00} < head_width) && ({1'b0, head.y} < head_height);

  assign head_sb_x    = head_luma ? head.x[12:6] : head.x[11:5];
  assign head_sb_y    = head_luma ? head.y[12:6] : head.y[11:5];
  assign head_local_x = head_luma ? head.x[5:2] : {1'b0, head.x[4:2]};
  assign head_local_y = head_luma ? head.y[5:0] : {1'b0, head.y[4:0]};
  assign head_pair_x  = head_luma ? {1'b0, head.x[12:4], 4'b0000} : {1'b0, head.x[12:3], 3'b000};
  assign head_narrow  = head_luma ? (head_pair_x + 14'd8 >= head_width) : (head_pair_x + 14'd4 >= head_width);

  // superblock slots, counted as the beats are placed
  logic       open_sb;
  logic [6:0] open_sb_x;
  logic [6:0] open_sb_y;
  logic [1:0] sb_next;

  assign head_new_sb = !open_sb || (head_sb_x != open_sb_x) || (head_sb_y != open_sb_y);

  // Bit 0 of a group is its half, and bits 7:1 name the pair of groups that
  // make up the same AXI beats. Slots that the coded plane cuts off never
  // arrive, so they count as present.
  always_comb begin
    head_place.group  = head_luma ? {1'b0, head_local_y[5:2], head_local_x[5:3]}
                                  : {2'b10, head_local_y[4:2], head_local_x[4:3], head.plane == PLANE_V};
    head_place.slot   = head.quad ? {head_local_y[1], head_local_x[2]} : head_local_y[1:0];
    head_place.quad   = head.quad;
    head_place.cut    = !head_luma && head_narrow && head.quad;
    head_place.narrow = head_narrow;
    head_place.maker  = head_place.group[0] || (head_luma && head_narrow);
    head_place.tag    = head_new_sb ? sb_next : sb_next - 2'd1;
    head_place.new_sb = head_new_sb;
    head_place.sb_x   = head_sb_x;
    head_place.sb_y   = head_sb_y;
    head_place.data   = head.data;
  end

  // Beats outside the coded plane are dropped here. The head waits for the
  // slice even then, so that its ready stays a register.
  logic   place_in_ready;
  logic   place_valid;
  logic   place_ready;
  place_t place;
  logic   head_move;

  assign head_ready = place_in_ready;
  assign head_move  = head_valid && place_in_ready && head_inside;

  stream_reg #(
    .WIDTH ($bits(place_t))
  ) u_place_reg (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (head_valid && head_inside),
    .in_ready  (place_in_ready),
    .in_data   (head_place),
    .out_valid (place_valid),
    .out_ready (place_ready),
    .out_data  (place)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      open_sb <= 1'b0;
      sb_next <= '0;
    end else if (frame_start) begin
      open_sb <= 1'b0;
    end else if (head_move && head_new_sb) begin
      open_sb <= 1'b1;
      sb_next <= sb_next + 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (head_move && head_new_sb) begin
      open_sb_x <= head_sb_x;
      open_sb_y <= head_sb_y;
    end
  end

  // open-group table
  logic [OPEN-1:0]            entry_valid;
  logic [OPEN-1:0]            entry_closing;
  logic [OPEN-1:0]            entry_written;
  logic [OPEN-1:0][7:0]       entry_group;
  logic [OPEN-1:0][1:0]       entry_tag;
  logic [OPEN-1:0][3:0]       entry_mask;
  logic [OPEN-1:0][3:0][15:0] entry_side;

  // shape of each left luma group, for its right half
  logic [63:0] left_quad;

  // item queue in completion order
  item_t [QUEUE-1:0]     queue_item;
  logic [QUEUE_BITS-1:0] queue_head;
  logic [QUEUE_BITS-1:0] queue_tail;
  logic [QUEUE_BITS:0]   queue_count;

  // update stage
  logic                 update_valid;
  logic [OPEN_BITS-1:0] update_entry;
  logic [7:0]           update_group;
  logic [1:0]           update_slot;
  logic [1:0]           update_bank;
  logic                 update_quad;
  logic [1:0]           update_tag;
  logic                 update_cut;
  logic                 update_narrow;
  logic                 update_maker;
  logic [63:0]          update_main;
  logic [15:0]          update_side;

  // find the group in the open table
  logic                 hit_any;
  logic                 free_any;
  logic                 empty_any;
  logic                 stale;
  logic [OPEN_BITS-1:0] hit_index;
  logic [OPEN_BITS-1:0] free_index;
  logic [OPEN_BITS-1:0] empty_index;
  logic [OPEN_BITS-1:0] new_index;

  always_comb begin
    hit_any     = 1'b0;
    free_any    = 1'b0;
    empty_any   = 1'b0;
    stale       = 1'b0;
    hit_index   = '0;
    free_index  = '0;
    empty_index = '0;
    for (int e = OPEN - 1; e >= 0; e--) begin
      if (entry_valid[e] && !entry_written[e] && (entry_group[e] == place.group)) begin
        if (entry_tag[e] == place.tag) begin
          hit_any   = 1'b1;
          hit_index = OPEN_BITS'(e);
        end else begin
          stale = 1'b1;
        end
      end
      if (!entry_valid[e] || entry_written[e]) begin
        free_any   = 1'b1;
        free_index = OPEN_BITS'(e);
      end
      if (!entry_valid[e]) begin
        empty_any   = 1'b1;
        empty_index = OPEN_BITS'(e);
      end
    end
  end

  // Take an empty entry before one that only keeps a written side word.
  assign new_index = empty_any ? empty_index : free_index;

  // Items made and not yet written out, counted in bands of four rows of a
  // plane, with the superblock slot of the last one made in each band. Every
  // such item in a band has the band's slot, so a beat waits only while its
  // band holds items of another slot, because it may write a word that they
  // will read.
  localparam int BANDS = 24;

  logic [BANDS-1:0][QUEUE_BITS+1:0] band_count;
  logic [BANDS-1:0][1:0]            band_tag;
  logic [BANDS-1:0]                 band_live;
  logic [4:0]                       place_band;
  logic [4:0]                       push_band;
  logic [4:0]                       emit_band;
  logic                             collide;

  function automatic logic [4:0] band_of(logic [7:0] group);
    return group[7] ? {2'b10, group[5:3]} : {1'b0, group[6:3]};
  endfunction

  always_comb begin
    for (int k = 0; k < BANDS; k++) begin
      band_live[k] = (band_count[k] != '0);
    end
  end

  assign place_band = band_of(place.group);

  always_comb begin
    collide = band_live[place_band] && (band_tag[place_band] != place.tag);
    if (update_valid && update_maker && (band_of(update_group) == place_band) && (update_tag != place.tag)) begin
      collide = 1'b1;
    end
  end

  // accept or hold the placed beat
  logic       stall;
  logic       take;
  logic [2:0] sb_count;

  assign stall       = stale || collide
                    || (!hit_any && !free_any)
                    || (place.new_sb && (sb_count == 3'd4))
                    || (queue_count > (QUEUE_BITS + 1)'(QUEUE - 2));
  assign place_ready = !stall;
  assign take        = place_valid && !stall;

  // pass the beat to the update stage
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      update_valid <= 1'b0;
    end else begin
      update_valid <= take;
    end
  end

  always_ff @(posedge clk) begin
    if (take) begin
      update_entry  <= hit_any ? hit_index : new_index;
      update_group  <= place.group;
      update_slot   <= place.slot;
      update_bank   <= word_bank(place.group, place.slot);
      update_quad   <= place.quad;
      update_tag    <= place.tag;
      update_cut    <= place.cut;
      update_narrow <= place.narrow;
      update_maker  <= place.maker;
      update_main   <= place.data[63:0];
      update_side   <= place.data[79:64];
    end
  end

  // size and base of a new superblock
  logic [13:0]      sb_rows_left;
  logic [13:0]      sb_cols_left;
  logic [6:0]       sb_rows;
  logic [6:0]       sb_cols;
  logic [2:0]       sb_wide;
  logic             base_valid;
  logic [1:0]       base_tag;
  logic [6:0]       base_sb_x;
  logic [6:0]       base_sb_y;
  logic [6:0]       base_quarter_beats;
  logic             rows_valid;
  logic [1:0]       rows_tag;
  logic [6:0]       rows_sb_x;
  logic [19:0]      rows_luma;
  logic [19:0]      rows_uv;
  logic [6:0]       rows_quarter_beats;
  logic [3:0][39:7] sb_luma_base;
  logic [3:0][39:7] sb_uv_base;

  assign sb_rows_left = {coded_h, 3'b000} - {place.sb_y, 6'd0};
  assign sb_cols_left = {coded_w, 3'b000} - {place.sb_x, 6'd0};
  assign sb_rows      = (sb_rows_left >= 14'd64) ? 7'd64 : sb_rows_left[6:0];
  assign sb_cols      = (sb_cols_left >= 14'd64) ? 7'd64 : sb_cols_left[6:0];
  assign sb_wide      = sb_cols[6:4] + 3'(|sb_cols[3:0]);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      base_valid <= 1'b0;
      rows_valid <= 1'b0;
    end else begin
      base_valid <= take && place.new_sb;
      rows_valid <= base_valid;
    end
  end

  // A superblock writes 1.5 beats for each luma row of 16 samples, a multiple
  // of four because the rows come in eights.
  always_ff @(posedge clk) begin
    if (take && place.new_sb) begin
      base_tag           <= place.tag;
      base_sb_x          <= place.sb_x;
      base_sb_y          <= place.sb_y;
      base_quarter_beats <= 7'(sb_rows[6:3] * sb_wide * 3'd3);
    end
    if (base_valid) begin
      rows_tag           <= base_tag;
      rows_sb_x          <= base_sb_x;
      rows_luma          <= 20'(base_sb_y * cfg.luma_stride[19:7]);
      rows_uv            <= 20'(base_sb_y * cfg.uv_stride[19:7]);
      rows_quarter_beats <= base_quarter_beats;
    end
  end

  // update the group and make an item when rows complete
  logic [3:0] present;
  logic [3:0] new_mask;
  logic       pair_full;
  logic       closed;
  logic       push;
  item_t      push_item;

  assign present   = update_cut ? 4'b0101 : 4'b1111;
  assign new_mask  = entry_mask[update_entry] | (4'b0001 << update_slot);
  assign pair_full = ((new_mask[2*update_slot[1] +: 2] & present[2*update_slot[1] +: 2]) == present[2*update_slot[1] +: 2]);
  assign closed    = ((new_mask & present) == present);
  assign push      = update_valid && update_maker && (!update_quad || pair_full);

  always_comb begin
    push_item.group  = update_group[7:1];
    push_item.pair   = update_slot[1];
    push_item.rows   = update_quad ? 2'b11 : (2'b01 << update_slot[0]);
    push_item.quad   = {update_quad, (!update_group[7] && update_group[0]) ? left_quad[update_group[6:1]] : update_quad};
    push_item.narrow = update_narrow;
    push_item.tag    = update_tag;
  end

  always_ff @(posedge clk) begin
    if (update_valid && !update_group[7] && !update_group[0]) begin
      left_quad[update_group[6:1]] <= update_quad;
    end
  end

  // Pick a complete group a cycle ahead of its side-word write. The pick clears
  // its closing flag, and the entry stays in the table until the write.
  logic                 side_valid;
  logic [OPEN_BITS-1:0] side_entry;
  logic [7:0]           done_group;
  logic [63:0]          side_word;
  logic                 side_write;
  logic                 side_pick_any;
  logic [OPEN_BITS-1:0] side_pick;
  logic                 side_load;

  always_comb begin
    side_pick_any = 1'b0;
    side_pick     = '0;
    for (int e = OPEN - 1; e >= 0; e--) begin
      if (entry_valid[e] && entry_closing[e]) begin
        side_pick_any = 1'b1;
        side_pick     = OPEN_BITS'(e);
      end
    end
  end

  assign side_write = side_valid && !(update_valid && (update_bank == done_group[1:0]));
  assign side_load  = (!side_valid || side_write) && side_pick_any;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      side_valid <= 1'b0;
    end else if (!side_valid || side_write) begin
      side_valid <= side_pick_any;
    end
  end

  always_ff @(posedge clk) begin
    if (side_load) begin
      side_entry <= side_pick;
      done_group <= entry_group[side_pick];
      side_word  <= entry_side[side_pick];
    end
  end

  // Update the open table. Written entries of the slot that a new superblock
  // takes are dropped, because their tag now names the new one.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_valid   <= '0;
      entry_closing <= '0;
      entry_written <= '0;
    end else begin
      if (take && place.new_sb) begin
        for (int e = 0; e < OPEN; e++) begin
          if (entry_written[e] && (entry_tag[e] == place.tag)) begin
            entry_valid[e] <= 1'b0;
          end
        end
      end
      if (side_load) begin
        entry_closing[side_pick] <= 1'b0;
      end
      if (take && !hit_any) begin
        entry_valid[new_index]   <= 1'b1;
        entry_closing[new_index] <= 1'b0;
        entry_written[new_index] <= 1'b0;
      end
      if (update_valid && closed) begin
        entry_closing[update_entry] <= 1'b1;
      end
      if (side_write) begin
        entry_written[side_entry] <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (take && !hit_any) begin
      entry_group[new_index] <= place.group;
      entry_tag[new_index]   <= place.tag;
      entry_mask[new_index]  <= '0;
    end
    if (update_valid) begin
      entry_mask[update_entry]              <= new_mask;
      entry_side[update_entry][update_slot] <= update_side;
    end
  end

  // queue the items
  logic queue_pop;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_head  <= '0;
      queue_tail  <= '0;
      queue_count <= '0;
    end else begin
      if (push) begin
        queue_tail <= queue_tail + 1'b1;
      end
      if (queue_pop) begin
        queue_head <= queue_head + 1'b1;
      end
      queue_count <= queue_count + (QUEUE_BITS + 1)'(push) - (QUEUE_BITS + 1)'(queue_pop);
    end
  end

  always_ff @(posedge clk) begin
    if (push) begin
      queue_item[queue_tail] <= push_item;
    end
  end

  // recent side words read back from the banks
  logic [CACHE-1:0]        cache_valid;
  logic [CACHE-1:0][7:0]   cache_group;
  logic [CACHE-1:0][1:0]   cache_tag;
  logic [CACHE-1:0][63:0]  cache_word;
  logic [CACHE_BITS-1:0]   cache_next;

  // Look up the side words of the next item in the open table and the cache.
  // Only the two parts of the item's pair of rows are kept. A group that is
  // no longer in the table has its side word in the bank.
  logic             select_valid;
  item_t            select_item;
  logic             select_move;
  logic [1:0]       select_found;
  logic [1:0][31:0] select_parts;
  logic [18:0]      select_offset;
  logic [5:0]       select_row;
  logic [19:7]      select_stride;

  always_comb begin
    select_found = '0;
    select_parts = '0;
    for (int h = 0; h < 2; h++) begin
      for (int c = 0; c < CACHE; c++) begin
        if (cache_valid[c] && (cache_group[c] == {select_item.group[7:1], 1'(h)}) && (cache_tag[c] == select_item.tag)) begin
          select_found[h] = 1'b1;
          select_parts[h] = cache_word[c][32*int'(select_item.pair) +: 32];
        end
      end
      for (int e = 0; e < OPEN; e++) begin
        if (entry_valid[e] && (entry_group[e] == {select_item.group[7:1], 1'(h)}) && (entry_tag[e] == select_item.tag)) begin
          select_found[h] = 1'b1;
          select_parts[h] = {entry_side[e][2*int'(select_item.pair) + 1], entry_side[e][2*int'(select_item.pair)]};
        end
      end
    end
  end

  // offset of the first row that the item writes, in 128-byte units
  assign select_row    = {!select_item.group[7] && select_item.group[6], select_item.group[5:3], select_item.pair,
                          select_item.rows == 2'b10};
  assign select_offset = 19'(select_row * select_stride);

  // staged item, one step ahead of its buffer
  logic             staged_valid;
  item_t            staged_item;
  logic [1:0]       staged_found;
  logic [1:0][31:0] staged_parts;
  logic [18:0]      staged_offset;
  logic [1:0]       staged_half;
  logic [3:0]       staged_need_main;
  logic             staged_move;

  assign staged_half[0] = 1'b1;
  assign staged_half[1] = !(staged_item.narrow && !staged_item.group[7]);

  // main words in bank order
  always_comb begin
    logic [3:0] need_slot;
    for (int l = 0; l < 4; l++) begin
      if (staged_item.quad[l / 2]) begin
        need_slot[l] = staged_half[l / 2] && !(staged_item.narrow && staged_item.group[7] && (l % 2 == 1));
      end else begin
        need_slot[l] = staged_half[l / 2] && staged_item.rows[l % 2];
      end
    end
    for (int b = 0; b < 4; b++) begin
      staged_need_main[b] = need_slot[2'(b) ^ {staged_item.pair, staged_item.group[1]}];
    end
  end

  // move the items toward the buffers
  item_t queue_next;

  assign queue_next  = queue_item[queue_head];
  assign queue_pop   = (queue_count != '0) && (!select_valid || select_move);
  assign select_move = select_valid && (!staged_valid || staged_move);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      select_valid <= 1'b0;
      staged_valid <= 1'b0;
    end else begin
      if (!select_valid || select_move) begin
        select_valid <= (queue_count != '0);
      end
      if (!staged_valid || staged_move) begin
        staged_valid <= select_valid;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (queue_pop) begin
      select_item   <= queue_next;
      select_stride <= queue_next.group[7] ? cfg.uv_stride[19:7] : cfg.luma_stride[19:7];
    end
    if (select_move) begin
      staged_item   <= select_item;
      staged_found  <= select_found;
      staged_parts  <= select_parts;
      staged_offset <= select_offset;
    end
  end

  // Drain buffers keep the main words of an item in bank order and the side
  // parts of its pair of rows for each half.
  logic [BUFS-1:0]            buffer_busy;
  held_t [BUFS-1:0]           buffer_item;
  logic [BUFS-1:0][4:0]       buffer_need;
  logic [BUFS-1:0][5:0]       buffer_wants;
  logic [BUFS-1:0][5:0]       buffer_issued;
  logic [BUFS-1:0][5:0]       buffer_got;
  logic [BUFS-1:0][3:0][63:0] buffer_word;
  logic [BUFS-1:0][1:0][31:0] buffer_side;
  logic [BUFS-1:0][39:7]      buffer_addr;
  logic [BUFS-1:0][1:0]       buffer_left;
  logic [BUF_BITS-1:0]        fill_sel;
  logic [BUFS-1:0]            emit_one;
  logic [BUFS-1:0]            reading;

  assign staged_move = staged_valid && !buffer_busy[fill_sel];

  // The left side word is always needed, the right one unless the coded luma
  // plane ends in the middle of the beat.
  always_comb begin
    for (int n = 0; n < BUFS; n++) begin
      buffer_wants[n] = {buffer_need[n][4], 1'b1, buffer_need[n][3:0]};
      reading[n]      = buffer_busy[n] && ((buffer_wants[n] & ~buffer_issued[n]) != '0);
    end
  end

  // Issue reads where the banks are free of writes. Each bank takes the oldest
  // buffer that asks for it, and a buffer asks for its main word before its
  // side word. The staged item, which takes its buffer in the same cycle, comes
  // last.
  logic [3:0]                 bank_write;
  logic [3:0][BUFS-1:0]       ask_main;
  logic [3:0][BUFS-1:0]       ask_side;
  logic [3:0][BUFS-1:0]       ask;
  logic [3:0]                 staged_main;
  logic [3:0]                 staged_side;
  logic [BUFS-1:0]            from_oldest;
  logic [3:0][BUFS-1:0]       pick;
  logic [3:0][BUFS-1:0]       grant_main;
  logic [3:0][BUFS-1:0]       grant_side;
  logic [3:0]                 grant_staged_main;
  logic [3:0]                 grant_staged_side;
  logic [3:0]                 bank_read;
  logic [3:0][7:0]            read_addr;
  logic [3:0][BUF_BITS-1:0]   read_buf;
  logic [3:0]                 read_side;
  logic [3:0]                 read_pair;
  logic [3:0][7:2]            read_group;
  logic [3:0][1:0]            read_tag;

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      bank_write[b] = (update_valid && (update_bank == 2'(b))) || (side_write && (done_group[1:0] == 2'(b)));
    end
  end

  // The side word of half h lies in bank {group[1], h}.
  always_comb begin
    for (int b = 0; b < 4; b++) begin
      for (int n = 0; n < BUFS; n++) begin
        ask_main[b][n] = buffer_busy[n] && buffer_wants[n][b] && !buffer_issued[n][b];
        ask_side[b][n] = buffer_busy[n] && buffer_wants[n][4 + b % 2] && !buffer_issued[n][4 + b % 2]
                      && (buffer_item[n].group[1] == 1'(b / 2));
        ask[b][n]      = ask_main[b][n] || ask_side[b][n];
      end
      staged_main[b] = staged_move && staged_need_main[b];
      staged_side[b] = staged_move && staged_half[b % 2] && !staged_found[b % 2] && (staged_item.group[1] == 1'(b / 2));
    end
  end

  // buffers from the oldest one on
  always_comb begin
    from_oldest[0] = emit_one[0];
    for (int n = 1; n < BUFS; n++) begin
      from_oldest[n] = from_oldest[n - 1] || emit_one[n];
    end
  end

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      logic [BUFS-1:0] first;
      logic            found;
      first = ask[b] & from_oldest;
      if (first == '0) begin
        first = ask[b];
      end
      found = 1'b0;
      for (int n = 0; n < BUFS; n++) begin
        pick[b][n] = first[n] && !found && !bank_write[b];
        found      = found || first[n];
      end
      grant_main[b]        = pick[b] & ask_main[b];
      grant_side[b]        = pick[b] & ~ask_main[b];
      grant_staged_main[b] = !bank_write[b] && (ask[b] == '0) && staged_main[b];
      grant_staged_side[b] = !bank_write[b] && (ask[b] == '0) && !staged_main[b] && staged_side[b];
    end
  end

  // reads given to each buffer
  logic [BUFS-1:0][5:0] issued_now;

  always_comb begin
    for (int n = 0; n < BUFS; n++) begin
      issued_now[n] = {grant_side[1][n] || grant_side[3][n], grant_side[0][n] || grant_side[2][n],
                       grant_main[3][n], grant_main[2][n], grant_main[1][n], grant_main[0][n]};
    end
  end

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      bank_read[b]  = (pick[b] != '0) || grant_staged_main[b] || grant_staged_side[b];
      read_side[b]  = (grant_side[b] != '0) || grant_staged_side[b];
      read_addr[b]  = grant_staged_main[b] ? {staged_item.group, staged_item.pair} : {2'b11, staged_item.group[7:2]};
      read_buf[b]   = fill_sel;
      read_pair[b]  = staged_item.pair;
      read_group[b] = staged_item.group[7:2];
      read_tag[b]   = staged_item.tag;
      for (int n = 0; n < BUFS; n++) begin
        if (grant_main[b][n]) begin
          read_addr[b] = {buffer_item[n].group, buffer_item[n].pair};
        end
        if (grant_side[b][n]) begin
          read_addr[b] = {2'b11, buffer_item[n].group[7:2]};
        end
        if (pick[b][n]) begin
          read_buf[b]   = BUF_BITS'(n);
          read_pair[b]  = buffer_item[n].pair;
          read_group[b] = buffer_item[n].group[7:2];
          read_tag[b]   = buffer_item[n].tag;
        end
      end
    end
  end

  // drive the staging banks
  logic [3:0]       bank_ce;
  logic [3:0]       bank_we;
  logic [3:0][7:0]  bank_addr;
  logic [3:0][63:0] bank_wdata;
  logic [3:0][63:0] bank_rdata;

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      bank_ce[b]    = bank_write[b] || bank_read[b];
      bank_we[b]    = bank_write[b];
      bank_addr[b]  = read_addr[b];
      bank_wdata[b] = update_main;
      if (update_valid && (update_bank == 2'(b))) begin
        bank_addr[b] = {update_group[7:1], update_slot[1]};
      end else if (side_write && (done_group[1:0] == 2'(b))) begin
        bank_addr[b]  = {2'b11, done_group[7:2]};
        bank_wdata[b] = side_word;
      end
    end
  end

  sram_256x64 u_wb_bank [3:0] (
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

  // remember where each read word goes
  logic [3:0]                capture;
  logic [3:0][BUF_BITS-1:0]  capture_buf;
  logic [3:0]                capture_side;
  logic [3:0]                capture_pair;
  logic [3:0][7:2]           capture_group;
  logic [3:0][1:0]           capture_tag;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      capture <= '0;
    end else begin
      capture <= bank_read;
    end
  end

  always_ff @(posedge clk) begin
    capture_buf   <= read_buf;
    capture_side  <= read_side;
    capture_pair  <= read_pair;
    capture_group <= read_group;
    capture_tag   <= read_tag;
  end

  // Fill the cache with the side words read, dropping the slot that a new
  // superblock takes. The bank of a side word gives the low bits of its group.
  logic [3:0]                 cache_fill;
  logic [3:0][CACHE_BITS-1:0] cache_fill_slot;
  logic [CACHE_BITS-1:0]      cache_after;

  always_comb begin
    cache_after = cache_next;
    for (int b = 0; b < 4; b++) begin
      cache_fill[b]      = capture[b] && capture_side[b];
      cache_fill_slot[b] = cache_after;
      cache_after        = cache_after + CACHE_BITS'(cache_fill[b]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cache_valid <= '0;
      cache_next  <= '0;
    end else begin
      if (take && place.new_sb) begin
        for (int c = 0; c < CACHE; c++) begin
          if (cache_tag[c] == place.tag) begin
            cache_valid[c] <= 1'b0;
          end
        end
      end
      for (int b = 0; b < 4; b++) begin
        if (cache_fill[b]) begin
          cache_valid[cache_fill_slot[b]] <= 1'b1;
        end
      end
      cache_next <= cache_after;
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < 4; b++) begin
      if (cache_fill[b]) begin
        cache_group[cache_fill_slot[b]] <= {capture_group[b], 2'(b)};
        cache_tag[cache_fill_slot[b]]   <= capture_tag[b];
        cache_word[cache_fill_slot[b]]  <= bank_rdata[b];
      end
    end
  end

  // emission
  logic                out_valid;
  logic [39:5]         out_addr;
  logic [15:0][9:0]    out_samples;
  logic                out_narrow;
  logic                aw_sent;
  logic                w_sent;
  logic                out_done;
  logic                emit;
  logic                emit_last;
  logic [6:0]          inflight;
  logic [BUFS-1:0]     complete;
  logic [3:0][63:0]    emit_words;
  logic [1:0][31:0]    emit_sides;
  held_t               emit_item;
  logic [1:0]          emit_left;
  logic [39:7]         emit_base;
  logic                emit_row;

  always_comb begin
    for (int n = 0; n < BUFS; n++) begin
      complete[n] = buffer_busy[n] && (buffer_got[n] == buffer_wants[n]);
    end
  end

  // select the oldest buffer
  always_comb begin
    emit_words = '0;
    emit_sides = '0;
    emit_item  = '0;
    emit_left  = '0;
    emit_base  = '0;
    for (int n = 0; n < BUFS; n++) begin
      emit_words = emit_words | (buffer_word[n] & {256{emit_one[n]}});
      emit_sides = emit_sides | (buffer_side[n] & {64{emit_one[n]}});
      emit_item  = emit_item | (buffer_item[n] & {$bits(held_t){emit_one[n]}});
      emit_left  = emit_left | (buffer_left[n] & {2{emit_one[n]}});
      emit_base  = emit_base | (buffer_addr[n] & {33{emit_one[n]}});
    end
  end

  assign emit_row  = !emit_left[0];
  assign out_done  = out_valid && (aw_sent || aw_ready) && (w_sent || w_ready);
  assign emit      = ((complete & emit_one) != '0) && (!out_valid || out_done) && (inflight != 7'(MAX_WRITES));
  assign emit_last = emit_row || (emit_left == 2'b01);

  // claim and free buffers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      buffer_busy <= '0;
      fill_sel    <= '0;
      emit_one    <= BUFS'(1);
    end else begin
      if (emit && emit_last) begin
        buffer_busy <= buffer_busy & ~emit_one;
        emit_one    <= {emit_one[BUFS-2:0], emit_one[BUFS-1]};
      end
      if (staged_move) begin
        buffer_busy[fill_sel] <= 1'b1;
        fill_sel              <= (fill_sel == BUF_BITS'(BUFS - 1)) ? '0 : fill_sel + 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (staged_move) begin
      buffer_item[fill_sel]   <= '{group: staged_item.group, pair: staged_item.pair, quad: staged_item.quad,
                                   narrow: staged_item.narrow, tag: staged_item.tag};
      buffer_need[fill_sel]   <= {staged_half[1], staged_need_main};
      buffer_issued[fill_sel] <= {(grant_staged_side[3:2] | grant_staged_side[1:0]) | (staged_found & staged_half), grant_staged_main};
      buffer_left[fill_sel]   <= staged_item.rows;
      buffer_addr[fill_sel]   <= (staged_item.group[7] ? sb_uv_base[staged_item.tag] : sb_luma_base[staged_item.tag])
                               + {14'd0, staged_offset};
      for (int h = 0; h < 2; h++) begin
        if (staged_found[h]) begin
          buffer_side[fill_sel][h] <= staged_parts[h];
        end
      end
    end
    for (int n = 0; n < BUFS; n++) begin
      if (issued_now[n] != '0) begin
        buffer_issued[n] <= buffer_issued[n] | issued_now[n];
      end
    end
    for (int n = 0; n < BUFS; n++) begin
      if (staged_move && (fill_sel == BUF_BITS'(n))) begin
        buffer_got[n] <= {staged_found & staged_half, 4'b0000};
      end else begin
        for (int b = 0; b < 4; b++) begin
          if (capture[b] && (capture_buf[b] == BUF_BITS'(n))) begin
            if (capture_side[b]) begin
              buffer_got[n][4 + b % 2] <= 1'b1;
            end else begin
              buffer_got[n][b] <= 1'b1;
            end
          end
        end
      end
      for (int b = 0; b < 4; b++) begin
        if (capture[b] && (capture_buf[b] == BUF_BITS'(n))) begin
          if (capture_side[b]) begin
            buffer_side[n][b % 2] <= bank_rdata[b][32*int'(capture_pair[b]) +: 32];
          end else begin
            buffer_word[n][b] <= bank_rdata[b];
          end
        end
      end
    end
    for (int n = 0; n < BUFS; n++) begin
      if (emit && !emit_last && emit_one[n]) begin
        buffer_left[n] <= 2'b10;
      end
    end
  end

  // count the items of each band
  assign push_band = band_of(update_group);
  assign emit_band = band_of({emit_item.group, 1'b0});

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      band_count <= '0;
    end else begin
      for (int k = 0; k < BANDS; k++) begin
        band_count[k] <= band_count[k] + (QUEUE_BITS + 2)'(push && (push_band == 5'(k)))
                                       - (QUEUE_BITS + 2)'(emit && emit_last && (emit_band == 5'(k)));
      end
    end
  end

  always_ff @(posedge clk) begin
    if (push) begin
      band_tag[push_band] <= update_tag;
    end
  end

  // Put the words of the oldest buffer back in slot order and format the row
  // in AXI sample order.
  logic [3:0][79:0]       emit_slot;
  logic [1:0][7:0][9:0]   half_samples;
  logic [15:0][9:0]       emit_samples;

  always_comb begin
    for (int l = 0; l < 4; l++) begin
      emit_slot[l] = {emit_sides[l / 2][16*(l % 2) +: 16], emit_words[2'(l) ^ {emit_item.pair, emit_item.group[1]}]};
    end
    for (int h = 0; h < 2; h++) begin
      for (int c = 0; c < 8; c++) begin
        if (!emit_item.quad[h]) begin
          half_samples[h][c] = emit_slot[2*h + int'(emit_row)][10*c +: 10];
        end else if (c < 4) begin
          half_samples[h][c] = emit_slot[2*h][10*(4*int'(emit_row) + c) +: 10];
        end else begin
          half_samples[h][c] = emit_slot[2*h + 1][10*(4*int'(emit_row) + c - 4) +: 10];
        end
      end
    end
    for (int j = 0; j < 16; j++) begin
      emit_samples[j] = emit_item.group[7] ? half_samples[j % 2][j / 2] : half_samples[j / 8][j % 8];
    end
  end

  // load the output beat
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      aw_sent   <= 1'b0;
      w_sent    <= 1'b0;
    end else begin
      if (emit) begin
        out_valid <= 1'b1;
      end else if (out_done) begin
        out_valid <= 1'b0;
      end
      if (emit || out_done) begin
        aw_sent <= 1'b0;
        w_sent  <= 1'b0;
      end else begin
        aw_sent <= aw_sent || (aw_valid && aw_ready);
        w_sent  <= w_sent || (w_valid && w_ready);
      end
    end
  end

  // The second row of an item always follows its first, so its address is the
  // last one plus the stride.
  logic out_follow;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_follow <= 1'b0;
    end else if (emit) begin
      out_follow <= !emit_last;
    end
  end

  always_ff @(posedge clk) begin
    if (emit) begin
      out_addr    <= out_follow ? {out_addr[39:7] + {20'd0, emit_item.group[7] ? cfg.uv_stride[19:7] : cfg.luma_stride[19:7]}, out_addr[6:5]}
                                : {emit_base, emit_item.group[2:1]};
      out_narrow  <= emit_item.narrow;
      out_samples <= emit_samples;
    end
  end

  assign aw_valid = out_valid && !aw_sent;
  assign w_valid  = out_valid && !w_sent;
  assign aw_addr   = out_addr;
  assign w_narrow  = out_narrow;
  assign w_samples = out_samples;

  // retire superblocks in order
  logic [3:0][8:0]  sb_left;
  logic [1:0]       sb_first;
  logic             b_fire;
  logic             sb_retire;

  assign b_fire    = b_valid && b_ready;
  assign sb_retire = b_fire && (sb_left[sb_first] == 9'd1);

  // Bases and strides are multiples of 128 bytes, so the addresses are added
  // from bit 7 on.
  always_ff @(posedge clk) begin
    if (rows_valid) begin
      sb_luma_base[rows_tag] <= cfg.luma_base[39:7] + {7'd0, rows_luma, 6'd0} + {26'd0, rows_sb_x};
      sb_uv_base[rows_tag]   <= cfg.uv_base[39:7] + {8'd0, rows_uv, 5'd0} + {26'd0, rows_sb_x};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sb_left <= '0;
    end else begin
      if (rows_valid) begin
        sb_left[rows_tag] <= {rows_quarter_beats, 2'b00};
      end
      if (b_fire) begin
        sb_left[sb_first] <= sb_left[sb_first] - 9'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sb_first <= '0;
      sb_count <= '0;
    end else begin
      if (sb_retire) begin
        sb_first <= sb_first + 2'd1;
      end
      sb_count <= sb_count + 3'(take && place.new_sb) - 3'(sb_retire);
    end
  end

  // count writes in flight
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      inflight <= '0;
    end else begin
      inflight <= inflight + 7'(emit) - 7'(b_fire);
    end
  end

  // advance the pointer and raise events
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      b_ready          <= 1'b0;
      wb_sb_done       <= '0;
      frame_drained    <= 1'b1;
      ev_frame_done    <= 1'b0;
      ev_axi_error     <= 1'b0;
      ev_staging_stall <= 1'b0;
    end else begin
      b_ready          <= 1'b1;
      ev_frame_done    <= 1'b0;
      ev_axi_error     <= b_fire && (b_resp != 2'b00);
      ev_staging_stall <= rb_valid && !rb_ready;
      if (frame_start) begin
        wb_sb_done    <= '0;
        frame_drained <= 1'b0;
      end else if (sb_retire) begin
        wb_sb_done <= wb_sb_done + 16'd1;
        if (wb_sb_done + 16'd1 == frame_sbs) begin
          frame_drained <= 1'b1;
          ev_frame_done <= 1'b1;
        end
      end
    end
  end

  // Stay busy while an event is raised, so that it falls before the clock gate closes.
  assign idle = !joined_held && !head_valid && !place_valid && !update_valid && !base_valid && !rows_valid
             && ((entry_valid & ~entry_written) == '0) && !side_valid && (queue_count == '0)
             && !select_valid && !staged_valid && (buffer_busy == '0) && (capture == '0)
             && !out_valid && (inflight == '0)
             && !ev_frame_done && !ev_axi_error && !ev_staging_stall;

endmodule
