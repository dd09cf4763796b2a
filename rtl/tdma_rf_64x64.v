// ===========================================================================
// tdma_rf_64x64.v    64x64 two-port register file wrapper
// ===========================================================================

module tdma_rf_64x64 (
  input  wire          wclk,
  input  wire          we,
  input  wire [5:0] waddr,
  input  wire [63:0] wdata,
  input  wire [63:0] wmask,
  input  wire          rclk,
  input  wire          re,
  input  wire [5:0] raddr,
  output wire [63:0] rdata
);

  fakeregfile_64x64 u_mem (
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
