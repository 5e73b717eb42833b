`timescale 1ns/1ps

// Self-checking testbench of are_top
module are_tb;

  import are_bench_pkg::*;
  import are_tests_pkg::*;

  // Clocks and resets

  real  core_period;
  real  fabric_period;
  logic core_clk;
  logic fab_clk;
  logic core_rst_n;
  logic fab_rst_n;

  assign core_rst_n = core_reset_pin;
  assign fab_rst_n  = fabric_reset_pin;

  initial begin
    core_clk = 1'b0;
    if (!$value$plusargs("period_ns=%f", core_period))
      core_period = 1.1765;
    forever #(core_period / 2.0) core_clk = ~core_clk;
  end

  // The fabric clock starts at an odd phase, since the clocks are asynchronous. With +fabric_ratio=N it is
  // the core clock divided by N instead, rising fabric_phase of a core cycle after a rising core edge, so
  // that the crossings sample the other side at one fixed phase for as long as a test keeps it.
  int fabric_count;

  initial begin
    fab_clk       = 1'b0;
    fabric_period = 4.0;
    fabric_count  = 0;
    if (!$value$plusargs("fabric_ratio=%d", fabric_ratio))
      fabric_ratio = 0;
    if (fabric_ratio == 0) begin
      #1.3;
      forever #(fabric_period / 2.0) fab_clk = ~fab_clk;
    end
  end

  always @(posedge core_clk) begin
    if (fabric_ratio != 0) begin
      if (fabric_count == 0)
        fork
          #(fabric_phase * core_period) fab_clk = 1'b1;
        join_none
      if (fabric_count == fabric_ratio / 2)
        fork
          #(fabric_phase * core_period) fab_clk = 1'b0;
        join_none
      fabric_count = (fabric_count + 1) % fabric_ratio;
    end
  end

  always @(posedge core_clk) begin
    core_edge          <= core_edge + 1;
    core_reset_history <= {core_reset_history[2:0], core_rst_n};
  end

  always @(posedge fab_clk) begin
    fabric_edge          <= fabric_edge + 1;
    fabric_reset_history <= {fabric_reset_history[2:0], fab_rst_n};
  end

  // The tests wait on these, since a class cannot name the clocks
  always @(negedge core_clk)
    -> core_tick;

  always @(negedge fab_clk)
    -> fabric_tick;

  // Design

  logic [7:0]         child_flit_valid;
  logic [7:0][127:0]  child_flit_data;
  logic [7:0][2:0]    child_flit_slot;
  logic [7:0][4:0]    child_flit_row;
  logic [7:0]         child_flit_half;
  logic [7:0]         child_credit;
  logic               parent_valid;
  logic [255:0]       parent_data;
  logic [2:0]         parent_slot;
  logic [4:0]         parent_row;
  logic               parent_abort;
  logic               parent_ready;
  logic               ahb_hsel;
  logic [11:0]        ahb_haddr;
  logic [1:0]         ahb_htrans;
  logic               ahb_hwrite;
  logic [2:0]         ahb_hsize;
  logic [31:0]        ahb_hwdata;
  logic               ahb_hready;
  logic [31:0]        ahb_hrdata;
  logic               ahb_hreadyout;
  logic               ahb_hresp;
  logic [575:0]       pass_in;
  logic [575:0]       pass_out;
  logic               scan_en;
  logic [23:0]        scan_in;
  logic [23:0]        scan_out;

  are_top dut (
    .core_clk         (core_clk),
    .core_rst_n       (core_rst_n),
    .fab_clk          (fab_clk),
    .fab_rst_n        (fab_rst_n),
    .child_flit_valid (child_flit_valid),
    .child_flit_data  (child_flit_data),
    .child_flit_slot  (child_flit_slot),
    .child_flit_row   (child_flit_row),
    .child_flit_half  (child_flit_half),
    .child_credit     (child_credit),
    .parent_valid     (parent_valid),
    .parent_data      (parent_data),
    .parent_slot      (parent_slot),
    .parent_row       (parent_row),
    .parent_abort     (parent_abort),
    .parent_ready     (parent_ready),
    .ahb_hsel         (ahb_hsel),
    .ahb_haddr        (ahb_haddr),
    .ahb_htrans       (ahb_htrans),
    .ahb_hwrite       (ahb_hwrite),
    .ahb_hsize        (ahb_hsize),
    .ahb_hwdata       (ahb_hwdata),
    .ahb_hready       (ahb_hready),
    .ahb_hrdata       (ahb_hrdata),
    .ahb_hreadyout    (ahb_hreadyout),
    .ahb_hresp        (ahb_hresp),
    .pass_in          (pass_in),
    .pass_out         (pass_out),
    .scan_en          (scan_en),
    .scan_in          (scan_in),
    .scan_out         (scan_out)
  );

  // Child links

  for (genvar c = 0; c < 8; c++) begin : gen_link
    are_child_link #(
      .CHILD (c)
    ) u_link (
      .core_clk   (core_clk),
      .core_rst_n (core_rst_n),
      .credit     (child_credit[c]),
      .flit_valid (child_flit_valid[c]),
      .flit_data  (child_flit_data[c]),
      .flit_slot  (child_flit_slot[c]),
      .flit_row   (child_flit_row[c]),
      .flit_half  (child_flit_half[c])
    );
  end

  are_parent_port u_parent (
    .core_clk     (core_clk),
    .parent_valid (parent_valid),
    .parent_data  (parent_data),
    .parent_slot  (parent_slot),
    .parent_row   (parent_row),
    .parent_abort (parent_abort),
    .parent_ready (parent_ready)
  );

  are_ahb_master u_ahb (
    .fab_clk   (fab_clk),
    .hsel      (ahb_hsel),
    .haddr     (ahb_haddr),
    .htrans    (ahb_htrans),
    .hwrite    (ahb_hwrite),
    .hsize     (ahb_hsize),
    .hwdata    (ahb_hwdata),
    .hready    (ahb_hready),
    .hrdata    (ahb_hrdata),
    .hreadyout (ahb_hreadyout),
    .hresp     (ahb_hresp)
  );

  // Pass-through and scan

  logic [575:0] pass_one_back;
  logic [575:0] pass_two_back;

  function automatic logic [575:0] random_bus();
    logic [575:0] value;
    for (int w = 0; w < 18; w++)
      value[32*w +: 32] = random32();
    return value;
  endfunction

  always @(negedge core_clk) begin
    logic [575:0] value;
    if (core_edge >= 3 && pass_out !== pass_two_back)
      fail("pass_out differs from pass_in of two cycles earlier");
    value          = random_bus();
    pass_in       <= value;
    pass_two_back  = pass_one_back;
    pass_one_back  = value;
    scan_en       <= 1'b0;
    scan_in       <= 24'(random32());
  end

  // Run control

  bit finishing;

  task automatic finish_run();
    if (finishing)
      return;
    finishing = 1;
    $display("FIGURE cycles %0d", core_edge);
    if (fail_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d failures", fail_count);
    end
    $finish;
  endtask

  always @(negedge core_clk) begin
    if (started && fail_count > 0 && !keep_going)
      finish_run();
    if (core_edge > watchdog_limit) begin
      fail($sformatf("watchdog after %0d cycles, still waiting for:%s", watchdog_limit, pending_text()));
      finish_run();
    end
  end

  always @(negedge fab_clk)
    if (are_tests::polling)
      are_tests::poll_status();

  // Main sequence

  initial begin
    string           test;
    longint unsigned seed;

    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    initialize(seed);
    keep_going    = $test$plusargs("keep_going");
    finishing     = 0;
    pass_one_back = '0;
    pass_two_back = '0;
    pass_in       = '0;
    scan_en       = 1'b0;
    scan_in       = '0;
    are_tests::initialize_tests();

    if (!$value$plusargs("test=%s", test))
      test = "workload";
    $display("test %s, seed %0d, core period %0.4f ns", test, seed, core_period);

    // Power-up reset of both domains
    // Neither reset is released before both have been low for 4 fabric cycles.
    fork
      begin
        fork
          are_tests::wait_core(8);
          are_tests::wait_fabric(4);
        join
        core_reset_pin = 1'b1;
      end
      begin
        are_tests::wait_fabric(8);
        fabric_reset_pin = 1'b1;
      end
    join
    are_tests::wait_fabric(3);
    are_tests::wait_core(4);
    started = 1;

    are_tests::run(test);

    step = "end of test";
    are_tests::wait_done(2000, "end of test");
    are_tests::wait_core(50);
    if (!expected_empty())
      fail($sformatf("results never came:%s", pending_text()));
    finish_run();
  end

endmodule
