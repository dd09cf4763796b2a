// ===========================================================================
// tdma_sync.v    two-flop synchronizer
// ===========================================================================

module tdma_sync #(
  parameter WIDTH = 1
) (
  input  wire             clk,
  input  wire             rst,
  input  wire [WIDTH-1:0] d,
  output wire [WIDTH-1:0] q
);

  reg [WIDTH-1:0] sync_meta;
  reg [WIDTH-1:0] sync_out;

  always @(posedge clk) begin
    if (rst) begin
      sync_meta <= {WIDTH{1'b0}};
      sync_out  <= {WIDTH{1'b0}};
    end else begin
      sync_meta <= d;
      sync_out  <= sync_meta;
    end
  end

  assign q = sync_out;

endmodule
