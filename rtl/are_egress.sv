// Parent port egress. Result rows are read from the output SRAMs in the order in which the combiner
// completes them, and abort markers from the tracker's queue are merged in ahead of rows. A read's data
// arrives two cycles after its request, so the parent port register has a two-entry buffer behind it and
// a read is issued only while the three places can take everything in flight.
module are_egress (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic         row_done,
  input  logic [2:0]   row_done_slot,
  input  logic [4:0]   row_done_row,
  input  logic [1:0]   result_write,
  input  logic         marker_valid,
  input  logic [2:0]   marker_slot,
  input  logic [7:0]   marker_mask,
  output logic         marker_take,
  output logic         read_request,
  output logic [7:0]   read_address,
  input  logic [255:0] read_data,
  output logic         parent_valid,
  output logic [255:0] parent_data,
  output logic [2:0]   parent_slot,
  output logic [4:0]   parent_row,
  output logic         parent_abort,
  input  logic         parent_ready,
  output logic         drained,
  output logic [2:0]   drained_slot,
  output logic         marker_sent,
  output logic [2:0]   marker_sent_slot
);

  // Read order
  logic [8:0] rows_available;
  logic [2:0] slot_order [8];
  logic [2:0] order_write;
  logic [2:0] order_read;
  logic [4:0] read_row;
  logic [2:0] read_slot;
  logic       order_clock;

  assign read_slot = slot_order[order_read];

  are_clock_gate u_order_gate (
    .clock       (clk),
    .enable      (row_done & (row_done_row == 5'd0)),
    .reset       (rst),
    .test_enable (scan_en),
    .gated_clock (order_clock)
  );

  always_ff @(posedge order_clock) begin
    slot_order[order_write] <= row_done_slot;
  end

  // Issue
  logic       tag_valid;
  logic [1:0] buffer_count;
  logic       space;
  logic       issue_marker;
  logic       issue_row;
  logic       issue;

  assign space = ({2'd0, parent_valid} + {1'b0, buffer_count} + {2'd0, tag_valid}) <= 3'd2;
  assign issue_marker = marker_valid & space;
  assign issue_row = ~marker_valid & space & (rows_available != 9'd0) & (result_write == 2'd0);
  assign issue = issue_marker | issue_row;
  assign marker_take = issue_marker;
  assign read_request = issue_row;
  assign read_address = {read_slot, read_row};

  // Tag stage
  logic       tag_abort;
  logic [2:0] tag_slot;
  logic [4:0] tag_row;
  logic [7:0] tag_mask;
  logic       tag_clock;

  are_clock_gate u_tag_gate (
    .clock       (clk),
    .enable      (issue | tag_valid),
    .reset       (rst),
    .test_enable (scan_en),
    .gated_clock (tag_clock)
  );

  always_ff @(posedge tag_clock) begin
    if (rst) begin
      tag_valid <= 1'b0;
    end else begin
      tag_valid <= issue;
    end
  end

  always_ff @(posedge tag_clock) begin
    tag_abort <= issue_marker;
    tag_slot <= issue_marker ? marker_slot : read_slot;
    tag_row <= issue_marker ? 5'd0 : read_row;
    tag_mask <= marker_mask;
  end

  // Landing
  logic [264:0] landing;

  assign landing = {tag_abort, tag_slot, tag_row, tag_abort ? {248'd0, tag_mask} : read_data};

  // Buffer
  // The data selects depend on the buffer count alone, so the parent's ready only reaches the clock gates.
  logic         output_free;
  logic         load_from_buffer;
  logic         load_from_landing;
  logic         push;
  logic         pop;
  logic [1:0]   remaining;
  logic [264:0] buffer_first;
  logic [264:0] buffer_second;
  logic         first_load;
  logic         second_load;
  logic         first_clock;
  logic         second_clock;

  assign output_free = ~parent_valid | parent_ready;
  assign load_from_buffer = output_free & (buffer_count != 2'd0);
  assign load_from_landing = output_free & (buffer_count == 2'd0) & tag_valid;
  assign pop = load_from_buffer;
  assign push = tag_valid & ~load_from_landing;
  assign remaining = buffer_count - {1'b0, pop};
  assign first_load = (pop & (buffer_count == 2'd2)) | (push & (remaining == 2'd0));
  assign second_load = push & (remaining == 2'd1);

  are_clock_gate u_first_gate (
    .clock       (clk),
    .enable      (first_load),
    .reset       (rst),
    .test_enable (scan_en),
    .gated_clock (first_clock)
  );

  always_ff @(posedge first_clock) begin
    buffer_first <= (buffer_count == 2'd2) ? buffer_second : landing;
  end

  are_clock_gate u_second_gate (
    .clock       (clk),
    .enable      (second_load),
    .reset       (rst),
    .test_enable (scan_en),
    .gated_clock (second_clock)
  );

  always_ff @(posedge second_clock) begin
    buffer_second <= landing;
  end

  // Parent port register
  logic output_clock;

  are_clock_gate u_output_gate (
    .clock       (clk),
    .enable      (load_from_buffer | load_from_landing),
    .reset       (rst),
    .test_enable (scan_en),
    .gated_clock (output_clock)
  );

  logic [264:0] output_next;

  assign output_next = (buffer_count != 2'd0) ? buffer_first : landing;

  always_ff @(posedge output_clock) begin
    if (rst) begin
      parent_abort <= 1'b0;
      parent_slot <= 3'd0;
      parent_row <= 5'd0;
    end else begin
      {parent_abort, parent_slot, parent_row} <= output_next[264:256];
    end
  end

  always_ff @(posedge output_clock) begin
    parent_data <= output_next[255:0];
  end

  // Control
  logic accepted;
  logic control_clock;

  assign accepted = parent_valid & parent_ready;

  are_clock_gate u_control_gate (
    .clock       (clk),
    .enable      (row_done | issue | tag_valid | parent_valid | (buffer_count != 2'd0) | drained | marker_sent),
    .reset       (rst),
    .test_enable (scan_en),
    .gated_clock (control_clock)
  );

  always_ff @(posedge control_clock) begin
    if (rst) begin
      parent_valid <= 1'b0;
      buffer_count <= 2'd0;
      rows_available <= 9'd0;
      read_row <= 5'd0;
      order_write <= 3'd0;
      order_read <= 3'd0;
      drained <= 1'b0;
      marker_sent <= 1'b0;
      drained_slot <= 3'd0;
    end else begin
      parent_valid <= load_from_buffer | load_from_landing | (parent_valid & ~parent_ready);
      buffer_count <= remaining + {1'b0, push};
      rows_available <= rows_available + {8'd0, row_done} - {8'd0, issue_row};
      if (issue_row) begin
        read_row <= read_row + 5'd1;
      end
      if (row_done & (row_done_row == 5'd0)) begin
        order_write <= order_write + 3'd1;
      end
      if (issue_row & (read_row == 5'd31)) begin
        order_read <= order_read + 3'd1;
      end
      drained <= accepted & ~parent_abort & (parent_row == 5'd31);
      marker_sent <= accepted & parent_abort;
      drained_slot <= parent_slot;
    end
  end

  assign marker_sent_slot = drained_slot;

endmodule
