// ===========================================================================
// tdma_tb.sv    Carballo-TDMA self-checking top-level testbench
// ===========================================================================

`timescale 1ns/1ps

module tdma_tb;

  // =========================================================================
  // Design ports
  // =========================================================================

  logic         dma_clk = 1'b0;
  logic         dma_rst_n = 1'b0;
  logic         fabric_clk = 1'b0;
  logic         fabric_rst_n = 1'b0;

  logic         ahb_hsel = 1'b0;
  logic [11:0]  ahb_haddr = 12'd0;
  logic [1:0]   ahb_htrans = 2'd0;
  logic         ahb_hwrite = 1'b0;
  logic [2:0]   ahb_hsize = 3'd2;
  logic [31:0]  ahb_hwdata = 32'd0;
  wire          ahb_hready;
  wire          ahb_hreadyout;
  wire  [31:0]  ahb_hrdata;
  wire          ahb_hresp;
  wire          irq;

  wire          axi_awvalid;
  logic         axi_awready = 1'b0;
  wire  [7:0]   axi_awid;
  wire  [51:0]  axi_awaddr;
  wire  [7:0]   axi_awlen;
  wire  [2:0]   axi_awsize;
  wire  [1:0]   axi_awburst;
  wire          axi_wvalid;
  logic         axi_wready = 1'b0;
  wire  [511:0] axi_wdata;
  wire  [63:0]  axi_wstrb;
  wire          axi_wlast;
  logic         axi_bvalid = 1'b0;
  wire          axi_bready;
  logic [7:0]   axi_bid = 8'd0;
  logic [1:0]   axi_bresp = 2'd0;
  wire          axi_arvalid;
  logic         axi_arready = 1'b0;
  wire  [7:0]   axi_arid;
  wire  [51:0]  axi_araddr;
  wire  [7:0]   axi_arlen;
  wire  [2:0]   axi_arsize;
  wire  [1:0]   axi_arburst;
  logic         axi_rvalid = 1'b0;
  wire          axi_rready;
  logic [7:0]   axi_rid = 8'd0;
  logic [511:0] axi_rdata = 512'd0;
  logic [1:0]   axi_rresp = 2'd0;
  logic         axi_rlast = 1'b0;

  wire          ats_req_valid;
  logic         ats_req_ready = 1'b0;
  wire  [3:0]   ats_req_tag;
  wire  [19:0]  ats_req_pasid;
  wire  [35:0]  ats_req_vpn;
  logic         ats_cpl_valid = 1'b0;
  logic [3:0]   ats_cpl_tag = 4'd0;
  logic [39:0]  ats_cpl_ppn = 40'd0;
  logic         ats_cpl_read = 1'b0;
  logic         ats_cpl_write = 1'b0;
  logic         ats_inv_valid = 1'b0;
  wire          ats_inv_ready;
  logic [19:0]  ats_inv_pasid = 20'd0;
  logic [35:0]  ats_inv_vpn = 36'd0;
  wire          ats_inv_done;

  wire          prq_req_valid;
  logic         prq_req_ready = 1'b0;
  wire  [3:0]   prq_req_group;
  wire  [19:0]  prq_req_pasid;
  wire  [35:0]  prq_req_vpn;
  wire          prq_req_write;
  logic         prq_rsp_valid = 1'b0;
  logic [3:0]   prq_rsp_group = 4'd0;
  logic         prq_rsp_success = 1'b0;

  wire          spw_valid;
  logic         spw_ready = 1'b0;
  wire  [19:0]  spw_addr;
  wire  [511:0] spw_data;
  wire  [63:0]  spw_strb;
  wire          spr_req_valid;
  logic         spr_req_ready = 1'b0;
  wire  [19:0]  spr_req_addr;
  logic         spr_rsp_valid = 1'b0;
  logic [511:0] spr_rsp_data = 512'd0;

  logic         scan_en = 1'b0;
  logic         test_mode = 1'b0;
  logic [7:0]   scan_in = 8'd0;
  wire  [7:0]   scan_out;

  // Single subordinate on the bus, so the bus ready is its own ready.
  assign ahb_hready = ahb_hreadyout;

  tdma dut (
    .dma_clk         (dma_clk),
    .dma_rst_n       (dma_rst_n),
    .fabric_clk      (fabric_clk),
    .fabric_rst_n    (fabric_rst_n),
    .ahb_hsel        (ahb_hsel),
    .ahb_haddr       (ahb_haddr),
    .ahb_htrans      (ahb_htrans),
    .ahb_hwrite      (ahb_hwrite),
    .ahb_hsize       (ahb_hsize),
    .ahb_hwdata      (ahb_hwdata),
    .ahb_hready      (ahb_hready),
    .ahb_hreadyout   (ahb_hreadyout),
    .ahb_hrdata      (ahb_hrdata),
    .ahb_hresp       (ahb_hresp),
    .irq             (irq),
    .axi_awvalid     (axi_awvalid),
    .axi_awready     (axi_awready),
    .axi_awid        (axi_awid),
    .axi_awaddr      (axi_awaddr),
    .axi_awlen       (axi_awlen),
    .axi_awsize      (axi_awsize),
    .axi_awburst     (axi_awburst),
    .axi_wvalid      (axi_wvalid),
    .axi_wready      (axi_wready),
    .axi_wdata       (axi_wdata),
    .axi_wstrb       (axi_wstrb),
    .axi_wlast       (axi_wlast),
    .axi_bvalid      (axi_bvalid),
    .axi_bready      (axi_bready),
    .axi_bid         (axi_bid),
    .axi_bresp       (axi_bresp),
    .axi_arvalid     (axi_arvalid),
    .axi_arready     (axi_arready),
    .axi_arid        (axi_arid),
    .axi_araddr      (axi_araddr),
    .axi_arlen       (axi_arlen),
    .axi_arsize      (axi_arsize),
    .axi_arburst     (axi_arburst),
    .axi_rvalid      (axi_rvalid),
    .axi_rready      (axi_rready),
    .axi_rid         (axi_rid),
    .axi_rdata       (axi_rdata),
    .axi_rresp       (axi_rresp),
    .axi_rlast       (axi_rlast),
    .ats_req_valid   (ats_req_valid),
    .ats_req_ready   (ats_req_ready),
    .ats_req_tag     (ats_req_tag),
    .ats_req_pasid   (ats_req_pasid),
    .ats_req_vpn     (ats_req_vpn),
    .ats_cpl_valid   (ats_cpl_valid),
    .ats_cpl_tag     (ats_cpl_tag),
    .ats_cpl_ppn     (ats_cpl_ppn),
    .ats_cpl_read    (ats_cpl_read),
    .ats_cpl_write   (ats_cpl_write),
    .ats_inv_valid   (ats_inv_valid),
    .ats_inv_ready   (ats_inv_ready),
    .ats_inv_pasid   (ats_inv_pasid),
    .ats_inv_vpn     (ats_inv_vpn),
    .ats_inv_done    (ats_inv_done),
    .prq_req_valid   (prq_req_valid),
    .prq_req_ready   (prq_req_ready),
    .prq_req_group   (prq_req_group),
    .prq_req_pasid   (prq_req_pasid),
    .prq_req_vpn     (prq_req_vpn),
    .prq_req_write   (prq_req_write),
    .prq_rsp_valid   (prq_rsp_valid),
    .prq_rsp_group   (prq_rsp_group),
    .prq_rsp_success (prq_rsp_success),
    .spw_valid       (spw_valid),
    .spw_ready       (spw_ready),
    .spw_addr        (spw_addr),
    .spw_data        (spw_data),
    .spw_strb        (spw_strb),
    .spr_req_valid   (spr_req_valid),
    .spr_req_ready   (spr_req_ready),
    .spr_req_addr    (spr_req_addr),
    .spr_rsp_valid   (spr_rsp_valid),
    .spr_rsp_data    (spr_rsp_data),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .scan_in         (scan_in),
    .scan_out        (scan_out)
  );

  // =========================================================================
  // Constants
  // =========================================================================

  localparam bit [11:0] REG_DESC0      = 12'h000;
  localparam bit [11:0] REG_DOORBELL   = 12'h020;
  localparam bit [11:0] REG_STATUS     = 12'h024;
  localparam bit [11:0] REG_COMPLETION = 12'h028;
  localparam bit [11:0] REG_IRQ_ENABLE = 12'h02c;

  localparam int CODE_OK                = 0;
  localparam int CODE_TRANSLATION_FAULT = 1;
  localparam int CODE_ORDERING          = 2;
  localparam int CODE_BUS_ERROR         = 3;
  localparam int CODE_DESCRIPTOR_ERROR  = 4;
  localparam int CODE_PREDICT           = -1;
  localparam int CODE_ANY               = -3;

  localparam int STATE_PENDING   = 0;
  localparam int STATE_DONE      = 1;
  localparam int STATE_ABORTED   = 2;

  localparam int EVENT_DESCRIPTOR = 0;
  localparam int EVENT_HOST_WRITE = 1;
  localparam int EVENT_REMAP      = 2;

  localparam int HOST_SALT = 11;
  localparam int SP_SALT   = 23;

  // =========================================================================
  // Run options, random numbers and failures
  // =========================================================================

  string       test_name = "workload";
  int unsigned seed = 1;
  real         dma_period = 1.0;
  bit [63:0]   random_state = 64'h9e3779b97f4a7c15;
  int          error_count = 0;
  longint      watchdog_ns = 200000;
  bit          trace = 1'b0;

  // xorshift, so that runs repeat in any simulator
  function automatic int unsigned random32();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 7);
    random_state = random_state ^ (random_state << 17);
    return random_state[31:0] ^ random_state[63:32];
  endfunction

  function automatic int unsigned random_range(int unsigned low, int unsigned high);
    if (high <= low)
      return low;
    return low + (random32() % (high - low + 1));
  endfunction

  function automatic bit chance(int unsigned percent);
    if (percent == 0)
      return 1'b0;
    return (random32() % 100) < percent;
  endfunction

  function automatic void fail(string message);
    error_count++;
    if (error_count <= 40)
      $display("[%0d ns] ERROR %s", $time, message);
  endfunction

  // =========================================================================
  // Clocks
  // =========================================================================

  initial begin
    if ($value$plusargs("period_ns=%f", dma_period)) begin
    end
    forever begin
      #(dma_period / 2.0);
      dma_clk = ~dma_clk;
    end
  end

  // fabric_clk at 2.0 ns with an odd phase offset
  localparam real FABRIC_PERIOD = 2.0;

  initial begin
    #0.37;
    forever begin
      #(FABRIC_PERIOD / 2.0);
      fabric_clk = ~fabric_clk;
    end
  end

  longint dma_cycle = 0;
  longint fabric_cycle = 0;

  always @(posedge dma_clk)
    dma_cycle <= dma_cycle + 1;

  always @(posedge fabric_clk)
    fabric_cycle <= fabric_cycle + 1;

  // Either pin resets the DMA domain and the host-link port logic with it.
  wire link_reset = !dma_rst_n || !fabric_rst_n;

  // handshake trace for debugging (+trace)
  always @(posedge dma_clk) begin : port_trace
    if (trace && !link_reset) begin
      if (axi_arvalid && axi_arready)
        $display("%0d AR id %0d line %h len %0d", dma_cycle, axi_arid, axi_araddr[51:6], axi_arlen);
      if (axi_rvalid && axi_rready)
        $display("%0d R id %0d last %0d resp %0d", dma_cycle, axi_rid, axi_rlast, axi_rresp);
      if (axi_awvalid && axi_awready)
        $display("%0d AW line %h len %0d", dma_cycle, axi_awaddr[51:6], axi_awlen);
      if (axi_wvalid && axi_wready)
        $display("%0d W strb %h last %0d", dma_cycle, axi_wstrb, axi_wlast);
      if (axi_bvalid && axi_bready)
        $display("%0d B resp %0d", dma_cycle, axi_bresp);
      if (ats_req_valid && ats_req_ready)
        $display("%0d ATS req tag %0d pasid %h vpn %h", dma_cycle, ats_req_tag, ats_req_pasid, ats_req_vpn);
      if (ats_cpl_valid)
        $display("%0d ATS cpl tag %0d ppn %h r %0d w %0d", dma_cycle, ats_cpl_tag, ats_cpl_ppn, ats_cpl_read, ats_cpl_write);
      if (ats_inv_valid && ats_inv_ready)
        $display("%0d INV vpn %h", dma_cycle, ats_inv_vpn);
      if (ats_inv_done)
        $display("%0d INV done", dma_cycle);
      if (prq_req_valid && prq_req_ready)
        $display("%0d PRQ req group %0d vpn %h write %0d", dma_cycle, prq_req_group, prq_req_vpn, prq_req_write);
      if (prq_rsp_valid)
        $display("%0d PRQ rsp group %0d success %0d", dma_cycle, prq_rsp_group, prq_rsp_success);
      if (spw_valid && spw_ready)
        $display("%0d SPW line %h strb %h", dma_cycle, spw_addr, spw_strb);
      if (spr_req_valid && spr_req_ready)
        $display("%0d SPR line %h", dma_cycle, spr_req_addr);
    end
  end

  always @(posedge fabric_clk) begin : ahb_trace
    if (trace && ahb_hsel && ahb_hready && ahb_htrans[1])
      $display("%0d AHB %s %h size %0d", fabric_cycle, ahb_hwrite ? "write" : "read", ahb_haddr, ahb_hsize);
  end

  // =========================================================================
  // Shared state
  // =========================================================================

  tdma_line_memory host_actual;
  tdma_line_memory sp_actual;
  tdma_page_table  page_table;
  tdma_ref_model   model;

  // creation mapping for the expected result (remaps are events)
  bit [39:0] model_ppn      [bit [55:0]];

  // injected bus errors by physical line: 2 SLVERR, 3 DECERR
  bit [1:0]  bus_error_line [bit [45:0]];

  // allowances built from submitted descriptors
  int        allowed_burst  [bit [55:0]];
  bit [63:0] host_allowed   [bit [45:0]];
  bit [63:0] sp_allowed     [bit [45:0]];
  int        sp_write_count [bit [45:0]];

  // physical pages that must not be used after a cycle
  longint    stale_from     [bit [39:0]];

  // physical lines that no AR may cover while a phase holds them
  bit        read_barred    [bit [45:0]];

  // ATS denials seen, by page
  bit        denied_read    [bit [55:0]];
  bit        denied_write   [bit [55:0]];

  // physical pages that a run keeps closed to one direction
  bit        closed_to_read  [bit [39:0]];
  bit        closed_to_write [bit [39:0]];

  // =========================================================================
  // Responder settings
  // =========================================================================

  int read_latency      = 40;
  int read_jitter       = 8;
  int write_latency     = 20;
  int ats_latency       = 30;
  int ats_jitter        = 10;
  int prq_latency       = 60;
  int prq_jitter        = 20;
  int spr_latency       = 4;
  int arready_gap       = 0;
  int awready_gap       = 0;
  int wready_gap        = 0;
  int rvalid_gap        = 0;
  int bvalid_gap        = 0;
  int spw_ready_gap     = 0;
  int spr_ready_gap     = 0;
  int ats_ready_gap     = 0;
  int prq_ready_gap     = 0;
  bit wready_hold       = 1'b0;
  bit awready_hold      = 1'b0;
  bit arready_hold      = 1'b0;
  bit ats_hold          = 1'b0;
  bit prq_hold          = 1'b0;
  bit prq_hold_key      [bit [55:0]];
  bit check_sp_once     = 1'b1;
  bit check_burst_shape = 1'b1;

  // traffic counters
  longint spw_count = 0;
  longint w_count   = 0;
  longint ar_count  = 0;
  longint aw_count  = 0;

  // =========================================================================
  // Burst bookkeeping shared by AR and AW
  // =========================================================================

  longint burst_serial = 0;
  longint burst_issue_cycle  [longint];
  longint burst_finish_cycle [longint];

  // first AR or AW of each physical page, keyed {write, page}
  longint address_seen_cycle [bit [40:0]];

  // bursts in issue order, {write, line}, while a phase logs them
  bit        burst_logging = 1'b0;
  bit [46:0] burst_log       [$];
  longint    burst_log_cycle [$];

  function automatic void check_address_burst(bit write, bit [7:0] id, bit [51:0] address,
                                              bit [7:0] length, bit [2:0] size, bit [1:0] burst);
    string channel;
    bit [55:0] key;
    channel = write ? "AW" : "AR";
    if (size != 3'd6)
      fail($sformatf("%s size %0d, not 6", channel, size));
    if (burst != 2'd1)
      fail($sformatf("%s burst type %0d, not INCR", channel, burst));
    if (length > 8'd7)
      fail($sformatf("%s length %0d beats", channel, length + 1));
    if (address[5:0] != 6'd0)
      fail($sformatf("%s address %h not line aligned", channel, address));
    if (int'(address[11:6]) + int'(length) > 63)
      fail($sformatf("%s address %h length %0d crosses a 4 KB page", channel, address, length + 1));
    if (write && id != 8'd0)
      fail($sformatf("AW ID %0d, not 0", id));
    if (stale_from.exists(address[51:12]) && dma_cycle > stale_from[address[51:12]])
      fail($sformatf("%s to page %h after its translation was invalidated", channel, address[51:12]));
    if (write ? closed_to_write.exists(address[51:12]) : closed_to_read.exists(address[51:12]))
      fail($sformatf("%s to page %h, whose translation denies it", channel, address[51:12]));
    if (!write)
      for (int k = 0; k <= int'(length[2:0]); k++)
        if (read_barred.exists(address[51:6] + 46'(k))) begin
          fail($sformatf("AR line %h length %0d covers line %h of a replayed read that failed its lookup",
                         address[51:6], length + 1, address[51:6] + 46'(k)));
          break;
        end
    if (!address_seen_cycle.exists({write, address[51:12]}))
      address_seen_cycle[{write, address[51:12]}] = dma_cycle;
    if (burst_logging) begin
      burst_log.push_back({write, address[51:6]});
      burst_log_cycle.push_back(dma_cycle);
    end
    if (check_burst_shape) begin
      key = {write, 1'b0, address[51:6], length[2:0], 5'd0};
      if (!allowed_burst.exists(key) || allowed_burst[key] == 0)
        fail($sformatf("%s line %h length %0d matches no expected burst", channel,
                       address[51:6], length + 1));
      else
        allowed_burst[key] = allowed_burst[key] - 1;
    end
  endfunction

  // =========================================================================
  // AXI4 subordinate: read channels
  // =========================================================================

  bit        read_busy   [256];
  bit [45:0] read_line   [256];
  int        read_len    [256];
  int        read_beat   [256];
  longint    read_due    [256];
  longint    read_serial [256];
  longint    read_issue  [256];
  int        read_order  [$];

  // With read_any_ready set, R takes its beat from every burst with a ready
  // beat, not only the oldest four. A burst whose last beat would otherwise
  // come more than read_deadline cycles after its AR then goes first, the
  // oldest such burst first, and the AR cycle and round trip of each burst
  // are logged.
  bit        read_any_ready = 1'b0;
  int        read_deadline  = 400;
  longint    read_trip_issue  [$];
  longint    read_trip_cycles [$];

  // With read_in_order set, R serves the oldest burst in AR order whose data
  // is ready, and a burst once begun keeps R until its last beat. An older
  // burst whose data comes later waits for it, so that no two bursts ever
  // share R.
  bit        read_in_order  = 1'b0;

  // With read_deadline_order set beside read_any_ready, the deadline counts
  // the beats still owed by a ready burst and by every ready burst ahead of
  // it in AR order, one a cycle. Once that total would end later than
  // DEADLINE_MARGIN cycles before the burst's AR plus read_deadline, the
  // oldest ready burst goes first.
  bit        read_deadline_order = 1'b0;
  localparam int DEADLINE_MARGIN = 16;

  always @(posedge dma_clk) begin : axi_read_port
    int id;
    int chosen;
    int urgent;
    longint last_beat;
    longint owed;
    int candidates [$];
    if (link_reset) begin
      for (int i = 0; i < 256; i++) begin
        if (read_busy[i])
          burst_issue_cycle.delete(read_serial[i]);
        read_busy[i] = 1'b0;
      end
      read_order.delete();
      axi_rvalid  <= 1'b0;
      axi_arready <= 1'b0;
    end else begin

      // beat taken
      if (axi_rvalid && axi_rready) begin
        id = axi_rid;
        read_beat[id] = read_beat[id] + 1;
        if (read_beat[id] > read_len[id]) begin
          read_busy[id] = 1'b0;
          burst_finish_cycle[read_serial[id]] = dma_cycle;
          if (read_any_ready) begin
            read_trip_issue.push_back(read_issue[id]);
            read_trip_cycles.push_back(dma_cycle - read_issue[id]);
          end
          foreach (read_order[n])
            if (read_order[n] == id) begin
              read_order.delete(n);
              break;
            end
        end
      end

      // address taken
      if (axi_arvalid && axi_arready) begin
        id = axi_arid;
        ar_count++;
        check_address_burst(1'b0, axi_arid, axi_araddr, axi_arlen, axi_arsize, axi_arburst);
        if (read_busy[id]) begin
          fail($sformatf("AR ID %0d reused while its burst is outstanding", id));
        end else begin
          read_busy[id]   = 1'b1;
          read_line[id]   = axi_araddr[51:6];
          read_len[id]    = int'(axi_arlen[2:0]);
          read_beat[id]   = 0;
          read_due[id]    = dma_cycle + read_latency + random_range(0, read_jitter);
          read_serial[id] = burst_serial;
          read_issue[id]  = dma_cycle;
          burst_issue_cycle[burst_serial] = dma_cycle;
          burst_serial++;
          read_order.push_back(id);
        end
      end

      // next beat, IDs interleaved or in AR order
      if (!axi_rvalid || axi_rready) begin
        candidates.delete();
        urgent = -1;
        owed   = 0;
        foreach (read_order[n]) begin
          id = read_order[n];
          if (read_in_order) begin
            if (read_beat[id] > 0) begin
              candidates.delete();
              candidates.push_back(id);
              break;
            end
            if (read_due[id] <= dma_cycle && candidates.size() == 0)
              candidates.push_back(id);
          end else if (read_due[id] <= dma_cycle) begin
            candidates.push_back(id);
            if (read_any_ready && read_deadline_order) begin
              owed += read_len[id] - read_beat[id] + 1;
              if (urgent < 0 && dma_cycle + owed > read_issue[id] + read_deadline - DEADLINE_MARGIN)
                urgent = candidates[0];
            end else if (read_any_ready) begin
              last_beat = dma_cycle + 2 + read_len[id] - read_beat[id];
              if (urgent < 0 && last_beat - read_issue[id] > read_deadline)
                urgent = id;
            end else if (candidates.size() >= 4) begin
              break;
            end
          end
        end
        if (candidates.size() > 0 && !chance(rvalid_gap)) begin
          bit [45:0] line;
          if (urgent >= 0)
            chosen = urgent;
          else if (read_in_order)
            chosen = candidates[0];
          else
            chosen = candidates[random32() % candidates.size()];
          line = read_line[chosen] + 46'(read_beat[chosen]);
          axi_rvalid <= 1'b1;
          axi_rid    <= 8'(chosen);
          axi_rdata  <= host_actual.read_line(line);
          axi_rresp  <= bus_error_line.exists(line) ? bus_error_line[line] : 2'd0;
          axi_rlast  <= read_beat[chosen] == read_len[chosen];
        end else begin
          axi_rvalid <= 1'b0;
        end
      end

      axi_arready <= !arready_hold && !chance(arready_gap);
    end
  end

  // =========================================================================
  // AXI4 subordinate: write channels
  // =========================================================================

  bit [45:0]  aw_line_q    [$];
  int         aw_len_q     [$];
  longint     aw_serial_q  [$];
  bit [511:0] wbeat_data_q [$];
  bit [63:0]  wbeat_strb_q [$];
  bit         wbeat_last_q [$];
  longint     b_due_q      [$];
  bit [1:0]   b_resp_q     [$];
  longint     b_serial_q   [$];
  int         w_beat = 0;
  bit [1:0]   w_error = 2'd0;

  always @(posedge dma_clk) begin : axi_write_port
    if (link_reset) begin
      foreach (aw_serial_q[n])
        burst_issue_cycle.delete(aw_serial_q[n]);
      foreach (b_serial_q[n])
        burst_issue_cycle.delete(b_serial_q[n]);
      aw_line_q.delete();
      aw_len_q.delete();
      aw_serial_q.delete();
      wbeat_data_q.delete();
      wbeat_strb_q.delete();
      wbeat_last_q.delete();
      b_due_q.delete();
      b_resp_q.delete();
      b_serial_q.delete();
      w_beat = 0;
      w_error = 2'd0;
      axi_bvalid  <= 1'b0;
      axi_awready <= 1'b0;
      axi_wready  <= 1'b0;
    end else begin

      // response taken
      if (axi_bvalid && axi_bready) begin
        burst_finish_cycle[b_serial_q[0]] = dma_cycle;
        b_due_q.pop_front();
        b_resp_q.pop_front();
        b_serial_q.pop_front();
      end

      // address taken
      if (axi_awvalid && axi_awready) begin
        aw_count++;
        check_address_burst(1'b1, axi_awid, axi_awaddr, axi_awlen, axi_awsize, axi_awburst);
        aw_line_q.push_back(axi_awaddr[51:6]);
        aw_len_q.push_back(int'(axi_awlen[2:0]));
        aw_serial_q.push_back(burst_serial);
        burst_issue_cycle[burst_serial] = dma_cycle;
        burst_serial++;
      end

      // data taken
      if (axi_wvalid && axi_wready) begin
        w_count++;
        wbeat_data_q.push_back(axi_wdata);
        wbeat_strb_q.push_back(axi_wstrb);
        wbeat_last_q.push_back(axi_wlast);
      end

      // beats applied in AW order
      while (wbeat_data_q.size() > 0 && aw_line_q.size() > 0) begin
        bit [45:0]  line;
        bit [511:0] data;
        bit [63:0]  strobe;
        bit         last;
        line   = aw_line_q[0] + 46'(w_beat);
        data   = wbeat_data_q.pop_front();
        strobe = wbeat_strb_q.pop_front();
        last   = wbeat_last_q.pop_front();
        if ((strobe & ~(host_allowed.exists(line) ? host_allowed[line] : 64'd0)) != 64'd0)
          fail($sformatf("W line %h strobe %h writes bytes outside every submitted row", line, strobe));
        host_actual.write_line(line, data, strobe);
        if (bus_error_line.exists(line))
          w_error = bus_error_line[line];
        if (last != (w_beat == aw_len_q[0]))
          fail($sformatf("WLAST %0d on beat %0d of a %0d-beat burst", last, w_beat, aw_len_q[0] + 1));
        if (w_beat == aw_len_q[0]) begin
          b_due_q.push_back(dma_cycle + write_latency);
          b_resp_q.push_back(w_error);
          b_serial_q.push_back(aw_serial_q[0]);
          aw_line_q.pop_front();
          aw_len_q.pop_front();
          aw_serial_q.pop_front();
          w_beat = 0;
          w_error = 2'd0;
        end else begin
          w_beat++;
        end
      end

      // next response
      if (!axi_bvalid || axi_bready) begin
        if (b_due_q.size() > 0 && b_due_q[0] <= dma_cycle && !chance(bvalid_gap)) begin
          axi_bvalid <= 1'b1;
          axi_bid    <= 8'd0;
          axi_bresp  <= b_resp_q[0];
        end else begin
          axi_bvalid <= 1'b0;
        end
      end

      axi_awready <= !awready_hold && !chance(awready_gap);
      axi_wready  <= !wready_hold && !chance(wready_gap);
    end
  end

  // =========================================================================
  // ATS responder
  // =========================================================================

  bit        ats_busy  [16];
  longint    ats_due   [16];
  bit [39:0] ats_ppn   [16];
  bit        ats_read  [16];
  bit        ats_write [16];
  bit [55:0] ats_key   [16];
  int        ats_outstanding = 0;
  longint    ats_request_count = 0;
  longint    ats_last_cpl_cycle [bit [55:0]];
  longint    ats_seen_cycle     [bit [55:0]];
  int        ats_page_requests  [bit [55:0]];

  // Latency of one request of a page, keyed {request number, PASID, VPN},
  // the first request being number 1. Other requests take ats_latency.
  int        ats_request_latency [bit [63:0]];

  always @(posedge dma_clk) begin : ats_responder
    int tag;
    int start;
    if (link_reset) begin
      for (int i = 0; i < 16; i++)
        ats_busy[i] = 1'b0;
      ats_outstanding = 0;
      ats_cpl_valid <= 1'b0;
      ats_req_ready <= 1'b0;
    end else begin

      // request taken, answered from the table as it stands now
      if (ats_req_valid && ats_req_ready) begin
        tag = ats_req_tag;
        ats_request_count++;
        if (ats_busy[tag]) begin
          fail($sformatf("ATS tag %0d reused while outstanding", tag));
        end else begin
          ats_busy[tag] = 1'b1;
          ats_outstanding++;
          ats_key[tag] = {ats_req_pasid, ats_req_vpn};
          ats_seen_cycle[ats_key[tag]] = dma_cycle;
          ats_page_requests[ats_key[tag]] = ats_page_requests.exists(ats_key[tag])
                                            ? ats_page_requests[ats_key[tag]] + 1 : 1;
          page_table.lookup(ats_req_pasid, ats_req_vpn, ats_ppn[tag], ats_read[tag], ats_write[tag]);
          if (ats_request_latency.exists({8'(ats_page_requests[ats_key[tag]]), ats_key[tag]}))
            ats_due[tag] = dma_cycle + ats_request_latency[{8'(ats_page_requests[ats_key[tag]]), ats_key[tag]}];
          else
            ats_due[tag] = dma_cycle + ats_latency + random_range(0, ats_jitter);
        end
      end

      // one completion a cycle
      ats_cpl_valid <= 1'b0;
      if (!ats_hold) begin
        start = random32() % 16;
        for (int n = 0; n < 16; n++) begin
          tag = (start + n) % 16;
          if (ats_busy[tag] && ats_due[tag] <= dma_cycle) begin
            ats_cpl_valid <= 1'b1;
            ats_cpl_tag   <= 4'(tag);
            ats_cpl_ppn   <= ats_ppn[tag];
            ats_cpl_read  <= ats_read[tag];
            ats_cpl_write <= ats_write[tag];
            if (!ats_read[tag])
              denied_read[ats_key[tag]] = 1'b1;
            if (!ats_write[tag])
              denied_write[ats_key[tag]] = 1'b1;
            ats_last_cpl_cycle[ats_key[tag]] = dma_cycle;
            ats_busy[tag] = 1'b0;
            ats_outstanding--;
            break;
          end
        end
      end

      ats_req_ready <= !chance(ats_ready_gap);
    end
  end

  // =========================================================================
  // ATS invalidation monitor and driver
  // =========================================================================

  bit     inv_in_progress = 1'b0;
  longint inv_accept_cycle = 0;
  longint inv_done_cycle = 0;
  int     inv_accept_count = 0;
  int     inv_done_count = 0;
  bit     inv_check_pending = 1'b0;

  always @(posedge dma_clk) begin : ats_invalidation_monitor
    if (link_reset) begin
      inv_in_progress   = 1'b0;
      inv_check_pending = 1'b0;
    end else begin

      // last responses must precede the done edge
      if (inv_check_pending) begin
        inv_check_pending = 1'b0;
        foreach (burst_issue_cycle[s]) begin
          if (burst_issue_cycle[s] <= inv_accept_cycle) begin
            if (!burst_finish_cycle.exists(s))
              fail($sformatf("ats_inv_done before the last response of burst %0d issued at cycle %0d",
                             s, burst_issue_cycle[s]));
            else if (burst_finish_cycle[s] >= inv_done_cycle)
              fail($sformatf("ats_inv_done in the cycle of the last response of burst %0d", s));
          end
        end
      end

      if (ats_inv_done === 1'b1) begin
        if (!inv_in_progress) begin
          fail("ats_inv_done without an invalidation in progress");
        end else begin
          inv_in_progress   = 1'b0;
          inv_done_cycle    = dma_cycle;
          inv_done_count++;
          inv_check_pending = 1'b1;
        end
      end else if (inv_in_progress && ats_inv_ready === 1'b1 && dma_cycle > inv_accept_cycle) begin
        fail("ats_inv_ready high while an invalidation is in progress");
      end

      if (ats_inv_valid && ats_inv_ready === 1'b1) begin
        if (inv_in_progress)
          fail("invalidation accepted while another is in progress");
        inv_in_progress  = 1'b1;
        inv_accept_cycle = dma_cycle;
        inv_accept_count++;
      end
    end
  end

  // Presents one invalidation and waits for its done pulse. Inputs change
  // at the falling edge, and acceptance is taken from the monitor, so the
  // handshake is seen alike in every simulator. A remap takes effect at
  // acceptance, so later ATS requests see the new page.
  task automatic invalidate(input bit [19:0] pasid, input bit [35:0] vpn, input bit remap,
                            input bit [39:0] new_ppn, input int timeout_cycles,
                            output longint accept_cycle, output longint done_cycle);
    @(negedge dma_clk);
    ats_inv_valid = 1'b1;
    ats_inv_pasid = pasid;
    ats_inv_vpn   = vpn;
    finish_invalidation(remap, pasid, vpn, new_ppn, timeout_cycles, accept_cycle, done_cycle);
  endtask

  task automatic finish_invalidation(input bit remap, input bit [19:0] pasid, input bit [35:0] vpn,
                                     input bit [39:0] new_ppn, input int timeout_cycles,
                                     output longint accept_cycle, output longint done_cycle);
    int accepts_before;
    int done_before;
    int waited;
    accepts_before = inv_accept_count;
    done_before    = inv_done_count;
    waited = 0;
    while (inv_accept_count == accepts_before && waited <= timeout_cycles) begin
      @(negedge dma_clk);
      waited++;
    end
    ats_inv_valid = 1'b0;
    accept_cycle = inv_accept_cycle;
    if (inv_accept_count == accepts_before) begin
      fail($sformatf("invalidation of page %h not accepted in %0d cycles", vpn, timeout_cycles));
      done_cycle = dma_cycle;
      return;
    end
    if (remap)
      remap_page(pasid, vpn, new_ppn);
    waited = 0;
    while (inv_done_count == done_before && waited <= timeout_cycles) begin
      @(negedge dma_clk);
      waited++;
    end
    if (inv_done_count == done_before)
      fail($sformatf("no ats_inv_done for page %h within %0d cycles", vpn, timeout_cycles));
    done_cycle = inv_done_cycle;
  endtask

  // =========================================================================
  // Page request responder
  // =========================================================================

  bit        prq_busy  [16];
  longint    prq_due   [16];
  bit [19:0] prq_pasid [16];
  bit [35:0] prq_vpn   [16];
  bit        prq_write [16];
  int        prq_request_count = 0;
  int        prq_fail_count = 0;
  longint    prq_seen_cycle [bit [55:0]];

  always @(posedge dma_clk) begin : page_request_responder
    int group;
    int start;
    bit [55:0] key;
    if (link_reset) begin
      for (int i = 0; i < 16; i++)
        prq_busy[i] = 1'b0;
      prq_rsp_valid <= 1'b0;
      prq_req_ready <= 1'b0;
    end else begin

      // request taken
      if (prq_req_valid && prq_req_ready) begin
        group = prq_req_group;
        key = {prq_req_pasid, prq_req_vpn};
        prq_request_count++;
        prq_seen_cycle[key] = dma_cycle;
        if (!page_table.known(prq_req_pasid, prq_req_vpn))
          fail($sformatf("page request for page %h that no descriptor touches", prq_req_vpn));
        if (prq_req_write ? !denied_write.exists(key) : !denied_read.exists(key))
          fail($sformatf("page request for page %h without a denied translation", prq_req_vpn));
        for (int i = 0; i < 16; i++)
          if (prq_busy[i] && {prq_pasid[i], prq_vpn[i]} == key && prq_write[i] == prq_req_write)
            fail($sformatf("second page request for page %h while group %0d is outstanding",
                           prq_req_vpn, i));
        if (prq_busy[group]) begin
          fail($sformatf("page request group %0d reused while outstanding", group));
        end else begin
          prq_busy[group]  = 1'b1;
          prq_pasid[group] = prq_req_pasid;
          prq_vpn[group]   = prq_req_vpn;
          prq_write[group] = prq_req_write;
          prq_due[group]   = dma_cycle + prq_latency + random_range(0, prq_jitter);
        end
      end

      // one response a cycle; the page is mapped before the response
      prq_rsp_valid <= 1'b0;
      if (!prq_hold) begin
        start = random32() % 16;
        for (int n = 0; n < 16; n++) begin
          group = (start + n) % 16;
          key = {prq_pasid[group], prq_vpn[group]};
          if (prq_busy[group] && prq_due[group] <= dma_cycle && !prq_hold_key.exists(key)) begin
            bit success;
            success = page_table.serve_request(prq_pasid[group], prq_vpn[group]);
            if (!success)
              prq_fail_count++;
            prq_rsp_valid   <= 1'b1;
            prq_rsp_group   <= 4'(group);
            prq_rsp_success <= success;
            prq_busy[group] = 1'b0;
            break;
          end
        end
      end

      prq_req_ready <= !chance(prq_ready_gap);
    end
  end

  function automatic int prq_outstanding();
    int count;
    count = 0;
    for (int i = 0; i < 16; i++)
      if (prq_busy[i])
        count++;
    return count;
  endfunction

  // =========================================================================
  // Scratchpad model
  // =========================================================================

  bit [19:0] spr_addr_q [$];
  longint    spr_due_q  [$];
  int        spr_outstanding = 0;

  always @(posedge dma_clk) begin : scratchpad_write_stream
    if (link_reset) begin
      spw_ready <= 1'b0;
    end else begin
      if (spw_valid && spw_ready) begin
        bit [45:0] line;
        line = 46'(spw_addr);
        spw_count++;
        if ((spw_strb & ~(sp_allowed.exists(line) ? sp_allowed[line] : 64'd0)) != 64'd0)
          fail($sformatf("scratchpad line %h strobe %h writes bytes outside every submitted row",
                         spw_addr, spw_strb));
        sp_actual.write_line(line, spw_data, spw_strb);
        sp_write_count[line] = sp_write_count.exists(line) ? sp_write_count[line] + 1 : 1;
      end
      spw_ready <= !chance(spw_ready_gap);
    end
  end

  always @(posedge dma_clk) begin : scratchpad_read_port
    if (link_reset) begin
      spr_addr_q.delete();
      spr_due_q.delete();
      spr_outstanding = 0;
      spr_rsp_valid <= 1'b0;
      spr_req_ready <= 1'b0;
    end else begin
      if (spr_rsp_valid)
        spr_outstanding--;
      if (spr_req_valid && spr_req_ready) begin
        spr_addr_q.push_back(spr_req_addr);
        spr_due_q.push_back(dma_cycle + spr_latency);
        spr_outstanding++;
        if (spr_outstanding > 64)
          fail($sformatf("%0d scratchpad reads outstanding", spr_outstanding));
      end
      if (spr_due_q.size() > 0 && spr_due_q[0] <= dma_cycle) begin
        spr_rsp_valid <= 1'b1;
        spr_rsp_data  <= sp_actual.read_line(46'(spr_addr_q[0]));
        spr_addr_q.pop_front();
        spr_due_q.pop_front();
      end else begin
        spr_rsp_valid <= 1'b0;
      end
      spr_req_ready <= !chance(spr_ready_gap);
    end
  end

  // =========================================================================
  // Port rules: reset, unknowns and handshakes
  // =========================================================================

  int  reset_low_edges = 0;
  int  reset_high_edges = 0;
  bit  reset_seen = 1'b0;

  always @(posedge dma_clk) begin : reset_port_rules
    if (link_reset) begin
      reset_low_edges++;
      reset_high_edges = 0;
    end else begin
      reset_low_edges = 0;
      reset_high_edges++;
    end
    if (reset_low_edges >= 6) begin
      reset_seen = 1'b1;
      if (axi_rready !== 1'b0)    fail("axi_rready not low in reset");
      if (axi_bready !== 1'b0)    fail("axi_bready not low in reset");
      if (ats_inv_ready !== 1'b0) fail("ats_inv_ready not low in reset");
      if (spw_valid !== 1'b0)     fail("spw_valid not low in reset");
      if (spr_req_valid !== 1'b0) fail("spr_req_valid not low in reset");
      if (axi_arvalid !== 1'b0)   fail("axi_arvalid not low in reset");
      if (axi_awvalid !== 1'b0)   fail("axi_awvalid not low in reset");
      if (axi_wvalid !== 1'b0)    fail("axi_wvalid not low in reset");
      if (ats_req_valid !== 1'b0) fail("ats_req_valid not low in reset");
      if (prq_req_valid !== 1'b0) fail("prq_req_valid not low in reset");
    end
    if (reset_seen && reset_high_edges >= 64) begin
      if (axi_rready !== 1'b1) fail("axi_rready low outside reset");
      if (axi_bready !== 1'b1) fail("axi_bready low outside reset");
    end
    if (reset_seen) begin
      if ($isunknown({axi_awvalid, axi_wvalid, axi_arvalid, axi_rready, axi_bready, ats_req_valid,
                      ats_inv_ready, ats_inv_done, prq_req_valid, spw_valid, spr_req_valid}))
        fail("control output unknown after reset");
      if (axi_arvalid === 1'b1 && $isunknown({axi_arid, axi_araddr, axi_arlen, axi_arsize, axi_arburst}))
        fail("AR payload unknown");
      if (axi_awvalid === 1'b1 && $isunknown({axi_awid, axi_awaddr, axi_awlen, axi_awsize, axi_awburst}))
        fail("AW payload unknown");
      if (axi_wvalid === 1'b1 && $isunknown({axi_wstrb, axi_wlast}))
        fail("W strobes unknown");
      if (ats_req_valid === 1'b1 && $isunknown({ats_req_tag, ats_req_pasid, ats_req_vpn}))
        fail("ATS request payload unknown");
      if (prq_req_valid === 1'b1 && $isunknown({prq_req_group, prq_req_pasid, prq_req_vpn, prq_req_write}))
        fail("page request payload unknown");
      if (spw_valid === 1'b1 && $isunknown({spw_addr, spw_strb}))
        fail("scratchpad write address unknown");
      if (spr_req_valid === 1'b1 && $isunknown(spr_req_addr))
        fail("scratchpad read address unknown");
    end
  end

  always @(posedge fabric_clk) begin : fabric_port_rules
    if (reset_seen && fabric_rst_n && $isunknown({ahb_hreadyout, ahb_hresp, irq}))
      fail("AHB or irq output unknown after reset");
  end

  // A valid that is not taken stays up with the same payload.
  bit          ar_waiting  = 1'b0;
  bit [70:0]   ar_held;
  bit          aw_waiting  = 1'b0;
  bit [70:0]   aw_held;
  bit          w_waiting   = 1'b0;
  bit [576:0]  w_held;
  bit          ats_waiting = 1'b0;
  bit [59:0]   ats_held;
  bit          prq_waiting = 1'b0;
  bit [60:0]   prq_held;
  bit          spw_waiting = 1'b0;
  bit [595:0]  spw_held;
  bit          spr_waiting = 1'b0;
  bit [19:0]   spr_held;

  always @(posedge dma_clk) begin : handshake_rules
    bit [70:0]  ar_now;
    bit [70:0]  aw_now;
    bit [576:0] w_now;
    bit [59:0]  ats_now;
    bit [60:0]  prq_now;
    bit [595:0] spw_now;
    ar_now  = {axi_arid, axi_araddr, axi_arlen, axi_arsize};
    aw_now  = {axi_awid, axi_awaddr, axi_awlen, axi_awsize};
    w_now   = {axi_wdata, axi_wstrb, axi_wlast};
    ats_now = {ats_req_tag, ats_req_pasid, ats_req_vpn};
    prq_now = {prq_req_group, prq_req_pasid, prq_req_vpn, prq_req_write};
    spw_now = {spw_addr, spw_data, spw_strb};
    if (link_reset) begin
      ar_waiting  = 1'b0;
      aw_waiting  = 1'b0;
      w_waiting   = 1'b0;
      ats_waiting = 1'b0;
      prq_waiting = 1'b0;
      spw_waiting = 1'b0;
      spr_waiting = 1'b0;
    end else begin
      if (ar_waiting && !(axi_arvalid === 1'b1 && ar_now == ar_held))
        fail("AR valid dropped or payload changed before arready");
      if (aw_waiting && !(axi_awvalid === 1'b1 && aw_now == aw_held))
        fail("AW valid dropped or payload changed before awready");
      if (w_waiting && !(axi_wvalid === 1'b1 && w_now == w_held))
        fail("W valid dropped or payload changed before wready");
      if (ats_waiting && !(ats_req_valid === 1'b1 && ats_now == ats_held))
        fail("ATS request dropped or changed before ats_req_ready");
      if (prq_waiting && !(prq_req_valid === 1'b1 && prq_now == prq_held))
        fail("page request dropped or changed before prq_req_ready");
      if (spw_waiting && !(spw_valid === 1'b1 && spw_now == spw_held))
        fail("scratchpad write dropped or changed before spw_ready");
      if (spr_waiting && !(spr_req_valid === 1'b1 && spr_req_addr == spr_held))
        fail("scratchpad read request dropped or changed before spr_req_ready");
      ar_waiting  = axi_arvalid === 1'b1 && !axi_arready;
      aw_waiting  = axi_awvalid === 1'b1 && !axi_awready;
      w_waiting   = axi_wvalid === 1'b1 && !axi_wready;
      ats_waiting = ats_req_valid === 1'b1 && !ats_req_ready;
      prq_waiting = prq_req_valid === 1'b1 && !prq_req_ready;
      spw_waiting = spw_valid === 1'b1 && !spw_ready;
      spr_waiting = spr_req_valid === 1'b1 && !spr_req_ready;
      ar_held  = ar_now;
      aw_held  = aw_now;
      w_held   = w_now;
      ats_held = ats_now;
      prq_held = prq_now;
      spw_held = spw_now;
      spr_held = spr_req_addr;
    end
  end

  // =========================================================================
  // AHB-Lite manager
  // =========================================================================

  typedef struct packed {
    bit          write;
    bit [11:0]   address;
    bit [31:0]   data;
    bit [2:0]    size;
    int unsigned tag;
  } ahb_request_t;

  ahb_request_t ahb_queue [$];
  bit           ahb_done   [int unsigned];
  bit [1:0]     ahb_resp   [int unsigned];
  bit [31:0]    ahb_rdata  [int unsigned];
  int unsigned  ahb_next_tag = 1;
  bit           ahb_force_issue = 1'b0;

  bit           ahb_address_valid = 1'b0;
  ahb_request_t ahb_address_phase;
  bit           ahb_data_valid = 1'b0;
  ahb_request_t ahb_data_phase;
  bit           ahb_error_first = 1'b0;
  int           ahb_wait_count = 0;
  int           fabric_up_cycles = 0;
  longint       doorbell_cycle = 0;    // end of the last doorbell taken

  // Response code 2 marks a transfer cut off by a fabric reset.
  always @(posedge fabric_clk) begin : ahb_manager
    fabric_up_cycles = fabric_rst_n ? fabric_up_cycles + 1 : 0;
    if (!fabric_rst_n && !ahb_force_issue) begin
      if (ahb_data_valid) begin
        ahb_resp[ahb_data_phase.tag] = 2'd2;
        ahb_rdata[ahb_data_phase.tag] = 32'd0;
        ahb_done[ahb_data_phase.tag] = 1'b1;
      end
      if (ahb_address_valid) begin
        ahb_resp[ahb_address_phase.tag] = 2'd2;
        ahb_rdata[ahb_address_phase.tag] = 32'd0;
        ahb_done[ahb_address_phase.tag] = 1'b1;
      end
      ahb_data_valid    = 1'b0;
      ahb_address_valid = 1'b0;
      ahb_error_first   = 1'b0;
      ahb_wait_count    = 0;
      ahb_hsel   <= 1'b0;
      ahb_htrans <= 2'd0;
    end else if (ahb_hreadyout === 1'b1) begin

      // data phase ends
      if (ahb_data_valid) begin
        if (ahb_hresp === 1'b1 && !ahb_error_first)
          fail($sformatf("one-cycle ERROR response at address %h", ahb_data_phase.address));
        if (!ahb_data_phase.write && ahb_hresp !== 1'b1 && $isunknown(ahb_hrdata))
          fail($sformatf("unknown read data at address %h", ahb_data_phase.address));
        ahb_resp[ahb_data_phase.tag]  = (ahb_hresp === 1'b1) ? 2'd1 : 2'd0;
        ahb_rdata[ahb_data_phase.tag] = ahb_hrdata;
        ahb_done[ahb_data_phase.tag]  = 1'b1;
        if (ahb_data_phase.write && ahb_data_phase.address == REG_DOORBELL && ahb_hresp !== 1'b1)
          doorbell_cycle = dma_cycle;
      end

      // address phase moves to data phase
      ahb_data_valid = ahb_address_valid;
      ahb_data_phase = ahb_address_phase;
      if (ahb_address_valid && ahb_address_phase.write)
        ahb_hwdata <= ahb_address_phase.data;

      // next address phase
      if (ahb_queue.size() > 0 && (fabric_rst_n || ahb_force_issue)) begin
        ahb_address_phase = ahb_queue.pop_front();
        ahb_address_valid = 1'b1;
        ahb_hsel   <= 1'b1;
        ahb_htrans <= 2'd2;
        ahb_haddr  <= ahb_address_phase.address;
        ahb_hwrite <= ahb_address_phase.write;
        ahb_hsize  <= ahb_address_phase.size;
      end else begin
        ahb_address_valid = 1'b0;
        ahb_hsel   <= 1'b0;
        ahb_htrans <= 2'd0;
      end
      ahb_error_first = 1'b0;
      ahb_wait_count  = 0;
    end else if (ahb_hreadyout === 1'b0) begin

      // wait states are allowed only while the front end leaves reset
      if (ahb_data_valid && !ahb_data_phase.write && ahb_hresp !== 1'b1 && fabric_up_cycles > 8)
        fail($sformatf("wait state on a read of address %h", ahb_data_phase.address));
      ahb_error_first = ahb_hresp === 1'b1;
      ahb_wait_count++;
    end
  end

  function automatic int unsigned ahb_post(bit write, bit [11:0] address, bit [31:0] data,
                                           bit [2:0] size = 3'd2);
    ahb_request_t request;
    request.write   = write;
    request.address = address;
    request.data    = data;
    request.size    = size;
    request.tag     = ahb_next_tag;
    ahb_next_tag++;
    ahb_queue.push_back(request);
    return request.tag;
  endfunction

  task automatic ahb_wait(input int unsigned tag, output bit [1:0] resp, output bit [31:0] data);
    while (!ahb_done.exists(tag))
      @(posedge fabric_clk);
    resp = ahb_resp[tag];
    data = ahb_rdata[tag];
    ahb_done.delete(tag);
    ahb_resp.delete(tag);
    ahb_rdata.delete(tag);
  endtask

  task automatic ahb_write(input bit [11:0] address, input bit [31:0] data, output bit [1:0] resp);
    bit [31:0] unused;
    ahb_wait(ahb_post(1'b1, address, data), resp, unused);
  endtask

  task automatic ahb_read(input bit [11:0] address, output bit [31:0] data, output bit [1:0] resp);
    ahb_wait(ahb_post(1'b0, address, 32'd0), resp, data);
  endtask

  task automatic write_register(input bit [11:0] address, input bit [31:0] data);
    bit [1:0] resp;
    ahb_write(address, data, resp);
    if (resp != 2'd0)
      fail($sformatf("write of register %h answered %0d", address, resp));
  endtask

  task automatic read_register(input bit [11:0] address, output bit [31:0] data);
    bit [1:0] resp;
    ahb_read(address, data, resp);
    if (resp != 2'd0)
      fail($sformatf("read of register %h answered %0d", address, resp));
  endtask

  // =========================================================================
  // Descriptors and completions
  // =========================================================================

  bit [255:0] desc_words  [$];
  int         desc_expect [$];
  int         desc_state  [$];
  int         desc_code   [$];
  int         desc_id     [$];
  longint     desc_done_cycle [$];

  int         event_kind  [$];
  int         event_index [$];
  bit [45:0]  hw_line     [$];
  bit [511:0] hw_data     [$];
  bit [63:0]  hw_strb     [$];
  bit [55:0]  remap_key   [$];
  bit [39:0]  remap_ppn   [$];

  int         id_serial [64];
  bit         id_busy   [64];
  int         next_id = 0;
  int         outstanding = 0;
  bit [31:0]  desc_register [8];
  bit         desc_register_known [8];
  bit         poller_enable = 1'b0;
  bit         submit_busy = 1'b0;
  int         completions_seen = 0;

  // Completion order. Descriptors below order_floor were pending at the
  // last DMA reset, so a later descriptor may complete ahead of them.
  bit         check_completion_order = 1'b0;
  int         order_floor = 0;

  // Translation of a virtual line by the table as it stands now
  function automatic bit [45:0] current_physical(bit [19:0] pasid, bit [41:0] vline);
    bit [55:0] key;
    key = {pasid, vline[41:6]};
    if (page_table.ppn.exists(key))
      return {page_table.ppn[key], vline[5:0]};
    return {40'd0, vline[5:0]};
  endfunction

  // Expected code from the page table and the injected bus errors
  function automatic int predict_code(bit [255:0] words);
    bit fault;
    bit bus;
    model.decode(words);
    if (model.malformed())
      return CODE_DESCRIPTOR_ERROR;
    model.expand();
    fault = 1'b0;
    bus   = 1'b0;
    foreach (model.burst_vline[n]) begin
      if (page_table.fails(model.pasid, model.burst_vline[n][41:6], model.dir))
        fault = 1'b1;
      for (int k = 0; k <= int'(model.burst_len[n]); k++)
        if (bus_error_line.exists(current_physical(model.pasid, model.burst_vline[n] + 42'(k))))
          bus = 1'b1;
    end
    if (fault && bus)
      return CODE_ANY;
    if (fault)
      return CODE_TRANSLATION_FAULT;
    if (bus)
      return CODE_BUS_ERROR;
    return CODE_OK;
  endfunction

  // Bursts and byte lanes the descriptor may produce; with a page key only
  // that page's bursts are added (after a remap).
  function automatic void allow_descriptor(bit [255:0] words, bit only_page, bit [55:0] page_key);
    bit [45:0] pline;
    bit [55:0] key;
    model.decode(words);
    model.expand();
    foreach (model.burst_vline[n]) begin
      if (only_page && {model.pasid, model.burst_vline[n][41:6]} != page_key)
        continue;
      pline = current_physical(model.pasid, model.burst_vline[n]);
      key = {model.dir, 1'b0, pline, model.burst_len[n], 5'd0};
      allowed_burst[key] = allowed_burst.exists(key) ? allowed_burst[key] + 1 : 1;
    end
    foreach (model.line_vline[n]) begin
      if (only_page && {model.pasid, model.line_vline[n][41:6]} != page_key)
        continue;
      pline = current_physical(model.pasid, model.line_vline[n]);
      if (model.dir) begin
        host_allowed[pline] = (host_allowed.exists(pline) ? host_allowed[pline] : 64'd0)
                              | model.line_mask[n];
      end else begin
        sp_allowed[46'(model.line_sp[n])] = (sp_allowed.exists(46'(model.line_sp[n]))
                                             ? sp_allowed[46'(model.line_sp[n])] : 64'd0)
                                            | model.line_mask[n];
      end
    end
  endfunction

  function automatic bit [255:0] make_desc(bit dir, bit [19:0] pasid, bit [47:0] base,
                                           int row_bytes, bit [19:0] sp, int count1, int count2,
                                           int count3, bit [31:0] stride1, bit [31:0] stride2,
                                           bit [31:0] stride3);
    model.dir       = dir;
    model.pasid     = pasid;
    model.host_base = base;
    model.row_bytes = 16'(row_bytes);
    model.sp_base   = sp;
    model.count1    = 12'(count1);
    model.count2    = 12'(count2);
    model.count3    = 12'(count3);
    model.stride1   = stride1;
    model.stride2   = stride2;
    model.stride3   = stride3;
    return model.encode();
  endfunction

  function automatic int desc_lines(bit [255:0] words);
    model.decode(words);
    model.expand();
    return model.line_vline.size();
  endfunction

  // Writes the descriptor words that changed and rings the doorbell. The
  // descriptor is recorded before the doorbell, because the design may issue
  // its first burst, or post its completion, before the doorbell response is
  // seen here; a refused doorbell takes the record back.
  // Returns the serial, or -1 when the doorbell was refused.
  task automatic submit_raw(input bit [255:0] words, input int expect_code, output int serial,
                            output bit [1:0] doorbell_resp);
    int unsigned tags [$];
    int unsigned doorbell_tag;
    bit [1:0]    resp;
    bit [31:0]   unused;
    while (submit_busy || outstanding >= 64)
      @(posedge fabric_clk);
    submit_busy = 1'b1;
    serial = record_descriptor(words, expect_code);
    for (int w = 0; w < 8; w++) begin
      if (!desc_register_known[w] || desc_register[w] != words[32*w +: 32]) begin
        tags.push_back(ahb_post(1'b1, REG_DESC0 + 12'(4 * w), words[32*w +: 32]));
        desc_register[w]       = words[32*w +: 32];
        desc_register_known[w] = 1'b1;
      end
    end
    doorbell_tag = ahb_post(1'b1, REG_DOORBELL, 32'd1);
    foreach (tags[n]) begin
      ahb_wait(tags[n], resp, unused);
      if (resp != 2'd0)
        for (int w = 0; w < 8; w++)
          desc_register_known[w] = 1'b0;
    end
    ahb_wait(doorbell_tag, doorbell_resp, unused);
    if (doorbell_resp == 2'd0 && !desc_register_known[0])
      fail("doorbell taken after a refused descriptor word write");
    if (doorbell_resp != 2'd0) begin
      withdraw_descriptor(serial);
      serial = -1;
    end
    submit_busy = 1'b0;
  endtask

  function automatic int record_descriptor(bit [255:0] words, int expect_code);
    int serial;
    serial = desc_words.size();
    desc_words.push_back(words);
    desc_expect.push_back(expect_code == CODE_PREDICT ? predict_code(words) : expect_code);
    desc_state.push_back(STATE_PENDING);
    desc_code.push_back(-1);
    desc_id.push_back(next_id);
    desc_done_cycle.push_back(0);
    if (id_busy[next_id])
      fail($sformatf("identifier %0d given again while its completion is pending", next_id));
    id_busy[next_id]   = 1'b1;
    id_serial[next_id] = serial;
    next_id = (next_id + 1) % 64;
    outstanding++;
    event_kind.push_back(EVENT_DESCRIPTOR);
    event_index.push_back(serial);
    allow_descriptor(words, 1'b0, 56'd0);
    return serial;
  endfunction

  // Takes back the last record after a refused doorbell.
  function automatic void withdraw_descriptor(int serial);
    int id;
    id = desc_id[serial];
    if (desc_state[serial] != STATE_PENDING)
      fail($sformatf("refused descriptor %0d completed", serial));
    id_busy[id] = 1'b0;
    next_id = id;
    outstanding--;
    desc_words.pop_back();
    desc_expect.pop_back();
    desc_state.pop_back();
    desc_code.pop_back();
    desc_id.pop_back();
    desc_done_cycle.pop_back();
    for (int e = event_kind.size() - 1; e >= 0; e--)
      if (event_kind[e] == EVENT_DESCRIPTOR && event_index[e] == serial) begin
        event_kind.delete(e);
        event_index.delete(e);
        break;
      end
  endfunction

  task automatic submit(input bit [255:0] words, input int expect_code, output int serial);
    bit [1:0] resp;
    submit_raw(words, expect_code, serial, resp);
    if (resp != 2'd0)
      fail($sformatf("doorbell answered %0d with %0d descriptors outstanding", resp, outstanding));
  endtask

  function automatic void handle_completion(bit [31:0] value);
    int id;
    int code;
    int serial;
    if (!value[31])
      return;
    id   = int'(value[5:0]);
    code = int'(value[19:16]);
    completions_seen++;
    if (!id_busy[id]) begin
      fail($sformatf("completion for identifier %0d, which has none pending", id));
      return;
    end
    serial = id_serial[id];
    if (check_completion_order)
      for (int i = 0; i < 64; i++)
        if (id_busy[i] && id_serial[i] < serial && (serial < order_floor || id_serial[i] >= order_floor)) begin
          fail($sformatf("completion of descriptor %0d (id %0d) read while older descriptor %0d (id %0d) is pending",
                         serial, id, id_serial[i], i));
          break;
        end
    id_busy[id] = 1'b0;
    outstanding--;
    desc_state[serial]      = STATE_DONE;
    desc_code[serial]       = code;
    desc_done_cycle[serial] = dma_cycle;
    if (desc_expect[serial] == CODE_ANY) begin
      if (code != CODE_TRANSLATION_FAULT && code != CODE_BUS_ERROR)
        fail($sformatf("descriptor %0d (id %0d) completed with code %0d, expected 1 or 3",
                       serial, id, code));
    end else if (code != desc_expect[serial]) begin
      fail($sformatf("descriptor %0d (id %0d) completed with code %0d, expected %0d",
                     serial, id, code, desc_expect[serial]));
    end
  endfunction

  // Pops completions while irq is high, and now and then without it.
  initial begin : completion_poller
    bit [31:0] value;
    bit [1:0]  resp;
    int        idle;
    idle = 0;
    forever begin
      @(posedge fabric_clk);
      idle++;
      if (poller_enable && fabric_rst_n && (irq === 1'b1 || (outstanding > 0 && idle >= 64))) begin
        idle = 0;
        ahb_read(REG_COMPLETION, value, resp);
        // The read popped the entry even if a reset began meanwhile
        if (resp == 2'd0)
          handle_completion(value);
      end
    end
  end

  task automatic drain_completions();
    bit [31:0] value;
    bit [1:0]  resp;
    forever begin
      ahb_read(REG_COMPLETION, value, resp);
      if (resp != 2'd0)
        fail("COMPLETION read answered ERROR");
      if (!value[31])
        break;
      handle_completion(value);
    end
  endtask

  task automatic wait_idle(input longint timeout_cycles);
    longint start;
    start = dma_cycle;
    while (outstanding > 0 && dma_cycle - start < timeout_cycles)
      @(posedge dma_clk);
    if (outstanding > 0) begin
      fail($sformatf("%0d descriptors still pending after %0d cycles", outstanding, timeout_cycles));
      for (int i = 0; i < 64; i++)
        if (id_busy[i])
          $display("  pending id %0d descriptor %0d", i, id_serial[i]);
    end
  endtask

  task automatic wait_descriptor(input int serial, input longint timeout_cycles);
    longint start;
    start = dma_cycle;
    while (desc_state[serial] == STATE_PENDING && dma_cycle - start < timeout_cycles)
      @(posedge dma_clk);
    if (desc_state[serial] == STATE_PENDING)
      fail($sformatf("descriptor %0d not complete after %0d cycles", serial, timeout_cycles));
  endtask

  // Every pending descriptor is given up as aborted.
  function automatic void abort_pending();
    for (int i = 0; i < 64; i++) begin
      if (id_busy[i]) begin
        desc_state[id_serial[i]] = STATE_ABORTED;
        id_busy[i] = 1'b0;
      end
    end
    outstanding = 0;
  endfunction

  // =========================================================================
  // Pages and host memory
  // =========================================================================

  function automatic void add_page_with(bit [19:0] pasid, bit [35:0] vpn, bit [39:0] ppn,
                                        bit present, bit read_ok, bit write_ok, int mode);
    page_table.add(pasid, vpn, ppn, present, read_ok, write_ok, mode);
    if (!model_ppn.exists({pasid, vpn}))
      model_ppn[{pasid, vpn}] = ppn;
  endfunction

  function automatic void add_page(bit [19:0] pasid, bit [35:0] vpn, bit [39:0] ppn,
                                   bit present, int mode);
    add_page_with(pasid, vpn, ppn, present, present, present, mode);
  endfunction

  function automatic void add_pages(bit [19:0] pasid, bit [35:0] vpn, int count, bit [39:0] ppn);
    for (int i = 0; i < count; i++)
      add_page(pasid, vpn + 36'(i), ppn + 40'(i), 1'b1, tdma_page_table::MAP_ON_REQUEST);
  endfunction

  // A descriptor still waiting for its translation at the invalidation is
  // translated afterwards, so its remap event goes in ahead of it.
  int remap_before_serial = -1;

  function automatic void remap_page(bit [19:0] pasid, bit [35:0] vpn, bit [39:0] ppn);
    int position;
    page_table.remap(pasid, vpn, ppn);
    remap_key.push_back({pasid, vpn});
    remap_ppn.push_back(ppn);
    position = event_kind.size();
    if (remap_before_serial >= 0)
      foreach (event_kind[e])
        if (event_kind[e] == EVENT_DESCRIPTOR && event_index[e] == remap_before_serial) begin
          position = e;
          break;
        end
    event_kind.insert(position, EVENT_REMAP);
    event_index.insert(position, remap_key.size() - 1);
    for (int i = 0; i < 64; i++)
      if (id_busy[i])
        allow_descriptor(desc_words[id_serial[i]], 1'b1, {pasid, vpn});
  endfunction

  function automatic void host_write(bit [45:0] line, bit [511:0] data, bit [63:0] strobe);
    host_actual.write_line(line, data, strobe);
    hw_line.push_back(line);
    hw_data.push_back(data);
    hw_strb.push_back(strobe);
    event_kind.push_back(EVENT_HOST_WRITE);
    event_index.push_back(hw_line.size() - 1);
  endfunction

  function automatic bit [47:0] vaddr(bit [35:0] vpn, int offset);
    return {vpn, 12'd0} + 48'(offset);
  endfunction

  // =========================================================================
  // Final scoreboard
  // =========================================================================

  function automatic int compare_memory(string name, tdma_line_memory actual,
                                        tdma_line_memory expected);
    int mismatches;
    bit [45:0] keys [$];
    mismatches = 0;
    foreach (actual.data[k])
      keys.push_back(k);
    foreach (expected.data[k])
      if (!actual.data.exists(k))
        keys.push_back(k);
    foreach (keys[n]) begin
      bit [511:0] a;
      bit [511:0] e;
      bit [63:0]  care;
      bit [63:0]  wrong;
      a = actual.read_line(keys[n]);
      e = expected.read_line(keys[n]);
      care = expected.care_mask(keys[n]);
      wrong = 64'd0;
      for (int b = 0; b < 64; b++)
        if (care[b] && a[8*b +: 8] != e[8*b +: 8])
          wrong[b] = 1'b1;
      if (wrong != 64'd0) begin
        mismatches++;
        if (mismatches <= 8)
          fail($sformatf("%s line %h differs in bytes %h", name, keys[n], wrong));
      end
    end
    return mismatches;
  endfunction

  task automatic check_results();
    tdma_line_memory host_expected;
    tdma_line_memory sp_expected;
    int host_wrong;
    int sp_wrong;
    int moved_lines;
    host_expected = new(HOST_SALT);
    sp_expected   = new(SP_SALT);
    model.ppn_map = model_ppn;
    moved_lines = 0;
    foreach (event_kind[e]) begin
      case (event_kind[e])
        EVENT_DESCRIPTOR: begin
          int serial;
          bit moved;
          serial = event_index[e];
          model.decode(desc_words[serial]);
          model.expand();
          if (desc_state[serial] == STATE_DONE && desc_code[serial] == CODE_DESCRIPTOR_ERROR)
            continue;
          moved = desc_state[serial] == STATE_DONE && desc_code[serial] == CODE_OK;
          model.apply(host_expected, sp_expected, moved);
          if (!model.dir && moved) begin
            moved_lines += model.line_vline.size();
            if (check_sp_once)
              foreach (model.line_sp[n])
                if (!sp_write_count.exists(46'(model.line_sp[n])) ||
                    sp_write_count[46'(model.line_sp[n])] != 1)
                  fail($sformatf("scratchpad line %h of descriptor %0d written %0d times",
                                 model.line_sp[n], serial,
                                 sp_write_count.exists(46'(model.line_sp[n]))
                                 ? sp_write_count[46'(model.line_sp[n])] : 0));
          end

          // an errored beat leaves its scratchpad line as it was
          if (!model.dir && desc_state[serial] == STATE_DONE && desc_code[serial] == CODE_BUS_ERROR)
            foreach (model.line_vline[n])
              if (bus_error_line.exists(model.physical(model.line_vline[n]))) begin
                bit [45:0] sp_line;
                sp_line = 46'(model.line_sp[n]);
                if (sp_expected.care.exists(sp_line))
                  sp_expected.care[sp_line] = sp_expected.care[sp_line] | model.line_mask[n];
              end
        end
        EVENT_HOST_WRITE:
          host_expected.write_line(hw_line[event_index[e]], hw_data[event_index[e]],
                                   hw_strb[event_index[e]]);
        default:
          model.ppn_map[remap_key[event_index[e]]] = remap_ppn[event_index[e]];
      endcase
    end
    host_wrong = compare_memory("host", host_actual, host_expected);
    sp_wrong   = compare_memory("scratchpad", sp_actual, sp_expected);
    $display("scoreboard: %0d descriptors, %0d read lines checked, host lines wrong %0d, scratchpad lines wrong %0d",
             desc_words.size(), moved_lines, host_wrong, sp_wrong);
  endtask

  task automatic wait_link_quiet(input int timeout_cycles);
    int waited;
    bit busy;
    waited = 0;
    do begin
      busy = read_order.size() > 0 || aw_line_q.size() > 0 || b_due_q.size() > 0 ||
             ats_outstanding > 0 || prq_outstanding() > 0 || spr_due_q.size() > 0;
      if (busy)
        @(posedge dma_clk);
      waited++;
    end while (busy && waited < timeout_cycles);
    if (busy)
      fail($sformatf("link not quiet: %0d reads, %0d writes, %0d B, %0d ATS, %0d page requests outstanding",
                     read_order.size(), aw_line_q.size(), b_due_q.size(), ats_outstanding,
                     prq_outstanding()));
  endtask

  // Waits for the traffic to end and checks the queue and the scoreboard.
  task automatic settle_run();
    bit [31:0] status;
    wait_idle(200000);
    wait_link_quiet(20000);

    // no invalidation left without its done
    for (int waited = 0; inv_in_progress && waited < 1000; waited++)
      @(posedge dma_clk);
    if (inv_in_progress)
      fail($sformatf("invalidation accepted at cycle %0d still not done at the end of the run",
                     inv_accept_cycle));

    poller_enable = 1'b0;
    repeat (20) @(posedge fabric_clk);
    drain_completions();
    read_register(REG_STATUS, status);
    if (status[6:0] != 7'd64)
      fail($sformatf("QUEUE_FREE %0d at the end, expected 64", status[6:0]));
    if (status[30:24] != 7'd0)
      fail($sformatf("CPL_COUNT %0d at the end, expected 0", status[30:24]));
    check_results();
  endtask

  task automatic finish_run();
    settle_run();
    $display("FIGURE cycles %0d", dma_cycle);
    $display("run %s: %0d descriptors, %0d AR, %0d AW, %0d ATS requests, %0d page requests, %0d invalidations, %0d errors",
             test_name, desc_words.size(), ar_count, aw_count, ats_request_count, prq_request_count,
             inv_done_count, error_count);
    if (error_count == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL (%0d errors)", error_count);
    $finish;
  endtask

  initial begin : watchdog
    longint limit;
    #1;
    limit = watchdog_ns;
    while ($time < limit) begin
      #1000;
      limit = watchdog_ns;
    end
    fail($sformatf("watchdog: run %s still going at %0d ns", test_name, $time));
    for (int i = 0; i < 64; i++)
      if (id_busy[i])
        $display("  pending id %0d descriptor %0d", i, id_serial[i]);
    $display("BENCH FAIL (watchdog)");
    $finish;
  end

  // =========================================================================
  // Common steps
  // =========================================================================

  // Reads STATUS until the DMA domain is out of reset.
  task automatic wait_dma_ready(input int timeout_cycles);
    bit [31:0] status;
    int tries;
    tries = 0;
    do begin
      read_register(REG_STATUS, status);
      tries++;
    end while (status[16] && tries < timeout_cycles);
    if (status[16])
      fail("STATUS.DMA_RESET still set");
  endtask

  task automatic resync_status();
    bit [31:0] status;
    read_register(REG_STATUS, status);
    next_id = int'(status[13:8]);
  endtask

  task automatic power_on();
    dma_rst_n    = 1'b0;
    fabric_rst_n = 1'b0;
    #40.3;
    fabric_rst_n = 1'b1;
    #3.1;
    dma_rst_n = 1'b1;
    repeat (4) @(posedge fabric_clk);

    // The fabric reset clears DESC0 to DESC7, so a later run in the same
    // simulation must write every word again.
    for (int w = 0; w < 8; w++)
      desc_register_known[w] = 1'b0;
    wait_dma_ready(200);
    resync_status();
    write_register(REG_IRQ_ENABLE, 32'd1);
    poller_enable = 1'b1;
  endtask

  // Read pool, write pool and scratchpad areas never overlap between
  // directions, so the order between a read and a write stays free.
  localparam bit [39:0] READ_PPN_BASE   = 40'h0_0010_0000;
  localparam bit [39:0] WRITE_PPN_BASE  = 40'h0_0020_0000;
  localparam bit [19:0] SP_READ_BASE    = 20'h00000;
  localparam bit [19:0] SP_WRITE_BASE   = 20'h80000;

  bit [19:0] sp_read_cursor  = SP_READ_BASE;
  bit [19:0] sp_write_cursor = SP_WRITE_BASE;

  function automatic bit [19:0] take_read_sp(int lines);
    bit [19:0] start;
    start = sp_read_cursor;
    sp_read_cursor = sp_read_cursor + 20'(lines);
    return start;
  endfunction

  function automatic bit [19:0] take_write_sp(int lines);
    bit [19:0] start;
    start = sp_write_cursor;
    sp_write_cursor = sp_write_cursor + 20'(lines);
    return start;
  endfunction

  // Read or write tile of rows of row_bytes at stride, repeated count2 times
  // at stride2, sized for the scratchpad cursor of its direction.
  task automatic submit_tile(input bit dir, input bit [19:0] pasid, input bit [47:0] base,
                             input int row_bytes, input int rows, input bit [31:0] stride,
                             input int expect_code, output int serial, input int count2 = 1,
                             input bit [31:0] stride2 = 0);
    bit [255:0] words;
    int lines;
    words = make_desc(dir, pasid, base, row_bytes, 20'd0, rows, count2, 1, stride, stride2, 0);
    lines = desc_lines(words);
    words = make_desc(dir, pasid, base, row_bytes, dir ? take_write_sp(lines) : take_read_sp(lines),
                      rows, count2, 1, stride, stride2, 0);
    submit(words, expect_code, serial);
  endtask

  function automatic real rate(longint count, longint cycles);
    if (cycles <= 0)
      return 0.0;
    return real'(count) / real'(cycles);
  endfunction

  // =========================================================================
  // Helpers for the runs
  // =========================================================================

  task automatic wait_cycles(input int count);
    repeat (count) @(posedge dma_clk);
  endtask

  task automatic wait_until_prq(input bit [19:0] pasid, input bit [35:0] vpn, input int timeout_cycles);
    int waited;
    waited = 0;
    while (!prq_seen_cycle.exists({pasid, vpn}) && waited < timeout_cycles) begin
      @(posedge dma_clk);
      waited++;
    end
    if (!prq_seen_cycle.exists({pasid, vpn}))
      fail($sformatf("no page request for page %h within %0d cycles", vpn, timeout_cycles));
  endtask

  task automatic wait_until_ats(input bit [19:0] pasid, input bit [35:0] vpn, input int timeout_cycles);
    int waited;
    waited = 0;
    while (!ats_seen_cycle.exists({pasid, vpn}) && waited < timeout_cycles) begin
      @(posedge dma_clk);
      waited++;
    end
    if (!ats_seen_cycle.exists({pasid, vpn}))
      fail($sformatf("no ATS request for page %h within %0d cycles", vpn, timeout_cycles));
  endtask

  task automatic wait_aw_count(input longint target, input int timeout_cycles);
    int waited;
    waited = 0;
    while (aw_count < target && waited < timeout_cycles) begin
      @(posedge dma_clk);
      waited++;
    end
    if (aw_count < target)
      fail($sformatf("AW number %0d not seen within %0d cycles", target, timeout_cycles));
  endtask

  // Waits until the bursts of a write have had their B responses. The
  // completion itself may wait behind an older parked descriptor, because
  // the order of completions between descriptors is free.
  task automatic wait_write_landed(input longint aw_before, input bit [255:0] words,
                                   input int timeout_cycles);
    int waited;
    int bursts;
    model.decode(words);
    model.expand();
    bursts = model.burst_vline.size();
    waited = 0;
    while (!(aw_count >= aw_before + bursts && aw_line_q.size() == 0 && b_due_q.size() == 0)
           && waited < timeout_cycles) begin
      @(posedge dma_clk);
      waited++;
    end
    if (waited >= timeout_cycles)
      fail($sformatf("write bursts not answered within %0d cycles", timeout_cycles));
  endtask

  // Random tile inside a region of pages, 4-D now and then
  function automatic bit [255:0] random_tile(bit dir, bit [19:0] pasid, bit [35:0] vpn, int pages,
                                             int max_bytes);
    int row_bytes;
    int count1;
    int count2;
    int stride1;
    int stride2;
    int span;
    int offset;
    bit [255:0] words;
    row_bytes = random_range(1, max_bytes);
    count1    = random_range(1, 4);
    count2    = chance(25) ? 2 : 1;
    stride1   = row_bytes + random_range(0, 3) * 64 + random_range(0, 63);
    stride2   = count1 * stride1 + random_range(0, 512);
    span      = (count2 - 1) * stride2 + (count1 - 1) * stride1 + row_bytes;
    if (span >= pages * 4096) begin
      count1  = 1;
      count2  = 1;
      span    = row_bytes;
    end
    offset = random_range(0, pages * 4096 - span);
    words  = make_desc(dir, pasid, vaddr(vpn, offset), row_bytes, 20'd0, count1, count2, 1,
                       stride1, stride2, 0);
    words  = make_desc(dir, pasid, vaddr(vpn, offset), row_bytes,
                       dir ? take_write_sp(desc_lines(words)) : take_read_sp(desc_lines(words)),
                       count1, count2, 1, stride1, stride2, 0);
    return words;
  endfunction

  // =========================================================================
  // Run 1: sustained workload in both directions
  // =========================================================================

  // Link: R 400 cycles after AR, B 400 cycles after the last W beat. ATS
  // round trip 400 cycles. Page response 1,000 cycles after the page
  // request. Scratchpad read 8 cycles. Each direction has its own stream
  // of 64 KB tiles, sixteen page-aligned 4 KB rows, so every burst is 8
  // lines. The window of 300,000 cycles holds one read-page fault and
  // one write-page fault, one fault in each direction per 4,096 pages as the
  // specification's workload states. The window opens after the first pass
  // over the 48 pages of each direction, whose first-touch translations the
  // rates run measures.
  task automatic test_workload();
    localparam bit [19:0] PASID       = 20'h00042;
    localparam bit [35:0] READ_VPN    = 36'h0_0001_0000;
    localparam bit [35:0] WRITE_VPN   = 36'h0_0002_0000;
    localparam bit [35:0] FAULT_VPN   = 36'h0_0003_0000;
    localparam int        FAULT_SPAN  = 256;
    localparam int        FAULT_ROW   = 8;
    localparam int        POOL_TILES  = 3;
    localparam longint    WARM_UP     = 10000;
    localparam longint    WINDOW      = 300000;
    longint    window_start;
    longint    window_end;
    longint    spw_start;
    longint    w_start;
    longint    pending_sum;
    longint    slice_spw;
    longint    slice_w;
    int        serial;
    int        tile;
    int        faults;
    bit [35:0] tile_vpn;

    read_latency  = 400;
    read_jitter   = 0;
    write_latency = 400;
    ats_latency   = 400;
    ats_jitter    = 0;
    prq_latency   = 1000;
    prq_jitter    = 0;
    spr_latency   = 8;
    watchdog_ns   = 400000;
    power_on();
    add_pages(PASID, READ_VPN, 16 * POOL_TILES, READ_PPN_BASE);
    add_pages(PASID, WRITE_VPN, 16 * POOL_TILES, WRITE_PPN_BASE);

    window_start = dma_cycle + WARM_UP;
    window_end   = window_start + WINDOW;
    fork
      begin
        while (dma_cycle < window_start)
          @(posedge dma_clk);
        spw_start = spw_count;
        w_start   = w_count;
        slice_spw = spw_count;
        slice_w   = w_count;
        pending_sum = 0;
        while (dma_cycle < window_end) begin
          @(posedge dma_clk);
          pending_sum += outstanding;
          if ((dma_cycle - window_start) % 20000 == 0) begin
            $display("workload cycles %0d to %0d: %0d read lines, %0d write lines", dma_cycle - 20000,
                     dma_cycle, spw_count - slice_spw, w_count - slice_w);
            slice_spw = spw_count;
            slice_w   = w_count;
          end
        end
        for (int dir = 0; dir < 2; dir++)
          if (prq_seen_cycle.exists({PASID, FAULT_VPN + 36'(FAULT_SPAN * dir + FAULT_ROW)}))
            $display("workload %s-page fault: page request at cycle %0d", dir ? "write" : "read",
                     prq_seen_cycle[{PASID, FAULT_VPN + 36'(FAULT_SPAN * dir + FAULT_ROW)}]);
        $display("workload window: cycles %0d to %0d, %0d read lines, %0d write lines, %0.1f descriptors pending on average",
                 window_start, window_end, spw_count - spw_start, w_count - w_start,
                 real'(pending_sum) / real'(WINDOW));
        $display("FIGURE read_lines_per_cycle %0.4f", rate(spw_count - spw_start, WINDOW));
        $display("FIGURE write_lines_per_cycle %0.4f", rate(w_count - w_start, WINDOW));
      end
    join_none

    // Submission runs past the window end, so the window sees no drain.
    // Read and write tiles go in turn because completions are posted in
    // submission order, and a run of one direction in the queue would hold
    // the identifiers of the other until the run completes.
    tile = 0;
    faults = 0;
    while (dma_cycle < window_end + 1000) begin
      for (int dir = 0; dir < 2; dir++) begin
        tile_vpn = (dir ? WRITE_VPN : READ_VPN) + 36'(16 * (tile % POOL_TILES));

        // fresh region with one faulting page, once per direction in the window
        if (dma_cycle > window_start + 40000 + 150000 * dir && faults[dir] == 1'b0) begin
          faults[dir] = 1'b1;
          tile_vpn = FAULT_VPN + 36'(FAULT_SPAN * dir);
          for (int page = 0; page < 16; page++)
            add_page(PASID, tile_vpn + 36'(page),
                     (dir ? WRITE_PPN_BASE : READ_PPN_BASE) + 40'h1000 + 40'(page), page != FAULT_ROW,
                     tdma_page_table::MAP_ON_REQUEST);
        end
        submit_tile(dir[0], PASID, vaddr(tile_vpn, 0), 4096, 16, 32'd4096, CODE_PREDICT, serial);
      end
      tile++;
    end
    if (faults != 3)
      fail("workload ended before both faults were placed");
  endtask

  // =========================================================================
  // Run 2: aliasing, ordering, history merges and dispatch hand-over
  // =========================================================================

  task automatic test_alias();
    localparam bit [19:0] PASID = 20'h00015;
    localparam int STEAL_ATTEMPTS = 3;
    bit [39:0] page_x;
    bit [39:0] page_y;
    int serial_a;
    int serial_b;
    int serial_r;
    int serial_w;
    int serial_c;
    int serial_d;
    longint aws;
    longint ars;
    bit [255:0] words;

    read_latency  = 60;
    write_latency = 30;
    ats_latency   = 40;
    prq_latency   = 50;
    watchdog_ns   = 100000;
    power_on();

    // Older write parked on P, younger write through Q to the same line
    // while W is held low, so the younger line waits past the lookup point.
    page_x = WRITE_PPN_BASE + 40'h300;
    add_page(PASID, 36'h100, page_x, 1'b0, tdma_page_table::MAP_ON_REQUEST);
    add_page(PASID, 36'h101, page_x, 1'b1, tdma_page_table::MAP_ON_REQUEST);
    prq_hold_key[{PASID, 36'h100}] = 1'b1;
    submit(make_desc(1'b1, PASID, vaddr(36'h100, 3 * 64), 128, take_write_sp(2), 1, 1, 1, 0, 0, 0),
           CODE_OK, serial_a);
    wait_until_prq(PASID, 36'h100, 2000);
    aws = aw_count;
    submit(make_desc(1'b1, PASID, vaddr(36'h101, 3 * 64 + 16), 64, take_write_sp(2), 1, 1, 1, 0, 0, 0),
           CODE_OK, serial_b);
    wait_aw_count(aws + 1, 2000);
    wready_hold = 1'b1;
    prq_hold_key.delete({PASID, 36'h100});
    wait_aw_count(aws + 2, 4000);
    wait_cycles(40);
    wready_hold = 1'b0;
    wait_idle(5000);

    // The same with the younger write finished before the replay
    add_page(PASID, 36'h102, page_x, 1'b0, tdma_page_table::MAP_ON_REQUEST);
    prq_hold_key[{PASID, 36'h102}] = 1'b1;
    submit(make_desc(1'b1, PASID, vaddr(36'h102, 20 * 64 + 8), 200, take_write_sp(4), 1, 1, 1, 0, 0, 0),
           CODE_OK, serial_a);
    wait_until_prq(PASID, 36'h102, 2000);
    words = make_desc(1'b1, PASID, vaddr(36'h101, 21 * 64 + 5), 30, take_write_sp(1), 2, 1, 1, 40, 0, 0);
    aws = aw_count;
    submit(words, CODE_OK, serial_b);
    wait_write_landed(aws, words, 4000);
    prq_hold_key.delete({PASID, 36'h102});
    wait_idle(5000);

    // Two parked writes with younger writes after each, the younger group
    // answered first; each replay drops only lanes of writes younger than it.
    add_page(PASID, 36'h103, page_x, 1'b0, tdma_page_table::MAP_ON_REQUEST);
    add_page(PASID, 36'h104, page_x, 1'b0, tdma_page_table::MAP_ON_REQUEST);
    prq_hold_key[{PASID, 36'h103}] = 1'b1;
    prq_hold_key[{PASID, 36'h104}] = 1'b1;
    submit(make_desc(1'b1, PASID, vaddr(36'h103, 40 * 64), 192, take_write_sp(3), 1, 1, 1, 0, 0, 0),
           CODE_OK, serial_a);
    wait_until_prq(PASID, 36'h103, 2000);
    words = make_desc(1'b1, PASID, vaddr(36'h101, 41 * 64), 32, take_write_sp(1), 1, 1, 1, 0, 0, 0);
    aws = aw_count;
    submit(words, CODE_OK, serial_b);
    wait_write_landed(aws, words, 4000);
    submit(make_desc(1'b1, PASID, vaddr(36'h104, 41 * 64 + 16), 96, take_write_sp(2), 1, 1, 1, 0, 0, 0),
           CODE_OK, serial_c);
    wait_until_prq(PASID, 36'h104, 2000);
    words = make_desc(1'b1, PASID, vaddr(36'h101, 42 * 64 + 32), 32, take_write_sp(1), 1, 1, 1, 0, 0, 0);
    aws = aw_count;
    submit(words, CODE_OK, serial_d);
    wait_write_landed(aws, words, 4000);
    prq_hold_key.delete({PASID, 36'h104});
    wait_cycles(300);
    prq_hold_key.delete({PASID, 36'h103});
    wait_idle(8000);

    // invalidations after a read failed with ORDERING
    ordering_invalidation_phase();

    // Replayed read of a line that a younger write reached through an alias.
    // The lookup before its AR matches, so the burst fails without an AR.
    page_y = READ_PPN_BASE + 40'h300;
    add_page(PASID, 36'h200, page_y, 1'b0, tdma_page_table::MAP_ON_REQUEST);
    add_page(PASID, 36'h201, page_y, 1'b1, tdma_page_table::MAP_ON_REQUEST);
    prq_hold_key[{PASID, 36'h200}] = 1'b1;
    submit(make_desc(1'b0, PASID, vaddr(36'h200, 5 * 64), 256, take_read_sp(4), 1, 1, 1, 0, 0, 0),
           CODE_ORDERING, serial_r);
    wait_until_prq(PASID, 36'h200, 2000);
    words = make_desc(1'b1, PASID, vaddr(36'h201, 7 * 64 + 10), 20, take_write_sp(1), 1, 1, 1, 0, 0, 0);
    aws = aw_count;
    submit(words, CODE_OK, serial_w);
    wait_write_landed(aws, words, 4000);
    for (int k = 5; k < 9; k++)
      read_barred[{page_y, 6'(k)}] = 1'b1;
    prq_hold_key.delete({PASID, 36'h200});
    wait_idle(5000);
    read_barred.delete();

    // The same with two parked read bursts, the younger write on the second
    // only: the first issues its AR and the second fails without one.
    add_page(PASID, 36'h206, page_y + 40'd3, 1'b0, tdma_page_table::MAP_ON_REQUEST);
    add_page(PASID, 36'h207, page_y + 40'd3, 1'b1, tdma_page_table::MAP_ON_REQUEST);
    prq_hold_key[{PASID, 36'h206}] = 1'b1;
    submit(make_desc(1'b0, PASID, vaddr(36'h206, 0), 768, take_read_sp(12), 1, 1, 1, 0, 0, 0),
           CODE_ORDERING, serial_r);
    wait_until_prq(PASID, 36'h206, 2000);
    words = make_desc(1'b1, PASID, vaddr(36'h207, 9 * 64), 64, take_write_sp(1), 1, 1, 1, 0, 0, 0);
    aws = aw_count;
    submit(words, CODE_OK, serial_w);
    wait_write_landed(aws, words, 4000);
    for (int k = 8; k < 12; k++)
      read_barred[{page_y + 40'd3, 6'(k)}] = 1'b1;
    ars = ar_count;
    prq_hold_key.delete({PASID, 36'h206});
    wait_idle(5000);
    read_barred.delete();
    if (ar_count != ars + 1)
      fail($sformatf("two-burst replayed read with a younger write on its second burst issued %0d AR, expected 1",
                     ar_count - ars));

    // Replayed read after a younger write to another line: no ordering error
    add_page(PASID, 36'h202, page_y + 40'd1, 1'b0, tdma_page_table::MAP_ON_REQUEST);
    add_page(PASID, 36'h203, page_y + 40'd1, 1'b1, tdma_page_table::MAP_ON_REQUEST);
    prq_hold_key[{PASID, 36'h202}] = 1'b1;
    submit(make_desc(1'b0, PASID, vaddr(36'h202, 2 * 64), 128, take_read_sp(2), 1, 1, 1, 0, 0, 0),
           CODE_OK, serial_r);
    wait_until_prq(PASID, 36'h202, 2000);
    words = make_desc(1'b1, PASID, vaddr(36'h203, 10 * 64), 64, take_write_sp(1), 1, 1, 1, 0, 0, 0);
    aws = aw_count;
    submit(words, CODE_OK, serial_w);
    wait_write_landed(aws, words, 4000);
    prq_hold_key.delete({PASID, 36'h202});
    wait_idle(5000);

    // Replayed read of a line written by an older write: no ordering error
    add_page(PASID, 36'h204, page_y + 40'd2, 1'b0, tdma_page_table::MAP_ON_REQUEST);
    add_page(PASID, 36'h205, page_y + 40'd2, 1'b1, tdma_page_table::MAP_ON_REQUEST);
    words = make_desc(1'b1, PASID, vaddr(36'h205, 3 * 64), 64, take_write_sp(1), 1, 1, 1, 0, 0, 0);
    aws = aw_count;
    submit(words, CODE_OK, serial_w);
    wait_write_landed(aws, words, 4000);
    submit(make_desc(1'b0, PASID, vaddr(36'h204, 3 * 64), 64, take_read_sp(1), 1, 1, 1, 0, 0, 0),
           CODE_OK, serial_r);
    wait_idle(5000);

    // Rows of one write descriptor overlapping in host memory
    add_pages(PASID, 36'h300, 2, WRITE_PPN_BASE + 40'h310);
    submit(make_desc(1'b1, PASID, vaddr(36'h300, 100), 300, take_write_sp(12), 3, 1, 1, 120, 0, 0),
           CODE_OK, serial_w);
    wait_idle(5000);

    // History merges. With a write parked, 8 lines, the same 8 lines again
    // and 8 new lines fill the 16 entries exactly, because each repeated
    // line merges into the open entry of its address. The third write must
    // issue while the park is held.
    add_page(PASID, 36'h400, WRITE_PPN_BASE + 40'h320, 1'b0, tdma_page_table::MAP_ON_REQUEST);
    add_page(PASID, 36'h401, WRITE_PPN_BASE + 40'h321, 1'b1, tdma_page_table::MAP_ON_REQUEST);
    prq_hold_key[{PASID, 36'h400}] = 1'b1;
    submit(make_desc(1'b1, PASID, vaddr(36'h400, 0), 64, take_write_sp(1), 1, 1, 1, 0, 0, 0),
           CODE_OK, serial_a);
    wait_until_prq(PASID, 36'h400, 2000);
    aws = aw_count;
    submit(make_desc(1'b1, PASID, vaddr(36'h401, 0), 512, take_write_sp(8), 1, 1, 1, 0, 0, 0),
           CODE_OK, serial_b);
    submit(make_desc(1'b1, PASID, vaddr(36'h401, 0), 512, take_write_sp(8), 1, 1, 1, 0, 0, 0),
           CODE_OK, serial_c);
    submit(make_desc(1'b1, PASID, vaddr(36'h401, 512), 512, take_write_sp(8), 1, 1, 1, 0, 0, 0),
           CODE_OK, serial_d);
    for (int waited = 0; waited < 3000 && aw_count < aws + 3; waited++)
      @(posedge dma_clk);
    if (aw_count < aws + 3)
      fail("write held at translation with 8 history entries free: repeated lines took new entries");
    prq_hold_key.delete({PASID, 36'h400});
    wait_idle(5000);

    // A replayed read's lookup while W lines stream. With a read parked and
    // a write parked after it, 4 lines are written and then rewritten 32
    // times by one descriptor, and the read is released while that stream
    // passes the lookup point. Each rewritten line must merge into the
    // entry of its address, whatever cycle the read's lookup takes, so 12
    // new lines still fit while the write stays parked. The attempts start
    // the release at different phases of the stream.
    add_page(PASID, 36'h4ff, WRITE_PPN_BASE + 40'h32f, 1'b1, tdma_page_table::MAP_ON_REQUEST);
    for (int attempt = 0; attempt < STEAL_ATTEMPTS; attempt++) begin
      bit [35:0] read_vpn;
      bit [35:0] park_vpn;
      longint    w_before;
      int        waited;
      read_vpn = 36'h410 + 36'(attempt);
      park_vpn = 36'h420 + 36'(attempt);
      add_page(PASID, read_vpn, READ_PPN_BASE + 40'h310 + 40'(attempt), 1'b0,
               tdma_page_table::MAP_ON_REQUEST);
      add_page(PASID, park_vpn, WRITE_PPN_BASE + 40'h340 + 40'(attempt), 1'b0,
               tdma_page_table::MAP_ON_REQUEST);
      prq_hold_key[{PASID, read_vpn}] = 1'b1;
      prq_hold_key[{PASID, park_vpn}] = 1'b1;
      submit(make_desc(1'b0, PASID, vaddr(read_vpn, 0), 64, take_read_sp(1), 1, 1, 1, 0, 0, 0),
             CODE_OK, serial_r);
      wait_until_prq(PASID, read_vpn, 2000);
      submit(make_desc(1'b1, PASID, vaddr(park_vpn, 0), 64, take_write_sp(1), 1, 1, 1, 0, 0, 0),
             CODE_OK, serial_a);
      wait_until_prq(PASID, park_vpn, 2000);
      words = make_desc(1'b1, PASID, vaddr(36'h4ff, 0), 256, take_write_sp(4), 1, 1, 1, 0, 0, 0);
      aws = aw_count;
      submit(words, CODE_OK, serial_b);
      wait_write_landed(aws, words, 4000);

      // the rewrite stream, and the read released inside it
      words = make_desc(1'b1, PASID, vaddr(36'h4ff, 0), 256, take_write_sp(128), 32, 1, 1, 0, 0, 0);
      aws = aw_count;
      w_before = w_count;
      submit(words, CODE_OK, serial_c);
      waited = 0;
      while (w_count < w_before + 4 && waited < 4000) begin
        @(posedge dma_clk);
        waited++;
      end
      wait_cycles(5 * attempt);
      prq_hold_key.delete({PASID, read_vpn});
      wait_write_landed(aws, words, 8000);
      if (w_count != w_before + 128)
        fail($sformatf("rewrite stream moved %0d W beats, expected 128", w_count - w_before));

      // 12 new lines
      words = make_desc(1'b1, PASID, vaddr(36'h4ff, 256), 768, take_write_sp(12), 1, 1, 1, 0, 0, 0);
      aws = aw_count;
      submit(words, CODE_OK, serial_d);
      waited = 0;
      while (aw_count < aws + 2 && waited < 1500) begin
        @(posedge dma_clk);
        waited++;
      end
      if (aw_count < aws + 2)
        fail($sformatf("write held at translation with 12 history entries free (attempt %0d)", attempt));
      prq_hold_key.delete({PASID, park_vpn});
      wait_idle(5000);
    end

    // reads past writes held by the full history
    hand_over_phase();

    // writes past reads held by the full page groups
    reverse_hand_over_phase();

    // reads past held writes with doorbells arriving all the while
    doorbell_hand_over_phase();

    // a burst joining its page group past a burst waiting for a group
    group_join_phase(1'b0);
    group_join_phase(1'b1);

    // a replayed write behind an older normal write held at AW
    held_aw_replay_phase();

    // a park between the writers of one line
    park_between_writers_phase();

    // a younger write passing the lookup point while a replayed read waits for AR
    read_watch_phase();

    // writers of one line on both sides of a park
    entry_across_park_phase();
  endtask

  // A replayed read that fails its lookup with ORDERING never reaches the
  // link, so it must not hold back the next ats_inv_done (rules 10 and 12).
  // The phase runs before any other read of the alias run has failed this
  // way, and a first invalidation with nothing failed shows that the handshake
  // works. A read of 4 lines through page A parks on its denied read, a write
  // through page B reaches its second line, and the released read fails
  // without an AR. Pages A, B and a page that no burst used are then
  // invalidated in turn with the link quiet. Each must be accepted and done
  // within INV_BOUND cycles, and ats_inv_ready must return after its done.
  task automatic ordering_invalidation_phase();
    localparam bit [19:0] PASID      = 20'h00e1c;
    localparam bit [35:0] READ_VPN   = 36'h0_00e4_0000;
    localparam bit [35:0] WRITE_VPN  = 36'h0_00e4_0001;
    localparam bit [35:0] UNUSED_VPN = 36'h0_00e4_0002;
    localparam int        INV_BOUND  = 200;
    localparam int        READY_GAP  = 4;
    bit [39:0]  frame;
    bit [35:0]  pages [3];
    bit [255:0] words;
    longint     aws;
    longint     ars;
    int         serial_read;
    int         serial_write;

    frame = READ_PPN_BASE + 40'h3f0;
    add_page_with(PASID, READ_VPN, frame, 1'b1, 1'b0, 1'b1, tdma_page_table::MAP_ON_REQUEST);
    add_page(PASID, WRITE_VPN, frame, 1'b1, tdma_page_table::MAP_ON_REQUEST);

    // control with nothing failed
    wait_idle(5000);
    wait_link_quiet(5000);
    bounded_invalidation(PASID, UNUSED_VPN, INV_BOUND, READY_GAP, "before the failed read");

    // parked read, younger write through the alias
    prq_hold_key[{PASID, READ_VPN}] = 1'b1;
    ars = ar_count;
    submit(make_desc(1'b0, PASID, vaddr(READ_VPN, 0), 256, take_read_sp(4), 1, 1, 1, 0, 0, 0),
           CODE_ORDERING, serial_read);
    wait_until_prq(PASID, READ_VPN, 2000);
    words = make_desc(1'b1, PASID, vaddr(WRITE_VPN, 64), 64, take_write_sp(1), 1, 1, 1, 0, 0, 0);
    aws = aw_count;
    submit(words, CODE_OK, serial_write);
    wait_write_landed(aws, words, 4000);

    // replay fails at its lookup
    for (int k = 0; k < 4; k++)
      read_barred[{frame, 6'(k)}] = 1'b1;
    prq_hold_key.delete({PASID, READ_VPN});
    wait_descriptor(serial_read, 5000);
    wait_descriptor(serial_write, 5000);
    wait_idle(5000);
    wait_link_quiet(5000);
    for (int k = 0; k < 4; k++)
      read_barred.delete({frame, 6'(k)});
    if (ar_count != ars)
      fail($sformatf("replayed read that failed with ORDERING issued %0d AR, expected 0", ar_count - ars));

    // A, B and the unused page in turn
    pages = '{READ_VPN, WRITE_VPN, UNUSED_VPN};
    foreach (pages[n])
      bounded_invalidation(PASID, pages[n], INV_BOUND, READY_GAP, "after the failed read");
  endtask

  task automatic bounded_invalidation(input bit [19:0] pasid, input bit [35:0] vpn,
                                      input int bound, input int ready_gap, input string when);
    longint accept_cycle;
    longint done_cycle;
    int     done_before;
    int     waited;
    done_before = inv_done_count;
    invalidate(pasid, vpn, 1'b0, 40'd0, bound, accept_cycle, done_cycle);
    if (inv_done_count == done_before)
      return;
    $display("ordering invalidation: page %h %s accepted at cycle %0d, done at cycle %0d",
             vpn, when, accept_cycle, done_cycle);
    waited = 0;
    while (ats_inv_ready !== 1'b1 && waited < ready_gap) begin
      @(posedge dma_clk);
      waited++;
    end
    if (ats_inv_ready !== 1'b1)
      fail($sformatf("ats_inv_ready still low %0d cycles after the done of page %h", ready_gap, vpn));
  endtask

  // No history entry holds writers from both sides of a park (rule 7,
  // DR-8). As in the case of two parked writes, two writes park in turn,
  // each followed by a younger write through an alias of the same page, and
  // the younger group is answered first. Here the write after the second
  // park also writes the line of the write before it, and its line must
  // open an entry of its own. Merged into the entry of the earlier writer,
  // it would make the second park's replay drop that writer's lanes too.
  // The line must end with the first writer's bytes in lanes 0 to 15, the
  // second park's in 16 to 47 and the last writer's in 48 to 63.
  task automatic entry_across_park_phase();
    localparam bit [19:0] PASID      = 20'h00e1b;
    localparam bit [35:0] FIRST_VPN  = 36'h0_0580_0000;
    localparam bit [35:0] SECOND_VPN = 36'h0_0580_0010;
    localparam bit [35:0] LINE_VPN   = 36'h0_0580_0020;
    localparam int        LINE       = 41;
    bit [39:0]  page;
    bit [45:0]  line;
    bit [19:0]  before_sp;
    bit [19:0]  park_sp;
    bit [19:0]  after_sp;
    bit [255:0] words;
    longint     aws;
    longint     before_cycle;
    longint     park_cycle;
    longint     after_cycle;
    int         serial;

    page = WRITE_PPN_BASE + 40'h710;
    line = {page, 6'(LINE)};
    add_page(PASID, FIRST_VPN, page, 1'b0, tdma_page_table::MAP_ON_REQUEST);
    add_page(PASID, SECOND_VPN, page, 1'b0, tdma_page_table::MAP_ON_REQUEST);
    add_page(PASID, LINE_VPN, page, 1'b1, tdma_page_table::MAP_ON_REQUEST);
    wait_idle(5000);

    // first park over lines 40 to 42, then lanes 0 to 31 of line 41
    prq_hold_key[{PASID, FIRST_VPN}] = 1'b1;
    prq_hold_key[{PASID, SECOND_VPN}] = 1'b1;
    submit(make_desc(1'b1, PASID, vaddr(FIRST_VPN, 64 * (LINE - 1)), 192, take_write_sp(3), 1, 1, 1, 0, 0, 0),
           CODE_OK, serial);
    wait_until_prq(PASID, FIRST_VPN, 2000);
    before_sp = take_write_sp(1);
    words = make_desc(1'b1, PASID, vaddr(LINE_VPN, 64 * LINE), 32, before_sp, 1, 1, 1, 0, 0, 0);
    aws = aw_count;
    submit(words, CODE_OK, serial);
    wait_write_landed(aws, words, 4000);
    before_cycle = dma_cycle;

    // second park, lanes 16 to 63 of line 41 and 0 to 47 of line 42
    park_sp = take_write_sp(2);
    submit(make_desc(1'b1, PASID, vaddr(SECOND_VPN, 64 * LINE + 16), 96, park_sp, 1, 1, 1, 0, 0, 0),
           CODE_OK, serial);
    wait_until_prq(PASID, SECOND_VPN, 2000);
    park_cycle = prq_seen_cycle[{PASID, SECOND_VPN}];

    // after it, lanes 48 to 63 of line 41 and all of line 42
    after_sp = take_write_sp(2);
    words = make_desc(1'b1, PASID, vaddr(LINE_VPN, 64 * LINE + 48), 80, after_sp, 1, 1, 1, 0, 0, 0);
    aws = aw_count;
    submit(words, CODE_OK, serial);
    wait_write_landed(aws, words, 4000);
    after_cycle = dma_cycle;
    $display("entry across a park: write before the second park landed by cycle %0d, second park requested at cycle %0d, write after it landed by cycle %0d, %0d page requests held",
             before_cycle, park_cycle, after_cycle, prq_outstanding());
    if (!(before_cycle < park_cycle && park_cycle < after_cycle) || prq_outstanding() != 2)
      fail("entry across a park not set up: the writes did not land on both sides of the second park while both were held");

    // younger group answered first
    prq_hold_key.delete({PASID, SECOND_VPN});
    wait_cycles(300);
    prq_hold_key.delete({PASID, FIRST_VPN});
    wait_idle(8000);

    check_three_writers("entry across a park", line, before_sp, park_sp, after_sp, 16, 48);
  endtask

  // Each lane of a host line from the youngest of three writes that covers
  // it: the first below second_from, the second up to third_from, the third
  // from there on.
  task automatic check_three_writers(input string name, input bit [45:0] line, input bit [19:0] first_sp,
                                     input bit [19:0] second_sp, input bit [19:0] third_sp,
                                     input int second_from, input int third_from);
    bit [511:0] first_data;
    bit [511:0] second_data;
    bit [511:0] third_data;
    bit [511:0] actual;
    bit [7:0]   expected;
    bit [63:0]  wrong;

    first_data  = sp_actual.read_line(46'(first_sp));
    second_data = sp_actual.read_line(46'(second_sp));
    third_data  = sp_actual.read_line(46'(third_sp));
    actual      = host_actual.read_line(line);
    wrong       = 64'd0;
    for (int b = 0; b < 64; b++) begin
      if (b < second_from)
        expected = first_data[8*b +: 8];
      else if (b < third_from)
        expected = second_data[8*b +: 8];
      else
        expected = third_data[8*b +: 8];
      if (actual[8*b +: 8] != expected)
        wrong[b] = 1'b1;
    end
    if (wrong != 64'd0)
      fail($sformatf("%s: line %h differs from the writes in sequence order in lanes %h", name, line, wrong));
  endtask

  // No parked burst may lie between the writers of one history entry (rule
  // 7, MC-2). A first park makes the writes after it recorded. A write
  // between the parks is accepted on AW while axi_wready is low, with 16
  // lines of an older write ahead of it, more than the lines after the
  // lookup point can hold, so its line is still short of the lookup point
  // when a second park, a write to the same line through an alias, is
  // taken. The line passes the lookup point after the release and must open
  // a closed entry, because its writer is older than the most recent park.
  // A write younger than both then writes the line again, and the second
  // park is answered last. Its replay must drop the lanes of the youngest
  // write only, so the line ends with the first write's bytes in
  // lanes 0 to 15, the second park's in lanes 16 to 39 and the youngest
  // write's in lanes 40 to 63 (Carballo-TDMA external interface, section 7).
  task automatic park_between_writers_phase();
    localparam bit [19:0] PASID      = 20'h00e19;
    localparam bit [35:0] FILL_VPN   = 36'h0_0560_0000;
    localparam bit [35:0] FIRST_VPN  = 36'h0_0560_0010;
    localparam bit [35:0] LINE_VPN   = 36'h0_0560_0020;
    localparam bit [35:0] ALIAS_VPN  = 36'h0_0560_0030;
    localparam int        FILL_LINES = 16;
    localparam int        LINE       = 5;
    bit [39:0]  page;
    bit [45:0]  line;
    bit [19:0]  between_sp;
    bit [19:0]  alias_sp;
    bit [19:0]  young_sp;
    bit [255:0] words;
    longint     aws;
    longint     ws;
    longint     hold_cycle;
    longint     between_aw_cycle;
    longint     park_cycle;
    longint     release_cycle;
    int         serial;
    int         waited;

    page = WRITE_PPN_BASE + 40'h700;
    line = {page, 6'(LINE)};
    add_page(PASID, FILL_VPN, WRITE_PPN_BASE + 40'h701, 1'b1, tdma_page_table::MAP_ON_REQUEST);
    add_page(PASID, FIRST_VPN, WRITE_PPN_BASE + 40'h702, 1'b0, tdma_page_table::MAP_ON_REQUEST);
    add_page(PASID, LINE_VPN, page, 1'b1, tdma_page_table::MAP_ON_REQUEST);
    add_page(PASID, ALIAS_VPN, page, 1'b0, tdma_page_table::MAP_ON_REQUEST);
    wait_idle(5000);

    // older lines held at the pins, then the first park
    wready_hold = 1'b1;
    hold_cycle  = dma_cycle;
    aws = aw_count;
    ws  = w_count;
    submit(make_desc(1'b1, PASID, vaddr(FILL_VPN, 0), 64 * FILL_LINES, take_write_sp(FILL_LINES), 1, 1, 1,
                     0, 0, 0), CODE_OK, serial);
    prq_hold_key[{PASID, FIRST_VPN}] = 1'b1;
    submit(make_desc(1'b1, PASID, vaddr(FIRST_VPN, 0), 64, take_write_sp(1), 1, 1, 1, 0, 0, 0),
           CODE_OK, serial);
    wait_until_prq(PASID, FIRST_VPN, 2000);

    // the write between the parks, lanes 0 to 31
    between_sp = take_write_sp(1);
    submit(make_desc(1'b1, PASID, vaddr(LINE_VPN, 64 * LINE), 32, between_sp, 1, 1, 1, 0, 0, 0),
           CODE_OK, serial);
    wait_aw_count(aws + 3, 2000);
    between_aw_cycle = dma_cycle;

    // the second park, lanes 16 to 47 through the alias
    prq_hold_key[{PASID, ALIAS_VPN}] = 1'b1;
    alias_sp = take_write_sp(1);
    submit(make_desc(1'b1, PASID, vaddr(ALIAS_VPN, 64 * LINE + 16), 32, alias_sp, 1, 1, 1, 0, 0, 0),
           CODE_OK, serial);
    wait_until_prq(PASID, ALIAS_VPN, 2000);
    park_cycle = prq_seen_cycle[{PASID, ALIAS_VPN}];
    $display("park between writers: axi_wready low from cycle %0d, AW of the write between the parks taken by cycle %0d, second park requested at cycle %0d, %0d W beats taken meanwhile",
             hold_cycle, between_aw_cycle, park_cycle, w_count - ws);
    if (w_count != ws || aw_count != aws + 3)
      fail($sformatf("park between writers not set up: %0d W beats and %0d AW taken before the second park",
                     w_count - ws, aw_count - aws));

    // release, and the older lines and the write between the parks land
    wready_hold = 1'b0;
    release_cycle = dma_cycle;
    waited = 0;
    while (w_count < ws + FILL_LINES + 1 && waited < 2000) begin
      @(posedge dma_clk);
      waited++;
    end
    $display("park between writers: the %0d older lines and the write between the parks taken %0d cycles after the release",
             FILL_LINES, dma_cycle - release_cycle);
    if (w_count != ws + FILL_LINES + 1)
      fail($sformatf("park between writers: %0d W beats after the release, expected %0d", w_count - ws,
                     FILL_LINES + 1));

    // the youngest write, lanes 40 to 63
    young_sp = take_write_sp(1);
    words = make_desc(1'b1, PASID, vaddr(LINE_VPN, 64 * LINE + 40), 24, young_sp, 1, 1, 1, 0, 0, 0);
    aws = aw_count;
    submit(words, CODE_OK, serial);
    wait_write_landed(aws, words, 2000);

    // first park answered, then the second
    prq_hold_key.delete({PASID, FIRST_VPN});
    wait_cycles(300);
    prq_hold_key.delete({PASID, ALIAS_VPN});
    wait_idle(5000);

    check_three_writers("park between writers", line, between_sp, alias_sp, young_sp, 16, 40);
  endtask

  // A replayed read is compared with every W line that passes the lookup
  // point from its lookup until its AR handshake, and a younger line in its
  // range fails the descriptor with ORDERING (rule 10, DR-19). The read is
  // parked, and a younger write to a line of its range through an alias is
  // translated while axi_awready is low, so its line cannot reach the lookup
  // point. The park is answered with axi_arready low, and once the read
  // shows its AR, which follows its lookup, the write's AW is let through.
  // Its W beat must be taken while the AR still waits.
  task automatic read_watch_phase();
    localparam bit [19:0] PASID     = 20'h00e1a;
    localparam bit [35:0] READ_VPN  = 36'h0_0570_0000;
    localparam bit [35:0] WRITE_VPN = 36'h0_0570_0010;
    bit [39:0]  page;
    bit [255:0] words;
    longint     ars;
    longint     aws;
    longint     ws;
    longint     ar_shown;
    longint     w_taken;
    int         serial_read;
    int         serial;
    int         waited;

    page = READ_PPN_BASE + 40'h700;
    add_page(PASID, READ_VPN, page, 1'b0, tdma_page_table::MAP_ON_REQUEST);
    add_page(PASID, WRITE_VPN, page, 1'b1, tdma_page_table::MAP_ON_REQUEST);
    wait_idle(5000);

    // the read parked, lines 8 to 11
    prq_hold_key[{PASID, READ_VPN}] = 1'b1;
    submit(make_desc(1'b0, PASID, vaddr(READ_VPN, 8 * 64), 256, take_read_sp(4), 1, 1, 1, 0, 0, 0),
           CODE_ORDERING, serial_read);
    wait_until_prq(PASID, READ_VPN, 2000);

    // the younger write to line 9 waits for AW
    awready_hold = 1'b1;
    aws = aw_count;
    ws  = w_count;
    words = make_desc(1'b1, PASID, vaddr(WRITE_VPN, 9 * 64 + 4), 40, take_write_sp(1), 1, 1, 1, 0, 0, 0);
    submit(words, CODE_OK, serial);
    waited = 0;
    while (!(axi_awvalid === 1'b1 && axi_awaddr[51:12] == page) && waited < 2000) begin
      @(posedge dma_clk);
      waited++;
    end
    if (waited >= 2000)
      fail("read watch: the younger write showed no AW within 2000 cycles");

    // the read answered and its AR held
    arready_hold = 1'b1;
    ars = ar_count;
    prq_hold_key.delete({PASID, READ_VPN});
    waited = 0;
    while (!(axi_arvalid === 1'b1 && axi_araddr[51:12] == page) && waited < 2000) begin
      @(posedge dma_clk);
      waited++;
    end
    ar_shown = dma_cycle;
    if (waited >= 2000)
      fail("read watch: the replayed read showed no AR within 2000 cycles");

    // the write passes while the AR waits
    wait_cycles(20);
    awready_hold = 1'b0;
    waited = 0;
    while (w_count == ws && waited < 2000) begin
      @(posedge dma_clk);
      waited++;
    end
    w_taken = dma_cycle;
    wait_cycles(20);
    $display("read watch: AR of the replayed read shown at cycle %0d, W beat of the younger write taken at cycle %0d, AR still waiting at cycle %0d",
             ar_shown, w_taken, dma_cycle);
    if (aw_count != aws + 1 || w_count != ws + 1 || ar_count != ars || axi_arvalid !== 1'b1)
      fail($sformatf("read watch not set up: %0d AW, %0d W beats and %0d AR taken, axi_arvalid %b",
                     aw_count - aws, w_count - ws, ar_count - ars, axi_arvalid));
    arready_hold = 1'b0;
    wait_idle(5000);
  endtask

  // A replayed write must not issue its AW ahead of an older normal write
  // that is still waiting for its own (rule 4). With axi_awready held low,
  // three writes and then two older writes to line L wait for AW, while a
  // younger write to L through an alias parks, is answered and is
  // retranslated. AW is then released in a short pattern of ready and held
  // cycles, repeated until every held write and the replay have issued AW,
  // and the younger write's bytes must remain on L (Carballo-TDMA external
  // interface, section 7).
  //
  // The issuer queues writes in two entries, used in turn, and an older
  // write that is alone in its entry for a cycle, while the next write waits
  // to enter, must still hold the replay back. Two older writes in a row
  // take both entries, so each pattern meets that cycle in both entries
  // whatever the count of earlier writes. Each case queues six entries, the
  // alias's park included, so the extra write of the odd count moves both
  // older writes to the other entry.
  task automatic held_aw_replay_phase();
    localparam bit [19:0] PASID     = 20'h00e18;
    localparam bit [35:0] FILL_VPN  = 36'h0_0520_0000;
    localparam bit [35:0] OLDER_VPN = 36'h0_0520_0100;
    localparam bit [35:0] ALIAS_VPN = 36'h0_0520_0200;
    localparam int        FILLERS   = 3;
    localparam int        OLDERS    = 2;
    localparam int        PATTERNS  = 7;
    localparam int        REPEATS   = 200;
    int release_high [PATTERNS] = '{1, 1, 1, 1, 2, 2, 2};
    int release_low  [PATTERNS] = '{0, 1, 2, 3, 1, 2, 3};
    int serial;
    int fill_line;

    add_page(PASID, FILL_VPN, WRITE_PPN_BASE + 40'h500, 1'b1, tdma_page_table::MAP_ON_REQUEST);
    fill_line = 0;
    for (int pattern = 0; pattern < PATTERNS; pattern++)
      for (int parity = 0; parity < 2; parity++) begin
        int         index;
        int         repeats;
        bit [39:0]  page;
        bit [45:0]  line;
        bit [19:0]  older_sp [OLDERS];
        bit [19:0]  alias_sp;
        bit [255:0] words;
        bit [511:0] expected;
        bit [511:0] actual;
        string      holder;
        longint     aws;

        index = 2 * pattern + parity;
        page  = WRITE_PPN_BASE + 40'h510 + 40'(index);
        line  = {page, 6'(index)};
        add_page(PASID, OLDER_VPN + 36'(index), page, 1'b1, tdma_page_table::MAP_ON_REQUEST);
        add_page(PASID, ALIAS_VPN + 36'(index), page, 1'b0, tdma_page_table::MAP_ON_REQUEST);

        // one more write first for the odd count
        if (parity == 1) begin
          words = make_desc(1'b1, PASID, vaddr(FILL_VPN, 64 * (fill_line % 64)), 64, take_write_sp(1),
                            1, 1, 1, 0, 0, 0);
          fill_line++;
          aws = aw_count;
          submit(words, CODE_OK, serial);
          wait_write_landed(aws, words, 2000);
        end

        // fillers and older writes held, the alias parked and answered
        aws = aw_count;
        awready_hold = 1'b1;
        for (int n = 0; n < FILLERS; n++) begin
          submit(make_desc(1'b1, PASID, vaddr(FILL_VPN, 64 * (fill_line % 64)), 64, take_write_sp(1),
                           1, 1, 1, 0, 0, 0), CODE_OK, serial);
          fill_line++;
        end
        for (int n = 0; n < OLDERS; n++) begin
          older_sp[n] = take_write_sp(1);
          submit(make_desc(1'b1, PASID, vaddr(OLDER_VPN + 36'(index), 64 * index), 64, older_sp[n], 1, 1,
                           1, 0, 0, 0), CODE_OK, serial);
        end
        alias_sp = take_write_sp(1);
        submit(make_desc(1'b1, PASID, vaddr(ALIAS_VPN + 36'(index), 64 * index), 64, alias_sp, 1, 1, 1,
                         0, 0, 0), CODE_OK, serial);
        wait_until_prq(PASID, ALIAS_VPN + 36'(index), 2000);
        wait_cycles(600);
        if (aw_count != aws)
          fail($sformatf("held AW pattern %0d parity %0d not set up: %0d AW taken while held",
                         pattern, parity, aw_count - aws));

        // release pattern, taken by awready from the next edge on
        @(negedge dma_clk);
        repeats = 0;
        while (aw_count < aws + FILLERS + OLDERS + 1 && repeats < REPEATS) begin
          awready_hold = 1'b0;
          repeat (release_high[pattern]) @(negedge dma_clk);
          awready_hold = 1'b1;
          repeat (release_low[pattern]) @(negedge dma_clk);
          repeats++;
        end
        awready_hold = 1'b0;
        wait_idle(5000);
        if (aw_count != aws + FILLERS + OLDERS + 1)
          fail($sformatf("held AW pattern %0d parity %0d: %0d AW after the release, expected %0d",
                         pattern, parity, aw_count - aws, FILLERS + OLDERS + 1));

        expected = sp_actual.read_line(46'(alias_sp));
        actual   = host_actual.read_line(line);
        holder   = "other";
        for (int n = 0; n < OLDERS; n++)
          if (actual == sp_actual.read_line(46'(older_sp[n])))
            holder = $sformatf("older write %0d's", n + 1);
        if (actual != expected)
          fail($sformatf("held AW pattern %0d parity %0d: line %h holds %s bytes, not the younger write's (cycle %0d)",
                         pattern, parity, line, holder, dma_cycle));
      end
  endtask

  // Lines landed so far in direction dir: spw_ for reads, W for writes
  function automatic longint lines_landed(bit dir);
    return dir ? w_count : spw_count;
  endfunction

  // Bursts issued so far in direction dir: AR for reads, AW for writes
  function automatic longint bursts_issued(bit dir);
    return dir ? aw_count : ar_count;
  endfunction

  // Submits one 8-line descriptor of direction dir on each of count fresh
  // pages and waits for their lines, on spw_ for reads and W for writes.
  // Returns the cycles from the last doorbell to the last line.
  task automatic line_batch(input bit dir, input bit [19:0] pasid, input bit [35:0] vpn,
                            input int count, input int timeout_cycles, output longint span);
    longint lines_before;
    longint last_doorbell;
    int serial;
    int waited;
    lines_before = lines_landed(dir);
    for (int n = 0; n < count; n++)
      submit(make_desc(dir, pasid, vaddr(vpn + 36'(n), 0), 512, dir ? take_write_sp(8) : take_read_sp(8),
                       1, 1, 1, 0, 0, 0), CODE_OK, serial);
    last_doorbell = dma_cycle;
    waited = 0;
    while (lines_landed(dir) < lines_before + 8 * count && waited < timeout_cycles) begin
      @(posedge dma_clk);
      waited++;
    end
    span = dma_cycle - last_doorbell;
    if (lines_landed(dir) < lines_before + 8 * count)
      fail($sformatf("%0d of %0d %s lines landed within %0d cycles",
                     lines_landed(dir) - lines_before, 8 * count, dir ? "write" : "read",
                     timeout_cycles));
  endtask

  // Parks a write on page park_vpn, whose response is held, then submits a
  // two-page write from write_vpn and writes more one-page writes after it.
  // The first 16 lines of the two-page write fill the history and the rest
  // wait, the writes behind it fill the write context, and the next write
  // at the head of the queue is refused. Returns the AW count once settled.
  task automatic hold_writes(input string name, input bit [19:0] pasid, input bit [35:0] park_vpn,
                             input bit [35:0] write_vpn, input int writes, output longint held_aws);
    longint aws;
    longint ws;
    int serial;
    prq_hold_key[{pasid, park_vpn}] = 1'b1;
    submit(make_desc(1'b1, pasid, vaddr(park_vpn, 0), 64, take_write_sp(1), 1, 1, 1, 0, 0, 0),
           CODE_OK, serial);
    wait_until_prq(pasid, park_vpn, 2000);
    aws = aw_count;
    ws  = w_count;
    submit(make_desc(1'b1, pasid, vaddr(write_vpn, 0), 4096, take_write_sp(128), 2, 1, 1, 4096, 0, 0),
           CODE_OK, serial);
    for (int n = 0; n < writes; n++)
      submit(make_desc(1'b1, pasid, vaddr(write_vpn + 36'(2 + n), 0), 512, take_write_sp(8), 1, 1, 1,
                       0, 0, 0), CODE_OK, serial);
    wait_cycles(500);
    held_aws = aw_count;
    $display("%s: %0d AW and %0d W lines of the held writes before the reads", name, aw_count - aws,
             w_count - ws);
    if (w_count - ws > 16)
      fail($sformatf("%0d W lines passed with a write parked and 16 history entries", w_count - ws));
  endtask

  // A write parked on a held page response makes the next write recorded,
  // so its first 16 lines fill the history and its later bursts are held
  // before they leave translation. Writes queued behind it fill the write
  // context, and the next write at the head of the queue is refused. Reads
  // queued after it must still move every line while the writes stay held,
  // and may lose at most one turn of the refused head per read against the
  // same reads with nothing held. A turn is taken as 16 cycles, the eight
  // refused cycles and as many again for the queue reads of the two offers.
  task automatic hand_over_phase();
    localparam bit [19:0] PASID     = 20'h00d15;
    localparam bit [35:0] PARK_VPN  = 36'h0_0510_0000;
    localparam bit [35:0] WRITE_VPN = 36'h0_0510_0010;
    localparam bit [35:0] READ_VPN  = 36'h0_0510_0020;
    localparam int        WRITES    = 5;
    localparam int        READS     = 8;
    localparam int        TURN      = 16;
    longint held_aws;
    longint free_span;
    longint held_span;

    read_latency  = 40;
    read_jitter   = 0;
    write_latency = 20;
    ats_latency   = 40;
    ats_jitter    = 0;
    prq_latency   = 60;
    prq_jitter    = 0;
    add_page(PASID, PARK_VPN, WRITE_PPN_BASE + 40'ha00, 1'b0, tdma_page_table::MAP_ON_REQUEST);
    add_pages(PASID, WRITE_VPN, 2 + WRITES, WRITE_PPN_BASE + 40'ha10);
    add_pages(PASID, READ_VPN, 2 * READS, READ_PPN_BASE + 40'ha20);

    // reads with nothing held
    line_batch(1'b0, PASID, READ_VPN, READS, 2000, free_span);
    wait_idle(2000);

    // parked write, then writes held by the full history
    hold_writes("hand-over", PASID, PARK_VPN, WRITE_VPN, WRITES, held_aws);

    // reads behind the refused write
    line_batch(1'b0, PASID, READ_VPN + 36'(READS), READS, 2000 + free_span, held_span);
    $display("hand-over: reads took %0d cycles behind the refused write, %0d with nothing held",
             held_span, free_span);
    if (aw_count != held_aws)
      fail("writes issued during the reads, so the write context was not held");
    if (held_span > free_span + READS * TURN)
      fail($sformatf("reads behind a refused write took %0d cycles, limit %0d", held_span,
                     free_span + READS * TURN));
    prq_hold_key.delete({PASID, PARK_VPN});
  endtask

  // The reverse case. A read over eighteen unmapped pages, whose page
  // responses are held, takes all 16 page groups, and its later bursts wait
  // for a group. Two reads pending behind it fill the read context, and the
  // next read at the head of the queue is refused. Writes queued after it
  // must be taken and land while the reads stay held. The parked reads are
  // older than the writes, so every write line is recorded and the writes
  // are kept to the 16 history entries.
  //
  // Each row of the held read is a whole page, and the read runs two pages
  // beyond the groups, so its bursts past the sixteenth page wait in the
  // read context.
  task automatic reverse_hand_over_phase();
    localparam bit [19:0] PASID     = 20'h00d16;
    localparam bit [35:0] PARK_VPN  = 36'h0_0520_0000;
    localparam bit [35:0] READ_VPN  = 36'h0_0520_0020;
    localparam bit [35:0] WRITE_VPN = 36'h0_0520_0030;
    localparam int        GROUPS    = 16;
    localparam int        READS     = 3;
    localparam int        WRITES    = 2;
    // Each write may lose one turn of the refused read head, taken as 16
    // cycles. This allowance is the bench's own, because the specification
    // gives no bound.
    localparam int        TURN      = 16;
    longint ars;
    longint free_span;
    longint held_span;
    int serial;

    for (int n = 0; n < GROUPS + 2; n++)
      add_page(PASID, PARK_VPN + 36'(n), READ_PPN_BASE + 40'hc00 + 40'(n), 1'b0,
               tdma_page_table::MAP_ON_REQUEST);
    add_pages(PASID, READ_VPN, READS, READ_PPN_BASE + 40'hc20);
    add_pages(PASID, WRITE_VPN, 2 * WRITES, WRITE_PPN_BASE + 40'hc30);
    wait_idle(5000);

    // writes with nothing held
    line_batch(1'b1, PASID, WRITE_VPN, WRITES, 2000, free_span);
    wait_idle(2000);

    // every group taken, the read context filled, one read refused
    ars = ar_count;
    prq_hold = 1'b1;
    submit(make_desc(1'b0, PASID, vaddr(PARK_VPN, 0), 4096, take_read_sp(64 * (GROUPS + 2)),
                     GROUPS + 2, 1, 1, 4096, 0, 0), CODE_OK, serial);
    wait_until_prq(PASID, PARK_VPN + 36'(GROUPS - 1), 4000);
    for (int n = 0; n < READS; n++)
      submit(make_desc(1'b0, PASID, vaddr(READ_VPN + 36'(n), 0), 512, take_read_sp(8), 1, 1, 1, 0, 0, 0),
             CODE_OK, serial);
    wait_cycles(500);
    if (prq_outstanding() != GROUPS)
      fail($sformatf("%0d page requests outstanding with the read parked, expected %0d",
                     prq_outstanding(), GROUPS));
    if (ar_count != ars)
      fail("reads issued with every page group taken, so the read context was not held");

    // writes behind the refused read
    line_batch(1'b1, PASID, WRITE_VPN + 36'(WRITES), WRITES, 2000 + free_span, held_span);
    $display("reverse hand-over: writes took %0d cycles behind the refused read, %0d with nothing held",
             held_span, free_span);
    if (ar_count != ars)
      fail("reads issued during the writes, so the read context was not held");
    if (ats_seen_cycle.exists({PASID, READ_VPN + 36'(READS - 1)}))
      fail("the read at the head of the queue was taken, so the read context was not full");
    if (held_span > free_span + WRITES * TURN)
      fail($sformatf("writes behind a refused read took %0d cycles, limit %0d", held_span,
                     free_span + WRITES * TURN));

    // reads complete once the responses are released
    prq_hold = 1'b0;
    wait_idle(5000);
  endtask

  // The hand-over of hand_over_phase with doorbells arriving all the while.
  // Each doorbell writes the queue macro, which unloads the refused write
  // head for a reload, but the write context has no room throughout, so the
  // reads must still be taken and land within the same allowance. A second
  // process rings one write descriptor again and again, from before the
  // first read until the read lines have landed, and writes descriptor
  // words only after a read's submission. Those writes queue behind the
  // held ones, and RINGS keeps them within the 64 identifiers, because no
  // completion is posted while the oldest write is held.
  //
  // dma_clk runs at 1.25 ns in this phase. The crossing takes a doorbell
  // every five fabric cycles, which is every ten DMA cycles at 1.0 ns and
  // every eight at 1.25 ns, so the head is reloaded before it has been
  // refused for eight cycles.
  task automatic doorbell_hand_over_phase();
    localparam bit [19:0] PASID     = 20'h00d17;
    localparam bit [35:0] PARK_VPN  = 36'h0_0530_0000;
    localparam bit [35:0] WRITE_VPN = 36'h0_0530_0010;
    localparam bit [35:0] READ_VPN  = 36'h0_0530_0020;
    localparam bit [35:0] RING_VPN  = 36'h0_0530_0040;
    localparam int        WRITES    = 5;
    localparam int        READS     = 8;
    localparam int        TURN      = 16;
    localparam int        RINGS     = 48;
    localparam int        SPACING   = 8;
    localparam real       PERIOD    = 1.25;
    real        nominal_period;
    bit [255:0] ring_words;
    bit         ringing;
    int         rings;
    int         spacing_min;
    int         spacing_max;
    longint     held_aws;
    longint     free_span;
    longint     held_span;

    read_latency  = 40;
    read_jitter   = 0;
    write_latency = 20;
    ats_latency   = 40;
    ats_jitter    = 0;
    prq_latency   = 60;
    prq_jitter    = 0;
    add_page(PASID, PARK_VPN, WRITE_PPN_BASE + 40'hb00, 1'b0, tdma_page_table::MAP_ON_REQUEST);
    add_pages(PASID, WRITE_VPN, 2 + WRITES, WRITE_PPN_BASE + 40'hb10);
    add_pages(PASID, READ_VPN, 2 * READS, READ_PPN_BASE + 40'hb20);
    add_page(PASID, RING_VPN, WRITE_PPN_BASE + 40'hb40, 1'b1, tdma_page_table::MAP_ON_REQUEST);
    ring_words = make_desc(1'b1, PASID, vaddr(RING_VPN, 0), 64, take_write_sp(1), 1, 1, 1, 0, 0, 0);
    wait_idle(5000);
    nominal_period = dma_period;
    dma_period = PERIOD;

    // reads with nothing held and no doorbells
    line_batch(1'b0, PASID, READ_VPN, READS, 2000, free_span);
    wait_idle(2000);

    // parked write, then writes held by the full history
    hold_writes("doorbell hand-over", PASID, PARK_VPN, WRITE_VPN, WRITES, held_aws);

    // reads behind the refused write, doorbells throughout. The ringer
    // starts each ring just after a fabric edge, so that a read waiting to
    // be submitted goes first. The wait costs no rate, because the next
    // doorbell waits for the acknowledge of this one anyway. Spacing is
    // taken at the end of each doorbell's data phase, between two rings
    // with no other doorbell between them.
    ringing     = 1'b1;
    rings       = 0;
    spacing_min = 0;
    spacing_max = 0;
    fork
      begin
        longint last_cycle;
        int     last_count;
        int     serial;
        last_count = -1;
        while (ringing && rings < RINGS) begin
          submit(ring_words, CODE_OK, serial);
          rings++;
          if (desc_words.size() == last_count + 1) begin
            if (spacing_min == 0 || doorbell_cycle - last_cycle < spacing_min)
              spacing_min = int'(doorbell_cycle - last_cycle);
            if (doorbell_cycle - last_cycle > spacing_max)
              spacing_max = int'(doorbell_cycle - last_cycle);
          end
          last_cycle = doorbell_cycle;
          last_count = desc_words.size();
          @(posedge fabric_clk);
          #0.1;
        end
      end
      begin
        line_batch(1'b0, PASID, READ_VPN + 36'(READS), READS, 2000 + free_span, held_span);
        ringing = 1'b0;
      end
    join
    $display("doorbell hand-over: %0d doorbells every %0d to %0d cycles, dma_clk %0.2f ns", rings,
             spacing_min, spacing_max, PERIOD);
    $display("doorbell hand-over: reads took %0d cycles behind the refused write, %0d with nothing held",
             held_span, free_span);
    if (spacing_min == 0 || spacing_max > SPACING)
      fail($sformatf("doorbells every %0d to %0d cycles, the phase needs them at most %0d apart",
                     spacing_min, spacing_max, SPACING));
    if (aw_count != held_aws)
      fail("writes issued during the reads, so the write context was not held");
    if (held_span > free_span + READS * TURN)
      fail($sformatf("reads behind a refused write with doorbells every %0d cycles took %0d cycles, limit %0d",
                     SPACING, held_span, free_span + READS * TURN));
    prq_hold_key.delete({PASID, PARK_VPN});
    wait_idle(5000);
    dma_period = nominal_period;
  endtask

  // All 16 page groups are taken by held page responses, fifteen for pages
  // of direction wait_dir and one for a page of the other direction. A
  // burst of wait_dir on a new page then finds no group free and must wait
  // in its context, so a transfer queued behind it in that direction must
  // not issue its AR or AW. A burst of the other direction on the page that
  // has a group must join that group at once and leave its context, so the
  // lines of a transfer queued behind it must land while the first burst
  // waits. Once the held responses other than the waiting page's are
  // released, the joined burst is older than the waiting one, so its line
  // must land while the waiting page's response is still held.
  task automatic group_join_phase(input bit wait_dir);
    localparam bit [19:0] PASID  = 20'h00d18;
    localparam int        GROUPS = 16;
    bit        join_dir;
    bit [35:0] base;
    bit [35:0] join_vpn;
    bit [35:0] fill_vpn;
    bit [35:0] wait_vpn;
    bit [35:0] held_vpn;
    bit [35:0] pass_vpn;
    bit [39:0] wait_ppn;
    bit [39:0] join_ppn;
    string     wait_name;
    string     join_name;
    longint    held_bursts;
    longint    pass_bursts;
    longint    join_lines;
    longint    start;
    longint    release_cycle;
    longint    pass_span;
    longint    land_span;
    int        serial;
    int        waited;

    join_dir  = !wait_dir;
    wait_name = wait_dir ? "write" : "read";
    join_name = join_dir ? "write" : "read";
    base      = 36'h0_0540_0000 + (wait_dir ? 36'h100 : 36'h0);
    join_vpn  = base;
    fill_vpn  = base + 36'h10;
    wait_vpn  = base + 36'h20;
    held_vpn  = base + 36'h30;
    pass_vpn  = base + 36'h31;
    wait_ppn  = (wait_dir ? WRITE_PPN_BASE : READ_PPN_BASE) + 40'he00 + (wait_dir ? 40'h40 : 40'h0);
    join_ppn  = (join_dir ? WRITE_PPN_BASE : READ_PPN_BASE) + 40'he00 + (wait_dir ? 40'h40 : 40'h0);

    read_latency  = 40;
    read_jitter   = 0;
    write_latency = 20;
    ats_latency   = 40;
    ats_jitter    = 0;
    prq_latency   = 60;
    prq_jitter    = 0;
    add_page(PASID, join_vpn, join_ppn, 1'b0, tdma_page_table::MAP_ON_REQUEST);
    add_page(PASID, pass_vpn, join_ppn + 40'd1, 1'b1, tdma_page_table::MAP_ON_REQUEST);
    for (int n = 0; n < GROUPS - 1; n++)
      add_page(PASID, fill_vpn + 36'(n), wait_ppn + 40'(n), 1'b0, tdma_page_table::MAP_ON_REQUEST);
    add_page(PASID, wait_vpn, wait_ppn + 40'h20, 1'b0, tdma_page_table::MAP_ON_REQUEST);
    add_page(PASID, held_vpn, wait_ppn + 40'h21, 1'b1, tdma_page_table::MAP_ON_REQUEST);
    prq_hold_key[{PASID, join_vpn}] = 1'b1;
    prq_hold_key[{PASID, wait_vpn}] = 1'b1;
    for (int n = 0; n < GROUPS - 1; n++)
      prq_hold_key[{PASID, fill_vpn + 36'(n)}] = 1'b1;

    // every group taken
    submit(make_desc(join_dir, PASID, vaddr(join_vpn, 0), 64, join_dir ? take_write_sp(1) : take_read_sp(1),
                     1, 1, 1, 0, 0, 0), CODE_OK, serial);
    wait_until_prq(PASID, join_vpn, 2000);
    submit(make_desc(wait_dir, PASID, vaddr(fill_vpn, 0), 64,
                     wait_dir ? take_write_sp(GROUPS - 1) : take_read_sp(GROUPS - 1), GROUPS - 1, 1, 1,
                     4096, 0, 0), CODE_OK, serial);
    wait_until_prq(PASID, fill_vpn + 36'(GROUPS - 2), 4000);
    if (prq_outstanding() != GROUPS)
      fail($sformatf("%0d page requests outstanding, expected %0d", prq_outstanding(), GROUPS));

    // a new page with no group free, and a transfer behind it
    held_bursts = bursts_issued(wait_dir);
    submit(make_desc(wait_dir, PASID, vaddr(wait_vpn, 0), 64, wait_dir ? take_write_sp(1) : take_read_sp(1),
                     1, 1, 1, 0, 0, 0), CODE_OK, serial);
    submit(make_desc(wait_dir, PASID, vaddr(held_vpn, 0), 512, wait_dir ? take_write_sp(8) : take_read_sp(8),
                     1, 1, 1, 0, 0, 0), CODE_OK, serial);
    waited = 0;
    while (!(wait_dir ? denied_write.exists({PASID, wait_vpn}) : denied_read.exists({PASID, wait_vpn}))
           && waited < 2000) begin
      @(posedge dma_clk);
      waited++;
    end
    if (waited >= 2000)
      fail($sformatf("no denied translation of the waiting %s page within 2000 cycles", wait_name));
    wait_cycles(100);

    // the page that has a group, and a transfer behind it
    pass_bursts = bursts_issued(join_dir);
    join_lines  = lines_landed(join_dir);
    submit(make_desc(join_dir, PASID, vaddr(join_vpn, 64), 64, join_dir ? take_write_sp(1) : take_read_sp(1),
                     1, 1, 1, 0, 0, 0), CODE_OK, serial);
    start = dma_cycle;
    submit(make_desc(join_dir, PASID, vaddr(pass_vpn, 0), 512, join_dir ? take_write_sp(8) : take_read_sp(8),
                     1, 1, 1, 0, 0, 0), CODE_OK, serial);
    waited = 0;
    while (lines_landed(join_dir) < join_lines + 8 && waited < 2000) begin
      @(posedge dma_clk);
      waited++;
    end
    pass_span = dma_cycle - start;
    $display("group join, %s waiting: %0d %s bursts and %0d lines behind the joining burst in %0d cycles, %0d %s bursts behind the waiting one",
             wait_name, bursts_issued(join_dir) - pass_bursts, join_name, lines_landed(join_dir) - join_lines,
             pass_span, bursts_issued(wait_dir) - held_bursts, wait_name);
    if (lines_landed(join_dir) < join_lines + 8)
      fail($sformatf("%s behind a %s joining its page group did not land while a %s waits for a group",
                     join_name, join_name, wait_name));
    if (bursts_issued(wait_dir) != held_bursts)
      fail($sformatf("%s issued behind a %s waiting for a page group", wait_name, wait_name));
    if (prq_seen_cycle.exists({PASID, wait_vpn}))
      fail($sformatf("page request for the waiting %s page with every group taken", wait_name));

    // The groups answered and the waiting page's response held. The first
    // parked line and the joined line must land after the 8 lines behind.
    prq_hold_key.delete({PASID, join_vpn});
    for (int n = 0; n < GROUPS - 1; n++)
      prq_hold_key.delete({PASID, fill_vpn + 36'(n)});
    release_cycle = dma_cycle;
    waited = 0;
    while (lines_landed(join_dir) < join_lines + 10 && waited < 4000) begin
      @(posedge dma_clk);
      waited++;
    end
    land_span = dma_cycle - release_cycle;
    $display("group join, %s waiting: joined %s landed %0d cycles after the release, waiting page requested %0d cycles after it",
             wait_name, join_name, land_span,
             prq_seen_cycle.exists({PASID, wait_vpn}) ? prq_seen_cycle[{PASID, wait_vpn}] - release_cycle : -1);
    if (lines_landed(join_dir) < join_lines + 10)
      fail($sformatf("joined %s not landed within 4000 cycles of its page response with the waiting %s page held",
                     join_name, wait_name));
    if (prq_seen_cycle.exists({PASID, wait_vpn}) && prq_seen_cycle[{PASID, wait_vpn}] < release_cycle)
      fail($sformatf("page request for the waiting %s page before a group was free", wait_name));

    // the waiting burst completes once its page is answered
    prq_hold_key.delete({PASID, wait_vpn});
    wait_idle(8000);
  endtask

  // =========================================================================
  // Run 3: fault storm
  // =========================================================================

  // ATS 60 cycles, page responses 300 to 700 cycles, ready gaps on every
  // input. A 512-burst write and a 512-burst read over fresh pages fill the
  // replay buffer, the groups and the history; random tiles then mix
  // mapped, failing and twice-faulting pages.
  task automatic test_fault_storm();
    localparam bit [19:0] PASID      = 20'h00777;
    localparam bit [35:0] READ_VPN   = 36'h0_0040_0000;
    localparam bit [35:0] WRITE_VPN  = 36'h0_0050_0000;
    localparam int        PAGES      = 64;
    int serial;
    int mode;

    read_latency  = 80;
    read_jitter   = 40;
    write_latency = 40;
    ats_latency   = 60;
    ats_jitter    = 20;
    prq_latency   = 300;
    prq_jitter    = 400;
    arready_gap   = 10;
    awready_gap   = 10;
    wready_gap    = 10;
    rvalid_gap    = 10;
    spw_ready_gap = 10;
    spr_ready_gap = 10;
    ats_ready_gap = 20;
    prq_ready_gap = 20;
    watchdog_ns   = 200000;
    power_on();

    // storm regions: the first 16 pages of each fresh, the rest mixed
    for (int i = 0; i < PAGES; i++) begin
      for (int dir = 0; dir < 2; dir++) begin
        bit [35:0] vpn;
        bit [39:0] ppn;
        vpn = (dir ? WRITE_VPN : READ_VPN) + 36'(i);
        ppn = (dir ? WRITE_PPN_BASE : READ_PPN_BASE) + 40'h400 + 40'(i);
        if (i < 16) begin
          add_page(PASID, vpn, ppn, 1'b0, tdma_page_table::MAP_ON_REQUEST);
        end else begin
          mode = random_range(0, 99);
          if (mode < 45)
            add_page(PASID, vpn, ppn, 1'b0, tdma_page_table::MAP_ON_REQUEST);
          else if (mode < 53)
            add_page(PASID, vpn, ppn, 1'b0, tdma_page_table::FAIL_ON_REQUEST);
          else if (mode < 60)
            add_page(PASID, vpn, ppn, 1'b0, tdma_page_table::KEEP_ON_REQUEST);
          else
            add_page(PASID, vpn, ppn, 1'b1, tdma_page_table::MAP_ON_REQUEST);
        end
      end
    end

    // one-line bursts, 32 per page over 16 fresh pages in each direction
    submit(make_desc(1'b1, PASID, vaddr(WRITE_VPN, 0), 64, take_write_sp(512), 32, 16, 1,
                     128, 4096, 0), CODE_PREDICT, serial);
    submit(make_desc(1'b0, PASID, vaddr(READ_VPN, 0), 64, take_read_sp(512), 32, 16, 1,
                     128, 4096, 0), CODE_PREDICT, serial);

    // a dense write stream behind them fills the history
    for (int i = 0; i < 8; i++)
      submit(make_desc(1'b1, PASID, vaddr(WRITE_VPN, 64), 2048, take_write_sp(32), 1, 1, 1,
                       0, 0, 0), CODE_PREDICT, serial);

    for (int n = 0; n < 70; n++) begin
      bit dir;
      int first;
      dir = chance(50);
      first = random_range(16, PAGES - 4);
      submit(random_tile(dir, PASID, (dir ? WRITE_VPN : READ_VPN) + 36'(first), 3, 5000),
             CODE_PREDICT, serial);
      if (chance(20))
        wait_cycles(random_range(0, 400));
    end
  endtask

  // =========================================================================
  // Run 4: invalidation races
  // =========================================================================

  task automatic test_invalidate();
    localparam bit [19:0] PASID     = 20'h00123;
    localparam bit [35:0] READ_VPN  = 36'h0_0060_0000;
    localparam bit [35:0] WRITE_VPN = 36'h0_0070_0000;
    localparam int        PAGES     = 16;
    longint accept_cycle;
    longint done_cycle;
    longint spws;
    longint marker;
    int serial;
    int serial_long;
    int serial_target;

    read_latency  = 150;
    read_jitter   = 30;
    write_latency = 60;
    ats_latency   = 100;
    ats_jitter    = 20;
    prq_latency   = 200;
    arready_gap   = 5;
    wready_gap    = 5;
    watchdog_ns   = 150000;
    power_on();
    add_pages(PASID, READ_VPN, PAGES, READ_PPN_BASE + 40'h500);
    add_pages(PASID, WRITE_VPN, PAGES, WRITE_PPN_BASE + 40'h500);

    // invalidations of pages in use, during traffic
    fork
      begin
        for (int n = 0; n < 40; n++) begin
          bit dir;
          dir = n[0];
          submit(random_tile(dir, PASID, (dir ? WRITE_VPN : READ_VPN) + 36'(random_range(0, 12)),
                             4, 6000), CODE_PREDICT, serial);
        end
      end
      begin
        for (int n = 0; n < 8; n++) begin
          wait_cycles(random_range(100, 600));
          invalidate(PASID, (n[0] ? WRITE_VPN : READ_VPN) + 36'(random_range(0, 15)), 1'b0, 40'd0,
                     20000, accept_cycle, done_cycle);
        end
      end
    join
    wait_idle(40000);

    // against a fault: the page response is held until ats_inv_done, so a
    // done that waits for parked bursts never comes
    add_page(PASID, 36'h0_0080_0000, WRITE_PPN_BASE + 40'h600, 1'b0, tdma_page_table::MAP_ON_REQUEST);
    add_page(PASID, 36'h0_0080_0001, READ_PPN_BASE + 40'h600, 1'b0, tdma_page_table::MAP_ON_REQUEST);
    prq_hold_key[{PASID, 36'h0_0080_0000}] = 1'b1;
    prq_hold_key[{PASID, 36'h0_0080_0001}] = 1'b1;
    submit(make_desc(1'b1, PASID, vaddr(36'h0_0080_0000, 0), 1024, take_write_sp(16), 1, 1, 1, 0, 0, 0),
           CODE_OK, serial);
    submit(make_desc(1'b0, PASID, vaddr(36'h0_0080_0001, 0), 1024, take_read_sp(16), 1, 1, 1, 0, 0, 0),
           CODE_OK, serial);
    wait_until_prq(PASID, 36'h0_0080_0000, 3000);
    wait_until_prq(PASID, 36'h0_0080_0001, 3000);
    invalidate(PASID, 36'h0_0080_0000, 1'b0, 40'd0, 3000, accept_cycle, done_cycle);
    invalidate(PASID, 36'h0_0080_0001, 1'b0, 40'd0, 3000, accept_cycle, done_cycle);
    prq_hold_key.delete({PASID, 36'h0_0080_0000});
    prq_hold_key.delete({PASID, 36'h0_0080_0001});
    wait_idle(10000);

    // against an ATS completion in flight: the completion carries the old
    // page and arrives before done, which a long read holds back
    read_latency = 1500;
    ats_latency  = 300;
    ats_jitter   = 0;
    add_page(PASID, 36'h0_0090_0000, READ_PPN_BASE + 40'h700, 1'b1, tdma_page_table::MAP_ON_REQUEST);
    marker = ar_count;
    submit(make_desc(1'b0, PASID, vaddr(READ_VPN, 0), 512, take_read_sp(8), 1, 1, 1, 0, 0, 0),
           CODE_OK, serial_long);
    while (ar_count == marker)
      @(posedge dma_clk);
    stale_from[READ_PPN_BASE + 40'h700] = dma_cycle;
    submit(make_desc(1'b0, PASID, vaddr(36'h0_0090_0000, 128), 1000, take_read_sp(16), 1, 1, 1, 0, 0, 0),
           CODE_OK, serial_target);
    wait_until_ats(PASID, 36'h0_0090_0000, 2000);
    remap_before_serial = serial_target;
    invalidate(PASID, 36'h0_0090_0000, 1'b1, READ_PPN_BASE + 40'h701, 5000, accept_cycle, done_cycle);
    remap_before_serial = -1;
    if (ats_last_cpl_cycle.exists({PASID, 36'h0_0090_0000}) &&
        ats_last_cpl_cycle[{PASID, 36'h0_0090_0000}] < done_cycle)
      $display("invalidation race: completion at cycle %0d, done at cycle %0d",
               ats_last_cpl_cycle[{PASID, 36'h0_0090_0000}], done_cycle);
    else
      fail("invalidation race not set up: the stale completion did not precede ats_inv_done");
    read_latency = 150;
    ats_latency  = 100;
    ats_jitter   = 20;
    wait_idle(10000);

    // a cached translation is not used after done
    add_page(PASID, 36'h0_0090_0010, READ_PPN_BASE + 40'h710, 1'b1, tdma_page_table::MAP_ON_REQUEST);
    add_page(PASID, 36'h0_0090_0020, WRITE_PPN_BASE + 40'h720, 1'b1, tdma_page_table::MAP_ON_REQUEST);
    submit(make_desc(1'b0, PASID, vaddr(36'h0_0090_0010, 0), 640, take_read_sp(10), 1, 1, 1, 0, 0, 0),
           CODE_OK, serial);
    submit(make_desc(1'b1, PASID, vaddr(36'h0_0090_0020, 0), 640, take_write_sp(10), 1, 1, 1, 0, 0, 0),
           CODE_OK, serial);
    wait_idle(5000);
    invalidate(PASID, 36'h0_0090_0010, 1'b1, READ_PPN_BASE + 40'h711, 5000, accept_cycle, done_cycle);
    stale_from[READ_PPN_BASE + 40'h710] = done_cycle;
    invalidate(PASID, 36'h0_0090_0020, 1'b1, WRITE_PPN_BASE + 40'h721, 5000, accept_cycle, done_cycle);
    stale_from[WRITE_PPN_BASE + 40'h720] = done_cycle;
    submit(make_desc(1'b0, PASID, vaddr(36'h0_0090_0010, 64), 640, take_read_sp(10), 1, 1, 1, 0, 0, 0),
           CODE_OK, serial);
    submit(make_desc(1'b1, PASID, vaddr(36'h0_0090_0020, 64), 640, take_write_sp(10), 1, 1, 1, 0, 0, 0),
           CODE_OK, serial);
    wait_idle(5000);

    // against a descriptor finishing: invalidate as its last line lands
    for (int n = 0; n < 6; n++) begin
      spws = spw_count;
      submit(make_desc(1'b0, PASID, vaddr(READ_VPN + 36'(n), 0), 256, take_read_sp(4), 1, 1, 1, 0, 0, 0),
             CODE_OK, serial);
      while (spw_count < spws + 4)
        @(posedge dma_clk);
      wait_cycles(n);
      invalidate(PASID, READ_VPN + 36'(n), 1'b0, 40'd0, 5000, accept_cycle, done_cycle);
    end
    wait_idle(10000);

    // against writes held by a full history
    held_write_invalidation_phase(PASID);

    // a translation waiting in the prefetch buffer of the write context
    prefetched_copy_phase(PASID);

    // an ATS completion arriving after ats_inv_done
    late_completion_phase(PASID);

    // a prefetch entry invalidated while its request is outstanding
    pending_prefetch_phase(PASID);

    // a completion sampled between acceptance and removal
    acceptance_window_phase(PASID);
  endtask

  // Writes held by a full history have no sequence number and no physical
  // address, so an invalidation never waits for them (rules 6 and 12,
  // DR-17). A write is parked, and its page response is held until
  // ats_inv_done. The 16 lines of a write to a second page then fill the
  // history, and a further write to that page is held at translation. The
  // second page is invalidated and remapped, and the invalidation must
  // complete while the park and the held write stay. The held write must
  // then reach the new page.
  task automatic held_write_invalidation_phase(input bit [19:0] pasid);
    localparam bit [35:0] PARK_VPN = 36'h0_0081_0000;
    localparam bit [35:0] FILL_VPN = 36'h0_0081_0010;
    localparam int        LINES    = 16;
    bit [39:0] fill_ppn;
    bit [39:0] new_ppn;
    longint    aws;
    longint    ws;
    longint    accept_cycle;
    longint    done_cycle;
    int        serial;
    int        serial_held;

    fill_ppn = WRITE_PPN_BASE + 40'h620;
    new_ppn  = WRITE_PPN_BASE + 40'h621;
    add_page(pasid, PARK_VPN, WRITE_PPN_BASE + 40'h610, 1'b0, tdma_page_table::MAP_ON_REQUEST);
    add_page(pasid, FILL_VPN, fill_ppn, 1'b1, tdma_page_table::MAP_ON_REQUEST);

    // the park, then the history filled and one write held
    prq_hold_key[{pasid, PARK_VPN}] = 1'b1;
    submit(make_desc(1'b1, pasid, vaddr(PARK_VPN, 0), 64, take_write_sp(1), 1, 1, 1, 0, 0, 0),
           CODE_OK, serial);
    wait_until_prq(pasid, PARK_VPN, 3000);
    aws = aw_count;
    ws  = w_count;
    submit(make_desc(1'b1, pasid, vaddr(FILL_VPN, 0), 64 * LINES, take_write_sp(LINES), 1, 1, 1, 0, 0, 0),
           CODE_OK, serial);
    submit(make_desc(1'b1, pasid, vaddr(FILL_VPN, 64 * LINES), 64 * LINES, take_write_sp(LINES), 1, 1, 1,
                     0, 0, 0), CODE_OK, serial_held);
    wait_cycles(1000);
    $display("held-write invalidation: %0d AW and %0d W lines since the park, %0d page request held",
             aw_count - aws, w_count - ws, prq_outstanding());
    if (aw_count != aws + 2 || w_count != ws + LINES || prq_outstanding() != 1)
      fail($sformatf("held-write invalidation not set up: %0d AW, %0d W lines, %0d page requests outstanding",
                     aw_count - aws, w_count - ws, prq_outstanding()));

    // the invalidation completes with the park and the held write in place
    remap_before_serial = serial_held;
    invalidate(pasid, FILL_VPN, 1'b1, new_ppn, 3000, accept_cycle, done_cycle);
    remap_before_serial = -1;
    if (done_cycle > accept_cycle) begin
      stale_from[fill_ppn] = done_cycle;
      $display("held-write invalidation: accepted at cycle %0d, done at cycle %0d, %0d AW since the park",
               accept_cycle, done_cycle, aw_count - aws);
    end
    if (aw_count != aws + 2)
      fail("held-write invalidation: the held write issued before ats_inv_done");

    // the page response once done
    prq_hold_key.delete({pasid, PARK_VPN});
    wait_idle(10000);
  endtask

  // An invalidation also removes the copy of its translation that waits in
  // the prefetch buffer of a context (rule 11, DR-16). A write is parked and
  // the history filled, so that a write over fresh pages is held at
  // translation (rule 6) while its context hints those pages and their
  // answers wait in the buffer. A later page of the held write is
  // invalidated and remapped, which needs no burst to finish. Once the park
  // is answered the held write reaches that page, which must be translated
  // again, and no AW may use the old page from ats_inv_done on.
  task automatic prefetched_copy_phase(input bit [19:0] pasid);
    localparam bit [35:0] PARK_VPN = 36'h0_0082_0000;
    localparam bit [35:0] FILL_VPN = 36'h0_0082_0010;
    localparam bit [35:0] TILE_VPN = 36'h0_0082_0020;
    localparam int        LINES    = 16;
    localparam int        PAGES    = 6;
    localparam int        TARGET   = 4;
    bit [55:0] target_key;
    bit [39:0] old_ppn;
    bit [39:0] new_ppn;
    longint    aws;
    longint    answer_cycle;
    longint    accept_cycle;
    longint    done_cycle;
    int        requests;
    int        serial;
    int        serial_held;
    int        waited;

    target_key = {pasid, TILE_VPN + 36'(TARGET)};
    old_ppn    = WRITE_PPN_BASE + 40'h640 + 40'(TARGET);
    new_ppn    = WRITE_PPN_BASE + 40'h650;
    add_page(pasid, PARK_VPN, WRITE_PPN_BASE + 40'h630, 1'b0, tdma_page_table::MAP_ON_REQUEST);
    add_page(pasid, FILL_VPN, WRITE_PPN_BASE + 40'h631, 1'b1, tdma_page_table::MAP_ON_REQUEST);
    add_pages(pasid, TILE_VPN, PAGES, WRITE_PPN_BASE + 40'h640);

    // the park, the history filled, and the tile held with its pages hinted
    prq_hold_key[{pasid, PARK_VPN}] = 1'b1;
    submit(make_desc(1'b1, pasid, vaddr(PARK_VPN, 0), 64, take_write_sp(1), 1, 1, 1, 0, 0, 0),
           CODE_OK, serial);
    wait_until_prq(pasid, PARK_VPN, 3000);
    aws = aw_count;
    submit(make_desc(1'b1, pasid, vaddr(FILL_VPN, 0), 64 * LINES, take_write_sp(LINES), 1, 1, 1, 0, 0, 0),
           CODE_OK, serial);
    submit(make_desc(1'b1, pasid, vaddr(TILE_VPN, 0), 4096, take_write_sp(64 * PAGES), PAGES, 1, 1, 4096,
                     0, 0), CODE_OK, serial_held);
    waited = 0;
    while (!ats_last_cpl_cycle.exists(target_key) && waited < 3000) begin
      @(posedge dma_clk);
      waited++;
    end
    wait_cycles(100);
    answer_cycle = ats_last_cpl_cycle.exists(target_key) ? ats_last_cpl_cycle[target_key] : -1;
    requests     = ats_page_requests.exists(target_key) ? ats_page_requests[target_key] : 0;
    $display("prefetched copy: page %0d of the held write requested %0d times and answered at cycle %0d, %0d AW since the park, %0d page request held",
             TARGET, requests, answer_cycle, aw_count - aws, prq_outstanding());
    if (answer_cycle < 0 || requests != 1 || aw_count != aws + 2 || prq_outstanding() != 1 ||
        address_seen_cycle.exists({1'b1, old_ppn}))
      fail($sformatf("prefetched copy not set up: page %0d requested %0d times, answered %0d, %0d AW since the park",
                     TARGET, requests, ats_last_cpl_cycle.exists(target_key), aw_count - aws));

    // the page invalidated and remapped while its answer waits
    remap_before_serial = serial_held;
    invalidate(pasid, TILE_VPN + 36'(TARGET), 1'b1, new_ppn, 3000, accept_cycle, done_cycle);
    remap_before_serial = -1;
    stale_from[old_ppn] = done_cycle;
    $display("prefetched copy: invalidation accepted at cycle %0d, done at cycle %0d, %0d AW since the park",
             accept_cycle, done_cycle, aw_count - aws);
    if (aw_count != aws + 2)
      fail("prefetched copy: the held write issued before ats_inv_done");

    // the park answered, and the held write reaches the page
    prq_hold_key.delete({pasid, PARK_VPN});
    wait_idle(10000);
    requests = ats_page_requests.exists(target_key) ? ats_page_requests[target_key] : 0;
    $display("prefetched copy: page %0d requested %0d times, last at cycle %0d, first AW to its new page at cycle %0d",
             TARGET, requests, ats_seen_cycle[target_key],
             address_seen_cycle.exists({1'b1, new_ppn}) ? address_seen_cycle[{1'b1, new_ppn}] : -1);
    if (requests != 2 || ats_seen_cycle[target_key] <= accept_cycle)
      fail($sformatf("prefetched copy: page %0d requested %0d times, expected once more after the invalidation",
                     TARGET, requests));
    if (!address_seen_cycle.exists({1'b1, new_ppn}))
      fail($sformatf("prefetched copy: no AW to the new page of page %0d", TARGET));
  endtask

  // An ATS completion requested before an invalidation of its page is never
  // used, even when it arrives after ats_inv_done (rule 13, MC-1). A read's
  // page is requested with a long ATS round trip and is invalidated and
  // remapped while the request is outstanding. No burst holds the page, so
  // done comes long before the completion. Every request keeps the long
  // round trip, so the stale completion arrives while the read still waits
  // for its translation. The page must be requested again, and no AR may
  // use the old page from done on. In the first case the read comes from
  // the walker, whose context has hinted the page. In the second it is a
  // replay, which retranslates on the replay slot after its page response.
  task automatic late_completion_phase(input bit [19:0] pasid);
    localparam bit [35:0] PAGE_VPN    = 36'h0_0083_0000;
    localparam int        LATE_CYCLES = 1500;
    for (int replayed = 0; replayed < 2; replayed++) begin
      bit [35:0] vpn;
      bit [55:0] key;
      bit [39:0] old_ppn;
      bit [39:0] new_ppn;
      string     name;
      longint    request_cycle;
      longint    accept_cycle;
      longint    done_cycle;
      longint    stale_cycle;
      longint    new_ar_cycle;
      int        requests_before;
      int        stale_tag;
      int        serial;
      int        waited;

      vpn     = PAGE_VPN + 36'(replayed);
      key     = {pasid, vpn};
      old_ppn = READ_PPN_BASE + 40'h660 + 40'(2 * replayed);
      new_ppn = old_ppn + 40'd1;
      name    = replayed ? "late completion, replay" : "late completion";
      add_page(pasid, vpn, old_ppn, replayed == 0, tdma_page_table::MAP_ON_REQUEST);
      wait_link_quiet(2000);

      // the request outstanding at acceptance
      if (replayed) begin
        prq_hold_key[key] = 1'b1;
        submit(make_desc(1'b0, pasid, vaddr(vpn, 128), 1000, take_read_sp(16), 1, 1, 1, 0, 0, 0),
               CODE_OK, serial);
        wait_until_prq(pasid, vpn, 2000);
        while (ats_outstanding > 0)
          @(posedge dma_clk);
      end
      requests_before = ats_page_requests.exists(key) ? ats_page_requests[key] : 0;
      ats_latency = LATE_CYCLES;
      ats_jitter  = 0;
      if (replayed)
        prq_hold_key.delete(key);
      else
        submit(make_desc(1'b0, pasid, vaddr(vpn, 128), 1000, take_read_sp(16), 1, 1, 1, 0, 0, 0),
               CODE_OK, serial);
      waited = 0;
      while (!(ats_page_requests.exists(key) && ats_page_requests[key] > requests_before) && waited < 2000) begin
        @(posedge dma_clk);
        waited++;
      end
      request_cycle = ats_seen_cycle.exists(key) ? ats_seen_cycle[key] : -1;
      stale_tag = -1;
      for (int t = 0; t < 16; t++)
        if (ats_busy[t] && ats_key[t] == key)
          stale_tag = t;
      if (stale_tag < 0) begin
        fail($sformatf("%s: no ATS request outstanding for page %h", name, vpn));
        continue;
      end
      remap_before_serial = serial;
      invalidate(pasid, vpn, 1'b1, new_ppn, 3000, accept_cycle, done_cycle);
      remap_before_serial = -1;
      stale_from[old_ppn] = done_cycle;
      if (!(ats_busy[stale_tag] && ats_key[stale_tag] == key) || accept_cycle <= request_cycle)
        fail($sformatf("%s not set up: request at cycle %0d, accepted at cycle %0d, answered by done at cycle %0d",
                       name, request_cycle, accept_cycle, done_cycle));

      // the stale completion arrives while the read waits
      waited = 0;
      while (ats_busy[stale_tag] && waited < 2 * LATE_CYCLES) begin
        @(posedge dma_clk);
        waited++;
      end
      stale_cycle = dma_cycle;
      $display("%s: page requested at cycle %0d, invalidation accepted at cycle %0d and done at cycle %0d, stale completion at cycle %0d, %0d AR to either page by then",
               name, request_cycle, accept_cycle, done_cycle, stale_cycle,
               address_seen_cycle.exists({1'b0, old_ppn}) + address_seen_cycle.exists({1'b0, new_ppn}));
      if (address_seen_cycle.exists({1'b0, new_ppn}) || address_seen_cycle.exists({1'b0, old_ppn}))
        fail($sformatf("%s not set up: the read issued before the stale completion", name));

      // the page requested again and read from its new page
      wait_idle(3 * LATE_CYCLES);
      new_ar_cycle = address_seen_cycle.exists({1'b0, new_ppn}) ? address_seen_cycle[{1'b0, new_ppn}] : -1;
      $display("%s: page requested %0d times since the first request, last at cycle %0d, first AR to its new page at cycle %0d",
               name, ats_page_requests[key] - requests_before, ats_seen_cycle[key], new_ar_cycle);
      if (ats_page_requests[key] - requests_before < 2 || ats_seen_cycle[key] <= accept_cycle)
        fail($sformatf("%s: page requested %0d times, not again after the invalidation", name,
                       ats_page_requests[key] - requests_before));
      if (new_ar_cycle < 0)
        fail($sformatf("%s: no AR to the new page", name));
      ats_latency = 100;
      ats_jitter  = 20;
    end
  endtask

  // Every burst carries the frame of its own page when a prefetched request
  // is invalidated while outstanding and the answers come late and out of
  // order (rules 13 and 14). A descriptor of one-line rows, each on its own
  // page, has its pages hinted ahead. The request of one page is answered
  // after 800 cycles and invalidated as soon as it is seen. The first
  // requests of the pages eight and sixteen rows later are answered after
  // 1,500 and 3,000 cycles, and every other request after 30. The bursts
  // must leave in row order, each with its row's frame, and the invalidated
  // page must be requested again.
  task automatic pending_prefetch_phase(input bit [19:0] pasid);
    localparam int ROWS = 32;
    localparam int LATE = 800;
    for (int round = 0; round < 2; round++) begin
      bit        write;
      int        target;
      bit [35:0] vpn;
      bit [39:0] ppn;
      bit [55:0] key;
      string     name;
      longint    request_cycle;
      longint    accept_cycle;
      longint    done_cycle;
      int        bursts;
      int        serial;

      write  = round == 0;
      target = write ? 8 : 6;
      vpn    = write ? 36'h0_0084_0000 : 36'h0_0085_0000;
      ppn    = (write ? WRITE_PPN_BASE : READ_PPN_BASE) + 40'h800;
      key    = {pasid, vpn + 36'(target)};
      name   = write ? "pending prefetch, write" : "pending prefetch, read";
      add_pages(pasid, vpn, ROWS, ppn);
      wait_link_quiet(2000);

      // late answers for the target and the pages eight and sixteen rows on
      ats_latency = 30;
      ats_jitter  = 0;
      ats_request_latency[{8'd1, key}] = LATE;
      ats_request_latency[{8'd1, pasid, vpn + 36'(target + 8)}] = 1500;
      ats_request_latency[{8'd1, pasid, vpn + 36'(target + 16)}] = 3000;
      burst_log.delete();
      burst_log_cycle.delete();
      burst_logging = 1'b1;

      // the target invalidated as soon as it is requested
      request_cycle = -1;
      fork
        submit(make_desc(write, pasid, vaddr(vpn, 0), 64, write ? take_write_sp(ROWS) : take_read_sp(ROWS),
                         ROWS, 1, 1, 4096, 0, 0), CODE_OK, serial);
        begin
          wait_until_ats(pasid, vpn + 36'(target), 3000);
          if (ats_seen_cycle.exists(key)) begin
            request_cycle = ats_seen_cycle[key];
            invalidate(pasid, vpn + 36'(target), 1'b0, 40'd0, 3000, accept_cycle, done_cycle);
          end
        end
      join
      wait_idle(10000);
      wait_link_quiet(4000);
      burst_logging = 1'b0;
      ats_request_latency.delete();
      ats_latency = 100;
      ats_jitter  = 20;
      if (request_cycle < 0)
        continue;
      $display("%s: row %0d requested at cycle %0d, invalidation accepted at cycle %0d and done at cycle %0d, requested %0d times, last at cycle %0d",
               name, target, request_cycle, accept_cycle, done_cycle, ats_page_requests[key],
               ats_seen_cycle[key]);
      if (accept_cycle >= request_cycle + LATE)
        fail($sformatf("%s not set up: invalidation accepted at cycle %0d, after the completion",
                       name, accept_cycle));

      // each row's burst to its own page's frame, in row order
      bursts = 0;
      foreach (burst_log[n]) begin
        bit [39:0] frame;
        bit [39:0] expected;
        if (burst_log[n][46] != write)
          continue;
        frame    = burst_log[n][45:6];
        expected = page_table.ppn[{pasid, vpn + 36'(bursts < ROWS ? bursts : 0)}];
        if (bursts < ROWS && frame != expected) begin
          if (frame >= ppn && frame < ppn + ROWS)
            fail($sformatf("%s: %s of row %0d at cycle %0d to frame %h, which is row %0d's, not %h",
                           name, write ? "AW" : "AR", bursts, burst_log_cycle[n], frame,
                           int'(frame - ppn), expected));
          else
            fail($sformatf("%s: %s of row %0d at cycle %0d to frame %h, not %h", name,
                           write ? "AW" : "AR", bursts, burst_log_cycle[n], frame, expected));
        end
        bursts++;
      end
      if (bursts != ROWS)
        fail($sformatf("%s: %0d bursts for %0d rows", name, bursts, ROWS));

      // the invalidated page translated again
      if (ats_page_requests[key] < 2 || ats_seen_cycle[key] <= accept_cycle)
        fail($sformatf("%s: row %0d's page requested %0d times, not again after the invalidation",
                       name, target, ats_page_requests[key]));
    end
  endtask

  // A completion sampled while an invalidation of its page is being removed
  // was requested before the acceptance, so it is stale (rule 13). A
  // descriptor of 64 one-line rows on one page is invalidated after its
  // first burst, with a remap, and the context requests the page again. That
  // request is held, and a second invalidation, which maps the page back to
  // its first frame, is accepted while it waits. The held completion, which
  // carries the frame of the first remap, is sampled a set number of cycles
  // after the acceptance edge. No burst may use that frame, and the page must
  // be requested again. The remap back keeps every correct burst in one
  // frame, so the scoreboard holds. A completion sampled on the acceptance
  // edge itself is not tried, because the rule does not order the two.
  task automatic acceptance_window_phase(input bit [19:0] pasid);
    localparam int ROWS    = 64;
    localparam int OFFSETS = 6;
    localparam int HOLD    = 100000;
    for (int round = 0; round < 2 * OFFSETS; round++) begin
      bit        write;
      int        offset;
      bit [35:0] vpn;
      bit [55:0] key;
      bit [39:0] first_ppn;
      bit [39:0] stale_ppn;
      string     direction;
      string     name;
      longint    bursts_before;
      longint    first_accept;
      longint    held_cycle;
      longint    presented_cycle;
      longint    accept_cycle;
      longint    done_cycle;
      longint    answer_cycle;
      int        requests;
      int        held_tag;
      int        serial;
      int        waited;

      write     = round >= OFFSETS;
      offset    = 1 + round % OFFSETS;
      vpn       = 36'h0_0086_0000 + 36'(round);
      key       = {pasid, vpn};
      first_ppn = (write ? WRITE_PPN_BASE : READ_PPN_BASE) + 40'h900 + 40'(2 * round);
      stale_ppn = first_ppn + 40'd1;
      direction = write ? "write" : "read";
      name      = $sformatf("acceptance window, %s, completion at acceptance + %0d", direction, offset);
      add_page(pasid, vpn, first_ppn, 1'b1, tdma_page_table::MAP_ON_REQUEST);
      wait_link_quiet(2000);
      ats_latency = 20;
      ats_jitter  = 20;

      // the first invalidation after the first burst, and the next request held
      bursts_before = write ? aw_count : ar_count;
      submit(make_desc(write, pasid, vaddr(vpn, 0), 64, write ? take_write_sp(ROWS) : take_read_sp(ROWS),
                       ROWS, 1, 1, 64, 0, 0), CODE_OK, serial);
      waited = 0;
      while ((write ? aw_count : ar_count) == bursts_before && waited < 2000) begin
        @(posedge dma_clk);
        waited++;
      end
      requests = ats_page_requests.exists(key) ? ats_page_requests[key] : 0;
      ats_request_latency[{8'(requests + 1), key}] = HOLD;
      invalidate(pasid, vpn, 1'b1, stale_ppn, 3000, first_accept, done_cycle);
      waited = 0;
      while (ats_page_requests[key] == requests && waited < 2000) begin
        @(posedge dma_clk);
        waited++;
      end
      held_tag = -1;
      for (int t = 0; t < 16; t++)
        if (ats_busy[t] && ats_key[t] == key && ats_due[t] > dma_cycle + HOLD / 2)
          held_tag = t;
      if (held_tag < 0 || ats_page_requests[key] != requests + 1 || ats_seen_cycle[key] <= first_accept ||
          ats_ppn[held_tag] != stale_ppn) begin
        fail($sformatf("%s not set up: %0d requests since the first burst, last at cycle %0d, invalidation accepted at cycle %0d",
                       name, ats_page_requests[key] - requests, ats_seen_cycle[key], first_accept));
        ats_request_latency.delete();
        if (held_tag >= 0)
          ats_due[held_tag] = dma_cycle;
        wait_idle(5000);
        continue;
      end

      held_cycle = ats_seen_cycle[key];

      // the second invalidation, with the held completion timed to its acceptance
      @(negedge dma_clk);
      waited = 0;
      while (ats_inv_ready !== 1'b1 && waited < 1000) begin
        @(negedge dma_clk);
        waited++;
      end
      presented_cycle = dma_cycle;
      ats_due[held_tag] = presented_cycle + offset - 1;
      stale_from[stale_ppn] = presented_cycle;
      ats_inv_valid = 1'b1;
      ats_inv_pasid = pasid;
      ats_inv_vpn   = vpn;
      answer_cycle  = -1;
      fork
        finish_invalidation(1'b1, pasid, vpn, first_ppn, 3000, accept_cycle, done_cycle);
        begin
          waited = 0;
          while (ats_busy[held_tag] && waited < 1000) begin
            @(negedge dma_clk);
            waited++;
          end
          if (!ats_busy[held_tag])
            answer_cycle = dma_cycle - 1;
        end
      join
      wait_idle(5000);
      wait_link_quiet(2000);
      ats_request_latency.delete();
      $display("%s: held request at cycle %0d, second invalidation accepted at cycle %0d and done at cycle %0d, completion sampled at cycle %0d, requested %0d times since, last at cycle %0d",
               name, held_cycle, accept_cycle, done_cycle, answer_cycle + 1, ats_page_requests[key] - requests - 1, ats_seen_cycle[key]);
      if (accept_cycle != presented_cycle || answer_cycle + 1 != presented_cycle + offset)
        fail($sformatf("%s not set up: accepted at cycle %0d, completion sampled at cycle %0d, expected %0d and %0d",
                       name, accept_cycle, answer_cycle + 1, presented_cycle, presented_cycle + offset));

      // the stale frame never used, and the page requested again
      if (address_seen_cycle.exists({write, stale_ppn}))
        fail($sformatf("%s: %s at cycle %0d to frame %h of the stale completion", name,
                       write ? "AW" : "AR", address_seen_cycle[{write, stale_ppn}], stale_ppn));
      if (ats_page_requests[key] < requests + 2 || ats_seen_cycle[key] <= accept_cycle)
        fail($sformatf("%s: page not requested again after the second invalidation", name));
    end
    ats_latency = 100;
    ats_jitter  = 20;
  endtask

  // =========================================================================
  // Run 5: AXI error responses
  // =========================================================================

  task automatic test_bus_error();
    localparam bit [19:0] PASID     = 20'h00321;
    localparam bit [35:0] READ_VPN  = 36'h0_00a0_0000;
    localparam bit [35:0] WRITE_VPN = 36'h0_00b0_0000;
    localparam int        PAGES     = 16;
    int serial;

    read_latency  = 50;
    read_jitter   = 30;
    write_latency = 30;
    ats_latency   = 40;
    rvalid_gap    = 10;
    wready_gap    = 10;
    watchdog_ns   = 100000;
    power_on();
    add_pages(PASID, READ_VPN, PAGES, READ_PPN_BASE + 40'h800);
    add_pages(PASID, WRITE_VPN, PAGES, WRITE_PPN_BASE + 40'h800);

    // one SLVERR and one DECERR line in a few pages of each region
    for (int p = 0; p < PAGES; p += 3) begin
      bus_error_line[{READ_PPN_BASE + 40'h800 + 40'(p), 6'(random_range(0, 63))}] = 2'd2;
      bus_error_line[{READ_PPN_BASE + 40'h800 + 40'(p), 6'(random_range(0, 63))}] = 2'd3;
      bus_error_line[{WRITE_PPN_BASE + 40'h800 + 40'(p), 6'(random_range(0, 63))}] = 2'd2;
      bus_error_line[{WRITE_PPN_BASE + 40'h800 + 40'(p), 6'(random_range(0, 63))}] = 2'd3;
    end

    for (int n = 0; n < 60; n++) begin
      bit dir;
      dir = chance(50);
      submit(random_tile(dir, PASID, (dir ? WRITE_VPN : READ_VPN) + 36'(random_range(0, PAGES - 3)),
                         2, 3000), CODE_PREDICT, serial);
    end
  endtask

  // =========================================================================
  // Run 6: burst rates, small tiles and first-touch pages
  // =========================================================================

  // A read stream from idle loses lines until the ring's margin over the
  // round trip has filled, so a sustained rate is counted from this many
  // cycles after the first line.
  localparam longint SETTLE_CYCLES = 2500;

  // Stated rate of bursts of 2 lines or more when R interleaves the beats of
  // different IDs, lines per cycle each way. R in AR order is stated 1.0.
  localparam real INTERLEAVED_RATE = 0.99;

  // cycle of each line of the phase being timed
  bit     phase_open = 1'b0;
  longint phase_spw_cycles [$];
  longint phase_w_cycles   [$];

  always @(posedge dma_clk) begin : phase_lines
    if (phase_open && !link_reset) begin
      if (spw_valid && spw_ready)
        phase_spw_cycles.push_back(dma_cycle);
      if (axi_wvalid && axi_wready)
        phase_w_cycles.push_back(dma_cycle);
    end
  end

  function automatic void open_phase();
    phase_spw_cycles.delete();
    phase_w_cycles.delete();
    phase_open = 1'b1;
  endfunction

  // Lines per cycle from the first to the last line
  function automatic real span_rate(ref longint cycles [$]);
    if (cycles.size() == 0)
      return 0.0;
    return rate(cycles.size(), cycles[$] - cycles[0] + 1);
  endfunction

  // Lines per cycle over the window from SETTLE_CYCLES after the first line
  // to the last, judged against the stated rate
  function automatic real window_rate(string name, string direction, ref longint cycles [$],
                                      input real stated);
    longint window_first;
    longint window_cycles;
    longint window_lines;
    real    measured;
    real    tolerance;
    if (cycles.size() == 0) begin
      fail($sformatf("%s %s: no lines", name, direction));
      return 0.0;
    end
    window_first  = cycles[0] + SETTLE_CYCLES;
    window_cycles = cycles[$] - window_first + 1;
    window_lines  = 0;
    foreach (cycles[n])
      if (cycles[n] >= window_first)
        window_lines++;
    if (window_cycles < SETTLE_CYCLES) begin
      fail($sformatf("%s %s: window of %0d cycles after the settling time, expected at least %0d",
                     name, direction, window_cycles, SETTLE_CYCLES));
      return 0.0;
    end
    measured = rate(window_lines, window_cycles);

    // The window's edges fall anywhere in the pattern of lines, so a stream
    // at exactly the stated rate can show one line fewer than the rate
    // times the window. One line over the window is allowed for that.
    tolerance = 1.0 / real'(window_cycles);
    $display("phase %s: %0d %s lines, window cycles %0d to %0d holds %0d, %0.4f against %0.2f",
             name, cycles.size(), direction, window_first, cycles[$], window_lines, measured, stated);
    if (measured < stated - tolerance)
      fail($sformatf("%s %s rate %0.4f lines per cycle, below the stated %0.2f (tolerance %0.5f)",
                     name, direction, measured, stated, tolerance));
    return measured;
  endfunction

  // read and write tiles in turn
  task automatic rate_tiles(input bit [19:0] pasid, input bit [35:0] read_vpn, input bit [35:0] write_vpn,
                            input int row_bytes, input int rows, input int stride, input int tiles,
                            input bit fresh_pages);
    longint spw_begin;
    longint w_begin;
    int serial;
    spw_begin = spw_count;
    w_begin   = w_count;
    open_phase();
    for (int t = 0; t < tiles; t++) begin
      bit [35:0] rv;
      bit [35:0] wv;
      rv = read_vpn + 36'(fresh_pages ? t * ((rows * stride + 4095) / 4096) : (t % 4) * 2);
      wv = write_vpn + 36'(fresh_pages ? t * ((rows * stride + 4095) / 4096) : (t % 4) * 2);
      submit_tile(1'b0, pasid, vaddr(rv, 0), row_bytes, rows, stride, CODE_OK, serial);
      submit_tile(1'b1, pasid, vaddr(wv, 0), row_bytes, rows, stride, CODE_OK, serial);
    end
    wait_idle(100000);
    wait_cycles(2);
    phase_open = 1'b0;
    if (phase_spw_cycles.size() != spw_count - spw_begin || phase_w_cycles.size() != w_count - w_begin)
      fail($sformatf("phase timed %0d read and %0d write lines, the responders took %0d and %0d",
                     phase_spw_cycles.size(), phase_w_cycles.size(), spw_count - spw_begin,
                     w_count - w_begin));
  endtask

  // Lines per cycle from the first to the last line of the phase
  task automatic rate_phase(input string name, input bit [19:0] pasid, input bit [35:0] read_vpn,
                            input bit [35:0] write_vpn, input int row_bytes, input int rows,
                            input int stride, input int tiles, input bit fresh_pages);
    rate_tiles(pasid, read_vpn, write_vpn, row_bytes, rows, stride, tiles, fresh_pages);
    $display("phase %s: %0d read lines over cycles %0d to %0d, %0d write lines over cycles %0d to %0d",
             name, phase_spw_cycles.size(), phase_spw_cycles[0], phase_spw_cycles[$],
             phase_w_cycles.size(), phase_w_cycles[0], phase_w_cycles[$]);
    $display("FIGURE %s_read_lines_per_cycle %0.4f", name, span_rate(phase_spw_cycles));
    $display("FIGURE %s_write_lines_per_cycle %0.4f", name, span_rate(phase_w_cycles));
  endtask

  // Sustained lines per cycle of a long phase, judged against the stated rate
  task automatic sustained_phase(input string name, input bit [19:0] pasid, input bit [35:0] read_vpn,
                                 input bit [35:0] write_vpn, input int row_bytes, input int rows,
                                 input int stride, input int tiles, input real stated,
                                 input bit fresh_pages = 1'b0);
    rate_tiles(pasid, read_vpn, write_vpn, row_bytes, rows, stride, tiles, fresh_pages);
    judge_phase(name, stated);
  endtask

  // Both directions of the phase just run, judged over their windows
  task automatic judge_phase(input string name, input real stated);
    real read_rate;
    real write_rate;
    $display("phase %s: %0.4f read and %0.4f write lines per cycle from the first line to the last",
             name, span_rate(phase_spw_cycles), span_rate(phase_w_cycles));
    read_rate  = window_rate(name, "read", phase_spw_cycles, stated);
    write_rate = window_rate(name, "write", phase_w_cycles, stated);
    $display("FIGURE %s_read_lines_per_cycle %0.4f", name, read_rate);
    $display("FIGURE %s_write_lines_per_cycle %0.4f", name, write_rate);
  endtask

  // Each page of a fresh stream is translated once, by its hint or by its
  // first burst. A second request means that the bursts of a page missed
  // its prefetched translation. The pages of a stream lie page_step apart.
  task automatic check_translated_once(input string name, input bit [19:0] pasid,
                                       input bit [35:0] read_vpn, input bit [35:0] write_vpn,
                                       input int pages, input int page_step = 1);
    for (int dir = 0; dir < 2; dir++)
      for (int p = 0; p < pages; p++) begin
        bit [55:0] page_key;
        page_key = {pasid, (dir ? write_vpn : read_vpn) + 36'(p * page_step)};
        if (!ats_page_requests.exists(page_key) || ats_page_requests[page_key] != 1)
          fail($sformatf("%s %s page %0d translated %0d times, expected once", name,
                         dir ? "write" : "read", p,
                         ats_page_requests.exists(page_key) ? ats_page_requests[page_key] : 0));
      end
  endtask

  // Sustained lines per cycle of streams on fresh pages. Rows of row_bytes
  // are packed without gaps, so each direction enters a new page every 64
  // lines. R interleaves, so the stated rate is min(1, 8 L / (T_ats + 11),
  // INTERLEAVED_RATE) with L of 64, or 0.5 where every row is a 1-line
  // burst. The walk hints each page once, so each page is translated once,
  // by its hint.
  task automatic first_touch_phase(input string name, input bit [19:0] pasid, input bit [35:0] read_vpn,
                                   input bit [35:0] write_vpn, input int row_bytes, input int tiles);
    localparam int TILE_PAGES = 8;
    real stated;
    stated = 8.0 * 64.0 / real'(ats_latency + 11);
    if (stated > INTERLEAVED_RATE)
      stated = INTERLEAVED_RATE;
    if (row_bytes <= 64 && stated > 0.5)
      stated = 0.5;
    sustained_phase(name, pasid, read_vpn, write_vpn, row_bytes, TILE_PAGES * 4096 / row_bytes, row_bytes,
                    tiles, stated, 1'b1);
    check_translated_once(name, pasid, read_vpn, write_vpn, TILE_PAGES * tiles);
  endtask

  // Streams on fresh pages 256 KB apart, one 4 KB row a page, so that every
  // page of both streams falls in one of the 64 sets of the translation
  // cache. The hints of each context run 8 pages ahead, and a set has 4 ways,
  // so prefetched translations kept in the set would be evicted before their
  // bursts came (DR-21). They wait in the prefetch buffer of their context
  // instead (section 3.3), so each page must still be translated once.
  // Section 5 states min(1, 8 L / (T_ats + 11)) for a new page every L lines,
  // capped at INTERLEAVED_RATE when R interleaves, and sets no condition on
  // the stride. With L of 64, T_ats of 400 and the interleaving link, the
  // stated rate is INTERLEAVED_RATE here.
  //
  // The case is reached only when more answered translations of the set wait
  // for their first burst than the set has ways. That count is taken at each
  // answer of the phase, over both directions.
  task automatic one_set_phase(input string name, input bit [19:0] pasid, input bit [35:0] read_vpn,
                               input bit [35:0] write_vpn, input int tiles);
    localparam int TILE_PAGES = 8;
    localparam int SET_PAGES  = 64;
    localparam int WAYS       = 4;
    real       stated;
    int        pages;
    int        waiting;
    int        waiting_max;
    longint    answer_cycle [$];
    longint    use_cycle    [$];
    bit [55:0] page_key;
    bit [40:0] page_use;

    pages = TILE_PAGES * tiles;
    for (int p = 0; p < pages; p++) begin
      add_page(pasid, read_vpn + 36'(SET_PAGES * p), READ_PPN_BASE + 40'h1200 + 40'(p), 1'b1,
               tdma_page_table::MAP_ON_REQUEST);
      add_page(pasid, write_vpn + 36'(SET_PAGES * p), WRITE_PPN_BASE + 40'h1200 + 40'(p), 1'b1,
               tdma_page_table::MAP_ON_REQUEST);
    end
    stated = 8.0 * 64.0 / real'(ats_latency + 11);
    if (stated > INTERLEAVED_RATE)
      stated = INTERLEAVED_RATE;
    sustained_phase(name, pasid, read_vpn, write_vpn, 4096, TILE_PAGES, SET_PAGES * 4096, tiles, stated,
                    1'b1);
    check_translated_once(name, pasid, read_vpn, write_vpn, pages, SET_PAGES);

    // answered translations waiting for their first AR or AW
    for (int dir = 0; dir < 2; dir++)
      for (int p = 0; p < pages; p++) begin
        page_key = {pasid, (dir ? write_vpn : read_vpn) + 36'(SET_PAGES * p)};
        page_use = {dir[0], (dir ? WRITE_PPN_BASE : READ_PPN_BASE) + 40'h1200 + 40'(p)};
        if (ats_last_cpl_cycle.exists(page_key) && address_seen_cycle.exists(page_use)) begin
          answer_cycle.push_back(ats_last_cpl_cycle[page_key]);
          use_cycle.push_back(address_seen_cycle[page_use]);
        end
      end
    waiting_max = 0;
    foreach (answer_cycle[n]) begin
      waiting = 0;
      foreach (answer_cycle[m])
        if (answer_cycle[m] <= answer_cycle[n] && use_cycle[m] > answer_cycle[n])
          waiting++;
      if (waiting > waiting_max)
        waiting_max = waiting;
    end
    $display("phase %s: %0d pages in each direction, all in set %0d, up to %0d answered translations waiting for their first burst at once",
             name, pages, read_vpn[5:0], waiting_max);
    if (read_vpn[5:0] != write_vpn[5:0] || answer_cycle.size() != 2 * pages)
      fail($sformatf("%s: %0d of %0d pages answered and used, or the streams in two sets", name,
                     answer_cycle.size(), 2 * pages));
    if (waiting_max <= WAYS)
      fail($sformatf("%s: at most %0d answered translations waited at once, not more than the %0d ways",
                     name, waiting_max, WAYS));
  endtask

  // Write stall at a read-page fault, with the workload's latencies. A write
  // stream of 4 KB rows on fresh pages runs at the full rate, so its
  // context's prefetch buffer is full and the next hint waits. One read row
  // on a page that ATS denies is then parked, and rule 6 holds the writes
  // for about T_resp + T_ats, longer than 1,024 cycles. The loss may exceed
  // T_resp + T_ats + R - HISTORY_DEPTH lines by 5% at most, and each write
  // page is translated once, because a held context keeps its prefetched
  // translations. lead_lines moves the hold against the page boundaries.
  task automatic fault_hold_phase(input string name, input bit [19:0] pasid, input bit [35:0] read_vpn,
                                  input bit [35:0] write_vpn, input bit [39:0] write_ppn,
                                  input int lead_lines);
    localparam int TILES        = 3;
    localparam int HISTORY      = 16;
    localparam int PARKED_LINES = 64;
    localparam int WINDOW       = 2500;
    localparam int HOLD_MIN     = 1024;
    int     serial;
    int     stated;
    int     limit;
    int     lost;
    int     window_lines;
    longint fault_cycle;
    longint w_begin;
    longint gap;
    longint gap_max;
    bit [55:0] page_key;

    for (int p = 0; p < 16 * TILES; p++)
      add_page(pasid, write_vpn + 36'(p), write_ppn + 40'(p), 1'b1, tdma_page_table::MAP_ON_REQUEST);
    add_page(pasid, read_vpn, READ_PPN_BASE + 40'h1400, 1'b0, tdma_page_table::MAP_ON_REQUEST);

    // write stream, then the faulting read once it runs
    open_phase();
    w_begin = w_count;
    for (int t = 0; t < TILES; t++)
      submit_tile(1'b1, pasid, vaddr(write_vpn + 36'(16 * t), 0), 4096, 16, 32'd4096, CODE_OK, serial);
    while (w_count < w_begin + lead_lines)
      @(posedge dma_clk);
    submit_tile(1'b0, pasid, vaddr(read_vpn, 0), 4096, 1, 32'd0, CODE_OK, serial);
    wait_until_prq(pasid, read_vpn, 2000);
    fault_cycle = prq_seen_cycle[{pasid, read_vpn}];
    wait_idle(100000);
    wait_cycles(2);
    phase_open = 1'b0;

    // lines lost over the window from the page request
    window_lines = 0;
    gap_max = 0;
    foreach (phase_w_cycles[n]) begin
      if (phase_w_cycles[n] >= fault_cycle && phase_w_cycles[n] < fault_cycle + WINDOW)
        window_lines++;
      if (n > 0 && phase_w_cycles[n] >= fault_cycle) begin
        gap = phase_w_cycles[n] - phase_w_cycles[n - 1];
        if (gap > gap_max)
          gap_max = gap;
      end
    end
    lost   = WINDOW - window_lines;
    stated = prq_latency + ats_latency + PARKED_LINES - HISTORY;
    limit  = stated + stated / 20;
    $display("phase %s: read page requested at cycle %0d after %0d write lines, writes held for up to %0d cycles, %0d write lines lost in %0d cycles (stated %0d, limit %0d)",
             name, fault_cycle, lead_lines, gap_max, lost, WINDOW, stated, limit);
    $display("FIGURE %s_write_lines_lost %0d", name, lost);
    if (phase_w_cycles.size() == 0 || phase_w_cycles[$] < fault_cycle + WINDOW)
      fail($sformatf("%s: the write stream ended inside the window", name));
    if (gap_max < HOLD_MIN)
      fail($sformatf("%s: writes held for at most %0d cycles after the fault, not the %0d that the phase needs",
                     name, gap_max, HOLD_MIN));
    if (lost > limit)
      fail($sformatf("%s: %0d write lines lost at a read-page fault, more than %0d (stated %0d)", name, lost,
                     limit, stated));

    // each write page asked of ATS once, by its hint
    for (int p = 0; p < 16 * TILES; p++) begin
      page_key = {pasid, write_vpn + 36'(p)};
      if (!ats_page_requests.exists(page_key) || ats_page_requests[page_key] != 1)
        fail($sformatf("%s: write page %0d requested %0d times, the last at cycle %0d, expected once", name, p,
                       ats_page_requests.exists(page_key) ? ats_page_requests[page_key] : 0,
                       ats_seen_cycle.exists(page_key) ? ats_seen_cycle[page_key] : -1));
    end
  endtask

  // Sustained streams whose link returns the R beats of every burst with a
  // ready beat in random order, 100 to 140 cycles after each AR, with B 100
  // cycles after the last W beat and ATS answers after 100 cycles. Every
  // descriptor moves the same eight pages of its direction in rows of
  // burst_lines lines, one burst a row, and a tile of each direction warms
  // the translations first. The rate holds while round trips stay within
  // TRIP_LIMIT cycles. Reads from idle fill the ring faster than the link
  // returns it, so the limit is checked from TRIP_SETTLE cycles after the
  // phase's first AR.
  task automatic interleaved_phase(input string name, input bit [19:0] pasid, input bit [35:0] read_vpn,
                                   input bit [35:0] write_vpn, input int burst_lines);
    localparam int TILES       = 70;
    localparam int TILE_PAGES  = 8;
    localparam int TRIP_SETTLE = 2000;
    localparam int TRIP_LIMIT  = 400;
    int     saved [6];
    int     row_bytes;
    int     rows;
    int     bursts;
    int     lines;
    int     serial;
    int     late;
    longint spw_begin;
    longint w_begin;
    longint first_issue;
    longint trip_max;
    longint settled_max;

    // link of the phase, every ready input high and dma_clk at 1.0 GHz
    if (arready_gap + awready_gap + wready_gap + rvalid_gap + bvalid_gap + spw_ready_gap + spr_ready_gap +
        ats_ready_gap != 0 || arready_hold || awready_hold || wready_hold || ats_hold || dma_period != 1.0)
      fail($sformatf("%s: a ready input of the link is gapped or held, or dma_clk runs at %0.3f ns", name,
                     dma_period));
    saved = '{read_latency, read_jitter, write_latency, ats_latency, ats_jitter, read_deadline};
    read_latency  = 100;
    read_jitter   = 40;
    write_latency = 100;
    ats_latency   = 100;
    ats_jitter    = 0;
    read_deadline = TRIP_LIMIT;
    row_bytes = 64 * burst_lines;
    rows      = 64 / burst_lines;
    bursts    = TILES * TILE_PAGES * rows;
    lines     = bursts * burst_lines;

    // warm the translations
    submit_tile(1'b0, pasid, vaddr(read_vpn, 0), row_bytes, rows, row_bytes, CODE_OK, serial, TILE_PAGES, 4096);
    submit_tile(1'b1, pasid, vaddr(write_vpn, 0), row_bytes, rows, row_bytes, CODE_OK, serial, TILE_PAGES, 4096);
    wait_idle(100000);
    wait_cycles(2);

    // read and write tiles in turn
    read_trip_issue.delete();
    read_trip_cycles.delete();
    read_any_ready = 1'b1;
    spw_begin = spw_count;
    w_begin   = w_count;
    open_phase();
    for (int t = 0; t < TILES; t++) begin
      submit_tile(1'b0, pasid, vaddr(read_vpn, 0), row_bytes, rows, row_bytes, CODE_OK, serial, TILE_PAGES, 4096);
      submit_tile(1'b1, pasid, vaddr(write_vpn, 0), row_bytes, rows, row_bytes, CODE_OK, serial, TILE_PAGES, 4096);
    end
    wait_idle(100000);
    wait_cycles(2);
    phase_open     = 1'b0;
    read_any_ready = 1'b0;
    read_latency   = saved[0];
    read_jitter    = saved[1];
    write_latency  = saved[2];
    ats_latency    = saved[3];
    ats_jitter     = saved[4];
    read_deadline  = saved[5];
    if (phase_spw_cycles.size() != lines || phase_w_cycles.size() != lines ||
        spw_count - spw_begin != lines || w_count - w_begin != lines)
      fail($sformatf("%s: %0d read and %0d write lines timed, the responders took %0d and %0d, expected %0d each",
                     name, phase_spw_cycles.size(), phase_w_cycles.size(), spw_count - spw_begin,
                     w_count - w_begin, lines));
    if (read_trip_cycles.size() != bursts)
      fail($sformatf("%s: %0d read bursts, expected %0d of %0d lines", name, read_trip_cycles.size(), bursts,
                     burst_lines));

    // round trips from AR to the last R beat
    first_issue = read_trip_issue.size() > 0 ? read_trip_issue.min()[0] : 0;
    trip_max    = 0;
    settled_max = 0;
    late        = 0;
    foreach (read_trip_cycles[n]) begin
      if (read_trip_cycles[n] > trip_max)
        trip_max = read_trip_cycles[n];
      if (read_trip_issue[n] >= first_issue + TRIP_SETTLE) begin
        if (read_trip_cycles[n] > settled_max)
          settled_max = read_trip_cycles[n];
        if (read_trip_cycles[n] > TRIP_LIMIT)
          late++;
      end
    end
    $display("phase %s: %0d read bursts, round trip up to %0d cycles, up to %0d from cycle %0d on, %0d over %0d",
             name, read_trip_cycles.size(), trip_max, settled_max, first_issue + TRIP_SETTLE, late, TRIP_LIMIT);
    if (late > 0)
      fail($sformatf("%s: %0d read bursts took longer than %0d cycles from AR to their last R beat, up to %0d",
                     name, late, TRIP_LIMIT, settled_max));

    judge_phase(name, INTERLEAVED_RATE);
    $display("FIGURE %s_read_round_trip_max %0d", name, settled_max);
    check_translated_once(name, pasid, read_vpn, write_vpn, TILE_PAGES);
  endtask

  // Pages of the interleaved phases, which end the rates run and form the
  // interleave run on their own
  localparam bit [35:0] INTER_R = 36'h0_00e5_0000;
  localparam bit [35:0] INTER_W = 36'h0_00f5_0000;

  task automatic test_interleave();
    localparam bit [19:0] PASID = 20'h00404;

    spr_latency = 8;
    watchdog_ns = 200000;
    power_on();
    add_pages(PASID, INTER_R, 16, READ_PPN_BASE + 40'h1800);
    add_pages(PASID, INTER_W, 16, WRITE_PPN_BASE + 40'h1800);
    interleaved_phase("interleaved_burst2", PASID, INTER_R, INTER_W, 2);
    interleaved_phase("interleaved_burst3", PASID, INTER_R + 36'd8, INTER_W + 36'd8, 3);
  endtask

  // The 3-line interleaved phase with R in the deadline order of the read
  // responder, on eight pages of each direction
  task automatic deadline_phase(input string name, input bit [19:0] pasid, input bit [35:0] read_vpn,
                                input bit [35:0] write_vpn);
    read_deadline_order = 1'b1;
    interleaved_phase(name, pasid, read_vpn, write_vpn, 3);
    read_deadline_order = 1'b0;
  endtask

  task automatic test_interleave_deadline();
    localparam bit [19:0] PASID = 20'h00404;

    spr_latency = 8;
    watchdog_ns = 200000;
    power_on();
    add_pages(PASID, INTER_R, 8, READ_PPN_BASE + 40'h1800);
    add_pages(PASID, INTER_W, 8, WRITE_PPN_BASE + 40'h1800);
    deadline_phase("interleave_deadline_burst3", PASID, INTER_R, INTER_W);
  endtask

  // Link 400 cycles from AR to R and ATS 400 cycles, as in the workload.
  task automatic test_rates();
    localparam bit [19:0] PASID     = 20'h00404;
    localparam bit [35:0] READ_VPN  = 36'h0_00c0_0000;
    localparam bit [35:0] WRITE_VPN = 36'h0_00d0_0000;
    localparam bit [35:0] FRESH_R   = 36'h0_00e0_0000;
    localparam bit [35:0] FRESH_W   = 36'h0_00f0_0000;
    localparam bit [35:0] ROWS_R    = 36'h0_00e1_0000;
    localparam bit [35:0] ROWS_W    = 36'h0_00f1_0000;
    localparam bit [35:0] SET_R     = 36'h0_00e2_0000;
    localparam bit [35:0] SET_W     = 36'h0_00f2_0000;
    localparam bit [35:0] HOLD_R    = 36'h0_00e3_0000;
    localparam bit [35:0] HOLD_W    = 36'h0_00f3_0000;
    localparam int        ROW_TILES = 20;
    localparam int        HOLD_PHASES = 3;
    longint stream_cycles [2];
    int serial;

    read_latency  = 400;
    read_jitter   = 0;
    write_latency = 200;
    ats_latency   = 400;
    ats_jitter    = 0;
    prq_latency   = 500;
    prq_jitter    = 0;
    spr_latency   = 8;
    watchdog_ns   = 300000;
    power_on();
    add_pages(PASID, READ_VPN, 8, READ_PPN_BASE + 40'h900);
    add_pages(PASID, WRITE_VPN, 8, WRITE_PPN_BASE + 40'h900);
    add_pages(PASID, FRESH_R, 32, READ_PPN_BASE + 40'ha00);
    add_pages(PASID, FRESH_W, 40, WRITE_PPN_BASE + 40'ha00);
    add_pages(PASID, ROWS_R, 8 * ROW_TILES, READ_PPN_BASE + 40'h1000);
    add_pages(PASID, ROWS_W, 8 * ROW_TILES, WRITE_PPN_BASE + 40'h1000);
    add_pages(PASID, ROWS_R + 36'h100, 8 * ROW_TILES, READ_PPN_BASE + 40'h1100);
    add_pages(PASID, ROWS_W + 36'h100, 8 * ROW_TILES, WRITE_PPN_BASE + 40'h1100);

    // warm the translations of the cached regions
    rate_phase("warm", PASID, READ_VPN, WRITE_VPN, 4096, 2, 4096, 4, 1'b0);

    // 1-, 2- and 3-line bursts: one burst per row
    rate_phase("burst1", PASID, READ_VPN, WRITE_VPN, 64, 64, 128, 10, 1'b0);
    rate_phase("burst2", PASID, READ_VPN, WRITE_VPN, 128, 32, 256, 10, 1'b0);
    rate_phase("burst3", PASID, READ_VPN, WRITE_VPN, 192, 21, 256, 10, 1'b0);

    // small tiles of 512 bytes, held by descriptor submission
    rate_phase("tile512", PASID, READ_VPN, WRITE_VPN, 512, 1, 0, 60, 1'b0);

    // first-touch pages: 4 KB rows, each on a page not yet translated
    rate_phase("first_touch", PASID, FRESH_R, FRESH_W, 4096, 4, 4096, 6, 1'b1);

    check_translated_once("first-touch", PASID, FRESH_R, FRESH_W, 24);

    // Sustained rates: streams of about 7,600 lines from idle, so that the
    // window after the settling time holds about 5,000 cycles. R interleaves
    // the oldest four ready bursts, so bursts of 2 lines or more are held to
    // INTERLEAVED_RATE here and to 1.0 by the ordered phases at the end.
    sustained_phase("sustained_burst1", PASID, READ_VPN, WRITE_VPN, 64, 64, 128, 60, 0.5);
    sustained_phase("sustained_burst2", PASID, READ_VPN, WRITE_VPN, 128, 32, 256, 120, INTERLEAVED_RATE);
    sustained_phase("sustained_burst3", PASID, READ_VPN, WRITE_VPN, 192, 21, 256, 120, INTERLEAVED_RATE);
    sustained_phase("sustained_burst8", PASID, READ_VPN, WRITE_VPN, 4096, 2, 4096, 60, INTERLEAVED_RATE);

    // Streams of 10,240 lines on fresh pages in rows of 2 lines and of 1
    // line, 32 and 64 rows a page, so that the walk crosses many rows for
    // each page it hints.
    first_touch_phase("first_touch_rows2", PASID, ROWS_R, ROWS_W, 128, ROW_TILES);
    first_touch_phase("first_touch_rows1", PASID, ROWS_R + 36'h100, ROWS_W + 36'h100, 64, ROW_TILES);

    // write stall per fault: the same write stream with and without one
    // faulting page, the difference in cycles from first to last line
    add_page(PASID, FRESH_W + 36'h80, WRITE_PPN_BASE + 40'hb00, 1'b0, tdma_page_table::MAP_ON_REQUEST);
    for (int pass = 0; pass < 2; pass++) begin
      open_phase();
      for (int t = 0; t < 16; t++)
        submit_tile(1'b1, PASID, vaddr((pass == 1 && t == 6) ? FRESH_W + 36'h80 : WRITE_VPN + 36'(t % 8), 0),
                    4096, 1, 0, CODE_OK, serial);
      wait_idle(100000);
      wait_cycles(2);
      phase_open = 1'b0;
      if (phase_w_cycles.size() != 16 * 64) begin
        fail($sformatf("write stream pass %0d timed %0d lines, expected 1,024", pass, phase_w_cycles.size()));
        stream_cycles[pass] = 0;
      end else begin
        stream_cycles[pass] = phase_w_cycles[$] - phase_w_cycles[0] + 1;
      end
    end
    $display("write stream of 1,024 lines: %0d cycles without a fault, %0d with one",
             stream_cycles[0], stream_cycles[1]);
    $display("FIGURE write_stall_cycles_per_fault %0d", stream_cycles[1] - stream_cycles[0]);

    // first-touch streams with every page in one cache set
    one_set_phase("first_touch_one_set", PASID, SET_R, SET_W, ROW_TILES);

    // write stall at a read-page fault, the workload's link and page response
    write_latency = 400;
    prq_latency   = 1000;
    for (int k = 0; k < HOLD_PHASES; k++)
      fault_hold_phase($sformatf("fault_hold%0d", k), PASID, HOLD_R + 36'(k), HOLD_W + 36'(256 * k),
                       WRITE_PPN_BASE + 40'h1400 + 40'(256 * k), 620 + 8 * k);

    // The sustained streams again with R in AR order, at the full rate.
    // They come last so that the phases above keep their random streams.
    // The phases since the sustained ones have evicted the translations of
    // the cached regions, so the warm tiles are moved again first.
    write_latency = 200;
    prq_latency   = 500;
    rate_tiles(PASID, READ_VPN, WRITE_VPN, 4096, 2, 4096, 4, 1'b0);
    read_in_order = 1'b1;
    sustained_phase("ordered_burst2", PASID, READ_VPN, WRITE_VPN, 128, 32, 256, 120, 1.0);
    sustained_phase("ordered_burst3", PASID, READ_VPN, WRITE_VPN, 192, 21, 256, 120, 1.0);
    sustained_phase("ordered_burst8", PASID, READ_VPN, WRITE_VPN, 4096, 2, 4096, 60, 1.0);
    read_in_order = 1'b0;

    // R beats of every ready burst interleaved, as in the interleave run
    add_pages(PASID, INTER_R, 32, READ_PPN_BASE + 40'h1800);
    add_pages(PASID, INTER_W, 32, WRITE_PPN_BASE + 40'h1800);
    interleaved_phase("interleaved_burst2", PASID, INTER_R, INTER_W, 2);
    interleaved_phase("interleaved_burst3", PASID, INTER_R + 36'd8, INTER_W + 36'd8, 3);

    // The deadline-order stream runs twice and each window is judged on its
    // own, because one window at the single seed of the bench can pass on a
    // design that misses the rate at most seeds. Each phase takes pages that
    // no phase above has touched, so that each of them is still translated
    // exactly once within it.
    deadline_phase("interleave_deadline_burst3", PASID, INTER_R + 36'd16, INTER_W + 36'd16);
    deadline_phase("interleave_deadline2_burst3", PASID, INTER_R + 36'd24, INTER_W + 36'd24);
  endtask

  // =========================================================================
  // Runs 7 to 9: resets
  // =========================================================================

  localparam bit [19:0] RESET_PASID     = 20'h00999;
  localparam bit [35:0] RESET_READ_VPN  = 36'h0_0100_0000;
  localparam bit [35:0] RESET_WRITE_VPN = 36'h0_0110_0000;

  // Set while the DMA resets of the reset_dma run are applied alone. The
  // reset-edge testbench then times the DMA reset that the front end takes,
  // which a zero-delay run can judge only from inside the design.
  bit fabric_reset_check = 1'b0;

  // Asserts the chosen resets for length_ns, checks what the domain in reset
  // must do, and presents an AHB access and an ATS invalidation in the
  // first cycle after release. Pending descriptors end as completed or aborted.
  // An edge_lead_ns of 0 or more places the assertion that long before a
  // fabric_clk rising edge.
  task automatic pulse_reset(input bit use_dma, input bit use_fabric, input real length_ns,
                             input real fabric_delay_ns, input real edge_lead_ns = -1.0);
    bit [31:0] status;
    bit [31:0] value;
    bit [1:0]  resp;
    bit [31:0] kept [8];
    int unsigned tags [$];
    int unsigned probe_tag;
    int        cpl_before;
    int        pending_before;
    int        aborted_count;
    longint    accept_cycle;
    longint    done_cycle;
    bit [255:0] probe_words;
    bit [1:0]  probe_resp;
    int        probe_serial;
    int        popped_before;
    int        queued_before;
    real       start;

    poller_enable = 1'b0;
    repeat (2) @(posedge fabric_clk);
    while (ahb_queue.size() > 0 || ahb_address_valid || ahb_data_valid)
      @(posedge fabric_clk);
    for (int w = 0; w < 8; w++)
      kept[w] = desc_register[w];
    pending_before = outstanding;
    probe_resp = 2'd1;

    // With the poller off, entries only join the queue until the reset.
    queued_before = -1;
    if (edge_lead_ns >= 0.0) begin
      read_register(REG_STATUS, status);
      queued_before = int'(status[30:24]);
      @(posedge fabric_clk);
      #(FABRIC_PERIOD - edge_lead_ns);
    end
    if (use_dma)
      order_floor = desc_words.size();

    // assertion at an arbitrary point of both clocks
    start = $realtime;
    if (use_dma && use_fabric && fabric_delay_ns > 0.0) begin
      dma_rst_n = 1'b0;
      #(fabric_delay_ns);
      fabric_rst_n = 1'b0;
    end else begin
      if (use_dma)
        dma_rst_n = 1'b0;
      if (use_fabric)
        fabric_rst_n = 1'b0;
    end

    // the front end refuses descriptor writes during a DMA reset alone
    if (use_dma && !use_fabric) begin
      #10;
      tags.delete();
      tags.push_back(ahb_post(1'b0, REG_STATUS, 32'd0));
      tags.push_back(ahb_post(1'b1, REG_DESC0 + 12'h8, 32'h5a5a_0000));
      tags.push_back(ahb_post(1'b1, REG_DOORBELL, 32'd1));
      tags.push_back(ahb_post(1'b0, REG_DESC0 + 12'h8, 32'd0));
      ahb_wait(tags[0], resp, value);
      if (resp != 2'd0 || !value[16])
        fail($sformatf("STATUS during a DMA reset answered %0d with DMA_RESET %0d", resp, value[16]));
      ahb_wait(tags[1], resp, value);
      if (resp != 2'd1)
        fail("descriptor write during a DMA reset not answered ERROR");
      ahb_wait(tags[2], resp, value);
      if (resp != 2'd1)
        fail("doorbell during a DMA reset not answered ERROR");
      ahb_wait(tags[3], resp, value);
      if (resp != 2'd0 || value != kept[2])
        fail($sformatf("DESC2 reads %h during a DMA reset, expected %h kept", value, kept[2]));
    end

    // release at the minimum length, with a first-cycle access on each side
    #(length_ns - ($realtime - start));
    if (use_fabric) begin
      @(negedge fabric_clk);
      ahb_force_issue = 1'b1;
      probe_tag = ahb_post(1'b0, REG_STATUS, 32'd0);
      @(posedge fabric_clk);
      #0.2;
      ahb_force_issue = 1'b0;
    end else begin
      for (int w = 0; w < 8; w++)
        probe_words[32*w +: 32] = kept[w];
      probe_serial = record_descriptor(probe_words, CODE_PREDICT);
      @(negedge fabric_clk);
      probe_tag = ahb_post(1'b1, REG_DOORBELL, 32'd1);
      @(posedge fabric_clk);
      #0.2;
    end
    dma_rst_n    = 1'b1;
    fabric_rst_n = 1'b1;
    ats_inv_valid = 1'b1;
    ats_inv_pasid = RESET_PASID;
    ats_inv_vpn   = RESET_READ_VPN;
    fork
      invalidate_presented(20000);
    join_none

    ahb_wait(probe_tag, resp, value);
    if (use_fabric) begin
      if (resp != 2'd0)
        fail($sformatf("STATUS read in the first cycle after a fabric reset answered %0d", resp));
      else if (value[6:0] != 7'd64 || value[30:24] != 7'd0)
        fail($sformatf("STATUS %h in the first cycle after a fabric reset", value));
    end else begin
      // a taken doorbell submits the kept words again
      probe_resp = resp;
      if (resp != 2'd0)
        withdraw_descriptor(probe_serial);
      if (resp != 2'd0 && resp != 2'd1)
        fail($sformatf("doorbell in the first cycle after a DMA reset answered %0d", resp));
    end

    wait_dma_ready(400);
    read_register(REG_STATUS, status);
    if (use_fabric) begin
      for (int w = 0; w < 8; w++)
        desc_register_known[w] = 1'b0;
      if (status[6:0] != 7'd64 || status[30:24] != 7'd0)
        fail($sformatf("STATUS %h after a fabric reset: queue and completions not cleared", status));
      read_register(REG_IRQ_ENABLE, value);
      if (value != 32'd0)
        fail($sformatf("IRQ_ENABLE %h after a fabric reset", value));
      read_register(REG_COMPLETION, value);
      if (value[31])
        fail("completion readable after a fabric reset");
      for (int w = 0; w < 8; w++) begin
        read_register(REG_DESC0 + 12'(4 * w), value);
        if (value != 32'd0)
          fail($sformatf("DESC%0d %h after a fabric reset", w, value));
      end
      abort_pending();
      next_id = int'(status[13:8]);
    end else begin
      if (int'(status[6:0]) != 64 - int'(status[30:24]))
        fail($sformatf("after a DMA reset QUEUE_FREE %0d, CPL_COUNT %0d", status[6:0], status[30:24]));
      if (status[13:8] != 6'(next_id))
        fail($sformatf("NEXT_ID %0d after a DMA reset, expected %0d", status[13:8], next_id));
      for (int w = 0; w < 8; w++) begin
        read_register(REG_DESC0 + 12'(4 * w), value);
        if (value != kept[w] && !(w == 0 && value == (kept[w] & 32'hffff_f001)) &&
            !(w == 4 && value == (kept[w] & 32'h00ff_ffff)))
          fail($sformatf("DESC%0d %h after a DMA reset, expected %h kept", w, value, kept[w]));
      end
      cpl_before = int'(status[30:24]);
      popped_before = completions_seen;
      drain_completions();

      // only the first-cycle doorbell can add a completion after the reset
      if (completions_seen - popped_before < cpl_before ||
          completions_seen - popped_before > cpl_before + (probe_resp == 2'd0 ? 1 : 0))
        fail($sformatf("%0d completions read after a DMA reset with CPL_COUNT %0d (reset at %0.3f ns)",
                       completions_seen - popped_before, cpl_before, start));
      if (completions_seen - popped_before < queued_before)
        fail($sformatf("%0d completions read after a DMA reset, %0d were queued before it (reset at %0.3f ns)",
                       completions_seen - popped_before, queued_before, start));
      aborted_count = outstanding;
      abort_pending();
      read_register(REG_STATUS, status);
      if (aborted_count > 0 && !status[17])
        fail($sformatf("STATUS.ABORTED not set after a DMA reset aborted %0d descriptors (STATUS %h, reset at %0.2f ns, first-cycle doorbell answered %0d)",
                       aborted_count, status, start, probe_resp));
      if (status[17]) begin
        write_register(REG_IRQ_ENABLE, 32'd2);
        repeat (3) @(posedge fabric_clk);
        if (irq !== 1'b1)
          fail("irq low with ABORTED and IRQ_ENABLE[1] set");
        write_register(REG_STATUS, 32'h0002_0000);
        read_register(REG_STATUS, status);
        if (status[17])
          fail("ABORTED not cleared by writing 1");
        repeat (3) @(posedge fabric_clk);
        if (irq !== 1'b0)
          fail("irq high after ABORTED was cleared");
      end
    end

    // nothing aborted may complete later
    wait_cycles(300);
    drain_completions();
    read_register(REG_STATUS, status);
    if (status[6:0] != 7'(64 - outstanding))
      fail($sformatf("QUEUE_FREE %0d with %0d descriptors pending", status[6:0], outstanding));
    write_register(REG_IRQ_ENABLE, 32'd1);
    poller_enable = 1'b1;
  endtask

  // Completes an invalidation whose valid was raised outside this task.
  task automatic invalidate_presented(input int timeout_cycles);
    longint accept_cycle;
    longint done_cycle;
    finish_invalidation(1'b0, ats_inv_pasid, ats_inv_vpn, 40'd0, timeout_cycles, accept_cycle,
                        done_cycle);
  endtask

  task automatic reset_traffic(input int tiles, input int max_bytes);
    int serial;
    for (int n = 0; n < tiles; n++) begin
      bit dir;
      dir = n[0];
      submit(random_tile(dir, RESET_PASID, (dir ? RESET_WRITE_VPN : RESET_READ_VPN)
                         + 36'(random_range(0, 5)), 2, max_bytes), CODE_PREDICT, serial);
    end
  endtask

  task automatic test_reset(input bit use_dma, input bit use_fabric);
    int serial;
    int unsigned tags [$];
    int unsigned doorbell_tag;
    bit [1:0]  resp;
    bit [31:0] value;
    bit [255:0] words;
    longint    marker;
    real       delay;

    read_latency  = 60;
    read_jitter   = 20;
    write_latency = 30;
    ats_latency   = 40;
    ats_jitter    = 10;
    prq_latency   = 80;
    watchdog_ns   = 150000;
    check_sp_once = 1'b0;
    power_on();
    fabric_reset_check     = use_dma && !use_fabric;
    check_completion_order = use_dma && !use_fabric;
    add_pages(RESET_PASID, RESET_READ_VPN, 8, READ_PPN_BASE + 40'hc00);
    add_pages(RESET_PASID, RESET_WRITE_VPN, 8, WRITE_PPN_BASE + 40'hc00);
    add_page(RESET_PASID, RESET_READ_VPN + 36'd8, READ_PPN_BASE + 40'hc08, 1'b0,
             tdma_page_table::MAP_ON_REQUEST);

    // mid-traffic, from random states: random settings, random time
    for (int round = 0; round < 4; round++) begin
      read_latency = random_range(20, 300);
      ats_latency  = random_range(10, 200);
      arready_gap  = random_range(0, 30);
      wready_gap   = random_range(0, 30);
      rvalid_gap   = random_range(0, 30);
      spw_ready_gap = random_range(0, 30);
      reset_traffic(8, 6000);
      if (round == 0)
        submit(make_desc(1'b0, RESET_PASID, vaddr(RESET_READ_VPN + 36'd8, 0), 2048,
                         take_read_sp(32), 1, 1, 1, 0, 0, 0), CODE_OK, serial);
      wait_cycles(random_range(50, 900));
      delay = use_dma && use_fabric ? real'(random_range(0, 3)) * 3.3 : 0.0;
      pulse_reset(use_dma, use_fabric, 32.0 + delay, delay);
    end
    read_latency  = 20;
    read_jitter   = 0;
    write_latency = 20;
    ats_latency   = 20;
    ats_jitter    = 0;
    arready_gap   = 0;
    wready_gap    = 0;
    rvalid_gap    = 0;
    spw_ready_gap = 0;

    // sweep over the doorbell crossing
    for (int k = 0; k < 14; k++) begin
      words = make_desc(1'b0, RESET_PASID, vaddr(RESET_READ_VPN, 64 * k), 64, take_read_sp(1),
                        1, 1, 1, 0, 0, 0);
      poller_enable = 1'b0;
      tags.delete();
      serial = record_descriptor(words, CODE_OK);
      for (int w = 0; w < 8; w++) begin
        tags.push_back(ahb_post(1'b1, REG_DESC0 + 12'(4 * w), words[32*w +: 32]));
        desc_register[w] = words[32*w +: 32];
        desc_register_known[w] = 1'b1;
      end
      doorbell_tag = ahb_post(1'b1, REG_DOORBELL, 32'd1);
      foreach (tags[n])
        ahb_wait(tags[n], resp, value);
      ahb_wait(doorbell_tag, resp, value);
      if (resp != 2'd0) begin
        withdraw_descriptor(serial);
        fail("doorbell refused before the sweep reset");
      end
      #(real'(k) * 1.3);
      pulse_reset(use_dma, use_fabric, 32.0, 0.0);
    end

    // sweep over the completion crossing, read and write
    for (int k = 0; k < 24; k++) begin
      bit dir;
      dir = k[0];
      if (dir) begin
        marker = w_count;
        submit(make_desc(1'b1, RESET_PASID, vaddr(RESET_WRITE_VPN, 64 * k), 64, take_write_sp(1),
                         1, 1, 1, 0, 0, 0), CODE_OK, serial);
        while (w_count == marker)
          @(posedge dma_clk);
        wait_cycles(write_latency);
      end else begin
        marker = spw_count;
        submit(make_desc(1'b0, RESET_PASID, vaddr(RESET_READ_VPN, 64 * k), 64, take_read_sp(1),
                         1, 1, 1, 0, 0, 0), CODE_OK, serial);
        while (spw_count == marker)
          @(posedge dma_clk);
      end
      #(real'(k / 2) * 1.7);
      pulse_reset(use_dma, use_fabric, 32.0, 0.0);
    end

    // DMA resets mid-traffic at set leads before a fabric_clk edge, first
    // tens of ps and then anywhere in the cycle. Completions collect in the
    // queue while the poller is off. The front-end timing check fails on a
    // reset taken asynchronously. The port checks of pulse_reset (ABORTED,
    // QUEUE_FREE, CPL_COUNT against the entries read, completion order) pass
    // in a zero-delay run either way, because every fabric register samples
    // the asynchronous edge at the same instant.
    if (use_dma && !use_fabric) begin
      for (int k = 0; k < 12; k++) begin
        real lead;
        lead = k < 6 ? 0.010 * real'(k + 1) : 0.001 * real'(random_range(1, 1999));
        read_latency = random_range(20, 200);
        ats_latency  = random_range(10, 100);
        reset_traffic(10, 2000);
        poller_enable = 1'b0;
        wait_cycles(random_range(20, 400));
        pulse_reset(1'b1, 1'b0, 32.0, 0.0, lead);
      end
      read_latency = 20;
      ats_latency  = 20;
    end

    // traffic after all that
    reset_traffic(10, 3000);
  endtask

  // =========================================================================
  // Run 10: sequence number wrap
  // =========================================================================

  // 9,216 bursts move the 14-bit numbers on, then a write is parked with a
  // younger aliased write behind it while 10,240 younger read bursts pass, so
  // the numbers wrap while the park is held. Descriptors of 256 bursts keep
  // the stream within the 64 identifiers even if completions wait behind the
  // parked descriptor.
  task automatic test_seq_wrap();
    localparam bit [19:0] PASID     = 20'h00abc;
    localparam bit [35:0] READ_VPN  = 36'h0_0200_0000;
    localparam bit [35:0] WRITE_VPN = 36'h0_0210_0000;
    localparam bit [35:0] PARK_VPN  = 36'h0_0220_0000;
    localparam bit [35:0] ALIAS_VPN = 36'h0_0220_0001;
    localparam int        SEQ_LIMIT = 8191;
    int serial;
    int serial_park;
    bit submitted;
    longint last_ar;
    longint last_ar_count;
    longint parked_bursts;
    longint parked_ar;
    longint parked_aw;
    longint younger_bursts;

    read_latency  = 100;
    read_jitter   = 10;
    write_latency = 40;
    ats_latency   = 40;
    ats_jitter    = 0;
    watchdog_ns   = 150000;
    power_on();
    add_pages(PASID, READ_VPN, 16, READ_PPN_BASE + 40'hd00);
    add_pages(PASID, WRITE_VPN, 4, WRITE_PPN_BASE + 40'hd00);
    add_page(PASID, PARK_VPN, WRITE_PPN_BASE + 40'hd10, 1'b0, tdma_page_table::MAP_ON_REQUEST);
    add_page(PASID, ALIAS_VPN, WRITE_PPN_BASE + 40'hd10, 1'b1, tdma_page_table::MAP_ON_REQUEST);

    // 2-line bursts in both directions
    for (int t = 0; t < 72; t++) begin
      submit(make_desc(1'b0, PASID, vaddr(READ_VPN + 36'(2 * (t % 2)), 0), 128, take_read_sp(128),
                       64, 1, 1, 128, 0, 0), CODE_OK, serial);
      submit(make_desc(1'b1, PASID, vaddr(WRITE_VPN + 36'(2 * (t % 2)), 0), 128, take_write_sp(128),
                       64, 1, 1, 128, 0, 0), CODE_OK, serial);
    end
    wait_idle(40000);
    parked_bursts = ar_count + aw_count;
    parked_ar     = ar_count;
    parked_aw     = aw_count;
    $display("seq_wrap: %0d bursts before the park", parked_bursts);

    // the park, then a younger aliased write and a long read stream
    prq_hold_key[{PASID, PARK_VPN}] = 1'b1;
    submit(make_desc(1'b1, PASID, vaddr(PARK_VPN, 0), 512, take_write_sp(8), 1, 1, 1, 0, 0, 0),
           CODE_OK, serial_park);
    wait_until_prq(PASID, PARK_VPN, 3000);
    submit(make_desc(1'b1, PASID, vaddr(ALIAS_VPN, 40), 100, take_write_sp(3), 1, 1, 1, 0, 0, 0),
           CODE_OK, serial);
    submitted = 1'b0;
    fork
      begin
        for (int t = 0; t < 40; t++)
          submit(make_desc(1'b0, PASID, vaddr(READ_VPN + 36'(8 * (t % 2)), 0), 128,
                           take_read_sp(512), 256, 1, 1, 128, 0, 0), CODE_OK, serial);
        submitted = 1'b1;
      end
    join_none

    // release once the stream is through, or once it has stopped
    last_ar = dma_cycle;
    last_ar_count = ar_count;
    while (!(submitted && outstanding <= 2) && dma_cycle - last_ar < 3000) begin
      @(posedge dma_clk);
      if (ar_count != last_ar_count) begin
        last_ar_count = ar_count;
        last_ar = dma_cycle;
      end
    end
    $display("seq_wrap: park released at cycle %0d after %0d younger bursts",
             dma_cycle, ar_count + aw_count - parked_bursts - 1);

    // Translation must have stopped before a younger number came within
    // 8,192 of the parked one (rule 1). The stream is longer than that, so
    // a release before it ended shows the stop, and every burst translated
    // by then has issued.
    younger_bursts = ar_count + aw_count - parked_bursts;
    $display("seq_wrap: %0d bursts younger than the parked write at its release (%0d AR, %0d AW), %0d descriptors pending, limit %0d",
             younger_bursts, ar_count - parked_ar, aw_count - parked_aw, outstanding, SEQ_LIMIT);
    if (submitted && outstanding <= 2)
      fail("seq_wrap: the read stream ended before translation stopped");
    if (younger_bursts > SEQ_LIMIT)
      fail($sformatf("seq_wrap: %0d bursts younger than the parked write passed it, more than %0d",
                     younger_bursts, SEQ_LIMIT));
    prq_hold_key.delete({PASID, PARK_VPN});
    submit(make_desc(1'b1, PASID, vaddr(ALIAS_VPN, 300), 64, take_write_sp(2), 1, 1, 1, 0, 0, 0),
           CODE_OK, serial);
    while (!submitted)
      @(posedge dma_clk);
  endtask

  // =========================================================================
  // Run 11: registers, completion codes, hit latency, test-mode reset,
  // prefetched rights and passed pages
  // =========================================================================

  // A tile of 4 KB rows on fresh pages enters a new page every 64 lines.
  // Hints run 8 pages ahead (section 3.2) and a miss holds its own context
  // (section 3.3), so with the prefetch path free the last of 8 pages is
  // requested before the answer for the first page returns. Its first AR or
  // AW then follows the request of the first page within one ATS round
  // trip, the 6-cycle hit path, the 448 lines of the pages before it at one
  // line per cycle (section 5, where 8 L / (T_ats + 11) exceeds 1) and HINT_CYCLES
  // for each page. HINT_CYCLES covers the probe and request of one hint and is
  // the bench's own figure, because the specification gives none.
  localparam int PASSED_PAGES      = 8;
  localparam int PASSED_ATS_CYCLES = 400;
  localparam int HINT_CYCLES       = 8;

  task automatic first_touch_tile(input string name, input bit dir, input bit [19:0] pasid,
                                  input bit [35:0] vpn, input bit [39:0] ppn);
    bit [55:0] first_key;
    bit [55:0] last_key;
    bit [40:0] last_page;
    longint    doorbell_cycle;
    longint    span;
    longint    limit;
    int        serial;

    add_pages(pasid, vpn, PASSED_PAGES, ppn);
    submit_tile(dir, pasid, vaddr(vpn, 0), 4096, PASSED_PAGES, 4096, CODE_OK, serial);
    doorbell_cycle = dma_cycle;
    wait_descriptor(serial, 20000);

    first_key = {pasid, vpn};
    last_key  = {pasid, vpn + 36'(PASSED_PAGES - 1)};
    last_page = {dir, ppn + 40'(PASSED_PAGES - 1)};
    if (!ats_seen_cycle.exists(first_key) || !ats_last_cpl_cycle.exists(first_key) ||
        !ats_seen_cycle.exists(last_key) || !address_seen_cycle.exists(last_page)) begin
      fail($sformatf("tile %s: no ATS request, answer or %s recorded for its pages", name,
                     dir ? "AW" : "AR"));
      return;
    end

    span  = address_seen_cycle[last_page] - ats_seen_cycle[first_key];
    limit = ats_latency + 6 + 64 * (PASSED_PAGES - 1) + HINT_CYCLES * PASSED_PAGES;
    $display("tile %s: page %0d requested at %0d, page 0 requested at %0d and answered at %0d",
             name, PASSED_PAGES - 1, ats_seen_cycle[last_key], ats_seen_cycle[first_key],
             ats_last_cpl_cycle[first_key]);
    $display("tile %s: first %s of page %0d %0d cycles after the request of page 0 (limit %0d), %0d after the doorbell",
             name, dir ? "AW" : "AR", PASSED_PAGES - 1, span, limit,
             address_seen_cycle[last_page] - doorbell_cycle);
    $display("FIGURE passed_%s_cycles %0d", name, span);
    if (ats_seen_cycle[last_key] > ats_last_cpl_cycle[first_key])
      fail($sformatf("tile %s: page %0d requested at %0d, after page 0 was answered at %0d, so not by a hint",
                     name, PASSED_PAGES - 1, ats_seen_cycle[last_key], ats_last_cpl_cycle[first_key]));
    if (span > limit)
      fail($sformatf("tile %s: first %s of page %0d %0d cycles after the request of page 0, limit %0d",
                     name, dir ? "AW" : "AR", PASSED_PAGES - 1, span, limit));
  endtask

  // One-line descriptors on one page each hint the page again, and every
  // burst after the first takes the kept translation, so no burst takes
  // their entries. The context passes them when it moves on, so a first-
  // touch tile after them must meet the same limit as one before them. In
  // the second case the later hints of the page still wait for ATS when the
  // context moves on to a cached page and then to a fresh one. Those entries
  // must not be reused before their answers return, or the fresh page would
  // take the translation of the page passed.
  task automatic passed_pages_phase();
    localparam bit [19:0] PASID   = 20'h00c0d;
    localparam int        REPEATS = 12;
    localparam int        LATE    = 8;
    int serial;

    ats_latency = PASSED_ATS_CYCLES;
    ats_jitter  = 0;
    for (int dir = 0; dir < 2; dir++) begin
      bit [35:0] vpn;
      bit [39:0] ppn;
      vpn = 36'h0_0600_0000 + 36'(dir * 'h100);
      ppn = (dir ? WRITE_PPN_BASE : READ_PPN_BASE) + 40'ha00;
      first_touch_tile(dir ? "write_control" : "read_control", dir[0], PASID, vpn, ppn);

      add_page(PASID, vpn + 36'h10, ppn + 40'h10, 1'b1, tdma_page_table::MAP_ON_REQUEST);
      for (int n = 0; n < REPEATS; n++)
        submit(make_desc(dir[0], PASID, vaddr(vpn + 36'h10, 64 * n), 64,
                         dir ? take_write_sp(1) : take_read_sp(1), 1, 1, 1, 0, 0, 0),
               CODE_OK, serial);
      wait_idle(20000);

      first_touch_tile(dir ? "write_after_kept" : "read_after_kept", dir[0], PASID, vpn + 36'h20,
                       ppn + 40'h20);

      add_page(PASID, vpn + 36'h30, ppn + 40'h30, 1'b1, tdma_page_table::MAP_ON_REQUEST);
      for (int n = 0; n < LATE; n++) begin
        submit(make_desc(dir[0], PASID, vaddr(vpn + 36'h30, 64 * n), 64,
                         dir ? take_write_sp(1) : take_read_sp(1), 1, 1, 1, 0, 0, 0),
               CODE_OK, serial);
        // later answers return 100 cycles after the first
        if (n == 0)
          wait_cycles(100);
      end
      submit(make_desc(dir[0], PASID, vaddr(vpn + 36'h10, 64 * REPEATS), 64,
                       dir ? take_write_sp(1) : take_read_sp(1), 1, 1, 1, 0, 0, 0),
             CODE_OK, serial);
      add_page(PASID, vpn + 36'h50, ppn + 40'h50, 1'b1, tdma_page_table::MAP_ON_REQUEST);
      submit(make_desc(dir[0], PASID, vaddr(vpn + 36'h50, 0), 64,
                       dir ? take_write_sp(1) : take_read_sp(1), 1, 1, 1, 0, 0, 0),
             CODE_OK, serial);
      wait_idle(20000);

      first_touch_tile(dir ? "write_after_pending" : "read_after_pending", dir[0], PASID,
                       vpn + 36'h40, ppn + 40'h40);
    end
  endtask

  task automatic test_registers();
    localparam bit [19:0] PASID = 20'h00055;
    bit [31:0] value;
    bit [31:0] status;
    bit [1:0]  resp;
    bit [31:0] masks [8];
    int serial;
    int first_id;
    int ids_seen [64];
    longint cpl_cycle;
    longint ar_cycle;
    bit [55:0] key;
    bit [35:0] fault_vpn;
    bit [255:0] words;
    int seen_before;
    longint span;

    watchdog_ns = 100000;
    power_on();
    poller_enable = 1'b0;

    // reset values
    read_register(REG_STATUS, status);
    if (status[6:0] != 7'd64 || status[16] || status[17] || status[30:24] != 7'd0)
      fail($sformatf("STATUS %h after reset", status));
    if ((status & 32'h80fe_c080) != 32'd0)
      fail($sformatf("STATUS reserved bits set: %h", status));
    read_register(REG_DOORBELL, value);
    if (value != 32'd0)
      fail($sformatf("DOORBELL reads %h", value));

    // descriptor words, reserved bits read 0
    for (int w = 0; w < 8; w++)
      masks[w] = 32'hffff_ffff;
    masks[0] = 32'hffff_f001;
    masks[4] = 32'h00ff_ffff;
    for (int pattern = 0; pattern < 3; pattern++) begin
      for (int w = 0; w < 8; w++) begin
        value = (pattern == 0) ? 32'hffff_ffff : (pattern == 1) ? 32'h0000_0000 : (32'h1357_9bdf * (w + 3));
        write_register(REG_DESC0 + 12'(4 * w), value);
        desc_register[w] = value;
        desc_register_known[w] = 1'b1;
      end
      for (int w = 0; w < 8; w++) begin
        read_register(REG_DESC0 + 12'(4 * w), value);
        if (value != (desc_register[w] & masks[w]))
          fail($sformatf("DESC%0d reads %h, expected %h", w, value, desc_register[w] & masks[w]));
      end
    end

    // IRQ_ENABLE holds two bits
    write_register(REG_IRQ_ENABLE, 32'hffff_ffff);
    read_register(REG_IRQ_ENABLE, value);
    if (value != 32'd3)
      fail($sformatf("IRQ_ENABLE reads %h", value));
    write_register(REG_IRQ_ENABLE, 32'd0);

    // STATUS ignores writes to read-only fields
    write_register(REG_STATUS, 32'hfffd_ffff);
    read_register(REG_STATUS, value);
    if (value != status)
      fail($sformatf("STATUS changed by a write: %h, was %h", value, status));

    // unmapped addresses and sizes other than 32 bits
    ahb_read(12'h030, value, resp);
    if (resp != 2'd1)
      fail("read of 0x030 not answered ERROR");
    ahb_read(12'hffc, value, resp);
    if (resp != 2'd1)
      fail("read of 0xffc not answered ERROR");
    ahb_write(12'h100, 32'd1, resp);
    if (resp != 2'd1)
      fail("write of 0x100 not answered ERROR");
    ahb_wait(ahb_post(1'b0, REG_STATUS, 32'd0, 3'd1), resp, value);
    if (resp != 2'd1)
      fail("halfword read not answered ERROR");
    ahb_wait(ahb_post(1'b1, REG_DESC0 + 12'h4, 32'h1111_2222, 3'd0), resp, value);
    if (resp != 2'd1)
      fail("byte write not answered ERROR");
    read_register(REG_DESC0 + 12'h4, value);
    if (value != desc_register[1])
      fail("DESC1 changed by a refused byte write");
    ahb_wait(ahb_post(1'b0, REG_STATUS, 32'd0, 3'd3), resp, value);
    if (resp != 2'd1)
      fail("doubleword read not answered ERROR");

    // malformed descriptors complete with code 4; fill the queue with them
    read_register(REG_STATUS, status);
    first_id = int'(status[13:8]);
    next_id  = first_id;
    for (int n = 0; n < 64; n++) begin
      int which;
      which = n % 4;
      submit(make_desc(1'b0, PASID, 48'h1000, which == 0 ? 0 : 64, 20'h100,
                       which == 1 ? 0 : 1, which == 2 ? 0 : 1, which == 3 ? 0 : 1, 0, 0, 0),
             CODE_DESCRIPTOR_ERROR, serial);
      read_register(REG_STATUS, status);
      if (status[6:0] != 7'(63 - n))
        fail($sformatf("QUEUE_FREE %0d after %0d doorbells", status[6:0], n + 1));
      if (status[13:8] != 6'((first_id + n + 1) % 64))
        fail($sformatf("NEXT_ID %0d after %0d doorbells", status[13:8], n + 1));
    end
    wait_cycles(400);
    read_register(REG_STATUS, status);
    if (status[30:24] != 7'd64)
      fail($sformatf("CPL_COUNT %0d with 64 completions waiting", status[30:24]));
    if (irq !== 1'b0)
      fail("irq high with IRQ_ENABLE clear");
    ahb_write(REG_DOORBELL, 32'd1, resp);
    if (resp != 2'd1)
      fail("doorbell with QUEUE_FREE 0 not answered ERROR");
    read_register(REG_STATUS, status);
    if (status[13:8] != 6'(first_id))
      fail("NEXT_ID moved by a refused doorbell");
    write_register(REG_IRQ_ENABLE, 32'd1);
    repeat (3) @(posedge fabric_clk);
    if (irq !== 1'b1)
      fail("irq low with completions waiting and IRQ_ENABLE[0] set");
    drain_completions();
    read_register(REG_STATUS, status);
    if (status[6:0] != 7'd64 || status[30:24] != 7'd0)
      fail($sformatf("STATUS %h after all completions were read", status));
    read_register(REG_COMPLETION, value);
    if (value != 32'd0)
      fail($sformatf("COMPLETION reads %h with the queue empty", value));
    repeat (3) @(posedge fabric_clk);
    if (irq !== 1'b0)
      fail("irq high with no completion waiting");

    // the completion queue full with its write position on every entry
    completion_wrap_phase(PASID);
    poller_enable = 1'b1;

    // ATS completion to AR and AW: input register, cache fill and the
    // 6-cycle hit path, so at most 8 cycles when nothing else is moving
    ats_latency = 100;
    ats_jitter  = 0;
    for (int dir = 0; dir < 2; dir++) begin
      bit [35:0] vpn;
      longint count;
      vpn = 36'h0_0300_0000 + 36'(dir);
      key = {PASID, vpn};
      add_page(PASID, vpn, (dir ? WRITE_PPN_BASE : READ_PPN_BASE) + 40'he00, 1'b1,
               tdma_page_table::MAP_ON_REQUEST);
      count = dir ? aw_count : ar_count;
      submit(make_desc(dir[0], PASID, vaddr(vpn, 0), 512, dir ? take_write_sp(8) : take_read_sp(8),
                       1, 1, 1, 0, 0, 0), CODE_OK, serial);
      while (!ats_last_cpl_cycle.exists(key))
        @(posedge dma_clk);
      cpl_cycle = ats_last_cpl_cycle[key] + 1;
      while ((dir ? axi_awvalid : axi_arvalid) !== 1'b1)
        @(posedge dma_clk);
      ar_cycle = dma_cycle;
      $display("FIGURE %s_completion_to_valid_cycles %0d", dir ? "aw" : "ar", ar_cycle - cpl_cycle);
      if (ar_cycle - cpl_cycle > 8)
        fail($sformatf("%s valid %0d cycles after the ATS completion, limit 8", dir ? "AW" : "AR",
                       ar_cycle - cpl_cycle));
      wait_idle(5000);
    end

    // rights of prefetched translations
    prefetch_rights_phase();

    // entries of pages passed on the kept translation
    passed_pages_phase();

    // failed page response under every identifier: 64 reads of one page,
    // parked on one group until all are submitted, complete with code 1
    ats_latency = 30;
    fault_vpn = 36'h0_0300_0010;
    key = {PASID, fault_vpn};
    add_page(PASID, fault_vpn, READ_PPN_BASE + 40'he10, 1'b0, tdma_page_table::FAIL_ON_REQUEST);
    prq_hold_key[key] = 1'b1;
    words = make_desc(1'b0, PASID, vaddr(fault_vpn, 128), 64, take_read_sp(1), 1, 1, 1, 0, 0, 0);
    seen_before = completions_seen;
    for (int n = 0; n < 64; n++)
      submit(words, CODE_TRANSLATION_FAULT, serial);
    wait_until_prq(PASID, fault_vpn, 2000);
    wait_cycles(300);
    prq_hold_key.delete(key);
    wait_idle(20000);
    if (completions_seen != seen_before + 64)
      fail($sformatf("%0d completions for 64 faulting descriptors", completions_seen - seen_before));

    // entries of the parked page, passed by the reads above
    ats_latency = PASSED_ATS_CYCLES;
    ats_jitter  = 0;
    first_touch_tile("read_after_fault", 1'b0, PASID, 36'h0_0300_0020, READ_PPN_BASE + 40'he20);

    // Test mode with scan_en low: the DMA reset pin bypasses its
    // synchronizer, so the domain enters and leaves reset with the pin.
    wait_link_quiet(2000);
    poller_enable = 1'b0;
    test_mode = 1'b1;
    wait_cycles(8);
    if (axi_bready !== 1'b1 || axi_rready !== 1'b1)
      fail("test mode with dma_rst_n high holds the DMA domain in reset");
    dma_rst_n = 1'b0;
    wait_cycles(2);
    if (axi_bready !== 1'b0 || axi_rready !== 1'b0)
      fail("dma_rst_n low in test mode not taken within 2 cycles");
    #32.0;
    dma_rst_n = 1'b1;
    wait_cycles(8);
    if (axi_bready !== 1'b1 || axi_rready !== 1'b1)
      fail("DMA domain still in reset 8 cycles after dma_rst_n rose in test mode");
    test_mode = 1'b0;

    // Test mode opens every clock gate, so the gated registers, DESC0 to
    // DESC7 among them, took their inputs on every edge meanwhile. Only a
    // reset gives them their values again, so a fabric reset follows, and
    // a descriptor of each direction then has to move its lines.
    pulse_reset(1'b0, 1'b1, 32.0, 0.0);
    add_pages(PASID, 36'h0_0300_0020, 2, READ_PPN_BASE + 40'he20);
    add_pages(PASID, 36'h0_0300_0030, 2, WRITE_PPN_BASE + 40'he30);
    line_batch(1'b0, PASID, 36'h0_0300_0020, 2, 2000, span);
    line_batch(1'b1, PASID, 36'h0_0300_0030, 2, 2000, span);
    wait_idle(5000);

    // settled entries passed on the cache, then dropped by a later page
    passed_settled_phase();
  endtask

  // A read lookup that misses the two oldest entries of the prefetch buffer
  // and finds its page further on drops the settled entries before it (rule
  // 14). Cached pages are hinted while an older hint of a fresh page still
  // waits for ATS, so their bursts pass their entries and take the cache,
  // and the entries stay settled once that answer is in. A tile then fills
  // the buffer with the entry of its page G eighth, and its fresh pages
  // after G can be hinted only once G's lookup has dropped the seven
  // entries before it. Those fresh pages must meet the limit of
  // first_touch_tile. G's entry is found settled when G is cached, waiting
  // for its probe when G is fresh and the tile starts on G, and waiting for
  // ATS when G is fresh and the tile starts with a row on the kept page,
  // whose bursts need no lookup. In the third case six pages are passed and
  // the tile's first row adds the seventh entry. A round hints 25 pages in
  // the first two cases and 23 in the third, so the eight rounds of each
  // case put G's entry on each of the eight places of the buffer.
  task automatic passed_settled_phase();
    localparam bit [19:0] PASID  = 20'h00c0e;
    localparam int        CASES  = 3;
    localparam int        ROUNDS = 8;
    string case_name [CASES] = '{"G cached", "G fresh", "G fresh after a kept row"};
    int serial;

    watchdog_ns = longint'($time) + 200000;
    ats_latency = PASSED_ATS_CYCLES;
    ats_jitter  = 0;
    for (int index = 0; index < CASES * ROUNDS; index++) begin
      int        test_case;
      int        settled;
      int        fresh;
      bit        cached_g;
      bit        kept_row;
      bit [35:0] vpn;
      bit [39:0] ppn;
      bit [35:0] page_g;
      bit [35:0] spare_vpn;
      bit [35:0] tile_vpn;
      bit [55:0] first_fresh;
      bit [40:0] last_fresh;
      longint    span;
      longint    limit;

      test_case   = index / ROUNDS;
      cached_g    = test_case == 0;
      kept_row    = test_case == 2;
      settled     = kept_row ? 6 : 7;
      fresh       = 7 - kept_row;
      vpn         = 36'h0_0610_0000 + 36'(index * 'h20);
      ppn         = READ_PPN_BASE + 40'h2000 + 40'(index * 'h20);
      page_g      = vpn + 36'(settled + 1);
      spare_vpn   = vpn + 36'h10;
      tile_vpn    = kept_row ? vpn + 36'(settled) : page_g;
      first_fresh = {PASID, page_g + 36'd1};
      last_fresh  = {1'b0, ppn + 40'(settled + 1 + fresh)};
      add_pages(PASID, vpn, 'h20, ppn);

      // The passed pages and G or a spare cached, one at a time so that
      // each is filled before the next
      for (int page = 1; page <= settled + 1; page++) begin
        bit [35:0] warm_vpn;
        if (page <= settled)
          warm_vpn = vpn + 36'(page);
        else
          warm_vpn = cached_g ? page_g : spare_vpn;
        submit(make_desc(1'b0, PASID, vaddr(warm_vpn, 0), 64, take_read_sp(1), 1, 1, 1, 0, 0, 0), CODE_OK,
               serial);
        wait_descriptor(serial, 3000);
      end
      wait_idle(5000);

      // An older hint waits for ATS, and the cached pages are passed. The
      // last one waits for the first answer, which frees the entry that its
      // hint needs.
      submit(make_desc(1'b0, PASID, vaddr(vpn, 0), 64, take_read_sp(1), 1, 1, 1, 0, 0, 0), CODE_OK, serial);
      wait_cycles(100);
      submit(make_desc(1'b0, PASID, vaddr(vpn, 64), 64, take_read_sp(1), 1, 1, 1, 0, 0, 0), CODE_OK, serial);
      for (int page = 1; page <= settled; page++) begin
        if (page == settled)
          while (!ats_last_cpl_cycle.exists({PASID, vpn}))
            @(posedge dma_clk);
        submit(make_desc(1'b0, PASID, vaddr(vpn + 36'(page), 64), 64, take_read_sp(1), 1, 1, 1, 0, 0, 0),
               CODE_OK, serial);
      end
      wait_idle(5000);
      wait_link_quiet(2000);

      // the tile of eight 4 KB rows
      submit(make_desc(1'b0, PASID, vaddr(tile_vpn, 0), 4096, take_read_sp(512), 8, 1, 1, 4096, 0, 0),
             CODE_OK, serial);
      wait_descriptor(serial, 20000);
      if (!ats_seen_cycle.exists(first_fresh) || !address_seen_cycle.exists(last_fresh)) begin
        fail($sformatf("passed settled round %0d: no ATS request or AR recorded for the fresh pages", index));
        continue;
      end
      span  = address_seen_cycle[last_fresh] - ats_seen_cycle[first_fresh];
      limit = ats_latency + 6 + 64 * (fresh - 1) + HINT_CYCLES * fresh;
      $display("passed settled round %0d (%s): older page requested %0d times, %0d passed pages %0d times, first AR of the last fresh page %0d cycles after the request of the first (limit %0d)",
               index, case_name[test_case], ats_page_requests[{PASID, vpn}], settled,
               passed_requests(PASID, vpn + 36'd1, settled), span, limit);
      if (ats_page_requests[{PASID, vpn}] != 2 || passed_requests(PASID, vpn + 36'd1, settled) != settled)
        fail($sformatf("passed settled round %0d not set up: older page requested %0d times, passed pages %0d times",
                       index, ats_page_requests[{PASID, vpn}], passed_requests(PASID, vpn + 36'd1, settled)));
      if (span > limit)
        fail($sformatf("passed settled round %0d: first AR of the last fresh page %0d cycles after the request of the first, limit %0d",
                       index, span, limit));
    end
  endtask

  // ATS requests of count pages from vpn on
  function automatic int passed_requests(bit [19:0] pasid, bit [35:0] vpn, int count);
    int requests;
    requests = 0;
    for (int page = 0; page < count; page++)
      if (ats_page_requests.exists({pasid, vpn + 36'(page)}))
        requests += ats_page_requests[{pasid, vpn + 36'(page)}];
    return requests;
  endfunction

  // Pops one completion and checks that it is the next in submission order.
  task automatic pop_in_order(input string name, inout int expect_id);
    bit [31:0] value;
    read_register(REG_COMPLETION, value);
    if (!value[31])
      fail($sformatf("%s: COMPLETION empty, expected identifier %0d", name, expect_id));
    else if (int'(value[5:0]) != expect_id)
      fail($sformatf("%s: COMPLETION returned identifier %0d, expected %0d in submission order",
                     name, value[5:0], expect_id));
    handle_completion(value);
    expect_id = (expect_id + 1) % 64;
  endtask

  task automatic wait_completions_full(input string name, input int position);
    bit [31:0] status;
    int tries;
    tries = 0;
    do begin
      read_register(REG_STATUS, status);
      tries++;
    end while (status[30:24] != 7'd64 && tries < 200);
    if (status[30:24] != 7'd64)
      fail($sformatf("%s: CPL_COUNT %0d at step %0d, expected 64", name, status[30:24], position));
    if (status[6:0] != 7'd0)
      fail($sformatf("%s: QUEUE_FREE %0d with 64 completions waiting", name, status[6:0]));
  endtask

  // The completion queue is filled, and then one completion is popped and
  // one descriptor submitted at a time, so that the queue is full once with
  // its write position on each of its 64 entries. Every completion must
  // come out once, in submission order (Carballo-TDMA external interface,
  // section 4.3).
  task automatic completion_wrap_phase(input bit [19:0] pasid);
    bit [31:0]  status;
    bit [255:0] words;
    int         expect_id;
    int         serial;

    read_register(REG_STATUS, status);
    next_id   = int'(status[13:8]);
    expect_id = next_id;
    words = make_desc(1'b0, pasid, 48'h1000, 64, 20'h100, 0, 1, 1, 0, 0, 0);
    for (int n = 0; n < 64; n++)
      submit(words, CODE_DESCRIPTOR_ERROR, serial);
    for (int step = 0; step < 64; step++) begin
      wait_completions_full("completion wrap", step);
      pop_in_order("completion wrap", expect_id);
      submit(words, CODE_DESCRIPTOR_ERROR, serial);
    end
    wait_completions_full("completion wrap", 64);
    for (int n = 0; n < 64; n++)
      pop_in_order("completion wrap drain", expect_id);
    read_register(REG_STATUS, status);
    if (status[6:0] != 7'd64 || status[30:24] != 7'd0)
      fail($sformatf("completion wrap: STATUS %h after all completions were read", status));
  endtask

  // A context's prefetch buffer takes one entry per hinted page in hint
  // order, so a round of eight one-page descriptors passes once over its
  // eight entries. Each round grants the opposite rights to the round before
  // it in the same direction, and the other direction reaches its pages
  // first, so their translations are cached before the hints. A right left
  // over from an entry's last page shows as an AR or AW to a page closed to
  // that direction, or as a page request for a page that was never denied.
  localparam int ROUND_PAGES = 8;

  // Pages closed to a direction stay closed, because their requests fail.
  function automatic void add_page_rights(bit [19:0] pasid, bit [35:0] vpn, bit [39:0] ppn,
                                          bit read_ok, bit write_ok);
    add_page_with(pasid, vpn, ppn, 1'b1, read_ok, write_ok, tdma_page_table::FAIL_ON_REQUEST);
    if (!read_ok)
      closed_to_read[ppn] = 1'b1;
    if (!write_ok)
      closed_to_write[ppn] = 1'b1;
  endfunction

  // One line in each page of the round, one descriptor at a time, so that
  // each translation is cached before the next page is reached. Reads take
  // line 0 and writes line 1, so the two directions never share a line.
  task automatic rights_round(input bit dir, input bit [19:0] pasid, input bit [35:0] vpn);
    int serial;
    for (int page = 0; page < ROUND_PAGES; page++) begin
      submit(make_desc(dir, pasid, vaddr(vpn + 36'(page), dir ? 64 : 0), 64,
                       dir ? take_write_sp(1) : take_read_sp(1), 1, 1, 1, 0, 0, 0),
             CODE_PREDICT, serial);
      wait_descriptor(serial, 3000);
    end
  endtask

  task automatic prefetch_rights_phase();
    localparam bit [19:0] PASID          = 20'h00a11;
    localparam bit [35:0] FIRST_VPN      = 36'h0_0500_0000;
    localparam bit [35:0] READ_ONLY_VPN  = 36'h0_0500_0008;
    localparam bit [35:0] OPEN_VPN       = 36'h0_0500_0010;
    localparam bit [35:0] WRITE_ONLY_VPN = 36'h0_0500_0018;
    localparam bit [35:0] LAST_VPN       = 36'h0_0500_0020;

    read_latency  = 40;
    write_latency = 20;
    ats_latency   = 40;
    prq_latency   = 60;
    for (int page = 0; page < ROUND_PAGES; page++) begin
      add_page_rights(PASID, FIRST_VPN + 36'(page), WRITE_PPN_BASE + 40'h900 + 40'(page), 1'b1, 1'b1);
      add_page_rights(PASID, READ_ONLY_VPN + 36'(page), READ_PPN_BASE + 40'h908 + 40'(page), 1'b1, 1'b0);
      add_page_rights(PASID, OPEN_VPN + 36'(page), WRITE_PPN_BASE + 40'h910 + 40'(page), 1'b1, 1'b1);
      add_page_rights(PASID, WRITE_ONLY_VPN + 36'(page), WRITE_PPN_BASE + 40'h918 + 40'(page), 1'b0, 1'b1);
      add_page_rights(PASID, LAST_VPN + 36'(page), READ_PPN_BASE + 40'h920 + 40'(page), 1'b1, 1'b1);
    end

    // write entries: open, then closed, then open
    rights_round(1'b1, PASID, FIRST_VPN);
    rights_round(1'b0, PASID, READ_ONLY_VPN);
    rights_round(1'b1, PASID, READ_ONLY_VPN);
    rights_round(1'b0, PASID, OPEN_VPN);
    rights_round(1'b1, PASID, OPEN_VPN);

    // read entries: open from the rounds above, then closed, then open
    rights_round(1'b1, PASID, WRITE_ONLY_VPN);
    rights_round(1'b0, PASID, WRITE_ONLY_VPN);
    rights_round(1'b1, PASID, LAST_VPN);
    rights_round(1'b0, PASID, LAST_VPN);
  endtask

  // =========================================================================
  // Run 12: random mix, then the ring_full phases
  // =========================================================================

  task automatic test_random();
    localparam bit [19:0] PASID     = 20'h00bee;
    localparam bit [35:0] READ_VPN  = 36'h0_0400_0000;
    localparam bit [35:0] WRITE_VPN = 36'h0_0410_0000;
    localparam bit [35:0] ALIAS_VPN = 36'h0_0420_0000;
    localparam int        PAGES     = 24;
    longint accept_cycle;
    longint done_cycle;
    int serial;

    read_latency  = random_range(20, 400);
    read_jitter   = random_range(0, 100);
    write_latency = random_range(10, 200);
    ats_latency   = random_range(20, 400);
    ats_jitter    = random_range(0, 50);
    prq_latency   = random_range(50, 600);
    prq_jitter    = random_range(0, 200);
    spr_latency   = random_range(1, 20);
    arready_gap   = random_range(0, 25);
    awready_gap   = random_range(0, 25);
    wready_gap    = random_range(0, 25);
    rvalid_gap    = random_range(0, 25);
    bvalid_gap    = random_range(0, 25);
    spw_ready_gap = random_range(0, 25);
    spr_ready_gap = random_range(0, 25);
    ats_ready_gap = random_range(0, 25);
    prq_ready_gap = random_range(0, 25);
    watchdog_ns   = 150000;
    power_on();

    for (int i = 0; i < PAGES; i++) begin
      int mode;
      mode = random_range(0, 99);
      add_page(PASID, READ_VPN + 36'(i), READ_PPN_BASE + 40'hf00 + 40'(i), mode >= 20,
               mode < 3 ? tdma_page_table::FAIL_ON_REQUEST : tdma_page_table::MAP_ON_REQUEST);
      mode = random_range(0, 99);
      add_page(PASID, WRITE_VPN + 36'(i), WRITE_PPN_BASE + 40'hf00 + 40'(i), mode >= 20,
               mode < 3 ? tdma_page_table::FAIL_ON_REQUEST : tdma_page_table::MAP_ON_REQUEST);
      add_page(PASID, ALIAS_VPN + 36'(i), WRITE_PPN_BASE + 40'hf00 + 40'(i), chance(50),
               tdma_page_table::MAP_ON_REQUEST);
    end
    bus_error_line[{READ_PPN_BASE + 40'hf00 + 40'(random_range(0, PAGES - 1)), 6'(random_range(0, 63))}] = 2'd2;
    bus_error_line[{WRITE_PPN_BASE + 40'hf00 + 40'(random_range(0, PAGES - 1)), 6'(random_range(0, 63))}] = 2'd3;

    fork
      begin
        for (int n = 0; n < 70; n++) begin
          int kind;
          kind = random_range(0, 2);
          if (kind == 0)
            submit(random_tile(1'b0, PASID, READ_VPN + 36'(random_range(0, PAGES - 3)), 3, 6000),
                   CODE_PREDICT, serial);
          else
            submit(random_tile(1'b1, PASID, (kind == 1 ? WRITE_VPN : ALIAS_VPN)
                               + 36'(random_range(0, PAGES - 3)), 3, 6000), CODE_PREDICT, serial);
          if (chance(10))
            wait_cycles(random_range(0, 1000));
        end
      end
      begin
        for (int n = 0; n < 5; n++) begin
          wait_cycles(random_range(200, 3000));
          invalidate(PASID, READ_VPN + 36'(random_range(0, PAGES - 1)), 1'b0, 40'd0, 30000,
                     accept_cycle, done_cycle);
        end
      end
    join
  endtask

  // =========================================================================
  // Read reorder ring full, in the ring_full and random runs
  // =========================================================================

  // Read lines issued on AR and not yet written to the scratchpad, and the
  // bursts of the phase being watched by length and by the parity of their
  // first ring line. Without faults the ring takes its runs in AR order from
  // line 0 after reset, so the lines issued before a burst give its first
  // ring line.
  bit     ring_watch        = 1'b0;
  longint ring_lines        = 0;
  longint ring_lines_peak   = 0;
  longint ring_tail_lines   = 0;
  int     ring_burst_count  [9];
  int     ring_odd_starts   = 0;

  always @(posedge dma_clk) begin : ring_monitor
    if (link_reset) begin
      ring_lines      = 0;
      ring_tail_lines = 0;
    end else begin
      if (axi_arvalid && axi_arready) begin
        if (ring_watch) begin
          ring_burst_count[int'(axi_arlen[2:0]) + 1]++;
          if (ring_tail_lines[0])
            ring_odd_starts++;
        end
        ring_tail_lines += int'(axi_arlen[2:0]) + 1;
        ring_lines      += int'(axi_arlen[2:0]) + 1;
      end
      if (spw_valid && spw_ready)
        ring_lines--;
      if (ring_watch && ring_lines > ring_lines_peak)
        ring_lines_peak = ring_lines;
    end
  end

  // Read tile of up to 256 lines inside a region of pages: rows of one
  // line, of two or three lines, or long rows that the 8-line and page
  // limits cut into bursts of every length, 4-D now and then. The row's
  // first byte lies anywhere in its line.
  function automatic bit [255:0] ring_tile(bit [19:0] pasid, bit [35:0] vpn, int pages);
    localparam int MAX_LINES = 256;
    int shape;
    int first;
    int row_lines;
    int row_bytes;
    int count1;
    int count2;
    int stride1;
    int stride2;
    int gap2;
    int span;
    int offset;
    bit [255:0] words;

    first = random_range(0, 63);
    shape = random_range(0, 99);
    if (shape < 20) begin
      row_bytes = random_range(1, 64 - first);
      stride1   = 64 * random_range(1, 3);
      count1    = random_range(24, 96);
    end else if (shape < 50) begin
      row_lines = random_range(2, 3);
      row_bytes = random_range(64 * (row_lines - 1) - first + 1, 64 * row_lines - first);
      stride1   = 64 * random_range(row_lines, row_lines + 2);
      count1    = random_range(16, 80);
    end else begin
      row_bytes = random_range(130, 4000);
      stride1   = row_bytes + random_range(0, 300);
      count1    = random_range(1, 12);
    end
    count2 = chance(20) ? random_range(2, 4) : 1;
    gap2   = random_range(0, 512);

    // trim to the line limit and the region
    forever begin
      stride2 = count1 * stride1 + gap2;
      span    = first + (count2 - 1) * stride2 + (count1 - 1) * stride1 + row_bytes;
      words   = make_desc(1'b0, pasid, vaddr(vpn, first), row_bytes, 20'd0, count1, count2, 1,
                          stride1, stride2, 0);
      if (desc_lines(words) <= MAX_LINES && span <= pages * 4096)
        break;
      if (count1 > 1)
        count1--;
      else
        count2--;
    end

    offset = 64 * random_range(0, (pages * 4096 - span) / 64) + first;
    words  = make_desc(1'b0, pasid, vaddr(vpn, offset), row_bytes, 20'd0, count1, count2, 1,
                       stride1, stride2, 0);
    return make_desc(1'b0, pasid, vaddr(vpn, offset), row_bytes, take_read_sp(desc_lines(words)),
                     count1, count2, 1, stride1, stride2, 0);
  endfunction

  // Read tiles behind a slow scratchpad, with R beats ready a few cycles
  // after their AR. The drain sets the pace, so each AR waits for ring room
  // and the ring stays full, while bursts of odd length move its tail onto
  // odd lines. The lines out on the link and in the ring must come within a
  // few of the ring's 512.
  task automatic ring_phase(input string name, ref bit [255:0] tiles [$]);
    localparam int RING_LINES = 512;
    localparam int FULL_LINES = 500;
    int     serial;
    int     lines;
    longint start;
    longint limit;

    for (int n = 1; n <= 8; n++)
      ring_burst_count[n] = 0;
    ring_odd_starts = 0;
    ring_lines_peak = 0;
    ring_watch      = 1'b1;
    start = dma_cycle;
    lines = 0;
    foreach (tiles[t]) begin
      lines += desc_lines(tiles[t]);
      submit(tiles[t], CODE_OK, serial);
    end

    // Twice the drain time at the scratchpad's rate bounds the wait.
    limit = 2 * lines * 100 / (100 - spw_ready_gap) + 10000;
    while (outstanding > 0 && dma_cycle - start < limit)
      @(posedge dma_clk);
    ring_watch = 1'b0;
    $display("phase %s: %0d tiles, %0d lines, bursts of 1 to 8 lines %0d %0d %0d %0d %0d %0d %0d %0d, %0d begin on an odd ring line, up to %0d lines outstanding",
             name, tiles.size(), lines, ring_burst_count[1], ring_burst_count[2], ring_burst_count[3],
             ring_burst_count[4], ring_burst_count[5], ring_burst_count[6], ring_burst_count[7],
             ring_burst_count[8], ring_odd_starts, ring_lines_peak);
    $display("FIGURE %s_read_lines_outstanding_max %0d", name, ring_lines_peak);
    if (outstanding > 0) begin
      fail($sformatf("%s: reads hung, %0d descriptors not complete %0d cycles after the first was queued, %0d lines issued on AR not yet written to the scratchpad",
                     name, outstanding, limit, ring_lines));
      return;
    end
    if (ring_lines_peak < FULL_LINES)
      fail($sformatf("%s: at most %0d read lines outstanding, the ring never came within %0d of full",
                     name, ring_lines_peak, RING_LINES - FULL_LINES));
    if (ring_burst_count[1] == 0 || ring_burst_count[2] == 0 || ring_burst_count[3] == 0 || ring_odd_starts == 0)
      fail($sformatf("%s: %0d, %0d and %0d bursts of 1, 2 and 3 lines, %0d on an odd ring line, expected some of each",
                     name, ring_burst_count[1], ring_burst_count[2], ring_burst_count[3], ring_odd_starts));
  endtask

  // Responders as declared, apart from a fast read link and a slow
  // scratchpad. Bus-error lines of earlier traffic are kept, because the
  // final scoreboard masks its errored beats with them. The ring pages lie
  // apart from them.
  function automatic void ring_settings();
    read_latency        = 1;
    read_jitter         = 7;
    write_latency       = 20;
    ats_latency         = 30;
    ats_jitter          = 10;
    prq_latency         = 60;
    prq_jitter          = 20;
    spr_latency         = 4;
    arready_gap         = 0;
    awready_gap         = 0;
    wready_gap          = 0;
    rvalid_gap          = 0;
    bvalid_gap          = 0;
    spw_ready_gap       = 80;
    spr_ready_gap       = 0;
    ats_ready_gap       = 0;
    prq_ready_gap       = 0;
    read_any_ready      = 1'b0;
    read_in_order       = 1'b0;
    read_deadline_order = 1'b0;
    read_deadline       = 400;
    watchdog_ns         = longint'($time) + 400000;
  endfunction

  task automatic test_ring_full();
    localparam bit [19:0] PASID    = 20'h00517;
    localparam bit [35:0] READ_VPN = 36'h0_0500_0000;
    localparam int        PAGES    = 16;
    bit [255:0] random_tiles [$];
    bit [255:0] oldest_tiles [$];

    // Tiles are drawn before the responders start, so that both phases move
    // the same tiles at a seed whatever the timing of the design.
    for (int t = 0; t < 46; t++)
      random_tiles.push_back(ring_tile(PASID, READ_VPN, PAGES));
    for (int t = 0; t < 24; t++)
      oldest_tiles.push_back(ring_tile(PASID, READ_VPN, PAGES));

    ring_settings();
    power_on();
    add_pages(PASID, READ_VPN, PAGES, READ_PPN_BASE + 40'h2000);

    // every ready burst at random
    read_any_ready = 1'b1;
    ring_phase("ring_full_random", random_tiles);
    read_any_ready = 1'b0;
    if (outstanding > 0)
      return;

    // oldest ready burst first
    read_in_order = 1'b1;
    ring_phase("ring_full_oldest", oldest_tiles);
    read_in_order = 1'b0;
  endtask

  // =========================================================================
  // Run selection
  // =========================================================================

  bit run_armed = 1'b0;

  initial begin : run
    if ($value$plusargs("test=%s", test_name)) begin
    end
    if ($value$plusargs("seed=%d", seed)) begin
    end
    trace = $test$plusargs("trace");
    random_state = random_state ^ (64'(seed) * 64'h2545f4914f6cdd1d);
    if (random_state == 64'd0)
      random_state = 64'h1;
    host_actual = new(HOST_SALT);
    sp_actual   = new(SP_SALT);
    page_table  = new();
    model       = new();
    for (int i = 0; i < 8; i++)
      desc_register_known[i] = 1'b0;
    for (int i = 0; i < 64; i++)
      id_busy[i] = 1'b0;
    $display("run %s seed %0d dma_clk %0.3f ns", test_name, seed, dma_period);

    case (test_name)
      "workload",
      "alias",
      "fault_storm",
      "invalidate",
      "bus_error",
      "rates",
      "interleave",
      "reset_dma",
      "reset_fabric",
      "reset_both",
      "seq_wrap",
      "registers",
      "random",
      "ring_full",
      "interleave_deadline":
        run_armed = 1'b1;
      default: begin
        fail($sformatf("unknown test %s", test_name));
        $display("BENCH FAIL");
        $finish;
      end
    endcase
  end

  // Each run starts from an initial block of its own. The simulator inlines
  // every task into the block that calls it, and a single block that held
  // all twelve runs took about fifty minutes to compile.
  initial begin : run_workload
    wait (run_armed);
    if (test_name == "workload") begin
      test_workload();
      finish_run();
    end
  end

  initial begin : run_alias
    wait (run_armed);
    if (test_name == "alias") begin
      test_alias();
      finish_run();
    end
  end

  initial begin : run_fault_storm
    wait (run_armed);
    if (test_name == "fault_storm") begin
      test_fault_storm();
      finish_run();
    end
  end

  initial begin : run_invalidate
    wait (run_armed);
    if (test_name == "invalidate") begin
      test_invalidate();
      finish_run();
    end
  end

  initial begin : run_bus_error
    wait (run_armed);
    if (test_name == "bus_error") begin
      test_bus_error();
      finish_run();
    end
  end

  initial begin : run_rates
    wait (run_armed);
    if (test_name == "rates") begin
      test_rates();
      finish_run();
    end
  end

  initial begin : run_interleave
    wait (run_armed);
    if (test_name == "interleave") begin
      test_interleave();
      finish_run();
    end
  end

  initial begin : run_interleave_deadline
    wait (run_armed);
    if (test_name == "interleave_deadline") begin
      test_interleave_deadline();
      finish_run();
    end
  end

  initial begin : run_reset_dma
    wait (run_armed);
    if (test_name == "reset_dma") begin
      test_reset(1'b1, 1'b0);
      finish_run();
    end
  end

  initial begin : run_reset_fabric
    wait (run_armed);
    if (test_name == "reset_fabric") begin
      test_reset(1'b0, 1'b1);
      finish_run();
    end
  end

  initial begin : run_reset_both
    wait (run_armed);
    if (test_name == "reset_both") begin
      test_reset(1'b1, 1'b1);
      finish_run();
    end
  end

  initial begin : run_seq_wrap
    wait (run_armed);
    if (test_name == "seq_wrap") begin
      test_seq_wrap();
      finish_run();
    end
  end

  initial begin : run_registers
    wait (run_armed);
    if (test_name == "registers") begin
      test_registers();
      finish_run();
    end
  end

  initial begin : run_random
    wait (run_armed);
    if (test_name == "random") begin
      test_random();
      settle_run();
      test_ring_full();
      finish_run();
    end
  end

  initial begin : run_ring_full
    wait (run_armed);
    if (test_name == "ring_full") begin
      test_ring_full();
      finish_run();
    end
  end

endmodule
