// APB registers and status

module apb_regs
  import pibc_pkg::*;
(
  input  logic        pclk,
  input  logic        prst_n,
  input  logic        clk,
  input  logic        rst_n,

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

  output logic        cap_valid,
  input  logic        cap_take,
  output frame_cfg_t  cap_cfg,

  input  logic        ev_frame_done,
  input  logic        ev_axi_error,
  input  logic        ev_bv_error,
  input  logic        ev_unsupported,
  input  logic        ev_fill_stall,
  input  logic        ev_staging_stall,
  input  logic        busy,
  input  logic [15:0] wb_sb_done
);

  // register offsets
  localparam logic [11:0] ADDR_ID             = 12'h000;
  localparam logic [11:0] ADDR_STATUS         = 12'h004;
  localparam logic [11:0] ADDR_IRQ_ENABLE     = 12'h008;
  localparam logic [11:0] ADDR_FRAME_SIZE     = 12'h00C;
  localparam logic [11:0] ADDR_LUMA_BASE_LO   = 12'h010;
  localparam logic [11:0] ADDR_LUMA_BASE_HI   = 12'h014;
  localparam logic [11:0] ADDR_UV_BASE_LO     = 12'h018;
  localparam logic [11:0] ADDR_UV_BASE_HI     = 12'h01C;
  localparam logic [11:0] ADDR_LUMA_STRIDE    = 12'h020;
  localparam logic [11:0] ADDR_UV_STRIDE      = 12'h024;
  localparam logic [11:0] ADDR_COMMIT         = 12'h028;
  localparam logic [11:0] ADDR_SB_DONE        = 12'h02C;
  localparam logic [11:0] ADDR_FILL_STALLS    = 12'h030;
  localparam logic [11:0] ADDR_STAGING_STALLS = 12'h034;

  localparam logic [31:0] ID_VALUE = 32'h5049_4243;

  // Status transfers may start this many core cycles after rst_n, by which
  // time the APB side has finished any capture of a request the reset withdrew.
  localparam int STATUS_GUARD = 16;

  // configuration set, base and stride bits below 7 are zero
  typedef struct packed {
    logic [13:0] width;
    logic [13:0] height;
    logic [32:0] luma_base;
    logic [32:0] uv_base;
    logic [12:0] luma_stride;
    logic [12:0] uv_stride;
  } set_t;

  // status from the core, events in STATUS bit order
  typedef struct packed {
    logic [3:0]  events;
    logic        busy;
    logic [15:0] sb_done;
    logic [31:0] fill_stalls;
    logic [31:0] staging_stalls;
  } status_t;

  // APB side
  logic        access_open;
  logic        write_access;
  logic        known;
  logic [31:0] read_word;
  logic [31:0] write_word;
  logic        commit_request;
  logic        commit_ok;
  logic        commit;
  logic        commit_idle;
  logic        commit_req;
  logic        commit_ack;
  set_t        commit_data;
  set_t        set;
  logic [3:0]  irq_enable;
  logic [3:0]  status_bits;
  logic [3:0]  status_clear;
  status_t     status_seen;
  logic        status_strobe;

  // core side
  set_t        captured;
  logic        cap_strobe;
  logic [3:0]  events;
  logic [3:0]  sticky;
  logic        busy_q;
  logic        frame_begin;
  logic [31:0] fill_stalls;
  logic [31:0] staging_stalls;
  status_t     status_now;
  logic        status_load;
  logic        status_req;
  logic        status_ack;
  status_t     status_data;

  // byte lanes of a write merged into the old word
  function automatic logic [31:0] merge(
    input logic [31:0] old_word,
    input logic [31:0] value,
    input logic [3:0]  strobe
  );
    logic [31:0] word;
    for (int lane = 0; lane < 4; lane++) begin
      word[8 * lane +: 8] = strobe[lane] ? value[8 * lane +: 8] : old_word[8 * lane +: 8];
    end
    return word;
  endfunction

  // An access waits while pready is low after reset, and completes on the
  // first access-phase edge with pready high.
  assign access_open  = apb_psel && !(apb_penable && apb_pready);
  assign write_access = apb_psel && apb_penable && apb_pready && apb_pwrite;

  // read data of the addressed register
  always_comb begin
    known     = 1'b1;
    read_word = '0;
    case (apb_paddr)
      ADDR_ID:             read_word = ID_VALUE;
      ADDR_STATUS:         read_word = {22'd0, !commit_idle, status_seen.busy, 4'd0, status_bits};
      ADDR_IRQ_ENABLE:     read_word = {28'd0, irq_enable};
      ADDR_FRAME_SIZE:     read_word = {2'd0, set.height, 2'd0, set.width};
      ADDR_LUMA_BASE_LO:   read_word = {set.luma_base[24:0], 7'd0};
      ADDR_LUMA_BASE_HI:   read_word = {24'd0, set.luma_base[32:25]};
      ADDR_UV_BASE_LO:     read_word = {set.uv_base[24:0], 7'd0};
      ADDR_UV_BASE_HI:     read_word = {24'd0, set.uv_base[32:25]};
      ADDR_LUMA_STRIDE:    read_word = {12'd0, set.luma_stride, 7'd0};
      ADDR_UV_STRIDE:      read_word = {12'd0, set.uv_stride, 7'd0};
      ADDR_COMMIT:         read_word = '0;
      ADDR_SB_DONE:        read_word = {16'd0, status_seen.sb_done};
      ADDR_FILL_STALLS:    read_word = status_seen.fill_stalls;
      ADDR_STAGING_STALLS: read_word = status_seen.staging_stalls;
      default:             known = 1'b0;
    endcase
  end

  assign write_word     = merge(read_word, apb_pwdata, apb_pstrb);
  assign commit_request = (apb_paddr == ADDR_COMMIT) && apb_pstrb[0] && apb_pwdata[0];

  // Read data and the error are registered before the completing edge, so
  // that every output comes from a register and no wait state is needed.
  always_ff @(posedge pclk) begin
    if (!prst_n) begin
      apb_pready  <= 1'b0;
      apb_prdata  <= '0;
      apb_pslverr <= 1'b0;
      commit_ok   <= 1'b0;
    end else begin
      apb_pready <= 1'b1;
      if (access_open) begin
        apb_prdata  <= read_word;
        apb_pslverr <= !known || (apb_pwrite && commit_request && !commit_idle);
        commit_ok   <= commit_idle;
      end
    end
  end

  // A commit found possible before the completing edge stays possible,
  // because only a commit makes the sender busy.
  assign commit = write_access && commit_request && commit_ok;

  // write the configuration and interrupt enables
  always_ff @(posedge pclk) begin
    if (!prst_n) begin
      set        <= '0;
      irq_enable <= '0;
    end else if (write_access) begin
      case (apb_paddr)
        ADDR_IRQ_ENABLE: begin
          irq_enable <= write_word[3:0];
        end
        ADDR_FRAME_SIZE: begin
          set.width  <= write_word[13:0];
          set.height <= write_word[29:16];
        end
        ADDR_LUMA_BASE_LO: begin
          set.luma_base[24:0] <= write_word[31:7];
        end
        ADDR_LUMA_BASE_HI: begin
          set.luma_base[32:25] <= write_word[7:0];
        end
        ADDR_UV_BASE_LO: begin
          set.uv_base[24:0] <= write_word[31:7];
        end
        ADDR_UV_BASE_HI: begin
          set.uv_base[32:25] <= write_word[7:0];
        end
        ADDR_LUMA_STRIDE: begin
          set.luma_stride <= write_word[19:7];
        end
        ADDR_UV_STRIDE: begin
          set.uv_stride <= write_word[19:7];
        end
        default: begin
        end
      endcase
    end
  end

  // A new event wins over a clear in the same cycle.
  assign status_clear = (write_access && (apb_paddr == ADDR_STATUS) && apb_pstrb[0]) ? apb_pwdata[3:0] : 4'd0;

  always_ff @(posedge pclk) begin
    if (!prst_n) begin
      status_bits <= '0;
      apb_irq     <= 1'b0;
    end else begin
      status_bits <= (status_bits & ~status_clear) | (status_strobe ? status_seen.events : 4'd0);
      apb_irq     <= |(status_bits & irq_enable);
    end
  end

  // pass the set to the core
  hs_send #(
    .WIDTH ($bits(set_t)),
    .GUARD (0)
  ) u_commit_send (
    .clk     (pclk),
    .rst_n   (prst_n),
    .start   (commit),
    .data_in (set),
    .ready   (commit_idle),
    .req     (commit_req),
    .data    (commit_data),
    .ack     (commit_ack)
  );

  hs_receive #(
    .WIDTH ($bits(set_t))
  ) u_commit_receive (
    .clk     (clk),
    .rst_n   (rst_n),
    .req     (commit_req),
    .data_in (commit_data),
    .ack     (commit_ack),
    .allow   (!cap_valid),
    .data    (captured),
    .strobe  (cap_strobe)
  );

  // hold one captured set until a FRAME beat takes it
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cap_valid <= 1'b0;
    end else if (cap_strobe) begin
      cap_valid <= 1'b1;
    end else if (cap_take) begin
      cap_valid <= 1'b0;
    end
  end

  assign cap_cfg.width       = captured.width;
  assign cap_cfg.height      = captured.height;
  assign cap_cfg.luma_base   = {captured.luma_base, 7'd0};
  assign cap_cfg.uv_base     = {captured.uv_base, 7'd0};
  assign cap_cfg.luma_stride = {captured.luma_stride, 7'd0};
  assign cap_cfg.uv_stride   = {captured.uv_stride, 7'd0};

  // collect events and stall counts between status transfers
  assign events      = {ev_unsupported, ev_bv_error, ev_axi_error, ev_frame_done};
  assign frame_begin = busy && !busy_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sticky         <= '0;
      busy_q         <= 1'b0;
      fill_stalls    <= '0;
      staging_stalls <= '0;
    end else begin
      sticky         <= status_load ? 4'd0 : (sticky | events);
      busy_q         <= busy;
      fill_stalls    <= (frame_begin ? 32'd0 : fill_stalls) + 32'(ev_fill_stall);
      staging_stalls <= (frame_begin ? 32'd0 : staging_stalls) + 32'(ev_staging_stall);
    end
  end

  assign status_now.events         = sticky | events;
  assign status_now.busy           = busy;
  assign status_now.sb_done        = wb_sb_done;
  assign status_now.fill_stalls    = fill_stalls;
  assign status_now.staging_stalls = staging_stalls;

  // pass status back, a new transfer as soon as the last one completes
  hs_send #(
    .WIDTH ($bits(status_t)),
    .GUARD (STATUS_GUARD)
  ) u_status_send (
    .clk     (clk),
    .rst_n   (rst_n),
    .start   (1'b1),
    .data_in (status_now),
    .ready   (status_load),
    .req     (status_req),
    .data    (status_data),
    .ack     (status_ack)
  );

  hs_receive #(
    .WIDTH ($bits(status_t))
  ) u_status_receive (
    .clk     (pclk),
    .rst_n   (prst_n),
    .req     (status_req),
    .data_in (status_data),
    .ack     (status_ack),
    .allow   (1'b1),
    .data    (status_seen),
    .strobe  (status_strobe)
  );

endmodule
