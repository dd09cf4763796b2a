// ===========================================================================
// tdma_resets.v    reset synchronizers of both domains
// ===========================================================================

module tdma_resets (
  input  wire dma_clk,
  input  wire dma_rst_n,
  input  wire fabric_clk,
  input  wire fabric_rst_n,
  input  wire test_mode,
  output wire dma_rst,
  output wire fab_rst,
  output wire fab_dma_rst
);

  // A fabric reset also clears the DMA domain, which holds no state that
  // outlives the queue credits kept on the fabric side.
  wire dma_any_rst_n = dma_rst_n & fabric_rst_n;

  tdma_reset_sync u_dma_sync (
    .clk       (dma_clk),
    .arst_n    (dma_any_rst_n),
    .test_mode (test_mode),
    .rst       (dma_rst)
  );

  tdma_reset_sync u_fab_sync (
    .clk       (fabric_clk),
    .arst_n    (fabric_rst_n),
    .test_mode (test_mode),
    .rst       (fab_rst)
  );

  // DMA reset into the fabric domain, asserted asynchronously
  wire fab_dma_hold;

  tdma_reset_sync u_fab_dma_sync (
    .clk       (fabric_clk),
    .arst_n    (dma_rst_n),
    .test_mode (test_mode),
    .rst       (fab_dma_hold)
  );

  // DMA reset as the fabric registers take it. The synchronizer above is
  // set asynchronously, so its assertion passes two more flops and reaches
  // every fabric register on one fabric_clk edge.
  reg fab_dma_sync_meta;
  reg fab_dma_sync_out;

  always @(posedge fabric_clk) begin
    fab_dma_sync_meta <= fab_dma_hold;
    fab_dma_sync_out  <= fab_dma_sync_meta;
  end

  // test bypass, as in the reset synchronizers
  AO21x1_ASAP7_75t_R u_fab_dma_bypass (
    .A1 (test_mode),
    .A2 (fab_dma_hold),
    .B  (fab_dma_sync_out),
    .Y  (fab_dma_rst)
  );

endmodule
