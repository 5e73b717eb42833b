// First level of the bank select, for the four child SRAMs of one quad. It stands in the quad's channel
// between the macros' read pins, so only one operand word per lane leaves the quad.
module are_quad_select #(
  parameter int LANES = 8
) (
  input  logic [3:0][8/LANES-1:0] select,
  input  logic [3:0][255:0]       read_data,
  output logic [LANES*32-1:0]     operand
);

  localparam int PASSES = 8 / LANES;

  always_comb begin
    operand = '0;
    for (int child = 0; child < 4; child++) begin
      for (int p = 0; p < PASSES; p++) begin
        operand = operand | ({LANES*32{select[child][p]}} & read_data[child][LANES*32*p +: LANES*32]);
      end
    end
  end

endmodule
