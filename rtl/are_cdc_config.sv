// Configuration crossing from the fabric clock to the core clock, with the core's copy of the configuration.
// While the fabric's configuration is valid, its word is loaded into a held register and offered by a
// four-phase handshake, over and over. The core takes a copy at each request, arms on a word with the enable
// bit clear, and passes on the clear commands that the word carries.
module are_cdc_config (
  input  logic        fab_clk,
  input  logic        fab_rst,
  input  logic        core_clk,
  input  logic        core_rst,
  input  logic        scan_en,
  input  logic        source_valid,
  input  logic        source_enable,
  input  logic [7:0]  source_mask,
  input  logic [23:0] source_limit,
  input  logic [7:0]  source_clear_children,
  input  logic        source_clear_status,
  output logic        source_load,
  output logic        core_armed,
  output logic        core_enabled,
  output logic [7:0]  core_mask,
  output logic [23:0] core_limit,
  output logic        core_update,
  output logic [7:0]  core_clear_children,
  output logic        core_clear_status
);

  // Fabric side
  logic        request;
  logic        acknowledge;
  logic        acknowledge_sync;
  logic        request_clock;
  logic        held_clock;
  logic        held_enable;
  logic [7:0]  held_mask;
  logic [23:0] held_limit;
  logic [7:0]  held_clear_children;
  logic        held_clear_status;

  are_sync u_acknowledge_sync (
    .clock    (fab_clk),
    .reset    (fab_rst),
    .async_in (acknowledge),
    .sync_out (acknowledge_sync)
  );

  assign source_load = source_valid & ~request & ~acknowledge_sync;

  are_clock_gate u_request_gate (
    .clock       (fab_clk),
    .enable      (source_load | (request & acknowledge_sync)),
    .reset       (fab_rst),
    .test_enable (scan_en),
    .gated_clock (request_clock)
  );

  always_ff @(posedge request_clock) begin
    if (fab_rst) begin
      request <= 1'b0;
    end else begin
      request <= source_load | (request & ~acknowledge_sync);
    end
  end

  // The held word has no reset, so a reset of either side never changes it while the other side samples it.
  are_clock_gate u_held_gate (
    .clock       (fab_clk),
    .enable      (source_load),
    .reset       (1'b0),
    .test_enable (scan_en),
    .gated_clock (held_clock)
  );

  always_ff @(posedge held_clock) begin
    held_enable <= source_enable;
    held_mask <= source_mask;
    held_limit <= source_limit;
    held_clear_children <= source_clear_children;
    held_clear_status <= source_clear_status;
  end

  // Core side
  logic request_sync;
  logic capture;
  logic control_clock;
  logic copy_clock;

  are_sync u_request_sync (
    .clock    (core_clk),
    .reset    (core_rst),
    .async_in (request),
    .sync_out (request_sync)
  );

  assign capture = request_sync & ~acknowledge;

  are_clock_gate u_control_gate (
    .clock       (core_clk),
    .enable      ((request_sync ^ acknowledge) | core_update),
    .reset       (core_rst),
    .test_enable (scan_en),
    .gated_clock (control_clock)
  );

  always_ff @(posedge control_clock) begin
    if (core_rst) begin
      acknowledge <= 1'b0;
      core_update <= 1'b0;
      core_clear_children <= 8'd0;
      core_clear_status <= 1'b0;
    end else begin
      acknowledge <= request_sync;
      core_update <= capture;
      core_clear_children <= capture ? held_clear_children : 8'd0;
      core_clear_status <= capture & held_clear_status;
    end
  end

  // Core copy
  are_clock_gate u_copy_gate (
    .clock       (core_clk),
    .enable      (capture),
    .reset       (core_rst),
    .test_enable (scan_en),
    .gated_clock (copy_clock)
  );

  always_ff @(posedge copy_clock) begin
    if (core_rst) begin
      core_armed <= 1'b0;
      core_enabled <= 1'b0;
      core_mask <= 8'd0;
      core_limit <= 24'd0;
    end else begin
      core_armed <= core_armed | ~held_enable;
      core_enabled <= core_armed & held_enable;
      core_mask <= held_mask;
      core_limit <= held_limit;
    end
  end

endmodule
