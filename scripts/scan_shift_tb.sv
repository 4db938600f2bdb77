// Scan shift testbench
`timescale 1ns / 1ps

module scan_shift_tb;

  localparam int CHAINS = 16;

  logic              clk;
  logic              rst_n;
  logic [CHAINS-1:0] scan_in;
  logic [CHAINS-1:0] scan_out;
  int                cycles;
  int                seed;
  int                trace;
  string             trace_path;

  scan_shift_harness harness (
    .clk      (clk),
    .rst_n    (rst_n),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

  // Run the shift clock at 250 MHz
  initial begin
    clk = 1'b0;
    forever #2 clk = !clk;
  end

  // Shift a random pattern into every chain
  // Each cycle's inputs and the outputs seen before the capturing edge are written to the trace,
  // which the script compares with the chains it traced in the netlist.
  initial begin
    if (!$value$plusargs("cycles=%d", cycles)) begin
      $fatal(1, "no +cycles");
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    if (!$value$plusargs("trace=%s", trace_path)) begin
      $fatal(1, "no +trace");
    end
    trace = $fopen(trace_path, "w");
    if (trace == 0) begin
      $fatal(1, "cannot write %s", trace_path);
    end
    void'($urandom(seed));
    rst_n = 1'b0;
    scan_in = '0;
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge clk);
      scan_in = CHAINS'($urandom());
      #0.5;
      $fdisplay(trace, "%04h %04h", scan_in, scan_out);
      if (cycle % 500 == 0) begin
        $display("scan_shift_tb: cycle %0d of %0d", cycle, cycles);
      end
    end
    $fclose(trace);
    $display("scan_shift_tb: done after %0d cycles", cycles);
    $finish;
  end

endmodule
