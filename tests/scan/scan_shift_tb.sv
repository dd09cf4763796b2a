// ===========================================================================
// scan_shift_tb.sv    scan shift through every chain of a netlist
// ===========================================================================

`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS = 8;
  localparam int CYCLES = 4000;

  reg         dma_clk = 1'b0;
  reg         fabric_clk = 1'b0;
  reg         dma_rst_n = 1'b0;
  reg         fabric_rst_n = 1'b0;
  reg         scan_en = 1'b1;
  reg         test_mode = 1'b1;
  reg  [7:0]  scan_in = 8'd0;
  wire [7:0]  scan_out;

  // Every functional input held at 0
  tdma dut (
    .dma_clk         (dma_clk),
    .dma_rst_n       (dma_rst_n),
    .fabric_clk      (fabric_clk),
    .fabric_rst_n    (fabric_rst_n),
    .ahb_hsel        (1'b0),
    .ahb_haddr       (12'd0),
    .ahb_htrans      (2'd0),
    .ahb_hwrite      (1'b0),
    .ahb_hsize       (3'd0),
    .ahb_hwdata      (32'd0),
    .ahb_hready      (1'b1),
    .ahb_hreadyout   (),
    .ahb_hrdata      (),
    .ahb_hresp       (),
    .irq             (),
    .axi_awvalid     (),
    .axi_awready     (1'b0),
    .axi_awid        (),
    .axi_awaddr      (),
    .axi_awlen       (),
    .axi_awsize      (),
    .axi_awburst     (),
    .axi_wvalid      (),
    .axi_wready      (1'b0),
    .axi_wdata       (),
    .axi_wstrb       (),
    .axi_wlast       (),
    .axi_bvalid      (1'b0),
    .axi_bready      (),
    .axi_bid         (8'd0),
    .axi_bresp       (2'd0),
    .axi_arvalid     (),
    .axi_arready     (1'b0),
    .axi_arid        (),
    .axi_araddr      (),
    .axi_arlen       (),
    .axi_arsize      (),
    .axi_arburst     (),
    .axi_rvalid      (1'b0),
    .axi_rready      (),
    .axi_rid         (8'd0),
    .axi_rdata       (512'd0),
    .axi_rresp       (2'd0),
    .axi_rlast       (1'b0),
    .ats_req_valid   (),
    .ats_req_ready   (1'b0),
    .ats_req_tag     (),
    .ats_req_pasid   (),
    .ats_req_vpn     (),
    .ats_cpl_valid   (1'b0),
    .ats_cpl_tag     (4'd0),
    .ats_cpl_ppn     (40'd0),
    .ats_cpl_read    (1'b0),
    .ats_cpl_write   (1'b0),
    .ats_inv_valid   (1'b0),
    .ats_inv_ready   (),
    .ats_inv_pasid   (20'd0),
    .ats_inv_vpn     (36'd0),
    .ats_inv_done    (),
    .prq_req_valid   (),
    .prq_req_ready   (1'b0),
    .prq_req_group   (),
    .prq_req_pasid   (),
    .prq_req_vpn     (),
    .prq_req_write   (),
    .prq_rsp_valid   (1'b0),
    .prq_rsp_group   (4'd0),
    .prq_rsp_success (1'b0),
    .spw_valid       (),
    .spw_ready       (1'b0),
    .spw_addr        (),
    .spw_data        (),
    .spw_strb        (),
    .spr_req_valid   (),
    .spr_req_ready   (1'b0),
    .spr_req_addr    (),
    .spr_rsp_valid   (1'b0),
    .spr_rsp_data    (512'd0),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .scan_in         (scan_in),
    .scan_out        (scan_out)
  );

  // Both clocks at 100 MHz, in phase, as in the shift mode
  always #5 dma_clk = ~dma_clk;
  always #5 fabric_clk = ~fabric_clk;

  bit in_bits  [CHAINS][CYCLES];
  bit out_bits [CHAINS][CYCLES];
  int expected [CHAINS];
  int failures;

  // Pattern: a pseudo-random sequence of its own per chain
  function automatic bit pattern(int chain, int cycle);
    int unsigned value;
    value = (cycle * 1103515245 + chain * 12345 + 7) ^ (cycle >> 3);
    return value[9];
  endfunction

  initial begin
    failures = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("len%0d=%%d", chain), expected[chain])) begin
        $display("SCAN FAIL: no +len%0d given", chain);
        $fatal(1);
      end
    end

    // Reset pulse clears the synchronizers, which are not on a chain
    #20;
    dma_rst_n = 1'b1;
    fabric_rst_n = 1'b1;

    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      @(negedge dma_clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        scan_in[chain] = pattern(chain, cycle);
        in_bits[chain][cycle] = scan_in[chain];
        out_bits[chain][cycle] = (scan_out[chain] === 1'b1);
      end
    end

    // Find the lag and polarity at which each output repeats its input
    for (int chain = 0; chain < CHAINS; chain++) begin
      int found;
      found = -1;
      for (int lag = 1; lag < CYCLES - 64 && found < 0; lag++) begin
        for (int polarity = 0; polarity < 2 && found < 0; polarity++) begin
          bit match;
          match = 1'b1;
          for (int cycle = lag; cycle < CYCLES && match; cycle++)
            if (out_bits[chain][cycle] != (in_bits[chain][cycle - lag] ^ polarity[0]))
              match = 1'b0;
          if (match)
            found = lag;
        end
      end
      if (found != expected[chain]) begin
        $display("chain %0d: %0d flops expected, pattern seen after %0d", chain, expected[chain], found);
        failures++;
      end else begin
        $display("chain %0d: %0d flops, pattern flushed", chain, found);
      end
    end

    if (failures == 0)
      $display("SCAN PASS");
    else
      $display("SCAN FAIL: %0d chains", failures);
    $finish;
  end

endmodule
