// ===========================================================================
// tdma_staging.v    write staging buffer and scratchpad read requests
// ===========================================================================

module tdma_staging (
  input  wire         clk,
  input  wire         rst,
  input  wire         test_mode,

  // write bursts from the walker
  input  wire         st_valid,
  output reg          st_ready,
  input  wire [2:0]   st_len,
  input  wire [19:0]  st_sp,

  // scratchpad read requests and responses
  output reg          spr_req_valid,
  input  wire         spr_req_ready,
  output reg  [19:0]  spr_req_addr,
  input  wire         spr_rsp_valid,
  input  wire [511:0] spr_rsp_data,

  // issuer
  output wire         pair_ready,
  output wire [5:0]   pair_base,
  input  wire         pair_valid,
  input  wire         pair_park,
  output reg          refetch_ready,
  output reg  [3:0]   refetch_free,
  output wire [5:0]   refetch_base,
  input  wire         refetch_valid,
  input  wire [19:0]  refetch_sp,
  input  wire [2:0]   refetch_len,
  output wire [63:0]  line_filled,
  input  wire         line_read,
  input  wire [5:0]   line_read_index,
  input  wire         line_hold,
  output wire [511:0] line_data,
  input  wire         line_release,
  input  wire [5:0]   line_release_index
);

  // =========================================================================
  // Helpers
  // =========================================================================

  // normal lines form a ring of 56
  function [5:0] normal_add;
    input [5:0] base;
    input [3:0] n;
    reg   [6:0] sum;
    begin
      sum = {1'b0, base} + {3'd0, n};
      if (sum >= 7'd56)
        normal_add = sum[5:0] - 6'd56;
      else
        normal_add = sum[5:0];
    end
  endfunction

  // =========================================================================
  // Line state
  // =========================================================================

  reg  [5:0]  normal_tail;
  reg  [5:0]  normal_head;
  reg  [5:0]  normal_used;
  reg  [2:0]  replay_tail;
  reg  [2:0]  replay_head;
  reg  [3:0]  replay_used;
  reg  [63:0] filled;
  reg  [63:0] done;

  wire        st_take = st_valid & st_ready;
  wire [3:0]  st_lines = {1'b0, st_len} + 4'd1;
  wire [3:0]  refetch_lines = {1'b0, refetch_len} + 4'd1;

  assign line_filled = filled;
  assign refetch_base = {3'b111, replay_tail};

  // A line is freed once it is both filled and done (sent, or parked). The
  // heads advance over up to two such lines a cycle.
  wire [5:0]  normal_next = normal_add(normal_head, 4'd1);
  wire        normal_free0 = (normal_used != 6'd0) & done[normal_head] & filled[normal_head];
  wire        normal_free1 = normal_free0 & (normal_used >= 6'd2) & done[normal_next] & filled[normal_next];
  wire [5:0]  replay_line0 = {3'b111, replay_head};
  wire [5:0]  replay_line1 = {3'b111, replay_head + 3'd1};
  wire        replay_free0 = (replay_used != 4'd0) & done[replay_line0] & filled[replay_line0];
  wire        replay_free1 = replay_free0 & (replay_used >= 4'd2) & done[replay_line1] & filled[replay_line1];
  wire [1:0]  normal_freed = {1'b0, normal_free0} + {1'b0, normal_free1};
  wire [1:0]  replay_freed = {1'b0, replay_free0} + {1'b0, replay_free1};

  wire [63:0] free_mask = (normal_free0 ? (64'd1 << normal_head) : 64'd0) |
                          (normal_free1 ? (64'd1 << normal_next) : 64'd0) |
                          (replay_free0 ? (64'd1 << replay_line0) : 64'd0) |
                          (replay_free1 ? (64'd1 << replay_line1) : 64'd0);

  wire [5:0]  normal_used_next = normal_used + (st_take ? {2'd0, st_lines} : 6'd0) - {4'd0, normal_freed};
  wire [3:0]  replay_used_next = replay_used + (refetch_valid ? refetch_lines : 4'd0) - {2'd0, replay_freed};

  // =========================================================================
  // Bursts waiting for their translation
  // =========================================================================

  reg  [8:0]  pair_entry [0:7];
  reg  [2:0]  pair_head;
  reg  [2:0]  pair_tail;
  reg  [3:0]  pair_count;

  wire [8:0]  pair_front = pair_entry[pair_head];
  wire [3:0]  pair_count_next = pair_count + {3'd0, st_take} - {3'd0, pair_valid};

  assign pair_ready = pair_count != 4'd0;
  assign pair_base = pair_front[5:0];

  always @(posedge clk) begin
    if (st_take)
      pair_entry[pair_tail] <= {st_len, normal_tail};
  end

  // lines of a parked burst
  reg  [63:0] park_mask;
  reg  [3:0]  park_k;

  always @(*) begin
    park_mask = 64'd0;
    for (park_k = 4'd0; park_k < 4'd8; park_k = park_k + 4'd1)
      if (pair_valid & pair_park & (park_k[2:0] <= pair_front[8:6]))
        park_mask = park_mask | (64'd1 << normal_add(pair_front[5:0], park_k));
  end

  wire [63:0] release_mask = line_release ? (64'd1 << line_release_index) : 64'd0;

  // =========================================================================
  // Read request generation
  // =========================================================================

  // normal requests: sp, len
  reg  [22:0] normal_req [0:3];
  reg  [1:0]  normal_req_head;
  reg  [1:0]  normal_req_tail;
  reg  [2:0]  normal_req_count;

  // replay refetches: sp, len
  reg  [22:0] replay_req0;
  reg  [22:0] replay_req1;
  reg         replay_req_head;
  reg         replay_req_tail;
  reg  [1:0]  replay_req_count;

  reg  [2:0]  gen_n;
  reg  [19:0] gen_addr;
  reg         gen_replay;
  reg         req_skid_valid;
  reg  [19:0] req_skid_addr;
  reg  [6:0]  outstanding;

  wire [22:0] normal_req_front = normal_req[normal_req_head];
  wire [22:0] replay_req_front = replay_req_head ? replay_req1 : replay_req0;
  wire        pick_replay = (gen_n != 3'd0) ? gen_replay : (replay_req_count != 2'd0);
  wire        gen_have = (gen_n != 3'd0) | (replay_req_count != 2'd0) | (normal_req_count != 3'd0);
  wire [22:0] gen_entry = pick_replay ? replay_req_front : normal_req_front;
  wire [2:0]  gen_len = gen_entry[2:0];
  wire [19:0] gen_sp = gen_entry[22:3];
  wire        gen_last = gen_n == gen_len;
  wire        issue = gen_have & ~req_skid_valid & ~outstanding[6];
  wire [19:0] issue_addr = (gen_n == 3'd0) ? gen_sp : gen_addr;
  wire        normal_req_pop = issue & gen_last & ~pick_replay;
  wire        replay_req_pop = issue & gen_last & pick_replay;
  wire [2:0]  normal_req_count_next = normal_req_count + {2'd0, st_take} - {2'd0, normal_req_pop};
  wire [1:0]  replay_req_count_next = replay_req_count + {1'b0, refetch_valid} - {1'b0, replay_req_pop};

  always @(posedge clk) begin
    if (st_take)
      normal_req[normal_req_tail] <= {st_sp, st_len};
    if (refetch_valid & ~replay_req_tail)
      replay_req0 <= {refetch_sp, refetch_len};
    if (refetch_valid & replay_req_tail)
      replay_req1 <= {refetch_sp, refetch_len};
  end

  // request register and skid
  wire        req_take = ~spr_req_valid | spr_req_ready;

  always @(posedge clk) begin
    if (rst) begin
      spr_req_valid  <= 1'b0;
      req_skid_valid <= 1'b0;
    end else begin
      if (req_take)
        spr_req_valid <= req_skid_valid | issue;
      if (req_take)
        req_skid_valid <= 1'b0;
      else if (issue)
        req_skid_valid <= 1'b1;
    end
    if (req_take & req_skid_valid)
      spr_req_addr <= req_skid_addr;
    else if (req_take & issue)
      spr_req_addr <= issue_addr;
    if (~req_take & issue)
      req_skid_addr <= issue_addr;
  end

  // =========================================================================
  // Responses
  // =========================================================================

  // Each ring is requested in line order, so a response fills the next line
  // of its ring. Only the ring of each outstanding request is queued.
  reg  [63:0]  kind;
  reg  [5:0]   kind_head;
  reg  [5:0]   kind_tail;
  reg  [5:0]   normal_fill;
  reg  [2:0]   replay_fill;
  reg          fill_valid;
  reg  [511:0] fill_data;
  wire         fill_gclk;

  (* keep = "true" *) reg [3:0]  fill_we;
  (* keep = "true" *) reg [23:0] fill_addr;
  (* keep = "true" *) reg [3:0]  read_en;
  (* keep = "true" *) reg [23:0] read_addr;

  wire        fill_replay = kind[kind_head];
  wire [5:0]  fill_index = fill_replay ? {3'b111, replay_fill} : normal_fill;
  wire [63:0] fill_mask = fill_valid ? (64'd1 << fill_index) : 64'd0;
  wire [5:0]  normal_fill_next = normal_add(normal_fill, {3'd0, fill_valid & ~fill_replay});
  wire [2:0]  replay_fill_next = replay_fill + {2'd0, fill_valid & fill_replay};
  wire [6:0]  kind_left = outstanding - {6'd0, fill_valid};
  wire [5:0]  kind_head_next = kind_head + {5'd0, fill_valid};
  wire        next_replay = (kind_left == 7'd0) ? pick_replay : kind[kind_head_next];
  wire [5:0]  fill_index_next = next_replay ? {3'b111, replay_fill_next} : normal_fill_next;

  always @(posedge clk) begin
    if (issue)
      kind[kind_tail] <= pick_replay;
  end

  tdma_clock_gate u_fill_gate (
    .clk         (clk),
    .enable      (spr_rsp_valid),
    .test_enable (test_mode),
    .gclk        (fill_gclk)
  );

  always @(posedge fill_gclk) begin
    fill_data <= spr_rsp_data;
  end

  // per-slice copies of the register file controls
  always @(posedge clk) begin
    if (rst) begin
      fill_valid <= 1'b0;
      fill_we    <= 4'd0;
      read_en    <= 4'd0;
    end else begin
      fill_valid <= spr_rsp_valid;
      fill_we    <= {4{spr_rsp_valid}};
      if (~line_hold)
        read_en <= {4{line_read}};
    end
    fill_addr <= {4{fill_index_next}};
    if (~line_hold)
      read_addr <= {4{line_read_index}};
  end

  // =========================================================================
  // Staging register files
  // =========================================================================

  tdma_rf_64x64 u_stage_rf0 (
    .wclk  (clk),
    .we    (fill_we[0]),
    .waddr (fill_addr[5:0]),
    .wdata (fill_data[63:0]),
    .wmask ({64{1'b1}}),
    .rclk  (clk),
    .re    (read_en[0] & ~line_hold),
    .raddr (read_addr[5:0]),
    .rdata (line_data[63:0])
  );

  tdma_rf_64x64 u_stage_rf1 (
    .wclk  (clk),
    .we    (fill_we[0]),
    .waddr (fill_addr[5:0]),
    .wdata (fill_data[127:64]),
    .wmask ({64{1'b1}}),
    .rclk  (clk),
    .re    (read_en[0] & ~line_hold),
    .raddr (read_addr[5:0]),
    .rdata (line_data[127:64])
  );

  tdma_rf_64x64 u_stage_rf2 (
    .wclk  (clk),
    .we    (fill_we[1]),
    .waddr (fill_addr[11:6]),
    .wdata (fill_data[191:128]),
    .wmask ({64{1'b1}}),
    .rclk  (clk),
    .re    (read_en[1] & ~line_hold),
    .raddr (read_addr[11:6]),
    .rdata (line_data[191:128])
  );

  tdma_rf_64x64 u_stage_rf3 (
    .wclk  (clk),
    .we    (fill_we[1]),
    .waddr (fill_addr[11:6]),
    .wdata (fill_data[255:192]),
    .wmask ({64{1'b1}}),
    .rclk  (clk),
    .re    (read_en[1] & ~line_hold),
    .raddr (read_addr[11:6]),
    .rdata (line_data[255:192])
  );

  tdma_rf_64x64 u_stage_rf4 (
    .wclk  (clk),
    .we    (fill_we[2]),
    .waddr (fill_addr[17:12]),
    .wdata (fill_data[319:256]),
    .wmask ({64{1'b1}}),
    .rclk  (clk),
    .re    (read_en[2] & ~line_hold),
    .raddr (read_addr[17:12]),
    .rdata (line_data[319:256])
  );

  tdma_rf_64x64 u_stage_rf5 (
    .wclk  (clk),
    .we    (fill_we[2]),
    .waddr (fill_addr[17:12]),
    .wdata (fill_data[383:320]),
    .wmask ({64{1'b1}}),
    .rclk  (clk),
    .re    (read_en[2] & ~line_hold),
    .raddr (read_addr[17:12]),
    .rdata (line_data[383:320])
  );

  tdma_rf_64x64 u_stage_rf6 (
    .wclk  (clk),
    .we    (fill_we[3]),
    .waddr (fill_addr[23:18]),
    .wdata (fill_data[447:384]),
    .wmask ({64{1'b1}}),
    .rclk  (clk),
    .re    (read_en[3] & ~line_hold),
    .raddr (read_addr[23:18]),
    .rdata (line_data[447:384])
  );

  tdma_rf_64x64 u_stage_rf7 (
    .wclk  (clk),
    .we    (fill_we[3]),
    .waddr (fill_addr[23:18]),
    .wdata (fill_data[511:448]),
    .wmask ({64{1'b1}}),
    .rclk  (clk),
    .re    (read_en[3] & ~line_hold),
    .raddr (read_addr[23:18]),
    .rdata (line_data[511:448])
  );

  // =========================================================================
  // Control state
  // =========================================================================

  always @(posedge clk) begin
    if (rst) begin
      normal_tail      <= 6'd0;
      normal_head      <= 6'd0;
      normal_used      <= 6'd0;
      replay_tail      <= 3'd0;
      replay_head      <= 3'd0;
      replay_used      <= 4'd0;
      filled           <= 64'd0;
      done             <= 64'd0;
      pair_head        <= 3'd0;
      pair_tail        <= 3'd0;
      pair_count       <= 4'd0;
      normal_req_head  <= 2'd0;
      normal_req_tail  <= 2'd0;
      normal_req_count <= 3'd0;
      replay_req_head  <= 1'b0;
      replay_req_tail  <= 1'b0;
      replay_req_count <= 2'd0;
      gen_n            <= 3'd0;
      gen_replay       <= 1'b0;
      outstanding      <= 7'd0;
      kind_head        <= 6'd0;
      kind_tail        <= 6'd0;
      normal_fill      <= 6'd0;
      replay_fill      <= 3'd0;
      st_ready         <= 1'b0;
      refetch_ready    <= 1'b0;
      refetch_free     <= 4'd0;
    end else begin
      if (st_take)
        normal_tail <= normal_add(normal_tail, st_lines);
      normal_head <= normal_add(normal_head, {2'd0, normal_freed});
      normal_used <= normal_used_next;
      if (refetch_valid)
        replay_tail <= replay_tail + refetch_lines[2:0];
      replay_head <= replay_head + {1'b0, replay_freed};
      replay_used <= replay_used_next;

      filled <= (filled & ~free_mask) | fill_mask;
      done   <= (done & ~free_mask) | release_mask | park_mask;

      pair_head  <= pair_head + {2'd0, pair_valid};
      pair_tail  <= pair_tail + {2'd0, st_take};
      pair_count <= pair_count_next;

      normal_req_head  <= normal_req_head + {1'b0, normal_req_pop};
      normal_req_tail  <= normal_req_tail + {1'b0, st_take};
      normal_req_count <= normal_req_count_next;
      replay_req_head  <= replay_req_head ^ replay_req_pop;
      replay_req_tail  <= replay_req_tail ^ refetch_valid;
      replay_req_count <= replay_req_count_next;

      if (issue) begin
        gen_n      <= gen_last ? 3'd0 : gen_n + 3'd1;
        gen_addr   <= issue_addr + 20'd1;
        gen_replay <= pick_replay;
      end
      outstanding <= outstanding + {6'd0, issue} - {6'd0, fill_valid};
      kind_head   <= kind_head_next;
      kind_tail   <= kind_tail + {5'd0, issue};
      normal_fill <= normal_fill_next;
      replay_fill <= replay_fill_next;

      st_ready      <= (normal_used_next <= 6'd48) & (pair_count_next != 4'd8) & (normal_req_count_next != 3'd4);
      refetch_ready <= replay_req_count_next != 2'd2;
      refetch_free  <= 4'd8 - replay_used_next;
    end
  end

endmodule
