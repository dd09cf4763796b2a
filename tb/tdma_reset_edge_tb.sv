// ===========================================================================
// tdma_reset_edge_tb.sv    DMA reset timing inside the front end
// ===========================================================================

`timescale 1ns/1ps

module tdma_reset_edge_tb;

  tdma_tb bench ();

  // The front end keeps its queue state through a DMA reset and takes that
  // reset as data, so the reset it sees may change only in the time step of
  // a fabric_clk rising edge. A zero-delay run samples an asynchronous edge
  // cleanly, so this timing is the only sign there of a reset that two
  // fabric registers could take on different edges.
  realtime fabric_rise_time = -1.0;
  realtime reset_fall_time  = -1.0;
  int      resets_seen      = 0;

  always @(posedge bench.fabric_clk)
    fabric_rise_time = $realtime;

  always @(bench.dut.u_frontend.fab_dma_rst) begin : front_end_reset_timing
    if (bench.fabric_reset_check) begin
      if ($realtime != fabric_rise_time)
        bench.fail($sformatf("front end DMA reset went to %b at %0.3f ns, %0.3f ns after a fabric_clk rising edge",
                             bench.dut.u_frontend.fab_dma_rst, $realtime, $realtime - fabric_rise_time));
    end
  end

  // every DMA reset reaches the front end within four fabric cycles
  always @(negedge bench.dma_rst_n) begin : front_end_reset_arrival
    if (bench.fabric_reset_check && bench.fabric_rst_n) begin
      reset_fall_time = $realtime;
      resets_seen++;
      fork
        begin
          realtime fall;
          fall = reset_fall_time;
          #8.0;
          if (bench.dut.u_frontend.fab_dma_rst !== 1'b1)
            bench.fail($sformatf("front end DMA reset not seen 8 ns after the DMA reset at %0.3f ns", fall));
        end
      join_none
    end
  end

  // make judges this count with the bench's last line
  final
    $display("reset edge check: %0d DMA resets timed", resets_seen);

endmodule
