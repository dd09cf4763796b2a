// ===========================================================================
// tdma_walk_context.v    one walker context, rows cut into bursts
// ===========================================================================

module tdma_walk_context #(
  parameter PENDING_DEPTH = 2
) (
  input  wire         clk,
  input  wire         rst,
  input  wire         test_mode,

  // descriptors taken from the queue
  input  wire         accept,
  input  wire [5:0]   accept_id,
  input  wire [255:0] accept_word,
  output wire         room,

  // burst emission for completion accounting
  output wire         emit,
  output wire         emit_last,
  output wire [5:0]   emit_id,

  // burst output, forked to two takers
  output reg          out_a_valid,
  input  wire         out_a_ready,
  output reg          out_b_valid,
  input  wire         out_b_ready,
  output wire [5:0]   out_desc,
  output wire [19:0]  out_pasid,
  output wire [41:0]  out_vline,
  output wire [2:0]   out_len,
  output wire [5:0]   out_first,
  output wire [5:0]   out_last,
  output wire [19:0]  out_sp,

  // prefetch hints
  output wire         pf_valid,
  input  wire         pf_ready,
  output wire [19:0]  pf_pasid,
  output wire [35:0]  pf_vpn
);

  // -------------------------------------------------------------------------
  // Pending descriptors
  // -------------------------------------------------------------------------

  // Descriptors wait here in submission order, so the queue head can pass
  // to the other direction and the prefetch walk can run into them. Bits
  // 159:152 and 11:0 of the word are not kept.
  localparam PENDING_BITS = 242;

  reg                     busy;
  reg  [3:0]              pending_count;
  wire [PENDING_BITS-1:0] pending [0:PENDING_DEPTH];
  wire [PENDING_BITS-1:0] walk_pick [0:PENDING_DEPTH];

  wire [PENDING_BITS-1:0] accept_entry = {accept_id, accept_word[255:160], accept_word[151:12]};

  reg  [3:0]              walk_ahead;

  wire       load          = ~busy & (pending_count != 4'd0);
  wire [3:0] pending_after = pending_count - {3'd0, load};

  assign room = (pending_count != PENDING_DEPTH);

  always @(posedge clk) begin
    if (rst)
      pending_count <= 4'd0;
    else if (accept & ~load)
      pending_count <= pending_count + 4'd1;
    else if (~accept & load)
      pending_count <= pending_count - 4'd1;
  end

  // Shift register, head in entry 0
  assign pending[PENDING_DEPTH] = accept_entry;
  assign walk_pick[0]           = {PENDING_BITS{1'b0}};

  genvar k;
  generate
    for (k = 0; k < PENDING_DEPTH; k = k + 1) begin : g_pending
      wire                    entry_new = accept & (pending_after == k);
      wire                    entry_clk;
      reg  [PENDING_BITS-1:0] entry;

      tdma_clock_gate u_gate (
        .clk         (clk),
        .enable      (entry_new | (load & (pending_count > k + 1))),
        .test_enable (test_mode),
        .gclk        (entry_clk)
      );

      always @(posedge entry_clk) begin
        if (entry_new)
          entry <= accept_entry;
        else
          entry <= pending[k + 1];
      end

      assign pending[k]       = entry;
      assign walk_pick[k + 1] = walk_pick[k] | ({PENDING_BITS{walk_ahead == k}} & entry);
    end
  endgenerate

  wire [PENDING_BITS-1:0] walk_entry = walk_pick[PENDING_DEPTH];

  wire [5:0]   load_id   = pending[0][241:236];
  wire [255:0] load_word = {pending[0][235:140], 8'd0, pending[0][139:0], 12'd0};
  wire [255:0] walk_word = {walk_entry[235:140], 8'd0, walk_entry[139:0], 12'd0};

  // -------------------------------------------------------------------------
  // Descriptor fields
  // -------------------------------------------------------------------------

  // The queue holds the row length and the counts minus one
  wire [19:0] word_pasid        = load_word[31:12];
  wire [47:0] word_base         = {load_word[79:64], load_word[63:32]};
  wire [15:0] word_row_bytes_m1 = load_word[95:80];
  wire [19:0] word_sp           = load_word[115:96];
  wire [11:0] word_count1_m1    = load_word[127:116];
  wire [11:0] word_count2_m1    = load_word[139:128];
  wire [11:0] word_count3_m1    = load_word[151:140];
  wire [31:0] word_stride1      = load_word[191:160];
  wire [31:0] word_stride2      = load_word[223:192];
  wire [31:0] word_stride3      = load_word[255:224];

  // Descriptor registers, clocked only at load
  wire desc_clk;

  tdma_clock_gate u_desc_gate (
    .clk         (clk),
    .enable      (load),
    .test_enable (test_mode),
    .gclk        (desc_clk)
  );

  reg [5:0]  desc_id;
  reg [19:0] desc_pasid;
  reg [15:0] row_bytes_m1;
  reg [11:0] count1_m1;
  reg [11:0] count2_m1;
  reg [31:0] stride1;
  reg [31:0] stride2;
  reg [31:0] stride3;

  always @(posedge desc_clk) begin
    desc_id      <= load_id;
    desc_pasid   <= word_pasid;
    row_bytes_m1 <= word_row_bytes_m1;
    count1_m1    <= word_count1_m1;
    count2_m1    <= word_count2_m1;
    stride1      <= word_stride1;
    stride2      <= word_stride2;
    stride3      <= word_stride3;
  end

  // -------------------------------------------------------------------------
  // Row generator and row queue
  // -------------------------------------------------------------------------

  wire        rows_active;
  wire [47:0] rows_row;
  wire        rows_last;
  wire        rows_push;

  tdma_walk_rows u_rows (
    .clk       (clk),
    .rst       (rst),
    .start     (load),
    .stop      (1'b0),
    .base      (word_base),
    .start_count1_m1 (word_count1_m1),
    .start_count2_m1 (word_count2_m1),
    .start_count3_m1 (word_count3_m1),
    .count1_m1 (count1_m1),
    .count2_m1 (count2_m1),
    .stride1   (stride1),
    .stride2   (stride2),
    .stride3   (stride3),
    .advance   (rows_push),
    .active    (rows_active),
    .row       (rows_row),
    .last      (rows_last)
  );

  reg [47:0] queue_row [0:1];
  reg        queue_last [0:1];
  reg        queue_wptr;
  reg        queue_rptr;
  reg [1:0]  queue_count;

  wire        queue_pop;
  wire        queue_ready = (queue_count != 2'd0);
  wire [47:0] head_row    = queue_row[queue_rptr];
  wire        head_last   = queue_last[queue_rptr];

  assign rows_push = rows_active & (queue_count != 2'd2);

  always @(posedge clk) begin
    if (rst | load) begin
      queue_wptr  <= 1'b0;
      queue_rptr  <= 1'b0;
      queue_count <= 2'd0;
    end else begin
      if (rows_push)
        queue_wptr <= ~queue_wptr;
      if (queue_pop)
        queue_rptr <= ~queue_rptr;
      if (rows_push & ~queue_pop)
        queue_count <= queue_count + 2'd1;
      else if (~rows_push & queue_pop)
        queue_count <= queue_count - 2'd1;
    end
  end

  always @(posedge clk) begin
    if (rows_push) begin
      queue_row[queue_wptr]  <= rows_row;
      queue_last[queue_wptr] <= rows_last;
    end
  end

  // -------------------------------------------------------------------------
  // Burst cutter
  // -------------------------------------------------------------------------

  reg        cut_loaded;
  reg [41:0] cut_line;
  reg [10:0] cut_left;
  reg [5:0]  cut_first;
  reg [5:0]  cut_last_offset;
  reg        cut_last_row;
  reg [19:0] cut_sp;

  reg        skid_valid;

  // Geometry of the row at the queue head
  wire [16:0] head_end = {11'd0, head_row[5:0]} + {1'b0, row_bytes_m1};

  // Burst end: row end, 8 lines or page end, whichever comes first
  wire [5:0] page_left = ~cut_line[5:0];
  wire       row_end   = (cut_left[10:3] == 8'd0) & ({3'd0, cut_left[2:0]} <= page_left);
  wire [2:0] cut_len   = row_end ? cut_left[2:0] :
                         (page_left[5:3] == 3'd0) ? page_left[2:0] : 3'd7;
  wire [3:0] cut_lines = {1'b0, cut_len} + 4'd1;

  // A burst never crosses a page, so the page number only steps when a burst
  // ends on the page boundary; the increment is made off the burst path.
  wire [6:0]  line_offset = {1'b0, cut_line[5:0]} + {3'd0, cut_lines};
  wire [35:0] page_next   = cut_line[41:6] + 36'd1;
  wire [35:0] line_page   = line_offset[6] ? page_next : cut_line[41:6];

  wire produce     = busy & cut_loaded & ~skid_valid;
  wire finish      = produce & row_end & cut_last_row;
  wire next_row    = produce & row_end & ~cut_last_row;

  assign queue_pop = busy & queue_ready & (~cut_loaded | next_row);

  always @(posedge clk) begin
    if (rst)
      busy <= 1'b0;
    else if (load)
      busy <= 1'b1;
    else if (finish)
      busy <= 1'b0;
  end

  always @(posedge clk) begin
    if (rst | load)
      cut_loaded <= 1'b0;
    else if (queue_pop)
      cut_loaded <= 1'b1;
    else if (produce & row_end)
      cut_loaded <= 1'b0;
  end

  always @(posedge clk) begin
    if (queue_pop) begin
      cut_line        <= head_row[47:6];
      cut_left        <= head_end[16:6];
      cut_first       <= head_row[5:0];
      cut_last_offset <= head_end[5:0];
      cut_last_row    <= head_last;
    end else if (produce) begin
      cut_line  <= {line_page, line_offset[5:0]};
      cut_left  <= cut_left - {7'd0, cut_lines};
      cut_first <= 6'd0;
    end
  end

  // Scratchpad lines are dense across rows
  always @(posedge clk) begin
    if (load)
      cut_sp <= word_sp;
    else if (produce)
      cut_sp <= cut_sp + {16'd0, cut_lines};
  end

  assign emit      = produce;
  assign emit_last = finish;
  assign emit_id   = desc_id;

  // -------------------------------------------------------------------------
  // Output register and skid
  // -------------------------------------------------------------------------

  localparam BURST_BITS = 103;

  wire [BURST_BITS-1:0] new_burst = {
    desc_id,
    desc_pasid,
    cut_line,
    cut_len,
    cut_first,
    row_end ? cut_last_offset : 6'd63,
    cut_sp
  };

  reg [BURST_BITS-1:0] out_burst;
  reg [BURST_BITS-1:0] skid_burst;

  wire out_full      = out_a_valid | out_b_valid;
  wire take          = out_full & (~out_a_valid | out_a_ready) & (~out_b_valid | out_b_ready);
  wire out_load_new  = produce & (~out_full | take);
  wire out_load_skid = skid_valid & take;
  wire skid_load     = produce & out_full & ~take;

  always @(posedge clk) begin
    if (rst) begin
      out_a_valid <= 1'b0;
      out_b_valid <= 1'b0;
    end else if (out_load_new | out_load_skid) begin
      out_a_valid <= 1'b1;
      out_b_valid <= 1'b1;
    end else begin
      if (out_a_ready)
        out_a_valid <= 1'b0;
      if (out_b_ready)
        out_b_valid <= 1'b0;
    end
  end

  always @(posedge clk) begin
    if (rst)
      skid_valid <= 1'b0;
    else if (skid_load)
      skid_valid <= 1'b1;
    else if (out_load_skid)
      skid_valid <= 1'b0;
  end

  always @(posedge clk) begin
    if (out_load_skid)
      out_burst <= skid_burst;
    else if (out_load_new)
      out_burst <= new_burst;
  end

  always @(posedge clk) begin
    if (skid_load)
      skid_burst <= new_burst;
  end

  assign out_desc  = out_burst[102:97];
  assign out_pasid = out_burst[96:77];
  assign out_vline = out_burst[76:35];
  assign out_len   = out_burst[34:32];
  assign out_first = out_burst[31:26];
  assign out_last  = out_burst[25:20];
  assign out_sp    = out_burst[19:0];

  // -------------------------------------------------------------------------
  // Prefetch
  // -------------------------------------------------------------------------

  // Page entries of the emitted bursts, one cycle late, pace the hints
  reg        page_known;
  reg [35:0] page_last;
  reg        page_enter;

  always @(posedge clk) begin
    if (rst | load)
      page_known <= 1'b0;
    else if (produce)
      page_known <= 1'b1;
  end

  always @(posedge clk) begin
    if (produce)
      page_last <= cut_line[41:6];
  end

  always @(posedge clk) begin
    if (rst)
      page_enter <= 1'b0;
    else
      page_enter <= produce & (~page_known | (cut_line[41:6] != page_last));
  end

  // The walk starts afresh on a load it has not reached, and otherwise moves
  // on to the next pending descriptor once it has walked its own. Only a
  // walk still on the current descriptor stops with it.
  wire       walk_idle;

  wire walk_load  = load & (walk_ahead == 4'd0);
  wire walk_chain = walk_idle & ~walk_load & (busy | (walk_ahead != 4'd0)) &
                    (walk_ahead < pending_count);
  wire walk_stop  = finish & (walk_ahead == 4'd0) & ~walk_chain;

  always @(posedge clk) begin
    if (rst)
      walk_ahead <= 4'd0;
    else if (walk_chain & ~(load & ~walk_load))
      walk_ahead <= walk_ahead + 4'd1;
    else if (~walk_chain & load & ~walk_load)
      walk_ahead <= walk_ahead - 4'd1;
  end

  tdma_walk_prefetch u_prefetch (
    .clk          (clk),
    .rst          (rst),
    .test_mode    (test_mode),
    .start        (walk_load | walk_chain),
    .chain        (walk_chain),
    .stop         (walk_stop),
    .start_word   (walk_word),
    .idle         (walk_idle),
    .enter        (page_enter),
    .pf_valid     (pf_valid),
    .pf_ready     (pf_ready),
    .pf_pasid     (pf_pasid),
    .pf_vpn       (pf_vpn)
  );

endmodule
