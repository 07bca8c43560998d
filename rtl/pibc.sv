// Palette and intra block-copy reconstruction unit

module pibc
  import pibc_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         pclk,
  input  logic         presetn,

  // descriptors and indices
  input  logic         desc_valid,
  output logic         desc_ready,
  input  logic [2:0]   desc_kind,
  input  logic [127:0] desc_data,

  // residuals
  input  logic         resid_valid,
  output logic         resid_ready,
  input  logic [127:0] resid_data,

  // samples
  output logic         sample_valid,
  input  logic         sample_ready,
  output logic [79:0]  sample_data,
  output logic [1:0]   sample_plane,
  output logic         sample_last,

  // AXI4 master
  output logic [3:0]   m_axi_awid,
  output logic [39:0]  m_axi_awaddr,
  output logic [7:0]   m_axi_awlen,
  output logic [2:0]   m_axi_awsize,
  output logic [1:0]   m_axi_awburst,
  output logic         m_axi_awvalid,
  input  logic         m_axi_awready,
  output logic [255:0] m_axi_wdata,
  output logic [31:0]  m_axi_wstrb,
  output logic         m_axi_wlast,
  output logic         m_axi_wvalid,
  input  logic         m_axi_wready,
  input  logic [3:0]   m_axi_bid,
  input  logic [1:0]   m_axi_bresp,
  input  logic         m_axi_bvalid,
  output logic         m_axi_bready,
  output logic [3:0]   m_axi_arid,
  output logic [39:0]  m_axi_araddr,
  output logic [7:0]   m_axi_arlen,
  output logic [2:0]   m_axi_arsize,
  output logic [1:0]   m_axi_arburst,
  output logic         m_axi_arvalid,
  input  logic         m_axi_arready,
  input  logic [3:0]   m_axi_rid,
  input  logic [255:0] m_axi_rdata,
  input  logic [1:0]   m_axi_rresp,
  input  logic         m_axi_rlast,
  input  logic         m_axi_rvalid,
  output logic         m_axi_rready,

  // APB
  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  input  logic [11:0]  apb_paddr,
  input  logic [31:0]  apb_pwdata,
  input  logic [3:0]   apb_pstrb,
  output logic [31:0]  apb_prdata,
  output logic         apb_pready,
  output logic         apb_pslverr,
  output logic         apb_irq,

  // scan
  input  logic         scan_en,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out
);

  // chains are stitched after placement
  assign scan_out = 8'h00;

  // resets into each domain
  logic core_rst_n;
  logic apb_rst_n;

  reset_sync u_core_reset (
    .clk    (clk),
    .arst_n (rst_n),
    .rst_n  (core_rst_n)
  );

  reset_sync u_apb_reset (
    .clk    (pclk),
    .arst_n (presetn),
    .rst_n  (apb_rst_n)
  );

  // streams between units
  logic        cmd_valid;
  logic        cmd_ready;
  cmd_t        cmd;
  logic        pal_valid;
  logic        pal_ready;
  pal_beat_t   pal;
  logic        idx_valid;
  logic        idx_ready;
  idx_beat_t   idx;
  logic        res_valid;
  logic        res_ready;
  logic [127:0] res;

  logic        pb_job_valid;
  logic        pb_job_ready;
  job_t        pb_job;
  logic        iw_job_valid;
  logic        iw_job_ready;
  job_t        iw_job;
  logic        ir_job_valid;
  logic        ir_job_ready;
  job_t        ir_job;
  logic        cp_job_valid;
  logic        cp_job_ready;
  job_t        cp_job;
  logic        rc_job_valid;
  logic        rc_job_ready;
  job_t        rc_job;

  logic        plt_valid;
  logic        plt_ready;
  palette_t    plt;
  logic        pp_valid;
  logic        pp_ready;
  pred_t       pp;
  logic        cpp_valid;
  logic        cpp_ready;
  pred_t       cpp;
  logic        rb_valid;
  logic        rb_ready;
  recon_beat_t rb;

  // frame control and status
  frame_cfg_t  cfg;
  frame_cfg_t  cap_cfg;
  logic        cap_valid;
  logic        cap_take;
  logic        frame_start;
  logic [15:0] frame_sbs;
  logic [15:0] wb_sb_done;
  logic        frame_drained;
  logic        busy;
  logic        ev_frame_done;
  logic        ev_axi_error;
  logic        ev_read_error;
  logic        ev_write_error;
  logic        ev_bv_error;
  logic        ev_unsupported;
  logic        ev_fill_stall;
  logic        ev_staging_stall;

  assign ev_axi_error = ev_read_error || ev_write_error;

  // index path between writer and reader
  logic [7:0]      bank_wr_en;
  logic [7:0][6:0] bank_wr_addr;
  logic [7:0][3:0] bank_wr_slot;
  logic [7:0][2:0] bank_wr_index;
  logic [7:0]      ring_done;
  logic [7:0]      ring_free;

  // copy path between checker, fetch and aligner
  logic             bv_job_valid;
  logic             bv_job_ready;
  job_t             bv_job;
  logic             bv_reject;
  logic             align_job_valid;
  logic             align_job_ready;
  job_t             align_job;
  logic             align_reject;
  logic [6:0]       align_slot;
  logic             fill_valid;
  logic             fill_ready;
  logic [6:0]       fill_slot;
  logic [1:0]       fill_mask;
  logic [1:0][3:0]  fill_index;
  logic [1:0][1:0]  fill_bank;
  logic [1:0][79:0] fill_data;
  logic             fill_row_last;
  logic [6:0]       ring_tail;

  // inner AXI channels
  logic         ar_valid;
  logic         ar_ready;
  logic [39:5]  ar_addr;
  logic [2:0]   ar_len;
  logic         r_valid;
  logic         r_ready;
  logic [255:0] r_data;
  logic [1:0]   r_resp;
  logic         r_last;
  logic         aw_valid;
  logic         aw_ready;
  logic [39:5]  aw_addr;
  logic         w_valid;
  logic         w_ready;
  logic [15:0][9:0] w_samples;
  logic         w_narrow;
  logic         b_valid;
  logic         b_ready;
  logic [1:0]   b_resp;

  // unit clocks, open while a unit has work or its reset is asserted
  logic desc_in_idle;
  logic resid_in_idle;
  logic block_seq_idle;
  logic pal_build_idle;
  logic idx_write_idle;
  logic idx_read_idle;
  logic bv_check_idle;
  logic ref_fetch_idle;
  logic ref_align_idle;
  logic recon_idle;
  logic wb_stage_idle;

  logic desc_in_clk;
  logic resid_in_clk;
  logic block_seq_clk;
  logic pal_build_clk;
  logic idx_write_clk;
  logic idx_read_clk;
  logic bv_check_clk;
  logic ref_fetch_clk;
  logic ref_align_clk;
  logic recon_clk;
  logic wb_stage_clk;

  // The SRAM wrappers gate the core clock on these enables and their own
  // chip enables, with one gate in each macro's clock branch.
  logic pal_build_on;
  logic idx_read_on;
  logic ref_align_on;
  logic wb_stage_on;

  assign pal_build_on = !pal_build_idle || pb_job_valid || pal_valid || !core_rst_n;
  assign idx_read_on = !idx_read_idle || ir_job_valid || plt_valid || !core_rst_n;
  assign ref_align_on = !ref_align_idle || align_job_valid || fill_valid || !core_rst_n;
  assign wb_stage_on = !wb_stage_idle || rb_valid || b_valid || frame_start || !core_rst_n;

  clock_gate u_desc_in_gate (
    .clk         (clk),
    .enable      (!desc_in_idle || desc_valid || !core_rst_n),
    .test_enable (scan_en),
    .gated_clk   (desc_in_clk)
  );

  clock_gate u_resid_in_gate (
    .clk         (clk),
    .enable      (!resid_in_idle || resid_valid || !core_rst_n),
    .test_enable (scan_en),
    .gated_clk   (resid_in_clk)
  );

  clock_gate u_block_seq_gate (
    .clk         (clk),
    .enable      (!block_seq_idle || cmd_valid || cap_valid || !core_rst_n),
    .test_enable (scan_en),
    .gated_clk   (block_seq_clk)
  );

  clock_gate u_pal_build_gate (
    .clk         (clk),
    .enable      (pal_build_on),
    .test_enable (scan_en),
    .gated_clk   (pal_build_clk)
  );

  clock_gate u_idx_write_gate (
    .clk         (clk),
    .enable      (!idx_write_idle || iw_job_valid || idx_valid || !core_rst_n),
    .test_enable (scan_en),
    .gated_clk   (idx_write_clk)
  );

  clock_gate u_idx_read_gate (
    .clk         (clk),
    .enable      (idx_read_on),
    .test_enable (scan_en),
    .gated_clk   (idx_read_clk)
  );

  clock_gate u_bv_check_gate (
    .clk         (clk),
    .enable      (!bv_check_idle || cp_job_valid || frame_start || !core_rst_n),
    .test_enable (scan_en),
    .gated_clk   (bv_check_clk)
  );

  clock_gate u_ref_fetch_gate (
    .clk         (clk),
    .enable      (!ref_fetch_idle || bv_job_valid || r_valid || !core_rst_n),
    .test_enable (scan_en),
    .gated_clk   (ref_fetch_clk)
  );

  clock_gate u_ref_align_gate (
    .clk         (clk),
    .enable      (ref_align_on),
    .test_enable (scan_en),
    .gated_clk   (ref_align_clk)
  );

  clock_gate u_recon_gate (
    .clk         (clk),
    .enable      (!recon_idle || rc_job_valid || !core_rst_n),
    .test_enable (scan_en),
    .gated_clk   (recon_clk)
  );

  clock_gate u_wb_stage_gate (
    .clk         (clk),
    .enable      (wb_stage_on),
    .test_enable (scan_en),
    .gated_clk   (wb_stage_clk)
  );

  // descriptor and residual ports
  desc_in u_desc_in (
    .clk        (desc_in_clk),
    .rst_n      (core_rst_n),
    .idle       (desc_in_idle),
    .desc_valid (desc_valid),
    .desc_ready (desc_ready),
    .desc_kind  (desc_kind),
    .desc_data  (desc_data),
    .cmd_valid  (cmd_valid),
    .cmd_ready  (cmd_ready),
    .cmd        (cmd),
    .pal_valid  (pal_valid),
    .pal_ready  (pal_ready),
    .pal        (pal),
    .idx_valid  (idx_valid),
    .idx_ready  (idx_ready),
    .idx        (idx)
  );

  resid_in u_resid_in (
    .clk         (resid_in_clk),
    .rst_n       (core_rst_n),
    .idle        (resid_in_idle),
    .resid_valid (resid_valid),
    .resid_ready (resid_ready),
    .resid_data  (resid_data),
    .res_valid   (res_valid),
    .res_ready   (res_ready),
    .res         (res)
  );

  // block order
  block_seq u_seq (
    .clk            (block_seq_clk),
    .rst_n          (core_rst_n),
    .idle           (block_seq_idle),
    .cmd_valid      (cmd_valid),
    .cmd_ready      (cmd_ready),
    .cmd            (cmd),
    .frame_drained  (frame_drained),
    .pipe_idle      (recon_idle && wb_stage_idle),
    .cap_valid      (cap_valid),
    .cap_take       (cap_take),
    .cap_cfg        (cap_cfg),
    .cfg            (cfg),
    .frame_start    (frame_start),
    .frame_sbs      (frame_sbs),
    .ev_unsupported (ev_unsupported),
    .busy           (busy),
    .pb_job_valid   (pb_job_valid),
    .pb_job_ready   (pb_job_ready),
    .pb_job         (pb_job),
    .iw_job_valid   (iw_job_valid),
    .iw_job_ready   (iw_job_ready),
    .iw_job         (iw_job),
    .ir_job_valid   (ir_job_valid),
    .ir_job_ready   (ir_job_ready),
    .ir_job         (ir_job),
    .cp_job_valid   (cp_job_valid),
    .cp_job_ready   (cp_job_ready),
    .cp_job         (cp_job),
    .rc_job_valid   (rc_job_valid),
    .rc_job_ready   (rc_job_ready),
    .rc_job         (rc_job)
  );

  // palette path
  pal_build u_pal_build (
    .clk          (pal_build_clk),
    .core_clk     (clk),
    .clock_on     (pal_build_on),
    .test_enable  (scan_en),
    .rst_n        (core_rst_n),
    .idle         (pal_build_idle),
    .pb_job_valid (pb_job_valid),
    .pb_job_ready (pb_job_ready),
    .pb_job       (pb_job),
    .pal_valid    (pal_valid),
    .pal_ready    (pal_ready),
    .pal          (pal),
    .plt_valid    (plt_valid),
    .plt_ready    (plt_ready),
    .plt          (plt)
  );

  idx_write u_idx_wr (
    .clk           (idx_write_clk),
    .rst_n         (core_rst_n),
    .idle          (idx_write_idle),
    .iw_job_valid  (iw_job_valid),
    .iw_job_ready  (iw_job_ready),
    .iw_job        (iw_job),
    .idx_valid     (idx_valid),
    .idx_ready     (idx_ready),
    .idx           (idx),
    .bank_wr_en    (bank_wr_en),
    .bank_wr_addr  (bank_wr_addr),
    .bank_wr_slot  (bank_wr_slot),
    .bank_wr_index (bank_wr_index),
    .ring_done     (ring_done),
    .ring_free     (ring_free)
  );

  idx_read u_idx_rd (
    .clk           (idx_read_clk),
    .core_clk      (clk),
    .clock_on      (idx_read_on),
    .test_enable   (scan_en),
    .rst_n         (core_rst_n),
    .idle          (idx_read_idle),
    .ir_job_valid  (ir_job_valid),
    .ir_job_ready  (ir_job_ready),
    .ir_job        (ir_job),
    .plt_valid     (plt_valid),
    .plt_ready     (plt_ready),
    .plt           (plt),
    .pp_valid      (pp_valid),
    .pp_ready      (pp_ready),
    .pp            (pp),
    .bank_wr_en    (bank_wr_en),
    .bank_wr_addr  (bank_wr_addr),
    .bank_wr_slot  (bank_wr_slot),
    .bank_wr_index (bank_wr_index),
    .ring_done     (ring_done),
    .ring_free     (ring_free)
  );

  // copy path
  bv_check u_bv_check (
    .clk          (bv_check_clk),
    .rst_n        (core_rst_n),
    .idle         (bv_check_idle),
    .frame_start  (frame_start),
    .wb_sb_done   (wb_sb_done),
    .cp_job_valid (cp_job_valid),
    .cp_job_ready (cp_job_ready),
    .cp_job       (cp_job),
    .bv_job_valid (bv_job_valid),
    .bv_job_ready (bv_job_ready),
    .bv_job       (bv_job),
    .bv_reject    (bv_reject),
    .ev_bv_error  (ev_bv_error)
  );

  ref_fetch u_ref_fetch (
    .clk             (ref_fetch_clk),
    .rst_n           (core_rst_n),
    .idle            (ref_fetch_idle),
    .cfg             (cfg),
    .bv_job_valid    (bv_job_valid),
    .bv_job_ready    (bv_job_ready),
    .bv_job          (bv_job),
    .bv_reject       (bv_reject),
    .align_job_valid (align_job_valid),
    .align_job_ready (align_job_ready),
    .align_job       (align_job),
    .align_reject    (align_reject),
    .align_slot      (align_slot),
    .ar_valid        (ar_valid),
    .ar_ready        (ar_ready),
    .ar_addr         (ar_addr),
    .ar_len          (ar_len),
    .r_valid         (r_valid),
    .r_ready         (r_ready),
    .r_data          (r_data),
    .r_resp          (r_resp),
    .r_last          (r_last),
    .fill_valid      (fill_valid),
    .fill_ready      (fill_ready),
    .fill_slot       (fill_slot),
    .fill_mask       (fill_mask),
    .fill_index      (fill_index),
    .fill_bank       (fill_bank),
    .fill_data       (fill_data),
    .fill_row_last   (fill_row_last),
    .ring_tail       (ring_tail),
    .ev_axi_error    (ev_read_error)
  );

  ref_align u_ref_align (
    .clk             (ref_align_clk),
    .core_clk        (clk),
    .clock_on        (ref_align_on),
    .test_enable     (scan_en),
    .rst_n           (core_rst_n),
    .idle            (ref_align_idle),
    .align_job_valid (align_job_valid),
    .align_job_ready (align_job_ready),
    .align_job       (align_job),
    .align_reject    (align_reject),
    .align_slot      (align_slot),
    .fill_valid      (fill_valid),
    .fill_ready      (fill_ready),
    .fill_slot       (fill_slot),
    .fill_mask       (fill_mask),
    .fill_index      (fill_index),
    .fill_bank       (fill_bank),
    .fill_data       (fill_data),
    .fill_row_last   (fill_row_last),
    .ring_tail       (ring_tail),
    .cpp_valid       (cpp_valid),
    .cpp_ready       (cpp_ready),
    .cpp             (cpp),
    .ev_fill_stall   (ev_fill_stall)
  );

  // reconstruction and sample port
  recon u_recon (
    .clk          (recon_clk),
    .rst_n        (core_rst_n),
    .idle         (recon_idle),
    .rc_job_valid (rc_job_valid),
    .rc_job_ready (rc_job_ready),
    .rc_job       (rc_job),
    .pp_valid     (pp_valid),
    .pp_ready     (pp_ready),
    .pp           (pp),
    .cpp_valid    (cpp_valid),
    .cpp_ready    (cpp_ready),
    .cpp          (cpp),
    .res_valid    (res_valid),
    .res_ready    (res_ready),
    .res          (res),
    .sample_valid (sample_valid),
    .sample_ready (sample_ready),
    .sample_data  (sample_data),
    .sample_plane (sample_plane),
    .sample_last  (sample_last),
    .rb_valid     (rb_valid),
    .rb_ready     (rb_ready),
    .rb           (rb)
  );

  // write-back
  wb_stage u_wb (
    .clk              (wb_stage_clk),
    .core_clk         (clk),
    .clock_on         (wb_stage_on),
    .test_enable      (scan_en),
    .rst_n            (core_rst_n),
    .idle             (wb_stage_idle),
    .rb_valid         (rb_valid),
    .rb_ready         (rb_ready),
    .rb               (rb),
    .cfg              (cfg),
    .frame_start      (frame_start),
    .frame_sbs        (frame_sbs),
    .aw_valid         (aw_valid),
    .aw_ready         (aw_ready),
    .aw_addr          (aw_addr),
    .w_valid          (w_valid),
    .w_ready          (w_ready),
    .w_samples        (w_samples),
    .w_narrow         (w_narrow),
    .b_valid          (b_valid),
    .b_ready          (b_ready),
    .b_resp           (b_resp),
    .wb_sb_done       (wb_sb_done),
    .frame_drained    (frame_drained),
    .ev_frame_done    (ev_frame_done),
    .ev_axi_error     (ev_write_error),
    .ev_staging_stall (ev_staging_stall)
  );

  // AXI register slices
  axi_port u_axi (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .ar_valid      (ar_valid),
    .ar_ready      (ar_ready),
    .ar_addr       (ar_addr),
    .ar_len        (ar_len),
    .r_valid       (r_valid),
    .r_ready       (r_ready),
    .r_data        (r_data),
    .r_resp        (r_resp),
    .r_last        (r_last),
    .aw_valid      (aw_valid),
    .aw_ready      (aw_ready),
    .aw_addr       (aw_addr),
    .w_valid       (w_valid),
    .w_ready       (w_ready),
    .w_samples     (w_samples),
    .w_narrow      (w_narrow),
    .b_valid       (b_valid),
    .b_ready       (b_ready),
    .b_resp        (b_resp),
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
    .m_axi_rready  (m_axi_rready)
  );

  // registers and clock-domain crossings
  apb_regs u_apb (
    .pclk             (pclk),
    .prst_n           (apb_rst_n),
    .clk              (clk),
    .rst_n            (core_rst_n),
    .apb_psel         (apb_psel),
    .apb_penable      (apb_penable),
    .apb_pwrite       (apb_pwrite),
    .apb_paddr        (apb_paddr),
    .apb_pwdata       (apb_pwdata),
    .apb_pstrb        (apb_pstrb),
    .apb_prdata       (apb_prdata),
    .apb_pready       (apb_pready),
    .apb_pslverr      (apb_pslverr),
    .apb_irq          (apb_irq),
    .cap_valid        (cap_valid),
    .cap_take         (cap_take),
    .cap_cfg          (cap_cfg),
    .ev_frame_done    (ev_frame_done),
    .ev_axi_error     (ev_axi_error),
    .ev_bv_error      (ev_bv_error),
    .ev_unsupported   (ev_unsupported),
    .ev_fill_stall    (ev_fill_stall),
    .ev_staging_stall (ev_staging_stall),
    .busy             (busy),
    .wb_sb_done       (wb_sb_done)
  );

endmodule
