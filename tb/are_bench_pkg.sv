// State of the testbench: link queues, expected parent traffic, AHB requests
package are_bench_pkg;

  // Register map
  localparam logic [11:0] ID_ADDRESS         = 12'h000;
  localparam logic [11:0] CTRL_ADDRESS       = 12'h004;
  localparam logic [11:0] MASK_ADDRESS       = 12'h008;
  localparam logic [11:0] TIMEOUT_ADDRESS    = 12'h00C;
  localparam logic [11:0] CLEAR_ADDRESS      = 12'h010;
  localparam logic [11:0] STATUS_ADDRESS     = 12'h014;
  localparam logic [11:0] ERRORS_ADDRESS     = 12'h018;
  localparam logic [11:0] ABORTS_ADDRESS     = 12'h01C;
  localparam logic [11:0] LATE_ADDRESS       = 12'h020;
  localparam logic [11:0] LAST_ABORT_ADDRESS = 12'h024;
  localparam logic [11:0] SLOTS_ADDRESS      = 12'h028;

  localparam int RESET_CYCLES = 4;

  localparam int STATUS_ARMED     = 0;
  localparam int STATUS_CFG_VALID = 2;

  localparam int SLOT_IDLE  = 0;
  localparam int SLOT_FILL  = 1;
  localparam int SLOT_DRAIN = 4;
  localparam int SLOT_ABORT = 5;

  typedef struct packed {
    logic [127:0] data;
    logic [2:0]   slot;
    logic [4:0]   row;
    logic         half;
    int           gap;
    int           at_edge;
  } flit_t;

  typedef struct packed {
    bit         marker;
    logic [7:0] mask;
    int         round;
    int         alternative;
  } expect_t;

  typedef struct packed {
    int         slot;
    logic [7:0] mask;
    int         at_edge;
  } marker_t;

  typedef struct packed {
    bit          write;
    logic [11:0] address;
    logic [31:0] write_data;
    logic [2:0]  size;
    logic [1:0]  trans;
    bit          select;
    bit          not_ready;
    int          at_edge;
    int          ticket;
  } ahb_request_t;

  typedef struct packed {
    bit          error;
    logic [31:0] read_data;
    int          at_edge;
  } ahb_response_t;

  // Run control
  event        core_tick;
  event        fabric_tick;
  int          fabric_ratio;
  real         fabric_phase;
  logic        core_reset_pin;
  logic        fabric_reset_pin;
  int unsigned watchdog_limit;
  int unsigned core_edge;
  int unsigned fabric_edge;
  logic [3:0]  core_reset_history;
  logic [3:0]  fabric_reset_history;
  bit          started;
  int          fail_count;
  bit          keep_going;
  string       step;
  longint unsigned random_state;

  // Child links
  flit_t       link_queue [8][$];
  int          link_credits [8];
  int          link_send_percent [8];
  int          link_gap_left [8];
  bit          link_garbage [8];
  int unsigned flits_sent [8];
  int unsigned credits_received [8];
  int unsigned first_credit_edge [8];
  bit          record_timing;
  int unsigned flit_edges [8][$];
  int unsigned credit_edges [8][$];

  // Parent port
  int          ready_percent;
  int          stall_chance;
  int          stall_longest;
  int unsigned stall_until;
  int          accept_budget;
  logic        parent_valid_now;
  expect_t     expected [8][$];
  logic [255:0] expected_rows [$];
  int          next_row [8];
  int          chosen_round [8];
  int          current_result_slot;
  int          completed_rounds [8];
  int          last_round [8];
  marker_t     marker_log [$];
  int unsigned result_rows_total;
  int unsigned first_result_edge;
  int unsigned last_result_edge;
  int unsigned previous_result_edge;
  int unsigned longest_result_gap;
  int          result_slot_log [$];
  int unsigned result_edges [$];

  // AHB master
  ahb_request_t  ahb_requests [$];
  ahb_response_t ahb_responses [int];
  int            ahb_next_ticket;

  function automatic void initialize(longint unsigned seed);
    core_reset_pin       = 1'b0;
    fabric_reset_pin     = 1'b0;
    fabric_phase         = 0.3;
    watchdog_limit       = 200000;
    core_edge            = 0;
    fabric_edge          = 0;
    core_reset_history   = '0;
    fabric_reset_history = '0;
    started              = 0;
    fail_count           = 0;
    keep_going           = 0;
    step                 = "power-up";
    random_state         = seed * 64'h9E37_79B9_7F4A_7C15 + 64'h2545_F491_4F6C_DD1D;
    record_timing        = 0;
    for (int c = 0; c < 8; c++) begin
      link_queue[c].delete();
      link_credits[c]      = 0;
      link_send_percent[c] = 100;
      link_gap_left[c]     = 0;
      link_garbage[c]      = 0;
      flits_sent[c]        = 0;
      credits_received[c]  = 0;
      first_credit_edge[c] = 0;
      flit_edges[c].delete();
      credit_edges[c].delete();
    end
    ready_percent = 100;
    stall_chance  = 0;
    stall_longest = 0;
    stall_until   = 0;
    accept_budget = -1;
    parent_valid_now = 1'b0;
    expected_rows.delete();
    for (int s = 0; s < 8; s++) begin
      expected[s].delete();
      completed_rounds[s]  = 0;
      last_round[s]        = -1;
    end
    forget_expected();
    marker_log.delete();
    result_slot_log.delete();
    result_edges.delete();
    result_rows_total    = 0;
    first_result_edge    = 0;
    last_result_edge     = 0;
    previous_result_edge = 0;
    longest_result_gap   = 0;
    ahb_requests.delete();
    ahb_responses.delete();
    ahb_next_ticket = 1;
  endfunction

  function automatic void fail(string message);
    $display("BENCH FAIL: core edge %0d, %s: %s", core_edge, step, message);
    fail_count++;
  endfunction

  // xorshift64*, seeded from +seed, so that no draw depends on the simulator's own generator
  function automatic logic [31:0] random32();
    random_state ^= random_state >> 12;
    random_state ^= random_state << 25;
    random_state ^= random_state >> 27;
    return 32'((random_state * 64'h2545_F491_4F6C_DD1D) >> 32);
  endfunction

  function automatic int random_below(int limit);
    if (limit <= 1)
      return 0;
    return int'(random32() % 32'(limit));
  endfunction

  function automatic int random_range(int low, int high);
    return low + random_below(high - low + 1);
  endfunction

  // Core reset as the registers see it
  function automatic bit core_in_reset();
    return core_reset_history[1] == 1'b0;
  endfunction

  function automatic bit core_outputs_reset();
    return core_reset_history[2] == 1'b0;
  endfunction

  // Child links

  function automatic void push_flit(int child, logic [2:0] slot, logic [4:0] row, logic half,
                                    logic [127:0] data, int gap, int at_edge);
    flit_t flit;
    flit.data    = data;
    flit.slot    = slot;
    flit.row     = row;
    flit.half    = half;
    flit.gap     = gap;
    flit.at_edge = at_edge;
    if (link_queue[child].size() == 0)
      link_gap_left[child] = gap;
    link_queue[child].push_back(flit);
  endfunction

  function automatic void push_row(int child, int slot, int row, logic [255:0] data, int gap);
    push_flit(child, 3'(slot), 5'(row), 1'b0, data[127:0], gap, 0);
    push_flit(child, 3'(slot), 5'(row), 1'b1, data[255:128], 0, 0);
  endfunction

  function automatic bit links_empty();
    for (int c = 0; c < 8; c++)
      if (link_queue[c].size() != 0)
        return 0;
    return 1;
  endfunction

  function automatic bit links_idle();
    for (int c = 0; c < 8; c++)
      if (link_queue[c].size() != 0 || link_credits[c] != 4)
        return 0;
    return 1;
  endfunction

  function automatic void flush_links();
    for (int c = 0; c < 8; c++) begin
      link_queue[c].delete();
      link_gap_left[c] = 0;
    end
  endfunction

  // Expected parent traffic

  function automatic int add_round(logic [255:0] rows [32]);
    int round;
    round = expected_rows.size() / 32;
    for (int r = 0; r < 32; r++)
      expected_rows.push_back(rows[r]);
    return round;
  endfunction

  function automatic void expect_result(int slot, int round, int alternative);
    expect_t item;
    item.marker      = 0;
    item.mask        = '0;
    item.round       = round;
    item.alternative = alternative;
    expected[slot].push_back(item);
  endfunction

  function automatic void expect_marker(int slot, logic [7:0] mask);
    expect_t item;
    item.marker      = 1;
    item.mask        = mask;
    item.round       = -1;
    item.alternative = -1;
    expected[slot].push_back(item);
  endfunction

  function automatic void forget_expected();
    for (int s = 0; s < 8; s++) begin
      expected[s].delete();
      next_row[s]     = 0;
      chosen_round[s] = -1;
    end
    current_result_slot = -1;
  endfunction

  function automatic bit expected_empty();
    for (int s = 0; s < 8; s++)
      if (expected[s].size() != 0)
        return 0;
    return 1;
  endfunction

  function automatic string pending_text();
    string text;
    text = "";
    for (int s = 0; s < 8; s++) begin
      if (expected[s].size() != 0) begin
        if (expected[s][0].marker)
          text = {text, $sformatf(" slot %0d abort marker with mask %02h;", s, expected[s][0].mask)};
        else
          text = {text, $sformatf(" slot %0d result row %0d;", s, next_row[s])};
        if (expected[s].size() > 1)
          text = {text, $sformatf(" and %0d more rounds of slot %0d;", expected[s].size() - 1, s)};
      end
    end
    for (int c = 0; c < 8; c++)
      if (link_queue[c].size() != 0)
        text = {text, $sformatf(" child %0d flit of slot %0d row %0d (%0d flits left, %0d credits);", c,
                                link_queue[c][0].slot, link_queue[c][0].row, link_queue[c].size(),
                                link_credits[c])};
    return text;
  endfunction

  function automatic void compare_row(int slot, int row, int round, logic [255:0] data);
    logic [255:0] wanted;
    wanted = expected_rows[32 * round + row];
    if (data !== wanted) begin
      for (int e = 0; e < 8; e++)
        if (data[32*e +: 32] !== wanted[32*e +: 32])
          fail($sformatf("slot %0d row %0d element %0d is %08h, expected %08h", slot, row, e,
                         data[32*e +: 32], wanted[32*e +: 32]));
    end
  endfunction

  function automatic void parent_transfer(logic [2:0] slot_bits, logic [4:0] row_bits, logic abort,
                                          logic [255:0] data);
    int slot;
    int row;
    slot = int'(slot_bits);
    row  = int'(row_bits);

    if (abort) begin
      marker_t marker;
      if (row != 0 || data[255:8] != 0)
        fail($sformatf("abort marker of slot %0d has row %0d and data bits 255:8 %h", slot, row, data[255:8]));
      marker.slot    = slot;
      marker.mask    = data[7:0];
      marker.at_edge = int'(core_edge) + 1;
      marker_log.push_back(marker);
      if (expected[slot].size() != 0 && expected[slot][0].marker && expected[slot][0].mask == data[7:0]) begin
        void'(expected[slot].pop_front());
      end else if (expected[slot].size() != 0 && expected[slot][0].marker) begin
        fail($sformatf("abort marker of slot %0d has mask %02h, expected %02h", slot, data[7:0],
                       expected[slot][0].mask));
        void'(expected[slot].pop_front());
      end else begin
        fail($sformatf("unexpected abort marker of slot %0d with mask %02h", slot, data[7:0]));
      end
      return;
    end

    if (current_result_slot >= 0 && current_result_slot != slot)
      fail($sformatf("result row of slot %0d while slot %0d is at row %0d", slot, current_result_slot,
                     next_row[current_result_slot]));

    if (expected[slot].size() == 0 || expected[slot][0].marker) begin
      fail($sformatf("unexpected result row %0d of slot %0d", row, slot));
      return;
    end

    if (row != next_row[slot])
      fail($sformatf("slot %0d sent row %0d, expected row %0d", slot, row, next_row[slot]));

    if (next_row[slot] == 0) begin
      chosen_round[slot] = expected[slot][0].round;
      if (expected[slot][0].alternative >= 0 && data === expected_rows[32 * expected[slot][0].alternative])
        chosen_round[slot] = expected[slot][0].alternative;
    end
    compare_row(slot, row, chosen_round[slot], data);

    if (result_rows_total == 0)
      first_result_edge = core_edge + 1;
    if (previous_result_edge != 0 && core_edge + 1 - previous_result_edge > longest_result_gap)
      longest_result_gap = core_edge + 1 - previous_result_edge;
    result_edges.push_back(core_edge + 1);
    previous_result_edge = core_edge + 1;
    last_result_edge     = core_edge + 1;
    result_rows_total++;

    next_row[slot]++;
    current_result_slot = slot;
    if (next_row[slot] == 32) begin
      result_slot_log.push_back(slot);
      completed_rounds[slot]++;
      last_round[slot] = chosen_round[slot];
      void'(expected[slot].pop_front());
      next_row[slot]      = 0;
      current_result_slot = -1;
    end
  endfunction

  // AHB requests

  function automatic int ahb_push(bit write, logic [11:0] address, logic [31:0] write_data, int at_edge);
    ahb_request_t request;
    request.write      = write;
    request.address    = address;
    request.write_data = write_data;
    request.size       = 3'b010;
    request.trans      = 2'b10;
    request.select     = 1;
    request.not_ready      = 0;
    request.at_edge    = at_edge;
    request.ticket     = ahb_next_ticket;
    ahb_next_ticket++;
    ahb_requests.push_back(request);
    return request.ticket;
  endfunction

  function automatic int ahb_push_special(bit write, logic [11:0] address, logic [31:0] write_data,
                                          logic [2:0] size, logic [1:0] trans, bit select, bit not_ready);
    ahb_request_t request;
    request.write      = write;
    request.address    = address;
    request.write_data = write_data;
    request.size       = size;
    request.trans      = trans;
    request.select     = select;
    request.not_ready      = not_ready;
    request.at_edge    = 0;
    request.ticket     = ahb_next_ticket;
    ahb_next_ticket++;
    ahb_requests.push_back(request);
    return request.ticket;
  endfunction

endpackage
