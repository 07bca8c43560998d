// APB registers and clock-domain handshakes

module apb_regs
  import pibc_pkg::*;
(
  input  logic        pclk,
  input  logic        prst_n,
  input  logic        clk,
  input  logic        rst_n,

  // APB port
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [11:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  input  logic [3:0]  apb_pstrb,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,
  output logic        apb_irq,

  // captured configuration
  output logic        cap_valid,
  input  logic        cap_take,
  output frame_cfg_t  cap_cfg,

  // status from the core
  input  logic        ev_frame_done,
  input  logic        ev_axi_error,
  input  logic        ev_bv_error,
  input  logic        ev_unsupported,
  input  logic        ev_fill_stall,
  input  logic        ev_staging_stall,
  input  logic        busy,
  input  logic [15:0] wb_sb_done
);

  localparam logic [11:0] ADDR_ID             = 12'h000;
  localparam logic [11:0] ADDR_STATUS         = 12'h004;
  localparam logic [11:0] ADDR_IRQ_ENABLE     = 12'h008;
  localparam logic [11:0] ADDR_FRAME_SIZE     = 12'h00c;
  localparam logic [11:0] ADDR_LUMA_BASE_LO   = 12'h010;
  localparam logic [11:0] ADDR_LUMA_BASE_HI   = 12'h014;
  localparam logic [11:0] ADDR_UV_BASE_LO     = 12'h018;
  localparam logic [11:0] ADDR_UV_BASE_HI     = 12'h01c;
  localparam logic [11:0] ADDR_LUMA_STRIDE    = 12'h020;
  localparam logic [11:0] ADDR_UV_STRIDE      = 12'h024;
  localparam logic [11:0] ADDR_COMMIT         = 12'h028;
  localparam logic [11:0] ADDR_SB_DONE        = 12'h02c;
  localparam logic [11:0] ADDR_FILL_STALLS    = 12'h030;
  localparam logic [11:0] ADDR_STAGING_STALLS = 12'h034;
  localparam logic [31:0] ID_VALUE            = 32'h50494243;

  localparam int CFG_BITS    = $bits(frame_cfg_t);
  localparam int STATUS_BITS = 4 + 1 + 16 + 32 + 32;

  // ---------------------------------------------------------------- pclk side

  logic        running;
  logic [3:0]  status_flags;
  logic [3:0]  irq_enable;
  logic [13:0] frame_width;
  logic [13:0] frame_height;
  logic [39:7] luma_base;
  logic [39:7] uv_base;
  logic [19:7] luma_stride;
  logic [19:7] uv_stride;
  logic        core_busy;
  logic [15:0] sb_done;
  logic [31:0] fill_stalls;
  logic [31:0] staging_stalls;

  logic        setup;
  logic        access;
  logic        address_known;
  logic        commit_pending;
  logic        commit_ready;
  logic        commit_request;
  logic        commit_write;
  logic [31:0] read_value;
  logic [31:0] write_mask;
  logic [31:0] write_value;

  logic             config_req;
  logic             config_ack;
  logic [CFG_BITS-1:0] config_data;
  frame_cfg_t       config_set;

  logic             status_req;
  logic             status_ack;
  logic [STATUS_BITS-1:0] status_data;
  logic [STATUS_BITS-1:0] status_word;
  logic             status_strobe;

  assign setup          = apb_psel && !apb_penable;
  assign access         = apb_psel && apb_penable && apb_pready;
  assign commit_pending = !commit_ready;
  assign write_mask     = {{8{apb_pstrb[3]}}, {8{apb_pstrb[2]}}, {8{apb_pstrb[1]}}, {8{apb_pstrb[0]}}};

  // decode the address
  always_comb begin
    address_known = 1'b1;
    read_value    = '0;
    case (apb_paddr)
      ADDR_ID:             read_value = ID_VALUE;
      ADDR_STATUS:         read_value = {22'd0, commit_pending, core_busy, 4'd0, status_flags};
      ADDR_IRQ_ENABLE:     read_value = {28'd0, irq_enable};
      ADDR_FRAME_SIZE:     read_value = {2'd0, frame_height, 2'd0, frame_width};
      ADDR_LUMA_BASE_LO:   read_value = {luma_base[31:7], 7'd0};
      ADDR_LUMA_BASE_HI:   read_value = {24'd0, luma_base[39:32]};
      ADDR_UV_BASE_LO:     read_value = {uv_base[31:7], 7'd0};
      ADDR_UV_BASE_HI:     read_value = {24'd0, uv_base[39:32]};
      ADDR_LUMA_STRIDE:    read_value = {12'd0, luma_stride, 7'd0};
      ADDR_UV_STRIDE:      read_value = {12'd0, uv_stride, 7'd0};
      ADDR_COMMIT:         read_value = '0;
      ADDR_SB_DONE:        read_value = {16'd0, sb_done};
      ADDR_FILL_STALLS:    read_value = fill_stalls;
      ADDR_STAGING_STALLS: read_value = staging_stalls;
      default:             address_known = 1'b0;
    endcase
  end

  // The read data and error are registered from the setup phase, or while an
  // access waits out the reset, so that the access phase needs no wait state.
  always_ff @(posedge pclk) begin
    if (!prst_n) begin
      running     <= 1'b0;
      apb_prdata  <= '0;
      apb_pslverr <= 1'b0;
    end else begin
      running <= 1'b1;
      if (setup || (apb_psel && !apb_pready)) begin
        apb_prdata  <= apb_pwrite ? 32'd0 : read_value;
        apb_pslverr <= !address_known
                    || (apb_pwrite && (apb_paddr == ADDR_COMMIT) && apb_pwdata[0] && apb_pstrb[0] && commit_pending);
      end
    end
  end

  assign apb_pready = running;

  // write the registers
  assign write_value    = apb_pwdata & write_mask;
  assign commit_write   = access && apb_pwrite && (apb_paddr == ADDR_COMMIT) && apb_pwdata[0] && apb_pstrb[0];
  assign commit_request = commit_write && !apb_pslverr;

  always_ff @(posedge pclk) begin
    if (!prst_n) begin
      irq_enable   <= '0;
      frame_width  <= '0;
      frame_height <= '0;
      luma_base    <= '0;
      uv_base      <= '0;
      luma_stride  <= '0;
      uv_stride    <= '0;
    end else if (access && apb_pwrite) begin
      case (apb_paddr)
        ADDR_IRQ_ENABLE: begin
          irq_enable <= (irq_enable & ~write_mask[3:0]) | write_value[3:0];
        end
        ADDR_FRAME_SIZE: begin
          frame_width  <= (frame_width & ~write_mask[13:0]) | write_value[13:0];
          frame_height <= (frame_height & ~write_mask[29:16]) | write_value[29:16];
        end
        ADDR_LUMA_BASE_LO: begin
          luma_base[31:7] <= (luma_base[31:7] & ~write_mask[31:7]) | write_value[31:7];
        end
        ADDR_LUMA_BASE_HI: begin
          luma_base[39:32] <= (luma_base[39:32] & ~write_mask[7:0]) | write_value[7:0];
        end
        ADDR_UV_BASE_LO: begin
          uv_base[31:7] <= (uv_base[31:7] & ~write_mask[31:7]) | write_value[31:7];
        end
        ADDR_UV_BASE_HI: begin
          uv_base[39:32] <= (uv_base[39:32] & ~write_mask[7:0]) | write_value[7:0];
        end
        ADDR_LUMA_STRIDE: begin
          luma_stride <= (luma_stride & ~write_mask[19:7]) | write_value[19:7];
        end
        ADDR_UV_STRIDE: begin
          uv_stride <= (uv_stride & ~write_mask[19:7]) | write_value[19:7];
        end
        default: begin
        end
      endcase
    end
  end

  // status flags: set by the core, cleared by writing 1
  always_ff @(posedge pclk) begin
    if (!prst_n) begin
      status_flags   <= '0;
      core_busy      <= 1'b0;
      sb_done        <= '0;
      fill_stalls    <= '0;
      staging_stalls <= '0;
    end else begin
      if (access && apb_pwrite && (apb_paddr == ADDR_STATUS)) begin
        status_flags <= status_flags & ~write_value[3:0];
      end
      if (status_strobe) begin
        status_flags   <= status_flags & ~((access && apb_pwrite && (apb_paddr == ADDR_STATUS)) ? write_value[3:0] : 4'd0)
                          | status_word[3:0];
        core_busy      <= status_word[4];
        sb_done        <= status_word[20:5];
        fill_stalls    <= status_word[52:21];
        staging_stalls <= status_word[84:53];
      end
    end
  end

  // interrupt
  always_ff @(posedge pclk) begin
    if (!prst_n) begin
      apb_irq <= 1'b0;
    end else begin
      apb_irq <= |(status_flags & irq_enable);
    end
  end

  // configuration set in flight
  always_comb begin
    config_set.width       = frame_width;
    config_set.height      = frame_height;
    config_set.luma_base   = {luma_base, 7'd0};
    config_set.uv_base     = {uv_base, 7'd0};
    config_set.luma_stride = {luma_stride, 7'd0};
    config_set.uv_stride   = {uv_stride, 7'd0};
  end

  hs_send #(
    .WIDTH (CFG_BITS),
    .GUARD (2)
  ) u_config_send (
    .clk     (pclk),
    .rst_n   (prst_n),
    .start   (commit_request),
    .data_in (config_set),
    .ready   (commit_ready),
    .req     (config_req),
    .data    (config_data),
    .ack     (config_ack)
  );

  hs_receive #(
    .WIDTH (STATUS_BITS)
  ) u_status_receive (
    .clk     (pclk),
    .rst_n   (prst_n),
    .req     (status_req),
    .data_in (status_data),
    .ack     (status_ack),
    .allow   (1'b1),
    .data    (status_word),
    .strobe  (status_strobe)
  );

  // ---------------------------------------------------------------- clk side

  logic [CFG_BITS-1:0]    captured;
  logic                   captured_strobe;
  logic                   status_ready;
  logic                   status_start;
  logic [3:0]             pending_events;
  logic [3:0]             new_events;
  logic [31:0]            fill_count;
  logic [31:0]            staging_count;

  // The core acknowledges a commit only while its slot is empty.
  hs_receive #(
    .WIDTH (CFG_BITS)
  ) u_config_receive (
    .clk     (clk),
    .rst_n   (rst_n),
    .req     (config_req),
    .data_in (config_data),
    .ack     (config_ack),
    .allow   (!cap_valid),
    .data    (captured),
    .strobe  (captured_strobe)
  );

  assign cap_cfg = captured;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cap_valid <= 1'b0;
    end else if (captured_strobe) begin
      cap_valid <= 1'b1;
    end else if (cap_take) begin
      cap_valid <= 1'b0;
    end
  end

  // count stall cycles of the running frame
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill_count    <= '0;
      staging_count <= '0;
    end else if (cap_take) begin
      fill_count    <= '0;
      staging_count <= '0;
    end else begin
      if (ev_fill_stall && (fill_count != '1)) begin
        fill_count <= fill_count + 32'd1;
      end
      if (ev_staging_stall && (staging_count != '1)) begin
        staging_count <= staging_count + 32'd1;
      end
    end
  end

  // collect events until the next status transfer
  assign new_events   = {ev_unsupported, ev_bv_error, ev_axi_error, ev_frame_done};
  assign status_start = status_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending_events <= '0;
    end else if (status_start) begin
      pending_events <= '0;
    end else begin
      pending_events <= pending_events | new_events;
    end
  end

  // The status sender waits 16 cycles after its reset, so that the slower
  // receiver sees the request fall before new data arrives.
  hs_send #(
    .WIDTH (STATUS_BITS),
    .GUARD (16)
  ) u_status_send (
    .clk     (clk),
    .rst_n   (rst_n),
    .start   (status_start),
    .data_in ({staging_count, fill_count, wb_sb_done, busy, pending_events | new_events}),
    .ready   (status_ready),
    .req     (status_req),
    .data    (status_data),
    .ack     (status_ack)
  );

endmodule
