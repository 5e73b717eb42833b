// Galveston-ARE allreduce engine. Eight child links fill one SRAM each, the tracker releases a slot when
// every member child has delivered its 32 rows, the combiner sums the rows into the output SRAMs and the
// egress sends them to the parent. The register file and the crossings run the configuration and status
// between the fabric clock and the core clock.
module are_top #(
  parameter int LANES = 8
) (
  input  logic                 core_clk,
  input  logic                 core_rst_n,
  input  logic                 fab_clk,
  input  logic                 fab_rst_n,
  input  logic [7:0]           child_flit_valid,
  input  logic [7:0][127:0]    child_flit_data,
  input  logic [7:0][2:0]      child_flit_slot,
  input  logic [7:0][4:0]      child_flit_row,
  input  logic [7:0]           child_flit_half,
  output logic [7:0]           child_credit,
  output logic                 parent_valid,
  output logic [255:0]         parent_data,
  output logic [2:0]           parent_slot,
  output logic [4:0]           parent_row,
  output logic                 parent_abort,
  input  logic                 parent_ready,
  input  logic                 ahb_hsel,
  input  logic [11:0]          ahb_haddr,
  input  logic [1:0]           ahb_htrans,
  input  logic                 ahb_hwrite,
  input  logic [2:0]           ahb_hsize,
  input  logic [31:0]          ahb_hwdata,
  input  logic                 ahb_hready,
  output logic [31:0]          ahb_hrdata,
  output logic                 ahb_hreadyout,
  output logic                 ahb_hresp,
  input  logic [575:0]         pass_in,
  output logic [575:0]         pass_out,
  input  logic                 scan_en,
  input  logic [23:0]          scan_in,
  output logic [23:0]          scan_out
);

  // Resets
  logic core_rst;
  logic fab_rst;

  are_reset_sync u_core_reset_sync (
    .clock         (core_clk),
    .reset_n_async (core_rst_n),
    .reset         (core_rst)
  );

  are_reset_sync u_fab_reset_sync (
    .clock         (fab_clk),
    .reset_n_async (fab_rst_n),
    .reset         (fab_rst)
  );

  // Core configuration
  logic        core_armed;
  logic        core_enabled;
  logic [7:0]  core_mask;
  logic [23:0] core_limit;
  logic        core_update;
  logic [7:0]  core_clear_children;
  logic        core_clear_status;

  // Tracker views
  logic [7:0]           slot_idle;
  logic [7:0]           slot_fill;
  logic [7:0][7:0]      round_member;
  logic [7:0][7:0][5:0] position;
  logic [7:0][7:0]      late;
  logic [7:0][7:0]      bad;
  logic [7:0][7:0]      lost;

  // Ingress events
  logic [7:0][7:0] row_slot_select;
  logic [7:0]      update_valid;
  logic [7:0][5:0] update_position;
  logic [7:0]      update_late;
  logic [7:0]      update_bad;
  logic [7:0]      accept;
  logic [7:0]      out_of_order;
  logic [7:0]      late_drop;
  logic [7:0]      error;

  // Combiner ports
  logic              release_valid;
  logic [2:0]        release_slot;
  logic [7:0]        release_mask;
  logic              release_ready;
  logic [7:0]        read_enable;
  logic [7:0]        read_address;
  logic [7:0][255:0] read_data;
  logic [1:0]        result_write;
  logic [7:0]        result_address;
  logic [255:0]      result_data;
  logic              row_done;
  logic [2:0]        row_done_slot;
  logic [4:0]        row_done_row;
  logic              slot_done;
  logic [2:0]        slot_done_slot;

  // Children
  for (genvar c = 0; c < 8; c++) begin : g_child
    logic         write_request;
    logic [7:0]   write_address;
    logic [255:0] write_data;

    are_ingress u_ingress (
      .clk             (core_clk),
      .rst             (core_rst),
      .scan_en         (scan_en),
      .flit_valid      (child_flit_valid[c]),
      .flit_data       (child_flit_data[c]),
      .flit_slot       (child_flit_slot[c]),
      .flit_row        (child_flit_row[c]),
      .flit_half       (child_flit_half[c]),
      .credit          (child_credit[c]),
      .grant_enable    (core_enabled),
      .slot_idle       (slot_idle),
      .slot_fill       (slot_fill),
      .round_member    (round_member[c]),
      .current_member  (core_mask[c]),
      .position        (position[c]),
      .late            (late[c]),
      .bad             (bad[c]),
      .lost            (lost[c]),
      .row_slot_select (row_slot_select[c]),
      .update_valid    (update_valid[c]),
      .update_position (update_position[c]),
      .update_late     (update_late[c]),
      .update_bad      (update_bad[c]),
      .accept          (accept[c]),
      .out_of_order    (out_of_order[c]),
      .late_drop       (late_drop[c]),
      .error           (error[c]),
      .sram_busy       (read_enable[c]),
      .write_request   (write_request),
      .write_address   (write_address),
      .write_data      (write_data)
    );

    are_sram_in u_sram_in (
      .clk           (core_clk),
      .rst           (core_rst),
      .scan_en       (scan_en),
      .read_enable   (read_enable[c]),
      .read_address  (read_address),
      .write_request (write_request),
      .write_address (write_address),
      .write_data    (write_data),
      .read_data     (read_data[c])
    );
  end

  // Tracker
  logic                 marker_valid;
  logic [2:0]           marker_slot;
  logic [7:0]           marker_mask;
  logic                 marker_take;
  logic                 drained;
  logic [2:0]           drained_slot;
  logic                 marker_sent;
  logic [2:0]           marker_sent_slot;
  logic [7:0]           status_lost;
  logic [7:0]           status_errors;
  logic [15:0]          status_aborts;
  logic [15:0]          status_late;
  logic [7:0]           status_abort_mask;
  logic [2:0]           status_abort_slot;
  logic                 status_abort_valid;
  logic [7:0][2:0]      status_slots;

  are_tracker u_tracker (
    .clk                (core_clk),
    .rst                (core_rst),
    .scan_en            (scan_en),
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
    .release_valid      (release_valid),
    .release_slot       (release_slot),
    .release_mask       (release_mask),
    .release_ready      (release_ready),
    .slot_done          (slot_done),
    .slot_done_slot     (slot_done_slot),
    .marker_valid       (marker_valid),
    .marker_slot        (marker_slot),
    .marker_mask        (marker_mask),
    .marker_take        (marker_take),
    .drained            (drained),
    .drained_slot       (drained_slot),
    .marker_sent        (marker_sent),
    .marker_sent_slot   (marker_sent_slot),
    .status_lost        (status_lost),
    .status_errors      (status_errors),
    .status_aborts      (status_aborts),
    .status_late        (status_late),
    .status_abort_mask  (status_abort_mask),
    .status_abort_slot  (status_abort_slot),
    .status_abort_valid (status_abort_valid),
    .status_slots       (status_slots)
  );

  // Combiner
  are_combiner #(
    .LANES (LANES)
  ) u_combiner (
    .clk            (core_clk),
    .rst            (core_rst),
    .scan_en        (scan_en),
    .release_valid  (release_valid),
    .release_slot   (release_slot),
    .release_mask   (release_mask),
    .release_ready  (release_ready),
    .read_enable    (read_enable),
    .read_address   (read_address),
    .read_data      (read_data),
    .result_write   (result_write),
    .result_address (result_address),
    .result_data    (result_data),
    .row_done       (row_done),
    .row_done_slot  (row_done_slot),
    .row_done_row   (row_done_row),
    .slot_done      (slot_done),
    .slot_done_slot (slot_done_slot)
  );

  // Output SRAMs
  logic         result_read;
  logic [7:0]   result_read_address;
  logic [255:0] result_read_data;

  are_sram_out u_sram_out_0 (
    .clk           (core_clk),
    .rst           (core_rst),
    .scan_en       (scan_en),
    .write_enable  (result_write[0]),
    .write_address (result_address),
    .write_data    (result_data[127:0]),
    .read_request  (result_read),
    .read_address  (result_read_address),
    .read_data     (result_read_data[127:0])
  );

  are_sram_out u_sram_out_1 (
    .clk           (core_clk),
    .rst           (core_rst),
    .scan_en       (scan_en),
    .write_enable  (result_write[1]),
    .write_address (result_address),
    .write_data    (result_data[255:128]),
    .read_request  (result_read),
    .read_address  (result_read_address),
    .read_data     (result_read_data[255:128])
  );

  // Egress
  are_egress u_egress (
    .clk              (core_clk),
    .rst              (core_rst),
    .scan_en          (scan_en),
    .row_done         (row_done),
    .row_done_slot    (row_done_slot),
    .row_done_row     (row_done_row),
    .result_write     (result_write),
    .marker_valid     (marker_valid),
    .marker_slot      (marker_slot),
    .marker_mask      (marker_mask),
    .marker_take      (marker_take),
    .read_request     (result_read),
    .read_address     (result_read_address),
    .read_data        (result_read_data),
    .parent_valid     (parent_valid),
    .parent_data      (parent_data),
    .parent_slot      (parent_slot),
    .parent_row       (parent_row),
    .parent_abort     (parent_abort),
    .parent_ready     (parent_ready),
    .drained          (drained),
    .drained_slot     (drained_slot),
    .marker_sent      (marker_sent),
    .marker_sent_slot (marker_sent_slot)
  );

  // Pass-through
  are_passthru u_passthru (
    .clk      (core_clk),
    .pass_in  (pass_in),
    .pass_out (pass_out)
  );

  // Register file
  logic        config_valid;
  logic        config_enable;
  logic [7:0]  config_mask;
  logic [23:0] config_limit;
  logic [7:0]  config_clear_children;
  logic        config_clear_status;
  logic        config_load;
  logic [85:0] core_status;
  logic [85:0] fabric_status;

  are_regs #(
    .LANES (LANES)
  ) u_regs (
    .clk                   (fab_clk),
    .rst                   (fab_rst),
    .scan_en               (scan_en),
    .ahb_hsel              (ahb_hsel),
    .ahb_haddr             (ahb_haddr),
    .ahb_htrans            (ahb_htrans),
    .ahb_hwrite            (ahb_hwrite),
    .ahb_hwdata            (ahb_hwdata),
    .ahb_hready            (ahb_hready),
    .ahb_hrdata            (ahb_hrdata),
    .ahb_hreadyout         (ahb_hreadyout),
    .ahb_hresp             (ahb_hresp),
    .config_valid          (config_valid),
    .config_enable         (config_enable),
    .config_mask           (config_mask),
    .config_limit          (config_limit),
    .config_clear_children (config_clear_children),
    .config_clear_status   (config_clear_status),
    .config_load           (config_load),
    .status                (fabric_status)
  );

  // Crossings
  are_cdc_config u_cdc_config (
    .fab_clk               (fab_clk),
    .fab_rst               (fab_rst),
    .core_clk              (core_clk),
    .core_rst              (core_rst),
    .scan_en               (scan_en),
    .source_valid          (config_valid),
    .source_enable         (config_enable),
    .source_mask           (config_mask),
    .source_limit          (config_limit),
    .source_clear_children (config_clear_children),
    .source_clear_status   (config_clear_status),
    .source_load           (config_load),
    .core_armed            (core_armed),
    .core_enabled          (core_enabled),
    .core_mask             (core_mask),
    .core_limit            (core_limit),
    .core_update           (core_update),
    .core_clear_children   (core_clear_children),
    .core_clear_status     (core_clear_status)
  );

  assign core_status = {core_armed, core_enabled, status_lost, status_errors, status_aborts, status_late,
                        status_abort_valid, status_abort_slot, status_abort_mask, status_slots};

  are_cdc_status #(
    .WIDTH (86)
  ) u_cdc_status (
    .core_clk      (core_clk),
    .core_rst      (core_rst),
    .fab_clk       (fab_clk),
    .fab_rst       (fab_rst),
    .scan_en       (scan_en),
    .core_status   (core_status),
    .fabric_status (fabric_status)
  );

  // Scan chains are stitched after placement.
  assign scan_out = 24'd0;

endmodule
