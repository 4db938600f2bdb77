// Core reset retiming and distribution
module tcu_reset_pipe #(
  parameter int UNITS = 9
) (
  input  logic             clk,
  input  logic             rst_n,
  output logic             early_rst_n,
  output logic             root_rst_n,
  output logic [UNITS-1:0] unit_rst_n
);

  logic first_q;
  logic second_q;

  // Retime the port
  always_ff @(posedge clk) begin
    first_q <= rst_n;
    second_q <= first_q;
  end

  // Register the reset once per unit
  // The registers are kept apart so that each can be placed beside its unit, and
  // synthesis would otherwise merge them into one.
  for (genvar unit = 0; unit < UNITS; unit++) begin : g_unit
    logic unit_q;

    (* keep *)
    always_ff @(posedge clk) begin
      unit_q <= second_q;
    end

    assign unit_rst_n[unit] = unit_q;
  end

  assign early_rst_n = first_q;
  assign root_rst_n = second_q;

endmodule
