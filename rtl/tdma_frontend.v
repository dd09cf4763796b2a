// ===========================================================================
// tdma_frontend.v    AHB-Lite registers, clock crossing, descriptor queue
// ===========================================================================

module tdma_frontend (
  input  wire         fabric_clk,
  input  wire         dma_clk,
  input  wire         fab_rst,
  input  wire         fab_dma_rst,
  input  wire         dma_rst,
  input  wire         test_mode,

  // AHB-Lite subordinate
  input  wire         ahb_hsel,
  input  wire [11:0]  ahb_haddr,
  input  wire [1:0]   ahb_htrans,
  input  wire         ahb_hwrite,
  input  wire [2:0]   ahb_hsize,
  input  wire [31:0]  ahb_hwdata,
  input  wire         ahb_hready,
  output reg          ahb_hreadyout,
  output reg  [31:0]  ahb_hrdata,
  output reg          ahb_hresp,
  output reg          irq,

  // descriptors to the walker
  output wire         desc_valid,
  input  wire         desc_ready,
  output wire [5:0]   desc_id,
  output wire [255:0] desc_word,

  // finished descriptors from the walker
  input  wire         done_valid,
  output wire         done_ready,
  input  wire [5:0]   done_id,
  input  wire [3:0]   done_code
);

  // Descriptor bits without a field read 0
  localparam [255:0] DESC_MASK = {{3{32'hFFFF_FFFF}}, 32'h00FF_FFFF,
                                  {3{32'hFFFF_FFFF}}, 32'hFFFF_F001};

  localparam [3:0] REG_DOORBELL   = 4'd8;
  localparam [3:0] REG_STATUS     = 4'd9;
  localparam [3:0] REG_COMPLETION = 4'd10;
  localparam [3:0] REG_IRQ_ENABLE = 4'd11;

  // Both halves of each crossing stay in reset while either domain is. The
  // fabric half takes the DMA reset as every fabric register does, on one
  // fabric_clk edge within 6 ns of its assertion. The DMA half clears its
  // completion toggle only after 8 cycles of reset, so the cleared toggle
  // reaches the fabric half after that and never looks like a completion.
  wire fab_cross_rst = fab_rst | fab_dma_rst;

  // =========================================================================
  // Fabric domain
  // =========================================================================

  wire [255:0] desc_all;
  reg  [1:0]  irq_enable;
  reg         aborted;
  reg  [5:0]  next_id;
  reg  [6:0]  outstanding;

  wire [639:0] cpl_all;
  reg  [5:0]  cpl_wptr;
  reg  [5:0]  cpl_rptr;
  reg  [6:0]  cpl_count;

  reg         data_write;
  reg  [3:0]  data_index;
  reg         data_doorbell;
  reg         error_first;

  reg         submit_req;
  wire        submit_ack_sync;
  reg         cpl_ack;
  wire        cpl_req_sync;
  wire [9:0]  cpl_hold_data;

  wire [6:0]  queue_free = 7'd64 - outstanding - cpl_count;
  wire        hold_busy  = submit_req ^ submit_ack_sync;

  // -------------------------------------------------------------------------
  // Address phase decode
  // -------------------------------------------------------------------------

  wire       ahb_take    = ahb_hsel & ahb_hready & ahb_htrans[1];
  wire [3:0] index       = ahb_haddr[5:2];
  wire       mapped      = (ahb_haddr[11:6] == 6'd0) & (ahb_haddr[1:0] == 2'd0) &
                           (index <= REG_IRQ_ENABLE) & (ahb_hsize == 3'd2);
  wire       to_desc     = ~index[3];
  wire       to_doorbell = (index == REG_DOORBELL);
  wire       blocked     = ahb_hwrite & (to_desc | to_doorbell) & fab_dma_rst;
  wire       no_credit   = ahb_hwrite & to_doorbell & (queue_free == 7'd0);
  wire       take_error  = ahb_take & (~mapped | blocked | no_credit);
  wire       take_ok     = ahb_take & ~take_error;
  wire       reserve     = take_ok & ahb_hwrite & to_doorbell;
  wire       pop         = take_ok & ~ahb_hwrite & (index == REG_COMPLETION) &
                           (cpl_count != 7'd0);

  // Data phase in its last cycle (ahb_hreadyout high, no error)
  wire phase_end    = ahb_hreadyout & ~ahb_hresp;
  wire write_now    = phase_end & data_write;
  wire commit       = phase_end & data_doorbell;
  wire waiting      = data_doorbell & ~ahb_hreadyout & ~ahb_hresp;

  // -------------------------------------------------------------------------
  // Response sequencing
  // -------------------------------------------------------------------------

  // A doorbell that finds the holding register busy waits; a DMA reset seen
  // while it waits turns the wait into the two-cycle ERROR response.
  // ahb_hreadyout stays low through a fabric reset, so that a transfer
  // presented before the synchronized reset ends waits for the first cycle
  // out of reset instead of being lost.
  always @(posedge fabric_clk) begin
    if (fab_rst) begin
      ahb_hreadyout <= 1'b0;
      ahb_hresp     <= 1'b0;
      error_first   <= 1'b0;
      data_write    <= 1'b0;
      data_doorbell <= 1'b0;
    end else if (error_first) begin
      ahb_hreadyout <= 1'b1;
      error_first   <= 1'b0;
    end else if (waiting) begin
      if (fab_dma_rst) begin
        ahb_hresp     <= 1'b1;
        error_first   <= 1'b1;
        data_doorbell <= 1'b0;
      end else if (~hold_busy) begin
        ahb_hreadyout <= 1'b1;
      end
    end else if (ahb_take) begin
      data_write    <= take_ok & ahb_hwrite & ~to_doorbell;
      data_index    <= index;
      data_doorbell <= reserve;
      error_first   <= take_error;
      ahb_hresp     <= take_error;
      ahb_hreadyout <= ~take_error & ~(reserve & (hold_busy | commit));
    end else begin
      data_write    <= 1'b0;
      data_doorbell <= 1'b0;
      ahb_hresp     <= 1'b0;
      ahb_hreadyout <= 1'b1;
    end
  end

  // -------------------------------------------------------------------------
  // Descriptor words
  // -------------------------------------------------------------------------

  genvar w;
  generate
    for (w = 0; w < 8; w = w + 1) begin : g_desc
      wire word_write = write_now & (data_index == w);
      wire word_clk;

      tdma_clock_gate u_gate (
        .clk         (fabric_clk),
        .enable      (word_write | fab_rst),
        .test_enable (test_mode),
        .gclk        (word_clk)
      );

      reg [31:0] value;

      always @(posedge word_clk) begin
        if (fab_rst)
          value <= 32'd0;
        else
          value <= ahb_hwdata & DESC_MASK[32*w +: 32];
      end

      assign desc_all[32*w +: 32] = value;
    end
  endgenerate

  // -------------------------------------------------------------------------
  // Control registers
  // -------------------------------------------------------------------------

  wire irq_write    = write_now & (data_index == REG_IRQ_ENABLE);
  wire status_write = write_now & (data_index == REG_STATUS);
  wire abort_clear  = status_write & ahb_hwdata[17];
  wire abort_set    = fab_dma_rst & (outstanding != {6'd0, waiting});
  wire cpl_push     = ~fab_cross_rst & (cpl_req_sync ^ cpl_ack);

  always @(posedge fabric_clk) begin
    if (fab_rst)
      irq_enable <= 2'd0;
    else if (irq_write)
      irq_enable <= ahb_hwdata[1:0];
  end

  always @(posedge fabric_clk) begin
    if (fab_rst)
      aborted <= 1'b0;
    else if (abort_set)
      aborted <= 1'b1;
    else if (abort_clear)
      aborted <= 1'b0;
  end

  always @(posedge fabric_clk) begin
    if (fab_rst)
      next_id <= 6'd0;
    else if (commit)
      next_id <= next_id + 6'd1;
  end

  // Submitted and not yet completed; a DMA reset aborts them all
  always @(posedge fabric_clk) begin
    if (fab_cross_rst)
      outstanding <= 7'd0;
    else if (reserve & ~cpl_push)
      outstanding <= outstanding + 7'd1;
    else if (~reserve & cpl_push)
      outstanding <= outstanding - 7'd1;
  end

  always @(posedge fabric_clk) begin
    if (fab_rst)
      irq <= 1'b0;
    else
      irq <= (irq_enable[0] & (cpl_count != 7'd0)) | (irq_enable[1] & aborted);
  end

  // -------------------------------------------------------------------------
  // Read data
  // -------------------------------------------------------------------------

  // Reads return the value as it stands after a write completing in the
  // same cycle, so a read right behind a write sees the new value.
  reg [31:0] read_value;

  wire [31:0] desc_current = desc_all[32*index[2:0] +: 32];
  wire        desc_bypass  = write_now & (data_index[3] == 1'b0) & (data_index[2:0] == index[2:0]);
  wire [5:0]  id_current   = next_id + {5'd0, commit};
  wire        abort_current = aborted & ~abort_clear;
  wire [1:0]  irq_current  = irq_write ? ahb_hwdata[1:0] : irq_enable;
  wire [9:0]  cpl_head     = cpl_all[10*cpl_rptr +: 10];

  always @(*) begin
    read_value = 32'd0;
    if (to_desc)
      read_value = desc_bypass ? (ahb_hwdata & DESC_MASK[32*index[2:0] +: 32]) : desc_current;
    else if (index == REG_STATUS)
      read_value = {1'b0, cpl_count, 6'd0, abort_current, fab_dma_rst, 2'd0,
                    id_current, 1'b0, queue_free};
    else if (index == REG_COMPLETION)
      read_value = (cpl_count != 7'd0) ? {1'b1, 11'd0, cpl_head[3:0], 10'd0, cpl_head[9:4]} : 32'd0;
    else if (index == REG_IRQ_ENABLE)
      read_value = {30'd0, irq_current};
  end

  always @(posedge fabric_clk) begin
    if (fab_rst)
      ahb_hrdata <= 32'd0;
    else if (ahb_take)
      ahb_hrdata <= (take_ok & ~ahb_hwrite) ? read_value : 32'd0;
  end

  // -------------------------------------------------------------------------
  // Completion queue
  // -------------------------------------------------------------------------

  genvar c;
  generate
    for (c = 0; c < 64; c = c + 1) begin : g_cpl
      wire entry_write = cpl_push & (cpl_wptr == c);
      wire entry_clk;

      tdma_clock_gate u_gate (
        .clk         (fabric_clk),
        .enable      (entry_write),
        .test_enable (test_mode),
        .gclk        (entry_clk)
      );

      reg [9:0] value;

      always @(posedge entry_clk) begin
        value <= cpl_hold_data;
      end

      assign cpl_all[10*c +: 10] = value;
    end
  endgenerate

  always @(posedge fabric_clk) begin
    if (fab_rst) begin
      cpl_wptr  <= 6'd0;
      cpl_rptr  <= 6'd0;
      cpl_count <= 7'd0;
    end else begin
      if (cpl_push)
        cpl_wptr <= cpl_wptr + 6'd1;
      if (pop)
        cpl_rptr <= cpl_rptr + 6'd1;
      if (cpl_push & ~pop)
        cpl_count <= cpl_count + 7'd1;
      else if (~cpl_push & pop)
        cpl_count <= cpl_count - 7'd1;
    end
  end

  // -------------------------------------------------------------------------
  // Submission crossing, fabric half
  // -------------------------------------------------------------------------

  // The holding register stays stable from the request toggle until the
  // acknowledge returns, so it crosses without a synchronizer. The queue
  // keeps ROW_BYTES and the counts minus one, and reserved bit 1 of word 0
  // flags a descriptor that moves nothing, which keeps these steps off the
  // walker's load path.
  wire desc_empty = (desc_all[95:80] == 16'd0) | (desc_all[127:116] == 12'd0) |
                    (desc_all[139:128] == 12'd0) | (desc_all[151:140] == 12'd0);

  wire         hold_clk;
  reg  [5:0]   hold_id;
  reg  [255:0] hold_word;

  tdma_clock_gate u_hold_gate (
    .clk         (fabric_clk),
    .enable      (commit),
    .test_enable (test_mode),
    .gclk        (hold_clk)
  );

  always @(posedge hold_clk) begin
    hold_id   <= next_id;
    hold_word <= {desc_all[255:152],
                  desc_all[151:140] - 12'd1,
                  desc_all[139:128] - 12'd1,
                  desc_all[127:116] - 12'd1,
                  desc_all[115:96],
                  desc_all[95:80] - 16'd1,
                  desc_all[79:2],
                  desc_empty,
                  desc_all[0]};
  end

  always @(posedge fabric_clk) begin
    if (fab_cross_rst)
      submit_req <= 1'b0;
    else if (commit)
      submit_req <= ~submit_req;
  end

  reg  submit_ack;

  tdma_sync #(.WIDTH(1)) u_submit_ack_sync (
    .clk (fabric_clk),
    .rst (fab_cross_rst),
    .d   (submit_ack),
    .q   (submit_ack_sync)
  );

  // -------------------------------------------------------------------------
  // Completion crossing, fabric half
  // -------------------------------------------------------------------------

  reg cpl_req;

  tdma_sync #(.WIDTH(1)) u_cpl_req_sync (
    .clk (fabric_clk),
    .rst (fab_cross_rst),
    .d   (cpl_req),
    .q   (cpl_req_sync)
  );

  always @(posedge fabric_clk) begin
    if (fab_cross_rst)
      cpl_ack <= 1'b0;
    else if (cpl_push)
      cpl_ack <= ~cpl_ack;
  end

  // =========================================================================
  // DMA domain
  // =========================================================================

  // -------------------------------------------------------------------------
  // Submission crossing, DMA half
  // -------------------------------------------------------------------------

  wire submit_req_sync;

  tdma_sync #(.WIDTH(1)) u_submit_req_sync (
    .clk (dma_clk),
    .rst (dma_rst),
    .d   (submit_req),
    .q   (submit_req_sync)
  );

  // The queue write takes the SRAM port in the cycle the request is seen
  wire queue_write = submit_req_sync ^ submit_ack;

  always @(posedge dma_clk) begin
    if (dma_rst)
      submit_ack <= 1'b0;
    else if (queue_write)
      submit_ack <= ~submit_ack;
  end

  // -------------------------------------------------------------------------
  // Descriptor queue, slot = descriptor id
  // -------------------------------------------------------------------------

  // Each direction has its own head, so a descriptor that its context cannot
  // take never holds the other direction. Heads and tail carry a wrap bit
  // above the id, and a head steps over the slots of the other direction.
  reg  [63:0] slot_write;
  reg  [6:0]  queue_tail;
  reg  [6:0]  read_head;
  reg  [6:0]  write_head;
  reg         read_pending;
  reg         head_loaded;
  reg         offer_write;
  reg         passed;
  reg         passed_write;
  reg  [2:0]  refused_cycles;

  wire read_open   = (read_head != queue_tail);
  wire write_open  = (write_head != queue_tail);
  wire read_found  = read_open & ~slot_write[read_head[5:0]];
  wire write_found = write_open & slot_write[write_head[5:0]];
  wire read_skip   = read_open & slot_write[read_head[5:0]];
  wire write_skip  = write_open & ~slot_write[write_head[5:0]];

  // Oldest head first, unless its direction was just refused
  wire [6:0] head_gap   = write_head - read_head;
  wire       read_older = ~head_gap[6];
  wire       pick_write = write_found & (~read_found | (passed ? ~passed_write : ~read_older));

  wire queue_read = ~queue_write & (read_found | write_found) & ~head_loaded & ~read_pending;
  wire queue_pop  = head_loaded & desc_ready;
  wire read_pop   = queue_pop & ~offer_write;
  wire write_pop  = queue_pop & offer_write;

  // A refused head gives way after eight cycles when the other direction
  // has a descriptor. Its context cannot be seen from here, so the two are
  // then offered in turn, and the wait keeps the macro from being read on
  // every other cycle while both contexts are full.
  wire other_found = offer_write ? read_found : write_found;
  wire give_way    = head_loaded & ~desc_ready & (refused_cycles == 3'd7) & other_found;

  tdma_sram_64x256 u_queue_ram (
    .clk   (dma_clk),
    .ce    (queue_write | queue_read),
    .we    (queue_write),
    .addr  (queue_write ? hold_id : (pick_write ? write_head[5:0] : read_head[5:0])),
    .wdata (hold_word),
    .rdata (desc_word)
  );

  always @(posedge dma_clk) begin
    if (queue_write)
      slot_write[hold_id] <= hold_word[0];
  end

  always @(posedge dma_clk) begin
    if (dma_rst) begin
      read_pending <= 1'b0;
      head_loaded  <= 1'b0;
    end else begin
      read_pending <= queue_read;
      if (queue_write | queue_pop | give_way)
        head_loaded <= 1'b0;
      else if (read_pending)
        head_loaded <= 1'b1;
    end
  end

  always @(posedge dma_clk) begin
    if (queue_read)
      offer_write <= pick_write;
  end

  // A queue write unloads the head only to reload it, and the context can
  // take nothing meanwhile, so the count goes on through the reload.
  wire refusing = head_loaded | (refused_cycles != 3'd0);

  always @(posedge dma_clk) begin
    if (dma_rst | queue_pop | give_way)
      refused_cycles <= 3'd0;
    else if (refusing & (refused_cycles != 3'd7))
      refused_cycles <= refused_cycles + 3'd1;
  end

  always @(posedge dma_clk) begin
    if (dma_rst | queue_pop)
      passed <= 1'b0;
    else if (give_way)
      passed <= 1'b1;
  end

  always @(posedge dma_clk) begin
    if (give_way)
      passed_write <= offer_write;
  end

  // Ids are consecutive, so an empty direction restarts at the arriving id
  wire [6:0] arriving = {queue_tail[6], hold_id};

  always @(posedge dma_clk) begin
    if (dma_rst)
      queue_tail <= 7'd0;
    else if (queue_write)
      queue_tail <= arriving + 7'd1;
  end

  always @(posedge dma_clk) begin
    if (dma_rst)
      read_head <= 7'd0;
    else if (queue_write & ~read_open)
      read_head <= arriving;
    else if (read_pop | read_skip)
      read_head <= read_head + 7'd1;
  end

  always @(posedge dma_clk) begin
    if (dma_rst)
      write_head <= 7'd0;
    else if (queue_write & ~write_open)
      write_head <= arriving;
    else if (write_pop | write_skip)
      write_head <= write_head + 7'd1;
  end

  assign desc_valid = head_loaded;
  assign desc_id    = offer_write ? write_head[5:0] : read_head[5:0];

  // -------------------------------------------------------------------------
  // Completion crossing, DMA half
  // -------------------------------------------------------------------------

  reg  [9:0] cpl_hold;
  wire       cpl_ack_sync;

  tdma_sync #(.WIDTH(1)) u_cpl_ack_sync (
    .clk (dma_clk),
    .rst (dma_rst),
    .d   (cpl_ack),
    .q   (cpl_ack_sync)
  );

  assign done_ready = ~(cpl_req ^ cpl_ack_sync);

  // DMA reset of the last seven cycles
  reg [6:0] reset_history;

  always @(posedge dma_clk)
    reset_history <= {reset_history[5:0], dma_rst};

  always @(posedge dma_clk) begin
    if (dma_rst & (&reset_history))
      cpl_req <= 1'b0;
    else if (done_valid & done_ready & ~dma_rst)
      cpl_req <= ~cpl_req;
  end

  always @(posedge dma_clk) begin
    if (done_valid & done_ready)
      cpl_hold <= {done_id, done_code};
  end

  assign cpl_hold_data = cpl_hold;

endmodule
