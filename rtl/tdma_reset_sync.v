// ===========================================================================
// tdma_reset_sync.v    reset synchronizer, asynchronous assertion
// ===========================================================================

module tdma_reset_sync (
  input  wire clk,
  input  wire arst_n,
  input  wire test_mode,
  output wire rst
);

  reg sync_meta;
  reg sync_out;

  always @(posedge clk or negedge arst_n) begin
    if (!arst_n) begin
      sync_meta <= 1'b1;
      sync_out  <= 1'b1;
    end else begin
      sync_meta <= 1'b0;
      sync_out  <= sync_meta;
    end
  end

  // Test mode takes the reset straight from the pin, so scan controls it.
  assign rst = test_mode ? ~arst_n : sync_out;

endmodule
