// Binary32 reference sums of the testbench
package are_fp32_pkg;

  // fp32_add and row_sum stay out of line in Verilator, whose loop unrolling would otherwise copy them into
  // every caller and slow the build.

  localparam logic [31:0] CANONICAL_NAN = 32'h7FC0_0000;

  function automatic bit is_nan(logic [31:0] value);
    return value[30:23] == 8'hFF && value[22:0] != 0;
  endfunction

  function automatic bit is_infinity(logic [31:0] value);
    return value[30:23] == 8'hFF && value[22:0] == 0;
  endfunction

  // IEEE 754 addition, round to nearest even, subnormals kept
  function automatic logic [31:0] fp32_add(logic [31:0] a, logic [31:0] b);
    /*verilator no_inline_task*/
    logic [31:0] larger;
    logic [31:0] smaller;
    logic [23:0] larger_significand;
    logic [23:0] smaller_significand;
    int          larger_exponent;
    int          smaller_exponent;
    int          distance;
    logic [27:0] larger_extended;
    logic [27:0] smaller_extended;
    logic [27:0] smaller_aligned;
    logic [27:0] total;
    logic [24:0] rounded;
    logic        sign;
    int          exponent;
    bit          round_up;

    if (is_nan(a) || is_nan(b))
      return CANONICAL_NAN;

    if (is_infinity(a) || is_infinity(b)) begin
      if (is_infinity(a) && is_infinity(b) && a[31] != b[31])
        return CANONICAL_NAN;
      return is_infinity(a) ? a : b;
    end

    if (a[30:0] == 0 && b[30:0] == 0)
      return {a[31] & b[31], 31'd0};

    // order by magnitude
    if (a[30:0] >= b[30:0]) begin
      larger  = a;
      smaller = b;
    end else begin
      larger  = b;
      smaller = a;
    end

    larger_significand  = {larger[30:23] != 0, larger[22:0]};
    smaller_significand = {smaller[30:23] != 0, smaller[22:0]};
    larger_exponent     = (larger[30:23] == 0) ? 1 : int'(larger[30:23]);
    smaller_exponent    = (smaller[30:23] == 0) ? 1 : int'(smaller[30:23]);
    distance            = larger_exponent - smaller_exponent;

    // align with guard, round and sticky bits
    larger_extended  = {1'b0, larger_significand, 3'b000};
    smaller_extended = {1'b0, smaller_significand, 3'b000};
    if (distance >= 27) begin
      smaller_aligned = {27'd0, smaller_extended != 0};
    end else begin
      smaller_aligned = smaller_extended >> distance;
      if ((smaller_extended & ((28'd1 << distance) - 28'd1)) != 0)
        smaller_aligned[0] = 1'b1;
    end

    if (larger[31] == smaller[31])
      total = larger_extended + smaller_aligned;
    else
      total = larger_extended - smaller_aligned;

    // exact cancellation gives +0
    if (total == 0)
      return 32'd0;

    sign     = larger[31];
    exponent = larger_exponent;

    // normalize
    if (total[27]) begin
      total    = {1'b0, total[27:2], total[1] | total[0]};
      exponent = exponent + 1;
    end else begin
      while (!total[26] && exponent > 1) begin
        total    = total << 1;
        exponent = exponent - 1;
      end
    end

    // round to nearest even
    round_up = total[2] && (total[1] || total[0] || total[3]);
    rounded  = {1'b0, total[26:3]} + 25'(round_up);
    if (rounded[24]) begin
      rounded  = rounded >> 1;
      exponent = exponent + 1;
    end

    if (exponent >= 255)
      return {sign, 8'hFF, 23'd0};

    // a subnormal result keeps a zero exponent field
    if (!rounded[23])
      return {sign, 8'd0, rounded[22:0]};
    return {sign, 8'(exponent), rounded[22:0]};
  endfunction

  // Sum of one row over the members, lowest member loaded, the others added in ascending order
  function automatic logic [255:0] row_sum(logic [255:0] rows [8], logic [7:0] mask);
    /*verilator no_inline_task*/
    logic [255:0] result;
    bit           loaded;

    result = '0;
    for (int e = 0; e < 8; e++) begin
      logic [31:0] total;
      total  = '0;
      loaded = 0;
      for (int c = 0; c < 8; c++) begin
        if (mask[c]) begin
          if (!loaded)
            total = rows[c][32*e +: 32];
          else
            total = fp32_add(total, rows[c][32*e +: 32]);
          loaded = 1;
        end
      end
      result[32*e +: 32] = total;
    end
    return result;
  endfunction

endpackage
