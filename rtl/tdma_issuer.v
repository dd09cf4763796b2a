// ===========================================================================
// tdma_issuer.v    burst issuer, burst tracker and read reorder ring
// ===========================================================================

module tdma_issuer (
  input  wire         clk,
  input  wire         rst,
  input  wire         test_mode,

  // translated reads
  input  wire         xl_rd_valid,
  output reg          xl_rd_ready,
  input  wire [5:0]   xl_rd_desc,
  input  wire [45:0]  xl_rd_pline,
  input  wire [2:0]   xl_rd_len,
  input  wire [5:0]   xl_rd_first,
  input  wire [5:0]   xl_rd_last,
  input  wire [19:0]  xl_rd_sp,
  input  wire [13:0]  xl_rd_seq,
  input  wire         xl_rd_epoch,

  // translated and parked writes
  input  wire         xl_wr_valid,
  output reg          xl_wr_ready,
  input  wire         xl_wr_park,
  input  wire [5:0]   xl_wr_desc,
  input  wire [45:0]  xl_wr_pline,
  input  wire [2:0]   xl_wr_len,
  input  wire [5:0]   xl_wr_first,
  input  wire [5:0]   xl_wr_last,
  input  wire [13:0]  xl_wr_seq,
  input  wire         xl_wr_epoch,

  // replayed bursts
  input  wire         rp_valid,
  output reg          rp_ready,
  input  wire         rp_dir,
  input  wire [5:0]   rp_desc,
  input  wire [45:0]  rp_pline,
  input  wire [2:0]   rp_len,
  input  wire [5:0]   rp_first,
  input  wire [5:0]   rp_last,
  input  wire [19:0]  rp_sp,
  input  wire [13:0]  rp_seq,
  input  wire         rp_epoch,
  input  wire [13:0]  seq_base,

  // W-stage lookup
  output reg          wl_valid,
  input  wire         wl_ready,
  output reg  [45:0]  wl_pline,
  output reg  [63:0]  wl_strb,
  output reg  [13:0]  wl_seq,
  output reg          wl_replay,
  output reg          wl_end,
  input  wire         wm_valid,
  input  wire [63:0]  wm_drop,

  // burst reports
  output reg          rp_ar_done,
  output reg          bc_rd_valid,
  output reg          bc_rd_epoch,
  output reg          bc_wr_valid,
  output reg          bc_wr_epoch,
  output reg          dc_rd_valid,
  output reg  [5:0]   dc_rd_desc,
  output reg          dc_rd_err,
  output reg          dc_wr_valid,
  output reg  [5:0]   dc_wr_desc,
  output reg          dc_wr_err,

  // staging buffer
  input  wire         pair_ready,
  input  wire [5:0]   pair_base,
  output wire         pair_valid,
  output wire         pair_park,
  input  wire         refetch_ready,
  input  wire [3:0]   refetch_free,
  input  wire [5:0]   refetch_base,
  output wire         refetch_valid,
  output wire [19:0]  refetch_sp,
  output wire [2:0]   refetch_len,
  input  wire [63:0]  line_filled,
  output wire         line_read,
  output wire [5:0]   line_read_index,
  output wire         line_hold,
  input  wire [511:0] line_data,
  output reg          line_release,
  output reg  [5:0]   line_release_index,

  // AXI4 write address
  output reg          axi_awvalid,
  input  wire         axi_awready,
  output wire [7:0]   axi_awid,
  output wire [51:0]  axi_awaddr,
  output wire [7:0]   axi_awlen,
  output wire [2:0]   axi_awsize,
  output wire [1:0]   axi_awburst,

  // AXI4 write data and response
  output reg          axi_wvalid,
  input  wire         axi_wready,
  output reg  [511:0] axi_wdata,
  output reg  [63:0]  axi_wstrb,
  output reg          axi_wlast,
  input  wire         axi_bvalid,
  output reg          axi_bready,
  input  wire [7:0]   axi_bid,
  input  wire [1:0]   axi_bresp,

  // AXI4 read address
  output reg          axi_arvalid,
  input  wire         axi_arready,
  output reg  [7:0]   axi_arid,
  output wire [51:0]  axi_araddr,
  output wire [7:0]   axi_arlen,
  output wire [2:0]   axi_arsize,
  output wire [1:0]   axi_arburst,

  // AXI4 read data
  input  wire         axi_rvalid,
  output reg          axi_rready,
  input  wire [7:0]   axi_rid,
  input  wire [511:0] axi_rdata,
  input  wire [1:0]   axi_rresp,
  input  wire         axi_rlast,

  // scratchpad write stream
  output reg          spw_valid,
  input  wire         spw_ready,
  output reg  [19:0]  spw_addr,
  output reg  [511:0] spw_data,
  output reg  [63:0]  spw_strb
);

  // =========================================================================
  // Helpers
  // =========================================================================

  // byte lanes of one line of a burst
  function [63:0] line_mask;
    input [5:0] first;
    input [5:0] last;
    input       use_first;
    input       use_last;
    reg   [63:0] from_first;
    reg   [63:0] to_last;
    begin
      from_first = {64{1'b1}} << first;
      to_last = {64{1'b1}} >> (6'd63 - last);
      line_mask = (from_first | {64{~use_first}}) & (to_last | {64{~use_last}});
    end
  endfunction

  // staging line n of a burst, normal lines 0..55, replay lines 56..63
  function [5:0] stage_index;
    input [5:0] base;
    input [2:0] n;
    input       replay;
    reg   [6:0] sum;
    begin
      sum = {1'b0, base} + {4'd0, n};
      if (replay)
        stage_index = {3'b111, sum[2:0]};
      else if (sum >= 7'd56)
        stage_index = sum[5:0] - 6'd56;
      else
        stage_index = sum[5:0];
    end
  endfunction

  genvar i;

  // =========================================================================
  // Replayed burst register
  // =========================================================================

  reg         replay_full;
  reg         replay_dir;
  reg  [5:0]  replay_desc;
  reg  [45:0] replay_pline;
  reg  [2:0]  replay_len;
  reg  [5:0]  replay_first;
  reg  [5:0]  replay_last;
  reg  [19:0] replay_sp;
  reg  [13:0] replay_seq;
  reg         replay_epoch;

  wire        replay_push = rp_valid & rp_ready;
  wire        read_move_replay;
  wire        write_move_replay;
  wire        replay_pop = read_move_replay | write_move_replay;
  wire        replay_full_next = (replay_full & ~replay_pop) | replay_push;
  wire        replay_gclk;

  tdma_clock_gate u_replay_gate (
    .clk         (clk),
    .enable      (replay_push),
    .test_enable (test_mode),
    .gclk        (replay_gclk)
  );

  always @(posedge replay_gclk) begin
    replay_dir   <= rp_dir;
    replay_desc  <= rp_desc;
    replay_pline <= rp_pline;
    replay_len   <= rp_len;
    replay_first <= rp_first;
    replay_last  <= rp_last;
    replay_sp    <= rp_sp;
    replay_seq   <= rp_seq;
    replay_epoch <= rp_epoch;
  end

  always @(posedge clk) begin
    if (rst) begin
      replay_full <= 1'b0;
      rp_ready    <= 1'b0;
    end else begin
      replay_full <= replay_full_next;
      rp_ready    <= ~replay_full_next;
    end
  end

  // =========================================================================
  // Read allocation
  // =========================================================================

  // read burst queue
  reg  [87:0] read_entry0;
  reg  [87:0] read_entry1;
  reg         read_head;
  reg         read_tail;
  reg  [1:0]  read_count;

  wire        read_push = xl_rd_valid & xl_rd_ready;
  wire        read_pop;
  wire [87:0] read_in = {xl_rd_epoch, xl_rd_desc, xl_rd_sp, xl_rd_last, xl_rd_first, xl_rd_len, xl_rd_pline};
  wire [87:0] read_front = read_head ? read_entry1 : read_entry0;
  wire [1:0]  read_count_next = read_count + {1'b0, read_push} - {1'b0, read_pop};

  always @(posedge clk) begin
    if (read_push & ~read_tail)
      read_entry0 <= read_in;
    if (read_push & read_tail)
      read_entry1 <= read_in;
  end

  always @(posedge clk) begin
    if (rst) begin
      read_head   <= 1'b0;
      read_tail   <= 1'b0;
      read_count  <= 2'd0;
      xl_rd_ready <= 1'b0;
    end else begin
      read_head   <= read_head ^ read_pop;
      read_tail   <= read_tail ^ read_push;
      read_count  <= read_count_next;
      xl_rd_ready <= read_count_next != 2'd2;
    end
  end

  // tracker and ring state
  reg  [7:0]  read_alloc_id;
  reg  [8:0]  read_used;
  reg  [7:0]  read_fetch_id;
  reg  [8:0]  read_fetch_count;
  reg  [8:0]  ring_tail;
  reg  [9:0]  ring_free;
  reg         ar_skid_valid;
  reg  [2:0]  fetch0_count;
  reg         fetch0_busy;
  reg         commit_q;
  reg         commit_end_q;

  // allocation choice, replayed read first
  wire        read_use_replay = replay_full & ~replay_dir;
  wire        read_have = read_use_replay | (read_count != 2'd0);
  wire [45:0] move_pline = read_use_replay ? replay_pline : read_front[45:0];
  wire [2:0]  move_len   = read_use_replay ? replay_len   : read_front[48:46];
  wire [5:0]  move_first = read_use_replay ? replay_first : read_front[54:49];
  wire [5:0]  move_last  = read_use_replay ? replay_last  : read_front[60:55];
  wire [19:0] move_sp    = read_use_replay ? replay_sp    : read_front[80:61];
  wire [5:0]  move_desc  = read_use_replay ? replay_desc  : read_front[86:81];
  wire        move_epoch = read_use_replay ? replay_epoch : read_front[87];

  // The ring keeps one line free, so that a row never holds lines of two laps
  // and the pair rules of the bank sets see one pair per row.
  wire [3:0]  move_lines = {1'b0, move_len} + 4'd1;
  wire        ring_room = (ring_free[9:4] != 6'd0) | (ring_free[3:0] > move_lines);
  wire [2:0]  fetch0_have = fetch0_count + {2'd0, fetch0_busy};
  wire        read_fetch_urgent = (fetch0_have < 3'd4) & (read_fetch_count != 9'd0);
  wire        read_move = read_have & ~ar_skid_valid & ~read_used[8] & ring_room & ~read_fetch_urgent;

  assign read_move_replay = read_move & read_use_replay;
  assign read_pop = read_move & ~read_use_replay;

  wire [9:0]  ring_free_keep = ring_free + {9'd0, commit_q};
  wire [9:0]  ring_free_take = ring_free_keep - {7'd0, move_len} - 10'd1;
  wire        fetch0 = read_fetch_urgent;

  always @(posedge clk) begin
    if (rst) begin
      read_alloc_id    <= 8'd0;
      read_used        <= 9'd0;
      read_fetch_id    <= 8'd0;
      read_fetch_count <= 9'd0;
      ring_tail        <= 9'd0;
      ring_free        <= 10'd512;
    end else begin
      read_alloc_id    <= read_alloc_id + {7'd0, read_move};
      read_used        <= read_used + {8'd0, read_move} - {8'd0, commit_end_q};
      read_fetch_id    <= read_fetch_id + {7'd0, fetch0};
      read_fetch_count <= read_fetch_count + {8'd0, read_move} - {8'd0, fetch0};
      if (read_move)
        ring_tail <= ring_tail + {6'd0, move_len} + 9'd1;
      ring_free        <= read_move ? ring_free_take : ring_free_keep;
    end
  end

  // AR register and skid
  reg  [45:0] ar_line;
  reg  [2:0]  ar_len;
  reg         ar_replay;
  reg  [7:0]  ar_skid_id;
  reg  [45:0] ar_skid_line;
  reg  [2:0]  ar_skid_len;
  reg         ar_skid_replay;

  wire        ar_take = ~axi_arvalid | axi_arready;

  always @(posedge clk) begin
    if (rst) begin
      axi_arvalid   <= 1'b0;
      ar_skid_valid <= 1'b0;
      rp_ar_done    <= 1'b0;
    end else begin
      if (ar_take)
        axi_arvalid <= ar_skid_valid | read_move;
      if (ar_take)
        ar_skid_valid <= 1'b0;
      else if (read_move)
        ar_skid_valid <= 1'b1;
      rp_ar_done <= axi_arvalid & axi_arready & ar_replay;
    end
  end

  // burst attributes reset so that no AXI control field is unknown
  always @(posedge clk) begin
    if (rst) begin
      axi_arid  <= 8'd0;
      ar_len    <= 3'd0;
      ar_replay <= 1'b0;
    end else if (ar_take & ar_skid_valid) begin
      axi_arid  <= ar_skid_id;
      ar_len    <= ar_skid_len;
      ar_replay <= ar_skid_replay;
    end else if (ar_take & read_move) begin
      axi_arid  <= read_alloc_id;
      ar_len    <= move_len;
      ar_replay <= read_use_replay;
    end
    if (ar_take & ar_skid_valid)
      ar_line <= ar_skid_line;
    else if (ar_take & read_move)
      ar_line <= move_pline;
    if (~ar_take & read_move) begin
      ar_skid_id     <= read_alloc_id;
      ar_skid_line   <= move_pline;
      ar_skid_len    <= move_len;
      ar_skid_replay <= read_use_replay;
    end
  end

  assign axi_araddr  = {ar_line, 6'd0};
  assign axi_arlen   = {5'd0, ar_len};
  assign axi_arsize  = 3'd6;
  assign axi_arburst = 2'd1;

  // =========================================================================
  // Read tracker
  // =========================================================================

  // Entry: desc, scratchpad line, first and last byte, length. Written at
  // allocation, read back ahead of the drain reaching the burst.
  wire [63:0] ram0_rdata;
  wire        ram0_ce = read_move | fetch0;
  wire [7:0]  ram0_addr = read_move ? read_alloc_id : read_fetch_id;
  wire [63:0] ram0_wdata = {23'd0, move_desc, move_sp, move_first, move_last, move_len};

  tdma_sram_256x64 u_tracker_ram0 (
    .clk   (clk),
    .ce    (ram0_ce),
    .we    (read_move),
    .addr  (ram0_addr),
    .wdata (ram0_wdata),
    .rdata (ram0_rdata)
  );

  // burst contexts ahead of the drain
  reg  [40:0] fetch0_entry [0:3];
  reg  [1:0]  fetch0_head;
  reg  [1:0]  fetch0_tail;
  wire        fetch0_pop;
  wire [40:0] burst_context = fetch0_entry[fetch0_head];
  wire        context_ok = fetch0_count != 3'd0;
  wire [2:0]  context_len   = burst_context[2:0];
  wire [5:0]  context_last  = burst_context[8:3];
  wire [5:0]  context_first = burst_context[14:9];
  wire [19:0] context_sp    = burst_context[34:15];
  wire [5:0]  context_desc  = burst_context[40:35];

  always @(posedge clk) begin
    if (fetch0_busy)
      fetch0_entry[fetch0_tail] <= ram0_rdata[40:0];
  end

  always @(posedge clk) begin
    if (rst) begin
      fetch0_busy  <= 1'b0;
      fetch0_head  <= 2'd0;
      fetch0_tail  <= 2'd0;
      fetch0_count <= 3'd0;
    end else begin
      fetch0_busy  <= fetch0;
      fetch0_head  <= fetch0_head + {1'b0, fetch0_pop};
      fetch0_tail  <= fetch0_tail + {1'b0, fetch0_busy};
      fetch0_count <= fetch0_count + {2'd0, fetch0_busy} - {2'd0, fetch0_pop};
    end
  end

  // =========================================================================
  // Read data into the reorder ring
  // =========================================================================

  // R input registers
  reg         r0_valid;
  reg  [7:0]  r0_id;
  reg         r0_err;
  reg         r0_last;
  reg  [511:0] r0_data;
  wire        r0_gclk;

  tdma_clock_gate u_r0_gate (
    .clk         (clk),
    .enable      (axi_rvalid),
    .test_enable (test_mode),
    .gclk        (r0_gclk)
  );

  always @(posedge r0_gclk) begin
    r0_data <= axi_rdata;
  end

  always @(posedge clk) begin
    if (rst) begin
      axi_rready <= 1'b0;
      r0_valid   <= 1'b0;
    end else begin
      axi_rready <= 1'b1;
      r0_valid   <= axi_rvalid & axi_rready;
    end
    r0_id   <= axi_rid;
    r0_err  <= axi_rresp[1];
    r0_last <= axi_rlast;
  end

  // per-ID write pointer, epoch and error flag
  wire [255:0]  alloc_hit = read_move ? (256'd1 << read_alloc_id) : 256'd0;
  wire [255:0]  beat_hit  = r0_valid ? (256'd1 << r0_id) : 256'd0;
  wire [2303:0] id_ptr_flat;
  wire [255:0]  id_epoch_flat;
  wire [255:0]  id_err_flat;
  wire [8:0]    beat_index = id_ptr_flat[9 * r0_id +: 9];
  wire [8:0]    beat_next = beat_index + 9'd1;

  generate
    for (i = 0; i < 256; i = i + 1) begin : g_id
      reg  [8:0] ptr;
      reg        epoch;
      reg        err;
      wire       gclk;

      tdma_clock_gate u_gate (
        .clk         (clk),
        .enable      (alloc_hit[i] | beat_hit[i]),
        .test_enable (test_mode),
        .gclk        (gclk)
      );

      always @(posedge gclk) begin
        if (alloc_hit[i]) begin
          ptr   <= ring_tail;
          epoch <= move_epoch;
          err   <= 1'b0;
        end else begin
          ptr   <= beat_next;
          err   <= err | r0_err;
        end
      end

      assign id_ptr_flat[9 * i +: 9] = ptr;
      assign id_epoch_flat[i] = epoch;
      assign id_err_flat[i] = err;
    end
  endgenerate

  // report outputs reset so that no report field is unknown after reset
  always @(posedge clk) begin
    if (rst) begin
      bc_rd_valid <= 1'b0;
      bc_rd_epoch <= 1'b0;
    end else begin
      bc_rd_valid <= r0_valid & r0_last;
      bc_rd_epoch <= r0_valid & r0_last & id_epoch_flat[r0_id];
    end
  end

  // slot written flags, one per row of each bank set
  reg  [255:0] line_valid0;
  reg  [255:0] line_valid1;
  reg  [255:0] pair_swap;
  reg  [8:0]   drain_ptr;
  reg  [8:0]   commit_ptr;
  reg  [8:0]   commit_index_q;
  reg          lost_q;
  reg          o_full;
  reg          o_err;
  reg          skid_full;
  reg          skid_full_q;
  reg          spw_ready_q;
  reg  [3:0]   hold_full;
  reg  [7:0]   hold_row   [0:3];
  reg  [3:0]   hold_par;
  reg  [3:0]   hold_load;
  reg  [7:0]   swap_row   [0:7];
  reg  [7:0]   swap_par;
  reg  [7:0]   swap_valid;
  reg          list0_q;
  reg          list1_q;
  reg          commit_set_q;

  reg          drain_valid;
  reg          drain_set;

  // Up to three lines are in flight after the decision, each possibly of its
  // own burst, so three contexts are needed unless every burst is fetched.
  // The drain also pauses for a cycle when the skid register fills.
  wire        context_ahead = (fetch0_count >= 3'd3) | ((read_fetch_count == 9'd0) & ~fetch0_busy);
  wire        drain_hold_off = (skid_full & (~skid_full_q | ~spw_ready_q)) | ~context_ahead | lost_q;
  wire        drain_want = drain_valid & ~drain_hold_off;
  wire [8:0]  drain_line_next = drain_ptr + 9'd1;

  // flags and pair sets after this cycle's bank writes and commit
  reg          written0;
  reg          written1;
  reg  [7:0]   written_row0;
  reg  [7:0]   written_row1;
  reg          written_par0;
  reg          written_par1;

  wire [255:0] write_mask0 = written0 ? (256'd1 << written_row0) : 256'd0;
  wire [255:0] write_mask1 = written1 ? (256'd1 << written_row1) : 256'd0;
  wire [255:0] clear_mask0 = (commit_q & ~commit_set_q) ? (256'd1 << commit_index_q[8:1]) : 256'd0;
  wire [255:0] clear_mask1 = (commit_q & commit_set_q) ? (256'd1 << commit_index_q[8:1]) : 256'd0;
  wire [255:0] line_valid0_next = (line_valid0 & ~clear_mask0) | write_mask0;
  wire [255:0] line_valid1_next = (line_valid1 & ~clear_mask1) | write_mask1;
  wire [255:0] pair_swap_next = (pair_swap & ~(write_mask0 | write_mask1))
                              | (written_par0 ? write_mask0 : 256'd0) | (written_par1 ? 256'd0 : write_mask1);

  always @(posedge clk) begin
    if (rst) begin
      line_valid0 <= 256'd0;
      line_valid1 <= 256'd0;
    end else begin
      line_valid0 <= line_valid0_next;
      line_valid1 <= line_valid1_next;
    end
    pair_swap <= pair_swap_next;
  end

  // Bank arbitration for the next cycle. The two lines of a ring pair share a
  // row, one in each bank set, and line n belongs in set n[0]. The first of
  // them written may take the other set instead, and pair_swap records the set
  // of the even line. A line written in the other set while its partner is
  // still to come is listed in swap_row until the partner is written or the
  // line is committed, so that an arriving beat needs only that list and no
  // lookup in the 256 rows. An arriving beat may take either set only when it
  // is the even line of a pair whose odd line is the next beat of its burst. A
  // beat that finds no set waits in one of four holding registers, which write
  // either set and take either set while their partner is unwritten.
  wire [7:0]  beat_row = beat_index[8:1];
  wire        beat_par = beat_index[0];

  // A listing enters the list a cycle after its write, from the written
  // registers, and arriving beats also compare with those registers.
  wire [7:0]  beat_listed_row;

  generate
    for (i = 0; i < 8; i = i + 1) begin : g_swap_match
      assign beat_listed_row[i] = swap_valid[i] & (swap_row[i] == beat_row) & (swap_par[i] != beat_par);
    end
  endgenerate

  wire [3:0]  swap_free_count = {3'd0, ~swap_valid[0]} + {3'd0, ~swap_valid[1]} + {3'd0, ~swap_valid[2]}
                              + {3'd0, ~swap_valid[3]} + {3'd0, ~swap_valid[4]} + {3'd0, ~swap_valid[5]}
                              + {3'd0, ~swap_valid[6]} + {3'd0, ~swap_valid[7]};
  wire [3:0]  swap_needed = 4'd2 + {3'd0, list0_q} + {3'd0, list1_q};
  wire        swap_room = swap_free_count >= swap_needed;
  wire        beat_listed = (|beat_listed_row)
                          | (list0_q & (written_row0 == beat_row) & (written_par0 != beat_par))
                          | (list1_q & (written_row1 == beat_row) & (written_par1 != beat_par));

  wire [3:0]  beat_coupled;
  wire [3:0]  hold_partner;
  wire [3:0]  hold_free;
  wire [3:0]  hold_to0;
  wire [3:0]  hold_to1;
  generate
    for (i = 0; i < 4; i = i + 1) begin : g_hold_state
      wire taken0 = line_valid0_next[hold_row[i]];
      wire bound_set = hold_partner[i] ? taken0 : hold_par[i];

      assign beat_coupled[i] = hold_full[i] & (hold_row[i] == beat_row) & (hold_par[i] != beat_par);
      assign hold_partner[i] = taken0 | line_valid1_next[hold_row[i]];
      assign hold_free[i] = hold_full[i] & ~hold_partner[i] & swap_room;
      assign hold_to0[i] = hold_full[i] & ~hold_free[i] & ~bound_set;
      assign hold_to1[i] = hold_full[i] & ~hold_free[i] & bound_set;
    end
  endgenerate

  wire        new_any = r0_valid & ~(|beat_coupled);
  wire        new_free = new_any & ~beat_par & ~r0_last & ~beat_listed & swap_room;
  wire        new_set = beat_par ^ beat_listed;
  wire        new_to0 = new_any & ~new_free & ~new_set;
  wire        new_to1 = new_any & ~new_free & new_set;

  // Candidates for one set: beats bound to it, the new beat ahead of the
  // holding registers, then beats free to take either set, the holding
  // registers first.
  // pick codes: 0 none, 1 new beat, 4 to 7 holding registers 0 to 3
  function automatic [2:0] pick_for;
    input       new_bound;
    input [3:0] hold_bound;
    input       new_open;
    input [3:0] hold_open;
    begin
      if (new_bound)
        pick_for = 3'd1;
      else if (hold_bound[0])
        pick_for = 3'd4;
      else if (hold_bound[1])
        pick_for = 3'd5;
      else if (hold_bound[2])
        pick_for = 3'd6;
      else if (hold_bound[3])
        pick_for = 3'd7;
      else if (hold_open[0])
        pick_for = 3'd4;
      else if (hold_open[1])
        pick_for = 3'd5;
      else if (hold_open[2])
        pick_for = 3'd6;
      else if (hold_open[3])
        pick_for = 3'd7;
      else if (new_open)
        pick_for = 3'd1;
      else
        pick_for = 3'd0;
    end
  endfunction

  // holding registers picked by a code
  function automatic [3:0] hold_of;
    input [2:0] pick;
    begin
      hold_of = pick[2] ? (4'd1 << pick[1:0]) : 4'd0;
    end
  endfunction

  // drain reading: only the other set takes a write
  wire [2:0]  pick_read0 = pick_for(new_to0, hold_to0, new_free, hold_free);
  wire [2:0]  pick_read1 = pick_for(new_to1, hold_to1, new_free, hold_free);
  wire [2:0]  pick_other = drain_set ? pick_read0 : pick_read1;

  // The drain yields when every holding register stays full and the new beat
  // finds no set. Every waiting beat is then bound to the set being read,
  // so that set takes one of them.
  wire        drain_block = (&hold_full) & r0_valid & (pick_other == 3'd0);
  wire        drain_grant = drain_want & ~drain_block;
  wire        read0 = drain_grant & ~drain_set;
  wire        read1 = drain_grant & drain_set;

  // drain idle or yielding: set 0 first, then set 1 from the rest
  wire [2:0]  pick_idle0 = pick_for(new_to0, hold_to0, new_free, hold_free);
  wire        taken_new = pick_idle0 == 3'd1;
  wire [3:0]  taken_hold = hold_of(pick_idle0);
  wire [2:0]  pick_idle1 = pick_for(new_to1 & ~taken_new, hold_to1 & ~taken_hold,
                                    new_free & ~taken_new, hold_free & ~taken_hold);

  wire [2:0]  pick0 = read0 ? 3'd0 : read1 ? pick_read0 : pick_idle0;
  wire [2:0]  pick1 = read1 ? 3'd0 : read0 ? pick_read1 : pick_idle1;
  wire        write0 = pick0 != 3'd0;
  wire        write1 = pick1 != 3'd0;
  wire [3:0]  pick_hold0 = hold_of(pick0);
  wire [3:0]  pick_hold1 = hold_of(pick1);
  wire [7:0]  write_row0 = pick0[2] ? hold_row[pick0[1:0]] : beat_row;
  wire [7:0]  write_row1 = pick1[2] ? hold_row[pick1[1:0]] : beat_row;
  wire        write_par0 = pick0[2] ? hold_par[pick0[1:0]] : beat_par;
  wire        write_par1 = pick1[2] ? hold_par[pick1[1:0]] : beat_par;
  wire [7:0]  bank_addr0 = read0 ? drain_ptr[8:1] : write_row0;
  wire [7:0]  bank_addr1 = read1 ? drain_ptr[8:1] : write_row1;

  // holding registers written now, and where the new beat waits
  wire [3:0]  hold_written = pick_hold0 | pick_hold1;
  wire        new_written = (pick0 == 3'd1) | (pick1 == 3'd1);
  wire        new_wait = r0_valid & ~new_written;
  wire [3:0]  hold_open_slot = ~hold_full | hold_written;
  wire [3:0]  hold_first = hold_open_slot & (~hold_open_slot + 4'd1);
  wire [3:0]  hold_take = new_wait ? hold_first : 4'd0;

  // A write to the other set of its pair is listed while the partner is
  // still to come. The listing ends when the partner is written or the line
  // is committed, since a stale one would send a later line of the row into
  // an occupied set. A line drained but not committed may still be read
  // again after a lost line. Both lines of a pair written together need no
  // listing. The list is updated from the written registers, a cycle late:
  // in that cycle no arriving beat can be the other line of the row.
  wire        pick_free0 = pick0[2] ? hold_free[pick0[1:0]] : new_free;
  wire        pick_free1 = pick1[2] ? hold_free[pick1[1:0]] : new_free;
  wire        same_row = write0 & write1 & (write_row0 == write_row1);
  wire        list0 = write0 & write_par0 & pick_free0 & ~same_row;
  wire        list1 = write1 & ~write_par1 & pick_free1 & ~same_row;

  // free list entries, lowest first, for up to two new listings
  wire [7:0]  swap_open = ~swap_valid;
  wire [7:0]  swap_first = swap_open & (~swap_open + 8'd1);
  wire [7:0]  swap_rest = swap_open & ~swap_first;
  wire [7:0]  swap_second = swap_rest & (~swap_rest + 8'd1);
  wire [7:0]  swap_take0 = list0_q ? swap_first : 8'd0;
  wire [7:0]  swap_take1 = list1_q ? (list0_q ? swap_second : swap_first) : 8'd0;

  integer h;

  always @(posedge clk) begin
    if (rst) begin
      hold_full  <= 4'd0;
      hold_load  <= 4'd0;
      swap_valid <= 8'd0;
      list0_q    <= 1'b0;
      list1_q    <= 1'b0;
    end else begin
      hold_full <= (hold_full & ~hold_written) | hold_take;
      hold_load <= hold_take;
      list0_q   <= list0;
      list1_q   <= list1;
      for (h = 0; h < 8; h = h + 1)
        swap_valid[h] <= (swap_valid[h] & ~((written0 & (swap_row[h] == written_row0) & (swap_par[h] != written_par0))
                                            | (written1 & (swap_row[h] == written_row1) & (swap_par[h] != written_par1))
                                            | (commit_q & (swap_row[h] == commit_index_q[8:1]) & (swap_par[h] == commit_index_q[0]))))
                         | swap_take0[h] | swap_take1[h];
    end
    for (h = 0; h < 4; h = h + 1) begin
      if (hold_take[h]) begin
        hold_row[h] <= beat_row;
        hold_par[h] <= beat_par;
      end
    end
    for (h = 0; h < 8; h = h + 1) begin
      if (swap_take0[h]) begin
        swap_row[h] <= written_row0;
        swap_par[h] <= written_par0;
      end else if (swap_take1[h]) begin
        swap_row[h] <= written_row1;
        swap_par[h] <= written_par1;
      end
    end
  end

  // Flag and set of the next line to drain, a cycle ahead. A line the drain
  // waits on becomes valid only by a write, which the written registers
  // show, so one lookup serves the line after it, and the line itself in
  // the cycle after the drain has gone back to the oldest line not taken.
  reg         drain_relook;
  wire [8:0]  look_line = drain_relook ? drain_ptr : drain_line_next;
  wire        look_set = pair_swap_next[look_line[8:1]] ^ look_line[0];
  wire        look_valid = look_set ? line_valid1_next[look_line[8:1]] : line_valid0_next[look_line[8:1]];
  wire        wait_hit0 = written0 & ({written_row0, written_par0} == drain_ptr);
  wire        wait_hit1 = written1 & ({written_row1, written_par1} == drain_ptr);
  wire        valid_same_next = drain_relook ? look_valid : drain_valid | wait_hit0 | wait_hit1;
  wire        valid_plus_next = look_valid;
  wire        set_same_next = drain_relook ? look_set : drain_valid ? drain_set : wait_hit1;
  wire        set_plus_next = look_set;

  // per-slice copies of the bank controls
  (* keep = "true" *) reg [3:0]  rob_ce0;
  (* keep = "true" *) reg [3:0]  rob_we0;
  (* keep = "true" *) reg [3:0]  rob_sel_beat0;
  (* keep = "true" *) reg [15:0] rob_sel_hold0;
  (* keep = "true" *) reg [31:0] rob_addr0;
  (* keep = "true" *) reg [3:0]  rob_ce1;
  (* keep = "true" *) reg [3:0]  rob_we1;
  (* keep = "true" *) reg [3:0]  rob_sel_beat1;
  (* keep = "true" *) reg [15:0] rob_sel_hold1;
  (* keep = "true" *) reg [31:0] rob_addr1;
  (* keep = "true" *) reg [3:0]  rob_rset;

  reg         d1_valid;
  reg         d1_set;
  reg         d2_set;
  reg         d2_valid;

  always @(posedge clk) begin
    if (rst) begin
      rob_ce0 <= 4'd0;
      rob_ce1 <= 4'd0;
    end else begin
      rob_ce0 <= {4{read0 | write0}};
      rob_ce1 <= {4{read1 | write1}};
    end
    rob_we0    <= {4{write0}};
    rob_we1    <= {4{write1}};
    rob_sel_beat0 <= {4{~pick0[2]}};
    rob_sel_hold0 <= {{4{pick_hold0[3]}}, {4{pick_hold0[2]}}, {4{pick_hold0[1]}}, {4{pick_hold0[0]}}};
    rob_sel_beat1 <= {4{~pick1[2]}};
    rob_sel_hold1 <= {{4{pick_hold1[3]}}, {4{pick_hold1[2]}}, {4{pick_hold1[1]}}, {4{pick_hold1[0]}}};
    rob_addr0  <= {4{bank_addr0}};
    rob_addr1  <= {4{bank_addr1}};
    rob_rset   <= {4{d1_set}};
  end

  // beat data and holding registers. A waiting beat is copied from r1_data,
  // a cycle after its decision, so that a register written to a bank in one
  // cycle can take the next waiting beat in the same cycle.
  reg  [511:0] r1_data;
  reg  [511:0] hold_data0;
  reg  [511:0] hold_data1;
  reg  [511:0] hold_data2;
  reg  [511:0] hold_data3;
  wire         r1_gclk;
  wire         hold0_gclk;
  wire         hold1_gclk;
  wire         hold2_gclk;
  wire         hold3_gclk;

  tdma_clock_gate u_r1_gate (
    .clk         (clk),
    .enable      (r0_valid),
    .test_enable (test_mode),
    .gclk        (r1_gclk)
  );

  tdma_clock_gate u_hold0_gate (
    .clk         (clk),
    .enable      (hold_load[0]),
    .test_enable (test_mode),
    .gclk        (hold0_gclk)
  );

  tdma_clock_gate u_hold1_gate (
    .clk         (clk),
    .enable      (hold_load[1]),
    .test_enable (test_mode),
    .gclk        (hold1_gclk)
  );

  tdma_clock_gate u_hold2_gate (
    .clk         (clk),
    .enable      (hold_load[2]),
    .test_enable (test_mode),
    .gclk        (hold2_gclk)
  );

  tdma_clock_gate u_hold3_gate (
    .clk         (clk),
    .enable      (hold_load[3]),
    .test_enable (test_mode),
    .gclk        (hold3_gclk)
  );

  always @(posedge r1_gclk) begin
    r1_data <= r0_data;
  end

  always @(posedge hold0_gclk) begin
    hold_data0 <= r1_data;
  end

  always @(posedge hold1_gclk) begin
    hold_data1 <= r1_data;
  end

  always @(posedge hold2_gclk) begin
    hold_data2 <= r1_data;
  end

  always @(posedge hold3_gclk) begin
    hold_data3 <= r1_data;
  end

  always @(posedge clk) begin
    if (rst) begin
      written0 <= 1'b0;
      written1 <= 1'b0;
    end else begin
      written0 <= write0;
      written1 <= write1;
    end
    written_row0 <= write_row0;
    written_row1 <= write_row1;
    written_par0 <= write_par0;
    written_par1 <= write_par1;
  end


  // =========================================================================
  // Reorder banks
  // =========================================================================

  wire [511:0] rob_wdata0;
  wire [511:0] rob_wdata1;
  wire [511:0] rob_rdata0;
  wire [511:0] rob_rdata1;
  wire [511:0] drain_data;

  generate
    for (i = 0; i < 4; i = i + 1) begin : g_slice
      assign rob_wdata0[128 * i +: 128] = ({128{rob_sel_beat0[i]}} & r1_data[128 * i +: 128])
                                        | ({128{rob_sel_hold0[i]}} & hold_data0[128 * i +: 128])
                                        | ({128{rob_sel_hold0[4 + i]}} & hold_data1[128 * i +: 128])
                                        | ({128{rob_sel_hold0[8 + i]}} & hold_data2[128 * i +: 128])
                                        | ({128{rob_sel_hold0[12 + i]}} & hold_data3[128 * i +: 128]);
      assign rob_wdata1[128 * i +: 128] = ({128{rob_sel_beat1[i]}} & r1_data[128 * i +: 128])
                                        | ({128{rob_sel_hold1[i]}} & hold_data0[128 * i +: 128])
                                        | ({128{rob_sel_hold1[4 + i]}} & hold_data1[128 * i +: 128])
                                        | ({128{rob_sel_hold1[8 + i]}} & hold_data2[128 * i +: 128])
                                        | ({128{rob_sel_hold1[12 + i]}} & hold_data3[128 * i +: 128]);
      assign drain_data[128 * i +: 128] = rob_rset[i] ? rob_rdata1[128 * i +: 128] : rob_rdata0[128 * i +: 128];
    end
  endgenerate

  tdma_sram_256x128 u_rob_s0_b0 (
    .clk   (clk),
    .ce    (rob_ce0[0]),
    .we    (rob_we0[0]),
    .addr  (rob_addr0[7:0]),
    .wdata (rob_wdata0[127:0]),
    .rdata (rob_rdata0[127:0])
  );

  tdma_sram_256x128 u_rob_s0_b1 (
    .clk   (clk),
    .ce    (rob_ce0[1]),
    .we    (rob_we0[1]),
    .addr  (rob_addr0[15:8]),
    .wdata (rob_wdata0[255:128]),
    .rdata (rob_rdata0[255:128])
  );

  tdma_sram_256x128 u_rob_s0_b2 (
    .clk   (clk),
    .ce    (rob_ce0[2]),
    .we    (rob_we0[2]),
    .addr  (rob_addr0[23:16]),
    .wdata (rob_wdata0[383:256]),
    .rdata (rob_rdata0[383:256])
  );

  tdma_sram_256x128 u_rob_s0_b3 (
    .clk   (clk),
    .ce    (rob_ce0[3]),
    .we    (rob_we0[3]),
    .addr  (rob_addr0[31:24]),
    .wdata (rob_wdata0[511:384]),
    .rdata (rob_rdata0[511:384])
  );

  tdma_sram_256x128 u_rob_s1_b0 (
    .clk   (clk),
    .ce    (rob_ce1[0]),
    .we    (rob_we1[0]),
    .addr  (rob_addr1[7:0]),
    .wdata (rob_wdata1[127:0]),
    .rdata (rob_rdata1[127:0])
  );

  tdma_sram_256x128 u_rob_s1_b1 (
    .clk   (clk),
    .ce    (rob_ce1[1]),
    .we    (rob_we1[1]),
    .addr  (rob_addr1[15:8]),
    .wdata (rob_wdata1[255:128]),
    .rdata (rob_rdata1[255:128])
  );

  tdma_sram_256x128 u_rob_s1_b2 (
    .clk   (clk),
    .ce    (rob_ce1[2]),
    .we    (rob_we1[2]),
    .addr  (rob_addr1[23:16]),
    .wdata (rob_wdata1[383:256]),
    .rdata (rob_rdata1[383:256])
  );

  tdma_sram_256x128 u_rob_s1_b3 (
    .clk   (clk),
    .ce    (rob_ce1[3]),
    .we    (rob_we1[3]),
    .addr  (rob_addr1[31:24]),
    .wdata (rob_wdata1[511:384]),
    .rdata (rob_rdata1[511:384])
  );

  // =========================================================================
  // Drain to the scratchpad
  // =========================================================================

  reg  [2:0]  commit_n;
  reg  [7:0]  commit_id;
  reg  [19:0] commit_addr;
  reg         o_end;
  reg  [5:0]  o_desc;
  reg  [511:0] skid_data;
  reg  [19:0] skid_addr;
  reg  [63:0] skid_strb;
  reg         skid_err;
  reg         skid_end;
  reg  [5:0]  skid_desc;

  // A line that reaches the output stage while both the output register and
  // the skid register stay full is dropped, and the drain restarts from the
  // oldest line not yet taken. This keeps spw_ready out of the bank
  // controls. The skid register absorbs a single cycle of spw_ready low.
  wire        incoming = d2_valid & ~lost_q;
  wire        line_ok = incoming & context_ok;
  wire        o_take = o_full & (o_err | spw_ready);
  wire        o_space = ~o_full | o_take;
  wire        o_from_skid = o_space & skid_full;
  wire        o_from_line = o_space & ~skid_full & line_ok;
  wire        o_load = o_from_skid | o_from_line;
  wire        skid_load = line_ok & (o_space ? skid_full : ~skid_full);
  wire        accept = o_from_line | skid_load;
  wire        commit_end = commit_n == context_len;
  wire        commit_err = id_err_flat[commit_id];
  wire [19:0] commit_line = (commit_n == 3'd0) ? context_sp : commit_addr;
  wire [63:0] commit_strb = line_mask(context_first, context_last, commit_n == 3'd0, commit_end);
  wire        o_gclk;
  wire        skid_gclk;

  assign fetch0_pop = accept & commit_end;

  always @(posedge clk) begin
    if (rst) begin
      drain_ptr   <= 9'd0;
      drain_valid <= 1'b0;
      d1_valid    <= 1'b0;
      d2_valid    <= 1'b0;
      lost_q      <= 1'b0;
      spw_ready_q <= 1'b0;
      skid_full_q <= 1'b0;
      drain_set   <= 1'b0;
      drain_relook <= 1'b0;
    end else begin
      if (lost_q)
        drain_ptr <= commit_ptr;
      else if (drain_grant)
        drain_ptr <= drain_line_next;
      drain_valid <= ~lost_q & (drain_grant ? valid_plus_next : valid_same_next);
      drain_set   <= drain_grant ? set_plus_next : set_same_next;
      drain_relook <= lost_q;
      d1_valid    <= drain_grant;
      d2_valid    <= d1_valid & ~lost_q;
      lost_q      <= incoming & ~accept;
      spw_ready_q <= spw_ready;
      skid_full_q <= skid_full;
    end
    d1_set <= drain_set;
    d2_set <= d1_set;
  end

  tdma_clock_gate u_skid_gate (
    .clk         (clk),
    .enable      (skid_load),
    .test_enable (test_mode),
    .gclk        (skid_gclk)
  );

  always @(posedge skid_gclk) begin
    skid_data <= drain_data;
    skid_addr <= commit_line;
    skid_strb <= commit_strb;
    skid_err  <= commit_err;
    skid_end  <= commit_end;
    skid_desc <= context_desc;
  end

  tdma_clock_gate u_spw_gate (
    .clk         (clk),
    .enable      (o_load),
    .test_enable (test_mode),
    .gclk        (o_gclk)
  );

  always @(posedge o_gclk) begin
    spw_data <= skid_full ? skid_data : drain_data;
    spw_addr <= skid_full ? skid_addr : commit_line;
    spw_strb <= skid_full ? skid_strb : commit_strb;
    o_err    <= skid_full ? skid_err : commit_err;
    o_end    <= skid_full ? skid_end : commit_end;
    o_desc   <= skid_full ? skid_desc : context_desc;
  end

  always @(posedge clk) begin
    if (rst) begin
      o_full         <= 1'b0;
      skid_full      <= 1'b0;
      spw_valid      <= 1'b0;
      commit_ptr     <= 9'd0;
      commit_n       <= 3'd0;
      commit_id      <= 8'd0;
      commit_q       <= 1'b0;
      commit_end_q   <= 1'b0;
      dc_rd_valid    <= 1'b0;
      dc_rd_desc     <= 6'd0;
      dc_rd_err      <= 1'b0;
    end else begin
      if (o_load) begin
        o_full    <= 1'b1;
        spw_valid <= skid_full ? ~skid_err : ~commit_err;
      end else if (o_take) begin
        o_full    <= 1'b0;
        spw_valid <= 1'b0;
      end
      skid_full <= (skid_full & ~o_from_skid) | skid_load;
      if (accept) begin
        commit_ptr  <= commit_ptr + 9'd1;
        commit_n    <= commit_end ? 3'd0 : commit_n + 3'd1;
        commit_id   <= commit_id + {7'd0, commit_end};
        commit_addr <= commit_line + 20'd1;
      end
      commit_q     <= accept;
      commit_end_q <= accept & commit_end;
      dc_rd_valid  <= o_take & o_end;
      if (o_take & o_end) begin
        dc_rd_desc <= o_desc;
        dc_rd_err  <= o_err;
      end
    end
    commit_index_q <= commit_ptr;
    commit_set_q   <= d2_set;
  end

  // =========================================================================
  // Write allocation
  // =========================================================================

  // write burst queue, parked bursts included
  reg  [82:0] write_entry0;
  reg  [82:0] write_entry1;
  reg         write_head;
  reg         write_tail;
  reg  [1:0]  write_count;

  wire        write_push = xl_wr_valid & xl_wr_ready;
  wire        write_pop;
  wire [82:0] write_in = {xl_wr_park, xl_wr_epoch, xl_wr_desc, xl_wr_seq, xl_wr_last, xl_wr_first, xl_wr_len, xl_wr_pline};
  wire [82:0] write_front = write_head ? write_entry1 : write_entry0;
  wire [1:0]  write_count_next = write_count + {1'b0, write_push} - {1'b0, write_pop};

  always @(posedge clk) begin
    if (write_push & ~write_tail)
      write_entry0 <= write_in;
    if (write_push & write_tail)
      write_entry1 <= write_in;
  end

  always @(posedge clk) begin
    if (rst) begin
      write_head  <= 1'b0;
      write_tail  <= 1'b0;
      write_count <= 2'd0;
      xl_wr_ready <= 1'b0;
    end else begin
      write_head  <= write_head ^ write_pop;
      write_tail  <= write_tail ^ write_push;
      write_count <= write_count_next;
      xl_wr_ready <= write_count_next != 2'd2;
    end
  end

  // tracker state
  reg  [7:0]  write_alloc_id;
  reg  [8:0]  write_used;
  reg  [7:0]  write_fetch_id;
  reg  [8:0]  write_fetch_count;
  reg         aw_skid_valid;
  reg  [2:0]  wq_count;
  reg  [1:0]  wq_head;
  reg  [1:0]  wq_tail;
  reg  [2:0]  fetch1_count;
  reg         fetch1_busy;
  reg         write_done_q;

  // A replayed write waits while an older normal write is still queued for
  // its AW, so that it follows every older write on the link. The check is
  // pipelined over two cycles. It can only be late to release, because
  // every write older than a replay was queued before the replay arrived.
  // Ages relative to seq_base are compared as signed numbers, because a
  // queued normal write can be older than the oldest parked burst.
  reg         replay_blocked;
  reg  [1:0]  replay_fresh;
  reg         queued0;
  reg         queued1;
  reg  [13:0] queued_age0;
  reg  [13:0] queued_age1;
  reg  [13:0] replay_age;

  wire        write_valid0 = (write_count == 2'd2) | ((write_count == 2'd1) & ~write_head);
  wire        write_valid1 = (write_count == 2'd2) | ((write_count == 2'd1) & write_head);
  wire        replay_lines_ok = refetch_free >= ({1'b0, replay_len} + 4'd1);
  wire        replay_write_ready = replay_full & replay_dir & (replay_fresh == 2'd0) & ~replay_blocked & refetch_ready & replay_lines_ok;

  always @(posedge clk) begin
    if (rst) begin
      replay_blocked <= 1'b0;
      replay_fresh   <= 2'd0;
      queued0        <= 1'b0;
      queued1        <= 1'b0;
    end else begin
      queued0        <= write_valid0 & ~write_entry0[82];
      queued1        <= write_valid1 & ~write_entry1[82];
      replay_blocked <= (queued0 & ({~queued_age0[13], queued_age0[12:0]} < {~replay_age[13], replay_age[12:0]})) |
                        (queued1 & ({~queued_age1[13], queued_age1[12:0]} < {~replay_age[13], replay_age[12:0]}));
      replay_fresh   <= {replay_fresh[0], replay_push};
    end
    queued_age0 <= write_entry0[74:61] - seq_base;
    queued_age1 <= write_entry1[74:61] - seq_base;
    replay_age  <= replay_seq - seq_base;
  end

  wire [2:0]  fetch1_have = fetch1_count + {2'd0, fetch1_busy};
  wire        b_waiting;
  wire        write_fetch_urgent = ((fetch1_have < 3'd2) | (b_waiting & (fetch1_have < 3'd4))) & (write_fetch_count != 9'd0);

  // At most one write allocation every other cycle. Each allocation costs a
  // tracker write and a later tracker read, and W takes a cycle per line, so
  // this only limits 1-line bursts, and it keeps their B responses spread out.
  reg         write_move_q;

  wire        write_room = ~aw_skid_valid & (wq_count != 3'd4) & ~write_used[8] & ~write_fetch_urgent & ~write_move_q;
  wire        front_park = write_front[82];
  wire        front_have = write_count != 2'd0;
  wire        write_move_normal;
  wire        write_park = front_have & front_park & pair_ready;
  wire        write_move;

  assign write_move_replay = replay_write_ready & write_room;
  assign write_move_normal = ~write_move_replay & front_have & ~front_park & pair_ready & write_room;
  assign write_move = write_move_replay | write_move_normal;
  assign write_pop = write_move_normal | write_park;

  assign pair_valid = write_move_normal | write_park;
  assign pair_park = front_park;
  assign refetch_valid = write_move_replay;
  assign refetch_sp = replay_sp;
  assign refetch_len = replay_len;

  wire [45:0] wmove_pline = write_move_replay ? replay_pline : write_front[45:0];
  wire [2:0]  wmove_len   = write_move_replay ? replay_len   : write_front[48:46];
  wire [5:0]  wmove_first = write_move_replay ? replay_first : write_front[54:49];
  wire [5:0]  wmove_last  = write_move_replay ? replay_last  : write_front[60:55];
  wire [13:0] wmove_seq   = write_move_replay ? replay_seq   : write_front[74:61];
  wire [5:0]  wmove_desc  = write_move_replay ? replay_desc  : write_front[80:75];
  wire        wmove_epoch = write_move_replay ? replay_epoch : write_front[81];
  wire [5:0]  wmove_base  = write_move_replay ? refetch_base : pair_base;

  wire        fetch1 = ~write_move & (fetch1_have < 3'd4) & (write_fetch_count != 9'd0);

  always @(posedge clk) begin
    if (rst) begin
      write_alloc_id    <= 8'd0;
      write_move_q      <= 1'b0;
      write_used        <= 9'd0;
      write_fetch_id    <= 8'd0;
      write_fetch_count <= 9'd0;
    end else begin
      write_alloc_id    <= write_alloc_id + {7'd0, write_move};
      write_move_q      <= write_move;
      write_used        <= write_used + {8'd0, write_move} - {8'd0, write_done_q};
      write_fetch_id    <= write_fetch_id + {7'd0, fetch1};
      write_fetch_count <= write_fetch_count + {8'd0, write_move} - {8'd0, fetch1};
    end
  end

  // AW register and skid
  reg  [45:0] aw_line;
  reg  [2:0]  aw_len;
  reg  [1:0]  aw_slot;
  reg  [45:0] aw_skid_line;
  reg  [2:0]  aw_skid_len;
  reg  [1:0]  aw_skid_slot;
  reg  [3:0]  aw_done;

  wire        aw_take = ~axi_awvalid | axi_awready;

  always @(posedge clk) begin
    if (rst) begin
      axi_awvalid   <= 1'b0;
      aw_skid_valid <= 1'b0;
    end else begin
      if (aw_take)
        axi_awvalid <= aw_skid_valid | write_move;
      if (aw_take)
        aw_skid_valid <= 1'b0;
      else if (write_move)
        aw_skid_valid <= 1'b1;
    end
  end

  always @(posedge clk) begin
    if (rst) begin
      aw_len  <= 3'd0;
      aw_slot <= 2'd0;
    end else if (aw_take & aw_skid_valid) begin
      aw_len  <= aw_skid_len;
      aw_slot <= aw_skid_slot;
    end else if (aw_take & write_move) begin
      aw_len  <= wmove_len;
      aw_slot <= wq_tail;
    end
    if (aw_take & aw_skid_valid)
      aw_line <= aw_skid_line;
    else if (aw_take & write_move)
      aw_line <= wmove_pline;
    if (~aw_take & write_move) begin
      aw_skid_line <= wmove_pline;
      aw_skid_len  <= wmove_len;
      aw_skid_slot <= wq_tail;
    end
  end

  assign axi_awid    = 8'd0;
  assign axi_awaddr  = {aw_line, 6'd0};
  assign axi_awlen   = {5'd0, aw_len};
  assign axi_awsize  = 3'd6;
  assign axi_awburst = 2'd1;

  // =========================================================================
  // Write tracker
  // =========================================================================

  // Entry: desc and epoch, read back in order as B responses arrive.
  wire [63:0] ram1_rdata;
  wire        ram1_ce = write_move | fetch1;
  wire [7:0]  ram1_addr = write_move ? write_alloc_id : write_fetch_id;
  wire [63:0] ram1_wdata = {57'd0, wmove_epoch, wmove_desc};

  tdma_sram_256x64 u_tracker_ram1 (
    .clk   (clk),
    .ce    (ram1_ce),
    .we    (write_move),
    .addr  (ram1_addr),
    .wdata (ram1_wdata),
    .rdata (ram1_rdata)
  );

  reg  [6:0]  fetch1_entry [0:3];
  reg  [1:0]  fetch1_head;
  reg  [1:0]  fetch1_tail;
  wire        fetch1_pop;
  wire [6:0]  write_context = fetch1_entry[fetch1_head];

  always @(posedge clk) begin
    if (fetch1_busy)
      fetch1_entry[fetch1_tail] <= ram1_rdata[6:0];
  end

  always @(posedge clk) begin
    if (rst) begin
      fetch1_busy  <= 1'b0;
      fetch1_head  <= 2'd0;
      fetch1_tail  <= 2'd0;
      fetch1_count <= 3'd0;
    end else begin
      fetch1_busy  <= fetch1;
      fetch1_head  <= fetch1_head + {1'b0, fetch1_pop};
      fetch1_tail  <= fetch1_tail + {1'b0, fetch1_busy};
      fetch1_count <= fetch1_count + {2'd0, fetch1_busy} - {2'd0, fetch1_pop};
    end
  end

  // =========================================================================
  // Write response
  // =========================================================================

  reg         b0_valid;
  reg         b0_err;
  reg  [7:0]  b_errors;
  reg  [2:0]  b_head;
  reg  [2:0]  b_tail;
  reg  [3:0]  b_count;

  wire        b_report = (b_count != 4'd0) & (fetch1_count != 3'd0);

  assign b_waiting = b_count != 4'd0;

  assign fetch1_pop = b_report;

  always @(posedge clk) begin
    if (rst) begin
      axi_bready   <= 1'b0;
      b0_valid     <= 1'b0;
      b_head       <= 3'd0;
      b_tail       <= 3'd0;
      b_count      <= 4'd0;
      dc_wr_valid  <= 1'b0;
      dc_wr_desc   <= 6'd0;
      dc_wr_err    <= 1'b0;
      bc_wr_valid  <= 1'b0;
      bc_wr_epoch  <= 1'b0;
      write_done_q <= 1'b0;
    end else begin
      axi_bready   <= 1'b1;
      b0_valid     <= axi_bvalid & axi_bready;
      b_head       <= b_head + {2'd0, b_report};
      b_tail       <= b_tail + {2'd0, b0_valid};
      b_count      <= b_count + {3'd0, b0_valid} - {3'd0, b_report};
      dc_wr_valid  <= b_report;
      bc_wr_valid  <= b_report;
      write_done_q <= b_report;
      if (b_report) begin
        dc_wr_desc  <= write_context[5:0];
        dc_wr_err   <= b_errors[b_head];
        bc_wr_epoch <= write_context[6];
      end
    end
    b0_err <= axi_bresp[1];
    if (b0_valid)
      b_errors[b_tail] <= b0_err;
  end

  // =========================================================================
  // Write burst queue between AW and W
  // =========================================================================

  reg  [81:0] wq_entry0;
  reg  [81:0] wq_entry1;
  reg  [81:0] wq_entry2;
  reg  [81:0] wq_entry3;
  reg  [2:0]  lookup_n;

  wire [81:0] wq_in = {wmove_base, write_move_replay, wmove_seq, wmove_last, wmove_first, wmove_len, wmove_pline};
  wire [81:0] wq_front = (wq_head == 2'd0) ? wq_entry0 :
                         (wq_head == 2'd1) ? wq_entry1 :
                         (wq_head == 2'd2) ? wq_entry2 : wq_entry3;
  wire [45:0] front_pline  = wq_front[45:0];
  wire [2:0]  front_len    = wq_front[48:46];
  wire [5:0]  front_first  = wq_front[54:49];
  wire [5:0]  front_last   = wq_front[60:55];
  wire [13:0] front_seq    = wq_front[74:61];
  wire        front_replay = wq_front[75];
  wire [5:0]  front_base   = wq_front[81:76];
  wire        wq_gclk;

  tdma_clock_gate u_wq_gate (
    .clk         (clk),
    .enable      (write_move),
    .test_enable (test_mode),
    .gclk        (wq_gclk)
  );

  always @(posedge wq_gclk) begin
    if (wq_tail == 2'd0)
      wq_entry0 <= wq_in;
    if (wq_tail == 2'd1)
      wq_entry1 <= wq_in;
    if (wq_tail == 2'd2)
      wq_entry2 <= wq_in;
    if (wq_tail == 2'd3)
      wq_entry3 <= wq_in;
  end

  // =========================================================================
  // W-stage lookup point
  // =========================================================================

  reg  [3:0]  wf_head;
  reg  [3:0]  wf_spec;
  reg  [3:0]  wf_tail;
  reg  [5:0]  lookup_index;
  reg  [5:0]  lookup_first;
  reg  [5:0]  lookup_last;
  reg         lookup_use_first;
  reg         lookup_use_last;
  reg  [2:0]  drop_assign;

  wire [3:0]  wf_count = wf_tail - wf_head;
  wire        lookup_have = (wq_count != 3'd0) & aw_done[wq_head] & (({1'b0, wf_count} + {4'd0, wl_valid}) <= 5'd7);
  wire        lookup_load = (~wl_valid | wl_ready) & lookup_have;
  wire        lookup_take = wl_valid & wl_ready;
  wire        lookup_end = lookup_n == front_len;
  wire        wq_pop = lookup_load & lookup_end;
  wire        aw_hand = axi_awvalid & axi_awready;

  always @(posedge clk) begin
    if (rst) begin
      wq_count <= 3'd0;
      wq_head  <= 2'd0;
      wq_tail  <= 2'd0;
      aw_done  <= 4'd0;
      lookup_n  <= 3'd0;
      wl_valid  <= 1'b0;
      wl_replay <= 1'b0;
      wl_end    <= 1'b0;
    end else begin
      wq_count <= wq_count + {2'd0, write_move} - {2'd0, wq_pop};
      wq_head  <= wq_head + {1'b0, wq_pop};
      wq_tail  <= wq_tail + {1'b0, write_move};
      if (write_move)
        aw_done[wq_tail] <= 1'b0;
      if (aw_hand)
        aw_done[aw_slot] <= 1'b1;
      if (lookup_load) begin
        lookup_n  <= lookup_end ? 3'd0 : lookup_n + 3'd1;
        wl_replay <= front_replay;
        wl_end    <= lookup_end;
      end
      wl_valid <= lookup_load | (wl_valid & ~wl_ready);
    end
  end

  always @(posedge clk) begin
    if (lookup_load) begin
      wl_pline         <= {front_pline[45:6], front_pline[5:0] + {3'd0, lookup_n}};
      wl_strb          <= line_mask(front_first, front_last, lookup_n == 3'd0, lookup_end);
      wl_seq           <= front_seq;
      lookup_index     <= stage_index(front_base, lookup_n, front_replay);
      lookup_first     <= front_first;
      lookup_last      <= front_last;
      lookup_use_first <= lookup_n == 3'd0;
      lookup_use_last  <= lookup_end;
    end
  end

  // =========================================================================
  // W line queue and drop masks
  // =========================================================================

  // Entry: slot, replay, end, use_last, use_first, last, first, staging line.
  reg  [24:0] wf_entry [0:7];
  reg  [2:0]  drop_write;
  reg  [7:0]  drop_full;
  wire [511:0] drop_flat;

  wire [24:0] wf_in = {drop_assign, wl_replay, wl_end, lookup_use_last, lookup_use_first, lookup_last, lookup_first, lookup_index};

  always @(posedge clk) begin
    if (lookup_take)
      wf_entry[wf_tail[2:0]] <= wf_in;
  end

  generate
    for (i = 0; i < 8; i = i + 1) begin : g_drop
      reg  [63:0] mask;
      wire        gclk;

      tdma_clock_gate u_gate (
        .clk         (clk),
        .enable      (wm_valid & (drop_write == i)),
        .test_enable (test_mode),
        .gclk        (gclk)
      );

      always @(posedge gclk) begin
        mask <= wm_drop;
      end

      assign drop_flat[64 * i +: 64] = mask;
    end
  endgenerate

  // =========================================================================
  // W data
  // =========================================================================

  reg         w1_valid;
  reg         w2_valid;

  wire [24:0] spec_entry = wf_entry[wf_spec[2:0]];
  wire [24:0] out_entry = wf_entry[wf_head[2:0]];
  wire [2:0]  out_slot = out_entry[24:22];
  wire [63:0] out_drop = out_entry[21] ? drop_flat[64 * out_slot +: 64] : 64'd0;
  wire        spec_drop_ok = ~spec_entry[21] | drop_full[spec_entry[24:22]];

  // While the W register is held, the read pipeline stops and the register
  // files keep their output, because a read is only taken with re high.
  wire        w_free = ~axi_wvalid | axi_wready;
  wire        w_stall = w2_valid & ~w_free;
  wire        w_go = (wf_spec != wf_tail) & line_filled[spec_entry[5:0]] & spec_drop_ok & ~w_stall;
  wire        w_load = w2_valid & w_free;
  wire        w_gclk;

  assign line_read = w_go;
  assign line_read_index = spec_entry[5:0];
  assign line_hold = w_stall;

  tdma_clock_gate u_w_gate (
    .clk         (clk),
    .enable      (w_load),
    .test_enable (test_mode),
    .gclk        (w_gclk)
  );

  always @(posedge w_gclk) begin
    axi_wdata <= line_data;
    axi_wstrb <= line_mask(out_entry[11:6], out_entry[17:12], out_entry[18], out_entry[19]) & ~out_drop;
  end

  always @(posedge clk) begin
    if (rst) begin
      wf_head      <= 4'd0;
      wf_spec      <= 4'd0;
      wf_tail      <= 4'd0;
      drop_assign  <= 3'd0;
      drop_write   <= 3'd0;
      drop_full    <= 8'd0;
      w1_valid     <= 1'b0;
      w2_valid     <= 1'b0;
      axi_wvalid   <= 1'b0;
      axi_wlast    <= 1'b0;
      line_release <= 1'b0;
    end else begin
      wf_tail     <= wf_tail + {3'd0, lookup_take};
      drop_assign <= drop_assign + {2'd0, lookup_take & wl_replay};
      drop_write  <= drop_write + {2'd0, wm_valid};
      if (w_load)
        wf_head <= wf_head + 4'd1;
      if (w_go)
        wf_spec <= wf_spec + 4'd1;
      if (w_load & out_entry[21])
        drop_full[out_slot] <= 1'b0;
      if (wm_valid)
        drop_full[drop_write] <= 1'b1;
      if (~w_stall) begin
        w1_valid <= w_go;
        w2_valid <= w1_valid;
      end
      axi_wvalid   <= w_load | (axi_wvalid & ~axi_wready);
      line_release <= w_load;
      if (w_load)
        axi_wlast <= out_entry[20];
    end
    line_release_index <= out_entry[5:0];
  end

endmodule
