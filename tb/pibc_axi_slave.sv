// AXI4 slave and frame memory

`timescale 1ns/1ps

// The model keeps its queues and counts with blocking assignments in its clocked process.
/* verilator lint_off BLKSEQ */

module pibc_axi_slave (
  input  logic         clk,
  input  logic         stalls,
  input  logic         long_stalls,
  input  logic         inject_errors,
  input  logic         block_reads,
  input  logic         hold,
  input  int           latency,
  input  int           latency_most,
  input  int           write_ready_pct,
  input  int           resid_taken,

  input  logic [3:0]   m_axi_awid,
  input  logic [39:0]  m_axi_awaddr,
  input  logic [7:0]   m_axi_awlen,
  input  logic [2:0]   m_axi_awsize,
  input  logic [1:0]   m_axi_awburst,
  input  logic         m_axi_awvalid,
  output logic         m_axi_awready,
  input  logic [255:0] m_axi_wdata,
  input  logic [31:0]  m_axi_wstrb,
  input  logic         m_axi_wlast,
  input  logic         m_axi_wvalid,
  output logic         m_axi_wready,
  output logic [3:0]   m_axi_bid,
  output logic [1:0]   m_axi_bresp,
  output logic         m_axi_bvalid,
  input  logic         m_axi_bready,
  input  logic [3:0]   m_axi_arid,
  input  logic [39:0]  m_axi_araddr,
  input  logic [7:0]   m_axi_arlen,
  input  logic [2:0]   m_axi_arsize,
  input  logic [1:0]   m_axi_arburst,
  input  logic         m_axi_arvalid,
  output logic         m_axi_arready,
  output logic [3:0]   m_axi_rid,
  output logic [255:0] m_axi_rdata,
  output logic [1:0]   m_axi_rresp,
  output logic         m_axi_rlast,
  output logic         m_axi_rvalid,
  input  logic         m_axi_rready
);

  localparam int         MAX_OUTSTANDING = 16;
  localparam int         MAX_WRITES      = 64;
  localparam int         MAX_FRAMES      = 256;
  localparam logic [3:0] READ_ID         = 4'd0;
  localparam logic [3:0] WRITE_ID        = 4'd1;
  localparam logic [2:0] BEAT_SIZE       = 3'd5;
  localparam logic [1:0] BURST_INCR      = 2'b01;
  localparam logic [1:0] RESP_OKAY       = 2'b00;
  localparam logic [1:0] RESP_SLVERR     = 2'b10;

  // spells of the stress run, in cycles
  localparam int         CLOSED_LONGEST  = 400;
  localparam int         OPEN_LONGEST    = 400;
  localparam int         CLOSED_PCT      = 25;
  localparam int         LATENCY_LONGEST = 600;
  localparam int         AW_SPELL        = 0;
  localparam int         W_SPELL         = 1;
  localparam int         B_SPELL         = 2;
  localparam int         AR_SPELL        = 3;
  localparam int         R_SPELL         = 4;

  typedef struct {
    logic [31:0]  strb;
    logic [255:0] data;
    int           done;
    bit           seen;
  } expected_beat_t;

  typedef struct {
    logic [255:0] data;
    logic [31:0]  written;
    logic [31:0]  visible;
    int           visible_frame;
  } memory_beat_t;

  typedef struct {
    logic [39:0]  addr;
    logic [31:0]  strb;
    int           frame;
    logic [1:0]   resp;
    longint       due;
  } write_response_t;

  typedef struct {
    logic [39:0]  addr;
    int           beats;
    longint       due;
  } read_burst_t;

  typedef struct {
    logic [255:0] data;
    logic [31:0]  strb;
  } write_data_t;

  // expected write-back and frame memory
  expected_beat_t  expected [logic [55:0]];
  memory_beat_t    memory [logic [34:0]];
  int              frame_beats [MAX_FRAMES];
  int              frame_count;

  // transaction queues
  logic [39:0]     aw_queue [$];
  write_data_t     w_queue [$];
  write_response_t b_queue [$];
  read_burst_t     r_queue [$];

  // counters read by the testbench
  longint          cycle;
  bit              failed;
  int              aw_accepted;
  int              w_accepted;
  int              b_done;
  int              ar_accepted;
  int              r_bursts_done;
  int              r_beats_done;
  int              writes_checked;
  int              write_frame;
  int              write_frame_beats;
  int              done_last;
  int              r_errors;
  int              b_errors;
  int              reads_most;
  int              writes_most;
  int              aw_wait;
  int              w_wait;
  int              ar_wait;
  int              aw_wait_most;
  int              w_wait_most;
  int              ar_wait_most;

  // current read burst
  bit              r_active;
  int              r_beat;

  // previous cycle of each request channel
  bit              aw_waiting;
  bit              w_waiting;
  bit              ar_waiting;
  logic [56:0]     aw_last;
  logic [288:0]    w_last;
  logic [56:0]     ar_last;

  // ready draws and random levels, redrawn every 128 cycles
  logic            aw_ready_draw;
  logic            w_ready_draw;
  logic            ar_ready_draw;
  int              aw_ready_pct;
  int              w_ready_pct;
  int              ar_ready_pct;
  int              r_gap_pct;
  int              b_gap_pct;

  // open and closed spells of each channel in the stress run
  int              spell_left [5];
  bit              spell_closed [5];
  bit              aw_spell_open;
  bit              w_spell_open;
  bit              b_spell_open;
  bit              ar_spell_open;
  bit              r_spell_open;

  initial begin
    aw_ready_draw = 1'b0;
    w_ready_draw  = 1'b0;
    ar_ready_draw = 1'b0;
    m_axi_bid     = WRITE_ID;
    m_axi_bresp   = RESP_OKAY;
    m_axi_bvalid  = 1'b0;
    m_axi_rid     = READ_ID;
    m_axi_rdata   = '0;
    m_axi_rresp   = RESP_OKAY;
    m_axi_rlast   = 1'b0;
    m_axi_rvalid  = 1'b0;
    cycle         = 0;
    failed        = 0;
    aw_ready_pct  = 100;
    w_ready_pct   = 100;
    ar_ready_pct  = 100;
    r_gap_pct     = 0;
    b_gap_pct     = 0;
    for (int c = 0; c < 5; c++) begin
      spell_left[c]   = 0;
      spell_closed[c] = 0;
    end
    restart();
  end

  function automatic void fail(input string message);
    if (!failed) begin
      $display("BENCH FAIL axi: %s (cycle %0d)", message, cycle);
    end
    failed = 1;
    $finish;
  endfunction

  function automatic logic [55:0] beat_key(input logic [15:0] frame, input logic [39:0] addr);
    return {frame, addr};
  endfunction

  function automatic logic [255:0] byte_mask(input logic [31:0] strb);
    logic [255:0] mask;
    for (int i = 0; i < 32; i++) begin
      mask[8*i +: 8] = {8{strb[i]}};
    end
    return mask;
  endfunction

  function automatic bit chance(input int pct);
    return $urandom_range(99) < pct;
  endfunction

  function automatic int draw_ready_pct();
    int choice;
    choice = $urandom_range(3);
    case (choice)
      0:       return 100;
      1:       return 80;
      2:       return 40;
      default: return 10;
    endcase
  endfunction

  // A quarter of the responses in the stress run wait 100 to 600 cycles
  function automatic int draw_latency();
    if (long_stalls) begin
      return chance(25) ? $urandom_range(LATENCY_LONGEST, 100) : $urandom_range(64, 1);
    end
    if (stalls) begin
      return $urandom_range(48, 1);
    end
    return latency_most > latency ? $urandom_range(latency_most, latency) : latency;
  endfunction

  // Step a channel's spell, drawing the next one when it runs out. A quarter
  // of the spells are closed, each for up to CLOSED_LONGEST cycles.
  function automatic bit spell_open(input int channel);
    if (!long_stalls) begin
      return 1;
    end
    if (spell_left[channel] == 0) begin
      spell_closed[channel] = chance(CLOSED_PCT);
      spell_left[channel]   = spell_closed[channel] ? $urandom_range(CLOSED_LONGEST, 1)
                                                    : $urandom_range(OPEN_LONGEST, 1);
    end
    spell_left[channel]--;
    return !spell_closed[channel];
  endfunction

  // Clear memory and progress at the start of a case
  task automatic restart();
    memory.delete();
    foreach (expected[key]) begin
      expected[key].seen = 0;
    end
    aw_queue.delete();
    w_queue.delete();
    b_queue.delete();
    r_queue.delete();
    aw_accepted       = 0;
    w_accepted        = 0;
    b_done            = 0;
    ar_accepted       = 0;
    r_bursts_done     = 0;
    r_beats_done      = 0;
    writes_checked    = 0;
    write_frame       = 0;
    write_frame_beats = 0;
    done_last         = 0;
    r_errors          = 0;
    b_errors          = 0;
    reads_most        = 0;
    writes_most       = 0;
    aw_wait           = 0;
    w_wait            = 0;
    ar_wait           = 0;
    aw_wait_most      = 0;
    w_wait_most       = 0;
    ar_wait_most      = 0;
    r_active          = 0;
    r_beat            = 0;
    aw_waiting        = 0;
    w_waiting         = 0;
    ar_waiting        = 0;
    aw_last           = '0;
    w_last            = '0;
    ar_last           = '0;
  endtask

  // Forget the expected write-back of any earlier case
  function automatic void clear_expected();
    expected.delete();
    frame_count = 0;
    for (int i = 0; i < MAX_FRAMES; i++) begin
      frame_beats[i] = 0;
    end
  endfunction

  // Load one expected beat of a frame, with the count of sample beats that completes it
  function automatic void expect_beat(input int frame, input logic [39:0] addr,
                                      input logic [31:0] strb, input logic [255:0] data,
                                      input int done);
    expected_beat_t beat;
    logic [55:0] key;
    key = beat_key(16'(frame), addr);
    if (expected.exists(key)) begin
      fail($sformatf("wb.hex lists address %h of frame %0d twice", addr, frame));
    end
    beat.strb = strb;
    beat.data = data;
    beat.done = done;
    beat.seen = 0;
    expected[key] = beat;
  endfunction

  function automatic void set_frame_beats(input int frame, input int beats);
    frame_beats[frame] = beats;
    if (frame >= frame_count) begin
      frame_count = frame + 1;
    end
  endfunction

  function automatic bit reads_idle();
    return !r_active && r_queue.size() == 0;
  endfunction

  function automatic bit idle();
    return !r_active && r_queue.size() == 0 && b_queue.size() == 0
           && aw_queue.size() == 0 && w_queue.size() == 0;
  endfunction

  // Report expected beats that were never written
  function automatic int missing_beats();
    int missing;
    missing = 0;
    foreach (expected[key]) begin
      if (!expected[key].seen) begin
        if (missing < 8) begin
          $display("  frame %0d address %h was never written", key[55:40], key[39:0]);
        end
        missing++;
      end
    end
    return missing;
  endfunction

  // Check one completed write against the case
  function automatic void check_write(input logic [39:0] addr, input logic [31:0] strb,
                                      input logic [255:0] data);
    logic [55:0]  key;
    logic [255:0] diff;
    int           lane;
    key = beat_key(16'(write_frame), addr);
    if (write_frame >= frame_count) begin
      fail($sformatf("write to %h after the last frame was complete", addr));
      return;
    end
    if (!expected.exists(key)) begin
      fail($sformatf("frame %0d: write to %h, which the frame does not write", write_frame, addr));
      return;
    end
    if (expected[key].seen) begin
      fail($sformatf("frame %0d: address %h written twice", write_frame, addr));
      return;
    end
    if (resid_taken < expected[key].done) begin
      fail($sformatf("frame %0d: address %h written before its samples were reconstructed, after %0d residual beats of the %0d that complete it",
                     write_frame, addr, resid_taken, expected[key].done));
      return;
    end
    if (expected[key].done < done_last) begin
      fail($sformatf("frame %0d: address %h, completed by sample beat %0d, written after a beat completed by sample beat %0d",
                     write_frame, addr, expected[key].done - 1, done_last - 1));
      return;
    end
    if (strb != expected[key].strb) begin
      fail($sformatf("frame %0d: address %h written with strobe %h, expected %h",
                     write_frame, addr, strb, expected[key].strb));
      return;
    end
    diff = (data ^ expected[key].data) & byte_mask(strb);
    if (diff != '0) begin
      lane = 0;
      while (diff[16*lane +: 16] == '0) begin
        lane++;
      end
      fail($sformatf("frame %0d: address %h, sample container %0d is %h, expected %h",
                     write_frame, addr, lane, data[16*lane +: 16], expected[key].data[16*lane +: 16]));
      return;
    end
    expected[key].seen = 1;
    done_last = expected[key].done;
    writes_checked++;
    write_frame_beats++;
    if (write_frame_beats == frame_beats[write_frame]) begin
      $display("frame %0d: %0d write beats checked (cycle %0d)", write_frame, write_frame_beats, cycle);
      write_frame++;
      write_frame_beats = 0;
    end
  endfunction

  // Store a write in the frame memory
  function automatic void store_write(input logic [34:0] index, input logic [31:0] strb,
                                      input logic [255:0] data);
    memory_beat_t beat;
    logic [255:0] mask;
    if (memory.exists(index)) begin
      beat = memory[index];
    end else begin
      beat.data          = '0;
      beat.written       = '0;
      beat.visible       = '0;
      beat.visible_frame = -1;
    end
    mask         = byte_mask(strb);
    beat.data    = (beat.data & ~mask) | (data & mask);
    beat.written = beat.written | strb;
    memory[index] = beat;
  endfunction

  // Make a write visible to reads once its response has gone out
  function automatic void retire_write(input write_response_t response);
    memory_beat_t beat;
    beat = memory[response.addr[39:5]];
    if (beat.visible_frame != response.frame) begin
      beat.visible       = '0;
      beat.visible_frame = response.frame;
    end
    beat.visible = beat.visible | response.strb;
    memory[response.addr[39:5]] = beat;
  endfunction

  // Check that a read burst stays inside the frame and reads only written-back bytes
  function automatic void check_read(input logic [39:0] addr, input int beats);
    logic [39:0]  beat_addr;
    logic [55:0]  key;
    logic [31:0]  needed;
    memory_beat_t beat;
    for (int i = 0; i < beats; i++) begin
      beat_addr = addr + 40'(32 * i);
      key = beat_key(16'(write_frame), beat_addr);
      if (!expected.exists(key)) begin
        fail($sformatf("frame %0d: read of %h, outside the frame", write_frame, beat_addr));
        return;
      end
      needed = expected[key].strb;
      if (memory.exists(beat_addr[39:5])) begin
        beat = memory[beat_addr[39:5]];
        if (beat.visible_frame == write_frame) begin
          needed = needed & ~beat.visible;
        end
      end
      if (needed != '0) begin
        fail($sformatf("frame %0d: read of %h before its bytes %h were written back",
                       write_frame, beat_addr, needed));
      end
    end
  endfunction

  // Build read data, with random bytes where nothing was written
  function automatic logic [255:0] read_beat(input logic [34:0] index);
    logic [255:0] data;
    logic [255:0] mask;
    for (int i = 0; i < 8; i++) begin
      data[32*i +: 32] = $urandom();
    end
    if (memory.exists(index)) begin
      mask = byte_mask(memory[index].written);
      data = (data & ~mask) | (memory[index].data & mask);
    end
    return data;
  endfunction

  // Ready outputs, closed at once by hold and block_reads
  assign m_axi_awready = aw_ready_draw && !hold;
  assign m_axi_wready  = w_ready_draw && !hold;
  assign m_axi_arready = ar_ready_draw && !hold && !block_reads;

  always @(posedge clk) begin
    logic [39:0]     aw_addr;
    write_data_t     w_entry;
    write_response_t b_entry;
    read_burst_t     r_entry;
    logic [56:0]     aw_now;
    logic [288:0]    w_now;
    logic [56:0]     ar_now;

    cycle++;
    aw_now = {m_axi_awid, m_axi_awaddr, m_axi_awlen, m_axi_awsize, m_axi_awburst};
    w_now  = {m_axi_wdata, m_axi_wstrb, m_axi_wlast};
    ar_now = {m_axi_arid, m_axi_araddr, m_axi_arlen, m_axi_arsize, m_axi_arburst};

    if (cycle % 128 == 1) begin
      aw_ready_pct = stalls ? draw_ready_pct() : write_ready_pct;
      w_ready_pct  = stalls ? draw_ready_pct() : write_ready_pct;
      ar_ready_pct = stalls ? draw_ready_pct() : 100;
      r_gap_pct    = stalls ? 100 - draw_ready_pct() : 0;
      b_gap_pct    = stalls ? 100 - draw_ready_pct() : 0;
    end

    // Check valid held and payload stable while waiting
    if (!hold) begin
      if (aw_waiting && (!m_axi_awvalid || aw_now != aw_last)) begin
        fail("AW valid dropped or payload changed before awready");
      end
      if (w_waiting && (!m_axi_wvalid || w_now != w_last)) begin
        fail("W valid dropped or payload changed before wready");
      end
      if (ar_waiting && (!m_axi_arvalid || ar_now != ar_last)) begin
        fail("AR valid dropped or payload changed before arready");
      end
    end

    // Accept write address
    if (m_axi_awvalid && m_axi_awready) begin
      if (m_axi_awid != WRITE_ID || m_axi_awsize != BEAT_SIZE || m_axi_awburst != BURST_INCR) begin
        fail($sformatf("AW with awid %0d, awsize %0d, awburst %0d", m_axi_awid, m_axi_awsize, m_axi_awburst));
      end
      if (m_axi_awlen != 8'd0) begin
        fail($sformatf("AW with awlen %0d", m_axi_awlen));
      end
      if (m_axi_awaddr[4:0] != 5'd0) begin
        fail($sformatf("AW address %h not 32-byte aligned", m_axi_awaddr));
      end
      aw_accepted++;
      if (aw_accepted - b_done > MAX_WRITES) begin
        fail("more than 64 writes outstanding on AW");
      end
      if (aw_accepted - b_done > writes_most) begin
        writes_most = aw_accepted - b_done;
      end
      aw_queue.push_back(m_axi_awaddr);
    end

    // Accept write data
    if (m_axi_wvalid && m_axi_wready) begin
      if (!m_axi_wlast) begin
        fail("W beat without wlast");
      end
      w_accepted++;
      if (w_accepted - b_done > MAX_WRITES) begin
        fail("more than 64 writes outstanding on W");
      end
      w_entry.data = m_axi_wdata;
      w_entry.strb = m_axi_wstrb;
      w_queue.push_back(w_entry);
    end

    // Pair address and data, check and store
    while (aw_queue.size() > 0 && w_queue.size() > 0) begin
      aw_addr = aw_queue.pop_front();
      w_entry = w_queue.pop_front();
      b_entry.addr  = aw_addr;
      b_entry.strb  = w_entry.strb;
      b_entry.frame = write_frame;
      check_write(aw_addr, w_entry.strb, w_entry.data);
      store_write(aw_addr[39:5], w_entry.strb, w_entry.data);
      b_entry.resp = RESP_OKAY;
      if (inject_errors && (b_errors == 0 || chance(15))) begin
        b_entry.resp = RESP_SLVERR;
        b_errors++;
      end
      b_entry.due = cycle + longint'(draw_latency());
      b_queue.push_back(b_entry);
    end

    // Retire write response
    if (m_axi_bvalid && m_axi_bready) begin
      b_entry = b_queue.pop_front();
      retire_write(b_entry);
      b_done++;
    end

    // Accept read address
    if (m_axi_arvalid && m_axi_arready) begin
      if (m_axi_arid != READ_ID || m_axi_arsize != BEAT_SIZE || m_axi_arburst != BURST_INCR) begin
        fail($sformatf("AR with arid %0d, arsize %0d, arburst %0d", m_axi_arid, m_axi_arsize, m_axi_arburst));
      end
      if (m_axi_arlen > 8'd15) begin
        fail($sformatf("AR with arlen %0d", m_axi_arlen));
      end
      if (m_axi_araddr[4:0] != 5'd0) begin
        fail($sformatf("AR address %h not 32-byte aligned", m_axi_araddr));
      end
      if (int'(m_axi_araddr[11:0]) + 32 * (int'(m_axi_arlen) + 1) > 4096) begin
        fail($sformatf("AR at %h with arlen %0d crosses a 4 KB boundary", m_axi_araddr, m_axi_arlen));
      end
      check_read(m_axi_araddr, int'(m_axi_arlen) + 1);
      ar_accepted++;
      if (ar_accepted - r_bursts_done > MAX_OUTSTANDING) begin
        fail("more than 16 reads outstanding");
      end
      if (ar_accepted - r_bursts_done > reads_most) begin
        reads_most = ar_accepted - r_bursts_done;
      end
      r_entry.addr  = m_axi_araddr;
      r_entry.beats = int'(m_axi_arlen) + 1;
      r_entry.due   = cycle + longint'(draw_latency());
      r_queue.push_back(r_entry);
    end

    // Retire read beat
    if (m_axi_rvalid && m_axi_rready) begin
      r_beats_done++;
      r_beat++;
      if (m_axi_rlast) begin
        void'(r_queue.pop_front());
        r_bursts_done++;
        r_active = 0;
        r_beat   = 0;
      end
    end

    // Remember requests still waiting, forgetting them in reset
    aw_waiting = !hold && m_axi_awvalid && !m_axi_awready;
    w_waiting  = !hold && m_axi_wvalid && !m_axi_wready;
    ar_waiting = !hold && m_axi_arvalid && !m_axi_arready;
    aw_last    = aw_now;
    w_last     = w_now;
    ar_last    = ar_now;

    // Measure the longest wait for each ready
    aw_wait      = aw_waiting ? aw_wait + 1 : 0;
    w_wait       = w_waiting ? w_wait + 1 : 0;
    ar_wait      = ar_waiting ? ar_wait + 1 : 0;
    aw_wait_most = aw_wait > aw_wait_most ? aw_wait : aw_wait_most;
    w_wait_most  = w_wait > w_wait_most ? w_wait : w_wait_most;
    ar_wait_most = ar_wait > ar_wait_most ? ar_wait : ar_wait_most;

    // Draw ready for the next cycle
    aw_spell_open = spell_open(AW_SPELL);
    w_spell_open  = spell_open(W_SPELL);
    b_spell_open  = spell_open(B_SPELL);
    ar_spell_open = spell_open(AR_SPELL);
    r_spell_open  = spell_open(R_SPELL);
    aw_ready_draw <= aw_spell_open && chance(aw_ready_pct);
    w_ready_draw  <= w_spell_open && chance(w_ready_pct);
    ar_ready_draw <= ar_spell_open && chance(ar_ready_pct);

    // Offer the next write response. The interconnect's reset withdraws one on offer.
    if (hold) begin
      m_axi_bvalid <= 1'b0;
    end else if (!m_axi_bvalid || m_axi_bready) begin
      if (b_queue.size() > 0 && b_queue[0].due <= cycle && b_spell_open && !chance(b_gap_pct)) begin
        m_axi_bvalid <= 1'b1;
        m_axi_bresp  <= b_queue[0].resp;
      end else begin
        m_axi_bvalid <= 1'b0;
      end
    end

    // Offer the next read beat
    if (hold) begin
      m_axi_rvalid <= 1'b0;
    end else if (!m_axi_rvalid || m_axi_rready) begin
      if (r_queue.size() > 0 && r_queue[0].due <= cycle && r_spell_open && !chance(r_gap_pct)) begin
        r_active = 1;
        m_axi_rvalid <= 1'b1;
        m_axi_rdata  <= read_beat(r_queue[0].addr[39:5] + 35'(r_beat));
        m_axi_rlast  <= r_beat == r_queue[0].beats - 1;
        if (inject_errors && (r_errors == 0 || chance(12))) begin
          m_axi_rresp <= RESP_SLVERR;
          r_errors++;
        end else begin
          m_axi_rresp <= RESP_OKAY;
        end
      end else begin
        m_axi_rvalid <= 1'b0;
      end
    end
  end

endmodule
