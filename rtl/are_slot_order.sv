// Queue of slots in order of entry, where slots that enter in one cycle are ordered lowest first. Each slot
// is queued at most once, so the queue keeps one bit per slot and, for each pair of slots, which of them
// entered first. The head is the queued slot that entered before every other queued slot.
module are_slot_order (
  input  logic       clk,
  input  logic       rst,
  input  logic       scan_en,
  input  logic [7:0] enqueue,
  input  logic       dequeue,
  output logic       head_valid,
  output logic [7:0] head_select,
  output logic [2:0] head_slot
);

  logic [7:0] queued;
  logic       earlier [8][8];

  // Head
  always_comb begin
    for (int i = 0; i < 8; i++) begin
      head_select[i] = queued[i];
      for (int j = 0; j < 8; j++) begin
        if (j != i) begin
          head_select[i] = head_select[i] & (~queued[j] | earlier[i][j]);
        end
      end
    end
  end

  always_comb begin
    head_slot = 3'd0;
    for (int i = 0; i < 8; i++) begin
      head_slot = head_slot | ({3{head_select[i]}} & i[2:0]);
    end
  end

  assign head_valid = queued != 8'd0;

  // Entry order
  logic order_clock;

  are_clock_gate u_order_gate (
    .clock       (clk),
    .enable      ((enqueue != 8'd0) | dequeue),
    .reset       (rst),
    .test_enable (scan_en),
    .gated_clock (order_clock)
  );

  always_ff @(posedge order_clock) begin
    if (rst) begin
      queued <= 8'd0;
    end else begin
      queued <= (queued & ~({8{dequeue}} & head_select)) | enqueue;
    end
  end

  for (genvar i = 0; i < 8; i++) begin : g_row
    for (genvar j = 0; j < 8; j++) begin : g_column
      if (i != j) begin : g_pair
        always_ff @(posedge order_clock) begin
          if (rst) begin
            earlier[i][j] <= 1'b0;
          end else if (enqueue[i]) begin
            earlier[i][j] <= enqueue[j] & (i < j);
          end else if (enqueue[j]) begin
            earlier[i][j] <= 1'b1;
          end
        end
      end else begin : g_self
        assign earlier[i][j] = 1'b0;
      end
    end
  end

endmodule
