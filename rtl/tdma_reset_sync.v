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
  // Kit cells keep the bypass a plain AND-OR, which test_mode at 0 closes;
  // synthesis of a mux added a consensus term that let the raw reset past.
  wire arst;

  INVx1_ASAP7_75t_R u_arst_inv (
    .A (arst_n),
    .Y (arst)
  );

  AO21x1_ASAP7_75t_R u_bypass (
    .A1 (test_mode),
    .A2 (arst),
    .B  (sync_out),
    .Y  (rst)
  );

endmodule
