// Pass-through latency of two routed blocks placed side by side
`timescale 1ns/1ps

module check_pass_latency_tb;

  localparam int WIDTH = 576;
  localparam int LATENCY = 2;
  localparam int CYCLES = 400;
  localparam real CORE_PERIOD_NS = 1.1765;
  localparam real FABRIC_PERIOD_NS = 4.0;

  localparam int POWER_UP_CYCLES = 20;
  localparam string NAMES [2] = '{"west", "east"};

  // Core resets after power-up, as first and last cycle held low: the west copy, the east copy, both
  localparam int RESET_FIRST [3] = '{60, 140, 250};
  localparam int RESET_LAST [3] = '{69, 155, 257};
  localparam bit [1:0] RESET_COPIES [3] = '{2'b01, 2'b10, 2'b11};

  logic             core_clk = 1'b0;
  logic             fab_clk = 1'b0;
  logic             fab_rst_n = 1'b0;
  logic [1:0]       core_rst_n = '0;
  logic [WIDTH-1:0] stimulus;

  // pass[0] enters the west copy, pass[1] joins the west copy's east edge to the east copy's west edge, and
  // pass[2] leaves the east copy.
  wire  [WIDTH-1:0] pass [3];
  assign pass[0] = stimulus;

  // One module, two instances: both copies are the same routed netlist.
  for (genvar copy = 0; copy < 2; copy++) begin : g_copy
    are_top dut (
      .core_clk         (core_clk),
      .core_rst_n       (core_rst_n[copy]),
      .fab_clk          (fab_clk),
      .fab_rst_n        (fab_rst_n),
      .child_flit_valid ('0),
      .child_flit_data  ('0),
      .child_flit_slot  ('0),
      .child_flit_row   ('0),
      .child_flit_half  ('0),
      .child_credit     (),
      .parent_valid     (),
      .parent_data      (),
      .parent_slot      (),
      .parent_row       (),
      .parent_abort     (),
      .parent_ready     (1'b1),
      .ahb_hsel         (1'b0),
      .ahb_haddr        ('0),
      .ahb_htrans       ('0),
      .ahb_hwrite       (1'b0),
      .ahb_hsize        ('0),
      .ahb_hwdata       ('0),
      .ahb_hready       (1'b1),
      .ahb_hrdata       (),
      .ahb_hreadyout    (),
      .ahb_hresp        (),
      .pass_in          (pass[copy]),
      .pass_out         (pass[copy+1]),
      .scan_en          (1'b0),
      .scan_in          ('0),
      .scan_out         ()
    );
  end

  always #(CORE_PERIOD_NS / 2.0) core_clk = ~core_clk;
  always #(FABRIC_PERIOD_NS / 2.0) fab_clk = ~fab_clk;

  function automatic logic [WIDTH-1:0] random_word();
    logic [WIDTH-1:0] word;
    for (int part = 0; part < WIDTH; part += 32) word[part +: 32] = $urandom;
    return word;
  endfunction

  function automatic bit held_in_reset(int copy, int cycle);
    foreach (RESET_FIRST[entry]) begin
      if (RESET_COPIES[entry][copy] && cycle >= RESET_FIRST[entry] && cycle <= RESET_LAST[entry]) return 1'b1;
    end
    return 1'b0;
  endfunction

  function automatic int first_difference(logic [WIDTH-1:0] seen, logic [WIDTH-1:0] expected);
    for (int bit_index = 0; bit_index < WIDTH; bit_index++) begin
      if (seen[bit_index] !== expected[bit_index]) return bit_index;
    end
    return -1;
  endfunction

  // Latency
  // At each falling core edge the bench reads both copies' pass_out, then drives new random data into the
  // west copy. A copy's pass_out at cycle n must equal its pass_in of cycle n - 2, which for the east copy is
  // the west copy's pass_out.
  logic [WIDTH-1:0] history [2][$];
  int errors [2];
  int checked [2];
  int reset_cycles [2];
  bit in_reset [2];
  initial begin
    logic [WIDTH-1:0] seen [2];
    int failed;
    int bit_index;
    int expected_checks [2] = '{CYCLES - LATENCY, CYCLES - 2 * LATENCY};
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      @(negedge core_clk);
      for (int copy = 0; copy < 2; copy++) begin
        seen[copy] = pass[copy+1];
        // The east copy's first two inputs are the west copy's registers before their first edge.
        if (cycle >= LATENCY && !$isunknown(history[copy][cycle - LATENCY])) begin
          checked[copy]++;
          if (seen[copy] !== history[copy][cycle - LATENCY]) begin
            bit_index = first_difference(seen[copy], history[copy][cycle - LATENCY]);
            if (errors[copy] < 3) begin
              $display("%s copy, cycle %0d: pass_out[%0d] is %b, pass_in two cycles before was %b%s", NAMES[copy], cycle,
                bit_index, seen[copy][bit_index], history[copy][cycle - LATENCY][bit_index],
                in_reset[copy] ? " (core reset)" : "");
            end
            errors[copy]++;
          end
        end
      end

      // Fixed patterns first, then random data every cycle
      case (cycle)
        0: stimulus = '0;
        1: stimulus = '1;
        2: stimulus = {(WIDTH / 2){2'b01}};
        3: stimulus = {(WIDTH / 2){2'b10}};
        default: stimulus = random_word();
      endcase
      history[0].push_back(stimulus);
      history[1].push_back(seen[0]);

      // Both domains start in reset for five fabric cycles, and data passes from the start.
      fab_rst_n = cycle >= POWER_UP_CYCLES;
      for (int copy = 0; copy < 2; copy++) begin
        in_reset[copy] = held_in_reset(copy, cycle);
        core_rst_n[copy] = cycle >= POWER_UP_CYCLES && !in_reset[copy];
        reset_cycles[copy] += in_reset[copy];
      end
    end

    failed = 0;
    for (int copy = 0; copy < 2; copy++) begin
      $display("%s copy: %0d cycles checked, %0d of them in a core reset after power-up", NAMES[copy],
        checked[copy], reset_cycles[copy]);
      $display("CHECK pass_latency_errors_%s %0d 0 %s", NAMES[copy], errors[copy], errors[copy] == 0 ? "PASS" : "FAIL");
      $display("CHECK pass_latency_cycles_%s %0d %0d %s", NAMES[copy], checked[copy], expected_checks[copy],
        checked[copy] == expected_checks[copy] ? "PASS" : "FAIL");
      if (errors[copy] != 0 || checked[copy] != expected_checks[copy]) failed++;
    end
    $display("CHECK pass_latency_failed %0d 0 %s", failed, failed == 0 ? "PASS" : "FAIL");
    if (failed != 0) $fatal(1, "%0d copies missed the pass-through latency of %0d", failed, LATENCY);
    $finish;
  end

endmodule
