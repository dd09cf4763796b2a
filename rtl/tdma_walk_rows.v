// ===========================================================================
// tdma_walk_rows.v    4-D row start address generator
// ===========================================================================

module tdma_walk_rows (
  input  wire        clk,
  input  wire        rst,

  input  wire        start,
  input  wire        stop,
  input  wire [47:0] base,
  input  wire [11:0] start_count1_m1,
  input  wire [11:0] start_count2_m1,
  input  wire [11:0] start_count3_m1,

  input  wire [11:0] count1_m1,
  input  wire [11:0] count2_m1,
  input  wire [31:0] stride1,
  input  wire [31:0] stride2,
  input  wire [31:0] stride3,

  input  wire        advance,
  output wire        active,
  output wire [47:0] row,
  output wire        last
);

  reg        running;
  reg [47:0] row_addr;
  reg [47:0] plane_addr;
  reg [47:0] cube_addr;
  reg [11:0] left1;
  reg [11:0] left2;
  reg [11:0] left3;

  // Next-row candidates
  wire [47:0] step1 = row_addr + {16'd0, stride1};
  wire [47:0] step2 = plane_addr + {16'd0, stride2};
  wire [47:0] step3 = cube_addr + {16'd0, stride3};

  wire done1 = (left1 == 12'd0);
  wire done2 = (left2 == 12'd0);
  wire done3 = (left3 == 12'd0);

  assign active = running;
  assign row    = row_addr;
  assign last   = done1 & done2 & done3;

  // Control
  always @(posedge clk) begin
    if (rst | stop)
      running <= 1'b0;
    else if (start)
      running <= 1'b1;
    else if (advance & running & last)
      running <= 1'b0;
  end

  // Address and index registers
  always @(posedge clk) begin
    if (start) begin
      row_addr   <= base;
      plane_addr <= base;
      cube_addr  <= base;
      left1      <= start_count1_m1;
      left2      <= start_count2_m1;
      left3      <= start_count3_m1;
    end else if (advance & running) begin
      if (!done1) begin
        row_addr <= step1;
        left1    <= left1 - 12'd1;
      end else if (!done2) begin
        row_addr   <= step2;
        plane_addr <= step2;
        left1      <= count1_m1;
        left2      <= left2 - 12'd1;
      end else if (!done3) begin
        row_addr   <= step3;
        plane_addr <= step3;
        cube_addr  <= step3;
        left1      <= count1_m1;
        left2      <= count2_m1;
        left3      <= left3 - 12'd1;
      end
    end
  end

endmodule
