// The combiner reads each released slot from its members' SRAMs and sums the rows in the adder lanes.
// Rows are read in groups of four, from each member child in ascending order, so that a lane gets the
// next member's value of a row exactly four cycles after the previous one and the sum goes once round the
// lane's loop per member. A row is written to the output SRAMs when its last member has been added, and
// the next slot's first read follows the current slot's last read without a gap.
module are_combiner #(
  parameter int LANES = 8
) (
  input  logic              clk,
  input  logic              rst,
  input  logic              scan_en,
  input  logic              release_valid,
  input  logic [2:0]        release_slot,
  input  logic [7:0]        release_mask,
  output logic              release_ready,
  output logic [7:0]        read_enable,
  output logic [7:0]        read_address,
  input  logic [7:0][255:0] read_data,
  output logic [1:0]        result_write,
  output logic [7:0]        result_address,
  output logic [255:0]      result_data,
  output logic              row_done,
  output logic [2:0]        row_done_slot,
  output logic [4:0]        row_done_row,
  output logic              slot_done,
  output logic [2:0]        slot_done_slot
);

  localparam int PASSES = 8 / LANES;

  if (LANES != 8 && LANES != 4) begin : g_lanes_check
    $error("LANES must be 4 or 8");
  end

  // Read schedule
  logic       read_active;
  logic [7:0] read_mask;
  logic [2:0] read_slot;
  logic [2:0] read_group;
  logic [1:0] read_offset;
  logic       read_pass;
  logic       last_pass;
  logic [7:0] members_above;
  logic [7:0] next_member;
  logic [7:0] first_member;
  logic       last_member;
  logic       group_end;
  logic       before_last_read;
  logic       last_read;

  assign read_active = read_enable != 8'd0;
  assign members_above = read_mask & ~(read_enable | (read_enable - 8'd1));
  assign next_member = members_above & (~members_above + 8'd1);
  assign first_member = read_mask & (~read_mask + 8'd1);
  assign last_member = members_above == 8'd0;
  assign group_end = (read_offset == 2'd3) & last_member & last_pass;
  assign before_last_read = (read_offset == 2'd2) & last_member & last_pass & (read_group == 3'd7);
  assign release_ready = release_valid & (~read_active | last_read);
  assign read_address = {read_slot, read_group, read_offset};

  logic schedule_clock;

  are_clock_gate u_schedule_gate (
    .clock       (clk),
    .enable      (read_active | release_valid),
    .reset       (rst),
    .test_enable (scan_en),
    .gated_clock (schedule_clock)
  );

  // The slot's last read is flagged one read ahead, which keeps release_ready a short path.
  always_ff @(posedge schedule_clock) begin
    if (rst) begin
      last_read <= 1'b0;
    end else begin
      last_read <= read_active & before_last_read;
    end
  end

  always_ff @(posedge schedule_clock) begin
    if (rst) begin
      read_enable <= 8'd0;
      read_mask <= 8'd0;
      read_slot <= 3'd0;
      read_group <= 3'd0;
      read_offset <= 2'd0;
    end else if (release_ready) begin
      read_enable <= release_mask & (~release_mask + 8'd1);
      read_mask <= release_mask;
      read_slot <= release_slot;
      read_group <= 3'd0;
      read_offset <= 2'd0;
    end else if (last_read) begin
      read_enable <= 8'd0;
    end else if (read_active) begin
      read_offset <= read_offset + 2'd1;
      if (read_offset == 2'd3) begin
        read_enable <= last_member ? first_member : next_member;
      end
      if (group_end) begin
        read_group <= read_group + 3'd1;
      end
    end
  end

  // With four lanes each group is read twice, the low elements first.
  if (PASSES == 2) begin : g_two_passes
    always_ff @(posedge schedule_clock) begin
      if (rst | release_ready) begin
        read_pass <= 1'b0;
      end else if (read_active & (read_offset == 2'd3) & last_member) begin
        read_pass <= ~read_pass;
      end
    end

    assign last_pass = read_pass;
  end else begin : g_one_pass
    assign read_pass = 1'b0;
    assign last_pass = 1'b1;
  end

  // Stage valids
  // Stage 1 holds the read data, 2 the operand register, 3 to 5 the lane stages and 6 the sum.
  logic [6:1] valid;

  always_ff @(posedge clk) begin
    if (rst) begin
      valid <= 6'd0;
    end else begin
      valid <= {valid[5:1], read_active};
    end
  end

  // Row tags
  logic [2:1]      load;
  logic [6:1]      last;
  logic [6:1][2:0] slot;
  logic [6:1][4:0] row;
  logic [6:1]      tag_clock;

  are_clock_gate u_tag_gate (
    .clock       (clk),
    .enable      (read_active),
    .reset       (rst),
    .test_enable (scan_en),
    .gated_clock (tag_clock[1])
  );

  always_ff @(posedge tag_clock[1]) begin
    if (rst) begin
      load[1] <= 1'b0;
      last[1] <= 1'b0;
      slot[1] <= 3'd0;
      row[1] <= 5'd0;
    end else begin
      load[1] <= read_enable == first_member;
      last[1] <= last_member;
      slot[1] <= read_slot;
      row[1] <= {read_group, read_offset};
    end
  end

  for (genvar stage = 2; stage <= 6; stage++) begin : g_tag
    are_clock_gate u_tag_gate (
      .clock       (clk),
      .enable      (valid[stage-1]),
      .reset       (rst),
      .test_enable (scan_en),
      .gated_clock (tag_clock[stage])
    );

    always_ff @(posedge tag_clock[stage]) begin
      if (rst) begin
        last[stage] <= 1'b0;
        slot[stage] <= 3'd0;
        row[stage] <= 5'd0;
      end else begin
        last[stage] <= last[stage-1];
        slot[stage] <= slot[stage-1];
        row[stage] <= row[stage-1];
      end
    end
  end

  always_ff @(posedge tag_clock[2]) begin
    if (rst) begin
      load[2] <= 1'b0;
    end else begin
      load[2] <= load[1];
    end
  end

  // Bank select
  // The select is registered one-hot beside the read, so only AND-OR gates stand between the SRAM
  // outputs and the operand registers. Data of a macro that was not read is unknown and is masked here.
  // The first level sits in each quad's channel and the second joins the two quads.
  logic [7:0][PASSES-1:0]       bank_select;
  logic [1:0][LANES*32-1:0]     quad_operand;
  logic [31:0]                  operand [LANES];

  always_ff @(posedge tag_clock[1]) begin
    for (int child = 0; child < 8; child++) begin
      for (int p = 0; p < PASSES; p++) begin
        bank_select[child][p] <= read_enable[child] & (read_pass == p[0]);
      end
    end
  end

  for (genvar quad = 0; quad < 2; quad++) begin : g_quad
    are_quad_select #(
      .LANES (LANES)
    ) u_quad_select (
      .select    (bank_select[4*quad +: 4]),
      .read_data (read_data[4*quad +: 4]),
      .operand   (quad_operand[quad])
    );
  end

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      operand[lane] = quad_operand[0][32*lane +: 32] | quad_operand[1][32*lane +: 32];
    end
  end

  // Adder lanes
  logic [LANES-1:0][31:0] lane_sum;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    are_fp_lane u_lane (
      .clk           (clk),
      .scan_en       (scan_en),
      .operand_valid (valid[1]),
      .operand       (operand[lane]),
      .load          (load[2]),
      .stage_valid   (valid[5:2]),
      .sum           (lane_sum[lane])
    );
  end

  // Result write
  logic write_row;

  assign write_row = valid[6] & last[6];
  assign result_address = {slot[6], row[6]};
  assign result_data = {PASSES{lane_sum}};
  assign row_done_slot = slot[6];
  assign row_done_row = row[6];
  assign slot_done = row_done & (row[6] == 5'd31);
  assign slot_done_slot = slot[6];

  // The pass travels with the row, and only the second pass completes it.
  if (PASSES == 2) begin : g_pass_tags
    logic [6:1] pass;

    always_ff @(posedge tag_clock[1]) begin
      if (rst) begin
        pass[1] <= 1'b0;
      end else begin
        pass[1] <= read_pass;
      end
    end

    for (genvar stage = 2; stage <= 6; stage++) begin : g_stage
      always_ff @(posedge tag_clock[stage]) begin
        if (rst) begin
          pass[stage] <= 1'b0;
        end else begin
          pass[stage] <= pass[stage-1];
        end
      end
    end

    assign result_write = {write_row & pass[6], write_row & ~pass[6]};
    assign row_done = write_row & pass[6];
  end else begin : g_full_writes
    assign result_write = {2{write_row}};
    assign row_done = write_row;
  end

endmodule
