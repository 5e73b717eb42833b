// Child link ingress. Flits enter the input register, a low half waits in the low register, and a
// completed row moves into the row register, where it is judged against the tracker's state of its slot
// once per cycle. A row leaves the buffer when it is written into the child's SRAM or dropped, and every
// flit that leaves returns one credit to the child.
module are_ingress (
  input  logic            clk,
  input  logic            rst,
  input  logic            scan_en,
  input  logic            flit_valid,
  input  logic [127:0]    flit_data,
  input  logic [2:0]      flit_slot,
  input  logic [4:0]      flit_row,
  input  logic            flit_half,
  output logic            credit,
  input  logic            grant_enable,
  input  logic [7:0]      slot_idle,
  input  logic [7:0]      slot_fill,
  input  logic [7:0]      round_member,
  input  logic            current_member,
  input  logic [7:0][5:0] position,
  input  logic [7:0]      late,
  input  logic [7:0]      bad,
  input  logic [7:0]      lost,
  output logic [7:0]      row_slot_select,
  output logic            update_valid,
  output logic [5:0]      update_position,
  output logic            update_late,
  output logic            update_bad,
  output logic            accept,
  output logic            out_of_order,
  output logic            late_drop,
  output logic            error,
  input  logic            sram_busy,
  output logic            write_request,
  output logic [7:0]      write_address,
  output logic [255:0]    write_data
);

  // Input register
  logic         input_valid;
  logic [127:0] input_data;
  logic [2:0]   input_slot;
  logic [4:0]   input_row;
  logic         input_half;
  logic         input_clock;

  are_clock_gate u_input_gate (
    .clock       (clk),
    .enable      (flit_valid),
    .reset       (rst),
    .test_enable (scan_en),
    .gated_clock (input_clock)
  );

  always_ff @(posedge input_clock) begin
    input_data <= flit_data;
    input_slot <= flit_slot;
    input_row <= flit_row;
    input_half <= flit_half;
  end

  // Pairing
  logic         low_valid;
  logic [127:0] low_data;
  logic [2:0]   low_slot;
  logic [4:0]   low_row;
  logic         row_valid;
  logic         input_low;
  logic         input_high;
  logic         tag_match;
  logic         lone_high;
  logic         mismatch;
  logic         move_low;
  logic         move_row;
  logic         input_taken;
  logic [2:0]   pair_drops;

  assign input_low = input_valid & ~input_half;
  assign input_high = input_valid & input_half;
  assign tag_match = (input_slot == low_slot) & (input_row == low_row);
  assign lone_high = input_high & ~low_valid;
  assign mismatch = low_valid & (input_low | (input_high & ~tag_match));
  assign move_low = input_low & ~low_valid;
  assign move_row = input_high & low_valid & tag_match & ~row_valid;
  assign input_taken = move_low | move_row | lone_high | mismatch;
  assign pair_drops = mismatch ? 3'd2 : {2'd0, lone_high};

  // Low register
  logic low_clock;

  are_clock_gate u_low_gate (
    .clock       (clk),
    .enable      (move_low),
    .reset       (rst),
    .test_enable (scan_en),
    .gated_clock (low_clock)
  );

  always_ff @(posedge low_clock) begin
    low_data <= input_data;
    low_slot <= input_slot;
    low_row <= input_row;
  end

  // Row register
  logic [2:0] row_slot;
  logic [4:0] row_index;
  logic [5:0] row_next;
  logic       row_last;
  logic       row_first;
  logic       row_clock;

  are_clock_gate u_row_gate (
    .clock       (clk),
    .enable      (move_row),
    .reset       (rst),
    .test_enable (scan_en),
    .gated_clock (row_clock)
  );

  always_ff @(posedge row_clock) begin
    write_data <= {input_data, low_data};
    row_slot <= low_slot;
    row_index <= low_row;
    row_next <= {1'b0, low_row} + 6'd1;
    row_last <= low_row == 5'd31;
    row_first <= low_row == 5'd0;
    for (int s = 0; s < 8; s++) begin
      row_slot_select[s] <= low_slot == s[2:0];
    end
  end

  assign write_address = {row_slot, row_index};

  // Compare with every slot
  // The row is compared with the position of each slot in parallel, and the results are selected by the
  // one-hot slot afterwards, which keeps the judging path short. The previous row of position 0 is row 31.
  logic [7:0] slot_equal;
  logic [7:0] slot_greater;
  logic [7:0] slot_previous;
  logic       selected_idle;
  logic       selected_fill;
  logic       selected_member;
  logic       selected_full;
  logic       selected_equal;
  logic       selected_greater;
  logic       selected_previous;
  logic       selected_late;
  logic       selected_bad;
  logic       selected_lost;

  always_comb begin
    for (int s = 0; s < 8; s++) begin
      slot_equal[s] = ~position[s][5] & (row_index == position[s][4:0]);
      slot_greater[s] = ~position[s][5] & (row_index > position[s][4:0]);
      slot_previous[s] = (row_next == position[s]) | (row_last & (position[s] == 6'd0));
    end
  end

  always_comb begin
    selected_idle = 1'b0;
    selected_fill = 1'b0;
    selected_member = 1'b0;
    selected_full = 1'b0;
    selected_equal = 1'b0;
    selected_greater = 1'b0;
    selected_previous = 1'b0;
    selected_late = 1'b0;
    selected_bad = 1'b0;
    selected_lost = 1'b0;
    for (int s = 0; s < 8; s++) begin
      selected_idle = selected_idle | (row_slot_select[s] & slot_idle[s]);
      selected_fill = selected_fill | (row_slot_select[s] & slot_fill[s]);
      selected_member = selected_member | (row_slot_select[s] & round_member[s]);
      selected_full = selected_full | (row_slot_select[s] & position[s][5]);
      selected_equal = selected_equal | (row_slot_select[s] & slot_equal[s]);
      selected_greater = selected_greater | (row_slot_select[s] & slot_greater[s]);
      selected_previous = selected_previous | (row_slot_select[s] & slot_previous[s]);
      selected_late = selected_late | (row_slot_select[s] & late[s]);
      selected_bad = selected_bad | (row_slot_select[s] & bad[s]);
      selected_lost = selected_lost | (row_slot_select[s] & lost[s]);
    end
  end

  // Judging
  logic blocked;
  logic late_child;
  logic late_owed;
  logic late_ahead;
  logic late_repeat;
  logic late_behind;
  logic fresh;
  logic member;
  logic expected;
  logic previous;
  logic greater;
  logic not_member;
  logic not_member_hold;
  logic ahead_hold;
  logic in_round;
  logic bad_next;
  logic repeat_row;
  logic rows_lost;
  logic next_round;
  logic judged_write;
  logic hold;
  logic write_fire;
  logic leave;

  assign blocked = ~selected_idle & ~selected_fill;
  assign late_child = ~blocked & ~selected_lost & selected_late;
  assign late_owed = late_child & selected_equal;
  assign late_ahead = late_child & selected_greater;
  assign late_repeat = late_child & ~selected_equal & ~selected_greater & selected_previous;
  assign late_behind = late_child & ~selected_equal & ~selected_greater & ~selected_previous;

  // A late child that starts again below its owed position is judged as a fresh child at position 0.
  assign fresh = ~blocked & ~selected_lost & (~selected_late | late_behind);
  assign member = selected_fill ? selected_member : current_member;
  assign expected = late_behind ? row_first : selected_equal;
  assign previous = late_behind ? row_last : selected_previous;
  assign greater = late_behind ? ~row_first : selected_greater;

  assign not_member = fresh & ~member;
  assign not_member_hold = not_member & selected_fill & current_member;
  assign ahead_hold = fresh & member & selected_fill & selected_full & ~late_behind;
  assign in_round = fresh & member & ~ahead_hold;
  assign bad_next = in_round & expected & selected_bad;
  assign judged_write = in_round & expected & ~selected_bad;
  assign repeat_row = in_round & ~expected & previous;
  assign rows_lost = in_round & ~expected & ~previous & greater;
  assign next_round = in_round & ~expected & ~previous & ~greater;

  // A row of the child's next round stays in the row register, where the full position then holds it.
  assign hold = blocked | not_member_hold | ahead_hold | next_round;
  assign write_request = row_valid & judged_write;
  assign write_fire = write_request & ~sram_busy;
  assign leave = row_valid & ~hold & ~(judged_write & sram_busy);

  // Tracker update
  // The update is registered and reaches the tracker one cycle later. That is early enough, because the row
  // register is empty in the cycle after a row leaves, and a row that stays repeats the same update.
  logic advance;
  logic update_clock;

  assign advance = bad_next | rows_lost | write_fire | ((late_owed | late_ahead) & ~row_last);
  assign accept = write_fire;
  assign out_of_order = row_valid & rows_lost;

  are_clock_gate u_update_gate (
    .clock       (clk),
    .enable      (input_valid | row_valid | update_valid | late_drop | error),
    .reset       (rst),
    .test_enable (scan_en),
    .gated_clock (update_clock)
  );

  always_ff @(posedge update_clock) begin
    if (rst) begin
      update_valid <= 1'b0;
      late_drop <= 1'b0;
      error <= 1'b0;
    end else begin
      update_valid <= row_valid & (late_owed | late_ahead | late_behind | bad_next | rows_lost | next_round
                                   | write_fire);
      late_drop <= row_valid & late_owed;
      error <= lone_high | mismatch
             | row_valid & (late_ahead | late_repeat | (not_member & ~not_member_hold) | repeat_row | rows_lost
                            | next_round);
    end
  end

  always_ff @(posedge update_clock) begin
    if (next_round) begin
      update_position <= 6'd32;
    end else if (advance) begin
      update_position <= row_next;
    end else begin
      update_position <= 6'd0;
    end
    update_late <= (late_owed | late_ahead) & ~row_last;
    update_bad <= bad_next | rows_lost | next_round;
  end

  // Credits
  // Owed credits never exceed four, because they and the flits in the buffer and at the child add up to four.
  // A row that leaves is known late in the cycle, so both outcomes are prepared and it selects at the end.
  logic [2:0] owed;
  logic [2:0] kept;
  logic [2:0] kept_row;
  logic       give;
  logic       control_clock;

  assign kept = owed + pair_drops;
  assign kept_row = kept + 3'd2;
  assign give = grant_enable & (leave | (kept != 3'd0));

  are_clock_gate u_control_gate (
    .clock       (clk),
    .enable      (flit_valid | input_valid | row_valid | credit | (grant_enable & (owed != 3'd0))),
    .reset       (rst),
    .test_enable (scan_en),
    .gated_clock (control_clock)
  );

  always_ff @(posedge control_clock) begin
    if (rst) begin
      input_valid <= 1'b0;
      low_valid <= 1'b0;
      row_valid <= 1'b0;
      owed <= 3'd4;
      credit <= 1'b0;
    end else begin
      input_valid <= flit_valid | (input_valid & ~input_taken);
      low_valid <= move_low | (low_valid & ~move_row & ~mismatch);
      row_valid <= move_row | (row_valid & ~leave);
      owed <= leave ? kept_row - {2'd0, grant_enable} : kept - {2'd0, give};
      credit <= give;
    end
  end

endmodule
