// ===========================================================================
// tdma_walk_prefetch.v    translation prefetch hints ahead of the walker
// ===========================================================================

module tdma_walk_prefetch (
  input  wire         clk,
  input  wire         rst,
  input  wire         test_mode,

  input  wire         start,
  input  wire         chain,
  input  wire         stop,
  input  wire [255:0] start_word,
  output wire         idle,

  input  wire         enter,

  output reg          pf_valid,
  input  wire         pf_ready,
  output reg  [19:0]  pf_pasid,
  output reg  [35:0]  pf_vpn
);

  localparam [4:0] LEAD_LIMIT = 5'd8;
  localparam [4:0] LEAD_FLOOR = 5'b10000;

  // -------------------------------------------------------------------------
  // Fields of the descriptor being walked
  // -------------------------------------------------------------------------

  wire [19:0] word_pasid        = start_word[31:12];
  wire [47:0] word_base         = {start_word[79:64], start_word[63:32]};
  wire [15:0] word_row_bytes_m1 = start_word[95:80];
  wire [11:0] word_count1_m1    = start_word[127:116];
  wire [11:0] word_count2_m1    = start_word[139:128];
  wire [11:0] word_count3_m1    = start_word[151:140];
  wire [31:0] word_stride1      = start_word[191:160];
  wire [31:0] word_stride2      = start_word[223:192];
  wire [31:0] word_stride3      = start_word[255:224];

  // The walk can run into the next descriptor while the context is still on
  // the previous one, so it keeps its own copy of the fields
  wire desc_clk;

  tdma_clock_gate u_desc_gate (
    .clk         (clk),
    .enable      (start),
    .test_enable (test_mode),
    .gclk        (desc_clk)
  );

  reg [19:0] pasid;
  reg [15:0] row_bytes_m1;
  reg [11:0] count1_m1;
  reg [11:0] count2_m1;
  reg [31:0] stride1;
  reg [31:0] stride2;
  reg [31:0] stride3;

  always @(posedge desc_clk) begin
    pasid        <= word_pasid;
    row_bytes_m1 <= word_row_bytes_m1;
    count1_m1    <= word_count1_m1;
    count2_m1    <= word_count2_m1;
    stride1      <= word_stride1;
    stride2      <= word_stride2;
    stride3      <= word_stride3;
  end

  // -------------------------------------------------------------------------
  // Page walk
  // -------------------------------------------------------------------------

  // Rows of the lookahead walk
  wire        rows_active;
  wire [47:0] rows_row;
  wire        rows_last;
  wire        rows_advance;

  tdma_walk_rows u_rows (
    .clk       (clk),
    .rst       (rst),
    .start     (start),
    .stop      (stop),
    .base      (word_base),
    .start_count1_m1 (word_count1_m1),
    .start_count2_m1 (word_count2_m1),
    .start_count3_m1 (word_count3_m1),
    .count1_m1 (count1_m1),
    .count2_m1 (count2_m1),
    .stride1   (stride1),
    .stride2   (stride2),
    .stride3   (stride3),
    .advance   (rows_advance),
    .active    (rows_active),
    .row       (rows_row),
    .last      (rows_last)
  );

  // Page iterator over the current row
  reg        page_loaded;
  reg [35:0] page;
  reg [4:0]  pages_left;
  reg        hint_known;
  reg [35:0] hint_page;
  reg [4:0]  lead;
  reg        skid_valid;
  reg [35:0] skid_vpn;
  reg [19:0] skid_pasid;

  wire [16:0] row_end    = {5'd0, rows_row[11:0]} + {1'b0, row_bytes_m1};
  wire        same_page  = hint_known & (page == hint_page);
  wire        lead_low   = lead[4];
  wire        lead_room  = ~lead[4] & (lead < LEAD_LIMIT);
  wire        skip       = page_loaded & ~same_page & lead_low;
  wire        issue      = page_loaded & ~same_page & ~lead_low & lead_room & ~skid_valid;
  wire        consume    = page_loaded & (same_page | skip | issue);
  wire        row_done   = (pages_left == 5'd0);
  wire        need_row   = ~page_loaded | (consume & row_done);

  assign rows_advance = need_row & rows_active & ~start & ~stop;
  assign idle         = ~rows_active & ~page_loaded;

  // Iterator state
  always @(posedge clk) begin
    if (rst | start | stop) begin
      page_loaded <= 1'b0;
    end else if (rows_advance) begin
      page_loaded <= 1'b1;
    end else if (consume & row_done) begin
      page_loaded <= 1'b0;
    end
  end

  always @(posedge clk) begin
    if (rows_advance) begin
      page       <= rows_row[47:12];
      pages_left <= row_end[16:12];
    end else if (consume & ~row_done) begin
      page       <= page + 36'd1;
      pages_left <= pages_left - 5'd1;
    end
  end

  // Last page hinted or skipped
  always @(posedge clk) begin
    if (rst | start | stop)
      hint_known <= 1'b0;
    else if (skip | issue)
      hint_known <= 1'b1;
  end

  always @(posedge clk) begin
    if (skip | issue)
      hint_page <= page;
  end

  // Pages hinted ahead of the emitted bursts. Saturating at the floor only
  // makes the lookahead shorter, never longer.
  wire       lead_up   = skip | issue;
  wire       lead_down = enter & (lead != LEAD_FLOOR);

  // A chained start continues into the next descriptor and keeps the lead
  always @(posedge clk) begin
    if (rst | stop | (start & ~chain))
      lead <= 5'd0;
    else if (lead_up & ~lead_down)
      lead <= lead + 5'd1;
    else if (~lead_up & lead_down)
      lead <= lead - 5'd1;
  end

  // Hint register and skid, so that pf_ready only drives enables
  wire hint_load_new  = issue & (~pf_valid | pf_ready);
  wire hint_load_skid = skid_valid & pf_ready;
  wire skid_load      = issue & pf_valid & ~pf_ready;

  always @(posedge clk) begin
    if (rst)
      pf_valid <= 1'b0;
    else if (hint_load_new | hint_load_skid)
      pf_valid <= 1'b1;
    else if (pf_ready)
      pf_valid <= 1'b0;
  end

  always @(posedge clk) begin
    if (rst)
      skid_valid <= 1'b0;
    else if (skid_load)
      skid_valid <= 1'b1;
    else if (hint_load_skid)
      skid_valid <= 1'b0;
  end

  always @(posedge clk) begin
    if (hint_load_skid) begin
      pf_vpn   <= skid_vpn;
      pf_pasid <= skid_pasid;
    end else if (hint_load_new) begin
      pf_vpn   <= page;
      pf_pasid <= pasid;
    end
  end

  always @(posedge clk) begin
    if (skid_load) begin
      skid_vpn   <= page;
      skid_pasid <= pasid;
    end
  end

endmodule
