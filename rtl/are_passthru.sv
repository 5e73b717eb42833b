// Port group bus through two register stages, placed at the west and east edges
module are_passthru (
  input  logic         clk,
  input  logic [575:0] pass_in,
  output logic [575:0] pass_out
);

  logic [575:0] stage_west;
  logic [575:0] stage_east;

  always_ff @(posedge clk) begin
    stage_west <= pass_in;
  end

  always_ff @(posedge clk) begin
    stage_east <= stage_west;
  end

  assign pass_out = stage_east;

endmodule
