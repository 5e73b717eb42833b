// Scan shift through every chain of the layout's netlist
`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS = 24;
  localparam int PERIOD_NS = 10;
  localparam int PATTERN_BITS = 128;

  logic              core_clk = 1'b0;
  logic              fab_clk = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;

  are_top dut (
    .core_clk         (core_clk),
    .core_rst_n       (1'b0),
    .fab_clk          (fab_clk),
    .fab_rst_n        (1'b0),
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
    .parent_ready     (1'b0),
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
    .pass_in          ('0),
    .pass_out         (),
    .scan_en          (1'b1),
    .scan_in          (scan_in),
    .scan_out         (scan_out)
  );

  // Both clocks at the shift rate. The fabric clock runs a quarter period behind, so that neither domain
  // shares an edge with the other or with the bench.
  always #(PERIOD_NS / 2.0) core_clk = ~core_clk;
  initial begin
    #(PERIOD_NS / 4.0);
    forever #(PERIOD_NS / 2.0) fab_clk = ~fab_clk;
  end

  // Chain table: index, flops, inversion
  int length [CHAINS];
  bit invert [CHAINS];
  initial begin
    string path;
    int file;
    int chain;
    int flops;
    int inverted;
    if (!$value$plusargs("chains=%s", path)) $fatal(1, "no +chains=FILE");
    file = $fopen(path, "r");
    if (file == 0) $fatal(1, "cannot read %s", path);
    foreach (length[i]) length[i] = -1;
    while ($fscanf(file, "%d %d %d", chain, flops, inverted) == 3) begin
      if (chain < 0 || chain >= CHAINS || flops < 1) $fatal(1, "bad row %0d %0d %0d in %s", chain, flops, inverted, path);
      length[chain] = flops;
      invert[chain] = inverted[0];
    end
    $fclose(file);
    foreach (length[i]) begin
      if (length[i] < 0) $fatal(1, "chain %0d is not in %s", i, path);
    end
  end

  // Shift
  // Each cycle, 1 ns after the core edge and 3.5 ns after the fabric edge, the bench reads every scan_out and
  // then drives the next bit into every scan_in. Bit j enters at cycle j and must leave at cycle j + length.
  bit pattern [CHAINS][$];
  int errors [CHAINS];
  int checked [CHAINS];
  initial begin
    int cycles;
    int longest;
    bit expected;
    #1;
    longest = 0;
    foreach (length[i]) longest = (length[i] > longest) ? length[i] : longest;
    cycles = longest + PATTERN_BITS;
    #5;
    for (int cycle = 0; cycle <= cycles; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (cycle >= length[chain] && cycle - length[chain] < PATTERN_BITS) begin
          expected = pattern[chain][cycle - length[chain]] ^ invert[chain];
          checked[chain]++;
          if (scan_out[chain] !== expected) begin
            if (errors[chain] < 3) begin
              $display("chain %0d cycle %0d: scan_out %b, expected %b", chain, cycle, scan_out[chain], expected);
            end
            errors[chain]++;
          end
        end
        if (cycle < PATTERN_BITS) begin
          pattern[chain].push_back($urandom_range(1, 0));
          scan_in[chain] = pattern[chain][cycle];
        end else begin
          scan_in[chain] = 1'bx;
        end
      end
      #(PERIOD_NS);
    end
    report();
  end

  task automatic report();
    int failed;
    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (checked[chain] != PATTERN_BITS) errors[chain] += PATTERN_BITS - checked[chain];
      $display("CHECK scan_chain_%0d_errors %0d 0 %s", chain, errors[chain], errors[chain] == 0 ? "PASS" : "FAIL");
      if (errors[chain] != 0) failed++;
    end
    $display("CHECK scan_chains_failed %0d 0 %s", failed, failed == 0 ? "PASS" : "FAIL");
    if (failed != 0) $fatal(1, "%0d scan chains failed", failed);
    $finish;
  endtask

endmodule
