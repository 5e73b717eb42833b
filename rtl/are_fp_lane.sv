// One element of the combiner: an FP32 accumulator with a loop of four register stages. Each value in
// the operand register is either loaded unchanged, for the first member of a row, or added with round to
// nearest even to the sum that leaves the loop in the same cycle. Operand select orders the two
// magnitudes, align shifts the smaller one, add sums the mantissas and counts the normalize shift, and the
// last stage normalizes, rounds and packs the sum, with NaN and infinity decided on the side.
module are_fp_lane (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        operand_valid,
  input  logic [31:0] operand,
  input  logic        load,
  input  logic [3:0]  stage_valid,
  output logic [31:0] sum
);

  // Operand register
  logic        operand_clock;
  logic [31:0] operand_q;

  are_clock_gate u_operand_gate (
    .clock       (clk),
    .enable      (operand_valid),
    .reset       (1'b0),
    .test_enable (scan_en),
    .gated_clock (operand_clock)
  );

  always_ff @(posedge operand_clock) begin
    operand_q <= operand;
  end

  // Operand select
  // A load replaces the sum by a zero of the operand's sign and clears the special flags, so the operand
  // leaves the adder bit for bit, NaN payloads included.
  logic [31:0] accumulated;
  logic        operand_big;
  logic        magnitudes_equal;
  logic [7:0]  accumulated_exponent;
  logic [7:0]  operand_exponent;
  logic [23:0] accumulated_mantissa;
  logic [23:0] operand_mantissa;
  logic [7:0]  accumulated_minus_operand;
  logic [7:0]  operand_minus_accumulated;
  logic [7:0]  exponent_difference;
  logic        accumulated_nan;
  logic        accumulated_infinite;
  logic        operand_nan;
  logic        operand_infinite;
  logic        subtract;

  assign accumulated = load ? {operand_q[31], 31'd0} : sum;

  assign operand_big = operand_q[30:0] > accumulated[30:0];
  assign magnitudes_equal = operand_q[30:0] == accumulated[30:0];

  assign accumulated_exponent = {accumulated[30:24], accumulated[23] | (accumulated[30:23] == 8'd0)};
  assign operand_exponent = {operand_q[30:24], operand_q[23] | (operand_q[30:23] == 8'd0)};
  assign accumulated_mantissa = {accumulated[30:23] != 8'd0, accumulated[22:0]};
  assign operand_mantissa = {operand_q[30:23] != 8'd0, operand_q[22:0]};

  assign accumulated_minus_operand = accumulated_exponent - operand_exponent;
  assign operand_minus_accumulated = operand_exponent - accumulated_exponent;
  assign exponent_difference = operand_big ? operand_minus_accumulated : accumulated_minus_operand;

  assign accumulated_nan = (accumulated[30:23] == 8'hFF) & (accumulated[22:0] != 23'd0);
  assign accumulated_infinite = (accumulated[30:23] == 8'hFF) & (accumulated[22:0] == 23'd0);
  assign operand_nan = (operand_q[30:23] == 8'hFF) & (operand_q[22:0] != 23'd0);
  assign operand_infinite = (operand_q[30:23] == 8'hFF) & (operand_q[22:0] == 23'd0);

  assign subtract = accumulated[31] ^ operand_q[31];

  logic        select_clock;
  logic        select_sign;
  logic [7:0]  select_exponent;
  logic [23:0] select_big;
  logic [23:0] select_small;
  logic [4:0]  select_shift;
  logic        select_subtract;
  logic        select_nan;
  logic        select_infinite;

  are_clock_gate u_select_gate (
    .clock       (clk),
    .enable      (stage_valid[0]),
    .reset       (1'b0),
    .test_enable (scan_en),
    .gated_clock (select_clock)
  );

  // An exact cancellation is +0, so the sign of the larger operand is cleared there.
  always_ff @(posedge select_clock) begin
    select_sign <= (operand_big ? operand_q[31] : accumulated[31]) & ~(subtract & magnitudes_equal);
    select_exponent <= operand_big ? operand_exponent : accumulated_exponent;
    select_big <= operand_big ? operand_mantissa : accumulated_mantissa;
    select_small <= operand_big ? accumulated_mantissa : operand_mantissa;
    select_shift <= (exponent_difference[7:5] != 3'd0) ? 5'd31 : exponent_difference[4:0];
    select_subtract <= subtract;
    select_nan <= ~load & (accumulated_nan | operand_nan | (accumulated_infinite & operand_infinite & subtract));
    select_infinite <= ~load & (accumulated_infinite | operand_infinite);
  end

  // Align
  logic [57:0] small_shifted;
  logic [26:0] aligned;

  assign small_shifted = {select_small, 34'd0} >> select_shift;
  assign aligned = {small_shifted[57:32], small_shifted[31:0] != 32'd0};

  logic        align_clock;
  logic        align_sign;
  logic [7:0]  align_exponent;
  logic [23:0] align_big;
  logic [26:0] align_addend;
  logic        align_subtract;
  logic        align_nan;
  logic        align_infinite;

  are_clock_gate u_align_gate (
    .clock       (clk),
    .enable      (stage_valid[1]),
    .reset       (1'b0),
    .test_enable (scan_en),
    .gated_clock (align_clock)
  );

  always_ff @(posedge align_clock) begin
    align_sign <= select_sign;
    align_exponent <= select_exponent;
    align_big <= select_big;
    align_addend <= aligned ^ {27{select_subtract}};
    align_subtract <= select_subtract;
    align_nan <= select_nan;
    align_infinite <= select_infinite;
  end

  // Add
  // A one at bit 27 - exponent stops the count, so a sum below the normal range stays subnormal.
  logic [27:0] mantissa_sum;
  logic [26:0] shift_limit;
  logic [26:0] count_input;
  logic [4:0]  normalize_shift;

  assign mantissa_sum = {1'b0, align_big, 3'd0} + {align_subtract, align_addend} + {27'd0, align_subtract};
  assign shift_limit = {1'b1, 26'd0} >> (align_exponent - 8'd1);
  assign count_input = mantissa_sum[26:0] | shift_limit;

  always_comb begin
    normalize_shift = 5'd0;
    for (int i = 0; i < 27; i++) begin
      if (count_input[i]) begin
        normalize_shift = 5'(26 - i);
      end
    end
  end

  logic        add_clock;
  logic        add_sign;
  logic [7:0]  add_exponent;
  logic [27:0] add_sum;
  logic [4:0]  add_shift;
  logic        add_nan;
  logic        add_infinite;

  are_clock_gate u_add_gate (
    .clock       (clk),
    .enable      (stage_valid[2]),
    .reset       (1'b0),
    .test_enable (scan_en),
    .gated_clock (add_clock)
  );

  always_ff @(posedge add_clock) begin
    add_sign <= align_sign;
    add_exponent <= align_exponent;
    add_sum <= mantissa_sum;
    add_shift <= normalize_shift;
    add_nan <= align_nan;
    add_infinite <= align_infinite;
  end

  // Normalize and round
  logic        carry;
  logic [26:0] shifted_sum;
  logic [23:0] mantissa;
  logic        guard;
  logic        sticky;
  logic [7:0]  result_exponent;
  logic [7:0]  exponent_field;
  logic        round_up;
  logic [30:0] rounded;
  logic        overflow;
  logic [31:0] next_sum;

  assign carry = add_sum[27];
  assign shifted_sum = add_sum[26:0] << add_shift;
  assign mantissa = carry ? add_sum[27:4] : shifted_sum[26:3];
  assign guard = carry ? add_sum[3] : shifted_sum[2];
  assign sticky = carry ? (add_sum[2:0] != 3'd0) : (shifted_sum[1:0] != 2'd0);
  assign result_exponent = carry ? add_exponent + 8'd1 : add_exponent - {3'd0, add_shift};
  assign exponent_field = mantissa[23] ? result_exponent : 8'd0;
  assign round_up = guard & (sticky | mantissa[0]);
  assign rounded = {exponent_field, mantissa[22:0]} + {30'd0, round_up};
  assign overflow = carry & (add_exponent[7:1] == 7'h7F);

  always_comb begin
    if (add_nan) begin
      next_sum = 32'h7FC0_0000;
    end else if (add_infinite | overflow) begin
      next_sum = {add_sign, 8'hFF, 23'd0};
    end else begin
      next_sum = {add_sign, rounded};
    end
  end

  logic sum_clock;

  are_clock_gate u_sum_gate (
    .clock       (clk),
    .enable      (stage_valid[3]),
    .reset       (1'b0),
    .test_enable (scan_en),
    .gated_clock (sum_clock)
  );

  always_ff @(posedge sum_clock) begin
    sum <= next_sum;
  end

endmodule
