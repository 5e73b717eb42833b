// Four-state check that no control output is unknown once both resets have been applied at their minimum length
`timescale 1ns/1ps

module reset_unknown_tb;

  localparam real CORE_PERIOD_NS = 1.1765;
  localparam real FABRIC_PERIOD_NS = 4.0;
  localparam int RESET_CYCLES = 4;
  localparam int FABRIC_CYCLES = 400;

  logic core_clk = 1'b0;
  logic fab_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic fab_rst_n = 1'b0;

  always #(CORE_PERIOD_NS / 2.0) core_clk = ~core_clk;

  // The fabric clock starts at an odd phase, since the clocks are asynchronous.
  initial begin
    #1.3;
    forever #(FABRIC_PERIOD_NS / 2.0) fab_clk = ~fab_clk;
  end

  logic [7:0] child_credit;
  logic       parent_valid;
  logic [2:0] parent_slot;
  logic [4:0] parent_row;
  logic       parent_abort;
  logic       ahb_hreadyout;
  logic       ahb_hresp;

  // Every other input is held at a defined idle value.
  are_top dut (
    .core_clk         (core_clk),
    .core_rst_n       (core_rst_n),
    .fab_clk          (fab_clk),
    .fab_rst_n        (fab_rst_n),
    .child_flit_valid ('0),
    .child_flit_data  ('0),
    .child_flit_slot  ('0),
    .child_flit_row   ('0),
    .child_flit_half  ('0),
    .child_credit     (child_credit),
    .parent_valid     (parent_valid),
    .parent_data      (),
    .parent_slot      (parent_slot),
    .parent_row       (parent_row),
    .parent_abort     (parent_abort),
    .parent_ready     (1'b1),
    .ahb_hsel         (1'b0),
    .ahb_haddr        ('0),
    .ahb_htrans       ('0),
    .ahb_hwrite       (1'b0),
    .ahb_hsize        ('0),
    .ahb_hwdata       ('0),
    .ahb_hready       (1'b1),
    .ahb_hrdata       (),
    .ahb_hreadyout    (ahb_hreadyout),
    .ahb_hresp        (ahb_hresp),
    .pass_in          ('0),
    .pass_out         (),
    .scan_en          (1'b0),
    .scan_in          ('0),
    .scan_out         ()
  );

  // Resets
  // Power-up order: both resets are low together for the minimum length of the slower clock, and the core
  // reset is then released at its own minimum length after that.
  initial begin
    repeat (RESET_CYCLES) @(posedge fab_clk);
    repeat (RESET_CYCLES) @(posedge core_clk);
    #(CORE_PERIOD_NS / 4.0);
    core_rst_n = 1'b1;
  end
  initial begin
    repeat (RESET_CYCLES) @(posedge fab_clk);
    #(FABRIC_PERIOD_NS / 4.0);
    fab_rst_n = 1'b1;
  end

  // Outputs of each domain, read at every falling edge of its clock once its reset is released
  int unknown_credit;
  int unknown_valid;
  int unknown_slot;
  int unknown_row;
  int unknown_abort;
  int unknown_readyout;
  int unknown_response;
  int core_cycles;
  int fabric_cycles;

  always @(negedge core_clk) begin
    if (core_rst_n) begin
      core_cycles++;
      if ($isunknown(child_credit)) unknown_credit++;
      if ($isunknown(parent_valid)) unknown_valid++;
      if ($isunknown(parent_slot)) unknown_slot++;
      if ($isunknown(parent_row)) unknown_row++;
      if ($isunknown(parent_abort)) unknown_abort++;
    end
  end

  always @(negedge fab_clk) begin
    if (fab_rst_n) begin
      fabric_cycles++;
      if ($isunknown(ahb_hreadyout)) unknown_readyout++;
      if ($isunknown(ahb_hresp)) unknown_response++;
    end
  end

  function automatic int judge(string name, int count);
    $display("CHECK unknown_cycles_%s %0d 0 %s", name, count, count == 0 ? "PASS" : "FAIL");
    return count != 0;
  endfunction

  initial begin
    int failed;
    wait (fab_rst_n && core_rst_n);
    repeat (FABRIC_CYCLES) @(posedge fab_clk);
    $display("after reset: %0d core cycles, %0d fabric cycles", core_cycles, fabric_cycles);
    failed = 0;
    failed += judge("child_credit", unknown_credit);
    failed += judge("parent_valid", unknown_valid);
    failed += judge("parent_slot", unknown_slot);
    failed += judge("parent_row", unknown_row);
    failed += judge("parent_abort", unknown_abort);
    failed += judge("ahb_hreadyout", unknown_readyout);
    failed += judge("ahb_hresp", unknown_response);
    if (core_cycles < FABRIC_CYCLES || fabric_cycles < FABRIC_CYCLES) failed++;
    $display("CHECK reset_unknown_outputs %0d 0 %s", failed, failed == 0 ? "PASS" : "FAIL");
    if (failed != 0) $fatal(1, "%0d control outputs were unknown after reset", failed);
    $finish;
  end

endmodule
