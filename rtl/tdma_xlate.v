// ===========================================================================
// tdma_xlate.v    translation cache, ATS requests and sequence numbers
// ===========================================================================

module tdma_xlate (
  input  wire         dma_clk,
  input  wire         dma_rst,
  input  wire         test_mode,

  // walker read bursts
  input  wire         wk_rd_valid,
  output wire         wk_rd_ready,
  input  wire [5:0]   wk_rd_desc,
  input  wire [19:0]  wk_rd_pasid,
  input  wire [41:0]  wk_rd_vline,
  input  wire [2:0]   wk_rd_len,
  input  wire [5:0]   wk_rd_first,
  input  wire [5:0]   wk_rd_last,
  input  wire [19:0]  wk_rd_sp,

  // walker write bursts
  input  wire         wk_wr_valid,
  output wire         wk_wr_ready,
  input  wire [5:0]   wk_wr_desc,
  input  wire [19:0]  wk_wr_pasid,
  input  wire [41:0]  wk_wr_vline,
  input  wire [2:0]   wk_wr_len,
  input  wire [5:0]   wk_wr_first,
  input  wire [5:0]   wk_wr_last,
  input  wire [19:0]  wk_wr_sp,

  // prefetch hints
  input  wire         pf_rd_valid,
  output wire         pf_rd_ready,
  input  wire [19:0]  pf_rd_pasid,
  input  wire [35:0]  pf_rd_vpn,
  input  wire         pf_wr_valid,
  output wire         pf_wr_ready,
  input  wire [19:0]  pf_wr_pasid,
  input  wire [35:0]  pf_wr_vpn,

  // translated reads
  output reg          xl_rd_valid,
  input  wire         xl_rd_ready,
  output reg  [5:0]   xl_rd_desc,
  output reg  [45:0]  xl_rd_pline,
  output reg  [2:0]   xl_rd_len,
  output reg  [5:0]   xl_rd_first,
  output reg  [5:0]   xl_rd_last,
  output reg  [19:0]  xl_rd_sp,
  output reg  [13:0]  xl_rd_seq,
  output reg          xl_rd_epoch,

  // translated or parked writes
  output reg          xl_wr_valid,
  input  wire         xl_wr_ready,
  output reg          xl_wr_park,
  output reg  [5:0]   xl_wr_desc,
  output reg  [45:0]  xl_wr_pline,
  output reg  [2:0]   xl_wr_len,
  output reg  [5:0]   xl_wr_first,
  output reg  [5:0]   xl_wr_last,
  output reg  [13:0]  xl_wr_seq,
  output reg          xl_wr_epoch,

  // burst completions
  input  wire         bc_rd_valid,
  input  wire         bc_rd_epoch,
  input  wire         bc_wr_valid,
  input  wire         bc_wr_epoch,

  // ATS requests and completions
  output reg          ats_req_valid,
  input  wire         ats_req_ready,
  output reg  [3:0]   ats_req_tag,
  output reg  [19:0]  ats_req_pasid,
  output reg  [35:0]  ats_req_vpn,
  input  wire         ats_cpl_valid,
  input  wire [3:0]   ats_cpl_tag,
  input  wire [39:0]  ats_cpl_ppn,
  input  wire         ats_cpl_read,
  input  wire         ats_cpl_write,

  // ATS invalidation
  input  wire         ats_inv_valid,
  output reg          ats_inv_ready,
  input  wire [19:0]  ats_inv_pasid,
  input  wire [35:0]  ats_inv_vpn,
  output reg          ats_inv_done,

  // parks to the replay unit
  output wire         park_valid,
  input  wire         park_rd_ready,
  input  wire         park_wr_ready,
  output wire [19:0]  park_rd_pasid,
  output wire [35:0]  park_rd_vpn,
  output wire [19:0]  park_wr_pasid,
  output wire [35:0]  park_wr_vpn,
  output wire         park_dir,
  output wire [5:0]   park_desc,
  output wire [19:0]  park_pasid,
  output wire [41:0]  park_vline,
  output wire [2:0]   park_len,
  output wire [5:0]   park_first,
  output wire [5:0]   park_last,
  output wire [19:0]  park_sp,
  output wire [13:0]  park_seq,

  // retranslation for the replay unit
  input  wire         rt_valid,
  output wire         rt_ready,
  input  wire [19:0]  rt_pasid,
  input  wire [35:0]  rt_vpn,
  input  wire         rt_write,
  output reg          rt_done,
  output reg          rt_ok,
  output reg  [39:0]  rt_ppn,
  output reg          rt_epoch,
  input  wire         rt_uncount,
  input  wire         rt_uncount_epoch,

  // history reservation and sequence state
  output wire         wr_issue,
  output wire         wr_reserve,
  output wire [2:0]   wr_issue_len,
  output reg  [13:0]  seq_next,
  input  wire         parked_any,
  input  wire [5:0]   hist_free,
  input  wire         write_room,
  input  wire [13:0]  seq_base
);

  localparam ALLOC = 3'd3;
  localparam WAIT  = 3'd4;
  localparam DONE  = 3'd5;
  localparam FAULT = 3'd6;

  localparam OWN_NONE = 3'd0;
  localparam OWN_RP   = 3'd1;
  localparam OWN_RD   = 3'd2;
  localparam OWN_WR   = 3'd3;
  localparam OWN_PRD  = 3'd4;
  localparam OWN_PWR  = 3'd5;
  localparam OWN_FILL = 3'd6;
  localparam OWN_INV  = 3'd7;

  localparam F_IDLE  = 2'd0;
  localparam F_READ  = 2'd1;
  localparam F_CMP   = 2'd2;
  localparam F_WRITE = 2'd3;

  localparam I_IDLE  = 3'd0;
  localparam I_FILL  = 3'd1;
  localparam I_READ  = 3'd2;
  localparam I_CMP   = 3'd3;
  localparam I_DRAIN = 3'd4;

  // -------------------------------------------------------------------------
  // Shared declarations
  // -------------------------------------------------------------------------

  wire [2:0]   slot_state [0:2];
  wire [5:0]   slot_desc  [0:2];
  wire [19:0]  slot_pasid [0:2];
  wire [41:0]  slot_vline [0:2];
  wire [2:0]   slot_len   [0:2];
  wire [5:0]   slot_first [0:2];
  wire [5:0]   slot_last  [0:2];
  wire [19:0]  slot_sp    [0:2];
  wire [39:0]  slot_ppn   [0:2];
  wire [3:0]   slot_tag   [0:2];
  wire [2:0]   slot_look_req;
  wire [2:0]   slot_alloc_req;
  wire [2:0]   slot_wait_match;
  wire [2:0]   slot_last_valid;
  wire [2:0]   slot_fill;
  wire [19:0]  slot_fill_pasid [0:2];
  wire [35:0]  slot_fill_vpn   [0:2];
  wire [39:0]  slot_fill_ppn   [0:2];
  wire [2:0]   slot_fill_read;
  wire [2:0]   slot_fill_write;

  reg  [2:0]   look_owner;
  reg  [19:0]  key_pasid;
  reg  [35:0]  key_vpn;
  wire [2:0]   grant_owner;

  reg  [1:0]   fill_state;
  reg  [2:0]   inv_state;
  reg          inv_accepted;
  reg          epoch;
  wire         inv_flip = (inv_state == I_CMP);

  reg  [15:0]  tag_valid;
  reg  [15:0]  tag_drop;
  reg  [4:0]   tag_owner [0:15];

  reg          cpl_valid_q;
  reg  [3:0]   cpl_tag_q;
  reg  [39:0]  cpl_ppn_q;
  reg          cpl_read_q;
  reg          cpl_write_q;

  reg  [19:0]  inv_pasid;
  reg  [35:0]  inv_vpn;

  wire [255:0] tag_rdata;
  wire [255:0] data_rdata;

  // -------------------------------------------------------------------------
  // Completion delivery
  // -------------------------------------------------------------------------

  // Completions in the two sweep cycles, after acceptance and at the flip,
  // are dropped whatever their page, because the sweep lands in tag_drop
  // one cycle later and its compare is kept off the completion path.
  wire [4:0] cpl_owner  = tag_owner[cpl_tag_q];
  wire       cpl_live   = cpl_valid_q & tag_valid[cpl_tag_q];
  wire       cpl_drop   = tag_drop[cpl_tag_q] | inv_accepted | inv_flip;
  wire [2:0] cpl_slot;
  wire [1:0] cpl_pf;

  assign cpl_slot[0] = cpl_live & (cpl_owner == 5'd0);
  assign cpl_slot[1] = cpl_live & (cpl_owner == 5'd1);
  assign cpl_slot[2] = cpl_live & (cpl_owner == 5'd2);
  assign cpl_pf[0]   = cpl_live & (cpl_owner[4:3] == 2'b10);
  assign cpl_pf[1]   = cpl_live & (cpl_owner[4:3] == 2'b11);

  // -------------------------------------------------------------------------
  // Shared tag compare
  // -------------------------------------------------------------------------

  reg  [255:0] valid_bits;
  reg  [2:0]   plru [0:63];

  wire [5:0]   key_set   = key_vpn[5:0];
  wire [3:0]   valid_row = valid_bits[{key_set, 2'b00} +: 4];
  wire [49:0]  key_tag   = {key_pasid, key_vpn[35:6]};

  wire [3:0]   tag_eq;
  genvar w;
  generate
    for (w = 0; w < 4; w = w + 1) begin : g_way
      assign tag_eq[w] = (tag_rdata[w*64 +: 50] == key_tag);
    end
  endgenerate

  wire [3:0] hit_vec = tag_eq & valid_row;
  wire       compare_hit = (hit_vec != 4'd0);
  wire [1:0] hit_way = hit_vec[0] ? 2'd0 : hit_vec[1] ? 2'd1 : hit_vec[2] ? 2'd2 : 2'd3;
  wire [63:0] hit_data = data_rdata[{hit_way, 6'd0} +: 64];
  wire [39:0] compare_ppn  = hit_data[39:0];
  wire        compare_read  = hit_data[40];
  wire        compare_write = hit_data[41];

  wire [2:0] plru_row = plru[key_set];
  wire [1:0] plru_victim = plru_row[0] ? {1'b1, plru_row[2]} : {1'b0, plru_row[1]};
  wire [1:0] free_way = ~valid_row[0] ? 2'd0 : ~valid_row[1] ? 2'd1 : ~valid_row[2] ? 2'd2 : 2'd3;

  // -------------------------------------------------------------------------
  // Slots: read context, write context, replay
  // -------------------------------------------------------------------------

  wire [2:0] slot_leave;
  wire       wr_hold;
  wire       wr_hold_release;
  wire [1:0] prefetch_hit;
  wire [1:0] prefetch_wait;
  wire [39:0] prefetch_ppn [0:1];
  wire [1:0] prefetch_read;
  wire [1:0] prefetch_write;
  wire [1:0] prefetch_look;
  wire [1:0] prefetch_use;
  wire [2:0] alloc_grant_slot;
  wire [3:0] alloc_tag;
  wire [2:0] fill_take;
  wire [2:0] slot_in_ready;
  wire       rp_pf_look;
  wire       rp_pf_use;

  tdma_xlate_slot #(.REPLAY(0)) u_slot_rd (
    .dma_clk       (dma_clk),
    .dma_rst       (dma_rst),
    .test_mode     (test_mode),
    .in_valid      (wk_rd_valid),
    .in_ready      (slot_in_ready[0]),
    .in_desc       (wk_rd_desc),
    .in_pasid      (wk_rd_pasid),
    .in_vline      (wk_rd_vline),
    .in_len        (wk_rd_len),
    .in_first      (wk_rd_first),
    .in_last       (wk_rd_last),
    .in_sp         (wk_rd_sp),
    .in_write      (1'b0),
    .state         (slot_state[0]),
    .current_desc  (slot_desc[0]),
    .current_pasid (slot_pasid[0]),
    .current_vline (slot_vline[0]),
    .current_len   (slot_len[0]),
    .current_first (slot_first[0]),
    .current_last  (slot_last[0]),
    .current_sp    (slot_sp[0]),
    .current_ppn   (slot_ppn[0]),
    .current_tag   (slot_tag[0]),
    .look_req      (slot_look_req[0]),
    .look_grant    (grant_owner == OWN_RD),
    .compare_valid (look_owner == OWN_RD),
    .compare_hit   (compare_hit),
    .compare_ppn   (compare_ppn),
    .compare_read  (compare_read),
    .compare_write (compare_write),
    .pf_hit        (prefetch_hit[0]),
    .pf_wait       (prefetch_wait[0]),
    .pf_ppn        (prefetch_ppn[0]),
    .pf_read       (prefetch_read[0]),
    .pf_write      (prefetch_write[0]),
    .pf_look       (prefetch_look[0]),
    .pf_use        (prefetch_use[0]),
    .alloc_req     (slot_alloc_req[0]),
    .alloc_grant   (alloc_grant_slot[0]),
    .alloc_tag     (alloc_tag),
    .cpl_valid     (cpl_slot[0]),
    .cpl_drop      (cpl_drop),
    .cpl_ppn       (cpl_ppn_q),
    .cpl_read      (cpl_read_q),
    .cpl_write     (cpl_write_q),
    .leave         (slot_leave[0]),
    .hold          (1'b0),
    .hold_release  (1'b0),
    .last_valid    (slot_last_valid[0]),
    .last_fill     (slot_fill[0]),
    .last_pasid    (slot_fill_pasid[0]),
    .last_vpn      (slot_fill_vpn[0]),
    .last_ppn      (slot_fill_ppn[0]),
    .last_read     (slot_fill_read[0]),
    .last_write    (slot_fill_write[0]),
    .fill_take     (fill_take[0]),
    .inv_flip      (inv_flip),
    .inv_vpn       (inv_vpn),
    .wait_match    (slot_wait_match[0])
  );

  tdma_xlate_slot #(.REPLAY(0)) u_slot_wr (
    .dma_clk       (dma_clk),
    .dma_rst       (dma_rst),
    .test_mode     (test_mode),
    .in_valid      (wk_wr_valid),
    .in_ready      (slot_in_ready[1]),
    .in_desc       (wk_wr_desc),
    .in_pasid      (wk_wr_pasid),
    .in_vline      (wk_wr_vline),
    .in_len        (wk_wr_len),
    .in_first      (wk_wr_first),
    .in_last       (wk_wr_last),
    .in_sp         (wk_wr_sp),
    .in_write      (1'b1),
    .state         (slot_state[1]),
    .current_desc  (slot_desc[1]),
    .current_pasid (slot_pasid[1]),
    .current_vline (slot_vline[1]),
    .current_len   (slot_len[1]),
    .current_first (slot_first[1]),
    .current_last  (slot_last[1]),
    .current_sp    (slot_sp[1]),
    .current_ppn   (slot_ppn[1]),
    .current_tag   (slot_tag[1]),
    .look_req      (slot_look_req[1]),
    .look_grant    (grant_owner == OWN_WR),
    .compare_valid (look_owner == OWN_WR),
    .compare_hit   (compare_hit),
    .compare_ppn   (compare_ppn),
    .compare_read  (compare_read),
    .compare_write (compare_write),
    .pf_hit        (prefetch_hit[1]),
    .pf_wait       (prefetch_wait[1]),
    .pf_ppn        (prefetch_ppn[1]),
    .pf_read       (prefetch_read[1]),
    .pf_write      (prefetch_write[1]),
    .pf_look       (prefetch_look[1]),
    .pf_use        (prefetch_use[1]),
    .alloc_req     (slot_alloc_req[1]),
    .alloc_grant   (alloc_grant_slot[1]),
    .alloc_tag     (alloc_tag),
    .cpl_valid     (cpl_slot[1]),
    .cpl_drop      (cpl_drop),
    .cpl_ppn       (cpl_ppn_q),
    .cpl_read      (cpl_read_q),
    .cpl_write     (cpl_write_q),
    .leave         (slot_leave[1]),
    .hold          (wr_hold),
    .hold_release  (wr_hold_release),
    .last_valid    (slot_last_valid[1]),
    .last_fill     (slot_fill[1]),
    .last_pasid    (slot_fill_pasid[1]),
    .last_vpn      (slot_fill_vpn[1]),
    .last_ppn      (slot_fill_ppn[1]),
    .last_read     (slot_fill_read[1]),
    .last_write    (slot_fill_write[1]),
    .fill_take     (fill_take[1]),
    .inv_flip      (inv_flip),
    .inv_vpn       (inv_vpn),
    .wait_match    (slot_wait_match[1])
  );

  tdma_xlate_slot #(.REPLAY(1)) u_slot_rp (
    .dma_clk       (dma_clk),
    .dma_rst       (dma_rst),
    .test_mode     (test_mode),
    .in_valid      (rt_valid),
    .in_ready      (slot_in_ready[2]),
    .in_desc       (6'd0),
    .in_pasid      (rt_pasid),
    .in_vline      ({rt_vpn, 6'd0}),
    .in_len        (3'd0),
    .in_first      (6'd0),
    .in_last       (6'd0),
    .in_sp         (20'd0),
    .in_write      (rt_write),
    .state         (slot_state[2]),
    .current_desc  (slot_desc[2]),
    .current_pasid (slot_pasid[2]),
    .current_vline (slot_vline[2]),
    .current_len   (slot_len[2]),
    .current_first (slot_first[2]),
    .current_last  (slot_last[2]),
    .current_sp    (slot_sp[2]),
    .current_ppn   (slot_ppn[2]),
    .current_tag   (slot_tag[2]),
    .look_req      (slot_look_req[2]),
    .look_grant    (grant_owner == OWN_RP),
    .compare_valid (look_owner == OWN_RP),
    .compare_hit   (compare_hit),
    .compare_ppn   (compare_ppn),
    .compare_read  (compare_read),
    .compare_write (compare_write),
    .pf_hit        (1'b0),
    .pf_wait       (1'b0),
    .pf_ppn        (40'd0),
    .pf_read       (1'b0),
    .pf_write      (1'b0),
    .pf_look       (rp_pf_look),
    .pf_use        (rp_pf_use),
    .alloc_req     (slot_alloc_req[2]),
    .alloc_grant   (alloc_grant_slot[2]),
    .alloc_tag     (alloc_tag),
    .cpl_valid     (cpl_slot[2]),
    .cpl_drop      (cpl_drop),
    .cpl_ppn       (cpl_ppn_q),
    .cpl_read      (cpl_read_q),
    .cpl_write     (cpl_write_q),
    .leave         (slot_leave[2]),
    .hold          (1'b0),
    .hold_release  (1'b0),
    .last_valid    (slot_last_valid[2]),
    .last_fill     (slot_fill[2]),
    .last_pasid    (slot_fill_pasid[2]),
    .last_vpn      (slot_fill_vpn[2]),
    .last_ppn      (slot_fill_ppn[2]),
    .last_read     (slot_fill_read[2]),
    .last_write    (slot_fill_write[2]),
    .fill_take     (fill_take[2]),
    .inv_flip      (inv_flip),
    .inv_vpn       (inv_vpn),
    .wait_match    (slot_wait_match[2])
  );

  assign wk_rd_ready = slot_in_ready[0];
  assign wk_wr_ready = slot_in_ready[1];
  assign rt_ready    = slot_in_ready[2];

  // -------------------------------------------------------------------------
  // Prefetch buffers
  // -------------------------------------------------------------------------

  wire [1:0]  probe_look_req;
  wire [19:0] probe_pasid [0:1];
  wire [35:0] probe_vpn   [0:1];
  wire [1:0]  probe_alloc_req;
  wire [2:0]  probe_alloc_index [0:1];
  wire [1:0]  probe_alloc_grant;
  wire [7:0]  prefetch_pend_match [0:1];

  tdma_xlate_prefetch u_prefetch_rd (
    .dma_clk       (dma_clk),
    .dma_rst       (dma_rst),
    .test_mode     (test_mode),
    .hint_valid    (pf_rd_valid),
    .hint_ready    (pf_rd_ready),
    .hint_pasid    (pf_rd_pasid),
    .hint_vpn      (pf_rd_vpn),
    .look_req      (probe_look_req[0]),
    .look_grant    (grant_owner == OWN_PRD),
    .probe_pasid   (probe_pasid[0]),
    .probe_vpn     (probe_vpn[0]),
    .compare_valid (look_owner == OWN_PRD),
    .compare_hit   (compare_hit),
    .compare_ppn   (compare_ppn),
    .compare_read  (compare_read),
    .compare_write (compare_write),
    .alloc_req     (probe_alloc_req[0]),
    .alloc_grant   (probe_alloc_grant[0]),
    .alloc_index   (probe_alloc_index[0]),
    .cpl_valid     (cpl_pf[0]),
    .cpl_index     (cpl_owner[2:0]),
    .cpl_drop      (cpl_drop),
    .cpl_ppn       (cpl_ppn_q),
    .cpl_read      (cpl_read_q),
    .cpl_write     (cpl_write_q),
    .key_pasid     (slot_pasid[0]),
    .key_vpn       (slot_vline[0][41:6]),
    .hit           (prefetch_hit[0]),
    .hit_wait      (prefetch_wait[0]),
    .hit_ppn       (prefetch_ppn[0]),
    .hit_read      (prefetch_read[0]),
    .hit_write     (prefetch_write[0]),
    .look          (prefetch_look[0]),
    .consume       (prefetch_use[0]),
    .own_wait      ((slot_state[0] == ALLOC) | (slot_state[0] == WAIT)),
    .kept_valid    (slot_last_valid[0]),
    .kept_pasid    (slot_fill_pasid[0]),
    .kept_vpn      (slot_fill_vpn[0]),
    .inv_flip      (inv_flip),
    .inv_vpn       (inv_vpn),
    .pend_match    (prefetch_pend_match[0])
  );

  tdma_xlate_prefetch u_prefetch_wr (
    .dma_clk       (dma_clk),
    .dma_rst       (dma_rst),
    .test_mode     (test_mode),
    .hint_valid    (pf_wr_valid),
    .hint_ready    (pf_wr_ready),
    .hint_pasid    (pf_wr_pasid),
    .hint_vpn      (pf_wr_vpn),
    .look_req      (probe_look_req[1]),
    .look_grant    (grant_owner == OWN_PWR),
    .probe_pasid   (probe_pasid[1]),
    .probe_vpn     (probe_vpn[1]),
    .compare_valid (look_owner == OWN_PWR),
    .compare_hit   (compare_hit),
    .compare_ppn   (compare_ppn),
    .compare_read  (compare_read),
    .compare_write (compare_write),
    .alloc_req     (probe_alloc_req[1]),
    .alloc_grant   (probe_alloc_grant[1]),
    .alloc_index   (probe_alloc_index[1]),
    .cpl_valid     (cpl_pf[1]),
    .cpl_index     (cpl_owner[2:0]),
    .cpl_drop      (cpl_drop),
    .cpl_ppn       (cpl_ppn_q),
    .cpl_read      (cpl_read_q),
    .cpl_write     (cpl_write_q),
    .key_pasid     (slot_pasid[1]),
    .key_vpn       (slot_vline[1][41:6]),
    .hit           (prefetch_hit[1]),
    .hit_wait      (prefetch_wait[1]),
    .hit_ppn       (prefetch_ppn[1]),
    .hit_read      (prefetch_read[1]),
    .hit_write     (prefetch_write[1]),
    .look          (prefetch_look[1]),
    .consume       (prefetch_use[1]),
    .own_wait      ((slot_state[1] == ALLOC) | (slot_state[1] == WAIT)),
    .kept_valid    (slot_last_valid[1]),
    .kept_pasid    (slot_fill_pasid[1]),
    .kept_vpn      (slot_fill_vpn[1]),
    .inv_flip      (inv_flip),
    .inv_vpn       (inv_vpn),
    .pend_match    (prefetch_pend_match[1])
  );

  // -------------------------------------------------------------------------
  // Cache port arbitration
  // -------------------------------------------------------------------------

  // The fill engine keeps the port for compare and write, because the write
  // merges one way into the row that the macros still hold at their outputs.
  wire port_held = (fill_state == F_CMP) | (fill_state == F_WRITE);

  assign grant_owner = port_held                   ? OWN_NONE :
                       (inv_state == I_READ)       ? OWN_INV  :
                       (fill_state == F_READ)      ? OWN_FILL :
                       slot_look_req[2]            ? OWN_RP   :
                       slot_look_req[0]            ? OWN_RD   :
                       slot_look_req[1]            ? OWN_WR   :
                       probe_look_req[0]           ? OWN_PRD  :
                       probe_look_req[1]           ? OWN_PWR  :
                                                     OWN_NONE;

  reg  [19:0] fill_pasid;
  reg  [35:0] fill_vpn;
  reg  [39:0] fill_ppn;
  reg         fill_read;
  reg         fill_write;
  reg  [1:0]  fill_way;

  reg  [19:0] grant_pasid;
  reg  [35:0] grant_vpn;

  always @(*) begin
    case (grant_owner)
      OWN_RP: begin
        grant_pasid = slot_pasid[2];
        grant_vpn   = slot_vline[2][41:6];
      end
      OWN_RD: begin
        grant_pasid = slot_pasid[0];
        grant_vpn   = slot_vline[0][41:6];
      end
      OWN_WR: begin
        grant_pasid = slot_pasid[1];
        grant_vpn   = slot_vline[1][41:6];
      end
      OWN_PRD: begin
        grant_pasid = probe_pasid[0];
        grant_vpn   = probe_vpn[0];
      end
      OWN_PWR: begin
        grant_pasid = probe_pasid[1];
        grant_vpn   = probe_vpn[1];
      end
      OWN_FILL: begin
        grant_pasid = fill_pasid;
        grant_vpn   = fill_vpn;
      end
      default: begin
        grant_pasid = inv_pasid;
        grant_vpn   = inv_vpn;
      end
    endcase
  end

  always @(posedge dma_clk) begin
    if (dma_rst)
      look_owner <= OWN_NONE;
    else
      look_owner <= grant_owner;
  end

  wire key_clk;
  tdma_clock_gate u_key_gate (
    .clk         (dma_clk),
    .enable      (grant_owner != OWN_NONE),
    .test_enable (test_mode),
    .gclk        (key_clk)
  );

  always @(posedge key_clk) begin
    key_pasid <= grant_pasid;
    key_vpn   <= grant_vpn;
  end

  // -------------------------------------------------------------------------
  // Tag and data macros
  // -------------------------------------------------------------------------

  wire        fill_write_now = (fill_state == F_WRITE);
  wire        ram_ce   = (grant_owner != OWN_NONE) | fill_write_now;
  wire [5:0]  ram_addr = fill_write_now ? key_set : grant_vpn[5:0];

  reg  [255:0] tag_wdata;
  reg  [255:0] data_wdata;
  integer      k;

  always @(*) begin
    tag_wdata  = tag_rdata;
    data_wdata = data_rdata;
    for (k = 0; k < 4; k = k + 1) begin
      if (fill_way == k[1:0]) begin
        tag_wdata[k*64 +: 64]  = {14'd0, fill_pasid, fill_vpn[35:6]};
        data_wdata[k*64 +: 64] = {22'd0, fill_write, fill_read, fill_ppn};
      end
    end
  end

  tdma_sram_64x256 u_tag_ram (
    .clk   (dma_clk),
    .ce    (ram_ce),
    .we    (fill_write_now),
    .addr  (ram_addr),
    .wdata (tag_wdata),
    .rdata (tag_rdata)
  );

  tdma_sram_64x256 u_data_ram (
    .clk   (dma_clk),
    .ce    (ram_ce),
    .we    (fill_write_now),
    .addr  (ram_addr),
    .wdata (data_wdata),
    .rdata (data_rdata)
  );

  // -------------------------------------------------------------------------
  // Fill engine
  // -------------------------------------------------------------------------

  wire inv_busy = (inv_state == I_FILL) | (inv_state == I_READ) | (inv_state == I_CMP) |
                  ats_inv_valid;
  wire fill_start = (fill_state == F_IDLE) & ~inv_busy & (slot_fill != 3'd0);
  wire [1:0] fill_source = slot_fill[2] ? 2'd2 : slot_fill[0] ? 2'd0 : 2'd1;

  assign fill_take[0] = fill_start & (fill_source == 2'd0);
  assign fill_take[1] = fill_start & (fill_source == 2'd1);
  assign fill_take[2] = fill_start & (fill_source == 2'd2);

  always @(posedge dma_clk) begin
    if (dma_rst) begin
      fill_state <= F_IDLE;
    end else begin
      case (fill_state)
        F_IDLE:  if (fill_start) fill_state <= F_READ;
        F_READ:  if (grant_owner == OWN_FILL) fill_state <= F_CMP;
        F_CMP:   fill_state <= F_WRITE;
        default: fill_state <= F_IDLE;
      endcase
    end
  end

  wire fill_clk;
  tdma_clock_gate u_fill_gate (
    .clk         (dma_clk),
    .enable      (fill_start),
    .test_enable (test_mode),
    .gclk        (fill_clk)
  );

  always @(posedge fill_clk) begin
    fill_pasid <= slot_fill_pasid[fill_source];
    fill_vpn   <= slot_fill_vpn[fill_source];
    fill_ppn   <= slot_fill_ppn[fill_source];
    fill_read  <= slot_fill_read[fill_source];
    fill_write <= slot_fill_write[fill_source];
  end

  // Only a valid hit chooses the way, because the tags of ways never
  // written are unknown.
  always @(posedge dma_clk) begin
    if (fill_state == F_CMP)
      fill_way <= compare_hit ? hit_way : (valid_row != 4'hf) ? free_way : plru_victim;
  end

  // -------------------------------------------------------------------------
  // Valid bits and pseudo-LRU
  // -------------------------------------------------------------------------

  wire lookup_owner = (look_owner != OWN_NONE) & (look_owner != OWN_FILL) & (look_owner != OWN_INV);
  wire touch        = (lookup_owner & compare_hit) | fill_write_now;
  wire [1:0] touch_way = fill_write_now ? fill_way : hit_way;

  always @(posedge dma_clk) begin
    if (dma_rst) begin
      valid_bits <= 256'd0;
    end else begin
      if (fill_write_now)
        valid_bits[{key_set, fill_way}] <= 1'b1;
      if (inv_flip)
        valid_bits[{key_set, 2'b00} +: 4] <= valid_row & ~tag_eq;
    end
  end

  integer p;

  always @(posedge dma_clk) begin
    if (dma_rst) begin
      for (p = 0; p < 64; p = p + 1)
        plru[p] <= 3'd0;
    end else if (touch) begin
      plru[key_set][0] <= ~touch_way[1];
      if (touch_way[1])
        plru[key_set][2] <= ~touch_way[0];
      else
        plru[key_set][1] <= ~touch_way[0];
    end
  end

  // -------------------------------------------------------------------------
  // ATS requests and tag table
  // -------------------------------------------------------------------------

  wire [15:0] tag_free = ~tag_valid;
  reg  [3:0]  free_tag;
  integer     t;

  always @(*) begin
    free_tag = 4'd0;
    for (t = 15; t >= 0; t = t - 1) begin
      if (tag_free[t])
        free_tag = t[3:0];
    end
  end

  wire alloc_open = (tag_free != 16'd0) & ~ats_req_valid;

  assign alloc_grant_slot[2] = alloc_open & slot_alloc_req[2];
  assign alloc_grant_slot[0] = alloc_open & slot_alloc_req[0] & ~slot_alloc_req[2];
  assign alloc_grant_slot[1] = alloc_open & slot_alloc_req[1] & ~slot_alloc_req[2] & ~slot_alloc_req[0];
  assign probe_alloc_grant[0] = alloc_open & probe_alloc_req[0] & (slot_alloc_req == 3'd0);
  assign probe_alloc_grant[1] = alloc_open & probe_alloc_req[1] & (slot_alloc_req == 3'd0) &
                                ~probe_alloc_req[0];
  assign alloc_tag = free_tag;

  wire alloc_any = (alloc_grant_slot != 3'd0) | (probe_alloc_grant != 2'd0);

  reg [4:0]  alloc_owner;
  reg [19:0] alloc_pasid;
  reg [35:0] alloc_vpn;

  always @(*) begin
    if (alloc_grant_slot[2]) begin
      alloc_owner = 5'd2;
      alloc_pasid = slot_pasid[2];
      alloc_vpn   = slot_vline[2][41:6];
    end else if (alloc_grant_slot[0]) begin
      alloc_owner = 5'd0;
      alloc_pasid = slot_pasid[0];
      alloc_vpn   = slot_vline[0][41:6];
    end else if (alloc_grant_slot[1]) begin
      alloc_owner = 5'd1;
      alloc_pasid = slot_pasid[1];
      alloc_vpn   = slot_vline[1][41:6];
    end else if (probe_alloc_grant[0]) begin
      alloc_owner = {2'b10, probe_alloc_index[0]};
      alloc_pasid = probe_pasid[0];
      alloc_vpn   = probe_vpn[0];
    end else begin
      alloc_owner = {2'b11, probe_alloc_index[1]};
      alloc_pasid = probe_pasid[1];
      alloc_vpn   = probe_vpn[1];
    end
  end

  always @(posedge dma_clk) begin
    if (dma_rst) begin
      ats_req_valid <= 1'b0;
    end else begin
      if (alloc_any)
        ats_req_valid <= 1'b1;
      else if (ats_req_ready)
        ats_req_valid <= 1'b0;
    end
  end

  wire request_clk;
  tdma_clock_gate u_request_gate (
    .clk         (dma_clk),
    .enable      (alloc_any),
    .test_enable (test_mode),
    .gclk        (request_clk)
  );

  always @(posedge request_clk) begin
    ats_req_tag   <= free_tag;
    ats_req_pasid <= alloc_pasid;
    ats_req_vpn   <= alloc_vpn;
  end

  // Overlap sweep: a tag whose requester holds the invalidated page is
  // dropped. It runs in the cycle after acceptance, against the registered
  // page, so every request outstanding at acceptance is marked, and again at
  // the flip.
  reg [15:0] tag_sweep;
  integer    s;

  always @(*) begin
    for (s = 0; s < 16; s = s + 1) begin
      case (tag_owner[s][4:3])
        2'b10:   tag_sweep[s] = prefetch_pend_match[0][tag_owner[s][2:0]];
        2'b11:   tag_sweep[s] = prefetch_pend_match[1][tag_owner[s][2:0]];
        default: tag_sweep[s] = (tag_owner[s][1:0] == 2'd3) ? 1'b0 :
                                slot_wait_match[tag_owner[s][1:0]];
      endcase
    end
  end

  always @(posedge dma_clk) begin
    if (dma_rst) begin
      tag_valid <= 16'd0;
      tag_drop  <= 16'd0;
    end else begin
      if (cpl_live)
        tag_valid[cpl_tag_q] <= 1'b0;
      if (inv_accepted | inv_flip)
        tag_drop <= tag_drop | (tag_sweep & tag_valid);
      if (alloc_any) begin
        tag_valid[free_tag] <= 1'b1;
        tag_drop[free_tag]  <= 1'b0;
      end
    end
  end

  always @(posedge dma_clk) begin
    if (alloc_any)
      tag_owner[free_tag] <= alloc_owner;
  end

  // completion input register
  always @(posedge dma_clk) begin
    if (dma_rst)
      cpl_valid_q <= 1'b0;
    else
      cpl_valid_q <= ats_cpl_valid;
  end

  wire completion_clk;
  tdma_clock_gate u_completion_gate (
    .clk         (dma_clk),
    .enable      (ats_cpl_valid),
    .test_enable (test_mode),
    .gclk        (completion_clk)
  );

  always @(posedge completion_clk) begin
    cpl_tag_q   <= ats_cpl_tag;
    cpl_ppn_q   <= ats_cpl_ppn;
    cpl_read_q  <= ats_cpl_read;
    cpl_write_q <= ats_cpl_write;
  end

  // -------------------------------------------------------------------------
  // Leaving translation
  // -------------------------------------------------------------------------

  reg        seq_ok;
  wire [13:0] seq_window = seq_next - seq_base;

  always @(posedge dma_clk) begin
    if (dma_rst)
      seq_ok <= 1'b0;
    else
      seq_ok <= (seq_window < 14'd8184);
  end

  // Each output has a skid register, so leaving depends on registers only
  // and the issuer's ready reaches nothing but load enables.
  reg  rd_skid_valid;
  reg  wr_skid_valid;
  wire rd_out_free = ~rd_skid_valid;
  wire wr_out_free = ~wr_skid_valid;

  wire rd_leave_normal = (slot_state[0] == DONE) & seq_ok & rd_out_free;
  wire rd_leave_park   = (slot_state[0] == FAULT) & seq_ok & park_rd_ready;

  // a read parked in this cycle is older than the write
  wire [3:0] wr_need_lines = {1'b0, slot_len[1]} + 4'd1;
  wire       wr_record     = parked_any | rd_leave_park;
  wire       wr_room       = ({1'b0, hist_free} >= {3'd0, wr_need_lines});
  wire       wr_hist_ok    = ~wr_record | wr_room;

  wire wr_leave_normal = (slot_state[1] == DONE) & seq_ok & wr_hist_ok & wr_out_free & write_room;
  wire wr_leave_park   = (slot_state[1] == FAULT) & seq_ok & park_wr_ready & ~rd_leave_park &
                         wr_out_free;

  assign wr_hold         = (slot_state[1] == DONE) & ~wr_hist_ok;
  assign wr_hold_release = ~parked_any | wr_room;

  wire rp_leave = (slot_state[2] == DONE) | (slot_state[2] == FAULT);

  assign slot_leave[0] = rd_leave_normal | rd_leave_park;
  assign slot_leave[1] = wr_leave_normal | wr_leave_park;
  assign slot_leave[2] = rp_leave;

  wire [13:0] rd_seq = seq_next;
  wire [13:0] wr_seq = seq_next + 14'd1;

  always @(posedge dma_clk) begin
    if (dma_rst)
      seq_next <= 14'd0;
    else if (slot_leave[1])
      seq_next <= seq_next + 14'd2;
    else if (slot_leave[0])
      seq_next <= seq_next + 14'd1;
  end

  // parks
  assign park_rd_pasid = slot_pasid[0];
  assign park_rd_vpn   = slot_vline[0][41:6];
  assign park_wr_pasid = slot_pasid[1];
  assign park_wr_vpn   = slot_vline[1][41:6];

  assign park_valid = rd_leave_park | wr_leave_park;
  assign park_dir   = ~rd_leave_park;
  assign park_desc  = rd_leave_park ? slot_desc[0]  : slot_desc[1];
  assign park_pasid = rd_leave_park ? slot_pasid[0] : slot_pasid[1];
  assign park_vline = rd_leave_park ? slot_vline[0] : slot_vline[1];
  assign park_len   = rd_leave_park ? slot_len[0]   : slot_len[1];
  assign park_first = rd_leave_park ? slot_first[0] : slot_first[1];
  assign park_last  = rd_leave_park ? slot_last[0]  : slot_last[1];
  assign park_sp    = rd_leave_park ? slot_sp[0]    : slot_sp[1];
  assign park_seq   = rd_leave_park ? rd_seq        : wr_seq;

  assign wr_issue     = wr_leave_normal;
  assign wr_reserve   = wr_record;
  assign wr_issue_len = slot_len[1];

  // read output
  reg  [101:0] rd_skid;
  wire [101:0] rd_new = {slot_desc[0], slot_ppn[0], slot_vline[0][5:0], slot_len[0], slot_first[0],
                         slot_last[0], slot_sp[0], rd_seq, epoch};
  wire         rd_main_open = ~xl_rd_valid | xl_rd_ready;

  always @(posedge dma_clk) begin
    if (dma_rst) begin
      xl_rd_valid   <= 1'b0;
      rd_skid_valid <= 1'b0;
    end else if (rd_main_open) begin
      xl_rd_valid   <= rd_skid_valid | rd_leave_normal;
      rd_skid_valid <= 1'b0;
    end else if (rd_leave_normal) begin
      rd_skid_valid <= 1'b1;
    end
  end

  wire read_out_clk;
  tdma_clock_gate u_read_out_gate (
    .clk         (dma_clk),
    .enable      (rd_main_open & (rd_skid_valid | rd_leave_normal)),
    .test_enable (test_mode),
    .gclk        (read_out_clk)
  );

  wire read_skid_clk;
  tdma_clock_gate u_read_skid_gate (
    .clk         (dma_clk),
    .enable      (~rd_main_open & rd_leave_normal),
    .test_enable (test_mode),
    .gclk        (read_skid_clk)
  );

  always @(posedge read_out_clk)
    {xl_rd_desc, xl_rd_pline, xl_rd_len, xl_rd_first, xl_rd_last, xl_rd_sp, xl_rd_seq, xl_rd_epoch} <=
      rd_skid_valid ? rd_skid : rd_new;

  always @(posedge read_skid_clk)
    rd_skid <= rd_new;

  // write output
  reg  [82:0] wr_skid;
  wire [82:0] wr_new = {wr_leave_park, slot_desc[1], slot_ppn[1], slot_vline[1][5:0], slot_len[1],
                        slot_first[1], slot_last[1], wr_seq, epoch};
  wire        wr_main_open = ~xl_wr_valid | xl_wr_ready;

  always @(posedge dma_clk) begin
    if (dma_rst) begin
      xl_wr_valid   <= 1'b0;
      wr_skid_valid <= 1'b0;
    end else if (wr_main_open) begin
      xl_wr_valid   <= wr_skid_valid | slot_leave[1];
      wr_skid_valid <= 1'b0;
    end else if (slot_leave[1]) begin
      wr_skid_valid <= 1'b1;
    end
  end

  wire write_out_clk;
  tdma_clock_gate u_write_out_gate (
    .clk         (dma_clk),
    .enable      (wr_main_open & (wr_skid_valid | slot_leave[1])),
    .test_enable (test_mode),
    .gclk        (write_out_clk)
  );

  wire write_skid_clk;
  tdma_clock_gate u_write_skid_gate (
    .clk         (dma_clk),
    .enable      (~wr_main_open & slot_leave[1]),
    .test_enable (test_mode),
    .gclk        (write_skid_clk)
  );

  always @(posedge write_out_clk)
    {xl_wr_park, xl_wr_desc, xl_wr_pline, xl_wr_len, xl_wr_first, xl_wr_last, xl_wr_seq, xl_wr_epoch} <=
      wr_skid_valid ? wr_skid : wr_new;

  always @(posedge write_skid_clk)
    wr_skid <= wr_new;

  // retranslation result
  always @(posedge dma_clk) begin
    if (dma_rst)
      rt_done <= 1'b0;
    else
      rt_done <= rp_leave;
  end

  wire result_clk;
  tdma_clock_gate u_result_gate (
    .clk         (dma_clk),
    .enable      (rp_leave),
    .test_enable (test_mode),
    .gclk        (result_clk)
  );

  always @(posedge result_clk) begin
    rt_ok    <= (slot_state[2] == DONE);
    rt_ppn   <= slot_ppn[2];
    rt_epoch <= epoch;
  end

  // -------------------------------------------------------------------------
  // Invalidation and epochs
  // -------------------------------------------------------------------------

  reg [9:0] epoch_count [0:1];

  wire [1:0] translated_now = {1'b0, rd_leave_normal} + {1'b0, wr_leave_normal} +
                              {1'b0, rp_leave & (slot_state[2] == DONE)};

  always @(posedge dma_clk) begin
    if (dma_rst) begin
      epoch_count[0] <= 10'd0;
      epoch_count[1] <= 10'd0;
    end else begin
      epoch_count[0] <= epoch_count[0]
                        + ((epoch == 1'b0) ? {8'd0, translated_now} : 10'd0)
                        - {9'd0, bc_rd_valid & (bc_rd_epoch == 1'b0)}
                        - {9'd0, bc_wr_valid & (bc_wr_epoch == 1'b0)}
                        - {9'd0, rt_uncount & (rt_uncount_epoch == 1'b0)};
      epoch_count[1] <= epoch_count[1]
                        + ((epoch == 1'b1) ? {8'd0, translated_now} : 10'd0)
                        - {9'd0, bc_rd_valid & (bc_rd_epoch == 1'b1)}
                        - {9'd0, bc_wr_valid & (bc_wr_epoch == 1'b1)}
                        - {9'd0, rt_uncount & (rt_uncount_epoch == 1'b1)};
    end
  end

  always @(posedge dma_clk) begin
    if (dma_rst)
      inv_accepted <= 1'b0;
    else
      inv_accepted <= ats_inv_valid & ats_inv_ready;
  end

  always @(posedge dma_clk) begin
    if (dma_rst) begin
      inv_state     <= I_IDLE;
      ats_inv_ready <= 1'b0;
      ats_inv_done  <= 1'b0;
      epoch         <= 1'b0;
    end else begin
      ats_inv_done <= 1'b0;
      case (inv_state)
        I_IDLE: begin
          ats_inv_ready <= 1'b1;
          if (ats_inv_valid & ats_inv_ready) begin
            inv_state     <= I_FILL;
            ats_inv_ready <= 1'b0;
          end
        end
        I_FILL: begin
          if (fill_state == F_IDLE)
            inv_state <= I_READ;
        end
        I_READ: begin
          inv_state <= I_CMP;
        end
        I_CMP: begin
          inv_state <= I_DRAIN;
          epoch     <= ~epoch;
        end
        default: begin
          if (epoch_count[~epoch] == 10'd0) begin
            inv_state    <= I_IDLE;
            ats_inv_done <= 1'b1;
          end
        end
      endcase
    end
  end

  wire invalidate_clk;
  tdma_clock_gate u_invalidate_gate (
    .clk         (dma_clk),
    .enable      (ats_inv_valid & ats_inv_ready),
    .test_enable (test_mode),
    .gclk        (invalidate_clk)
  );

  always @(posedge invalidate_clk) begin
    inv_pasid <= ats_inv_pasid;
    inv_vpn   <= ats_inv_vpn;
  end

endmodule
