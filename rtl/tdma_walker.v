// ===========================================================================
// tdma_walker.v    tile walker and descriptor completion accounting
// ===========================================================================

module tdma_walker (
  input  wire         clk,
  input  wire         rst,
  input  wire         test_mode,

  // descriptors from the queue
  input  wire         desc_valid,
  output wire         desc_ready,
  input  wire [5:0]   desc_id,
  input  wire [255:0] desc_word,

  // finished descriptors
  output reg          done_valid,
  input  wire         done_ready,
  output reg  [5:0]   done_id,
  output reg  [3:0]   done_code,

  // read bursts
  output wire         wk_rd_valid,
  input  wire         wk_rd_ready,
  output wire [5:0]   wk_rd_desc,
  output wire [19:0]  wk_rd_pasid,
  output wire [41:0]  wk_rd_vline,
  output wire [2:0]   wk_rd_len,
  output wire [5:0]   wk_rd_first,
  output wire [5:0]   wk_rd_last,
  output wire [19:0]  wk_rd_sp,

  // write bursts
  output wire         wk_wr_valid,
  input  wire         wk_wr_ready,
  output wire [5:0]   wk_wr_desc,
  output wire [19:0]  wk_wr_pasid,
  output wire [41:0]  wk_wr_vline,
  output wire [2:0]   wk_wr_len,
  output wire [5:0]   wk_wr_first,
  output wire [5:0]   wk_wr_last,
  output wire [19:0]  wk_wr_sp,

  // write bursts to staging
  output wire         st_valid,
  input  wire         st_ready,
  output wire [2:0]   st_len,
  output wire [19:0]  st_sp,

  // prefetch hints
  output wire         pf_rd_valid,
  input  wire         pf_rd_ready,
  output wire [19:0]  pf_rd_pasid,
  output wire [35:0]  pf_rd_vpn,
  output wire         pf_wr_valid,
  input  wire         pf_wr_ready,
  output wire [19:0]  pf_wr_pasid,
  output wire [35:0]  pf_wr_vpn,

  // burst completions
  input  wire         dc_rd_valid,
  input  wire [5:0]   dc_rd_desc,
  input  wire         dc_rd_err,
  input  wire         dc_wr_valid,
  input  wire [5:0]   dc_wr_desc,
  input  wire         dc_wr_err,
  input  wire         df_valid,
  input  wire [5:0]   df_desc,
  input  wire [3:0]   df_code,
  input  wire         df_done
);

  localparam [3:0] CODE_OK         = 4'd0;
  localparam [3:0] CODE_BUS_ERROR  = 4'd3;
  localparam [3:0] CODE_DESCRIPTOR = 4'd4;

  // -------------------------------------------------------------------------
  // Dispatch
  // -------------------------------------------------------------------------

  wire rd_room;
  wire wr_room;

  wire desc_dir  = desc_word[0];
  // The queue marks a descriptor with a zero row length or count in bit 1
  wire desc_zero = desc_word[1];

  // An empty descriptor only opens its table entry, so it never waits
  assign desc_ready = desc_zero | (desc_dir ? wr_room : rd_room);

  wire accept  = desc_valid & desc_ready;
  wire rd_take = accept & ~desc_dir & ~desc_zero;
  wire wr_take = accept & desc_dir & ~desc_zero;

  // -------------------------------------------------------------------------
  // Contexts
  // -------------------------------------------------------------------------

  wire       rd_spare_valid;
  wire       rd_emit;
  wire       rd_emit_last;
  wire [5:0] rd_emit_id;
  wire       wr_emit;
  wire       wr_emit_last;
  wire [5:0] wr_emit_id;

  tdma_walk_context u_read (
    .clk         (clk),
    .rst         (rst),
    .test_mode   (test_mode),
    .accept      (rd_take),
    .accept_id     (desc_id),
    .accept_word   (desc_word),
    .room        (rd_room),
    .emit        (rd_emit),
    .emit_last   (rd_emit_last),
    .emit_id     (rd_emit_id),
    .out_a_valid (wk_rd_valid),
    .out_a_ready (wk_rd_ready),
    .out_b_valid (rd_spare_valid),
    .out_b_ready (1'b1),
    .out_desc    (wk_rd_desc),
    .out_pasid   (wk_rd_pasid),
    .out_vline   (wk_rd_vline),
    .out_len     (wk_rd_len),
    .out_first   (wk_rd_first),
    .out_last    (wk_rd_last),
    .out_sp      (wk_rd_sp),
    .pf_valid    (pf_rd_valid),
    .pf_ready    (pf_rd_ready),
    .pf_pasid    (pf_rd_pasid),
    .pf_vpn      (pf_rd_vpn)
  );

  // Write bursts go to translation (a) and staging (b)
  tdma_walk_context u_write (
    .clk         (clk),
    .rst         (rst),
    .test_mode   (test_mode),
    .accept      (wr_take),
    .accept_id     (desc_id),
    .accept_word   (desc_word),
    .room        (wr_room),
    .emit        (wr_emit),
    .emit_last   (wr_emit_last),
    .emit_id     (wr_emit_id),
    .out_a_valid (wk_wr_valid),
    .out_a_ready (wk_wr_ready),
    .out_b_valid (st_valid),
    .out_b_ready (st_ready),
    .out_desc    (wk_wr_desc),
    .out_pasid   (wk_wr_pasid),
    .out_vline   (wk_wr_vline),
    .out_len     (wk_wr_len),
    .out_first   (wk_wr_first),
    .out_last    (wk_wr_last),
    .out_sp      (wk_wr_sp),
    .pf_valid    (pf_wr_valid),
    .pf_ready    (pf_wr_ready),
    .pf_pasid    (pf_wr_pasid),
    .pf_vpn      (pf_wr_vpn)
  );

  assign st_len = wk_wr_len;
  assign st_sp  = wk_wr_sp;

  // -------------------------------------------------------------------------
  // Completion inputs
  // -------------------------------------------------------------------------

  reg       rd_done_valid;
  reg [5:0] rd_done_desc;
  reg       rd_done_err;
  reg       wr_done_valid;
  reg [5:0] wr_done_desc;
  reg       wr_done_err;
  reg       fail_valid;
  reg [5:0] fail_desc;
  reg [3:0] fail_code;
  reg       fail_done;

  always @(posedge clk) begin
    if (rst) begin
      rd_done_valid <= 1'b0;
      wr_done_valid <= 1'b0;
      fail_valid    <= 1'b0;
    end else begin
      rd_done_valid <= dc_rd_valid;
      wr_done_valid <= dc_wr_valid;
      fail_valid    <= df_valid;
    end
  end

  always @(posedge clk) begin
    rd_done_desc <= dc_rd_desc;
    rd_done_err  <= dc_rd_err;
    wr_done_desc <= dc_wr_desc;
    wr_done_err  <= dc_wr_err;
    fail_desc    <= df_desc;
    fail_code    <= df_code;
    fail_done    <= df_done;
  end

  // -------------------------------------------------------------------------
  // Accounting table, one entry per descriptor id
  // -------------------------------------------------------------------------

  // Each entry counts its outstanding bursts as a position on a 10-bit LFSR
  // cycle rather than in binary, because a step either way is then a shift
  // and an XOR, and the count is only ever compared with its start. The
  // cycle has 1,023 states, and the bursts in flight are bounded by the
  // tracker and the replay buffer (512) plus the queues in front of them.
  localparam [9:0] COUNT_ZERO = 10'd1;

  reg  [63:0] entry_active;
  reg  [63:0] entry_closed;
  reg  [9:0]  entry_count [0:63];
  reg  [3:0]  entry_code  [0:63];
  reg  [63:0] entry_finish;
  reg         clear_pending;

  wire fail_bad = (fail_code != CODE_OK);

  genvar i;
  generate
    for (i = 0; i < 64; i = i + 1) begin : g_entry
      wire init      = accept & (desc_id == i);
      wire rd_hit    = rd_emit & (rd_emit_id == i);
      wire wr_hit    = wr_emit & (wr_emit_id == i);
      wire rd_ret    = rd_done_valid & (rd_done_desc == i);
      wire wr_ret    = wr_done_valid & (wr_done_desc == i);
      wire fail_hit  = fail_valid & (fail_desc == i);
      wire clear_hit = clear_pending & (done_id == i);
      wire inc       = rd_hit | wr_hit;
      wire close     = (rd_hit & rd_emit_last) | (wr_hit & wr_emit_last);
      wire dec_one   = rd_ret | wr_ret;
      wire dec_two   = fail_hit & fail_done;
      wire bus_err   = (rd_ret & rd_done_err) | (wr_ret & wr_done_err);
      wire fail_err  = fail_hit & fail_bad;

      // Positions on the LFSR cycle of x^10 + x^7 + 1, one step per burst
      wire [9:0] count      = entry_count[i];
      wire [9:0] count_up   = {count[8:0], count[9] ^ count[6]};
      wire [9:0] count_down = {count[0] ^ count[7], count[9:1]};
      wire [9:0] count_two  = {count[1] ^ count[8], count[0] ^ count[7], count[9:2]};
      wire       step_up    = inc & ~dec_one & ~dec_two;
      wire       step_down  = (dec_one ^ dec_two) & ~inc | (inc & dec_one & dec_two);
      wire       step_two   = dec_one & dec_two & ~inc;

      always @(posedge clk) begin
        if (rst) begin
          entry_active[i] <= 1'b0;
          entry_closed[i] <= 1'b0;
        end else if (init) begin
          entry_active[i] <= 1'b1;
          entry_closed[i] <= desc_zero;
        end else begin
          if (clear_hit)
            entry_active[i] <= 1'b0;
          if (close)
            entry_closed[i] <= 1'b1;
        end
      end

      always @(posedge clk) begin
        if (init)
          entry_count[i] <= COUNT_ZERO;
        else if (step_up)
          entry_count[i] <= count_up;
        else if (step_down)
          entry_count[i] <= count_down;
        else if (step_two)
          entry_count[i] <= count_two;
      end

      always @(posedge clk) begin
        if (init)
          entry_code[i] <= desc_zero ? CODE_DESCRIPTOR : CODE_OK;
        else if (entry_code[i] == CODE_OK) begin
          if (fail_err)
            entry_code[i] <= fail_code;
          else if (bus_err)
            entry_code[i] <= CODE_BUS_ERROR;
        end
      end

      always @(posedge clk) begin
        if (rst)
          entry_finish[i] <= 1'b0;
        else
          entry_finish[i] <= entry_active[i] & entry_closed[i] &
                             (entry_count[i] == COUNT_ZERO) & ~clear_hit & ~init;
      end
    end
  endgenerate

  // -------------------------------------------------------------------------
  // Completion report
  // -------------------------------------------------------------------------

  // Completions are reported in id order, which is submission order. A
  // completion popped out of order would free a credit while NEXT_ID still
  // names a pending descriptor, and the id would then be given twice.
  reg [5:0] report_id;
  reg       report_known;

  wire [5:0] pick_id    = report_id;
  wire [3:0] pick_code  = entry_code[report_id];
  wire       pick_valid = report_known & entry_finish[report_id];

  wire pick = pick_valid & ~done_valid & ~clear_pending;

  always @(posedge clk) begin
    if (rst) begin
      done_valid    <= 1'b0;
      clear_pending <= 1'b0;
    end else begin
      clear_pending <= pick;
      if (pick)
        done_valid <= 1'b1;
      else if (done_ready)
        done_valid <= 1'b0;
    end
  end

  always @(posedge clk) begin
    if (pick) begin
      done_id   <= pick_id;
      done_code <= pick_code;
    end
  end

  // The first id after a reset is NEXT_ID, which the walker learns from the
  // first descriptor it takes
  always @(posedge clk) begin
    if (rst)
      report_known <= 1'b0;
    else if (accept)
      report_known <= 1'b1;
  end

  always @(posedge clk) begin
    if (accept & ~report_known)
      report_id <= desc_id;
    else if (pick)
      report_id <= report_id + 6'd1;
  end

endmodule
