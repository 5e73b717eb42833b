// Simulation model of the kit's clock gate cell, written from its Liberty function
module ICGx1_ASAP7_75t_R (
  output logic GCLK,
  input  logic ENA,
  input  logic SE,
  input  logic CLK
);

  logic latched;

  always_latch begin
    if (!CLK)
      latched = ENA | SE;
  end

  assign GCLK = CLK & latched;

endmodule
