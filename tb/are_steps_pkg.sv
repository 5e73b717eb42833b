// Steps common to the tests: waits, register access, resets and round data
package are_steps_pkg;

  import are_bench_pkg::*;
  import are_fp32_pkg::*;

  class are_steps;

    static int           lanes;
    static int           hold_cycles;
    static logic [255:0] round_store [$];

    static task wait_core(int cycles);
      repeat (cycles) @(core_tick);
    endtask

    static task wait_fabric(int cycles);
      repeat (cycles) @(fabric_tick);
    endtask

    // A change reaches the core within 100 core cycles, and status is at most 100 core cycles and
    // one fabric cycle old.
    static task settle();
      wait_core(104);
      wait_fabric(2);
    endtask

    // Register access

    static task ahb_wait(int ticket, output ahb_response_t response);
      int waited;
      waited = 0;
      while (!ahb_responses.exists(ticket)) begin
        @(fabric_tick);
        waited++;
        if (waited > 2000) begin
          fail($sformatf("AHB transfer %0d never completed", ticket));
          response = '0;
          return;
        end
      end
      response = ahb_responses[ticket];
      ahb_responses.delete(ticket);
    endtask

    static task reg_write(logic [11:0] address, logic [31:0] data);
      ahb_response_t response;
      ahb_wait(ahb_push(1, address, data, 0), response);
      if (response.error)
        fail($sformatf("write of %08h to %03h answered ERROR", data, address));
    endtask

    static task reg_read(logic [11:0] address, output logic [31:0] data);
      ahb_response_t response;
      ahb_wait(ahb_push(0, address, '0, 0), response);
      if (response.error)
        fail($sformatf("read of %03h answered ERROR", address));
      data = response.read_data;
    endtask

    static task reg_expect(logic [11:0] address, logic [31:0] expected_value, string what);
      logic [31:0] data;
      reg_read(address, data);
      if (data !== expected_value)
        fail($sformatf("%s reads %08h, expected %08h", what, data, expected_value));
    endtask

    static task wait_status(int bit_index, logic value, int cycles, string what);
      logic [31:0] data;
      int unsigned deadline;
      deadline = core_edge + 32'(cycles);
      forever begin
        reg_read(STATUS_ADDRESS, data);
        if (data[bit_index] === value)
          return;
        if (core_edge > deadline) begin
          fail($sformatf("%s: STATUS[%0d] never read %0d (STATUS %08h)", what, bit_index, value, data));
          return;
        end
      end
    endtask

    static task clear(logic [8:0] bits);
      reg_write(CLEAR_ADDRESS, {23'd0, bits});
    endtask

    static task configure(logic [7:0] mask, logic [23:0] limit);
      reg_write(MASK_ADDRESS, {24'd0, mask});
      reg_write(TIMEOUT_ADDRESS, {8'd0, limit});
    endtask

    static task expect_no_credit(int cycles, string what);
      int unsigned credits_before [8];
      for (int c = 0; c < 8; c++)
        credits_before[c] = credits_received[c];
      wait_core(cycles);
      for (int c = 0; c < 8; c++)
        if (credits_received[c] != credits_before[c])
          fail($sformatf("%s: child %0d got %0d credits", what, c, credits_received[c] - credits_before[c]));
    endtask

    // Restart sequence
    static task arm_and_enable(string what);
      ahb_response_t response;
      int unsigned   enabled_at;
      int unsigned   credits_before [8];
      bit            complete;

      step = {what, ": arming"};
      reg_write(CTRL_ADDRESS, 32'd0);
      wait_status(STATUS_ARMED, 1'b1, 400, what);
      expect_no_credit(20, {what, ": armed and disabled"});

      step = {what, ": enabling"};
      for (int c = 0; c < 8; c++) begin
        credits_before[c]    = credits_received[c];
        first_credit_edge[c] = 0;
      end
      ahb_wait(ahb_push(1, CTRL_ADDRESS, 32'd1, 0), response);
      if (response.error)
        fail("write of CTRL answered ERROR");
      enabled_at = core_edge;

      complete = 0;
      for (int waited = 0; waited < 200 && !complete; waited++) begin
        @(core_tick);
        complete = 1;
        for (int c = 0; c < 8; c++)
          if (credits_received[c] - credits_before[c] < 4)
            complete = 0;
      end
      for (int c = 0; c < 8; c++)
        if (credits_received[c] - credits_before[c] < 4)
          fail($sformatf("%s: child %0d got %0d credits after CTRL.ENABLE", what, c,
                         credits_received[c] - credits_before[c]));
        else if (first_credit_edge[c] - enabled_at > 104)
          fail($sformatf("%s: first credit of child %0d came %0d cycles after CTRL.ENABLE", what, c,
                         first_credit_edge[c] - enabled_at));
    endtask

    static task bring_up(logic [7:0] mask, logic [23:0] limit);
      logic [31:0] id;
      configure(mask, limit);
      reg_read(ID_ADDRESS, id);
      lanes       = int'(id[7:0]);
      hold_cycles = (lanes == 4) ? 64 : 32;
      arm_and_enable("bring-up");
    endtask

    // Resets of minimum length
    static task core_reset_pulse(bit garbage);
      ahb_response_t response;
      int            ticket;
      @(core_tick);
      core_reset_pin = 1'b0;
      flush_links();
      for (int c = 0; c < 8; c++)
        link_garbage[c] = garbage;
      repeat (RESET_CYCLES) @(core_tick);
      core_reset_pin = 1'b1;

      // The bus is served in the first fabric cycle after the core reset
      ticket = ahb_push(0, STATUS_ADDRESS, '0, 0);
      forget_expected();
      repeat (3) @(core_tick);
      for (int c = 0; c < 8; c++)
        link_garbage[c] = 0;
      ahb_wait(ticket, response);
    endtask

    static task fabric_reset_pulse();
      @(fabric_tick);
      fabric_reset_pin = 1'b0;
      repeat (RESET_CYCLES) @(fabric_tick);
      fabric_reset_pin = 1'b1;
      repeat (3) @(fabric_tick);
    endtask

    static task both_resets_pulse();
      fork
        core_reset_pulse(0);
        fabric_reset_pulse();
      join
    endtask

    // Waiting for traffic

    static task wait_done(int cycles, string what);
      int waited;
      step   = what;
      waited = 0;
      while (!(expected_empty() && links_empty())) begin
        @(core_tick);
        waited++;
        if (waited >= cycles) begin
          fail($sformatf("%s never came:%s", what, pending_text()));
          return;
        end
      end
    endtask

    static task wait_sent(int cycles, string what);
      int waited;
      waited = 0;
      while (!links_empty()) begin
        @(core_tick);
        waited++;
        if (waited >= cycles) begin
          fail($sformatf("%s: flits never sent:%s", what, pending_text()));
          return;
        end
      end
      wait_core(8);
    endtask

    static task wait_link_sent(int child, int cycles, string what);
      int waited;
      waited = 0;
      while (link_queue[child].size() != 0) begin
        @(core_tick);
        waited++;
        if (waited >= cycles) begin
          fail($sformatf("%s: child %0d flits never sent:%s", what, child, pending_text()));
          return;
        end
      end
    endtask

    // Round data

    static function logic [31:0] random_value();
      logic [31:0] bits;
      int          kind;
      bits = random32();
      kind = random_below(100);
      if (kind < 50)
        return {bits[31], 8'(random_range(118, 136)), bits[22:0]};
      if (kind < 75)
        return bits;
      if (kind < 83)
        return {bits[31], 8'(random_range(0, 2)), bits[22:0]};
      if (kind < 90)
        return {bits[31], 8'(random_range(240, 254)), bits[22:0]};
      case (random_below(8))
        0: return 32'h0000_0000;
        1: return 32'h8000_0000;
        2: return 32'h7F80_0000;
        3: return 32'hFF80_0000;
        4: return {bits[31], 9'h1FF, bits[21:0]};
        5: return {bits[31], 8'hFF, 1'b0, bits[21:1], 1'b1};
        6: return {bits[31], 31'h7F7F_FFFF};
        default: return {bits[31], 31'd1};
      endcase
    endfunction

    static function logic [255:0] random_row();
      logic [255:0] row;
      for (int e = 0; e < 8; e++)
        row[32*e +: 32] = random_value();
      return row;
    endfunction

    // 256 rows per round, row 32c + r for child c
    static function int store_random_round();
      int round;
      round = round_store.size() / 256;
      for (int i = 0; i < 256; i++)
        round_store.push_back(random_row());
      return round;
    endfunction

    static function logic [255:0] stored_row(int round, int child, int row);
      return round_store[256 * round + 32 * child + row];
    endfunction

    static function int sum_stored(int round, logic [7:0] members);
      logic [255:0] sums [32];
      logic [255:0] rows [8];
      for (int r = 0; r < 32; r++) begin
        for (int c = 0; c < 8; c++)
          rows[c] = stored_row(round, c, r);
        sums[r] = row_sum(rows, members);
      end
      return add_round(sums);
    endfunction

    static function void expect_stored(int slot, int round, logic [7:0] members);
      expect_result(slot, sum_stored(round, members), -1);
    endfunction

    static function void send_stored(int child, int slot, int round, int first, int last, int gap);
      for (int r = first; r <= last; r++)
        push_row(child, slot, r, stored_row(round, child, r), gap);
    endfunction

    // Row with its high half taken at a given edge
    static function void send_stored_at(int child, int slot, int round, int row, int high_edge);
      logic [255:0] data;
      data = stored_row(round, child, row);
      push_flit(child, 3'(slot), 5'(row), 1'b0, data[127:0], 0, high_edge - 1);
      push_flit(child, 3'(slot), 5'(row), 1'b1, data[255:128], 0, high_edge);
    endfunction

    static function void send_round(int slot, int round, logic [7:0] senders, int gap);
      for (int c = 0; c < 8; c++)
        if (senders[c])
          send_stored(c, slot, round, 0, 31, gap);
    endfunction

    static task read_counters(output logic [31:0] errors, output logic [31:0] late,
                              output logic [31:0] aborts, output logic [31:0] last_abort,
                              output logic [31:0] status);
      reg_read(ERRORS_ADDRESS, errors);
      reg_read(LATE_ADDRESS, late);
      reg_read(ABORTS_ADDRESS, aborts);
      reg_read(LAST_ABORT_ADDRESS, last_abort);
      reg_read(STATUS_ADDRESS, status);
    endtask

    static task check_counters(logic [7:0] errors, int late, int aborts, logic [31:0] last_abort,
                               logic [7:0] lost, string what);
      logic [31:0] errors_read;
      logic [31:0] late_read;
      logic [31:0] aborts_read;
      logic [31:0] last_read;
      logic [31:0] status_read;
      read_counters(errors_read, late_read, aborts_read, last_read, status_read);
      if (errors_read !== {24'd0, errors})
        fail($sformatf("%s: ERRORS %08h, expected %02h", what, errors_read, errors));
      if (late_read !== 32'(late))
        fail($sformatf("%s: LATE %0d, expected %0d", what, late_read, late));
      if (aborts_read !== 32'(aborts))
        fail($sformatf("%s: ABORTS %0d, expected %0d", what, aborts_read, aborts));
      if (last_read !== last_abort)
        fail($sformatf("%s: LAST_ABORT %08h, expected %08h", what, last_read, last_abort));
      if (status_read[15:8] !== lost)
        fail($sformatf("%s: STATUS.LOST %02h, expected %02h", what, status_read[15:8], lost));
    endtask

    static task expect_counters(logic [7:0] errors, int late, int aborts, logic [31:0] last_abort,
                                logic [7:0] lost, string what);
      settle();
      check_counters(errors, late, aborts, last_abort, lost, what);
    endtask

    // Waits for the status of the core at an edge: the snapshot is at most 100 core cycles and one
    // fabric cycle old when read.
    static task wait_snapshot(int unsigned event_edge);
      while (core_edge < event_edge + 100)
        @(core_tick);
      wait_fabric(1);
    endtask

    // A write of CLEAR acts in the core within 100 core cycles, and the snapshot shows it at most 100
    // core cycles and one fabric cycle later. No other register is written meanwhile.
    static task clear_alone(logic [8:0] bits);
      clear(bits);
      wait_core(200);
      wait_fabric(1);
    endtask

    // Every flit sent and every credit back
    static task wait_links_idle(int cycles, string what, output int unsigned idle_edge);
      int waited;
      waited = 0;
      while (!links_idle()) begin
        @(core_tick);
        waited++;
        if (waited >= cycles) begin
          fail($sformatf("%s: links never idle:%s", what, pending_text()));
          break;
        end
      end
      idle_edge = core_edge;
    endtask

    // Every read of a counter while it counts lies between its values before and after, and no read is
    // below the one before it.
    static task watch_counter(logic [11:0] address, int low, int high, string what);
      logic [31:0] data;
      int          previous;
      int          reads;
      previous = low;
      reads    = 0;
      while (!links_idle() && reads < 400) begin
        reg_read(address, data);
        reads++;
        if (int'(data) < low || int'(data) > high)
          fail($sformatf("%s: register %03h reads %0d while counting from %0d to %0d", what, address, data, low,
                         high));
        else if (int'(data) < previous)
          fail($sformatf("%s: register %03h reads %0d after %0d", what, address, data, previous));
        else
          previous = int'(data);
      end
    endtask

    static task wait_marker(int markers, int cycles, string what, output int marker_edge);
      int waited;
      waited = 0;
      while (marker_log.size() <= markers && waited < cycles) begin
        @(core_tick);
        waited++;
      end
      if (marker_log.size() <= markers) begin
        fail($sformatf("%s: no abort marker came", what));
        marker_edge = int'(core_edge);
      end else begin
        marker_edge = marker_log[markers].at_edge;
      end
    endtask

    // Clean engine
    static task clean_engine(logic [7:0] mask, logic [23:0] limit, string what);
      accept_budget = -1;
      clear(9'h1FF);
      configure(mask, limit);
      expect_counters(8'h00, 0, 0, 32'd0, 8'h00, what);
    endtask

    // Utilities

    static function int random_gap();
      int kind;
      kind = random_below(10);
      if (kind < 7)
        return 0;
      if (kind < 9)
        return random_range(1, 4);
      return random_range(5, 24);
    endfunction

    static function logic [7:0] random_mask();
      case (random_below(4))
        0: return 8'(1 << random_below(8));
        1: return 8'(1 << random_below(8)) | 8'(1 << random_below(8));
        2: return 8'(random_range(1, 255));
        default: return 8'hFF;
      endcase
    endfunction

    static function logic [31:0] last_abort_word(int slot, logic [7:0] mask);
      return {15'd0, 1'b1, 5'd0, 3'(slot), mask};
    endfunction

    static task expect_slot_state(int slot, int state, string what);
      logic [31:0] slots;
      reg_read(SLOTS_ADDRESS, slots);
      if (slots !== 32'(state << (3 * slot)))
        fail($sformatf("%s: SLOTS %08h, expected slot %0d in state %0d and the others idle", what, slots, slot,
                       state));
    endtask

    static function logic [7:0] others(int child);
      return ~(8'(1) << child);
    endfunction

    // Stop after the current row
    static function void stop_link(int child);
      if (link_queue[child].size() != 0 && link_queue[child][0].half == 1'b1)
        while (link_queue[child].size() > 1)
          void'(link_queue[child].pop_back());
      else
        link_queue[child].delete();
    endfunction

    static task queue_rounds(int count, int first_slot, logic [7:0] mask);
      for (int k = 0; k < count; k++) begin
        int round;
        round = store_random_round();
        expect_stored((first_slot + k) % 8, round, mask);
        send_round((first_slot + k) % 8, round, mask, 0);
      end
    endtask

    static task expect_response(int ticket, bit error, logic [31:0] data, bit check_data, string what);
      ahb_response_t response;
      ahb_wait(ticket, response);
      if (response.error != error)
        fail($sformatf("%s answered %s", what, response.error ? "ERROR" : "OKAY"));
      if (check_data && response.read_data !== data)
        fail($sformatf("%s reads %08h, expected %08h", what, response.read_data, data));
    endtask

    static function int unsigned first_result_after(int unsigned results);
      return result_edges[results];
    endfunction

  endclass

endpackage
