// pibc top-level testbench

`timescale 1ns/1ps

// Checkers keep their own counts with blocking assignments in clocked processes.
/* verilator lint_off BLKSEQ */

module pibc_tb;

  localparam int MAX_LINES       = 1 << 17;
  localparam int MAX_FRAMES      = 256;
  localparam int MAX_SUPERBLOCKS = 1 << 14;
  localparam int RESET_GRACE     = 3;
  localparam int STALL_LIMIT     = 20000;
  localparam int QUIESCE_LIMIT   = 5000;
  localparam int FIXED_LATENCY   = 32;
  localparam int STATUS_POLLS    = 200;
  localparam int GAP_QUIET       = 16;
  localparam real PCLK_HALF      = 2.0;
  localparam real PCLK_OFFSET    = 1.3;

  // spells of the stress run, in cycles
  localparam int STREAM_CLOSED_LONGEST = 300;
  localparam int SAMPLE_CLOSED_LONGEST = 1000;
  localparam int OPEN_LONGEST          = 400;
  localparam int CLOSED_PCT            = 25;
  localparam int DESC_SPELL            = 0;
  localparam int RESID_SPELL           = 1;
  localparam int SAMPLE_SPELL          = 2;

  // reset_traffic run
  localparam int TRAFFIC_RESET_SHORTEST = 8;
  localparam int TRAFFIC_RESET_LONGEST  = 12;
  localparam int BOTH_RESET_PCLKS       = 8;
  localparam int LAST_HOLD_CYCLES       = 4;

  // overhang run
  localparam int OVERHANG_SAMPLE_READY_PCT = 30;
  localparam int OVERHANG_WRITE_READY_PCT  = 50;
  localparam int OVERHANG_LATENCY_LEAST    = 10;
  localparam int OVERHANG_LATENCY_MOST     = 60;

  // Cycles a superblock of 8x8 or of 16x16 palette blocks, the larger of the descriptor
  // beats (26 and 65 a block) and the output beats (12 and 48) at LANES samples a cycle
  localparam int SMALL_8X8_BOUND   = 64 * ((96 / pibc_pkg::LANES) > 26 ? (96 / pibc_pkg::LANES) : 26);
  localparam int SMALL_16X16_BOUND = 16 * ((384 / pibc_pkg::LANES) > 65 ? (384 / pibc_pkg::LANES) : 65);

  // register offsets
  localparam logic [11:0] REG_ID             = 12'h000;
  localparam logic [11:0] REG_STATUS         = 12'h004;
  localparam logic [11:0] REG_IRQ_ENABLE     = 12'h008;
  localparam logic [11:0] REG_FRAME_SIZE     = 12'h00C;
  localparam logic [11:0] REG_COMMIT         = 12'h028;
  localparam logic [11:0] REG_SB_DONE        = 12'h02C;
  localparam logic [11:0] REG_FILL_STALLS    = 12'h030;
  localparam logic [11:0] REG_STAGING_STALLS = 12'h034;
  localparam logic [11:0] REG_UNLISTED       = 12'h038;
  localparam logic [31:0] ID_VALUE           = 32'h5049_4243;

  // BLOCK beats of copy blocks
  localparam logic [2:0] DESC_BLOCK = 3'd2;
  localparam logic [1:0] KIND_COPY  = 2'd2;

  // STATUS bits
  localparam int FRAME_DONE     = 0;
  localparam int AXI_ERROR      = 1;
  localparam int UNSUPPORTED    = 3;
  localparam int BUSY           = 8;
  localparam int COMMIT_PENDING = 9;

  // configuration set, FRAME_SIZE to UV_STRIDE
  localparam logic [31:0] CONFIG_MASK [7] = '{
    32'h3FFF_3FFF, 32'hFFFF_FF80, 32'h0000_00FF, 32'hFFFF_FF80,
    32'h0000_00FF, 32'h000F_FF80, 32'h000F_FF80
  };

  // ports
  logic         clk;
  logic         pclk;
  // The resets are asynchronous inputs of the design and are also sampled by the checkers.
  /* verilator lint_off SYNCASYNCNET */
  logic         rst_n;
  logic         presetn;
  /* verilator lint_on SYNCASYNCNET */
  logic         desc_valid;
  logic         desc_ready;
  logic [2:0]   desc_kind;
  logic [127:0] desc_data;
  logic         resid_valid;
  logic         resid_ready;
  logic [127:0] resid_data;
  logic         sample_valid;
  logic         sample_ready;
  logic         sample_ready_draw;
  logic [79:0]  sample_data;
  logic [1:0]   sample_plane;
  logic         sample_last;
  logic [3:0]   m_axi_awid;
  logic [39:0]  m_axi_awaddr;
  logic [7:0]   m_axi_awlen;
  logic [2:0]   m_axi_awsize;
  logic [1:0]   m_axi_awburst;
  logic         m_axi_awvalid;
  logic         m_axi_awready;
  logic [255:0] m_axi_wdata;
  logic [31:0]  m_axi_wstrb;
  logic         m_axi_wlast;
  logic         m_axi_wvalid;
  logic         m_axi_wready;
  logic [3:0]   m_axi_bid;
  logic [1:0]   m_axi_bresp;
  logic         m_axi_bvalid;
  logic         m_axi_bready;
  logic [3:0]   m_axi_arid;
  logic [39:0]  m_axi_araddr;
  logic [7:0]   m_axi_arlen;
  logic [2:0]   m_axi_arsize;
  logic [1:0]   m_axi_arburst;
  logic         m_axi_arvalid;
  logic         m_axi_arready;
  logic [3:0]   m_axi_rid;
  logic [255:0] m_axi_rdata;
  logic [1:0]   m_axi_rresp;
  logic         m_axi_rlast;
  logic         m_axi_rvalid;
  logic         m_axi_rready;
  logic         apb_psel;
  logic         apb_penable;
  logic         apb_pwrite;
  logic [11:0]  apb_paddr;
  logic [31:0]  apb_pwdata;
  logic [3:0]   apb_pstrb;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;
  logic         apb_irq;
  logic         scan_en;
  logic [7:0]   scan_in;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [7:0]   scan_out;
  /* verilator lint_on UNUSEDSIGNAL */

  // case files, whose lines leave the top bit 0 so that a preset 1 marks the end of a file
  logic [32:0]  counts_mem [0:7];
  logic [32:0]  frames_mem [0:7*MAX_FRAMES];
  logic [131:0] desc_mem   [0:MAX_LINES-1];
  logic [128:0] resid_mem  [0:MAX_LINES-1];
  logic [83:0]  sample_mem [0:MAX_LINES-1];
  logic [328:0] wb_mem     [0:MAX_LINES-1];
  logic [32:0]  sb_mem     [0:MAX_SUPERBLOCKS];
  logic [32:0]  done_mem   [0:MAX_LINES-1];

  // case
  string        test_name;
  string        case_name;
  string        case_root;
  int           frame_count;
  int           desc_count;
  int           resid_count;
  int           sample_count;
  int           wb_count;
  int           sb_count;
  logic [3:0]   expected_status;
  int           frame_sbs [MAX_FRAMES];
  int           frame_wb [MAX_FRAMES];
  int           frame_sample_end [MAX_FRAMES];

  // run options
  real          clk_period_ns;
  bit           stalls;
  bit           long_stalls;
  bit           inject_errors;
  int           axi_latency;
  int           axi_latency_most;
  int           sample_ready_pct;
  int           write_ready_pct;
  string        figure_name;
  longint       cycle_limit;

  // bench controls, changed on falling edges only
  bit           desc_enable;
  bit           resid_enable;
  int           desc_epoch;
  int           resid_epoch;
  int           sample_epoch;
  int           desc_seen_epoch;
  int           resid_seen_epoch;
  int           sample_seen_epoch;
  bit           sample_hold;
  bit           last_hold;
  bit           axi_block_reads;
  bit           axi_hold;
  bit           copy_gaps;
  int           spell_left [3];
  bit           spell_closed [3];

  // progress
  longint       cycle;
  longint       last_progress;
  longint       last_sample_cycle;
  bit           failed;
  int           desc_index;
  int           resid_index;
  int           resid_taken;
  int           sample_index;
  int           frames_accepted;
  int           core_reset_edges;
  bit           core_reset_acted;
  int           apb_reset_edges;
  int           blocks_sent;
  int           blocks_out;
  int           sample_quiet;
  int           sample_wait;
  int           sample_wait_most;

  // configuration sequencer
  int           next_frame;
  bit           commit_waiting;
  int           pending_streak;
  logic [31:0]  last_status;
  bit           core_reset_due;
  bit           core_reset_done;
  bit           apb_reset_done;
  int           traffic_resets;

  // throughput measure, the clk cycles of each superblock's first and last sample beat
  longint       sb_first_cycle [MAX_SUPERBLOCKS];
  longint       sb_last_cycle [MAX_SUPERBLOCKS];

  // With last_hold set, an offered last beat waits for as long as the flag stays set
  assign sample_ready = sample_ready_draw && !(last_hold && sample_valid && sample_last);

  pibc dut (.*);

  pibc_axi_slave frame_memory (
    .clk,
    .stalls          (stalls),
    .long_stalls     (long_stalls),
    .inject_errors   (inject_errors),
    .block_reads     (axi_block_reads),
    .hold            (axi_hold),
    .latency         (axi_latency),
    .latency_most    (axi_latency_most),
    .write_ready_pct (write_ready_pct),
    .resid_taken     (resid_taken),
    .*
  );

  function automatic void fail(input string message);
    if (!failed) begin
      $display("BENCH FAIL %s (cycle %0d)", message, cycle);
    end
    failed = 1;
    $finish;
  endfunction

  function automatic bit chance(input int pct);
    return $urandom_range(99) < pct;
  endfunction

  function automatic int draw_pct();
    int choice;
    choice = $urandom_range(3);
    case (choice)
      0:       return 100;
      1:       return 80;
      2:       return 40;
      default: return 10;
    endcase
  endfunction

  // Step a stream's spell, drawing the next one when it runs out. A quarter of
  // the spells are closed, the sample port's for up to SAMPLE_CLOSED_LONGEST cycles.
  function automatic bit spell_open(input int stream);
    int longest;
    if (!long_stalls) begin
      return 1;
    end
    if (spell_left[stream] == 0) begin
      longest              = stream == SAMPLE_SPELL ? SAMPLE_CLOSED_LONGEST : STREAM_CLOSED_LONGEST;
      spell_closed[stream] = chance(CLOSED_PCT);
      spell_left[stream]   = spell_closed[stream] ? $urandom_range(longest, 1) : $urandom_range(OPEN_LONGEST, 1);
    end
    spell_left[stream]--;
    return !spell_closed[stream];
  endfunction

  // Core clock from +period_ns, split into whole picoseconds
  /* verilator lint_off ZERODLY */
  initial begin
    real period_ns;
    int  high_ps;
    int  low_ps;
    clk = 1'b0;
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 0.0;
    end
    pibc_clock_rule::period_ns = period_ns;
    high_ps = int'(period_ns * 1000.0) / 2;
    low_ps  = int'(period_ns * 1000.0) - high_ps;
    if (high_ps > 0) begin
      forever begin
        #(real'(low_ps) / 1000.0);
        clk = 1'b1;
        #(real'(high_ps) / 1000.0);
        clk = 1'b0;
      end
    end
  end
  /* verilator lint_on ZERODLY */

  // APB clock at 4.0 ns, whose phase drifts against clk because the periods share no small multiple
  initial begin
    pclk = 1'b0;
    #(PCLK_OFFSET);
    forever begin
      #(PCLK_HALF);
      pclk = ~pclk;
    end
  end

  // Count cycles and watch for progress
  always @(posedge clk) begin
    cycle <= cycle + 1;
    if ((desc_valid && desc_ready) || (resid_valid && resid_ready) || (sample_valid && sample_ready)
        || (m_axi_awvalid && m_axi_awready) || (m_axi_wvalid && m_axi_wready)
        || (m_axi_bvalid && m_axi_bready) || (m_axi_arvalid && m_axi_arready)
        || (m_axi_rvalid && m_axi_rready)) begin
      last_progress = cycle;
    end
    if (rst_n && cycle - last_progress > longint'(STALL_LIMIT)) begin
      fail($sformatf("watchdog: no transfer on any port for %0d cycles", STALL_LIMIT));
    end
    if (cycle > cycle_limit) begin
      fail($sformatf("watchdog: the case did not finish in %0d cycles", cycle_limit));
    end
  end

  // Check that no core port accepts a transfer in reset
  always @(posedge clk) begin
    if (!rst_n) begin
      core_reset_edges++;
      if (core_reset_edges > RESET_GRACE) begin
        core_reset_acted = 1'b1;
        if (desc_ready || resid_ready || sample_valid) begin
          fail($sformatf("in core reset: desc_ready %0d, resid_ready %0d, sample_valid %0d",
                         desc_ready, resid_ready, sample_valid));
        end
        if (m_axi_awvalid || m_axi_wvalid || m_axi_arvalid || m_axi_bready || m_axi_rready) begin
          fail($sformatf("in core reset: awvalid %0d, wvalid %0d, arvalid %0d, bready %0d, rready %0d",
                         m_axi_awvalid, m_axi_wvalid, m_axi_arvalid, m_axi_bready, m_axi_rready));
        end
      end
    end else begin
      core_reset_edges = 0;
    end
  end

  // Check that APB accepts nothing in its reset
  always @(posedge pclk) begin
    if (!presetn) begin
      apb_reset_edges++;
      if (apb_reset_edges > RESET_GRACE && apb_pready) begin
        fail("in APB reset: apb_pready is 1");
      end
    end else begin
      apb_reset_edges = 0;
    end
  end

  // Descriptor stream
  always @(posedge clk) begin
    int gap_pct;
    bit open;
    if (cycle % 128 == 0) begin
      gap_pct = stalls ? 100 - draw_pct() : 0;
    end
    open = spell_open(DESC_SPELL);
    if (desc_epoch != desc_seen_epoch) begin
      desc_seen_epoch = desc_epoch;
      desc_index = 0;
      frames_accepted = 0;
      blocks_sent = 0;
      desc_valid <= 1'b0;
    end else begin
      if (desc_valid && desc_ready) begin
        if (desc_kind == pibc_pkg::DESC_FRAME) begin
          $display("frame %0d: FRAME beat accepted (cycle %0d)", frames_accepted, cycle);
          frames_accepted++;
        end
        if (desc_kind == DESC_BLOCK) begin
          blocks_sent++;
        end
        desc_index++;
      end
      if (!desc_valid || desc_ready) begin
        if (desc_enable && desc_index < desc_count && open && !chance(gap_pct) && !copy_gap()) begin
          desc_valid <= 1'b1;
          desc_kind  <= desc_mem[desc_index][130:128];
          desc_data  <= desc_mem[desc_index][127:0];
        end else begin
          desc_valid <= 1'b0;
        end
      end
    end
  end

  // With copy gaps, hold each copy's BLOCK beat until every earlier block has come out,
  // the sample port has been quiet for a while and no AXI transfer is outstanding
  function automatic bit copy_gap();
    if (!copy_gaps || desc_mem[desc_index][130:128] != DESC_BLOCK || desc_mem[desc_index][31:30] != KIND_COPY) begin
      return 0;
    end
    return blocks_out < blocks_sent || sample_quiet < GAP_QUIET || !frame_memory.idle();
  endfunction

  // With random stalls, the last residual beat of a frame and the first of the next
  // wait until every beat sent has come out as a sample. The port then takes a beat
  // with nothing queued behind it and no beat following, which it must still pass on.
  function automatic bit resid_pause();
    if (!stalls || sample_index >= resid_index) begin
      return 0;
    end
    for (int f = 0; f < frame_count; f++) begin
      if (resid_index == frame_sample_end[f] - 1 || resid_index == frame_sample_end[f]) begin
        return 1;
      end
    end
    return 0;
  endfunction

  // Residual stream
  always @(posedge clk) begin
    int gap_pct;
    bit open;
    if (cycle % 128 == 0) begin
      gap_pct = stalls ? 100 - draw_pct() : 0;
    end
    open = spell_open(RESID_SPELL);
    if (resid_epoch != resid_seen_epoch) begin
      resid_seen_epoch = resid_epoch;
      resid_index = 0;
      resid_valid <= 1'b0;
    end else begin
      if (resid_valid && resid_ready) begin
        resid_index++;
      end
      if (!resid_valid || resid_ready) begin
        if (resid_enable && resid_index < resid_count && open && !chance(gap_pct) && !resid_pause()) begin
          resid_valid <= 1'b1;
          resid_data  <= resid_mem[resid_index][127:0];
        end else begin
          resid_valid <= 1'b0;
        end
      end
    end

    // The write-back check reads the count of the edge before, so that a write is never
    // judged against a residual beat taken at the same edge
    resid_taken <= resid_index;
  end

  // Sample stream check
  always @(posedge clk) begin
    int         ready_pct;
    int         superblock;
    int         frame;
    bit         waiting;
    logic [82:0] held;
    logic [82:0] beat;
    logic [82:0] expected;
    bit         open;
    if (cycle % 128 == 0) begin
      ready_pct = stalls ? draw_pct() : sample_ready_pct;
    end
    open = spell_open(SAMPLE_SPELL);
    beat = {sample_plane, sample_last, sample_data};
    if (sample_epoch != sample_seen_epoch) begin
      sample_seen_epoch = sample_epoch;
      sample_index  = 0;
      blocks_out    = 0;
      sample_quiet  = 0;
      last_sample_cycle = -8;
      superblock    = 0;
      frame         = 0;
      waiting       = 0;
      for (int i = 0; i < MAX_SUPERBLOCKS; i++) begin
        sb_first_cycle[i] = -1;
        sb_last_cycle[i]  = -1;
      end
    end else begin
      if (waiting && rst_n && (!sample_valid || beat != held)) begin
        fail("sample_valid dropped or sample payload changed before sample_ready");
      end
      if (core_reset_acted && !sample_valid && sample_last) begin
        if (rst_n) begin
          fail("sample_last is 1 while sample_valid is 0");
        end else begin
          fail("sample_last is 1 while sample_valid is 0, in core reset");
        end
      end
      if (rst_n && sample_valid && sample_ready) begin
        if (sample_index >= sample_count) begin
          fail($sformatf("sample beat %0d is beyond the %0d of the case", sample_index, sample_count));
        end
        while (superblock + 1 < sb_count && sample_index >= int'(sb_mem[superblock + 1][31:0])) begin
          superblock++;
        end
        expected = sample_mem[sample_index][82:0];
        if (beat != expected) begin
          fail($sformatf("sample beat %0d (frame %0d, superblock %0d): got plane %0d last %0d data %h, expected plane %0d last %0d data %h",
                         sample_index, frame, superblock, sample_plane, sample_last, sample_data,
                         expected[82:81], expected[80], expected[79:0]));
        end
        if (!stalls && sample_ready_pct == 100 && cycle - last_sample_cycle < longint'(8 / pibc_pkg::LANES)) begin
          fail($sformatf("sample beats %0d and %0d are %0d cycles apart, less than the %0d that %0d lanes take for a beat",
                         sample_index - 1, sample_index, cycle - last_sample_cycle, 8 / pibc_pkg::LANES,
                         pibc_pkg::LANES));
        end
        last_sample_cycle = cycle;
        if (sb_first_cycle[superblock] < 0) begin
          sb_first_cycle[superblock] = cycle;
        end
        sb_last_cycle[superblock] = cycle;
        sample_index++;
        blocks_out += int'(sample_last);
        sample_quiet = 0;
        if (mid_frame()) begin
          core_reset_due = 1'b1;
        end
        if (frame < frame_count && sample_index == frame_sample_end[frame]) begin
          $display("frame %0d: sample beats checked up to %0d (cycle %0d)", frame, sample_index, cycle);
          frame++;
        end
      end
    end
    if (!(sample_valid && sample_ready) && sample_quiet < GAP_QUIET) begin
      sample_quiet++;
    end
    waiting = rst_n && sample_valid && !sample_ready;
    held    = beat;
    sample_wait      = waiting ? sample_wait + 1 : 0;
    sample_wait_most = sample_wait > sample_wait_most ? sample_wait : sample_wait_most;
    sample_ready_draw <= !sample_hold && open && chance(ready_pct);
  end

  // APB access with at most max_wait wait states, driven on falling edges of pclk
  task automatic apb_access(input bit write, input logic [11:0] addr, input logic [31:0] wdata,
                            input logic [3:0] strb, input int max_wait,
                            output logic [31:0] rdata, output logic error);
    int waits;
    @(negedge pclk);
    apb_psel    = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite  = write;
    apb_paddr   = addr;
    apb_pwdata  = write ? wdata : 32'd0;
    apb_pstrb   = write ? strb : 4'd0;
    @(negedge pclk);
    apb_penable = 1'b1;
    @(posedge pclk);
    waits = 0;
    while (!apb_pready) begin
      waits++;
      if (waits > max_wait) begin
        fail($sformatf("APB access to %h (pwrite %0d): apb_pready still 0 after %0d wait states",
                       addr, write, max_wait));
      end
      @(posedge pclk);
    end
    rdata = apb_prdata;
    error = apb_pslverr;
    @(negedge pclk);
    apb_psel    = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite  = 1'b0;
  endtask

  task automatic reg_write(input logic [11:0] addr, input logic [31:0] data);
    /* verilator lint_off UNUSEDSIGNAL */
    logic [31:0] rdata;
    /* verilator lint_on UNUSEDSIGNAL */
    logic        error;
    apb_access(1'b1, addr, data, 4'hF, 0, rdata, error);
    if (error) begin
      fail($sformatf("APB write of %h to %h returned apb_pslverr", data, addr));
    end
  endtask

  task automatic apb_write(input logic [11:0] addr, input logic [31:0] data, input logic [3:0] strb,
                           output logic error);
    /* verilator lint_off UNUSEDSIGNAL */
    logic [31:0] rdata;
    /* verilator lint_on UNUSEDSIGNAL */
    apb_access(1'b1, addr, data, strb, 0, rdata, error);
  endtask

  task automatic reg_read(input logic [11:0] addr, output logic [31:0] data);
    logic error;
    apb_access(1'b0, addr, 32'd0, 4'h0, 0, data, error);
    if (error) begin
      fail($sformatf("APB read of %h returned apb_pslverr", addr));
    end
  endtask

  task automatic expect_reg(input string what, input logic [11:0] addr, input logic [31:0] mask,
                            input logic [31:0] value);
    logic [31:0] data;
    reg_read(addr, data);
    if ((data & mask) != value) begin
      fail($sformatf("%s: register %h reads %h, expected %h under mask %h", what, addr, data, value, mask));
    end
  endtask

  // Check a file's length from its end markers
  function automatic void check_length(input string file, input int count, input int capacity,
                                       input bit last_marker, input bit next_marker);
    if (count >= capacity) begin
      fail($sformatf("case %s: %s has %0d lines, more than the bench holds", case_name, file, count));
    end
    if (count > 0 && last_marker) begin
      fail($sformatf("case %s: %s is missing or has fewer than %0d lines", case_name, file, count));
    end
    if (!next_marker) begin
      fail($sformatf("case %s: %s has more than %0d lines", case_name, file, count));
    end
  endfunction

  task automatic load_case();
    string dir;
    int    lines;
    int    first;
    int    sb_base;
    int    width;
    int    height;
    int    coded_w;
    int    coded_h;
    int    beats_per_row;
    int    wb_total;
    int    sb_total;
    int    line;

    dir = {case_root, "/", case_name};
    frame_memory.clear_expected();

    // Read the counts
    for (int i = 0; i < 8; i++) begin
      counts_mem[i] = {1'b1, 32'd0};
    end
    $readmemh({dir, "/counts.hex"}, counts_mem);
    for (int i = 0; i < 7; i++) begin
      if (counts_mem[i][32]) begin
        fail($sformatf("case %s: counts.hex is missing or has fewer than 7 lines (folder %s)", case_name, dir));
      end
    end
    frame_count     = int'(counts_mem[0][31:0]);
    desc_count      = int'(counts_mem[1][31:0]);
    resid_count     = int'(counts_mem[2][31:0]);
    sample_count    = int'(counts_mem[3][31:0]);
    wb_count        = int'(counts_mem[4][31:0]);
    expected_status = counts_mem[5][3:0];
    sb_count        = int'(counts_mem[6][31:0]);
    if (frame_count < 1 || frame_count > MAX_FRAMES || sample_count < 1 || wb_count < 1 || sb_count < 1) begin
      fail($sformatf("case %s: counts.hex gives %0d frames, %0d sample beats, %0d write beats, %0d superblocks",
                     case_name, frame_count, sample_count, wb_count, sb_count));
    end
    if (resid_count != sample_count) begin
      fail($sformatf("case %s: %0d residual beats for %0d sample beats", case_name, resid_count, sample_count));
    end
    if (desc_count >= MAX_LINES || sample_count >= MAX_LINES || wb_count >= MAX_LINES || sb_count > MAX_SUPERBLOCKS) begin
      fail($sformatf("case %s: more lines than the bench holds (%0d)", case_name, MAX_LINES - 1));
    end
    if (failed) begin
      return;
    end

    // Read the stream files
    lines = 7 * frame_count;
    for (int i = 0; i <= lines; i++) begin
      frames_mem[i] = {1'b1, 32'd0};
    end
    $readmemh({dir, "/frames.hex"}, frames_mem);
    check_length("frames.hex", lines, 7 * MAX_FRAMES + 1, frames_mem[lines - 1][32], frames_mem[lines][32]);

    for (int i = 0; i <= desc_count && i < MAX_LINES; i++) begin
      desc_mem[i] = {1'b1, 131'd0};
    end
    $readmemh({dir, "/desc.hex"}, desc_mem);
    check_length("desc.hex", desc_count, MAX_LINES, desc_count > 0 && desc_mem[desc_count - 1][131],
                 desc_mem[desc_count][131]);

    for (int i = 0; i <= resid_count && i < MAX_LINES; i++) begin
      resid_mem[i] = {1'b1, 128'd0};
    end
    $readmemh({dir, "/resid.hex"}, resid_mem);
    check_length("resid.hex", resid_count, MAX_LINES, resid_mem[resid_count - 1][128],
                 resid_mem[resid_count][128]);

    for (int i = 0; i <= sample_count && i < MAX_LINES; i++) begin
      sample_mem[i] = {1'b1, 83'd0};
    end
    $readmemh({dir, "/sample.hex"}, sample_mem);
    check_length("sample.hex", sample_count, MAX_LINES, sample_mem[sample_count - 1][83],
                 sample_mem[sample_count][83]);

    for (int i = 0; i <= wb_count && i < MAX_LINES; i++) begin
      wb_mem[i] = {1'b1, 328'd0};
    end
    $readmemh({dir, "/wb.hex"}, wb_mem);
    check_length("wb.hex", wb_count, MAX_LINES, wb_mem[wb_count - 1][328], wb_mem[wb_count][328]);

    for (int i = 0; i <= wb_count && i < MAX_LINES; i++) begin
      done_mem[i] = {1'b1, 32'd0};
    end
    $readmemh({dir, "/done.hex"}, done_mem);
    check_length("done.hex", wb_count, MAX_LINES, done_mem[wb_count - 1][32], done_mem[wb_count][32]);
    for (int i = 0; i < wb_count; i++) begin
      if (int'(done_mem[i][31:0]) < 1 || int'(done_mem[i][31:0]) > sample_count) begin
        fail($sformatf("case %s: done.hex line %0d gives sample beat %0d, outside the case", case_name, i,
                       done_mem[i][31:0]));
      end
    end

    for (int i = 0; i <= sb_count && i <= MAX_SUPERBLOCKS; i++) begin
      sb_mem[i] = {1'b1, 32'd0};
    end
    $readmemh({dir, "/sb.hex"}, sb_mem);
    check_length("sb.hex", sb_count, MAX_SUPERBLOCKS + 1, sb_mem[sb_count - 1][32], sb_mem[sb_count][32]);
    if (sb_mem[0][31:0] != 32'd0) begin
      fail($sformatf("case %s: sb.hex does not start at sample beat 0", case_name));
    end
    for (int i = 1; i < sb_count; i++) begin
      if (sb_mem[i][31:0] <= sb_mem[i - 1][31:0] || int'(sb_mem[i][31:0]) >= sample_count) begin
        fail($sformatf("case %s: sb.hex line %0d is out of order", case_name, i));
      end
    end

    // Derive each frame's superblocks and write-back beats from FRAME_SIZE
    wb_total = 0;
    sb_total = 0;
    for (int f = 0; f < frame_count; f++) begin
      width   = int'(frames_mem[7 * f][13:0]);
      height  = int'(frames_mem[7 * f][29:16]);
      if (width == 0 || height == 0) begin
        fail($sformatf("case %s: frame %0d has size %0dx%0d", case_name, f, width, height));
      end
      coded_w       = 8 * ((width + 7) / 8);
      coded_h       = 8 * ((height + 7) / 8);
      beats_per_row = (coded_w + 15) / 16;
      frame_wb[f]   = coded_h * beats_per_row + (coded_h / 2) * beats_per_row;
      frame_sbs[f]  = ((width + 63) / 64) * ((height + 63) / 64);
      wb_total += frame_wb[f];
      sb_total += frame_sbs[f];
    end
    if (wb_total != wb_count || sb_total != sb_count) begin
      fail($sformatf("case %s: frames.hex sizes give %0d write beats and %0d superblocks, counts.hex %0d and %0d",
                     case_name, wb_total, sb_total, wb_count, sb_count));
    end
    sb_base = 0;
    for (int f = 0; f < frame_count; f++) begin
      sb_base += frame_sbs[f];
      frame_sample_end[f] = sb_base < sb_count ? int'(sb_mem[sb_base][31:0]) : sample_count;
    end

    // Hand the expected write-back to the memory model, frame by frame
    line = 0;
    for (int f = 0; f < frame_count; f++) begin
      frame_memory.set_frame_beats(f, frame_wb[f]);
      first = line;
      for (; line < first + frame_wb[f]; line++) begin
        frame_memory.expect_beat(f, wb_mem[line][327:288], wb_mem[line][287:256], wb_mem[line][255:0],
                                 int'(done_mem[line][31:0]));
      end
    end

    cycle_limit = 64'd100_000 + 64'd30 * (longint'(sample_count) + longint'(wb_count) + longint'(desc_count));
    $display("case %s loaded: %0d frames, %0d descriptor beats, %0d residual beats, %0d sample beats, %0d write beats, %0d superblocks, STATUS %h expected",
             case_name, frame_count, desc_count, resid_count, sample_count, wb_count, sb_count, expected_status);
  endtask

  // Check the registers after an APB reset, or after both resets when core_idle is set
  task automatic check_reset_values(input string when, input bit core_idle);
    logic [31:0] data;
    logic        error;
    expect_reg(when, REG_ID, 32'hFFFF_FFFF, ID_VALUE);
    if (core_idle) begin
      expect_reg(when, REG_STATUS, 32'hFFFF_FFFF, 32'd0);
      expect_reg(when, REG_SB_DONE, 32'hFFFF_FFFF, 32'd0);
      expect_reg(when, REG_FILL_STALLS, 32'hFFFF_FFFF, 32'd0);
      expect_reg(when, REG_STAGING_STALLS, 32'hFFFF_FFFF, 32'd0);
    end
    expect_reg(when, REG_IRQ_ENABLE, 32'hFFFF_FFFF, 32'd0);
    for (int r = 0; r < 7; r++) begin
      expect_reg(when, REG_FRAME_SIZE + 12'(4 * r), 32'hFFFF_FFFF, 32'd0);
    end
    apb_access(1'b0, REG_UNLISTED, 32'd0, 4'h0, 0, data, error);
    if (!error || data != 32'd0) begin
      fail($sformatf("%s: read of unlisted address %h gave %h with apb_pslverr %0d", when, REG_UNLISTED, data, error));
    end
    apb_write(REG_UNLISTED, 32'hFFFF_FFFF, 4'hF, error);
    if (!error) begin
      fail($sformatf("%s: write to unlisted address %h returned no apb_pslverr", when, REG_UNLISTED));
    end
    if (apb_irq) begin
      fail($sformatf("%s: apb_irq is 1 with IRQ_ENABLE clear", when));
    end
  endtask

  // Write one frame's configuration set and read it back
  task automatic program_frame(input int frame);
    logic [31:0] value;
    for (int r = 0; r < 7; r++) begin
      reg_write(REG_FRAME_SIZE + 12'(4 * r), frames_mem[7 * frame + r][31:0]);
    end
    for (int r = 0; r < 7; r++) begin
      value = frames_mem[7 * frame + r][31:0] & CONFIG_MASK[r];
      expect_reg($sformatf("frame %0d set", frame), REG_FRAME_SIZE + 12'(4 * r), 32'hFFFF_FFFF, value);
    end
  endtask

  task automatic commit_frame(input int frame);
    reg_write(REG_COMMIT, 32'd1);
    commit_waiting = 1;
    pending_streak = 0;
    $display("frame %0d: configuration committed", frame);
  endtask

  // Tell whether every beat is checked and every set committed
  function automatic bit case_complete();
    return sample_index == sample_count && frame_memory.writes_checked == wb_count && frame_memory.idle()
           && next_frame == frame_count && !commit_waiting;
  endfunction

  // Hold the AXI port idle, then reset the core twice and start the case again
  task automatic core_reset_sequence();
    int          quiet;
    int          waited;
    logic [31:0] status;
    logic        error;

    // Close reads and let those outstanding finish while samples still flow
    $display("reset_core: closing AXI reads at sample beat %0d", sample_index);
    @(negedge clk);
    axi_block_reads = 1'b1;
    waited = 0;
    while (!frame_memory.reads_idle()) begin
      @(posedge clk);
      waited++;
      if (waited > QUIESCE_LIMIT) begin
        fail("reset_core: outstanding AXI reads did not finish");
      end
    end

    // Hold samples and let the writes drain
    @(negedge clk);
    sample_hold = 1'b1;
    quiet  = 0;
    waited = 0;
    while (quiet < 32) begin
      @(posedge clk);
      waited++;
      if (waited > QUIESCE_LIMIT) begin
        fail("reset_core: the AXI port did not go idle with samples held");
      end
      if (frame_memory.idle() && !m_axi_awvalid && !m_axi_wvalid) begin
        quiet++;
      end else begin
        quiet = 0;
      end
    end

    // Reset with descriptors and residuals still offered
    @(negedge clk);
    axi_hold = 1'b1;
    rst_n    = 1'b0;
    $display("reset_core: rst_n asserted at cycle %0d with descriptor beat %0d and residual beat %0d offered",
             cycle, desc_index, resid_index);
    repeat (48) @(negedge clk);

    // Start the bench side of the case again
    desc_enable     = 1'b0;
    resid_enable    = 1'b0;
    desc_epoch      = desc_epoch + 1;
    resid_epoch     = resid_epoch + 1;
    sample_epoch    = sample_epoch + 1;
    sample_hold     = 1'b0;
    axi_block_reads = 1'b0;
    frame_memory.restart();
    repeat (2) @(negedge clk);
    rst_n    = 1'b1;
    axi_hold = 1'b0;
    $display("reset_core: rst_n released at cycle %0d", cycle);
    repeat (64) @(negedge clk);
    reg_write(REG_STATUS, 32'h0000_000F);
    program_frame(0);

    // Commit with the core going into reset in the setup phase
    @(negedge pclk);
    apb_psel    = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite  = 1'b1;
    apb_paddr   = REG_COMMIT;
    apb_pwdata  = 32'd1;
    apb_pstrb   = 4'hF;
    @(negedge clk);
    rst_n    = 1'b0;
    axi_hold = 1'b1;
    @(negedge pclk);
    apb_penable = 1'b1;
    @(posedge pclk);
    if (!apb_pready || apb_pslverr) begin
      fail($sformatf("reset_core: COMMIT gave apb_pready %0d, apb_pslverr %0d", apb_pready, apb_pslverr));
    end
    @(negedge pclk);
    apb_psel    = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite  = 1'b0;
    $display("reset_core: rst_n asserted at cycle %0d with a commit in flight", cycle);
    reg_read(REG_STATUS, status);
    if (!status[COMMIT_PENDING]) begin
      fail("reset_core: COMMIT_PENDING is 0 while the core is in reset");
    end
    apb_write(REG_COMMIT, 32'd1, 4'hF, error);
    if (!error) begin
      fail("reset_core: COMMIT while COMMIT_PENDING returned no apb_pslverr");
    end

    // Offer the FRAME beat through the end of the reset
    @(negedge clk);
    desc_enable  = 1'b1;
    resid_enable = 1'b1;
    repeat (48) @(negedge clk);
    rst_n    = 1'b1;
    axi_hold = 1'b0;
    $display("reset_core: rst_n released at cycle %0d with the FRAME beat offered, case restarted", cycle);
    next_frame      = 0;
    commit_waiting  = 1;
    pending_streak  = 0;
    core_reset_done = 1;
  endtask

  // Reset the APB domain in mid-frame and check what it keeps
  task automatic apb_reset_sequence();
    logic [31:0] data;
    logic [31:0] mask;
    logic        error;
    bit          withdrawn;
    int          frames_written;
    int          frames_taken;

    // Attempt a read of ID all through the reset
    withdrawn      = commit_waiting;
    frames_written = frame_memory.write_frame;
    frames_taken   = frames_accepted;
    $display("reset_apb: presetn asserted at sample beat %0d with STATUS %h", sample_index, last_status);
    @(negedge pclk);
    apb_psel    = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite  = 1'b0;
    apb_paddr   = REG_ID;
    apb_pwdata  = 32'd0;
    apb_pstrb   = 4'h0;
    presetn     = 1'b0;
    @(negedge pclk);
    apb_penable = 1'b1;
    repeat (12) @(negedge pclk);
    apb_psel    = 1'b0;
    apb_penable = 1'b0;
    @(negedge pclk);
    presetn = 1'b1;

    // Access in the first cycle after the reset, allowing for the synchronizer
    apb_access(1'b0, REG_ID, 32'd0, 4'h0, RESET_GRACE, data, error);
    if (error || data != ID_VALUE) begin
      fail($sformatf("reset_apb: first read of ID after the reset gave %h, apb_pslverr %0d", data, error));
    end
    $display("reset_apb: presetn released, first access served at cycle %0d", cycle);

    // Check the cleared status, except events of the running frame since the reset
    reg_read(REG_STATUS, data);
    mask = 32'h0000_020B;
    if (frame_memory.write_frame != frames_written) begin
      mask[FRAME_DONE] = 1'b0;
    end
    if (frames_accepted != frames_taken) begin
      mask[UNSUPPORTED] = 1'b0;
    end
    if ((data & mask) != 32'd0) begin
      fail($sformatf("after the APB reset: STATUS reads %h, expected 0 under mask %h", data, mask));
    end
    check_reset_values("after the APB reset", 1'b0);
    reg_write(REG_IRQ_ENABLE, 32'h0000_000F);

    // Send a withdrawn commit again
    if (withdrawn) begin
      commit_waiting = 0;
      $display("reset_apb: the commit of frame %0d was withdrawn and is sent again", next_frame);
    end
    apb_reset_done = 1;
  endtask

  // Reset the core and the AXI port in mid-traffic while a last sample beat waits, with
  // presetn as well when both is set, and start the case again. No commit is in flight,
  // since the core would capture it again after the reset as the first frame's set.
  task automatic traffic_reset_sequence(input bit both);
    int          length;
    int          waited;
    logic [31:0] data;
    logic        error;
    string       resets;

    // Hold the next last beat on offer
    @(negedge clk);
    last_hold = 1'b1;
    waited    = 0;
    while (!(sample_valid && sample_last)) begin
      @(negedge clk);
      waited++;
      if (waited > QUIESCE_LIMIT) begin
        fail("reset_traffic: no last sample beat was offered");
      end
    end
    repeat (LAST_HOLD_CYCLES) @(negedge clk);
    if (!(sample_valid && sample_last) || sample_ready) begin
      fail("reset_traffic: the last sample beat is no longer held");
    end
    if (frame_memory.aw_accepted == frame_memory.b_done && frame_memory.ar_accepted == frame_memory.r_bursts_done) begin
      fail("reset_traffic: no AXI transfer is outstanding, so the reset would not meet traffic");
    end

    // Reset with the interconnect's reset of the AXI port, descriptors and residuals offered
    resets   = both ? "rst_n and presetn" : "rst_n";
    length   = $urandom_range(TRAFFIC_RESET_LONGEST, TRAFFIC_RESET_SHORTEST);
    rst_n    = 1'b0;
    axi_hold = 1'b1;
    if (both) begin
      presetn = 1'b0;
    end
    $display("reset_traffic: %s asserted at cycle %0d with the last beat of block %0d held, %0d writes and %0d reads outstanding",
             resets, cycle, blocks_out, frame_memory.aw_accepted - frame_memory.b_done,
             frame_memory.ar_accepted - frame_memory.r_bursts_done);
    repeat (length - 2) @(negedge clk);

    // Start the bench side of the case again
    desc_epoch   = desc_epoch + 1;
    resid_epoch  = resid_epoch + 1;
    sample_epoch = sample_epoch + 1;
    last_hold    = 1'b0;
    frame_memory.restart();
    repeat (2) @(negedge clk);

    // Release rst_n alone after 8 to 12 cycles, both resets after eight pclk cycles more
    if (both) begin
      repeat (BOTH_RESET_PCLKS) @(negedge pclk);
      presetn = 1'b1;
      @(negedge clk);
    end
    rst_n    = 1'b1;
    axi_hold = 1'b0;
    $display("reset_traffic: %s released at cycle %0d", resets, cycle);

    // Serve the first APB access after the reset, allowing for the synchronizer
    if (both) begin
      apb_access(1'b0, REG_ID, 32'd0, 4'h0, RESET_GRACE, data, error);
      if (error || data != ID_VALUE) begin
        fail($sformatf("reset_traffic: first read of ID after both resets gave %h, apb_pslverr %0d", data, error));
      end
      expect_reg("after both resets", REG_STATUS, 32'h0000_020F, 32'd0);
      expect_reg("after both resets", REG_SB_DONE, 32'h0000_FFFF, 32'd0);
      check_reset_values("after both resets", 1'b0);
      reg_write(REG_IRQ_ENABLE, 32'h0000_000F);
    end

    // Clear events of the first pass once a status transfer cut by the reset has settled
    repeat (64) @(negedge clk);
    reg_write(REG_STATUS, 32'h0000_000F);
    program_frame(0);
    commit_frame(0);
    next_frame = 0;
    traffic_resets++;
  endtask

  // Show that a second COMMIT is refused while the first waits for a FRAME beat
  task automatic commit_probe();
    logic [31:0] status;
    logic        error;
    int          polls;
    int          probe;

    program_frame(0);
    commit_frame(0);
    polls = 0;
    do begin
      reg_read(REG_STATUS, status);
      polls++;
      if (polls > STATUS_POLLS) begin
        fail("reset_apb: the core never captured the first configuration set");
      end
    end while (status[COMMIT_PENDING]);

    probe = frame_count > 1 ? 1 : 0;
    program_frame(probe);
    commit_frame(probe);
    reg_read(REG_STATUS, status);
    if (!status[COMMIT_PENDING]) begin
      fail("reset_apb: COMMIT_PENDING is 0 although the core holds an unused set");
    end
    apb_write(REG_COMMIT, 32'd1, 4'hF, error);
    if (!error) begin
      fail("reset_apb: COMMIT while COMMIT_PENDING returned no apb_pslverr");
    end
    $display("reset_apb: COMMIT while COMMIT_PENDING returned apb_pslverr");
    next_frame = probe;
  endtask

  // Tell whether the sample stream is in the middle third of a frame of 64 beats or more
  function automatic bit mid_frame();
    int start;
    int length;
    start = 0;
    for (int f = 0; f < frame_count; f++) begin
      if (sample_index < frame_sample_end[f]) begin
        length = frame_sample_end[f] - start;
        return length >= 64 && sample_index >= start + length / 3 && sample_index <= start + 2 * length / 3;
      end
      start = frame_sample_end[f];
    end
    return 0;
  endfunction

  // Start a reset sequence in mid-frame, with no commit caught halfway
  task automatic service();
    if (test_name == "reset_core" && !core_reset_done && core_reset_due) begin
      core_reset_sequence();
    end
    if (test_name == "reset_apb" && !apb_reset_done && mid_frame()
        && (!commit_waiting || pending_streak >= 4)) begin
      apb_reset_sequence();
    end
    if (test_name == "reset_traffic" && traffic_resets < 2 && mid_frame() && !commit_waiting) begin
      traffic_reset_sequence(traffic_resets == 1);
    end
  endtask

  // Commit each frame's set in turn until the case is complete
  task automatic run_frames();
    logic [31:0] status;
    while (!case_complete()) begin
      if (!commit_waiting && next_frame < frame_count) begin
        program_frame(next_frame);
        commit_frame(next_frame);
      end
      reg_read(REG_STATUS, status);
      last_status = status;
      if (commit_waiting) begin
        if (status[COMMIT_PENDING]) begin
          pending_streak++;
        end else begin
          commit_waiting = 0;
          next_frame++;
        end
      end
      service();
    end
  endtask

  // Give the mean cycles a superblock over superblocks first + 1 to last - 1, from the
  // first sample beat of the second to the last sample beat of the last
  function automatic longint superblock_cycles(input int first, input int last);
    longint spans;
    if (last - first < 2 || sb_first_cycle[first + 1] < 0 || sb_last_cycle[last - 1] < sb_first_cycle[first + 1]) begin
      fail($sformatf("superblocks %0d to %0d are too few to measure", first, last - 1));
      return 0;
    end
    spans = longint'(last - first - 1);
    return (sb_last_cycle[last - 1] - sb_first_cycle[first + 1] + 1 + spans / 2) / spans;
  endfunction

  // Check the end state and report the figures
  task automatic finish_case();
    logic [31:0] status;
    logic [31:0] data;
    logic [3:0]  wanted;
    int          polls;
    longint      small_8x8;
    longint      small_16x16;

    // Let late beats show up
    repeat (256) @(posedge clk);
    $display("all %0d sample beats and %0d write beats checked (cycle %0d)", sample_index,
             frame_memory.writes_checked, cycle);
    if (frame_memory.missing_beats() != 0) begin
      fail("expected write beats are missing");
    end
    if (test_name == "reset_core" && !core_reset_done) begin
      fail("reset_core: the case ended before the core reset");
    end
    if (test_name == "reset_apb" && !apb_reset_done) begin
      fail("reset_apb: the case ended before the APB reset");
    end
    if (test_name == "reset_traffic" && traffic_resets < 2) begin
      fail($sformatf("reset_traffic: the case ended after %0d of its 2 resets", traffic_resets));
    end

    // Wait for the status of the last frame
    wanted = expected_status;
    if (inject_errors) begin
      wanted[AXI_ERROR] = 1'b1;
    end
    polls = 0;
    do begin
      reg_read(REG_STATUS, status);
      polls++;
    end while (polls < STATUS_POLLS && (status[BUSY] || (status[3:0] & wanted) != wanted));
    if (status[BUSY] || status[COMMIT_PENDING]) begin
      fail($sformatf("STATUS %h at the end: BUSY or COMMIT_PENDING still set", status));
    end
    if (test_name == "reset_apb") begin
      // Events before the APB reset are lost, so only a subset remains
      if (!status[FRAME_DONE] || (status[3:0] & ~wanted) != 4'd0) begin
        fail($sformatf("STATUS %h at the end, expected FRAME_DONE and no bit outside %h", status, wanted));
      end
    end else if (status[3:0] != wanted) begin
      fail($sformatf("STATUS bits 3:0 are %h at the end, expected %h", status[3:0], wanted));
    end
    if (apb_irq != (status[3:0] != 4'd0)) begin
      fail($sformatf("apb_irq is %0d with STATUS %h and IRQ_ENABLE 0xF", apb_irq, status));
    end
    expect_reg("end of case", REG_SB_DONE, 32'h0000_FFFF, 32'(frame_sbs[frame_count - 1]));
    $display("STATUS %h and SB_DONE %0d at the end", status, frame_sbs[frame_count - 1]);
    reg_read(REG_FILL_STALLS, data);
    $display("FILL_STALLS %0d at the end", data);
    reg_read(REG_STAGING_STALLS, data);
    $display("STAGING_STALLS %0d at the end", data);

    // Writes keep up with small blocks, so recon must never have waited on the staging
    if (test_name == "small" && data != 32'd0) begin
      fail($sformatf("small: STAGING_STALLS is %0d, expected 0 with the write-back keeping up", data));
    end

    // Clear the status bits
    reg_write(REG_STATUS, 32'h0000_000F);
    expect_reg("after clearing STATUS", REG_STATUS, 32'h0000_000F, 32'd0);
    repeat (2) @(posedge pclk);
    if (apb_irq) begin
      fail("apb_irq still 1 after STATUS was cleared");
    end

    if (inject_errors) begin
      $display("SLVERR given on %0d read beats and %0d write responses", frame_memory.r_errors,
               frame_memory.b_errors);
      if (frame_memory.r_errors == 0 || frame_memory.b_errors == 0) begin
        fail("axi_error: the case gave no chance for SLVERR on both R and B");
      end
    end

    // Report how deep the stalls went
    if (long_stalls) begin
      $display("stress: up to %0d reads and %0d writes outstanding", frame_memory.reads_most,
               frame_memory.writes_most);
      $display("stress: longest waits for ready with the payload held: AR %0d, AW %0d, W %0d, sample %0d cycles",
               frame_memory.ar_wait_most, frame_memory.aw_wait_most, frame_memory.w_wait_most, sample_wait_most);
    end

    // Report throughput
    if (test_name == "small") begin
      small_8x8   = superblock_cycles(0, sb_count / 2);
      small_16x16 = superblock_cycles(sb_count / 2, sb_count);
      $display("FIGURE small_8x8_sb_cycles %0d", small_8x8);
      $display("FIGURE small_16x16_sb_cycles %0d", small_16x16);
      $display("small: at %0d lanes the index and sample ports allow no fewer than %0d cycles a superblock of 8x8 blocks and %0d of 16x16",
               pibc_pkg::LANES, SMALL_8X8_BOUND, SMALL_16X16_BOUND);
    end
    if (figure_name != "") begin
      $display("FIGURE %s %0d", figure_name, superblock_cycles(0, sb_count));
      if (test_name == "workload") begin
        $display("FIGURE lanes %0d", pibc_pkg::LANES);
        reg_read(REG_FILL_STALLS, data);
        $display("FIGURE fill_stalls %0d", data);
        reg_read(REG_STAGING_STALLS, data);
        $display("FIGURE staging_stalls %0d", data);
      end
    end

    // The macro clock rule, where pibc_clock_rule_tb has bound its checkers
    if (pibc_clock_rule::bound) begin
      if (pibc_clock_rule::ports != pibc_clock_rule::PORTS) begin
        fail($sformatf("macro clock rule: %0d of %0d macro clock pins have a checker", pibc_clock_rule::ports,
                       pibc_clock_rule::PORTS));
      end
      if (pibc_clock_rule::pulses_checked == 0 || pibc_clock_rule::reset_edges_checked == 0) begin
        fail("macro clock rule: no pulse out of reset or no edge in reset was judged");
      end
      $display("macro clock rule: %0d pins, %0d pulses out of reset each at an edge with its enable at 1, %0d pin edges in reset each with a pulse",
               pibc_clock_rule::ports, pibc_clock_rule::pulses_checked, pibc_clock_rule::reset_edges_checked);
    end

    if (!failed && !frame_memory.failed) begin
      $display("BENCH PASS");
    end
    $finish;
  endtask

  // Run the selected test
  initial begin : main
    logic error;

    // Initialise every driven signal
    rst_n             = 1'b0;
    presetn           = 1'b0;
    desc_valid        = 1'b0;
    desc_kind         = '0;
    desc_data         = '0;
    resid_valid       = 1'b0;
    resid_data        = '0;
    sample_ready_draw = 1'b0;
    apb_psel          = 1'b0;
    apb_penable       = 1'b0;
    apb_pwrite        = 1'b0;
    apb_paddr         = '0;
    apb_pwdata        = '0;
    apb_pstrb         = '0;
    scan_en           = 1'b0;
    scan_in           = '0;
    stalls            = 1'b0;
    long_stalls       = 1'b0;
    inject_errors     = 1'b0;
    desc_enable       = 1'b0;
    resid_enable      = 1'b0;
    desc_epoch        = 0;
    resid_epoch       = 0;
    sample_epoch      = 0;
    desc_seen_epoch   = -1;
    resid_seen_epoch  = -1;
    sample_seen_epoch = -1;
    sample_hold       = 1'b0;
    last_hold         = 1'b0;
    axi_block_reads   = 1'b0;
    axi_hold          = 1'b1;
    copy_gaps         = 1'b0;
    for (int i = 0; i < 3; i++) begin
      spell_left[i]   = 0;
      spell_closed[i] = 0;
    end
    blocks_sent       = 0;
    blocks_out        = 0;
    sample_quiet      = 0;
    sample_wait       = 0;
    sample_wait_most  = 0;
    cycle             = 0;
    last_progress     = 0;
    cycle_limit       = 64'd1_000_000;
    failed            = 1'b0;
    next_frame        = 0;
    commit_waiting    = 1'b0;
    pending_streak    = 0;
    last_status       = '0;
    core_reset_due    = 1'b0;
    core_reset_acted  = 1'b0;
    resid_taken       = 0;
    traffic_resets    = 0;
    core_reset_done   = 1'b0;
    apb_reset_done    = 1'b0;
    frame_count       = 0;
    sample_count      = 0;
    desc_count        = 0;
    resid_count       = 0;
    wb_count          = 0;
    sb_count          = 0;
    expected_status   = '0;

    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "";
    end
    if (!$value$plusargs("cases=%s", case_root)) begin
      case_root = "tests/cases";
    end
    if (!$value$plusargs("axi_latency=%d", axi_latency)) begin
      axi_latency = FIXED_LATENCY;
    end
    axi_latency_most = axi_latency;
    write_ready_pct  = 100;
    sample_ready_pct = 100;
    figure_name = "";
    case (test_name)
      "palette", "copy", "pass": begin
        case_name = test_name;
        stalls    = 1'b1;
      end
      "axi_error": begin
        case_name     = "mixed";
        stalls        = 1'b1;
        inject_errors = 1'b1;
      end
      "reset_core", "reset_apb": begin
        case_name = "mixed";
        stalls    = 1'b1;
      end
      "reset_traffic": begin
        case_name = "workload";
        stalls    = 1'b1;
      end
      "latency": begin
        case_name = "copy";
        copy_gaps = 1'b1;
      end
      "workload": begin
        case_name   = "workload";
        figure_name = "sb_cycles";
      end
      "small": begin
        case_name = "small";
      end
      "staging": begin
        case_name       = "staging";
        write_ready_pct = 10;
      end
      "stress": begin
        case_name   = "stress";
        stalls      = 1'b1;
        long_stalls = 1'b1;
      end
      "overhang": begin
        case_name        = "overhang";
        sample_ready_pct = OVERHANG_SAMPLE_READY_PCT;
        write_ready_pct  = OVERHANG_WRITE_READY_PCT;
        axi_latency      = OVERHANG_LATENCY_LEAST;
        axi_latency_most = OVERHANG_LATENCY_MOST;
      end
      default: begin
        fail($sformatf("unknown or missing +test=%s", test_name));
      end
    endcase
    if ($value$plusargs("case=%s", case_name)) begin
      $display("case overridden by +case=%s", case_name);
    end
    if (!$value$plusargs("period_ns=%f", clk_period_ns) || clk_period_ns <= 0.0) begin
      fail("missing +period_ns");
    end
    $display("test %s on case %s, clk %0.3f ns, random stalls %0d, long stalls %0d", test_name, case_name,
             clk_period_ns, stalls, long_stalls);
    load_case();

    // Reset both domains from power-up, offering the streams once the reset has acted
    repeat (10) @(negedge clk);
    if (test_name != "reset_apb") begin
      desc_enable  = 1'b1;
      resid_enable = 1'b1;
    end
    repeat (10) @(negedge clk);
    rst_n    = 1'b1;
    axi_hold = 1'b0;
    repeat (4) @(negedge pclk);
    presetn = 1'b1;
    repeat (4) @(negedge pclk);
    check_reset_values("after power-up", 1'b1);

    // Check byte strobes on a configuration register
    apb_write(REG_FRAME_SIZE, 32'h1234_5678, 4'b1010, error);
    if (error) begin
      fail("write with apb_pstrb 1010 returned apb_pslverr");
    end
    expect_reg("write with apb_pstrb 1010", REG_FRAME_SIZE, 32'hFFFF_FFFF, 32'h1200_5600 & CONFIG_MASK[0]);
    reg_write(REG_IRQ_ENABLE, 32'h0000_000F);
    expect_reg("IRQ_ENABLE", REG_IRQ_ENABLE, 32'hFFFF_FFFF, 32'h0000_000F);
    $display("registers checked after power-up (cycle %0d)", cycle);

    // Hold the streams back until the refused COMMIT has been shown
    if (test_name == "reset_apb") begin
      commit_probe();
      @(negedge clk);
      desc_enable  = 1'b1;
      resid_enable = 1'b1;
    end
    run_frames();
    finish_case();
  end

endmodule
