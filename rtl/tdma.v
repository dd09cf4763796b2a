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

  // UNIT-WIRES: translation and replay

  // -------------------------------------------------------------------------
  // Issuer to staging
  // -------------------------------------------------------------------------

  // UNIT-WIRES: issuer and staging

  // -------------------------------------------------------------------------
  // Units
  // -------------------------------------------------------------------------

  // UNIT-INSTANCES

endmodule
