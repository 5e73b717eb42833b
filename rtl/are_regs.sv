// AHB-Lite register file on the fabric clock. The slave answers without wait states, takes write data in
// the data phase and drives read data from the registers that the data phase addresses. While the fabric
// reset is asserted a responder without reset gives every selected transfer a two-cycle ERROR response.
module are_regs #(
  parameter int LANES = 8
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        ahb_hsel,
  input  logic [11:0] ahb_haddr,
  input  logic [1:0]  ahb_htrans,
  input  logic        ahb_hwrite,
  input  logic [31:0] ahb_hwdata,
  input  logic        ahb_hready,
  output logic [31:0] ahb_hrdata,
  output logic        ahb_hreadyout,
  output logic        ahb_hresp,
  output logic        config_valid,
  output logic        config_enable,
  output logic [7:0]  config_mask,
  output logic [23:0] config_limit,
  output logic [7:0]  config_clear_children,
  output logic        config_clear_status,
  input  logic        config_load,
  input  logic [85:0] status
);

  localparam logic [9:0] ID = 10'h000;
  localparam logic [9:0] CTRL = 10'h001;
  localparam logic [9:0] MASK = 10'h002;
  localparam logic [9:0] TIMEOUT = 10'h003;
  localparam logic [9:0] CLEAR = 10'h004;
  localparam logic [9:0] STATUS = 10'h005;
  localparam logic [9:0] ERRORS = 10'h006;
  localparam logic [9:0] ABORTS = 10'h007;
  localparam logic [9:0] LATE = 10'h008;
  localparam logic [9:0] LAST_ABORT = 10'h009;
  localparam logic [9:0] SLOTS = 10'h00A;

  logic selected;

  assign selected = ahb_hsel & ahb_htrans[1] & ahb_hready;

  // Reset responder
  // These two registers have no reset, because they must answer while the rest of the slave is in reset.
  logic responder_clock;

  are_clock_gate u_responder_gate (
    .clock       (clk),
    .enable      (selected | ~ahb_hreadyout | ahb_hresp),
    .reset       (rst),
    .test_enable (scan_en),
    .gated_clock (responder_clock)
  );

  always_ff @(posedge responder_clock) begin
    ahb_hreadyout <= ~(rst & selected);
    ahb_hresp <= (rst & selected) | ~ahb_hreadyout;
  end

  // Data phase
  logic       phase_write;
  logic       phase_read;
  logic [9:0] phase_address;
  logic       phase_clock;

  are_clock_gate u_phase_gate (
    .clock       (clk),
    .enable      (selected | phase_write | phase_read),
    .reset       (rst),
    .test_enable (scan_en),
    .gated_clock (phase_clock)
  );

  always_ff @(posedge phase_clock) begin
    if (rst) begin
      phase_write <= 1'b0;
      phase_read <= 1'b0;
      phase_address <= 10'd0;
    end else begin
      phase_write <= selected & ahb_hwrite;
      phase_read <= selected & ~ahb_hwrite;
      phase_address <= ahb_haddr[11:2];
    end
  end

  // Control registers
  logic write_control;
  logic write_mask;
  logic write_timeout;
  logic write_clear;
  logic control_clock;
  logic mask_clock;
  logic timeout_clock;

  assign write_control = phase_write & (phase_address == CTRL);
  assign write_mask = phase_write & (phase_address == MASK);
  assign write_timeout = phase_write & (phase_address == TIMEOUT);
  assign write_clear = phase_write & (phase_address == CLEAR);

  are_clock_gate u_control_gate (
    .clock       (clk),
    .enable      (write_control),
    .reset       (rst),
    .test_enable (scan_en),
    .gated_clock (control_clock)
  );

  always_ff @(posedge control_clock) begin
    if (rst) begin
      config_enable <= 1'b0;
      config_valid <= 1'b0;
    end else begin
      config_enable <= ahb_hwdata[0];
      config_valid <= 1'b1;
    end
  end

  are_clock_gate u_mask_gate (
    .clock       (clk),
    .enable      (write_mask),
    .reset       (rst),
    .test_enable (scan_en),
    .gated_clock (mask_clock)
  );

  always_ff @(posedge mask_clock) begin
    if (rst) begin
      config_mask <= 8'd0;
    end else begin
      config_mask <= ahb_hwdata[7:0];
    end
  end

  are_clock_gate u_timeout_gate (
    .clock       (clk),
    .enable      (write_timeout),
    .reset       (rst),
    .test_enable (scan_en),
    .gated_clock (timeout_clock)
  );

  always_ff @(posedge timeout_clock) begin
    if (rst) begin
      config_limit <= 24'd0;
    end else begin
      config_limit <= ahb_hwdata[23:0];
    end
  end

  // Clear commands
  // A command waits here until a configuration word is loaded, and commands written before that are merged.
  logic clear_clock;

  are_clock_gate u_clear_gate (
    .clock       (clk),
    .enable      (write_clear | config_load),
    .reset       (rst),
    .test_enable (scan_en),
    .gated_clock (clear_clock)
  );

  always_ff @(posedge clear_clock) begin
    if (rst) begin
      config_clear_children <= 8'd0;
      config_clear_status <= 1'b0;
    end else begin
      config_clear_children <= ({8{~config_load}} & config_clear_children) | ({8{write_clear}} & ahb_hwdata[7:0]);
      config_clear_status <= (~config_load & config_clear_status) | (write_clear & ahb_hwdata[8]);
    end
  end

  // Status snapshot
  logic        status_armed;
  logic        status_enabled;
  logic [7:0]  status_lost;
  logic [7:0]  status_errors;
  logic [15:0] status_aborts;
  logic [15:0] status_late;
  logic [7:0]  status_abort_mask;
  logic [2:0]  status_abort_slot;
  logic        status_abort_valid;
  logic [23:0] status_slots;

  assign {status_armed, status_enabled, status_lost, status_errors, status_aborts, status_late,
          status_abort_valid, status_abort_slot, status_abort_mask, status_slots} = status;

  // Read data
  always_comb begin
    ahb_hrdata = 32'd0;
    if (phase_read) begin
      case (phase_address)
        ID: ahb_hrdata = {24'h415245, 8'(LANES)};
        CTRL: ahb_hrdata = {31'd0, config_enable};
        MASK: ahb_hrdata = {24'd0, config_mask};
        TIMEOUT: ahb_hrdata = {8'd0, config_limit};
        STATUS: ahb_hrdata = {16'd0, status_lost, 5'd0, config_valid, status_enabled, status_armed};
        ERRORS: ahb_hrdata = {24'd0, status_errors};
        ABORTS: ahb_hrdata = {16'd0, status_aborts};
        LATE: ahb_hrdata = {16'd0, status_late};
        LAST_ABORT: ahb_hrdata = {15'd0, status_abort_valid, 5'd0, status_abort_slot, status_abort_mask};
        SLOTS: ahb_hrdata = {8'd0, status_slots};
        default: ahb_hrdata = 32'd0;
      endcase
    end
  end

endmodule
