// Write-back stage

module wb_stage
  import pibc_pkg::*;
(
  input  logic         clk,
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
  output logic [39:0]  aw_addr,

  output logic         w_valid,
  input  logic         w_ready,
  output logic [255:0] w_data,
  output logic [31:0]  w_strb,

  input  logic         b_valid,
  output logic         b_ready,
  input  logic [1:0]   b_resp,

  output logic [15:0]  wb_sb_done,
  output logic         frame_drained,
  output logic         ev_frame_done,
  output logic         ev_axi_error,
  output logic         ev_staging_stall
);

  // A group is an 8x4 area of one half of an AXI beat: the left or right eight
  // luma columns, or the U or V plane of eight chroma columns. Its four slots
  // each hold one reconstructed beat, 64 bits in a bank word and 16 bits in the
  // group's side word. The banks have no write mask, so the side bits of an open
  // group wait in the open table until the group is complete. A complete group
  // stays in the table after its side word is written, until its entry is needed,
  // so that the rows read after it find the side word there.
  localparam int OPEN       = 12;
  localparam int OPEN_W     = 4;
  localparam int QUEUE      = 32;
  localparam int QUEUE_W    = 5;
  localparam int BUFS       = 3;
  localparam int CACHE      = 2;
  localparam int MAX_WRITES = 16;

  // An item is one or two rows of AXI beats, made when the second half of the
  // rows arrives: the right half, the V plane, or the left half when the coded
  // plane ends at the middle of the beat.
  typedef struct packed {
    logic [7:0]        group;
    logic              pair;
    logic [1:0]        rows;
    logic [1:0]        quad;
    logic              narrow;
    logic [1:0]        tag;
  } item_t;

  // coded plane size
  logic [13:0] coded_w;
  logic [13:0] coded_h;

  always_ff @(posedge clk) begin
    coded_w <= {cfg.width[13:3] + 11'(|cfg.width[2:0]), 3'b000};
    coded_h <= {cfg.height[13:3] + 11'(|cfg.height[2:0]), 3'b000};
  end

  // input register
  logic        head_valid;
  logic        head_ready;
  recon_beat_t head;

  stream_reg #(
    .WIDTH ($bits(recon_beat_t))
  ) u_rb_reg (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (rb_valid),
    .in_ready  (rb_ready),
    .in_data   (rb),
    .out_valid (head_valid),
    .out_ready (head_ready),
    .out_data  (head)
  );

  // place the head beat in its group
  logic        head_luma;
  logic [13:0] head_lim_w;
  logic [13:0] head_lim_h;
  logic        head_inside;
  logic [6:0]  head_sbx;
  logic [6:0]  head_sby;
  logic [5:2]  head_lx;
  logic [5:0]  head_ly;
  logic [79:0] head_bits;
  logic [7:0]  head_group;
  logic [1:0]  head_slot;
  logic [1:0]  head_bank;
  logic [7:0]  head_addr;
  logic [13:0] head_pair_x;
  logic        head_narrow;
  logic [3:0]  head_present;
  logic        head_maker;

  assign head_luma   = (head.pos.plane == PLANE_Y);
  assign head_lim_w  = head_luma ? coded_w : {1'b0, coded_w[13:1]};
  assign head_lim_h  = head_luma ? coded_h : {1'b0, coded_h[13:1]};
  assign head_inside = ({1'b0, head.pos.x} < head_lim_w) && ({1'b0, head.pos.y} < head_lim_h);

  assign head_sbx  = head_luma ? head.pos.x[12:6] : head.pos.x[11:5];
  assign head_sby  = head_luma ? head.pos.y[12:6] : head.pos.y[11:5];
  assign head_lx   = head_luma ? head.pos.x[5:2] : {1'b0, head.pos.x[4:2]};
  assign head_ly   = head_luma ? head.pos.y[5:0] : {1'b0, head.pos.y[4:0]};
  assign head_bits = head.data;

  // Bit 0 of a group is its half, and bits 7:1 name the pair of groups that
  // make up the same AXI beats.
  assign head_group = head_luma ? {1'b0, head_ly[5:2], head_lx[5:3]}
                                : {2'b10, head_ly[4:2], head_lx[4:3], head.pos.plane == PLANE_V};
  assign head_slot  = head.pos.quad ? {head_ly[1], head_lx[2]} : head_ly[1:0];
  assign head_bank  = {head_group[0], head_slot[0] ^ head_group[1]};
  assign head_addr  = {head_group[7:1], head_slot[1]};

  // Slots that the coded plane cuts off never arrive, so they count as present.
  assign head_pair_x  = head_luma ? {1'b0, head.pos.x[12:4], 4'b0000} : {1'b0, head.pos.x[12:3], 3'b000};
  assign head_narrow  = head_luma ? (head_pair_x + 14'd8 >= head_lim_w) : (head_pair_x + 14'd4 >= head_lim_w);
  assign head_present = (!head_luma && head_narrow && head.pos.quad) ? 4'b0101 : 4'b1111;
  assign head_maker   = head_group[0] || (head_luma && head_narrow);

  // superblock tracking
  logic             sb_open;
  logic [6:0]       cur_sbx;
  logic [6:0]       cur_sby;
  logic [1:0]       sb_wr;
  logic [1:0]       sb_rd;
  logic [2:0]       sb_count;
  logic             head_new_sb;
  logic [1:0]       head_tag;
  logic [3:0][39:0] sb_luma_base;
  logic [3:0][39:0] sb_uv_base;
  logic [3:0][8:0]  sb_left;

  assign head_new_sb = !sb_open || (head_sbx != cur_sbx) || (head_sby != cur_sby);
  assign head_tag    = head_new_sb ? sb_wr : sb_wr - 2'd1;

  // open-group table
  logic [OPEN-1:0]            ent_valid;
  logic [OPEN-1:0]            ent_closing;
  logic [OPEN-1:0]            ent_written;
  logic [OPEN-1:0][7:0]       ent_group;
  logic [OPEN-1:0][1:0]       ent_tag;
  logic [OPEN-1:0][3:0]       ent_mask;
  logic [OPEN-1:0][3:0][15:0] ent_side;

  // shape of each left luma group, which its right half needs to read it back
  logic [63:0] left_quad;

  // item queue in completion order
  item_t [QUEUE-1:0]  q_item;
  logic [QUEUE-1:0]   q_live;
  logic [QUEUE_W-1:0] q_head;
  logic [QUEUE_W-1:0] q_tail;
  logic [QUEUE_W:0]   q_count;

  // issue window of two items, the older one first
  logic [1:0]  iss_valid;
  item_t [1:0] iss;

  // update stage registers
  logic              s2_valid;
  logic [OPEN_W-1:0] s2_entry;
  logic [7:0]        s2_group;
  logic [1:0]        s2_slot;
  logic [1:0]        s2_bank;
  logic [7:0]        s2_addr;
  logic              s2_quad;
  logic [1:0]        s2_tag;
  logic [3:0]        s2_present;
  logic              s2_narrow;
  logic              s2_maker;
  logic              s2_luma;
  logic [63:0]       s2_main;
  logic [15:0]       s2_side;
  logic              s2_new_sb;
  logic [6:0]        s2_sbx;
  logic [19:0]       s2_luma_rows;
  logic [19:0]       s2_uv_rows;
  logic [8:0]        s2_beats;

  // find the group in the open table
  logic              hit_any;
  logic              free_any;
  logic              empty_any;
  logic              stale;
  logic [OPEN_W-1:0] hit_index;
  logic [OPEN_W-1:0] free_index;
  logic [OPEN_W-1:0] empty_index;
  logic [OPEN_W-1:0] new_index;

  always_comb begin
    hit_any     = 1'b0;
    free_any    = 1'b0;
    empty_any   = 1'b0;
    stale       = 1'b0;
    hit_index   = '0;
    free_index  = '0;
    empty_index = '0;
    for (int e = OPEN - 1; e >= 0; e--) begin
      if (ent_valid[e] && !ent_written[e] && (ent_group[e] == head_group)) begin
        if (ent_tag[e] == head_tag) begin
          hit_any   = 1'b1;
          hit_index = OPEN_W'(e);
        end else begin
          stale = 1'b1;
        end
      end
      if (!ent_valid[e] || ent_written[e]) begin
        free_any   = 1'b1;
        free_index = OPEN_W'(e);
      end
      if (!ent_valid[e]) begin
        empty_any   = 1'b1;
        empty_index = OPEN_W'(e);
      end
    end
  end

  // Take an empty entry before one that only keeps a written side word.
  assign new_index = empty_any ? empty_index : free_index;

  // An item of an older superblock owns the words of its pair until they are read.
  logic collide;

  always_comb begin
    collide = stale || (s2_valid && (s2_group[7:1] == head_group[7:1]) && (s2_tag != head_tag));
    for (int k = 0; k < 2; k++) begin
      if (iss_valid[k] && (iss[k].group[7:1] == head_group[7:1]) && (iss[k].tag != head_tag)) begin
        collide = 1'b1;
      end
    end
    for (int i = 0; i < QUEUE; i++) begin
      if (q_live[i] && (q_item[i].group[7:1] == head_group[7:1]) && (q_item[i].tag != head_tag)) begin
        collide = 1'b1;
      end
    end
  end

  // accept or hold the head beat
  logic stall;
  logic take;

  assign stall = collide
              || (!hit_any && !free_any)
              || (head_new_sb && (sb_count == 3'd4))
              || (q_count > (QUEUE_W + 1)'(QUEUE - 2));
  assign head_ready = !head_inside || !stall;
  assign take       = head_valid && head_inside && !stall;

  // size of a new superblock
  logic [13:0] sb_rows_left;
  logic [13:0] sb_cols_left;
  logic [6:0]  sb_rows;
  logic [6:0]  sb_cols;
  logic [2:0]  sb_wide;

  assign sb_rows_left = coded_h - {head_sby, 6'd0};
  assign sb_cols_left = coded_w - {head_sbx, 6'd0};
  assign sb_rows      = (sb_rows_left >= 14'd64) ? 7'd64 : sb_rows_left[6:0];
  assign sb_cols      = (sb_cols_left >= 14'd64) ? 7'd64 : sb_cols_left[6:0];
  assign sb_wide      = sb_cols[6:4] + 3'(|sb_cols[3:0]);

  // superblock state
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sb_open <= 1'b0;
      sb_wr   <= '0;
    end else if (frame_start) begin
      sb_open <= 1'b0;
    end else if (take && head_new_sb) begin
      sb_open <= 1'b1;
      sb_wr   <= sb_wr + 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (take && head_new_sb) begin
      cur_sbx <= head_sbx;
      cur_sby <= head_sby;
    end
  end

  // pass the beat to the update stage
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s2_valid  <= 1'b0;
      s2_new_sb <= 1'b0;
    end else begin
      s2_valid  <= take;
      s2_new_sb <= take && head_new_sb;
    end
  end

  always_ff @(posedge clk) begin
    if (take) begin
      s2_entry   <= hit_any ? hit_index : new_index;
      s2_group   <= head_group;
      s2_slot    <= head_slot;
      s2_bank    <= head_bank;
      s2_addr    <= head_addr;
      s2_quad    <= head.pos.quad;
      s2_tag     <= head_tag;
      s2_present <= head_present;
      s2_narrow  <= head_narrow;
      s2_maker   <= head_maker;
      s2_luma    <= head_luma;
      s2_main    <= head_bits[63:0];
      s2_side    <= head_bits[79:64];
    end
    if (take && head_new_sb) begin
      s2_sbx       <= head_sbx;
      s2_luma_rows <= 20'(head_sby * cfg.luma_stride[19:7]);
      s2_uv_rows   <= 20'(head_sby * cfg.uv_stride[19:7]);
      s2_beats     <= 9'((10'(sb_rows) * 10'(sb_wide) * 10'd3) >> 1);
    end
  end

  // update the group and make an item when rows complete
  logic [3:0] upd_mask;
  logic       upd_pair_full;
  logic       upd_closed;
  logic       push;
  item_t      push_item;

  assign upd_mask      = ent_mask[s2_entry] | (4'b0001 << s2_slot);
  assign upd_pair_full = ((upd_mask[2*s2_slot[1] +: 2] & s2_present[2*s2_slot[1] +: 2]) == s2_present[2*s2_slot[1] +: 2]);
  assign upd_closed    = ((upd_mask & s2_present) == s2_present);
  assign push          = s2_valid && s2_maker && (!s2_quad || upd_pair_full);

  always_comb begin
    push_item.group  = s2_group;
    push_item.pair   = s2_slot[1];
    push_item.rows   = s2_quad ? 2'b11 : (2'b01 << s2_slot[0]);
    push_item.quad   = {s2_quad, (s2_luma && s2_group[0]) ? left_quad[s2_group[6:1]] : s2_quad};
    push_item.narrow = s2_narrow;
    push_item.tag    = s2_tag;
  end

  always_ff @(posedge clk) begin
    if (s2_valid && s2_luma && !s2_group[0]) begin
      left_quad[s2_group[6:1]] <= s2_quad;
    end
  end

  // Pick a complete group a cycle ahead and write its side word above the slot
  // words, so that the choice does not lengthen the read arbitration.
  logic              side_valid;
  logic [OPEN_W-1:0] side_entry;
  logic [7:0]        done_group;
  logic [63:0]       side_word;
  logic              side_write;
  logic              side_pick_any;
  logic [OPEN_W-1:0] side_pick;

  always_comb begin
    side_pick_any = 1'b0;
    side_pick     = '0;
    for (int e = OPEN - 1; e >= 0; e--) begin
      if (ent_valid[e] && ent_closing[e] && !ent_written[e] && !(side_valid && (side_entry == OPEN_W'(e)))) begin
        side_pick_any = 1'b1;
        side_pick     = OPEN_W'(e);
      end
    end
  end

  assign side_write = side_valid && !(s2_valid && (s2_bank == done_group[1:0]));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      side_valid <= 1'b0;
    end else if (!side_valid || side_write) begin
      side_valid <= side_pick_any;
    end
  end

  always_ff @(posedge clk) begin
    if ((!side_valid || side_write) && side_pick_any) begin
      side_entry <= side_pick;
      done_group <= ent_group[side_pick];
      side_word  <= ent_side[side_pick];
    end
  end

  // open-group table state
  // A written entry of the superblock slot that a new superblock takes is dropped.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ent_valid   <= '0;
      ent_closing <= '0;
      ent_written <= '0;
    end else begin
      if (take && head_new_sb) begin
        for (int e = 0; e < OPEN; e++) begin
          if (ent_written[e] && (ent_tag[e] == head_tag)) begin
            ent_valid[e] <= 1'b0;
          end
        end
      end
      if (take && !hit_any) begin
        ent_valid[new_index]   <= 1'b1;
        ent_closing[new_index] <= 1'b0;
        ent_written[new_index] <= 1'b0;
      end
      if (s2_valid && upd_closed) begin
        ent_closing[s2_entry] <= 1'b1;
      end
      if (side_write) begin
        ent_written[side_entry] <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (take && !hit_any) begin
      ent_group[new_index] <= head_group;
      ent_tag[new_index]   <= head_tag;
      ent_mask[new_index]  <= '0;
    end
    if (s2_valid) begin
      ent_mask[s2_entry]          <= upd_mask;
      ent_side[s2_entry][s2_slot] <= s2_side;
    end
  end

  // staging buffers, one slot of 80 bits for each bank word of the item
  logic [BUFS-1:0]            buf_busy;
  item_t [BUFS-1:0]           buf_item;
  logic [BUFS-1:0][5:0]       buf_need;
  logic [BUFS-1:0][5:0]       buf_got;
  logic [BUFS-1:0][3:0][79:0] buf_slot;
  logic [BUFS-1:0][39:0]      buf_addr;
  logic [BUFS-1:0][1:0]       buf_left;
  logic [1:0]                 fill_sel;
  logic [1:0]                 emit_sel;

  // emission state
  logic       emit_ready;
  logic       emit_row;
  logic       aw_sent;
  logic       w_sent;
  logic       beat_started;
  logic       aw_fire;
  logic       w_fire;
  logic       beat_done;
  logic       beat_last;
  logic [4:0] inflight;
  logic       may_start;

  // side words read back from the banks, kept for the next rows of their groups
  logic [CACHE-1:0]         sc_valid;
  logic [CACHE-1:0][7:0]    sc_group;
  logic [CACHE-1:0][1:0]    sc_tag;
  logic [CACHE-1:0][63:0]   sc_word;
  logic [$clog2(CACHE)-1:0] sc_next;

  // issue window state
  logic [1:0][5:0] iss_done;
  logic [1:0]      iss_claimed;
  logic [1:0][1:0] iss_buf;

  // plan the reads of each item in the window
  logic [1:0][7:0]      iss_addr;
  logic [1:0][7:0]      side_group;
  logic [1:0][1:0]      iss_half;
  logic [1:0][3:0]      iss_need_main;

  for (genvar k = 0; k < 2; k++) begin : g_plan
    logic [3:0] need_slot;

    assign iss_addr[k]          = {iss[k].group[7:1], iss[k].pair};
    assign iss_half[k]          = {!(iss[k].narrow && !iss[k].group[7]), 1'b1};

    // Adjacent pairs swap the banks of their two slot columns, so that the next
    // beat of a row is written to one bank while the item before it reads the other.
    always_comb begin
      for (int l = 0; l < 4; l++) begin
        if (iss[k].quad[l / 2]) begin
          need_slot[l] = iss_half[k][l / 2] && !(iss[k].narrow && iss[k].group[7] && (l % 2 == 1));
        end else begin
          need_slot[l] = iss_half[k][l / 2] && iss[k].rows[l % 2];
        end
      end
      for (int b = 0; b < 4; b++) begin
        iss_need_main[k][b] = need_slot[2'(b) ^ {1'b0, iss[k].group[1]}];
      end
    end
  end

  // Side words still in the open table or the cache come from there. Only the
  // two parts of the item's pair of rows are taken.
  assign side_group[0] = {iss[0].group[7:1], 1'b0};
  assign side_group[1] = {iss[0].group[7:1], 1'b1};

  logic [1:0]       side_found;
  logic [1:0][31:0] side_parts;

  always_comb begin
    side_found = '0;
    side_parts = '0;
    for (int h = 0; h < 2; h++) begin
      for (int c = 0; c < CACHE; c++) begin
        if (sc_valid[c] && (sc_group[c] == side_group[h]) && (sc_tag[c] == iss[0].tag)) begin
          side_found[h] = 1'b1;
          side_parts[h] = sc_word[c][32*int'(iss[0].pair) +: 32];
        end
      end
      for (int e = 0; e < OPEN; e++) begin
        if (ent_valid[e] && (ent_group[e] == side_group[h]) && (ent_tag[e] == iss[0].tag)) begin
          side_found[h] = 1'b1;
          side_parts[h] = {ent_side[e][2*int'(iss[0].pair) + 1], ent_side[e][2*int'(iss[0].pair)]};
        end
      end
    end
  end

  // Items claim buffers in order, the younger one only after the older one. A
  // buffer can be claimed in the cycle that its last beat leaves.
  logic [1:0] claim;
  logic [1:0] iss_go;
  logic [1:0] iss_target;
  logic       fill_free;

  assign fill_free  = !buf_busy[fill_sel] || ((fill_sel == emit_sel) && beat_done && beat_last);
  assign claim[0]   = iss_valid[0] && !iss_claimed[0] && fill_free;
  assign claim[1]   = iss_valid[1] && !iss_claimed[1] && iss_claimed[0] && fill_free;
  assign iss_go[0]  = iss_valid[0] && (iss_claimed[0] || claim[0]);
  assign iss_go[1]  = iss_valid[1] && (iss_claimed[1] || claim[1]);
  assign iss_target = claim[0] ? fill_sel : iss_buf[0];

  // issue reads where the banks are free, the older item first
  logic [3:0]      bank_busy;
  logic [3:0]      bank_used;
  logic [3:0]      read_old;
  logic [3:0]      read_young;
  logic [1:0]      side_now;
  logic [1:0]      read_side;
  logic [1:0][5:0] iss_done_next;
  logic            retire;
  logic            iss_load;

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      bank_busy[b]    = (s2_valid && (s2_bank == 2'(b))) || (side_write && (done_group[1:0] == 2'(b)));
      read_old[b] = iss_go[0] && iss_need_main[0][b] && !iss_done[0][b] && !bank_busy[b];
    end
  end

  always_comb begin
    for (int h = 0; h < 2; h++) begin
      side_now[h]  = iss_go[0] && iss_half[0][h] && !iss_done[0][4 + h] && side_found[h];
      read_side[h] = iss_go[0] && iss_half[0][h] && !iss_done[0][4 + h] && !side_found[h]
                  && !bank_busy[side_group[h][1:0]] && !read_old[side_group[h][1:0]];
    end
  end

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      bank_used[b]    = bank_busy[b] || read_old[b]
                     || (read_side[0] && (side_group[0][1:0] == 2'(b)))
                     || (read_side[1] && (side_group[1][1:0] == 2'(b)));
      read_young[b] = iss_go[1] && iss_need_main[1][b] && !iss_done[1][b] && !bank_used[b];
    end
  end

  always_comb begin
    iss_done_next[0] = iss_done[0] | {read_side | side_now, read_old};
    iss_done_next[1] = iss_done[1] | {2'b00, read_young};
    retire = iss_go[0] && ((iss_done_next[0] & {iss_half[0], iss_need_main[0]}) == {iss_half[0], iss_need_main[0]});
  end

  // advance the window and take the next item from the queue
  assign iss_load = (q_count != '0) && (retire || !iss_valid[0] || !iss_valid[1]);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      iss_valid   <= '0;
      iss_done    <= '0;
      iss_claimed <= '0;
    end else if (retire) begin
      iss_valid[0]   <= iss_valid[1] || iss_load;
      iss_done[0]    <= iss_valid[1] ? iss_done_next[1] : '0;
      iss_claimed[0] <= iss_valid[1] && iss_go[1];
      iss_valid[1]   <= iss_valid[1] && iss_load;
      iss_done[1]    <= '0;
      iss_claimed[1] <= 1'b0;
    end else begin
      iss_done[0]    <= iss_done_next[0];
      iss_claimed[0] <= iss_claimed[0] || claim[0];
      if (!iss_valid[0]) begin
        iss_valid[0] <= iss_load;
      end else if (!iss_valid[1]) begin
        iss_valid[1] <= iss_load;
      end else begin
        iss_done[1]    <= iss_done_next[1];
        iss_claimed[1] <= iss_claimed[1] || claim[1];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (retire) begin
      iss[0]     <= iss_valid[1] ? iss[1] : q_item[q_head];
      iss_buf[0] <= claim[1] ? fill_sel : iss_buf[1];
      iss[1]     <= q_item[q_head];
    end else begin
      if (claim[0]) begin
        iss_buf[0] <= fill_sel;
      end
      if (claim[1]) begin
        iss_buf[1] <= fill_sel;
      end
      if (!iss_valid[0]) begin
        iss[0] <= q_item[q_head];
      end else if (!iss_valid[1]) begin
        iss[1] <= q_item[q_head];
      end
    end
  end

  // item queue
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      q_live  <= '0;
      q_head  <= '0;
      q_tail  <= '0;
      q_count <= '0;
    end else begin
      if (push) begin
        q_live[q_tail] <= 1'b1;
        q_tail         <= q_tail + 1'b1;
      end
      if (iss_load) begin
        q_live[q_head] <= 1'b0;
        q_head         <= q_head + 1'b1;
      end
      q_count <= q_count + (QUEUE_W + 1)'(push) - (QUEUE_W + 1)'(iss_load);
    end
  end

  always_ff @(posedge clk) begin
    if (push) begin
      q_item[q_tail] <= push_item;
    end
  end

  // staging banks
  logic [3:0]       bank_ce;
  logic [3:0]       bank_we;
  logic [3:0][7:0]  bank_addr;
  logic [3:0][63:0] bank_wdata;
  logic [3:0][63:0] bank_rdata;

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      bank_ce[b]    = 1'b0;
      bank_we[b]    = 1'b0;
      bank_addr[b]  = iss_addr[0];
      bank_wdata[b] = s2_main;
      if (s2_valid && (s2_bank == 2'(b))) begin
        bank_ce[b]   = 1'b1;
        bank_we[b]   = 1'b1;
        bank_addr[b] = s2_addr;
      end else if (side_write && (done_group[1:0] == 2'(b))) begin
        bank_ce[b]    = 1'b1;
        bank_we[b]    = 1'b1;
        bank_addr[b]  = {2'b11, done_group[7:2]};
        bank_wdata[b] = side_word;
      end else if (read_old[b]) begin
        bank_ce[b] = 1'b1;
      end else if (read_side[0] && (side_group[0][1:0] == 2'(b))) begin
        bank_ce[b]   = 1'b1;
        bank_addr[b] = {2'b11, side_group[0][7:2]};
      end else if (read_side[1] && (side_group[1][1:0] == 2'(b))) begin
        bank_ce[b]   = 1'b1;
        bank_addr[b] = {2'b11, side_group[1][7:2]};
      end else if (read_young[b]) begin
        bank_ce[b]   = 1'b1;
        bank_addr[b] = iss_addr[1];
      end
    end
  end

  sram_256x64 u_wb_bank [3:0] (
    .clk   (clk),
    .ce    (bank_ce),
    .we    (bank_we),
    .addr  (bank_addr),
    .wdata (bank_wdata),
    .rdata (bank_rdata)
  );

  // remember where each read word goes
  logic [3:0]      cap_main;
  logic [3:0][1:0] cap_main_buf;
  logic [3:0]      cap_swap;
  logic [1:0]      cap_side;
  logic [1:0]      cap_side_buf;
  logic [1:0][1:0] cap_side_bank;
  logic [1:0][7:0] cap_side_group;
  logic [1:0]      cap_side_tag;
  logic            cap_side_pair;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cap_main <= '0;
      cap_side <= '0;
    end else begin
      cap_main <= read_old | read_young;
      cap_side <= read_side;
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < 4; b++) begin
      cap_main_buf[b] <= read_old[b] ? iss_target : (claim[1] ? fill_sel : iss_buf[1]);
      cap_swap[b]     <= read_old[b] ? iss[0].group[1] : iss[1].group[1];
    end
    cap_side_buf     <= iss_target;
    cap_side_bank[0] <= side_group[0][1:0];
    cap_side_bank[1] <= side_group[1][1:0];
    cap_side_group   <= side_group;
    cap_side_tag     <= iss[0].tag;
    cap_side_pair    <= iss[0].pair;
  end

  // fill the cache, dropping words of the superblock slot that a new superblock takes
  logic [1:0][$clog2(CACHE)-1:0] sc_slot;

  assign sc_slot[0] = sc_next;
  assign sc_slot[1] = sc_next + $clog2(CACHE)'(cap_side[0]);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sc_valid <= '0;
      sc_next  <= '0;
    end else begin
      if (take && head_new_sb) begin
        for (int c = 0; c < CACHE; c++) begin
          if (sc_tag[c] == head_tag) begin
            sc_valid[c] <= 1'b0;
          end
        end
      end
      for (int h = 0; h < 2; h++) begin
        if (cap_side[h]) begin
          sc_valid[sc_slot[h]] <= 1'b1;
        end
      end
      sc_next <= sc_next + $clog2(CACHE)'(cap_side[0]) + $clog2(CACHE)'(cap_side[1]);
    end
  end

  always_ff @(posedge clk) begin
    for (int h = 0; h < 2; h++) begin
      if (cap_side[h]) begin
        sc_group[sc_slot[h]] <= cap_side_group[h];
        sc_tag[sc_slot[h]]   <= cap_side_tag;
        sc_word[sc_slot[h]]  <= bank_rdata[cap_side_bank[h]];
      end
    end
  end

  // address of the first row of the buffer claimed in the last cycle
  logic        fresh;
  logic [1:0]  fresh_sel;
  logic [7:1]  fresh_group;
  logic        fresh_pair;
  logic [1:0]  fresh_tag;
  logic        fresh_chroma;
  logic [5:0]  fresh_row;
  logic [39:0] fresh_base;
  logic [19:0] fresh_stride;
  logic [25:0] fresh_offset;

  assign fresh_group  = buf_item[fresh_sel].group[7:1];
  assign fresh_pair   = buf_item[fresh_sel].pair;
  assign fresh_tag    = buf_item[fresh_sel].tag;
  assign fresh_chroma = fresh_group[7];
  assign fresh_row    = fresh_chroma ? {1'b0, fresh_group[5:3], fresh_pair, 1'b0} : {fresh_group[6:3], fresh_pair, 1'b0};
  assign fresh_base   = fresh_chroma ? sb_uv_base[fresh_tag] : sb_luma_base[fresh_tag];
  assign fresh_stride = fresh_chroma ? cfg.uv_stride : cfg.luma_stride;
  assign fresh_offset = 26'(fresh_row) * 26'(fresh_stride);

  // emit the rows of the oldest buffer
  assign emit_ready = buf_busy[emit_sel] && (buf_got[emit_sel] == buf_need[emit_sel]) && !(fresh && (fresh_sel == emit_sel));
  assign emit_row   = !buf_left[emit_sel][0];
  assign may_start  = beat_started || (inflight != 5'(MAX_WRITES));
  assign aw_valid   = emit_ready && !aw_sent && may_start;
  assign w_valid    = emit_ready && !w_sent && may_start;
  assign aw_fire    = aw_valid && aw_ready;
  assign w_fire     = w_valid && w_ready;
  assign beat_done  = emit_ready && (aw_sent || aw_fire) && (w_sent || w_fire);
  assign beat_last  = emit_row || (buf_left[emit_sel] == 2'b01);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      aw_sent      <= 1'b0;
      w_sent       <= 1'b0;
      beat_started <= 1'b0;
    end else if (beat_done) begin
      aw_sent      <= 1'b0;
      w_sent       <= 1'b0;
      beat_started <= 1'b0;
    end else begin
      aw_sent      <= aw_sent || aw_fire;
      w_sent       <= w_sent || w_fire;
      beat_started <= beat_started || aw_fire || w_fire;
    end
  end

  // buffer control
  logic claim_any;

  assign claim_any = claim[0] || claim[1];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      buf_busy <= '0;
      fresh    <= 1'b0;
      fill_sel <= '0;
      emit_sel <= '0;
    end else begin
      fresh <= claim_any;
      if (beat_done && beat_last) begin
        buf_busy[emit_sel] <= 1'b0;
        emit_sel           <= (emit_sel == 2'(BUFS - 1)) ? 2'd0 : emit_sel + 2'd1;
      end
      if (claim_any) begin
        buf_busy[fill_sel] <= 1'b1;
        fill_sel           <= (fill_sel == 2'(BUFS - 1)) ? 2'd0 : fill_sel + 2'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    fresh_sel <= fill_sel;
  end

  always_ff @(posedge clk) begin
    if (claim_any) begin
      buf_item[fill_sel] <= claim[0] ? iss[0] : iss[1];
      buf_need[fill_sel] <= claim[0] ? {iss_half[0], iss_need_main[0]} : {iss_half[1], iss_need_main[1]};
      buf_left[fill_sel] <= claim[0] ? iss[0].rows : iss[1].rows;
      buf_got[fill_sel]  <= {claim[0] ? side_now : 2'b00, 4'b0000};
    end
    if (fresh) begin
      buf_addr[fresh_sel] <= fresh_base + {14'd0, fresh_offset} + {33'd0, fresh_group[2:1], 5'd0};
    end
    for (int h = 0; h < 2; h++) begin
      if (side_now[h]) begin
        if (!claim[0]) begin
          buf_got[iss_target][4 + h] <= 1'b1;
        end
        buf_slot[iss_target][2*h][79:64]     <= side_parts[h][15:0];
        buf_slot[iss_target][2*h + 1][79:64] <= side_parts[h][31:16];
      end
    end
    for (int n = 0; n < BUFS; n++) begin
      for (int b = 0; b < 4; b++) begin
        if (cap_main[b] && (cap_main_buf[b] == 2'(n))) begin
          buf_got[n][b]                                   <= 1'b1;
          buf_slot[n][2'(b) ^ {1'b0, cap_swap[b]}][63:0] <= bank_rdata[b];
        end
      end
      for (int h = 0; h < 2; h++) begin
        if (cap_side[h] && (cap_side_buf == 2'(n))) begin
          buf_got[n][4 + h]             <= 1'b1;
          buf_slot[n][2*h][79:64]     <= bank_rdata[cap_side_bank[h]][32*int'(cap_side_pair) +: 16];
          buf_slot[n][2*h + 1][79:64] <= bank_rdata[cap_side_bank[h]][32*int'(cap_side_pair) + 16 +: 16];
        end
      end
    end
    if (beat_done && !beat_last) begin
      buf_left[emit_sel] <= 2'b10;
    end
  end

  // format the AXI beat
  logic                 emit_chroma;
  logic [1:0]           emit_quad;
  logic                 emit_narrow;
  logic [3:0][79:0]     slot_data;
  logic [1:0][7:0][9:0] half_samples;

  assign emit_chroma = buf_item[emit_sel].group[7];
  assign emit_quad   = buf_item[emit_sel].quad;
  assign emit_narrow = buf_item[emit_sel].narrow;
  assign slot_data   = buf_slot[emit_sel];

  always_comb begin
    for (int h = 0; h < 2; h++) begin
      for (int c = 0; c < 8; c++) begin
        if (!emit_quad[h]) begin
          half_samples[h][c] = slot_data[2*h + int'(emit_row)][10*c +: 10];
        end else if (c < 4) begin
          half_samples[h][c] = slot_data[2*h][10*(4*int'(emit_row) + c) +: 10];
        end else begin
          half_samples[h][c] = slot_data[2*h + 1][10*(4*int'(emit_row) + c - 4) +: 10];
        end
      end
    end
  end

  always_comb begin
    w_data = '0;
    for (int i = 0; i < 8; i++) begin
      if (emit_chroma) begin
        w_data[32*i +: 10]      = half_samples[0][i];
        w_data[32*i + 16 +: 10] = half_samples[1][i];
      end else begin
        w_data[16*i +: 10]       = half_samples[0][i];
        w_data[16*i + 128 +: 10] = half_samples[1][i];
      end
    end
    w_strb = emit_narrow ? 32'h0000_ffff : 32'hffff_ffff;
  end

  assign aw_addr = buf_addr[emit_sel] + (emit_row ? (emit_chroma ? {20'd0, cfg.uv_stride} : {20'd0, cfg.luma_stride}) : 40'd0);

  // superblocks in flight
  logic b_fire;
  logic sb_retire;

  assign b_fire    = b_valid && b_ready;
  assign sb_retire = b_fire && (sb_left[sb_rd] == 9'd1);

  always_ff @(posedge clk) begin
    if (s2_new_sb) begin
      sb_luma_base[s2_tag] <= cfg.luma_base + {7'd0, s2_luma_rows, 13'd0} + {26'd0, s2_sbx, 7'd0};
      sb_uv_base[s2_tag]   <= cfg.uv_base + {8'd0, s2_uv_rows, 12'd0} + {26'd0, s2_sbx, 7'd0};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sb_left <= '0;
    end else begin
      if (s2_new_sb) begin
        sb_left[s2_tag] <= s2_beats;
      end
      if (b_fire) begin
        sb_left[sb_rd] <= sb_left[sb_rd] - 9'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sb_rd    <= '0;
      sb_count <= '0;
    end else begin
      if (sb_retire) begin
        sb_rd <= sb_rd + 2'd1;
      end
      sb_count <= sb_count + 3'(take && head_new_sb) - 3'(sb_retire);
    end
  end

  // writes in flight
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      inflight <= '0;
    end else begin
      inflight <= inflight + 5'((aw_fire || w_fire) && !beat_started) - 5'(b_fire);
    end
  end

  // write-back pointer and events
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
      ev_staging_stall <= head_valid && !head_ready;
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

  // The event registers must fall before the clock gate closes.
  assign idle = !head_valid && !s2_valid && ((ent_valid & ~ent_written) == '0) && (q_count == '0) && (iss_valid == '0)
             && (buf_busy == '0) && !side_valid && (inflight == '0) && (cap_main == '0) && (cap_side == '0)
             && !ev_frame_done && !ev_axi_error && !ev_staging_stall;

endmodule
