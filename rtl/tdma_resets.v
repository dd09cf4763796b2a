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

  // DMA reset as seen by the fabric side
  tdma_reset_sync u_fab_dma_sync (
    .clk       (fabric_clk),
    .arst_n    (dma_rst_n),
    .test_mode (test_mode),
    .rst       (fab_dma_rst)
  );

endmodule
