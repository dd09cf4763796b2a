// ===========================================================================
// tdma_rf_32x46.v    32x46 two-port register file wrapper
// ===========================================================================

module tdma_rf_32x46 (
  input  wire          wclk,
  input  wire          we,
  input  wire [4:0] waddr,
  input  wire [45:0] wdata,
  input  wire [45:0] wmask,
  input  wire          rclk,
  input  wire          re,
  input  wire [4:0] raddr,
  output wire [45:0] rdata
);

  fakeregfile_32x46 u_mem (
    .wclk      (wclk),
    .wen_in    (we),
    .waddr_in  (waddr),
    .wdata_in  (wdata),
    .wmask_in  (wmask),
    .rclk      (rclk),
    .ren_in    (re),
    .raddr_in  (raddr),
    .rdata_out (rdata)
  );

endmodule
