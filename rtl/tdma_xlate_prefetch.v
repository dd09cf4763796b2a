// ===========================================================================
// tdma_xlate_prefetch.v    in-order prefetched translations of one context
// ===========================================================================

module tdma_xlate_prefetch (
  input  wire         dma_clk,
  input  wire         dma_rst,
  input  wire         test_mode,

  // hints
  input  wire         hint_valid,
  output reg          hint_ready,
  input  wire [19:0]  hint_pasid,
  input  wire [35:0]  hint_vpn,

  // probe of the cache
  output wire         look_req,
  input  wire         look_grant,
  output reg  [19:0]  probe_pasid,
  output reg  [35:0]  probe_vpn,
  input  wire         compare_valid,
  input  wire         compare_hit,
  input  wire [39:0]  compare_ppn,
  input  wire         compare_read,
  input  wire         compare_write,

  // ATS request allocation
  output wire         alloc_req,
  input  wire         alloc_grant,
  output wire [2:0]   alloc_index,

  // ATS completion for one entry
  input  wire         cpl_valid,
  input  wire [2:0]   cpl_index,
  input  wire         cpl_drop,
  input  wire [39:0]  cpl_ppn,
  input  wire         cpl_read,
  input  wire         cpl_write,

  // burst match
  input  wire [19:0]  key_pasid,
  input  wire [35:0]  key_vpn,
  output wire         hit,
  output wire         hit_wait,
  output wire [39:0]  hit_ppn,
  output wire         hit_read,
  output wire         hit_write,
  input  wire         look,
  input  wire         consume,
  input  wire         own_wait,

  // kept translation of the context
  input  wire         kept_valid,
  input  wire [19:0]  kept_pasid,
  input  wire [35:0]  kept_vpn,

  // invalidation
  input  wire         inv_flip,
  input  wire [35:0]  inv_vpn,
  output wire [7:0]   pend_match
);

  localparam EMPTY = 3'd0;
  localparam PROBE = 3'd1;
  localparam PEND  = 3'd2;
  localparam READY = 3'd3;
  localparam SKIP  = 3'd4;
  localparam DROP  = 3'd5;

  localparam P_IDLE  = 2'd0;
  localparam P_LOOK  = 2'd1;
  localparam P_READ  = 2'd2;
  localparam P_ALLOC = 2'd3;

  reg  [2:0]   entry_state [0:7];
  wire [19:0]  entry_pasid [0:7];
  wire [35:0]  entry_vpn   [0:7];
  wire [39:0]  entry_ppn   [0:7];
  reg  [7:0]   entry_read;
  reg  [7:0]   entry_write;

  reg  [2:0]   head;
  reg  [2:0]   tail;
  reg  [3:0]   count;
  reg  [1:0]   probe_state;
  reg  [2:0]   probe_index;

  wire [2:0]   next = head + 3'd1;

  // -------------------------------------------------------------------------
  // Match against the oldest two entries
  // -------------------------------------------------------------------------

  wire head_live = (count != 4'd0);
  wire next_live = (count > 4'd1);

  wire head_eq = head_live & (entry_pasid[head] == key_pasid) & (entry_vpn[head] == key_vpn);
  // A head still waiting for ATS is never passed, so that its tag cannot
  // complete into a reused entry.
  wire head_settled = (entry_state[head] == READY) | (entry_state[head] == SKIP);
  wire next_eq = next_live & head_settled &
                 (entry_pasid[next] == key_pasid) & (entry_vpn[next] == key_vpn);

  wire [2:0] match_state = head_eq ? entry_state[head] : entry_state[next];
  wire [2:0] match_index = head_eq ? head : next;
  wire       match_any   = head_eq | next_eq;

  assign hit       = match_any & (match_state == READY);
  assign hit_wait  = match_any & ((match_state == PEND) | (match_state == PROBE));
  assign hit_ppn   = entry_ppn[match_index];
  assign hit_read  = entry_read[match_index];
  assign hit_write = entry_write[match_index];

  // entries up to the used one are consumed
  wire [1:0] use_pop = ~consume ? 2'd0 : (head_eq ? 2'd1 : 2'd2);

  // -------------------------------------------------------------------------
  // Passed pages
  // -------------------------------------------------------------------------

  // A lookup that misses the oldest two entries finds the oldest usable entry
  // of its page among all eight, and the context has passed every entry
  // before it. The search ends in registers and the passed entries drop one
  // cycle later, which keeps it off the lookup path, so a later lookup of the
  // page finds its entry at the head.
  wire [7:0] entry_settled;
  wire [7:0] entry_found;

  genvar e;
  generate
    for (e = 0; e < 8; e = e + 1) begin : g_search
      wire usable = (entry_state[e] == PROBE) | (entry_state[e] == PEND) | (entry_state[e] == READY);

      assign entry_settled[e] = (entry_state[e] == READY) | (entry_state[e] == SKIP);
      assign entry_found[e]   = usable & (entry_pasid[e] == key_pasid) & (entry_vpn[e] == key_vpn);
    end
  endgenerate

  // entries in hint order, head first
  wire [15:0] found_twice   = {entry_found, entry_found};
  wire [15:0] settled_twice = {entry_settled, entry_settled};
  wire [7:0]  place_found   = found_twice[{1'b0, head} +: 8];
  wire [7:0]  place_settled = settled_twice[{1'b0, head} +: 8];
  reg  [2:0]  found_place;
  integer     m;

  always @(*) begin
    found_place = 3'd0;
    for (m = 7; m >= 0; m = m - 1) begin
      if (place_found[m])
        found_place = m[2:0];
    end
  end

  reg        pass_valid;
  reg  [2:0] pass_index;

  always @(posedge dma_clk) begin
    if (dma_rst)
      pass_valid <= 1'b0;
    else
      pass_valid <= look & ~hit & ~hit_wait & (place_found != 8'd0);
    pass_index <= head + found_place;
  end

  // Between the search and its use only entries before the found one can
  // pop, so the found entry is still in place.
  wire [2:0] pass_place = pass_index - head;
  wire [7:0] place_reach;

  genvar p;
  generate
    for (p = 0; p < 8; p = p + 1) begin : g_place
      if (p == 0) begin : g_head
        assign place_reach[p] = 1'b1;
      end else begin : g_behind
        assign place_reach[p] = place_reach[p - 1] & place_settled[p - 1];
      end
    end
  endgenerate

  // Settled entries before the found one pop together. Where one is still
  // waiting for ATS, the lookup has taken the cache, and every waiting entry
  // before the found one drops at its completion.
  wire       pass_clear = place_reach[pass_place];
  wire [3:0] pass_pop   = (pass_valid & pass_clear) ? {1'b0, pass_place} : 4'd0;
  wire       pass_far   = pass_valid & ~pass_clear;

  // A settled head of the page that the context is on has been passed by
  // bursts that took the kept translation, so it drops out like a skipped one.
  wire head_kept = kept_valid & (entry_state[head] == READY) &
                   (entry_pasid[head] == kept_pasid) & (entry_vpn[head] == kept_vpn);

  // A settled head that no burst has used is dropped once the context has
  // waited 1,024 cycles on ATS requests of its own while the buffer stayed
  // full and a hint waited. Only those waits count, so a context stalled for
  // any other reason keeps its translations, while a context that keeps
  // missing past a page the walker never reaches frees the buffer.
  reg  [9:0] stale_count;
  wire       stale_wait = (count == 4'd8) & hint_valid & head_settled;
  wire       stale_pop  = stale_wait & (stale_count == 10'h3ff);

  // skipped heads drop out alone
  wire       skip_pop = ~consume & head_live & ((entry_state[head] == SKIP) | stale_pop | head_kept);
  wire [3:0] drop_pop = (pass_pop != 4'd0) ? pass_pop : {3'd0, skip_pop};
  wire [3:0] pop      = consume ? {2'd0, use_pop} : drop_pop;

  always @(posedge dma_clk) begin
    if (dma_rst | ~stale_wait | (pop != 4'd0))
      stale_count <= 10'd0;
    else if (own_wait)
      stale_count <= stale_count + 10'd1;
  end

  // -------------------------------------------------------------------------
  // Hint intake and probe
  // -------------------------------------------------------------------------

  wire hint_take = hint_valid & hint_ready;
  wire [3:0] count_next = count + {3'd0, hint_take} - pop;

  assign look_req    = (probe_state == P_LOOK);
  assign alloc_index = probe_index;
  assign alloc_req = (probe_state == P_ALLOC);

  always @(posedge dma_clk) begin
    if (dma_rst) begin
      head        <= 3'd0;
      tail        <= 3'd0;
      count       <= 4'd0;
      hint_ready  <= 1'b0;
      probe_state <= P_IDLE;
    end else begin
      head  <= head + pop[2:0];
      count <= count_next;
      if (hint_take)
        tail <= tail + 3'd1;

      // the next hint waits for a free entry and an idle probe
      hint_ready <= (count_next < 4'd8) & (probe_state == P_IDLE) & ~hint_take;

      case (probe_state)
        P_IDLE: begin
          if (hint_take)
            probe_state <= P_LOOK;
        end
        P_LOOK: begin
          if (look_grant)
            probe_state <= P_READ;
        end
        P_READ: begin
          if (inv_flip | ~compare_valid)
            probe_state <= P_LOOK;
          else if (compare_hit)
            probe_state <= P_IDLE;
          else
            probe_state <= P_ALLOC;
        end
        default: begin
          if (alloc_grant)
            probe_state <= P_IDLE;
        end
      endcase
    end
  end

  wire probe_clk;
  tdma_clock_gate u_probe_gate (
    .clk         (dma_clk),
    .enable      (hint_take),
    .test_enable (test_mode),
    .gclk        (probe_clk)
  );

  always @(posedge probe_clk) begin
    probe_pasid <= hint_pasid;
    probe_vpn   <= hint_vpn;
    probe_index <= tail;
  end

  // -------------------------------------------------------------------------
  // Entries
  // -------------------------------------------------------------------------

  wire probe_hit = (probe_state == P_READ) & compare_valid & compare_hit & ~inv_flip;

  genvar i;
  generate
    for (i = 0; i < 8; i = i + 1) begin : g_entry
      localparam [2:0] ENTRY = i;

      wire is_new   = hint_take & (tail == i);
      wire is_probe = probe_hit & (probe_index == i);
      wire is_cpl   = cpl_valid & (cpl_index == i) &
                      ((entry_state[i] == PEND) | (entry_state[i] == DROP));
      wire is_alloc = alloc_req & alloc_grant & (probe_index == i);
      wire [2:0] place = ENTRY - head;
      wire is_pop   = ({1'b0, place} < pop);
      wire is_pass  = pass_far & (place < pass_place) & (entry_state[i] == PEND);
      wire is_inv   = inv_flip & (entry_vpn[i] == inv_vpn) &
                      ((entry_state[i] == READY) | (entry_state[i] == PEND));

      // waiting entries of the invalidated page, for the tag sweep
      assign pend_match[i] = (entry_state[i] == PEND) & (entry_vpn[i] == inv_vpn);

      // wide fields load only on a hint or a translation
      wire page_clk;
      wire ppn_clk;

      tdma_clock_gate u_page_gate (
        .clk         (dma_clk),
        .enable      (is_new),
        .test_enable (test_mode),
        .gclk        (page_clk)
      );

      tdma_clock_gate u_ppn_gate (
        .clk         (dma_clk),
        .enable      (is_probe | is_cpl),
        .test_enable (test_mode),
        .gclk        (ppn_clk)
      );

      reg [19:0] pasid_q;
      reg [35:0] vpn_q;
      reg [39:0] ppn_q;

      always @(posedge page_clk) begin
        pasid_q <= hint_pasid;
        vpn_q   <= hint_vpn;
      end

      always @(posedge ppn_clk)
        ppn_q <= is_probe ? compare_ppn : cpl_ppn;

      assign entry_pasid[i] = pasid_q;
      assign entry_vpn[i]   = vpn_q;
      assign entry_ppn[i]   = ppn_q;

      always @(posedge dma_clk) begin
        if (dma_rst) begin
          entry_state[i] <= EMPTY;
        end else if (is_new) begin
          entry_state[i] <= PROBE;
        end else if (is_pop) begin
          entry_state[i] <= EMPTY;
        end else if (is_inv) begin
          // A waiting entry keeps its index until its completion returns,
          // because completions find their entry by index alone.
          entry_state[i] <= ((entry_state[i] == PEND) & ~is_cpl) ? DROP : SKIP;
        end else if (is_probe) begin
          entry_state[i] <= READY;
        end else if (is_alloc) begin
          entry_state[i] <= PEND;
        end else if (is_cpl) begin
          entry_state[i] <= (cpl_drop | (entry_state[i] == DROP)) ? SKIP : READY;
        end else if (is_pass) begin
          entry_state[i] <= DROP;
        end
      end

      always @(posedge dma_clk) begin
        if (is_probe) begin
          entry_read[i]  <= compare_read;
          entry_write[i] <= compare_write;
        end
        if (is_cpl) begin
          entry_read[i]  <= cpl_read;
          entry_write[i] <= cpl_write;
        end
      end
    end
  endgenerate

endmodule
