// Palette builder

module pal_build
  import pibc_pkg::*;
(
  input  logic      clk,
  input  logic      core_clk,
  input  logic      clock_on,
  input  logic      test_enable,
  input  logic      rst_n,
  output logic      idle,

  input  logic      pb_job_valid,
  output logic      pb_job_ready,
  input  job_t      pb_job,

  input  logic      pal_valid,
  output logic      pal_ready,
  input  pal_beat_t pal,

  output logic      plt_valid,
  input  logic      plt_ready,
  output palette_t  plt
);

  localparam int PLT_DEPTH = 2;
  localparam int PAL_DEPTH = 3;

  // palette record, word bits 167:0
  typedef struct packed {
    logic [3:0]      size_u;
    logic [7:0][9:0] u;
    logic [3:0]      size_y;
    logic [7:0][9:0] y;
  } record_t;

  // queued PALETTE beat
  typedef struct packed {
    logic [1:0]      plane;
    logic [7:0][9:0] colors;
  } colors_beat_t;

  typedef enum logic [1:0] {
    PHASE_READ_UP,
    PHASE_READ_LEFT,
    PHASE_WAIT,
    PHASE_RUN
  } phase_t;

  // block being built
  logic            block_valid;
  logic            block_palette;
  phase_t          phase;
  logic [3:0]      block_col;
  logic [3:0]      block_row;
  logic [2:0]      block_w_log;
  logic [2:0]      block_h_log;
  logic            block_up;
  logic            block_left;
  logic [3:0]      block_size_y;
  logic [3:0]      block_size_u;
  logic [3:0]      block_size_uv;
  logic [15:0]     block_mask_y;
  logic [15:0]     block_mask_u;
  logic            need_y;
  logic            need_u;
  logic            need_v;
  logic [7:0][9:0] literals;
  logic [7:0][9:0] literals_u;
  logic [7:0][9:0] colors_v;
  logic            load;
  logic            handoff;
  logic            queued_valid;
  logic            queued_ready;
  colors_beat_t    queued;
  logic [$clog2(PAL_DEPTH+1)-1:0] pal_count;
  logic            made_valid;
  logic            made_ready;
  palette_t        made;
  logic [$clog2(PLT_DEPTH+1)-1:0] plt_count;
  logic            start;
  logic            capture_left;

  // record writer and forwarding source
  logic            writer_valid;
  record_t         writer_record;
  logic [3:0]      writer_col;
  logic [3:0]      writer_row;
  logic [2:0]      writer_w_log;
  logic [2:0]      writer_h_log;
  logic [4:0]      writes_above;
  logic [5:0]      writes_left;
  logic [3:0]      write_col;
  logic [3:0]      write_row;
  logic            write_now;
  logic            writer_accept;

  // record memory port
  logic            ram_ce;
  logic            ram_we;
  logic [5:0]      ram_addr;
  logic [255:0]    ram_wdata;
  logic [255:0]    ram_rdata;
  record_t         ram_record;
  logic            read_up;
  logic            read_left;
  logic            hit_up;
  logic            hit_left;
  record_t         fetched;

  // neighbour keys, U keys parked
  logic [7:0][10:0] up_keys;
  logic [7:0][10:0] up_parked;
  logic [7:0][10:0] left_keys;
  logic [7:0][10:0] left_parked;

  // cache and palette pipeline
  logic             issue_y;
  logic             issue_u;
  logic             sort_valid;
  logic             sort_plane_u;
  logic [15:0][10:0] sort_keys;
  logic             cache_valid;
  logic             cache_plane_u;
  logic [15:0][10:0] cache_keys;
  logic             unique_valid;
  logic             unique_plane_u;
  logic [15:0][9:0] unique_colors;
  logic [15:0]      unique_keep;
  logic [15:0]      cache_keep;
  logic [15:0]      cache_mask;
  logic [15:0][3:0] mask_below;
  logic [15:0][3:0] keep_below;
  logic [15:0][3:0] unique_index;
  logic [4:0]       unique_mask_total;
  logic [16:0][4:0] unique_mask_rank;
  logic             picked_valid;
  logic             picked_plane_u;
  logic [7:0][10:0] picked_keys;
  logic [7:0]       literal_empty;
  logic             blend_valid;
  logic             blend_plane_u;
  logic [7:0][10:0] blend_keys;
  logic [7:0][10:0] final_keys;
  logic [3:0]       plt_size_y;
  logic [3:0]       plt_size_uv;
  logic [7:0][9:0]  plt_v;

  // mark entries past the size
  function automatic logic [7:0][10:0] to_keys(input logic [7:0][9:0] colors, input logic [3:0] size);
    for (int i = 0; i < 8; i++) begin
      to_keys[i] = {(4'(i) >= size), colors[i]};
    end
  endfunction

  // one 16-entry bitonic merge level
  function automatic logic [15:0][10:0] merge_level16(input logic [15:0][10:0] keys, input int span);
    merge_level16 = keys;
    for (int i = 0; i < 16; i++) begin
      if ((i & span) == 0) begin
        if (keys[i] > keys[i + span]) begin
          merge_level16[i]        = keys[i + span];
          merge_level16[i + span] = keys[i];
        end
      end
    end
  endfunction

  // one 8-entry bitonic merge level
  function automatic logic [7:0][10:0] merge_level8(input logic [7:0][10:0] keys, input int span);
    merge_level8 = keys;
    for (int i = 0; i < 8; i++) begin
      if ((i & span) == 0) begin
        if (keys[i] > keys[i + span]) begin
          merge_level8[i]        = keys[i + span];
          merge_level8[i + span] = keys[i];
        end
      end
    end
  endfunction

  // count flags below each position
  function automatic logic [15:0][3:0] count_below(input logic [15:0] flags);
    logic [15:0][3:0] sum;
    sum[0] = 4'd0;
    for (int i = 1; i < 16; i++) begin
      sum[i] = {3'd0, flags[i - 1]};
    end
    for (int step = 1; step < 16; step = step * 2) begin
      for (int i = 15; i >= step; i--) begin
        sum[i] = sum[i] + sum[i - step];
      end
    end
    return sum;
  endfunction

  // accept the next block
  assign pb_job_ready = !block_valid || handoff;
  assign load         = pb_job_valid && pb_job_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      block_valid <= 1'b0;
      phase       <= PHASE_READ_UP;
      need_y      <= 1'b0;
      need_u      <= 1'b0;
      need_v      <= 1'b0;
    end else begin
      if (load) begin
        block_valid <= 1'b1;
        phase       <= PHASE_READ_UP;
        need_y      <= (pb_job.blk.kind == KIND_PALETTE) && (pb_job.blk.pal_size_y != 4'd0);
        need_u      <= (pb_job.blk.kind == KIND_PALETTE) && (pb_job.blk.pal_size_uv != 4'd0);
        need_v      <= (pb_job.blk.kind == KIND_PALETTE) && (pb_job.blk.pal_size_uv != 4'd0);
      end else begin
        if (handoff) begin
          block_valid <= 1'b0;
        end
        if (queued_valid && queued_ready) begin
          need_y <= need_y && (queued.plane != PLANE_Y);
          need_u <= need_u && (queued.plane != PLANE_U);
          need_v <= need_v && (queued.plane != PLANE_V);
        end
        case (phase)
          PHASE_READ_UP:   phase <= PHASE_READ_LEFT;
          PHASE_READ_LEFT: phase <= PHASE_WAIT;
          PHASE_WAIT:      phase <= start ? PHASE_RUN : PHASE_WAIT;
          default:         phase <= PHASE_RUN;
        endcase
      end
    end
  end

  always_ff @(posedge clk) begin
    if (load) begin
      block_palette <= (pb_job.blk.kind == KIND_PALETTE);
      block_col     <= pb_job.blk.mi_col[3:0];
      block_row     <= pb_job.blk.mi_row[3:0];
      block_w_log   <= pb_job.blk.w_log;
      block_h_log   <= pb_job.blk.h_log;
      block_up      <= pb_job.avail_up;
      block_left    <= pb_job.avail_left;
      block_size_y  <= (pb_job.blk.kind == KIND_PALETTE) ? pb_job.blk.pal_size_y : 4'd0;
      block_size_u  <= (pb_job.blk.kind == KIND_PALETTE) && pb_job.blk.has_chroma ? pb_job.blk.pal_size_uv : 4'd0;
      block_size_uv <= pb_job.blk.has_chroma ? pb_job.blk.pal_size_uv : 4'd0;
      block_mask_y  <= pb_job.blk.cache_mask_y;
      block_mask_u  <= pb_job.blk.cache_mask_u;
    end
  end

  // Queue the PALETTE beats of the next block. The job reaches this unit a
  // few cycles after its BLOCK beat, and without the queue the descriptor
  // stream would wait for it at every palette block.
  stream_fifo #(
    .WIDTH ($bits(colors_beat_t)),
    .DEPTH (PAL_DEPTH)
  ) u_pal_fifo (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (pal_valid),
    .in_ready  (pal_ready),
    .in_data   ({pal.plane, pal.colors}),
    .out_valid (queued_valid),
    .out_ready (queued_ready),
    .out_data  (queued),
    .count     (pal_count)
  );

  // Gather the PALETTE beats. The U literals move up after the Y pass.
  assign queued_ready = block_valid && (need_y || need_u || need_v);

  always_ff @(posedge clk) begin
    if (queued_valid && queued_ready) begin
      if (queued.plane == PLANE_Y) begin
        literals <= queued.colors;
      end
      if (queued.plane == PLANE_U) begin
        literals_u <= queued.colors;
      end
      if (queued.plane == PLANE_V) begin
        colors_v <= queued.colors;
      end
    end else if (picked_valid && !picked_plane_u) begin
      literals <= literals_u;
    end
  end

  // read above, then left record
  assign read_up   = block_valid && block_palette && (phase == PHASE_READ_UP) && block_up;
  assign read_left = block_valid && block_palette && (phase == PHASE_READ_LEFT) && block_left;

  // write records between reads
  assign write_now = (writes_left != 6'd0) && !read_up && !read_left;

  always_comb begin
    ram_ce    = read_up || read_left || write_now;
    ram_we    = write_now;
    ram_wdata = {88'd0, writer_record};
    if (read_up) begin
      ram_addr = {2'b00, block_col};
    end else if (read_left) begin
      ram_addr = {2'b01, block_row};
    end else if (writes_above != 5'd0) begin
      ram_addr = {2'b00, write_col};
    end else begin
      ram_addr = {2'b01, write_row};
    end
  end

  sram_64x256 u_pal_ram (
    .clk         (core_clk),
    .clk_enable  (clock_on),
    .test_enable (test_enable),
    .rst_n       (rst_n),
    .ce          (ram_ce),
    .we          (ram_we),
    .addr        (ram_addr),
    .wdata       (ram_wdata),
    .rdata       (ram_rdata)
  );

  assign ram_record = ram_rdata[167:0];

  // The writer may still hold the previous block's records, so a read of a position that block covers takes them from the writer.
  assign hit_up   = writer_valid && ((4'(block_col - writer_col) >> writer_w_log) == 4'd0);
  assign hit_left = writer_valid && ((4'(block_row - writer_row) >> writer_h_log) == 4'd0);

  always_comb begin
    if (capture_left) begin
      fetched = hit_left ? writer_record : ram_record;
    end else begin
      fetched = hit_up ? writer_record : ram_record;
    end
  end

  // capture records after each read
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      capture_left <= 1'b0;
    end else begin
      capture_left <= block_valid && block_palette && (phase == PHASE_READ_LEFT);
    end
  end

  // The U keys move up after the Y pass, which keeps a plane select out of the merge path.
  always_ff @(posedge clk) begin
    if (block_valid && block_palette && (phase == PHASE_READ_LEFT)) begin
      up_keys   <= to_keys(fetched.y, block_up ? fetched.size_y : 4'd0);
      up_parked <= to_keys(fetched.u, block_up ? fetched.size_u : 4'd0);
    end else if (issue_y) begin
      up_keys <= up_parked;
    end
    if (capture_left) begin
      left_keys   <= to_keys(fetched.y, block_left ? fetched.size_y : 4'd0);
      left_parked <= to_keys(fetched.u, block_left ? fetched.size_u : 4'd0);
    end else if (issue_y) begin
      left_keys <= left_parked;
    end
  end

  // Start once the beats are in and the output is free. The Y result replaces the writer's record 6 cycles later and the writer retires one write a cycle, so at most 7 writes may be left.
  assign start = block_valid && block_palette && (phase == PHASE_WAIT)
              && !need_y && !need_u && !need_v && !made_valid && (writes_left <= 6'd7);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issue_y      <= 1'b0;
      issue_u      <= 1'b0;
      sort_valid   <= 1'b0;
      cache_valid  <= 1'b0;
      unique_valid <= 1'b0;
      picked_valid <= 1'b0;
      blend_valid  <= 1'b0;
    end else begin
      issue_y      <= start;
      issue_u      <= issue_y;
      sort_valid   <= issue_y || issue_u;
      cache_valid  <= sort_valid;
      unique_valid <= cache_valid;
      picked_valid <= unique_valid;
      blend_valid  <= picked_valid;
    end
  end

  // Reverse the left list so that the 16 keys form a bitonic sequence, then merge levels 8 and 4.
  always_ff @(posedge clk) begin
    logic [15:0][10:0] keys;
    for (int i = 0; i < 8; i++) begin
      keys[i]      = up_keys[i];
      keys[15 - i] = left_keys[i];
    end
    keys = merge_level16(keys, 8);
    keys = merge_level16(keys, 4);
    sort_keys    <= keys;
    sort_plane_u <= issue_u;
  end

  // merge levels 2 and 1
  always_ff @(posedge clk) begin
    logic [15:0][10:0] keys;
    keys = merge_level16(sort_keys, 2);
    keys = merge_level16(keys, 1);
    cache_keys    <= keys;
    cache_plane_u <= sort_plane_u;
  end

  // drop repeats, number cache entries
  always_comb begin
    for (int i = 0; i < 16; i++) begin
      cache_keep[i] = !cache_keys[i][10];
      if (i > 0) begin
        cache_keep[i] = cache_keep[i] && (cache_keys[i][9:0] != cache_keys[i - 1][9:0]);
      end
    end
    cache_mask = cache_plane_u ? block_mask_u : block_mask_y;
    mask_below = count_below(cache_mask);
    keep_below = count_below(cache_keep);
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < 16; i++) begin
      unique_colors[i] <= cache_keys[i][9:0];
    end
    unique_keep       <= cache_keep;
    unique_mask_total <= {1'b0, mask_below[15]} + {4'd0, cache_mask[15]};
    unique_plane_u    <= cache_plane_u;
  end

  // A count below entry j is at most j, so each count is kept at its own
  // width. The count below entry 1 is its keep flag, which is kept already.
  for (genvar j = 1; j < 16; j++) begin : g_count
    localparam int WIDTH = $clog2(j + 1);
    logic [WIDTH-1:0] mask_count;

    always_ff @(posedge clk) begin
      mask_count <= WIDTH'(mask_below[j]);
    end

    assign unique_mask_rank[j] = 5'(mask_count);

    if (j == 1) begin : g_first
      assign unique_index[j] = 4'(unique_keep[0]);
    end else begin : g_next
      logic [WIDTH-1:0] keep_count;

      always_ff @(posedge clk) begin
        keep_count <= WIDTH'(keep_below[j]);
      end

      assign unique_index[j] = 4'(keep_count);
    end
  end

  assign unique_mask_rank[0]  = 5'd0;
  assign unique_mask_rank[16] = unique_mask_total;
  assign unique_index[0]      = 4'd0;

  // Take the entries the cache mask selects and pack the first size of them. An entry's place among those taken is the count of mask bits below its cache index.
  always_ff @(posedge clk) begin
    logic [15:0] mask;
    logic [3:0] size;
    logic [4:0] entries;
    logic [4:0] taken;
    logic [3:0] from_cache;
    logic [15:0] take;
    logic [7:0][9:0] packed_colors;
    mask       = unique_plane_u ? block_mask_u : block_mask_y;
    size       = unique_plane_u ? block_size_u : block_size_y;
    entries    = {1'b0, unique_index[15]} + {4'd0, unique_keep[15]};
    taken      = unique_mask_rank[entries];
    from_cache = (taken < {1'b0, size}) ? taken[3:0] : size;
    for (int i = 0; i < 16; i++) begin
      take[i] = unique_keep[i] && mask[unique_index[i]];
    end
    for (int j = 0; j < 8; j++) begin
      packed_colors[j] = 10'd0;
      for (int i = j; i < 16; i++) begin
        if (take[i] && (unique_mask_rank[unique_index[i]] == 5'(j))) begin
          packed_colors[j] = packed_colors[j] | unique_colors[i];
        end
      end
    end
    picked_keys <= to_keys(packed_colors, from_cache);
    for (int j = 0; j < 8; j++) begin
      literal_empty[j] <= (4'(j) >= size - from_cache);
    end
    picked_plane_u <= unique_plane_u;
  end

  // keep lower half, merge level 4
  always_ff @(posedge clk) begin
    logic [7:0][10:0] keys;
    for (int i = 0; i < 8; i++) begin
      logic [10:0] literal;
      literal = {literal_empty[7 - i], literals[7 - i]};
      keys[i] = (picked_keys[i] < literal) ? picked_keys[i] : literal;
    end
    keys = merge_level8(keys, 4);
    blend_keys    <= keys;
    blend_plane_u <= picked_plane_u;
  end

  // merge levels 2 and 1
  always_comb begin
    final_keys = merge_level8(blend_keys, 2);
    final_keys = merge_level8(final_keys, 1);
  end

  // hand the block over
  assign writer_accept = (writes_left == 6'd0) || ((writes_left == 6'd1) && write_now);
  assign handoff       = block_valid && writer_accept
                      && (block_palette ? (blend_valid && blend_plane_u) : 1'b1);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      writer_valid <= 1'b0;
      writes_above <= 5'd0;
      writes_left  <= 6'd0;
    end else if (handoff) begin
      writer_valid <= 1'b1;
      writes_above <= 5'd1 << block_w_log;
      writes_left  <= (6'd1 << block_w_log) + (6'd1 << block_h_log);
    end else if (write_now) begin
      writes_above <= (writes_above != 5'd0) ? writes_above - 5'd1 : 5'd0;
      writes_left  <= writes_left - 6'd1;
    end
  end

  // The Y result enters the record a cycle before the U result, after the previous block's last write.
  always_ff @(posedge clk) begin
    if (handoff) begin
      writer_col           <= block_col;
      writer_row           <= block_row;
      writer_w_log         <= block_w_log;
      writer_h_log         <= block_h_log;
      write_col            <= block_col;
      write_row            <= block_row;
      writer_record.size_y <= block_size_y;
      writer_record.size_u <= block_size_u;
    end else if (write_now) begin
      if (writes_above != 5'd0) begin
        write_col <= write_col + 4'd1;
      end else begin
        write_row <= write_row + 4'd1;
      end
    end
    for (int i = 0; i < 8; i++) begin
      if (blend_valid && !blend_plane_u) begin
        writer_record.y[i] <= final_keys[i][9:0];
      end
      if (blend_valid && blend_plane_u) begin
        writer_record.u[i] <= final_keys[i][9:0];
      end
    end
  end

  // palette output
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      made_valid <= 1'b0;
    end else if (handoff && block_palette) begin
      made_valid <= 1'b1;
    end else if (made_ready) begin
      made_valid <= 1'b0;
    end
  end

  // The record colors double as the output. A non-palette block changes only the record sizes, and the next palette block starts after the output has entered the queue.
  always_ff @(posedge clk) begin
    if (handoff && block_palette) begin
      plt_size_y  <= block_size_y;
      plt_size_uv <= block_size_uv;
      plt_v       <= colors_v;
    end
  end

  assign made.size_y  = plt_size_y;
  assign made.size_uv = plt_size_uv;
  assign made.y       = writer_record.y;
  assign made.u       = writer_record.u;
  assign made.v       = plt_v;

  // The index reader takes a palette only when it starts to walk the block.
  // Queue two, so that the next palette beats are not held up behind it.
  stream_fifo #(
    .WIDTH ($bits(palette_t)),
    .DEPTH (PLT_DEPTH)
  ) u_plt_fifo (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (made_valid),
    .in_ready  (made_ready),
    .in_data   (made),
    .out_valid (plt_valid),
    .out_ready (plt_ready),
    .out_data  (plt),
    .count     (plt_count)
  );

  assign idle = !block_valid && (writes_left == 6'd0) && !made_valid && (plt_count == '0) && (pal_count == '0);

endmodule
