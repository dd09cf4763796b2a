// ===========================================================================
// tdma_xprop_tb.sv    four-state check of control outputs after reset
// ===========================================================================

`timescale 1ns/1ps

module tdma_xprop_tb;

  // clocks
  reg dma_clk = 1'b0;
  reg fabric_clk = 1'b0;

  always #0.5 dma_clk = ~dma_clk;

  initial begin
    #0.37;
    forever #1.0 fabric_clk = ~fabric_clk;
  end

  reg         dma_rst_n;
  reg         fabric_rst_n;

  // Inputs held idle; data inputs stay unknown on purpose
  reg         ahb_hsel = 1'b0;
  reg  [11:0] ahb_haddr;
  reg  [1:0]  ahb_htrans = 2'b00;
  reg         ahb_hwrite;
  reg  [2:0]  ahb_hsize;
  reg  [31:0] ahb_hwdata;
  reg         ahb_hready = 1'b1;
  reg         axi_awready = 1'b0;
  reg         axi_wready = 1'b0;
  reg         axi_bvalid = 1'b0;
  reg  [7:0]  axi_bid;
  reg  [1:0]  axi_bresp;
  reg         axi_arready = 1'b0;
  reg         axi_rvalid = 1'b0;
  reg  [7:0]  axi_rid;
  reg  [511:0] axi_rdata;
  reg  [1:0]  axi_rresp;
  reg         axi_rlast;
  reg         ats_req_ready = 1'b0;
  reg         ats_cpl_valid = 1'b0;
  reg  [3:0]  ats_cpl_tag;
  reg  [39:0] ats_cpl_ppn;
  reg         ats_cpl_read;
  reg         ats_cpl_write;
  reg         ats_inv_valid = 1'b0;
  reg  [19:0] ats_inv_pasid;
  reg  [35:0] ats_inv_vpn;
  reg         prq_req_ready = 1'b0;
  reg         prq_rsp_valid = 1'b0;
  reg  [3:0]  prq_rsp_group;
  reg         prq_rsp_success;
  reg         spw_ready = 1'b0;
  reg         spr_req_ready = 1'b0;
  reg         spr_rsp_valid = 1'b0;
  reg  [511:0] spr_rsp_data;
  reg         scan_en = 1'b0;
  reg         test_mode = 1'b0;
  reg  [7:0]  scan_in = 8'd0;

  wire        ahb_hreadyout;
  wire [31:0] ahb_hrdata;
  wire        ahb_hresp;
  wire        irq;
  wire        axi_awvalid;
  wire [7:0]  axi_awid;
  wire [51:0] axi_awaddr;
  wire [7:0]  axi_awlen;
  wire [2:0]  axi_awsize;
  wire [1:0]  axi_awburst;
  wire        axi_wvalid;
  wire [511:0] axi_wdata;
  wire [63:0] axi_wstrb;
  wire        axi_wlast;
  wire        axi_bready;
  wire        axi_arvalid;
  wire [7:0]  axi_arid;
  wire [51:0] axi_araddr;
  wire [7:0]  axi_arlen;
  wire [2:0]  axi_arsize;
  wire [1:0]  axi_arburst;
  wire        axi_rready;
  wire        ats_req_valid;
  wire [3:0]  ats_req_tag;
  wire [19:0] ats_req_pasid;
  wire [35:0] ats_req_vpn;
  wire        ats_inv_ready;
  wire        ats_inv_done;
  wire        prq_req_valid;
  wire [3:0]  prq_req_group;
  wire [19:0] prq_req_pasid;
  wire [35:0] prq_req_vpn;
  wire        prq_req_write;
  wire        spw_valid;
  wire [19:0] spw_addr;
  wire [511:0] spw_data;
  wire [63:0] spw_strb;
  wire        spr_req_valid;
  wire [19:0] spr_req_addr;
  wire [7:0]  scan_out;

  tdma dut (.*);

  // control outputs
  wire [17:0] control = {ahb_hreadyout, ahb_hresp, irq,
                         axi_awvalid, axi_wvalid, axi_bready, axi_arvalid, axi_rready,
                         ats_req_valid, ats_inv_ready, ats_inv_done,
                         prq_req_valid, spw_valid, spr_req_valid,
                         scan_out[1:0], axi_wlast, prq_req_write};

  integer cycle;
  integer unknown_cycles;

  initial begin
    unknown_cycles = 0;
    dma_rst_n = 1'b0;
    fabric_rst_n = 1'b0;

    // +no_reset leaves both resets released from time 0, the bad input
    if ($test$plusargs("no_reset")) begin
      dma_rst_n = 1'b1;
      fabric_rst_n = 1'b1;
    end

    #40;
    dma_rst_n = 1'b1;
    fabric_rst_n = 1'b1;

    for (cycle = 0; cycle < 200; cycle = cycle + 1) begin
      @(posedge dma_clk);
      #0.1;
      if ($isunknown(control)) begin
        unknown_cycles = unknown_cycles + 1;
        if (unknown_cycles == 1)
          $display("unknown control output at %0t: %b", $time, control);
      end
    end

    if (unknown_cycles != 0) begin
      $display("XPROP FAIL: %0d cycles with an unknown control output", unknown_cycles);
      $error("unknown control output after reset");
    end else begin
      $display("XPROP PASS");
    end
    $finish;
  end

endmodule
