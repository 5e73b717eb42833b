// Status crossing from the core clock to the fabric clock. The core loads a snapshot into a held register
// and offers it by a four-phase handshake, over and over, and the fabric side keeps the last snapshot that
// it took.
module are_cdc_status #(
  parameter int WIDTH = 86
) (
  input  logic             core_clk,
  input  logic             core_rst,
  input  logic             fab_clk,
  input  logic             fab_rst,
  input  logic             scan_en,
  input  logic [WIDTH-1:0] core_status,
  output logic [WIDTH-1:0] fabric_status
);

  // Core side
  logic             request;
  logic             acknowledge;
  logic             acknowledge_sync;
  logic             load;
  logic             request_clock;
  logic             held_clock;
  logic [WIDTH-1:0] held_status;

  are_sync u_acknowledge_sync (
    .clock    (core_clk),
    .reset    (core_rst),
    .async_in (acknowledge),
    .sync_out (acknowledge_sync)
  );

  assign load = ~request & ~acknowledge_sync;

  are_clock_gate u_request_gate (
    .clock       (core_clk),
    .enable      (load | (request & acknowledge_sync)),
    .reset       (core_rst),
    .test_enable (scan_en),
    .gated_clock (request_clock)
  );

  always_ff @(posedge request_clock) begin
    if (core_rst) begin
      request <= 1'b0;
    end else begin
      request <= load | (request & ~acknowledge_sync);
    end
  end

  // The held snapshot has no reset, so a reset of either side never changes it while the other side samples it.
  are_clock_gate u_held_gate (
    .clock       (core_clk),
    .enable      (load),
    .reset       (1'b0),
    .test_enable (scan_en),
    .gated_clock (held_clock)
  );

  always_ff @(posedge held_clock) begin
    held_status <= core_status;
  end

  // Fabric side
  logic request_sync;
  logic capture;
  logic acknowledge_clock;
  logic status_clock;

  are_sync u_request_sync (
    .clock    (fab_clk),
    .reset    (fab_rst),
    .async_in (request),
    .sync_out (request_sync)
  );

  assign capture = request_sync & ~acknowledge;

  are_clock_gate u_acknowledge_gate (
    .clock       (fab_clk),
    .enable      (request_sync ^ acknowledge),
    .reset       (fab_rst),
    .test_enable (scan_en),
    .gated_clock (acknowledge_clock)
  );

  always_ff @(posedge acknowledge_clock) begin
    if (fab_rst) begin
      acknowledge <= 1'b0;
    end else begin
      acknowledge <= request_sync;
    end
  end

  are_clock_gate u_status_gate (
    .clock       (fab_clk),
    .enable      (capture),
    .reset       (fab_rst),
    .test_enable (scan_en),
    .gated_clock (status_clock)
  );

  always_ff @(posedge status_clock) begin
    if (fab_rst) begin
      fabric_status <= '0;
    end else begin
      fabric_status <= held_status;
    end
  end

endmodule
