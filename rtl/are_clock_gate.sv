// Integrated clock gate with scan test enable
module are_clock_gate (
  input  logic clock,
  input  logic enable,
  input  logic reset,
  input  logic test_enable,
  output logic gated_clock
);

  // A synchronous reset acts only on an edge, so reset opens the gate.
  logic open;
  assign open = enable | reset;

  ICGx1_ASAP7_75t_R u_cell (
    .CLK  (clock),
    .ENA  (open),
    .SE   (test_enable),
    .GCLK (gated_clock)
  );

endmodule
