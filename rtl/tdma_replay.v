// ===========================================================================
// tdma_replay.v    replay buffer, page groups and write history
// ===========================================================================

module tdma_replay #(
  parameter HISTORY_DEPTH = 32
) (
  input  wire         dma_clk,
  input  wire         dma_rst,
  input  wire         test_mode,

  // parks from translation
  input  wire         park_valid,
  output wire         park_rd_ready,
  output wire         park_wr_ready,
  input  wire [19:0]  park_rd_pasid,
  input  wire [35:0]  park_rd_vpn,
  input  wire [19:0]  park_wr_pasid,
  input  wire [35:0]  park_wr_vpn,
  input  wire         park_dir,
  input  wire [5:0]   park_desc,
  input  wire [19:0]  park_pasid,
  input  wire [41:0]  park_vline,
  input  wire [2:0]   park_len,
  input  wire [5:0]   park_first,
  input  wire [5:0]   park_last,
  input  wire [19:0]  park_sp,
  input  wire [13:0]  park_seq,

  // retranslation on the replay slot
  output reg          rt_valid,
  input  wire         rt_ready,
  output reg  [19:0]  rt_pasid,
  output reg  [35:0]  rt_vpn,
  output reg          rt_write,
  input  wire         rt_done,
  input  wire         rt_ok,
  input  wire [39:0]  rt_ppn,
  input  wire         rt_epoch,
  output reg          rt_uncount,
  output reg          rt_uncount_epoch,

  // history reservation and sequence state
  input  wire         wr_issue,
  input  wire         wr_reserve,
  input  wire [2:0]   wr_issue_len,
  input  wire [13:0]  seq_next,
  output wire         parked_any,
  output reg  [5:0]   hist_free,
  output reg          write_room,
  output reg  [13:0]  seq_base,

  // page requests and group responses
  output reg          prq_req_valid,
  input  wire         prq_req_ready,
  output reg  [3:0]   prq_req_group,
  output reg  [19:0]  prq_req_pasid,
  output reg  [35:0]  prq_req_vpn,
  output reg          prq_req_write,
  input  wire         prq_rsp_valid,
  input  wire [3:0]   prq_rsp_group,
  input  wire         prq_rsp_success,

  // replayed bursts
  output reg          rp_valid,
  input  wire         rp_ready,
  output reg          rp_dir,
  output reg  [5:0]   rp_desc,
  output reg  [45:0]  rp_pline,
  output reg  [2:0]   rp_len,
  output reg  [5:0]   rp_first,
  output reg  [5:0]   rp_last,
  output reg  [19:0]  rp_sp,
  output reg  [13:0]  rp_seq,
  output reg          rp_epoch,
  input  wire         rp_ar_done,

  // W-stage lookup point
  input  wire         wl_valid,
  output reg          wl_ready,
  input  wire [45:0]  wl_pline,
  input  wire [63:0]  wl_strb,
  input  wire [13:0]  wl_seq,
  input  wire         wl_replay,
  input  wire         wl_end,
  output reg          wm_valid,
  output reg  [63:0]  wm_drop,

  // descriptor failures
  output reg          df_valid,
  output reg  [5:0]   df_desc,
  output reg  [3:0]   df_code,
  output reg          df_done
);

  localparam H_IDLE  = 2'd0;
  localparam H_CHECK = 2'd1;
  localparam H_FAIL  = 2'd2;
  localparam H_ISSUE = 2'd3;

  localparam W_NEW   = 2'd0;
  localparam W_SENT  = 2'd1;
  localparam W_OK    = 2'd2;
  localparam W_FAIL  = 2'd3;

  localparam [3:0] CODE_FAULT    = 4'd1;
  localparam [3:0] CODE_ORDERING = 4'd2;

  // -------------------------------------------------------------------------
  // Park intake
  // -------------------------------------------------------------------------

  reg         intake_valid;
  reg         intake_dir;
  reg  [5:0]  intake_desc;
  reg  [19:0] intake_pasid;
  reg  [35:0] intake_vpn;
  reg  [5:0]  intake_off;
  reg  [2:0]  intake_len;
  reg  [5:0]  intake_first;
  reg  [5:0]  intake_last;
  reg  [19:0] intake_sp;
  reg  [13:0] intake_seq;
  reg         intake_join;
  reg  [3:0]  intake_group;

  reg         park_ready;
  wire        park_take = park_valid & (park_dir ? park_wr_ready : park_rd_ready);
  wire        intake_done = intake_valid;
  wire        take_join;
  wire [3:0]  take_group;
  reg  [1:0]  head_state;
  reg         rsp_valid_q;
  reg  [3:0]  rsp_group_q;
  reg         rsp_success_q;

  always @(posedge dma_clk) begin
    if (dma_rst) begin
      intake_valid   <= 1'b0;
      park_ready <= 1'b0;
    end else begin
      if (park_take)
        intake_valid <= 1'b1;
      else if (intake_done)
        intake_valid <= 1'b0;
      park_ready <= ~park_take;
    end
  end

  wire park_clk;
  tdma_clock_gate u_park_gate (
    .clk         (dma_clk),
    .enable      (park_take),
    .test_enable (test_mode),
    .gclk        (park_clk)
  );

  always @(posedge park_clk) begin
    intake_dir   <= park_dir;
    intake_desc  <= park_desc;
    intake_pasid <= park_pasid;
    intake_vpn   <= park_vline[41:6];
    intake_off   <= park_vline[5:0];
    intake_len   <= park_len;
    intake_first <= park_first;
    intake_last  <= park_last;
    intake_sp    <= park_sp;
    intake_seq   <= park_seq;
    intake_join  <= take_join;
    intake_group <= take_group;
  end

  // -------------------------------------------------------------------------
  // Page groups
  // -------------------------------------------------------------------------

  reg  [15:0] group_valid;
  reg  [15:0] group_answered;
  reg  [15:0] group_success;
  reg  [15:0] group_dir;
  wire [19:0] group_pasid [0:15];
  wire [35:0] group_vpn   [0:15];
  reg  [8:0]  group_count [0:15];

  wire [15:0] rd_match;
  wire [15:0] wr_match;
  reg  [15:0] rd_same;
  reg  [15:0] wr_same;
  wire [15:0] group_release;
  wire [15:0] group_open;
  reg  [3:0]  join_index;
  reg  [3:0]  free_index;
  integer     g;

  // Each context is matched against the groups before its burst leaves, so
  // a burst that finds no group waits in its own context and never holds
  // the other direction. The page compare is registered to keep it off the
  // leave path, and a group opened in this cycle is compared with the
  // intake page that it loads. A burst that faults in the cycle it enters
  // its context has hit the kept translation, whose page is that of the
  // burst before it, so the compare of the previous cycle holds for it.
  wire rd_intake_same = (intake_pasid == park_rd_pasid) & (intake_vpn == park_rd_vpn);
  wire wr_intake_same = (intake_pasid == park_wr_pasid) & (intake_vpn == park_wr_vpn);

  genvar gi;
  generate
    for (gi = 0; gi < 16; gi = gi + 1) begin : g_group_match
      always @(posedge dma_clk) begin
        if (group_open[gi]) begin
          rd_same[gi] <= rd_intake_same;
          wr_same[gi] <= wr_intake_same;
        end else begin
          rd_same[gi] <= (group_pasid[gi] == park_rd_pasid) & (group_vpn[gi] == park_rd_vpn);
          wr_same[gi] <= (group_pasid[gi] == park_wr_pasid) & (group_vpn[gi] == park_wr_vpn);
        end
      end

      assign rd_match[gi] = group_valid[gi] & ~group_answered[gi] & ~group_dir[gi] & rd_same[gi];
      assign wr_match[gi] = group_valid[gi] & ~group_answered[gi] & group_dir[gi] & wr_same[gi];
    end
  endgenerate

  wire [15:0] take_match = park_dir ? wr_match : rd_match;

  always @(*) begin
    join_index = 4'd0;
    free_index = 4'd0;
    for (g = 15; g >= 0; g = g - 1) begin
      if (take_match[g])
        join_index = g[3:0];
      if (~group_valid[g])
        free_index = g[3:0];
    end
  end

  reg  [8:0]  park_count;
  reg  [7:0]  park_head;
  reg  [7:0]  park_tail;

  wire        group_free  = (group_valid != 16'hffff) & ~prq_req_valid;
  wire        buffer_free = (park_count != 9'd256);
  wire        intake_new  = ~intake_join;

  assign park_rd_ready = park_ready & buffer_free & ((rd_match != 16'd0) | group_free);
  assign park_wr_ready = park_ready & buffer_free & ((wr_match != 16'd0) | group_free);
  assign take_join     = (take_match != 16'd0);
  assign take_group    = take_join ? join_index : free_index;

  // head consumption, one per replayed or failed burst
  wire        head_consume;
  wire        replay_issue;
  wire [3:0]  head_group;

  always @(posedge dma_clk) begin
    if (dma_rst) begin
      group_valid    <= 16'd0;
      group_answered <= 16'd0;
      group_success  <= 16'd0;
      prq_req_valid  <= 1'b0;
    end else begin
      if (prq_req_ready)
        prq_req_valid <= 1'b0;
      if (intake_done & intake_new) begin
        group_dir[intake_group]      <= intake_dir;
        group_valid[intake_group]    <= 1'b1;
        group_answered[intake_group] <= 1'b0;
        prq_req_valid            <= 1'b1;
      end
      if (rsp_valid_q & group_valid[rsp_group_q]) begin
        group_answered[rsp_group_q] <= 1'b1;
        group_success[rsp_group_q]  <= rsp_success_q;
      end
      for (g = 0; g < 16; g = g + 1) begin
        if (group_release[g])
          group_valid[g] <= 1'b0;
      end
    end
  end

  generate
    for (gi = 0; gi < 16; gi = gi + 1) begin : g_group
      wire add = intake_done & (intake_group == gi);
      wire sub = head_consume & (head_group == gi);

      assign group_open[gi]    = add & intake_new;
      assign group_release[gi] = group_valid[gi] & group_answered[gi] & (group_count[gi] == 9'd0);

      always @(posedge dma_clk) begin
        if (group_open[gi])
          group_count[gi] <= 9'd1;
        else
          group_count[gi] <= group_count[gi] + {8'd0, add} - {8'd0, sub};
      end

      // page fields load once per group
      wire group_clk;
      tdma_clock_gate u_group_gate (
        .clk         (dma_clk),
        .enable      (group_open[gi]),
        .test_enable (test_mode),
        .gclk        (group_clk)
      );

      reg [19:0] pasid_q;
      reg [35:0] vpn_q;

      always @(posedge group_clk) begin
        pasid_q <= intake_pasid;
        vpn_q   <= intake_vpn;
      end

      assign group_pasid[gi] = pasid_q;
      assign group_vpn[gi]   = vpn_q;
    end
  endgenerate

  wire request_clk;
  tdma_clock_gate u_request_gate (
    .clk         (dma_clk),
    .enable      (intake_done & intake_new | dma_rst),
    .test_enable (test_mode),
    .gclk        (request_clk)
  );

  // The access type is cleared in reset so that no output is unknown
  always @(posedge request_clk) begin
    prq_req_group <= intake_group;
    prq_req_pasid <= intake_pasid;
    prq_req_vpn   <= intake_vpn;
    if (dma_rst)
      prq_req_write <= 1'b0;
    else
      prq_req_write <= intake_dir;
  end

  // group response input register
  always @(posedge dma_clk) begin
    if (dma_rst)
      rsp_valid_q <= 1'b0;
    else
      rsp_valid_q <= prq_rsp_valid;
  end

  always @(posedge dma_clk) begin
    if (prq_rsp_valid) begin
      rsp_group_q   <= prq_rsp_group;
      rsp_success_q <= prq_rsp_success;
    end
  end

  // -------------------------------------------------------------------------
  // Replay buffer
  // -------------------------------------------------------------------------

  reg  [13:0] oldest_seq;
  reg         win_loading;
  reg  [2:0]  win_head;
  reg  [2:0]  win_send;
  reg  [2:0]  win_result;
  reg  [2:0]  win_tail;
  wire [2:0]  win_count = win_tail - win_head;

  wire        head_read = ~intake_done & (park_count != 9'd0) &
                          ((win_count + {2'd0, win_loading}) < 3'd4);

  wire [63:0] park_wdata = {intake_group, intake_seq[12:0], intake_sp, intake_last, intake_first, intake_len, intake_off, intake_desc};
  wire [63:0] park_rdata;

  tdma_sram_256x64 u_park_ram (
    .clk   (dma_clk),
    .ce    (intake_done | head_read),
    .we    (intake_done),
    .addr  (intake_done ? park_tail : park_head),
    .wdata (park_wdata),
    .rdata (park_rdata)
  );

  always @(posedge dma_clk) begin
    if (dma_rst) begin
      park_count <= 9'd0;
      park_head  <= 8'd0;
      park_tail  <= 8'd0;
    end else begin
      park_count <= park_count + {8'd0, intake_done} - {8'd0, head_read};
      if (intake_done)
        park_tail <= park_tail + 8'd1;
      if (head_read)
        park_head <= park_head + 8'd1;
    end
  end

  // -------------------------------------------------------------------------
  // Replay window: the oldest parked bursts, read ahead of their replay
  // -------------------------------------------------------------------------

  wire [5:0]  win_desc  [0:3];
  wire [5:0]  win_off   [0:3];
  wire [2:0]  win_len   [0:3];
  wire [5:0]  win_first [0:3];
  wire [5:0]  win_last  [0:3];
  wire [19:0] win_sp    [0:3];
  wire [13:0] win_seq   [0:3];
  wire [3:0]  win_group [0:3];
  reg  [1:0]  win_state [0:3];
  wire [39:0] win_ppn   [0:3];
  wire [3:0]  win_epoch;

  wire [1:0]  head_slot = win_head[1:0];
  wire [1:0]  send_slot = win_send[1:0];
  wire [1:0]  tail_slot = win_tail[1:0];
  wire [1:0]  result_slot = win_result[1:0];

  // Only 13 bits of the number are stored. Every parked number lies within
  // 8,192 above the oldest one, so the top bit is rebuilt from it.
  wire [12:0] load_delta = park_rdata[59:47] - oldest_seq[12:0];
  wire [13:0] load_seq   = oldest_seq + {1'b0, load_delta};

  wire        head_valid = (win_count != 3'd0);
  wire [5:0]  head_desc  = win_desc[head_slot];
  wire [5:0]  head_off   = win_off[head_slot];
  wire [2:0]  head_len   = win_len[head_slot];
  wire [13:0] head_seq   = win_seq[head_slot];
  assign      head_group = win_group[head_slot];
  wire        head_dir   = group_dir[head_group];

  // retranslations are asked for in order, failed groups resolve in place
  wire        send_live   = (win_send != win_tail);
  wire [3:0]  send_group  = win_group[send_slot];
  wire        send_answer = send_live & group_answered[send_group];
  wire        send_request     = send_answer & group_success[send_group] & ~rt_valid;
  wire        send_fail   = send_answer & ~group_success[send_group] & (win_result == win_send);

  always @(posedge dma_clk) begin
    if (dma_rst) begin
      win_loading <= 1'b0;
      win_head    <= 3'd0;
      win_send    <= 3'd0;
      win_result  <= 3'd0;
      win_tail    <= 3'd0;
      rt_valid    <= 1'b0;
    end else begin
      win_loading <= head_read;
      if (win_loading)
        win_tail <= win_tail + 3'd1;
      if (head_consume)
        win_head <= win_head + 3'd1;
      if (send_request | send_fail)
        win_send <= win_send + 3'd1;
      if (send_fail | rt_done)
        win_result <= win_result + 3'd1;
      if (send_request)
        rt_valid <= 1'b1;
      else if (rt_ready)
        rt_valid <= 1'b0;
    end
  end

  always @(posedge dma_clk) begin
    if (win_loading)
      win_state[tail_slot] <= W_NEW;
    if (send_request)
      win_state[send_slot] <= W_SENT;
    if (send_fail)
      win_state[send_slot] <= W_FAIL;
    if (rt_done)
      win_state[result_slot] <= rt_ok ? W_OK : W_FAIL;
  end

  genvar ei;
  generate
    for (ei = 0; ei < 4; ei = ei + 1) begin : g_window
      wire load_clk;
      wire xlate_clk;

      tdma_clock_gate u_load_gate (
        .clk         (dma_clk),
        .enable      (win_loading & (tail_slot == ei)),
        .test_enable (test_mode),
        .gclk        (load_clk)
      );

      tdma_clock_gate u_xlate_gate (
        .clk         (dma_clk),
        .enable      (rt_done & (result_slot == ei)),
        .test_enable (test_mode),
        .gclk        (xlate_clk)
      );

      reg [63:0] entry_q;
      reg [39:0] ppn_q;
      reg        epoch_q;

      always @(posedge load_clk)
        entry_q <= {park_rdata[63:60], load_seq[12:0], park_rdata[46:0]};

      always @(posedge xlate_clk) begin
        ppn_q   <= rt_ppn;
        epoch_q <= rt_epoch;
      end

      assign win_desc[ei]  = entry_q[5:0];
      assign win_off[ei]   = entry_q[11:6];
      assign win_len[ei]   = entry_q[14:12];
      assign win_first[ei] = entry_q[20:15];
      assign win_last[ei]  = entry_q[26:21];
      assign win_sp[ei]    = entry_q[46:27];
      assign win_group[ei] = entry_q[63:60];
      assign win_ppn[ei]   = ppn_q;
      assign win_epoch[ei] = epoch_q;

      // rebuilt top bit of the number
      reg seq_top_q;
      always @(posedge load_clk)
        seq_top_q <= load_seq[13];
      assign win_seq[ei] = {seq_top_q, entry_q[59:47]};
    end
  endgenerate

  wire retry_page_clk;
  tdma_clock_gate u_retry_page_gate (
    .clk         (dma_clk),
    .enable      (send_request),
    .test_enable (test_mode),
    .gclk        (retry_page_clk)
  );

  always @(posedge retry_page_clk) begin
    rt_pasid <= group_pasid[send_group];
    rt_vpn   <= group_vpn[send_group];
    rt_write <= group_dir[send_group];
  end

  // -------------------------------------------------------------------------
  // Replays in flight until unparked
  // -------------------------------------------------------------------------

  reg  [3:0]  flight_valid;
  reg  [3:0]  flight_done;
  reg  [3:0]  flight_dir;
  reg  [13:0] flight_seq [0:3];
  reg  [1:0]  flight_head;
  reg  [1:0]  flight_tail;
  reg  [2:0]  flight_count;

  reg  [3:0]  watch_valid;
  reg  [3:0]  watch_failed;
  reg  [3:0]  watch_report;
  reg  [3:0]  watch_armed;
  wire [39:0] watch_page [0:3];
  wire [5:0]  watch_low  [0:3];
  wire [5:0]  watch_high [0:3];
  wire [13:0] watch_seq  [0:3];
  wire [5:0]  watch_desc [0:3];
  reg  [1:0]  watch_tail;
  reg  [1:0]  watch_done_ptr;

  wire        wl_take = wl_valid & wl_ready;
  wire        replay_line_end = wl_take & wl_replay & wl_end;

  reg  [1:0]  write_done_index;
  reg         write_done_found;
  reg  [1:0]  read_done_index;
  reg         read_done_found;
  integer     f;
  reg  [1:0]  fi;

  always @(*) begin
    write_done_found = 1'b0;
    read_done_found  = 1'b0;
    write_done_index = 2'd0;
    read_done_index  = 2'd0;
    for (f = 3; f >= 0; f = f - 1) begin
      fi = flight_head + f[1:0];
      if (flight_valid[fi] & ~flight_done[fi] & flight_dir[fi]) begin
        write_done_found = 1'b1;
        write_done_index = fi;
      end
      if (flight_valid[fi] & ~flight_done[fi] & ~flight_dir[fi]) begin
        read_done_found = 1'b1;
        read_done_index = fi;
      end
    end
  end

  // a replay counts as in flight from the moment it leaves the window
  wire flight_push = replay_issue;
  wire flight_pop  = flight_valid[flight_head] & flight_done[flight_head];

  always @(posedge dma_clk) begin
    if (dma_rst) begin
      flight_valid <= 4'd0;
      flight_done  <= 4'd0;
      flight_head  <= 2'd0;
      flight_tail  <= 2'd0;
      flight_count <= 3'd0;
    end else begin
      if (replay_line_end & write_done_found)
        flight_done[write_done_index] <= 1'b1;
      if (rp_ar_done & read_done_found)
        flight_done[read_done_index] <= 1'b1;
      if (flight_pop) begin
        flight_valid[flight_head] <= 1'b0;
        flight_head <= flight_head + 2'd1;
      end
      if (flight_push) begin
        flight_valid[flight_tail] <= 1'b1;
        flight_done[flight_tail]  <= 1'b0;
        flight_dir[flight_tail]   <= head_dir;
        flight_seq[flight_tail]   <= head_seq;
        flight_tail <= flight_tail + 2'd1;
      end
      flight_count <= flight_count + {2'd0, flight_push} - {2'd0, flight_pop};
    end
  end

  // -------------------------------------------------------------------------
  // Oldest parked burst and sequence base
  // -------------------------------------------------------------------------

  // the oldest replay still parked, in flight order
  reg        flight_live;
  reg [13:0] flight_oldest;
  integer    fl;
  reg [1:0]  fj;

  always @(*) begin
    flight_live   = 1'b0;
    flight_oldest = flight_seq[flight_head];
    for (fl = 3; fl >= 0; fl = fl - 1) begin
      fj = flight_head + fl[1:0];
      if (flight_valid[fj] & ~flight_done[fj]) begin
        flight_live   = 1'b1;
        flight_oldest = flight_seq[fj];
      end
    end
  end

  assign parked_any = (flight_count != 3'd0) | head_valid | win_loading |
                      (park_count != 9'd0) | intake_valid;

  reg [13:0] oldest_now;

  always @(*) begin
    if (flight_live)
      oldest_now = flight_oldest;
    else if (head_valid)
      oldest_now = head_seq;
    else if (win_loading | (park_count != 9'd0))
      oldest_now = oldest_seq;
    else if (intake_valid)
      oldest_now = intake_seq;
    else
      oldest_now = oldest_seq;
  end

  always @(posedge dma_clk) begin
    if (dma_rst)
      oldest_seq <= 14'd0;
    else
      oldest_seq <= oldest_now;
  end

  // normal writes between translation and the lookup point
  reg  [63:0] reserve_flag;
  reg  [5:0]  reserve_wptr;
  reg  [5:0]  reserve_rptr;
  reg  [6:0]  writes_out;
  reg  [13:0] write_floor;

  wire        normal_line     = wl_take & ~wl_replay;
  wire        normal_end      = normal_line & wl_end;
  wire        line_reserved   = reserve_flag[reserve_rptr];

  always @(posedge dma_clk) begin
    if (dma_rst) begin
      reserve_wptr <= 6'd0;
      reserve_rptr <= 6'd0;
      writes_out   <= 7'd0;
      write_floor  <= 14'd0;
    end else begin
      if (wr_issue) begin
        reserve_flag[reserve_wptr] <= wr_reserve;
        reserve_wptr <= reserve_wptr + 6'd1;
      end
      if (normal_end) begin
        reserve_rptr <= reserve_rptr + 6'd1;
        write_floor  <= wl_seq + 14'd1;
      end
      writes_out <= writes_out + {6'd0, wr_issue} - {6'd0, normal_end};
    end
  end

  // The flag FIFO holds 64 writes. Staging allows fewer, so this never stalls
  // in the block; it keeps the FIFO exact when staging changes.
  always @(posedge dma_clk) begin
    if (dma_rst)
      write_room <= 1'b0;
    else
      write_room <= (writes_out < 7'd62);
  end

  // The base is the oldest of the oldest parked burst, the oldest write not
  // yet past the lookup point and the next number. It takes two register
  // stages, and the lag only makes it older.
  wire [13:0] age_parked = seq_next - oldest_now;
  wire [13:0] age_write  = seq_next - write_floor;
  reg  [13:0] age_p;
  reg  [13:0] age_w;
  reg  [13:0] base_next;

  always @(posedge dma_clk) begin
    if (dma_rst) begin
      age_p     <= 14'd0;
      age_w     <= 14'd0;
      base_next <= 14'd0;
      seq_base  <= 14'd0;
    end else begin
      age_p     <= parked_any ? age_parked : 14'd0;
      age_w     <= (writes_out != 7'd0) ? age_write : 14'd0;
      base_next <= seq_next;
      seq_base  <= base_next - ((age_p > age_w) ? age_p : age_w);
    end
  end

  // -------------------------------------------------------------------------
  // Write history: address flops
  // -------------------------------------------------------------------------

  localparam D = HISTORY_DEPTH;

  reg  [D-1:0]  history_valid;
  reg  [D-1:0]  history_open;
  wire [45:0]   history_addr  [0:D-1];
  wire [13:0]   history_young [0:D-1];
  reg  [13:0]   last_park_seq;
  reg  [5:0]    reserved;

  // key: a W line, or the line range of a replayed read in its stolen cycle
  reg           steal;
  reg  [39:0]   steal_page;
  reg  [5:0]    steal_low;
  reg  [5:0]    steal_high;
  reg  [13:0]   steal_seq;

  wire [39:0]   key_page = steal ? steal_page : wl_pline[45:6];
  wire [5:0]    key_low  = steal ? steal_low  : wl_pline[5:0];
  wire [5:0]    key_high = steal ? steal_high : wl_pline[5:0];

  wire [D-1:0]  history_match;
  wire [D-1:0]  history_younger;
  wire [D-1:0]  history_expire;

  genvar hi;
  generate
    for (hi = 0; hi < D; hi = hi + 1) begin : g_hist_cmp
      wire [13:0] expire_diff = history_young[hi] - oldest_now;
      assign history_match[hi]   = history_valid[hi] & (history_addr[hi][45:6] == key_page) &
                                (history_addr[hi][5:0] >= key_low) & (history_addr[hi][5:0] <= key_high);
      // A replayed write line, and a replayed read in its stolen cycle, is
      // always the oldest parked burst, so younger than it means younger
      // than the oldest parked number.
      assign history_younger[hi] = ~expire_diff[13];
      assign history_expire[hi]  = history_valid[hi] & (~parked_any | expire_diff[13]);
    end
  endgenerate

  // record decision for a normal line
  wire [13:0]  parked_vs_line = oldest_now - wl_seq;
  wire         record = normal_line & line_reserved & parked_any & parked_vs_line[13];

  // At most one open entry holds a line, so the merge target is one-hot and
  // needs no priority encoder on the compare path. The free entry is chosen
  // from the valid flops alone. An open entry never expires while a line must
  // be recorded, because every park closes all entries.
  wire [D-1:0] merge_vec = history_match & history_open;
  wire         merge     = record & (merge_vec != {D{1'b0}});
  wire         allocate  = record & ~merge & (history_valid != {D{1'b1}});
  wire [D-1:0] free_first = ~history_valid & (history_valid + {{(D-1){1'b0}}, 1'b1});

  reg  [4:0]   merge_index;
  reg  [4:0]   alloc_index;
  integer      h;

  always @(*) begin
    merge_index = 5'd0;
    alloc_index = 5'd0;
    for (h = 0; h < D; h = h + 1) begin
      if (merge_vec[h])
        merge_index = merge_index | h[4:0];
      if (free_first[h])
        alloc_index = alloc_index | h[4:0];
    end
  end

  wire [13:0] park_vs_line = last_park_seq - wl_seq;
  wire        park_now     = park_take;
  wire        new_open     = ~park_now & park_vs_line[13];

  generate
    for (hi = 0; hi < D; hi = hi + 1) begin : g_hist
      wire is_alloc = allocate & free_first[hi];
      wire is_merge = record & merge_vec[hi];

      // address and youngest number load only on a recorded line
      wire addr_clk;
      wire young_clk;

      tdma_clock_gate u_addr_gate (
        .clk         (dma_clk),
        .enable      (is_alloc),
        .test_enable (test_mode),
        .gclk        (addr_clk)
      );

      tdma_clock_gate u_young_gate (
        .clk         (dma_clk),
        .enable      (is_alloc | is_merge),
        .test_enable (test_mode),
        .gclk        (young_clk)
      );

      reg [45:0] addr_q;
      reg [13:0] young_q;

      always @(posedge addr_clk)
        addr_q <= wl_pline;

      always @(posedge young_clk)
        young_q <= wl_seq;

      assign history_addr[hi]  = addr_q;
      assign history_young[hi] = young_q;

      always @(posedge dma_clk) begin
        if (dma_rst) begin
          history_valid[hi] <= 1'b0;
          history_open[hi]  <= 1'b0;
        end else if (is_alloc) begin
          history_valid[hi] <= 1'b1;
          history_open[hi]  <= new_open;
        end else begin
          if (history_expire[hi])
            history_valid[hi] <= 1'b0;
          if (park_now)
            history_open[hi] <= 1'b0;
        end
      end
    end
  endgenerate

  always @(posedge dma_clk) begin
    if (park_take)
      last_park_seq <= park_seq;
  end

  // reservations and free count
  wire [5:0] reserve_add = (wr_issue & wr_reserve) ? ({3'd0, wr_issue_len} + 6'd1) : 6'd0;
  wire       reserve_sub = normal_line & line_reserved;
  wire [5:0] reserved_next = reserved + reserve_add - {5'd0, reserve_sub};

  // Entries freed in this cycle are counted as used for one more cycle, which
  // keeps the lookup compare off the path to the free count.
  reg  [5:0]   used_now;
  wire [6:0]   free_next = {1'b0, D[5:0]} - {1'b0, used_now} - {6'd0, allocate} - {1'b0, reserved_next};

  always @(*) begin
    used_now = 6'd0;
    for (h = 0; h < D; h = h + 1)
      used_now = used_now + {5'd0, history_valid[h]};
  end

  always @(posedge dma_clk) begin
    if (dma_rst) begin
      reserved  <= 6'd0;
      hist_free <= 6'd0;
    end else begin
      reserved  <= reserved_next;
      hist_free <= free_next[6] ? 6'd0 : free_next[5:0];
    end
  end

  // -------------------------------------------------------------------------
  // Write history: mask entries
  // -------------------------------------------------------------------------

  // Mask writes and reads both happen one cycle after the lookup, so a read
  // always follows the merge of the line before it and needs no bypass.
  reg         rf_we;
  reg  [4:0]  rf_waddr;
  reg  [45:0] rf0_wdata;
  reg  [45:0] rf0_wmask;
  reg  [45:0] rf1_wdata;
  reg  [45:0] rf1_wmask;

  always @(posedge dma_clk) begin
    if (dma_rst)
      rf_we <= 1'b0;
    else
      rf_we <= merge | allocate;
  end

  wire mask_write_clk;
  tdma_clock_gate u_mask_write_gate (
    .clk         (dma_clk),
    .enable      (merge | allocate),
    .test_enable (test_mode),
    .gclk        (mask_write_clk)
  );

  always @(posedge mask_write_clk) begin
    rf_waddr <= merge ? merge_index : alloc_index;
    if (merge) begin
      rf0_wdata <= {46{1'b1}};
      rf0_wmask <= wl_strb[45:0];
      rf1_wdata <= {wl_seq, 14'd0, 18'h3ffff};
      rf1_wmask <= {14'h3fff, 14'd0, wl_strb[63:46]};
    end else begin
      rf0_wdata <= wl_strb[45:0];
      rf0_wmask <= {46{1'b1}};
      rf1_wdata <= {wl_seq, wl_seq, wl_strb[63:46]};
      rf1_wmask <= {46{1'b1}};
    end
  end

  // replayed write lines: one mask entry read per cycle
  wire         replay_line = wl_take & wl_replay;
  wire [D-1:0] drop_vec    = history_match & history_younger;

  reg  [D-1:0] drop_rest;
  reg          mask_token;
  reg          mask_read;
  reg  [4:0]   mask_addr;
  reg          mask_first;
  reg          mask_last;

  wire [D-1:0] pick_source = (drop_rest != {D{1'b0}}) ? drop_rest : drop_vec;
  reg  [4:0]   pick_index;

  always @(*) begin
    pick_index = 5'd0;
    for (h = D - 1; h >= 0; h = h - 1) begin
      if (pick_source[h])
        pick_index = h[4:0];
    end
  end

  wire [D-1:0] pick_left = pick_source & ~({{(D-1){1'b0}}, 1'b1} << pick_index);
  wire         continuing = (drop_rest != {D{1'b0}});
  wire         pick_now   = continuing | replay_line;

  always @(posedge dma_clk) begin
    if (dma_rst) begin
      drop_rest <= {D{1'b0}};
      mask_token  <= 1'b0;
      mask_read <= 1'b0;
    end else begin
      mask_token  <= pick_now;
      mask_read <= pick_now & (pick_source != {D{1'b0}});
      drop_rest <= pick_now ? pick_left : {D{1'b0}};
    end
  end

  always @(posedge dma_clk) begin
    if (pick_now) begin
      mask_addr  <= pick_index;
      mask_first <= ~continuing;
      mask_last  <= (pick_left == {D{1'b0}});
    end
  end

  wire [45:0] rf0_rdata;
  wire [45:0] rf1_rdata;

  tdma_rf_32x46 u_hist_rf0 (
    .wclk  (dma_clk),
    .we    (rf_we),
    .waddr (rf_waddr),
    .wdata (rf0_wdata),
    .wmask (rf0_wmask),
    .rclk  (dma_clk),
    .re    (mask_read),
    .raddr (mask_addr),
    .rdata (rf0_rdata)
  );

  tdma_rf_32x46 u_hist_rf1 (
    .wclk  (dma_clk),
    .we    (rf_we),
    .waddr (rf_waddr),
    .wdata (rf1_wdata),
    .wmask (rf1_wmask),
    .rclk  (dma_clk),
    .re    (mask_read),
    .raddr (mask_addr),
    .rdata (rf1_rdata)
  );

  reg         gather_token;
  reg         gather_read;
  reg         gather_first;
  reg         gather_last;
  reg  [63:0] gather_mask;

  always @(posedge dma_clk) begin
    if (dma_rst)
      gather_token <= 1'b0;
    else
      gather_token <= mask_token;
  end

  always @(posedge dma_clk) begin
    if (mask_token) begin
      gather_read  <= mask_read;
      gather_first <= mask_first;
      gather_last  <= mask_last;
    end
  end

  wire [63:0] entry_mask = gather_read ? {rf1_rdata[17:0], rf0_rdata} : 64'd0;
  wire [63:0] gather_value  = (gather_first ? 64'd0 : gather_mask) | entry_mask;

  always @(posedge dma_clk) begin
    if (dma_rst) begin
      wm_valid <= 1'b0;
    end else begin
      wm_valid <= gather_token & gather_last;
    end
  end

  always @(posedge dma_clk) begin
    if (gather_token) begin
      gather_mask <= gather_value;
      if (gather_last)
        wm_drop <= gather_value;
    end
  end

  // lookup point ready
  reg        steal_request;
  wire [D-1:0] rest_next = pick_now ? pick_left : {D{1'b0}};

  always @(posedge dma_clk) begin
    if (dma_rst) begin
      wl_ready <= 1'b0;
      steal    <= 1'b0;
    end else begin
      steal    <= steal_request & ~steal;
      wl_ready <= (rest_next == {D{1'b0}}) & ~(steal_request & ~steal);
    end
  end

  // -------------------------------------------------------------------------
  // Replayed read watch
  // -------------------------------------------------------------------------

  wire [3:0] watch_hit;
  genvar wi;
  generate
    for (wi = 0; wi < 4; wi = wi + 1) begin : g_watch
      wire [13:0] watch_diff = watch_seq[wi] - wl_seq;
      // a line in the cycle of the read's rp_ar_done pulse is after its AR
      wire ar_now = rp_ar_done & (watch_done_ptr == wi);
      assign watch_hit[wi] = wl_take & ~wl_replay & watch_armed[wi] & ~watch_failed[wi] & ~ar_now &
                             (wl_pline[45:6] == watch_page[wi]) &
                             (wl_pline[5:0] >= watch_low[wi]) & (wl_pline[5:0] <= watch_high[wi]) &
                             watch_diff[13];
    end
  endgenerate

  wire        steal_fail = steal & (drop_vec != {D{1'b0}});
  wire        watch_load;
  wire [3:0]  watch_sent;
  wire [3:0]  watch_free = watch_valid & ~watch_armed & ~watch_report;

  always @(posedge dma_clk) begin
    if (dma_rst) begin
      watch_valid    <= 4'd0;
      watch_armed    <= 4'd0;
      watch_failed   <= 4'd0;
      watch_report   <= 4'd0;
      watch_tail     <= 2'd0;
      watch_done_ptr <= 2'd0;
    end else begin
      watch_failed <= watch_failed | watch_hit;
      watch_report <= (watch_report | watch_hit) & ~watch_sent;
      watch_valid  <= watch_valid & ~watch_free;
      if (rp_ar_done) begin
        watch_armed[watch_done_ptr] <= 1'b0;
        watch_done_ptr <= watch_done_ptr + 2'd1;
      end
      if (watch_load & ~steal_fail) begin
        watch_valid[watch_tail]  <= 1'b1;
        watch_armed[watch_tail]  <= 1'b1;
        watch_failed[watch_tail] <= 1'b0;
        watch_report[watch_tail] <= 1'b0;
        watch_tail <= watch_tail + 2'd1;
      end
    end
  end

  generate
    for (wi = 0; wi < 4; wi = wi + 1) begin : g_watch_fields
      wire field_clk;
      tdma_clock_gate u_field_gate (
        .clk         (dma_clk),
        .enable      (watch_load & (watch_tail == wi)),
        .test_enable (test_mode),
        .gclk        (field_clk)
      );

      reg [71:0] field_q;
      always @(posedge field_clk)
        field_q <= {head_desc, steal_seq, steal_high, steal_low, steal_page};

      assign watch_page[wi] = field_q[39:0];
      assign watch_low[wi]  = field_q[45:40];
      assign watch_high[wi] = field_q[51:46];
      assign watch_seq[wi]  = field_q[65:52];
      assign watch_desc[wi] = field_q[71:66];
    end
  endgenerate

  // -------------------------------------------------------------------------
  // Replay sequencing
  // -------------------------------------------------------------------------

  reg         fail_pending;
  reg         fail_ordering;

  wire        fail_sent;
  wire        flight_ok  = (flight_count < 3'd4);
  wire        reads_out  = (watch_armed != 4'd0);
  wire        watch_room = ~watch_valid[watch_tail];
  wire        head_ok    = head_valid & (win_state[head_slot] == W_OK);
  wire        head_bad   = head_valid & (win_state[head_slot] == W_FAIL);

  wire        gate_write = head_ok & head_dir & ~reads_out & flight_ok & ~rp_valid;
  wire        gate_read  = head_ok & ~head_dir & watch_room & flight_ok & ~flight_live & ~steal & ~rp_valid;

  // A read issues in the cycle after its lookup, so that the match decides
  // only state flops. A matched read is failed like a faulted burst and
  // never issued.
  assign watch_load   = (head_state == H_CHECK) & steal;
  assign replay_issue = ((head_state == H_IDLE) & gate_write) | (head_state == H_ISSUE);
  assign head_consume = replay_issue | ((head_state == H_FAIL) & fail_sent);

  always @(posedge dma_clk) begin
    if (dma_rst) begin
      head_state    <= H_IDLE;
      steal_request <= 1'b0;
      fail_pending  <= 1'b0;
    end else begin
      if (fail_sent)
        fail_pending <= 1'b0;
      steal_request <= 1'b0;

      case (head_state)
        H_IDLE: begin
          if (gate_read) begin
            head_state    <= H_CHECK;
            steal_request <= 1'b1;
          end else if (head_bad) begin
            head_state    <= H_FAIL;
            fail_pending  <= 1'b1;
            fail_ordering <= 1'b0;
          end
        end
        H_CHECK: begin
          if (steal) begin
            head_state    <= steal_fail ? H_FAIL : H_ISSUE;
            fail_pending  <= steal_fail;
            fail_ordering <= 1'b1;
          end else begin
            steal_request <= 1'b1;
          end
        end
        H_ISSUE: begin
          head_state <= H_IDLE;
        end
        default: begin
          if (fail_sent)
            head_state <= H_IDLE;
        end
      endcase
    end
  end

  wire steal_clk;
  tdma_clock_gate u_steal_gate (
    .clk         (dma_clk),
    .enable      ((head_state == H_IDLE) & gate_read),
    .test_enable (test_mode),
    .gclk        (steal_clk)
  );

  // A read failed at its lookup was counted in its epoch at retranslation
  // and never reaches the link, so its count is returned here.
  always @(posedge dma_clk) begin
    if (dma_rst)
      rt_uncount <= 1'b0;
    else
      rt_uncount <= (head_state == H_FAIL) & fail_ordering & fail_sent;
  end

  always @(posedge dma_clk)
    rt_uncount_epoch <= win_epoch[head_slot];

  always @(posedge steal_clk) begin
    steal_page <= win_ppn[head_slot];
    steal_low  <= head_off;
    steal_high <= head_off + {3'd0, head_len};
    steal_seq  <= head_seq;
  end

  // replay output
  always @(posedge dma_clk) begin
    if (dma_rst)
      rp_valid <= 1'b0;
    else if (replay_issue)
      rp_valid <= 1'b1;
    else if (rp_ready)
      rp_valid <= 1'b0;
  end

  wire replay_clk;
  tdma_clock_gate u_replay_gate (
    .clk         (dma_clk),
    .enable      (replay_issue),
    .test_enable (test_mode),
    .gclk        (replay_clk)
  );

  always @(posedge replay_clk) begin
    rp_dir   <= head_dir;
    rp_desc  <= head_desc;
    rp_pline <= {win_ppn[head_slot], head_off};
    rp_len   <= head_len;
    rp_first <= win_first[head_slot];
    rp_last  <= win_last[head_slot];
    rp_sp    <= win_sp[head_slot];
    rp_seq   <= head_seq;
    rp_epoch <= win_epoch[head_slot];
  end

  // -------------------------------------------------------------------------
  // Descriptor failure reports
  // -------------------------------------------------------------------------

  reg  [1:0] report_index;
  reg        report_found;

  always @(*) begin
    report_found = 1'b0;
    report_index = 2'd0;
    for (f = 3; f >= 0; f = f - 1) begin
      if (watch_report[f]) begin
        report_found = 1'b1;
        report_index = f[1:0];
      end
    end
  end

  assign fail_sent  = fail_pending;
  assign watch_sent = (~fail_pending & report_found) ? (4'd1 << report_index) : 4'd0;

  always @(posedge dma_clk) begin
    if (dma_rst)
      df_valid <= 1'b0;
    else
      df_valid <= fail_pending | report_found;
  end

  always @(posedge dma_clk) begin
    if (fail_pending) begin
      df_desc <= head_desc;
      df_code <= fail_ordering ? CODE_ORDERING : CODE_FAULT;
      df_done <= 1'b1;
    end else if (report_found) begin
      df_desc <= watch_desc[report_index];
      df_code <= CODE_ORDERING;
      df_done <= 1'b0;
    end
  end

endmodule
