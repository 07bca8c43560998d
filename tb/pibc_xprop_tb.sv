// pibc four-state reset bench

`timescale 1ns/1ps

module pibc_xprop_tb;

  localparam int  RESET_PCLK_CYCLES = 6;
  localparam int  GRACE_EDGES       = 4;
  localparam int  CHECK_CLK_CYCLES  = 1000;
  localparam int  CHECK_PCLK_CYCLES = 250;
  localparam int  REPORT_CLK_CYCLES = 250;
  localparam real CLK_LOW           = 0.470;
  localparam real CLK_HIGH          = 0.471;
  localparam real PCLK_HALF         = 2.0;
  localparam real PCLK_OFFSET       = 1.3;
  localparam real RESET_ASSERT      = 0.1;
  localparam real RST_RELEASE_DELAY = 0.3;
  localparam real PRESETN_DELAY     = 0.7;
  localparam int  CORE_CONTROLS     = 10;
  localparam int  APB_CONTROLS      = 3;

  // ports
  logic         clk;
  logic         pclk;
  logic         rst_n;
  logic         presetn;
  logic         desc_valid;
  logic         desc_ready;
  logic [2:0]   desc_kind;
  logic [127:0] desc_data;
  logic         resid_valid;
  logic         resid_ready;
  logic [127:0] resid_data;
  logic         sample_valid;
  logic         sample_ready;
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
  logic [7:0]   scan_out;

  pibc dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .pclk          (pclk),
    .presetn       (presetn),
    .desc_valid    (desc_valid),
    .desc_ready    (desc_ready),
    .desc_kind     (desc_kind),
    .desc_data     (desc_data),
    .resid_valid   (resid_valid),
    .resid_ready   (resid_ready),
    .resid_data    (resid_data),
    .sample_valid  (sample_valid),
    .sample_ready  (sample_ready),
    .sample_data   (sample_data),
    .sample_plane  (sample_plane),
    .sample_last   (sample_last),
    .m_axi_awid    (m_axi_awid),
    .m_axi_awaddr  (m_axi_awaddr),
    .m_axi_awlen   (m_axi_awlen),
    .m_axi_awsize  (m_axi_awsize),
    .m_axi_awburst (m_axi_awburst),
    .m_axi_awvalid (m_axi_awvalid),
    .m_axi_awready (m_axi_awready),
    .m_axi_wdata   (m_axi_wdata),
    .m_axi_wstrb   (m_axi_wstrb),
    .m_axi_wlast   (m_axi_wlast),
    .m_axi_wvalid  (m_axi_wvalid),
    .m_axi_wready  (m_axi_wready),
    .m_axi_bid     (m_axi_bid),
    .m_axi_bresp   (m_axi_bresp),
    .m_axi_bvalid  (m_axi_bvalid),
    .m_axi_bready  (m_axi_bready),
    .m_axi_arid    (m_axi_arid),
    .m_axi_araddr  (m_axi_araddr),
    .m_axi_arlen   (m_axi_arlen),
    .m_axi_arsize  (m_axi_arsize),
    .m_axi_arburst (m_axi_arburst),
    .m_axi_arvalid (m_axi_arvalid),
    .m_axi_arready (m_axi_arready),
    .m_axi_rid     (m_axi_rid),
    .m_axi_rdata   (m_axi_rdata),
    .m_axi_rresp   (m_axi_rresp),
    .m_axi_rlast   (m_axi_rlast),
    .m_axi_rvalid  (m_axi_rvalid),
    .m_axi_rready  (m_axi_rready),
    .apb_psel      (apb_psel),
    .apb_penable   (apb_penable),
    .apb_pwrite    (apb_pwrite),
    .apb_paddr     (apb_paddr),
    .apb_pwdata    (apb_pwdata),
    .apb_pstrb     (apb_pstrb),
    .apb_prdata    (apb_prdata),
    .apb_pready    (apb_pready),
    .apb_pslverr   (apb_pslverr),
    .apb_irq       (apb_irq),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // control outputs by clock domain
  logic [CORE_CONTROLS-1:0] core_control;
  logic [APB_CONTROLS-1:0]  apb_control;

  assign core_control = {
    desc_ready, resid_ready, sample_valid, sample_last, m_axi_awvalid,
    m_axi_wvalid, m_axi_wlast, m_axi_bready, m_axi_arvalid, m_axi_rready
  };
  assign apb_control = {apb_pready, apb_pslverr, apb_irq};

  function automatic string core_name(input int index);
    case (index)
      9:       return "desc_ready";
      8:       return "resid_ready";
      7:       return "sample_valid";
      6:       return "sample_last";
      5:       return "m_axi_awvalid";
      4:       return "m_axi_wvalid";
      3:       return "m_axi_wlast";
      2:       return "m_axi_bready";
      1:       return "m_axi_arvalid";
      default: return "m_axi_rready";
    endcase
  endfunction

  function automatic string apb_name(input int index);
    case (index)
      2:       return "apb_pready";
      1:       return "apb_pslverr";
      default: return "apb_irq";
    endcase
  endfunction

  // The runner lists the enable of every clock gate. An edge from 0 to x
  // still clocks the flops behind a gate, so a gate left closed in reset
  // shows only at its enable.
  `include "xprop_gates.svh"

  // run state
  bit     no_core_reset;
  bit     rst_released;
  bit     presetn_released;
  int     clk_edges;
  int     pclk_edges;
  int     clk_after;
  int     pclk_after;
  bit     core_done;
  bit     apb_done;
  int     findings;
  int     core_unknown [CORE_CONTROLS];
  int     apb_unknown [APB_CONTROLS];
  int     gate_unknown [GATES];
  bit [3:0] payload_reported;

  // core clock, 941 ps
  initial begin
    clk = 1'b0;
    forever begin
      #(CLK_LOW);
      clk = 1'b1;
      #(CLK_HIGH);
      clk = 1'b0;
    end
  end

  // APB clock, 4 ns, offset so that its edges drift against clk
  initial begin
    pclk = 1'b0;
    #(PCLK_OFFSET);
    forever begin
      #(PCLK_HALF);
      pclk = ~pclk;
    end
  end

  // hold every input at its idle value
  initial begin
    desc_valid    = 1'b0;
    desc_kind     = '0;
    desc_data     = '0;
    resid_valid   = 1'b0;
    resid_data    = '0;
    sample_ready  = 1'b1;
    m_axi_awready = 1'b1;
    m_axi_wready  = 1'b1;
    m_axi_bid     = '0;
    m_axi_bresp   = '0;
    m_axi_bvalid  = 1'b0;
    m_axi_arready = 1'b1;
    m_axi_rid     = '0;
    m_axi_rdata   = '0;
    m_axi_rresp   = '0;
    m_axi_rlast   = 1'b0;
    m_axi_rvalid  = 1'b0;
    apb_psel      = 1'b0;
    apb_penable   = 1'b0;
    apb_pwrite    = 1'b0;
    apb_paddr     = '0;
    apb_pwdata    = '0;
    apb_pstrb     = '0;
    scan_en       = 1'b0;
    scan_in       = '0;
  end

  // Assert both resets before the first clock edge, then release each off
  // its clock's edges. They start high so that the synchronizers see a
  // falling edge. With +no_core_reset, rst_n stays high, so the core never
  // leaves its unknown start and the check must fail.
  initial begin
    no_core_reset = $test$plusargs("no_core_reset");
    rst_n         = 1'b1;
    presetn       = 1'b1;
    #(RESET_ASSERT);
    rst_n         = no_core_reset;
    presetn       = 1'b0;
    if (no_core_reset) begin
      $display("xprop: +no_core_reset, rst_n is never asserted");
    end
    $display("xprop: resets asserted at %0.3f ns for %0d pclk cycles", $realtime, RESET_PCLK_CYCLES);

    repeat (RESET_PCLK_CYCLES) begin
      @(posedge pclk);
    end

    @(posedge clk);
    #(RST_RELEASE_DELAY);
    rst_n        = 1'b1;
    rst_released = 1'b1;
    $display("xprop: rst_n released at %0.3f ns after %0d clk edges", $realtime, clk_edges);

    @(negedge pclk);
    #(PRESETN_DELAY);
    presetn          = 1'b1;
    presetn_released = 1'b1;
    $display("xprop: presetn released at %0.3f ns after %0d pclk edges", $realtime, pclk_edges);
  end

  // count edges in and after reset
  always @(posedge clk) begin
    clk_edges <= clk_edges + 1;
    if (rst_released) begin
      clk_after <= clk_after + 1;
    end
  end

  always @(posedge pclk) begin
    pclk_edges <= pclk_edges + 1;
    if (presetn_released) begin
      pclk_after <= pclk_after + 1;
    end
  end

  // check the core controls mid-cycle, from the fourth edge on
  always @(negedge clk) begin
    if (clk_edges >= GRACE_EDGES && !core_done) begin
      for (int i = 0; i < CORE_CONTROLS; i++) begin
        if ($isunknown(core_control[i])) begin
          if (core_unknown[i] == 0) begin
            findings++;
            $display("FINDING %s unknown (%b) after clk edge %0d, %0.3f ns",
                     core_name(i), core_control[i], clk_edges, $realtime);
          end
          core_unknown[i]++;
        end
      end
      check_payloads();
      if (rst_released && clk_after > 0 && clk_after % REPORT_CLK_CYCLES == 0) begin
        $display("xprop: clk cycle %0d after rst_n release, %0d findings", clk_after, findings);
      end
      if (rst_released && clk_after >= CHECK_CLK_CYCLES) begin
        core_done = 1'b1;
      end
    end
  end

  // check the enable that each gate latches, from the first edge on
  always @(posedge clk) begin
    if (!core_done) begin
      for (int i = 0; i < GATES; i++) begin
        if ($isunknown(gate_enable[i])) begin
          if (gate_unknown[i] == 0) begin
            findings++;
            $display("FINDING clock gate %s enable unknown (%b) at clk edge %0d, %0.3f ns",
                     gate_name(i), gate_enable[i], clk_edges + 1, $realtime);
          end
          gate_unknown[i]++;
        end
      end
    end
  end

  // check the APB controls mid-cycle
  always @(negedge pclk) begin
    if (pclk_edges >= GRACE_EDGES && !apb_done) begin
      for (int i = 0; i < APB_CONTROLS; i++) begin
        if ($isunknown(apb_control[i])) begin
          if (apb_unknown[i] == 0) begin
            findings++;
            $display("FINDING %s unknown (%b) after pclk edge %0d, %0.3f ns",
                     apb_name(i), apb_control[i], pclk_edges, $realtime);
          end
          apb_unknown[i]++;
        end
      end
      if (presetn_released && pclk_after >= CHECK_PCLK_CYCLES) begin
        apb_done = 1'b1;
      end
    end
  end

  // A payload may be unknown only while its valid is 0.
  task automatic check_payloads();
    logic [3:0] unknown;
    unknown[3] = sample_valid === 1'b1 && $isunknown({sample_plane, sample_data});
    unknown[2] = m_axi_awvalid === 1'b1 && $isunknown({m_axi_awid, m_axi_awaddr, m_axi_awlen, m_axi_awsize, m_axi_awburst});
    unknown[1] = m_axi_wvalid === 1'b1 && $isunknown({m_axi_wdata, m_axi_wstrb});
    unknown[0] = m_axi_arvalid === 1'b1 && $isunknown({m_axi_arid, m_axi_araddr, m_axi_arlen, m_axi_arsize, m_axi_arburst});
    for (int i = 3; i >= 0; i--) begin
      if (unknown[i] && !payload_reported[i]) begin
        payload_reported[i] = 1'b1;
        findings++;
        $display("FINDING %s payload unknown with its valid 1 at %0.3f ns", payload_name(i), $realtime);
      end
    end
  endtask

  function automatic string payload_name(input int index);
    case (index)
      3:       return "sample";
      2:       return "AW";
      1:       return "W";
      default: return "AR";
    endcase
  endfunction

  function automatic int unknown_bits(input logic [255:0] value, input int width);
    int count;
    count = 0;
    for (int b = 0; b < width; b++) begin
      if ($isunknown(value[b])) begin
        count++;
      end
    end
    return count;
  endfunction

  // summary once both windows have closed
  initial begin
    wait (core_done && apb_done);
    $display("xprop: checked %0d clk cycles after rst_n release and %0d pclk cycles after presetn release",
             CHECK_CLK_CYCLES, CHECK_PCLK_CYCLES);
    for (int i = CORE_CONTROLS - 1; i >= 0; i--) begin
      $display("xprop: control %-14s unknown in %0d clk cycles", core_name(i), core_unknown[i]);
    end
    for (int i = APB_CONTROLS - 1; i >= 0; i--) begin
      $display("xprop: control %-14s unknown in %0d pclk cycles", apb_name(i), apb_unknown[i]);
    end
    for (int i = 0; i < GATES; i++) begin
      $display("xprop: gate    %-18s enable unknown in %0d clk cycles", gate_name(i), gate_unknown[i]);
    end
    $display("xprop: data    sample_data    %0d of 80 bits unknown", unknown_bits(sample_data, 80));
    $display("xprop: data    sample_plane   %0d of 2 bits unknown", unknown_bits(sample_plane, 2));
    $display("xprop: data    AW payload     %0d of 57 bits unknown",
             unknown_bits({m_axi_awid, m_axi_awaddr, m_axi_awlen, m_axi_awsize, m_axi_awburst}, 57));
    $display("xprop: data    W payload      %0d of 288 bits unknown",
             unknown_bits(m_axi_wdata, 256) + unknown_bits(m_axi_wstrb, 32));
    $display("xprop: data    AR payload     %0d of 57 bits unknown",
             unknown_bits({m_axi_arid, m_axi_araddr, m_axi_arlen, m_axi_arsize, m_axi_arburst}, 57));
    $display("xprop: data    apb_prdata     %0d of 32 bits unknown", unknown_bits(apb_prdata, 32));
    $display("xprop: data    scan_out       %0d of 8 bits unknown", unknown_bits(scan_out, 8));
    if (findings == 0) begin
      $display("XPROP PASS: %0d control outputs known from the fourth edge of each reset", CORE_CONTROLS + APB_CONTROLS);
    end else begin
      $display("XPROP FAIL: %0d findings", findings);
    end
    $finish;
  end

endmodule
