// ===========================================================================
// tdma.v    Carballo-TDMA tensor DMA engine top
// ===========================================================================

module tdma (
  // clocks and resets
  input  wire         dma_clk,
  input  wire         dma_rst_n,
  input  wire         fabric_clk,
  input  wire         fabric_rst_n,

  // AHB-Lite subordinate
  input  wire         ahb_hsel,
  input  wire [11:0]  ahb_haddr,
  input  wire [1:0]   ahb_htrans,
  input  wire         ahb_hwrite,
  input  wire [2:0]   ahb_hsize,
  input  wire [31:0]  ahb_hwdata,
  input  wire         ahb_hready,
  output wire         ahb_hreadyout,
  output wire [31:0]  ahb_hrdata,
  output wire         ahb_hresp,
  output wire         irq,

  // AXI4 write address
  output wire         axi_awvalid,
  input  wire         axi_awready,
  output wire [7:0]   axi_awid,
  output wire [51:0]  axi_awaddr,
  output wire [7:0]   axi_awlen,
  output wire [2:0]   axi_awsize,
  output wire [1:0]   axi_awburst,

  // AXI4 write data and response
  output wire         axi_wvalid,
  input  wire         axi_wready,
  output wire [511:0] axi_wdata,
  output wire [63:0]  axi_wstrb,
  output wire         axi_wlast,
  input  wire         axi_bvalid,
  output wire         axi_bready,
  input  wire [7:0]   axi_bid,
  input  wire [1:0]   axi_bresp,

  // AXI4 read address
  output wire         axi_arvalid,
  input  wire         axi_arready,
  output wire [7:0]   axi_arid,
  output wire [51:0]  axi_araddr,
  output wire [7:0]   axi_arlen,
  output wire [2:0]   axi_arsize,
  output wire [1:0]   axi_arburst,

  // AXI4 read data
  input  wire         axi_rvalid,
  output wire         axi_rready,
  input  wire [7:0]   axi_rid,
  input  wire [511:0] axi_rdata,
  input  wire [1:0]   axi_rresp,
  input  wire         axi_rlast,

  // ATS requests and completions
  output wire         ats_req_valid,
  input  wire         ats_req_ready,
  output wire [3:0]   ats_req_tag,
  output wire [19:0]  ats_req_pasid,
  output wire [35:0]  ats_req_vpn,
  input  wire         ats_cpl_valid,
  input  wire [3:0]   ats_cpl_tag,
  input  wire [39:0]  ats_cpl_ppn,
  input  wire         ats_cpl_read,
  input  wire         ats_cpl_write,

  // ATS invalidation
  input  wire         ats_inv_valid,
  output wire         ats_inv_ready,
  input  wire [19:0]  ats_inv_pasid,
  input  wire [35:0]  ats_inv_vpn,
  output wire         ats_inv_done,

  // page requests
  output wire         prq_req_valid,
  input  wire         prq_req_ready,
  output wire [3:0]   prq_req_group,
  output wire [19:0]  prq_req_pasid,
  output wire [35:0]  prq_req_vpn,
  output wire         prq_req_write,
  input  wire         prq_rsp_valid,
  input  wire [3:0]   prq_rsp_group,
  input  wire         prq_rsp_success,

  // scratchpad write stream
  output wire         spw_valid,
  input  wire         spw_ready,
  output wire [19:0]  spw_addr,
  output wire [511:0] spw_data,
  output wire [63:0]  spw_strb,

  // scratchpad read requests and responses
  output wire         spr_req_valid,
  input  wire         spr_req_ready,
  output wire [19:0]  spr_req_addr,
  input  wire         spr_rsp_valid,
  input  wire [511:0] spr_rsp_data,

  // scan
  input  wire         scan_en,
  input  wire         test_mode,
  input  wire [7:0]   scan_in,
  output wire [7:0]   scan_out
);

  // -------------------------------------------------------------------------
  // Resets
  // -------------------------------------------------------------------------

  wire dma_rst;
  wire fab_rst;
  wire fab_dma_rst;

  tdma_resets u_resets (
    .dma_clk      (dma_clk),
    .dma_rst_n    (dma_rst_n),
    .fabric_clk   (fabric_clk),
    .fabric_rst_n (fabric_rst_n),
    .test_mode    (test_mode),
    .dma_rst      (dma_rst),
    .fab_rst      (fab_rst),
    .fab_dma_rst  (fab_dma_rst)
  );

  // Chains are stitched after placement.
  assign scan_out = 8'd0;

  // -------------------------------------------------------------------------
  // Front end to walker
  // -------------------------------------------------------------------------

  wire         desc_valid;
  wire         desc_ready;
  wire [5:0]   desc_id;
  wire [255:0] desc_word;

  wire         done_valid;
  wire [5:0]   done_id;
  wire [3:0]   done_code;
  wire         done_ready;

  // -------------------------------------------------------------------------
  // Walker to translation, staging and prefetch
  // -------------------------------------------------------------------------

  wire         wk_rd_valid;
  wire         wk_rd_ready;
  wire [5:0]   wk_rd_desc;
  wire [19:0]  wk_rd_pasid;
  wire [41:0]  wk_rd_vline;
  wire [2:0]   wk_rd_len;
  wire [5:0]   wk_rd_first;
  wire [5:0]   wk_rd_last;
  wire [19:0]  wk_rd_sp;

  wire         wk_wr_valid;
  wire         wk_wr_ready;
  wire [5:0]   wk_wr_desc;
  wire [19:0]  wk_wr_pasid;
  wire [41:0]  wk_wr_vline;
  wire [2:0]   wk_wr_len;
  wire [5:0]   wk_wr_first;
  wire [5:0]   wk_wr_last;
  wire [19:0]  wk_wr_sp;

  wire         st_valid;
  wire         st_ready;
  wire [2:0]   st_len;
  wire [19:0]  st_sp;

  wire         pf_rd_valid;
  wire         pf_rd_ready;
  wire [19:0]  pf_rd_pasid;
  wire [35:0]  pf_rd_vpn;
  wire         pf_wr_valid;
  wire         pf_wr_ready;
  wire [19:0]  pf_wr_pasid;
  wire [35:0]  pf_wr_vpn;

  // -------------------------------------------------------------------------
  // Translation and replay to issuer
  // -------------------------------------------------------------------------

  wire         xl_rd_valid;
  wire         xl_rd_ready;
  wire [5:0]   xl_rd_desc;
  wire [45:0]  xl_rd_pline;
  wire [2:0]   xl_rd_len;
  wire [5:0]   xl_rd_first;
  wire [5:0]   xl_rd_last;
  wire [19:0]  xl_rd_sp;
  wire [13:0]  xl_rd_seq;
  wire         xl_rd_epoch;

  wire         xl_wr_valid;
  wire         xl_wr_ready;
  wire         xl_wr_park;
  wire [5:0]   xl_wr_desc;
  wire [45:0]  xl_wr_pline;
  wire [2:0]   xl_wr_len;
  wire [5:0]   xl_wr_first;
  wire [5:0]   xl_wr_last;
  wire [13:0]  xl_wr_seq;
  wire         xl_wr_epoch;

  wire         rp_valid;
  wire         rp_ready;
  wire         rp_dir;
  wire [5:0]   rp_desc;
  wire [45:0]  rp_pline;
  wire [2:0]   rp_len;
  wire [5:0]   rp_first;
  wire [5:0]   rp_last;
  wire [19:0]  rp_sp;
  wire [13:0]  rp_seq;
  wire         rp_epoch;

  wire [13:0]  seq_base;

  // -------------------------------------------------------------------------
  // Issuer back to translation, replay and walker
  // -------------------------------------------------------------------------

  wire         wl_valid;
  wire         wl_ready;
  wire [45:0]  wl_pline;
  wire [63:0]  wl_strb;
  wire [13:0]  wl_seq;
  wire         wl_replay;
  wire         wl_end;
  wire         wm_valid;
  wire [63:0]  wm_drop;

  wire         rp_ar_done;

  wire         bc_rd_valid;
  wire         bc_rd_epoch;
  wire         bc_wr_valid;
  wire         bc_wr_epoch;

  wire         dc_rd_valid;
  wire [5:0]   dc_rd_desc;
  wire         dc_rd_err;
  wire         dc_wr_valid;
  wire [5:0]   dc_wr_desc;
  wire         dc_wr_err;

  wire         df_valid;
  wire [5:0]   df_desc;
  wire [3:0]   df_code;
  wire         df_done;

  // -------------------------------------------------------------------------
  // Translation to replay
  // -------------------------------------------------------------------------

  

  wire         xr_park_valid;
  wire         xr_park_rd_ready;
  wire         xr_park_wr_ready;
  wire [19:0]  xr_park_rd_pasid;
  wire [35:0]  xr_park_rd_vpn;
  wire [19:0]  xr_park_wr_pasid;
  wire [35:0]  xr_park_wr_vpn;
  wire         xr_park_dir;
  wire [5:0]   xr_park_desc;
  wire [19:0]  xr_park_pasid;
  wire [41:0]  xr_park_vline;
  wire [2:0]   xr_park_len;
  wire [5:0]   xr_park_first;
  wire [5:0]   xr_park_last;
  wire [19:0]  xr_park_sp;
  wire [13:0]  xr_park_seq;

  wire         xr_rt_valid;
  wire         xr_rt_ready;
  wire [19:0]  xr_rt_pasid;
  wire [35:0]  xr_rt_vpn;
  wire         xr_rt_write;
  wire         xr_rt_done;
  wire         xr_rt_ok;
  wire [39:0]  xr_rt_ppn;
  wire         xr_rt_epoch;
  wire         xr_rt_uncount;
  wire         xr_rt_uncount_epoch;

  wire         xr_wr_issue;
  wire         xr_wr_reserve;
  wire [2:0]   xr_wr_issue_len;
  wire [13:0]  xr_seq_next;
  wire         xr_parked_any;
  wire [5:0]   xr_hist_free;
  wire         xr_write_room;

  

  // -------------------------------------------------------------------------
  // Issuer to staging
  // -------------------------------------------------------------------------

  

  wire         stage_pair_ready;
  wire [5:0]   stage_pair_base;
  wire         stage_pair_valid;
  wire         stage_pair_park;
  wire         stage_refetch_ready;
  wire [3:0]   stage_refetch_free;
  wire [5:0]   stage_refetch_base;
  wire         stage_refetch_valid;
  wire [19:0]  stage_refetch_sp;
  wire [2:0]   stage_refetch_len;
  wire [63:0]  stage_line_filled;
  wire         stage_line_read;
  wire [5:0]   stage_line_read_index;
  wire         stage_line_hold;
  wire [511:0] stage_line_data;
  wire         stage_line_release;
  wire [5:0]   stage_line_release_index;

  

  // -------------------------------------------------------------------------
  // Units
  // -------------------------------------------------------------------------

  tdma_frontend u_frontend (
    .fabric_clk    (fabric_clk),
    .dma_clk       (dma_clk),
    .fab_rst       (fab_rst),
    .fab_dma_rst   (fab_dma_rst),
    .dma_rst       (dma_rst),
    .test_mode     (test_mode),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hready),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hresp     (ahb_hresp),
    .irq           (irq),
    .desc_valid    (desc_valid),
    .desc_ready    (desc_ready),
    .desc_id       (desc_id),
    .desc_word     (desc_word),
    .done_valid    (done_valid),
    .done_ready    (done_ready),
    .done_id       (done_id),
    .done_code     (done_code)
  );

  tdma_walker u_walker (
    .clk         (dma_clk),
    .rst         (dma_rst),
    .test_mode   (test_mode),
    .desc_valid  (desc_valid),
    .desc_ready  (desc_ready),
    .desc_id     (desc_id),
    .desc_word   (desc_word),
    .done_valid  (done_valid),
    .done_ready  (done_ready),
    .done_id     (done_id),
    .done_code   (done_code),
    .wk_rd_valid (wk_rd_valid),
    .wk_rd_ready (wk_rd_ready),
    .wk_rd_desc  (wk_rd_desc),
    .wk_rd_pasid (wk_rd_pasid),
    .wk_rd_vline (wk_rd_vline),
    .wk_rd_len   (wk_rd_len),
    .wk_rd_first (wk_rd_first),
    .wk_rd_last  (wk_rd_last),
    .wk_rd_sp    (wk_rd_sp),
    .wk_wr_valid (wk_wr_valid),
    .wk_wr_ready (wk_wr_ready),
    .wk_wr_desc  (wk_wr_desc),
    .wk_wr_pasid (wk_wr_pasid),
    .wk_wr_vline (wk_wr_vline),
    .wk_wr_len   (wk_wr_len),
    .wk_wr_first (wk_wr_first),
    .wk_wr_last  (wk_wr_last),
    .wk_wr_sp    (wk_wr_sp),
    .st_valid    (st_valid),
    .st_ready    (st_ready),
    .st_len      (st_len),
    .st_sp       (st_sp),
    .pf_rd_valid (pf_rd_valid),
    .pf_rd_ready (pf_rd_ready),
    .pf_rd_pasid (pf_rd_pasid),
    .pf_rd_vpn   (pf_rd_vpn),
    .pf_wr_valid (pf_wr_valid),
    .pf_wr_ready (pf_wr_ready),
    .pf_wr_pasid (pf_wr_pasid),
    .pf_wr_vpn   (pf_wr_vpn),
    .dc_rd_valid (dc_rd_valid),
    .dc_rd_desc  (dc_rd_desc),
    .dc_rd_err   (dc_rd_err),
    .dc_wr_valid (dc_wr_valid),
    .dc_wr_desc  (dc_wr_desc),
    .dc_wr_err   (dc_wr_err),
    .df_valid    (df_valid),
    .df_desc     (df_desc),
    .df_code     (df_code),
    .df_done     (df_done)
  );



  tdma_xlate u_xlate (
    .dma_clk       (dma_clk),
    .dma_rst       (dma_rst),
    .test_mode     (test_mode),
    .wk_rd_valid   (wk_rd_valid),
    .wk_rd_ready   (wk_rd_ready),
    .wk_rd_desc    (wk_rd_desc),
    .wk_rd_pasid   (wk_rd_pasid),
    .wk_rd_vline   (wk_rd_vline),
    .wk_rd_len     (wk_rd_len),
    .wk_rd_first   (wk_rd_first),
    .wk_rd_last    (wk_rd_last),
    .wk_rd_sp      (wk_rd_sp),
    .wk_wr_valid   (wk_wr_valid),
    .wk_wr_ready   (wk_wr_ready),
    .wk_wr_desc    (wk_wr_desc),
    .wk_wr_pasid   (wk_wr_pasid),
    .wk_wr_vline   (wk_wr_vline),
    .wk_wr_len     (wk_wr_len),
    .wk_wr_first   (wk_wr_first),
    .wk_wr_last    (wk_wr_last),
    .wk_wr_sp      (wk_wr_sp),
    .pf_rd_valid   (pf_rd_valid),
    .pf_rd_ready   (pf_rd_ready),
    .pf_rd_pasid   (pf_rd_pasid),
    .pf_rd_vpn     (pf_rd_vpn),
    .pf_wr_valid   (pf_wr_valid),
    .pf_wr_ready   (pf_wr_ready),
    .pf_wr_pasid   (pf_wr_pasid),
    .pf_wr_vpn     (pf_wr_vpn),
    .xl_rd_valid   (xl_rd_valid),
    .xl_rd_ready   (xl_rd_ready),
    .xl_rd_desc    (xl_rd_desc),
    .xl_rd_pline   (xl_rd_pline),
    .xl_rd_len     (xl_rd_len),
    .xl_rd_first   (xl_rd_first),
    .xl_rd_last    (xl_rd_last),
    .xl_rd_sp      (xl_rd_sp),
    .xl_rd_seq     (xl_rd_seq),
    .xl_rd_epoch   (xl_rd_epoch),
    .xl_wr_valid   (xl_wr_valid),
    .xl_wr_ready   (xl_wr_ready),
    .xl_wr_park    (xl_wr_park),
    .xl_wr_desc    (xl_wr_desc),
    .xl_wr_pline   (xl_wr_pline),
    .xl_wr_len     (xl_wr_len),
    .xl_wr_first   (xl_wr_first),
    .xl_wr_last    (xl_wr_last),
    .xl_wr_seq     (xl_wr_seq),
    .xl_wr_epoch   (xl_wr_epoch),
    .bc_rd_valid   (bc_rd_valid),
    .bc_rd_epoch   (bc_rd_epoch),
    .bc_wr_valid   (bc_wr_valid),
    .bc_wr_epoch   (bc_wr_epoch),
    .ats_req_valid (ats_req_valid),
    .ats_req_ready (ats_req_ready),
    .ats_req_tag   (ats_req_tag),
    .ats_req_pasid (ats_req_pasid),
    .ats_req_vpn   (ats_req_vpn),
    .ats_cpl_valid (ats_cpl_valid),
    .ats_cpl_tag   (ats_cpl_tag),
    .ats_cpl_ppn   (ats_cpl_ppn),
    .ats_cpl_read  (ats_cpl_read),
    .ats_cpl_write (ats_cpl_write),
    .ats_inv_valid (ats_inv_valid),
    .ats_inv_ready (ats_inv_ready),
    .ats_inv_pasid (ats_inv_pasid),
    .ats_inv_vpn   (ats_inv_vpn),
    .ats_inv_done  (ats_inv_done),
    .park_valid    (xr_park_valid),
    .park_rd_ready (xr_park_rd_ready),
    .park_wr_ready (xr_park_wr_ready),
    .park_rd_pasid (xr_park_rd_pasid),
    .park_rd_vpn   (xr_park_rd_vpn),
    .park_wr_pasid (xr_park_wr_pasid),
    .park_wr_vpn   (xr_park_wr_vpn),
    .park_dir      (xr_park_dir),
    .park_desc     (xr_park_desc),
    .park_pasid    (xr_park_pasid),
    .park_vline    (xr_park_vline),
    .park_len      (xr_park_len),
    .park_first    (xr_park_first),
    .park_last     (xr_park_last),
    .park_sp       (xr_park_sp),
    .park_seq      (xr_park_seq),
    .rt_valid      (xr_rt_valid),
    .rt_ready      (xr_rt_ready),
    .rt_pasid      (xr_rt_pasid),
    .rt_vpn        (xr_rt_vpn),
    .rt_write      (xr_rt_write),
    .rt_done       (xr_rt_done),
    .rt_ok         (xr_rt_ok),
    .rt_ppn        (xr_rt_ppn),
    .rt_epoch      (xr_rt_epoch),
    .rt_uncount    (xr_rt_uncount),
    .rt_uncount_epoch (xr_rt_uncount_epoch),
    .wr_issue      (xr_wr_issue),
    .wr_reserve    (xr_wr_reserve),
    .wr_issue_len  (xr_wr_issue_len),
    .seq_next      (xr_seq_next),
    .parked_any    (xr_parked_any),
    .hist_free     (xr_hist_free),
    .write_room    (xr_write_room),
    .seq_base      (seq_base)
  );

  tdma_replay #(
    .HISTORY_DEPTH (16)
  ) u_replay (
    .dma_clk         (dma_clk),
    .dma_rst         (dma_rst),
    .test_mode       (test_mode),
    .park_valid      (xr_park_valid),
    .park_rd_ready   (xr_park_rd_ready),
    .park_wr_ready   (xr_park_wr_ready),
    .park_rd_pasid   (xr_park_rd_pasid),
    .park_rd_vpn     (xr_park_rd_vpn),
    .park_wr_pasid   (xr_park_wr_pasid),
    .park_wr_vpn     (xr_park_wr_vpn),
    .park_dir        (xr_park_dir),
    .park_desc       (xr_park_desc),
    .park_pasid      (xr_park_pasid),
    .park_vline      (xr_park_vline),
    .park_len        (xr_park_len),
    .park_first      (xr_park_first),
    .park_last       (xr_park_last),
    .park_sp         (xr_park_sp),
    .park_seq        (xr_park_seq),
    .rt_valid        (xr_rt_valid),
    .rt_ready        (xr_rt_ready),
    .rt_pasid        (xr_rt_pasid),
    .rt_vpn          (xr_rt_vpn),
    .rt_write        (xr_rt_write),
    .rt_done         (xr_rt_done),
    .rt_ok           (xr_rt_ok),
    .rt_ppn          (xr_rt_ppn),
    .rt_epoch        (xr_rt_epoch),
    .rt_uncount      (xr_rt_uncount),
    .rt_uncount_epoch (xr_rt_uncount_epoch),
    .wr_issue        (xr_wr_issue),
    .wr_reserve      (xr_wr_reserve),
    .wr_issue_len    (xr_wr_issue_len),
    .seq_next        (xr_seq_next),
    .parked_any      (xr_parked_any),
    .hist_free       (xr_hist_free),
    .write_room      (xr_write_room),
    .seq_base        (seq_base),
    .prq_req_valid   (prq_req_valid),
    .prq_req_ready   (prq_req_ready),
    .prq_req_group   (prq_req_group),
    .prq_req_pasid   (prq_req_pasid),
    .prq_req_vpn     (prq_req_vpn),
    .prq_req_write   (prq_req_write),
    .prq_rsp_valid   (prq_rsp_valid),
    .prq_rsp_group   (prq_rsp_group),
    .prq_rsp_success (prq_rsp_success),
    .rp_valid        (rp_valid),
    .rp_ready        (rp_ready),
    .rp_dir          (rp_dir),
    .rp_desc         (rp_desc),
    .rp_pline        (rp_pline),
    .rp_len          (rp_len),
    .rp_first        (rp_first),
    .rp_last         (rp_last),
    .rp_sp           (rp_sp),
    .rp_seq          (rp_seq),
    .rp_epoch        (rp_epoch),
    .rp_ar_done      (rp_ar_done),
    .wl_valid        (wl_valid),
    .wl_ready        (wl_ready),
    .wl_pline        (wl_pline),
    .wl_strb         (wl_strb),
    .wl_seq          (wl_seq),
    .wl_replay       (wl_replay),
    .wl_end          (wl_end),
    .wm_valid        (wm_valid),
    .wm_drop         (wm_drop),
    .df_valid        (df_valid),
    .df_desc         (df_desc),
    .df_code         (df_code),
    .df_done         (df_done)
  );



  tdma_issuer u_issuer (
    .clk                (dma_clk),
    .rst                (dma_rst),
    .test_mode          (test_mode),
    .xl_rd_valid        (xl_rd_valid),
    .xl_rd_ready        (xl_rd_ready),
    .xl_rd_desc         (xl_rd_desc),
    .xl_rd_pline        (xl_rd_pline),
    .xl_rd_len          (xl_rd_len),
    .xl_rd_first        (xl_rd_first),
    .xl_rd_last         (xl_rd_last),
    .xl_rd_sp           (xl_rd_sp),
    .xl_rd_seq          (xl_rd_seq),
    .xl_rd_epoch        (xl_rd_epoch),
    .xl_wr_valid        (xl_wr_valid),
    .xl_wr_ready        (xl_wr_ready),
    .xl_wr_park         (xl_wr_park),
    .xl_wr_desc         (xl_wr_desc),
    .xl_wr_pline        (xl_wr_pline),
    .xl_wr_len          (xl_wr_len),
    .xl_wr_first        (xl_wr_first),
    .xl_wr_last         (xl_wr_last),
    .xl_wr_seq          (xl_wr_seq),
    .xl_wr_epoch        (xl_wr_epoch),
    .rp_valid           (rp_valid),
    .rp_ready           (rp_ready),
    .rp_dir             (rp_dir),
    .rp_desc            (rp_desc),
    .rp_pline           (rp_pline),
    .rp_len             (rp_len),
    .rp_first           (rp_first),
    .rp_last            (rp_last),
    .rp_sp              (rp_sp),
    .rp_seq             (rp_seq),
    .rp_epoch           (rp_epoch),
    .seq_base           (seq_base),
    .wl_valid           (wl_valid),
    .wl_ready           (wl_ready),
    .wl_pline           (wl_pline),
    .wl_strb            (wl_strb),
    .wl_seq             (wl_seq),
    .wl_replay          (wl_replay),
    .wl_end             (wl_end),
    .wm_valid           (wm_valid),
    .wm_drop            (wm_drop),
    .rp_ar_done         (rp_ar_done),
    .bc_rd_valid        (bc_rd_valid),
    .bc_rd_epoch        (bc_rd_epoch),
    .bc_wr_valid        (bc_wr_valid),
    .bc_wr_epoch        (bc_wr_epoch),
    .dc_rd_valid        (dc_rd_valid),
    .dc_rd_desc         (dc_rd_desc),
    .dc_rd_err          (dc_rd_err),
    .dc_wr_valid        (dc_wr_valid),
    .dc_wr_desc         (dc_wr_desc),
    .dc_wr_err          (dc_wr_err),
    .pair_ready         (stage_pair_ready),
    .pair_base          (stage_pair_base),
    .pair_valid         (stage_pair_valid),
    .pair_park          (stage_pair_park),
    .refetch_ready      (stage_refetch_ready),
    .refetch_free       (stage_refetch_free),
    .refetch_base       (stage_refetch_base),
    .refetch_valid      (stage_refetch_valid),
    .refetch_sp         (stage_refetch_sp),
    .refetch_len        (stage_refetch_len),
    .line_filled        (stage_line_filled),
    .line_read          (stage_line_read),
    .line_read_index    (stage_line_read_index),
    .line_hold          (stage_line_hold),
    .line_data          (stage_line_data),
    .line_release       (stage_line_release),
    .line_release_index (stage_line_release_index),
    .axi_awvalid        (axi_awvalid),
    .axi_awready        (axi_awready),
    .axi_awid           (axi_awid),
    .axi_awaddr         (axi_awaddr),
    .axi_awlen          (axi_awlen),
    .axi_awsize         (axi_awsize),
    .axi_awburst        (axi_awburst),
    .axi_wvalid         (axi_wvalid),
    .axi_wready         (axi_wready),
    .axi_wdata          (axi_wdata),
    .axi_wstrb          (axi_wstrb),
    .axi_wlast          (axi_wlast),
    .axi_bvalid         (axi_bvalid),
    .axi_bready         (axi_bready),
    .axi_bid            (axi_bid),
    .axi_bresp          (axi_bresp),
    .axi_arvalid        (axi_arvalid),
    .axi_arready        (axi_arready),
    .axi_arid           (axi_arid),
    .axi_araddr         (axi_araddr),
    .axi_arlen          (axi_arlen),
    .axi_arsize         (axi_arsize),
    .axi_arburst        (axi_arburst),
    .axi_rvalid         (axi_rvalid),
    .axi_rready         (axi_rready),
    .axi_rid            (axi_rid),
    .axi_rdata          (axi_rdata),
    .axi_rresp          (axi_rresp),
    .axi_rlast          (axi_rlast),
    .spw_valid          (spw_valid),
    .spw_ready          (spw_ready),
    .spw_addr           (spw_addr),
    .spw_data           (spw_data),
    .spw_strb           (spw_strb)
  );

  tdma_staging u_staging (
    .clk                (dma_clk),
    .rst                (dma_rst),
    .test_mode          (test_mode),
    .st_valid           (st_valid),
    .st_ready           (st_ready),
    .st_len             (st_len),
    .st_sp              (st_sp),
    .spr_req_valid      (spr_req_valid),
    .spr_req_ready      (spr_req_ready),
    .spr_req_addr       (spr_req_addr),
    .spr_rsp_valid      (spr_rsp_valid),
    .spr_rsp_data       (spr_rsp_data),
    .pair_ready         (stage_pair_ready),
    .pair_base          (stage_pair_base),
    .pair_valid         (stage_pair_valid),
    .pair_park          (stage_pair_park),
    .refetch_ready      (stage_refetch_ready),
    .refetch_free       (stage_refetch_free),
    .refetch_base       (stage_refetch_base),
    .refetch_valid      (stage_refetch_valid),
    .refetch_sp         (stage_refetch_sp),
    .refetch_len        (stage_refetch_len),
    .line_filled        (stage_line_filled),
    .line_read          (stage_line_read),
    .line_read_index    (stage_line_read_index),
    .line_hold          (stage_line_hold),
    .line_data          (stage_line_data),
    .line_release       (stage_line_release),
    .line_release_index (stage_line_release_index)
  );


endmodule
