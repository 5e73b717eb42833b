// Proof that the position-32 guard of the ingress's "row ahead" compare changes no output
//
// The drawn mutant holds '~position[s][5]' at 1 in slot_greater. The two versions differ only when the
// row's slot has its child at position 32 (which reads as row 0 ahead of it). We prove this in two parts.
// position_guard_miter runs both versions of the ingress side by side on the same inputs and asserts equal
// outputs, assuming that a child at position 32 is never late and never in an IDLE slot. position_guard_judging
// proves that assumption for child 2 in the original judging core. Together they show that an are_top
// built with the mutated ingress follows the same trace as the original from reset.

// Both versions of the ingress, with the inputs that the tracker can give
module position_guard_miter (
  input  logic            clk,
  input  logic            rst,
  input  logic            flit_valid,
  input  logic [127:0]    flit_data,
  input  logic [2:0]      flit_slot,
  input  logic [4:0]      flit_row,
  input  logic            flit_half,
  input  logic            grant_enable,
  input  logic [7:0]      slot_idle,
  input  logic [7:0]      slot_fill,
  input  logic [7:0]      round_member,
  input  logic            current_member,
  input  logic [7:0][5:0] position,
  input  logic [7:0]      late,
  input  logic [7:0]      bad,
  input  logic [7:0]      lost,
  input  logic            sram_busy
);

  localparam int OUTPUTS = 287;

  logic [OUTPUTS-1:0] original;
  logic [OUTPUTS-1:0] mutant;

  are_ingress u_original (
    .clk             (clk),
    .rst             (rst),
    .scan_en         (1'b0),
    .flit_valid      (flit_valid),
    .flit_data       (flit_data),
    .flit_slot       (flit_slot),
    .flit_row        (flit_row),
    .flit_half       (flit_half),
    .credit          (original[0]),
    .grant_enable    (grant_enable),
    .slot_idle       (slot_idle),
    .slot_fill       (slot_fill),
    .round_member    (round_member),
    .current_member  (current_member),
    .position        (position),
    .late            (late),
    .bad             (bad),
    .lost            (lost),
    .row_slot_select (original[8:1]),
    .update_valid    (original[9]),
    .update_position (original[15:10]),
    .update_late     (original[16]),
    .update_bad      (original[17]),
    .accept          (original[18]),
    .out_of_order    (original[19]),
    .late_drop       (original[20]),
    .error           (original[21]),
    .sram_busy       (sram_busy),
    .write_request   (original[22]),
    .write_address   (original[30:23]),
    .write_data      (original[286:31])
  );

  are_ingress_mutant u_mutant (
    .clk             (clk),
    .rst             (rst),
    .scan_en         (1'b0),
    .flit_valid      (flit_valid),
    .flit_data       (flit_data),
    .flit_slot       (flit_slot),
    .flit_row        (flit_row),
    .flit_half       (flit_half),
    .credit          (mutant[0]),
    .grant_enable    (grant_enable),
    .slot_idle       (slot_idle),
    .slot_fill       (slot_fill),
    .round_member    (round_member),
    .current_member  (current_member),
    .position        (position),
    .late            (late),
    .bad             (bad),
    .lost            (lost),
    .row_slot_select (mutant[8:1]),
    .update_valid    (mutant[9]),
    .update_position (mutant[15:10]),
    .update_late     (mutant[16]),
    .update_bad      (mutant[17]),
    .accept          (mutant[18]),
    .out_of_order    (mutant[19]),
    .late_drop       (mutant[20]),
    .error           (mutant[21]),
    .sram_busy       (sram_busy),
    .write_request   (mutant[22]),
    .write_address   (mutant[30:23]),
    .write_data      (mutant[286:31])
  );

  // Reset for two edges, so that every clock gate is open at the second
  logic [1:0] edges = 2'd0;

  always_ff @(posedge clk)
    if (edges != 2'd2)
      edges <= edges + 2'd1;

  // What position_guard_judging proves
  always_comb begin
    if (edges != 2'd2)
      assume (rst);
    for (int s = 0; s < 8; s++)
      if (position[s][5])
        assume (position[s][4:0] == 5'd0 && !late[s] && !slot_idle[s]);
  end

  always_comb
    assert (original == mutant);

endmodule

// Configuration crossing, tracker and the original ingress of child 2
//
// The other seven children, the combiner, the egress and the fabric side of the crossing are free inputs.
// The script cuts more of the tracker loose (timers and limits, the other children's state, the head of the
// release queue), which only adds behaviour. The core clock toggles at every step.
module position_guard_judging (
  input  logic            core_clk,
  input  logic            core_rst,
  input  logic            fab_clk,
  input  logic            fab_rst,

  // Fabric side of the configuration
  input  logic            source_valid,
  input  logic            source_enable,
  input  logic [7:0]      source_mask,
  input  logic [23:0]     source_limit,
  input  logic [7:0]      source_clear_children,
  input  logic            source_clear_status,

  // Link of child 2 and its SRAM port
  input  logic            flit_valid,
  input  logic [127:0]    flit_data,
  input  logic [2:0]      flit_slot,
  input  logic [4:0]      flit_row,
  input  logic            flit_half,
  input  logic            sram_busy,

  // Events of the other children, the bits of child 2 unused
  input  logic [7:0][7:0] other_row_slot_select,
  input  logic [7:0]      other_update_valid,
  input  logic [7:0][5:0] other_update_position,
  input  logic [7:0]      other_update_late,
  input  logic [7:0]      other_update_bad,
  input  logic [7:0]      other_accept,
  input  logic [7:0]      other_out_of_order,
  input  logic [7:0]      other_late_drop,
  input  logic [7:0]      other_error,

  // Combiner and egress
  input  logic            release_ready,
  input  logic            slot_done,
  input  logic [2:0]      slot_done_slot,
  input  logic            marker_take,
  input  logic            drained,
  input  logic [2:0]      drained_slot,
  input  logic            marker_sent,
  input  logic [2:0]      marker_sent_slot
);

  localparam int CHILD = 2;

  // Configuration
  logic        core_enabled;
  logic [7:0]  core_mask;
  logic [23:0] core_limit;
  logic        core_update;
  logic [7:0]  core_clear_children;
  logic        core_clear_status;

  are_cdc_config u_cdc_config (
    .fab_clk               (fab_clk),
    .fab_rst               (fab_rst),
    .core_clk              (core_clk),
    .core_rst              (core_rst),
    .scan_en               (1'b0),
    .source_valid          (source_valid),
    .source_enable         (source_enable),
    .source_mask           (source_mask),
    .source_limit          (source_limit),
    .source_clear_children (source_clear_children),
    .source_clear_status   (source_clear_status),
    .source_load           (),
    .core_armed            (),
    .core_enabled          (core_enabled),
    .core_mask             (core_mask),
    .core_limit            (core_limit),
    .core_update           (core_update),
    .core_clear_children   (core_clear_children),
    .core_clear_status     (core_clear_status)
  );

  // Tracker
  logic [7:0]           slot_idle;
  logic [7:0]           slot_fill;
  logic [7:0][7:0]      round_member;
  logic [7:0][7:0][5:0] position;
  logic [7:0][7:0]      late;
  logic [7:0][7:0]      bad;
  logic [7:0][7:0]      lost;
  logic [7:0][7:0]      row_slot_select;
  logic [7:0]           update_valid;
  logic [7:0][5:0]      update_position;
  logic [7:0]           update_late;
  logic [7:0]           update_bad;
  logic [7:0]           accept;
  logic [7:0]           out_of_order;
  logic [7:0]           late_drop;
  logic [7:0]           error;

  are_tracker u_tracker (
    .clk                (core_clk),
    .rst                (core_rst),
    .scan_en            (1'b0),
    .config_mask        (core_mask),
    .config_limit       (core_limit),
    .config_update      (core_update),
    .clear_children     (core_clear_children),
    .clear_status       (core_clear_status),
    .slot_idle          (slot_idle),
    .slot_fill          (slot_fill),
    .round_member       (round_member),
    .position           (position),
    .late               (late),
    .bad                (bad),
    .lost               (lost),
    .row_slot_select    (row_slot_select),
    .update_valid       (update_valid),
    .update_position    (update_position),
    .update_late        (update_late),
    .update_bad         (update_bad),
    .accept             (accept),
    .out_of_order       (out_of_order),
    .late_drop          (late_drop),
    .error              (error),
    .release_valid      (),
    .release_slot       (),
    .release_mask       (),
    .release_ready      (release_ready),
    .slot_done          (slot_done),
    .slot_done_slot     (slot_done_slot),
    .marker_valid       (),
    .marker_slot        (),
    .marker_mask        (),
    .marker_take        (marker_take),
    .drained            (drained),
    .drained_slot       (drained_slot),
    .marker_sent        (marker_sent),
    .marker_sent_slot   (marker_sent_slot),
    .status_lost        (),
    .status_errors      (),
    .status_aborts      (),
    .status_late        (),
    .status_abort_mask  (),
    .status_abort_slot  (),
    .status_abort_valid (),
    .status_slots       ()
  );

  for (genvar c = 0; c < 8; c++) begin : g_other
    if (c != CHILD) begin : g_free
      assign row_slot_select[c] = other_row_slot_select[c];
      assign update_valid[c]    = other_update_valid[c];
      assign update_position[c] = other_update_position[c];
      assign update_late[c]     = other_update_late[c];
      assign update_bad[c]      = other_update_bad[c];
      assign accept[c]          = other_accept[c];
      assign out_of_order[c]    = other_out_of_order[c];
      assign late_drop[c]       = other_late_drop[c];
      assign error[c]           = other_error[c];
    end
  end

  // Ingress of child 2
  are_ingress u_ingress (
    .clk             (core_clk),
    .rst             (core_rst),
    .scan_en         (1'b0),
    .flit_valid      (flit_valid),
    .flit_data       (flit_data),
    .flit_slot       (flit_slot),
    .flit_row        (flit_row),
    .flit_half       (flit_half),
    .credit          (),
    .grant_enable    (core_enabled),
    .slot_idle       (slot_idle),
    .slot_fill       (slot_fill),
    .round_member    (round_member[CHILD]),
    .current_member  (core_mask[CHILD]),
    .position        (position[CHILD]),
    .late            (late[CHILD]),
    .bad             (bad[CHILD]),
    .lost            (lost[CHILD]),
    .row_slot_select (row_slot_select[CHILD]),
    .update_valid    (update_valid[CHILD]),
    .update_position (update_position[CHILD]),
    .update_late     (update_late[CHILD]),
    .update_bad      (update_bad[CHILD]),
    .accept          (accept[CHILD]),
    .out_of_order    (out_of_order[CHILD]),
    .late_drop       (late_drop[CHILD]),
    .error           (error[CHILD]),
    .sram_busy       (sram_busy),
    .write_request   (),
    .write_address   (),
    .write_data      ()
  );

  // Regular core clock
  (* gclk *) logic step;
  logic core_clk_before = 1'b0;

  always_ff @(posedge step)
    core_clk_before <= core_clk;

  // Reset for two edges of each clock
  logic [1:0] core_edges = 2'd0;
  logic [1:0] fab_edges = 2'd0;

  always_ff @(posedge core_clk)
    if (core_edges != 2'd2)
      core_edges <= core_edges + 2'd1;

  always_ff @(posedge fab_clk)
    if (fab_edges != 2'd2)
      fab_edges <= fab_edges + 2'd1;

  always_comb begin
    assume (core_clk != core_clk_before);
    if (core_edges != 2'd2)
      assume (core_rst);
    if (fab_edges != 2'd2)
      assume (fab_rst);
  end

  // A child at position 32 is neither late nor in an IDLE slot
  logic [7:0] guard_idle;

  always_comb
    for (int s = 0; s < 8; s++)
      guard_idle[s] = !position[CHILD][s][5] ||
                      (position[CHILD][s][4:0] == 5'd0 && !late[CHILD][s] && !slot_idle[s]);

  always_comb
    assert (guard_idle == 8'hFF);

endmodule
