// ===========================================================================
// tdma_xlate_slot.v    one translation slot with its request queue
// ===========================================================================

module tdma_xlate_slot #(
  parameter REPLAY = 0
) (
  input  wire         dma_clk,
  input  wire         dma_rst,
  input  wire         test_mode,

  // burst in
  input  wire         in_valid,
  output reg          in_ready,
  input  wire [5:0]   in_desc,
  input  wire [19:0]  in_pasid,
  input  wire [41:0]  in_vline,
  input  wire [2:0]   in_len,
  input  wire [5:0]   in_first,
  input  wire [5:0]   in_last,
  input  wire [19:0]  in_sp,
  input  wire         in_write,

  // current burst
  output reg  [2:0]   state,
  output reg  [5:0]   current_desc,
  output reg  [19:0]  current_pasid,
  output reg  [41:0]  current_vline,
  output reg  [2:0]   current_len,
  output reg  [5:0]   current_first,
  output reg  [5:0]   current_last,
  output reg  [19:0]  current_sp,
  output reg  [39:0]  current_ppn,
  output reg  [3:0]   current_tag,

  // cache lookup
  output wire         look_req,
  input  wire         look_grant,
  input  wire         compare_valid,
  input  wire         compare_hit,
  input  wire [39:0]  compare_ppn,
  input  wire         compare_read,
  input  wire         compare_write,

  // prefetch buffer
  input  wire         pf_hit,
  input  wire         pf_wait,
  input  wire [39:0]  pf_ppn,
  input  wire         pf_read,
  input  wire         pf_write,
  output wire         pf_look,
  output wire         pf_use,

  // ATS request allocation
  output wire         alloc_req,
  input  wire         alloc_grant,
  input  wire [3:0]   alloc_tag,

  // ATS completion
  input  wire         cpl_valid,
  input  wire         cpl_drop,
  input  wire [39:0]  cpl_ppn,
  input  wire         cpl_read,
  input  wire         cpl_write,

  // leave and holds
  input  wire         leave,
  input  wire         hold,
  input  wire         hold_release,

  // last translation and its fill
  output reg          last_valid,
  output reg          last_fill,
  output reg  [19:0]  last_pasid,
  output reg  [35:0]  last_vpn,
  output reg  [39:0]  last_ppn,
  output reg          last_read,
  output reg          last_write,
  input  wire         fill_take,

  // invalidation
  input  wire         inv_flip,
  input  wire [35:0]  inv_vpn,
  output wire         wait_match
);

  localparam IDLE  = 3'd0;
  localparam LOOK  = 3'd1;
  localparam READ  = 3'd2;
  localparam ALLOC = 3'd3;
  localparam WAIT  = 3'd4;
  localparam DONE  = 3'd5;
  localparam FAULT = 3'd6;
  localparam HOLD  = 3'd7;

  // -------------------------------------------------------------------------
  // Two-entry request queue
  // -------------------------------------------------------------------------

  wire [102:0] queue_data [0:1];
  reg          queue_wptr;
  reg          queue_rptr;
  reg  [1:0]   queue_count;
  reg          current_write;
  reg          queue_write [0:1];

  wire [102:0] head = queue_data[queue_rptr];
  wire         head_write = queue_write[queue_rptr];
  wire         head_valid = (queue_count != 2'd0);
  wire         push = in_valid & in_ready;

  wire         current_free = (state == IDLE) | leave;
  wire         pop = head_valid & current_free;

  wire [1:0]   queue_count_next = queue_count + {1'b0, push} - {1'b0, pop};

  always @(posedge dma_clk) begin
    if (dma_rst) begin
      queue_wptr  <= 1'b0;
      queue_rptr  <= 1'b0;
      queue_count <= 2'd0;
      in_ready    <= 1'b0;
    end else begin
      if (push)
        queue_wptr <= ~queue_wptr;
      if (pop)
        queue_rptr <= ~queue_rptr;
      queue_count <= queue_count_next;
      in_ready    <= (queue_count_next != 2'd2);
    end
  end

  genvar q;
  generate
    for (q = 0; q < 2; q = q + 1) begin : g_queue
      wire entry_clk;
      tdma_clock_gate u_entry_gate (
        .clk         (dma_clk),
        .enable      (push & (queue_wptr == q)),
        .test_enable (test_mode),
        .gclk        (entry_clk)
      );

      reg [102:0] entry_q;
      always @(posedge entry_clk)
        entry_q <= {in_sp, in_last, in_first, in_len, in_vline, in_pasid, in_desc};

      assign queue_data[q] = entry_q;
    end
  endgenerate

  always @(posedge dma_clk) begin
    if (push)
      queue_write[queue_wptr] <= in_write;
  end

  // -------------------------------------------------------------------------
  // Last translation compare
  // -------------------------------------------------------------------------

  wire [19:0] head_pasid = head[25:6];
  wire [35:0] head_vpn   = head[67:32];

  wire head_last_hit = last_valid & (last_pasid == head_pasid) & (last_vpn == head_vpn);
  wire head_perm_ok  = head_write ? last_write : last_read;

  wire current_last_hit = last_valid & (last_pasid == current_pasid) & (last_vpn == current_vline[41:6]);
  wire current_last_ok  = current_write ? last_write : last_read;

  wire compare_perm_ok = current_write ? compare_write : compare_read;
  wire pf_perm_ok  = current_write ? pf_write : pf_read;
  wire cpl_perm_ok = current_write ? cpl_write : cpl_read;

  // -------------------------------------------------------------------------
  // Slot state
  // -------------------------------------------------------------------------

  // nothing is taken from a copy in the cycle that removes copies
  wire looking   = (state == LOOK) & ~inv_flip;
  wire look_last = looking & current_last_hit;
  wire look_pf   = looking & ~current_last_hit & pf_hit & (REPLAY == 0);
  wire look_wait = looking & ~current_last_hit & pf_wait & (REPLAY == 0);

  assign look_req  = looking & ~current_last_hit & ~look_pf & ~look_wait;
  assign pf_look   = looking & ~current_last_hit & (REPLAY == 0);
  assign pf_use    = look_pf;
  assign alloc_req = (state == ALLOC);

  assign wait_match = (state == WAIT) & (current_vline[41:6] == inv_vpn);

  // A cached entry without the needed permission faults a walker burst but
  // makes a replay ask ATS again, since the page response may have granted it.
  wire [2:0] denied_state = REPLAY ? ALLOC : FAULT;

  always @(posedge dma_clk) begin
    if (dma_rst) begin
      state <= IDLE;
    end else begin
      case (state)
        LOOK: begin
          if (look_last)
            state <= current_last_ok ? DONE : denied_state;
          else if (look_pf)
            state <= pf_perm_ok ? DONE : FAULT;
          else if (look_req & look_grant)
            state <= READ;
        end
        READ: begin
          if (inv_flip | ~compare_valid)
            state <= LOOK;
          else if (compare_hit)
            state <= compare_perm_ok ? DONE : denied_state;
          else
            state <= ALLOC;
        end
        ALLOC: begin
          if (alloc_grant)
            state <= WAIT;
        end
        WAIT: begin
          if (cpl_valid)
            state <= cpl_drop ? LOOK : (cpl_perm_ok ? DONE : FAULT);
        end
        DONE: begin
          if (inv_flip & ~leave)
            state <= LOOK;
          else if (hold & ~leave)
            state <= HOLD;
        end
        HOLD: begin
          if (hold_release)
            state <= LOOK;
        end
        default: ;
      endcase

      if (current_free) begin
        if (pop)
          state <= (head_last_hit & ~inv_flip) ? (head_perm_ok ? DONE : denied_state) : LOOK;
        else
          state <= IDLE;
      end
    end
  end

  // current burst fields
  wire burst_clk;
  wire ppn_clk;
  wire ppn_load = pop | look_last | look_pf | ((state == READ) & compare_hit) | ((state == WAIT) & cpl_valid);

  tdma_clock_gate u_burst_gate (
    .clk         (dma_clk),
    .enable      (pop),
    .test_enable (test_mode),
    .gclk        (burst_clk)
  );

  tdma_clock_gate u_ppn_gate (
    .clk         (dma_clk),
    .enable      (ppn_load),
    .test_enable (test_mode),
    .gclk        (ppn_clk)
  );

  always @(posedge burst_clk) begin
    {current_sp, current_last, current_first, current_len, current_vline, current_pasid, current_desc} <= head;
    current_write <= head_write;
  end

  always @(posedge ppn_clk) begin
    if (pop | look_last)
      current_ppn <= last_ppn;
    else if (look_pf)
      current_ppn <= pf_ppn;
    else if (state == READ)
      current_ppn <= compare_ppn;
    else
      current_ppn <= cpl_ppn;
  end

  always @(posedge dma_clk) begin
    if (alloc_req & alloc_grant)
      current_tag <= alloc_tag;
  end

  // -------------------------------------------------------------------------
  // Last translation
  // -------------------------------------------------------------------------

  wire learn_cmp = (state == READ) & compare_valid & compare_hit & ~inv_flip;
  wire learn_pf  = look_pf;
  wire learn_cpl = (state == WAIT) & cpl_valid & ~cpl_drop;
  wire last_inv  = inv_flip & (last_vpn == inv_vpn);

  always @(posedge dma_clk) begin
    if (dma_rst) begin
      last_valid <= 1'b0;
      last_fill  <= 1'b0;
    end else begin
      if (learn_cmp | learn_pf | learn_cpl) begin
        last_valid <= 1'b1;
        last_fill  <= ~learn_cmp;
      end else begin
        if (last_inv)
          last_valid <= 1'b0;
        if (last_inv | fill_take)
          last_fill <= 1'b0;
      end
    end
  end

  wire last_clk;
  tdma_clock_gate u_last_gate (
    .clk         (dma_clk),
    .enable      (learn_cmp | learn_pf | learn_cpl),
    .test_enable (test_mode),
    .gclk        (last_clk)
  );

  always @(posedge last_clk) begin
    last_pasid <= current_pasid;
    last_vpn   <= current_vline[41:6];
    if (learn_cmp) begin
      last_ppn   <= compare_ppn;
      last_read  <= compare_read;
      last_write <= compare_write;
    end else if (learn_pf) begin
      last_ppn   <= pf_ppn;
      last_read  <= pf_read;
      last_write <= pf_write;
    end else begin
      last_ppn   <= cpl_ppn;
      last_read  <= cpl_read;
      last_write <= cpl_write;
    end
  end

endmodule
