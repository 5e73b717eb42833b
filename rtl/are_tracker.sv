// Slot tracker. For each slot we keep its state and round, and for each slot and child the link position
// and the late, bad and lost flags that the ingress judges rows against. A slot whose members are all
// complete joins the release queue toward the combiner, and a slot whose timer expires joins the marker
// queue toward the egress. Ingress updates, timer restarts and the member changes of an abort take effect
// one cycle late, which keeps them off the judging path.
module are_tracker (
  input  logic                 clk,
  input  logic                 rst,
  input  logic                 scan_en,
  input  logic [7:0]           config_mask,
  input  logic [23:0]          config_limit,
  input  logic                 config_update,
  input  logic [7:0]           clear_children,
  input  logic                 clear_status,
  output logic [7:0]           slot_idle,
  output logic [7:0]           slot_fill,
  output logic [7:0][7:0]      round_member,
  output logic [7:0][7:0][5:0] position,
  output logic [7:0][7:0]      late,
  output logic [7:0][7:0]      bad,
  output logic [7:0][7:0]      lost,
  input  logic [7:0][7:0]      row_slot_select,
  input  logic [7:0]           update_valid,
  input  logic [7:0][5:0]      update_position,
  input  logic [7:0]           update_late,
  input  logic [7:0]           update_bad,
  input  logic [7:0]           accept,
  input  logic [7:0]           out_of_order,
  input  logic [7:0]           late_drop,
  input  logic [7:0]           error,
  output logic                 release_valid,
  output logic [2:0]           release_slot,
  output logic [7:0]           release_mask,
  input  logic                 release_ready,
  input  logic                 slot_done,
  input  logic [2:0]           slot_done_slot,
  output logic                 marker_valid,
  output logic [2:0]           marker_slot,
  output logic [7:0]           marker_mask,
  input  logic                 marker_take,
  input  logic                 drained,
  input  logic [2:0]           drained_slot,
  input  logic                 marker_sent,
  input  logic [2:0]           marker_sent_slot,
  output logic [7:0]           status_lost,
  output logic [7:0]           status_errors,
  output logic [15:0]          status_aborts,
  output logic [15:0]          status_late,
  output logic [7:0]           status_abort_mask,
  output logic [2:0]           status_abort_slot,
  output logic                 status_abort_valid,
  output logic [7:0][2:0]      status_slots
);

  localparam logic [2:0] IDLE = 3'd0;
  localparam logic [2:0] FILL = 3'd1;
  localparam logic [2:0] READY = 3'd2;
  localparam logic [2:0] COMBINE = 3'd3;
  localparam logic [2:0] DRAIN = 3'd4;
  localparam logic [2:0] ABORT = 3'd5;

  // Per slot views of the children
  logic [7:0][7:0] slot_rows;
  logic [7:0][7:0] complete;
  logic [7:0][7:0] round_mask;
  logic [7:0]      accept_slot;
  logic [7:0]      open_request;
  logic [7:0]      all_complete;

  always_comb begin
    for (int s = 0; s < 8; s++) begin
      for (int c = 0; c < 8; c++) begin
        slot_rows[s][c] = row_slot_select[c][s];
        complete[s][c] = position[c][s][5] & ~late[c][s] & ~bad[c][s] & ~lost[c][s];
        round_member[c][s] = round_mask[s][c];
      end
      accept_slot[s] = (accept & slot_rows[s]) != 8'd0;
      open_request[s] = ((accept | out_of_order) & slot_rows[s]) != 8'd0;
      all_complete[s] = (round_mask[s] & ~complete[s]) == 8'd0;
    end
  end

  // Queue events
  logic       release_take;
  logic [7:0] release_select;
  logic [7:0] marker_select;
  logic [7:0] combine_done;
  logic [7:0] drain_done;
  logic [7:0] marker_done;

  assign release_take = release_valid & release_ready;

  always_comb begin
    for (int s = 0; s < 8; s++) begin
      combine_done[s] = slot_done & (slot_done_slot == s[2:0]);
      drain_done[s] = drained & (drained_slot == s[2:0]);
      marker_done[s] = marker_sent & (marker_sent_slot == s[2:0]);
    end
  end

  // Slots
  logic [7:0]      ready_enter;
  logic [7:0]      abort_pending;
  logic [7:0][7:0] missing;
  logic [7:0][2:0] state;

  for (genvar s = 0; s < 8; s++) begin : g_slot
    logic [2:0]  state_q;
    logic [2:0]  state_next;
    logic        idle_q;
    logic        fill_q;
    logic        entered_idle;
    logic        abort_q;
    logic [7:0]  mask;
    logic [23:0] limit;
    logic        timed;
    logic [23:0] timer;
    logic        accept_q;
    logic        limit_one;
    logic        expiry;
    logic        abort_now;
    logic        state_clock;

    assign expiry = fill_q & timed & (accept_q ? limit_one : (timer == limit));
    assign abort_now = expiry & ~accept_slot[s] & ~all_complete[s];
    assign ready_enter[s] = fill_q & all_complete[s];

    always_comb begin
      state_next = state_q;
      case (state_q)
        IDLE: begin
          if (open_request[s]) begin
            state_next = FILL;
          end
        end
        FILL: begin
          if (all_complete[s]) begin
            state_next = READY;
          end else if (abort_now) begin
            state_next = ABORT;
          end
        end
        READY: begin
          if (release_take & release_select[s]) begin
            state_next = COMBINE;
          end
        end
        COMBINE: begin
          if (combine_done[s]) begin
            state_next = DRAIN;
          end
        end
        DRAIN: begin
          if (drain_done[s]) begin
            state_next = IDLE;
          end
        end
        ABORT: begin
          if (marker_done[s]) begin
            state_next = IDLE;
          end
        end
        default: begin
          state_next = IDLE;
        end
      endcase
    end

    // State
    are_clock_gate u_state_gate (
      .clock       (clk),
      .enable      (idle_q | fill_q | entered_idle | abort_q | release_take & release_select[s]
                    | combine_done[s] | drain_done[s] | marker_done[s]),
      .reset       (rst),
      .test_enable (scan_en),
      .gated_clock (state_clock)
    );

    always_ff @(posedge state_clock) begin
      if (rst) begin
        state_q <= IDLE;
        idle_q <= 1'b1;
        fill_q <= 1'b0;
        entered_idle <= 1'b0;
        abort_q <= 1'b0;
      end else begin
        state_q <= state_next;
        idle_q <= state_next == IDLE;
        fill_q <= state_next == FILL;
        entered_idle <= (state_q != IDLE) & (state_next == IDLE);
        abort_q <= fill_q & (state_next == ABORT);
      end
    end

    assign state[s] = state_q;
    assign slot_idle[s] = idle_q;
    assign slot_fill[s] = fill_q;
    assign abort_pending[s] = abort_q;

    // Round configuration
    // An idle slot follows the core's mask and limit, so it already holds them in the cycle that it opens.
    logic        round_clock;

    are_clock_gate u_round_gate (
      .clock       (clk),
      .enable      (idle_q & (config_update | entered_idle)),
      .reset       (rst),
      .test_enable (scan_en),
      .gated_clock (round_clock)
    );

    always_ff @(posedge round_clock) begin
      if (rst) begin
        mask <= 8'd0;
        limit <= 24'd0;
        timed <= 1'b0;
        limit_one <= 1'b0;
      end else begin
        mask <= config_mask;
        limit <= config_limit;
        timed <= config_limit != 24'd0;
        limit_one <= config_limit == 24'd1;
      end
    end

    assign round_mask[s] = mask;

    // Timer
    // The timer holds one more than the edges since its restart, so a slot expires when it equals the limit.
    // A restart is applied one edge late with the value that the timer would have by then, and in the cycle
    // between, the expiry is judged from the limit alone.
    logic        timer_clock;

    are_clock_gate u_timer_gate (
      .clock       (clk),
      .enable      (fill_q | entered_idle | accept_q),
      .reset       (rst),
      .test_enable (scan_en),
      .gated_clock (timer_clock)
    );

    always_ff @(posedge timer_clock) begin
      if (rst) begin
        timer <= 24'd1;
        accept_q <= 1'b0;
      end else begin
        accept_q <= fill_q & accept_slot[s];
        if (entered_idle) begin
          timer <= 24'd1;
        end else if (accept_q) begin
          timer <= 24'd2;
        end else begin
          timer <= timer + 24'd1;
        end
      end
    end

    // Missing mask
    logic [7:0] missing_q;
    logic       missing_clock;

    are_clock_gate u_missing_gate (
      .clock       (clk),
      .enable      (abort_q),
      .reset       (rst),
      .test_enable (scan_en),
      .gated_clock (missing_clock)
    );

    always_ff @(posedge missing_clock) begin
      if (rst) begin
        missing_q <= 8'd0;
      end else begin
        missing_q <= mask & ~complete[s];
      end
    end

    assign missing[s] = missing_q;
  end

  // Children in each slot
  for (genvar c = 0; c < 8; c++) begin : g_child
    for (genvar s = 0; s < 8; s++) begin : g_slot
      logic [5:0] position_q;
      logic       late_q;
      logic       bad_q;
      logic       lost_q;
      logic       member;
      logic       updated;
      logic [5:0] position_u;
      logic       late_u;
      logic       bad_u;
      logic       child_clock;

      assign member = round_mask[s][c];
      assign updated = update_valid[c] & row_slot_select[c][s];
      assign position_u = updated ? update_position[c] : position_q;
      assign late_u = updated ? update_late[c] : late_q;
      assign bad_u = updated ? update_bad[c] : bad_q;

      are_clock_gate u_child_gate (
        .clock       (clk),
        .enable      (clear_children[c] | abort_pending[s] | drain_done[s] | updated),
        .reset       (rst),
        .test_enable (scan_en),
        .gated_clock (child_clock)
      );

      // An update that meets the abort is the drop at the expiry edge, which has its effect first.
      always_ff @(posedge child_clock) begin
        if (rst | clear_children[c]) begin
          position_q <= 6'd0;
          late_q <= 1'b0;
          bad_q <= 1'b0;
          lost_q <= 1'b0;
        end else if (abort_pending[s] & member) begin
          if (lost_q) begin
            position_q <= position_u;
            late_q <= late_u;
            bad_q <= bad_u;
          end else if (late_u) begin
            position_q <= 6'd0;
            late_q <= 1'b0;
            bad_q <= 1'b0;
            lost_q <= 1'b1;
          end else if (position_u[5]) begin
            position_q <= 6'd0;
            late_q <= 1'b0;
            bad_q <= 1'b0;
          end else begin
            position_q <= position_u;
            late_q <= 1'b1;
            bad_q <= 1'b0;
          end
        end else if (drain_done[s] & member) begin
          position_q <= 6'd0;
        end else begin
          position_q <= position_u;
          late_q <= late_u;
          bad_q <= bad_u;
        end
      end

      assign position[c][s] = position_q;
      assign late[c][s] = late_q;
      assign bad[c][s] = bad_q;
      assign lost[c][s] = lost_q;
    end
  end

  // Release queue
  are_slot_order u_release_order (
    .clk         (clk),
    .rst         (rst),
    .scan_en     (scan_en),
    .enqueue     (ready_enter),
    .dequeue     (release_take),
    .head_valid  (release_valid),
    .head_select (release_select),
    .head_slot   (release_slot)
  );

  always_comb begin
    release_mask = 8'd0;
    for (int s = 0; s < 8; s++) begin
      release_mask = release_mask | ({8{release_select[s]}} & round_mask[s]);
    end
  end

  // Marker queue
  are_slot_order u_marker_order (
    .clk         (clk),
    .rst         (rst),
    .scan_en     (scan_en),
    .enqueue     (abort_pending),
    .dequeue     (marker_take),
    .head_valid  (marker_valid),
    .head_select (marker_select),
    .head_slot   (marker_slot)
  );

  always_comb begin
    marker_mask = 8'd0;
    for (int s = 0; s < 8; s++) begin
      marker_mask = marker_mask | ({8{marker_select[s]}} & missing[s]);
    end
  end

  // Status counters
  // Late drops and errors arrive registered from the ingress, one cycle after the row was judged.
  logic [3:0] abort_count;
  logic [3:0] late_count;
  logic [7:0] abort_mask;
  logic [2:0] abort_slot;
  logic       status_clock;

  always_comb begin
    abort_count = 4'd0;
    late_count = 4'd0;
    abort_mask = 8'd0;
    abort_slot = 3'd0;
    for (int s = 0; s < 8; s++) begin
      abort_count = abort_count + {3'd0, abort_pending[s]};
      late_count = late_count + {3'd0, late_drop[s]};
      if (abort_pending[s]) begin
        abort_mask = round_mask[s] & ~complete[s];
        abort_slot = s[2:0];
      end
    end
  end

  are_clock_gate u_status_gate (
    .clock       (clk),
    .enable      (clear_status | (abort_pending != 8'd0) | (late_drop != 8'd0) | (error != 8'd0)),
    .reset       (rst),
    .test_enable (scan_en),
    .gated_clock (status_clock)
  );

  always_ff @(posedge status_clock) begin
    if (rst | clear_status) begin
      status_errors <= 8'd0;
      status_aborts <= 16'd0;
      status_late <= 16'd0;
      status_abort_mask <= 8'd0;
      status_abort_slot <= 3'd0;
      status_abort_valid <= 1'b0;
    end else begin
      status_errors <= status_errors | error;
      status_aborts <= status_aborts + {12'd0, abort_count};
      status_late <= status_late + {12'd0, late_count};
      if (abort_pending != 8'd0) begin
        status_abort_mask <= abort_mask;
        status_abort_slot <= abort_slot;
        status_abort_valid <= 1'b1;
      end
    end
  end

  always_comb begin
    for (int c = 0; c < 8; c++) begin
      status_lost[c] = lost[c] != 8'd0;
    end
  end

  assign status_slots = state;

endmodule
