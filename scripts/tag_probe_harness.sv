// Tag release probe harness

`timescale 1ns / 1ps

module tag_probe_harness;

  tcu_tb bench ();

  logic [63:0] in_flight_before;

  initial begin
    in_flight_before = '0;
  end

  // Print each tag's claim and release in the bench's cycle numbering
  always @(bench.cycle_done) begin
    logic [63:0] in_flight;
    in_flight = bench.dut.u_ingest.u_reclaim.in_flight_q;
    if (!bench.reset_active) begin
      for (int tag = 0; tag < 64; tag++) begin
        if (in_flight[tag] === 1'b1 && in_flight_before[tag] !== 1'b1) begin
          $display("cycle %0d: tag %0d in flight", bench.cycle, tag);
        end
        if (in_flight[tag] === 1'b0 && in_flight_before[tag] === 1'b1) begin
          $display("cycle %0d: tag %0d released", bench.cycle, tag);
        end
      end
    end
    in_flight_before = in_flight;
  end

endmodule
