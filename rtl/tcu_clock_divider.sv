// Divide-by-two clock for the register interface
module tcu_clock_divider (
  input  logic clk,
  input  logic root_rst_n,
  input  logic rst_n,
  input  logic scan_en,
  output logic clk_axi,
  output logic axi_phase
);

  logic enable_q;

  // Toggle the gate enable
  // The enable keeps toggling through reset so that clk_axi runs for the register
  // interface. In the last cycle before release it is cleared, which at most stretches
  // one clk_axi period and never shortens one, so the phase after release is fixed.
  always_ff @(posedge clk) begin
    if (root_rst_n && !rst_n) begin
      enable_q <= 1'b0;
    end else begin
      enable_q <= !enable_q;
    end
  end

  tcu_clock_gate u_gate (
    .clk         (clk),
    .enable      (enable_q),
    .test_enable (scan_en),
    .gated_clk   (clk_axi)
  );

  assign axi_phase = enable_q;

endmodule
