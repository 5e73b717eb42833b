// The tests of the bench, one static task each
package are_tests_pkg;

  import are_bench_pkg::*;
  import are_fp32_pkg::*;
  import are_steps_pkg::*;

  class are_tests extends are_steps;

    static logic [95:0] scenario_words [32];
    static int          scenario_count;
    static bit          scenarios_read;
    static bit          polling;
    static logic [7:0]  lost_seen;
    static int          scenario_limit;
    static int          timeout_scenarios [4] = '{0, 2, 7, 8};
    static int          protocol_scenarios [10] = '{1, 3, 4, 5, 6, 9, 10, 12, 13, 14};
    static int          known_scenarios = 15;
    static int          rules_limit = 200;
    static int          marker_delay;

    // Full-group workload

    static task test_workload();
      int          rounds;
      int unsigned first_flit;
      int unsigned last_flit;
      int unsigned total_flits;

      watchdog_limit = 60000;
      bring_up(8'hFF, 24'd8192);

      step          = "workload";
      rounds        = 128;
      record_timing = 1;
      for (int k = 0; k < rounds; k++) begin
        int round;
        round = store_random_round();
        expect_stored(k % 8, round, 8'hFF);
        send_round(k % 8, round, 8'hFF, 0);
      end
      wait_done(50000, "workload results");
      record_timing = 0;

      // Link rate over the first round of slot 0, which no hold or combiner read slows
      first_flit  = '1;
      last_flit   = 0;
      total_flits = 0;
      for (int c = 0; c < 8; c++) begin
        int unsigned span;
        span = flit_edges[c][63] - flit_edges[c][0];
        $display("link %0d: 64 flits of slot 0 in %0d cycles, %0.3f of peak", c, span + 1, 63.0 / real'(span));
        if (3 * 63 < 2 * span)
          fail($sformatf("link %0d carries less than two thirds of its peak while credits allow it", c));
        if (flit_edges[c][0] < first_flit)
          first_flit = flit_edges[c][0];
        if (flit_edges[c][$] > last_flit)
          last_flit = flit_edges[c][$];
        total_flits += flits_sent[c];
      end
      $display("all links: %0d flits in %0d cycles, %0.3f of peak per link", total_flits, last_flit - first_flit + 1,
               real'(total_flits) / 8.0 / real'(last_flit - first_flit + 1));

      expect_counters(8'h00, 0, 0, 32'd0, 8'h00, "workload");
      $display("FIGURE result_cycles %0d", last_result_edge - first_result_edge);
      $display("FIGURE result_rows %0d", result_rows_total);
      $display("FIGURE lanes %0d", lanes);
    endtask

    // Random traffic

    // Each member starts the rounds in the plan's order and may interleave up to three started rounds.
    static function void plan_epoch(logic [7:0] mask, int rounds, int slots);
      int plan_slot [$];
      int plan_round [$];

      for (int j = 0; j < rounds; j++) begin
        int slot;
        int round;
        slot  = random_below(slots);
        round = store_random_round();
        plan_slot.push_back(slot);
        plan_round.push_back(round);
        expect_stored(slot, round, mask);
      end

      for (int c = 0; c < 8; c++) begin
        int active [$];
        int position [$];
        int next;
        int window;
        if (!mask[c])
          continue;
        next   = 0;
        window = random_range(1, 3);
        while (next < rounds || active.size() != 0) begin
          bit can_start;
          can_start = next < rounds && active.size() < window;
          for (int a = 0; a < active.size(); a++)
            if (can_start && plan_slot[active[a]] == plan_slot[next])
              can_start = 0;
          if (can_start && (active.size() == 0 || random_below(3) == 0)) begin
            active.push_back(next);
            position.push_back(0);
            next++;
          end else begin
            int a;
            int j;
            a = random_below(active.size());
            j = active[a];
            push_row(c, plan_slot[j], position[a], stored_row(plan_round[j], c, position[a]), random_gap());
            position[a]++;
            if (position[a] == 32) begin
              active.delete(a);
              position.delete(a);
            end
          end
        end
      end
    endfunction

    static task test_random();
      int percents [4] = '{100, 85, 60, 35};

      watchdog_limit = 150000;
      bring_up(8'hFF, 24'h00FFFF);

      for (int epoch = 0; epoch < 5; epoch++) begin
        logic [7:0] mask;
        int         rounds;
        mask = (epoch == 0) ? 8'hFF : random_mask();
        if (epoch != 0) begin
          reg_write(MASK_ADDRESS, {24'd0, mask});
          settle();
        end
        for (int c = 0; c < 8; c++)
          link_send_percent[c] = random_below(2) != 0 ? 100 : random_range(30, 100);
        ready_percent = percents[random_below(4)];
        stall_chance  = random_range(0, 4);
        stall_longest = 80;
        rounds        = random_range(6, 10);
        $display("random epoch %0d: mask %02h, %0d rounds, parent ready %0d%%", epoch, mask, rounds, ready_percent);
        plan_epoch(mask, rounds, 8);
        wait_done(40000, $sformatf("random epoch %0d", epoch));
      end

      ready_percent = 100;
      stall_chance  = 0;
      for (int c = 0; c < 8; c++)
        link_send_percent[c] = 100;
      expect_counters(8'h00, 0, 0, 32'd0, 8'h00, "random");
    endtask

    // Model case files

    static task test_fpcases();
      string names [6] = '{"fp_special_full", "fp_special_sparse", "one_member", "two_members_order",
                           "three_members_order", "random_full"};

      watchdog_limit = 40000;
      bring_up(8'hFF, 24'd0);

      for (int k = 0; k < 6; k++) begin
        logic [255:0] rows [256];
        logic [255:0] sums [32];
        logic [8:0]   mask_word [1];
        logic [255:0] eight [8];
        logic [7:0]   mask;
        int           round;
        int           slot;

        step = names[k];
        for (int i = 0; i < 256; i++)
          rows[i] = {8{32'hDEAD_BEEF}};
        for (int r = 0; r < 32; r++)
          sums[r] = {8{32'hDEAD_BEEF}};
        mask_word[0] = 9'h1FF;
        $readmemh({"tests/cases/", names[k], ".rows.hex"}, rows);
        $readmemh({"tests/cases/", names[k], ".expect.hex"}, sums);
        $readmemh({"tests/cases/", names[k], ".mask.hex"}, mask_word);
        if (rows[255] === {8{32'hDEAD_BEEF}} || sums[31] === {8{32'hDEAD_BEEF}} || mask_word[0] === 9'h1FF) begin
          fail($sformatf("case %s could not be read", names[k]));
          continue;
        end
        mask = mask_word[0][7:0];

        // The bench's own sums against the model's
        for (int r = 0; r < 32; r++) begin
          for (int c = 0; c < 8; c++)
            eight[c] = rows[32 * c + r];
          if (row_sum(eight, mask) !== sums[r])
            fail($sformatf("case %s row %0d: bench sum %h, model sum %h", names[k], r, row_sum(eight, mask),
                           sums[r]));
        end

        reg_write(MASK_ADDRESS, {24'd0, mask});
        settle();
        slot  = k % 8;
        round = add_round(sums);
        expect_result(slot, round, -1);
        for (int c = 0; c < 8; c++) begin
          link_send_percent[c] = random_range(40, 100);
          if (mask[c])
            for (int r = 0; r < 32; r++)
              push_row(c, slot, r, rows[32 * c + r], random_gap());
        end
        wait_done(8000, $sformatf("case %s", names[k]));
      end

      for (int c = 0; c < 8; c++)
        link_send_percent[c] = 100;
      expect_counters(8'h00, 0, 0, 32'd0, 8'h00, "fpcases");
    endtask

    // Time-out and abort

    // Rows at the expiry edge
    static task timeout_expiry_edge();
      int limit;
      int round;
      int edge_at;

      limit = 48;
      clean_engine(8'h03, 24'(limit), "expiry edge");

      // Rows 1 and 31 at the expiry edge
      step  = "rows accepted at the expiry edge";
      round = store_random_round();
      expect_stored(1, round, 8'h03);
      send_stored(1, 1, round, 0, 31, 0);
      wait_link_sent(1, 1000, step);
      edge_at = int'(core_edge) + 6;
      send_stored_at(0, 1, round, 0, edge_at);
      edge_at += limit;
      send_stored_at(0, 1, round, 1, edge_at);
      for (int r = 2; r < 31; r++) begin
        edge_at += 4;
        send_stored_at(0, 1, round, r, edge_at);
      end
      edge_at += limit;
      send_stored_at(0, 1, round, 31, edge_at);
      wait_done(3000, step);

      // Row 5 one edge late
      step  = "row one edge after the expiry edge";
      clear(9'h100);
      settle();
      round = store_random_round();
      expect_marker(1, 8'h01);
      send_stored(1, 1, round, 0, 31, 0);
      wait_link_sent(1, 1000, step);
      edge_at = int'(core_edge) + 6;
      send_stored_at(0, 1, round, 0, edge_at);
      for (int r = 1; r < 5; r++) begin
        edge_at += 4;
        send_stored_at(0, 1, round, r, edge_at);
      end
      edge_at += limit + 1;
      send_stored_at(0, 1, round, 5, edge_at);
      send_stored(0, 1, round, 6, 31, 0);
      wait_done(3000, step);
      expect_counters(8'h00, 27, 1, last_abort_word(1, 8'h01), 8'h00, step);

      // Next round
      round = store_random_round();
      expect_stored(1, round, 8'h03);
      send_round(1, round, 8'h03, 0);
      wait_done(3000, "round after the late rows");
    endtask

    // Drop at the expiry edge
    static task timeout_drop_at_expiry();
      int limit;
      int round;
      int edge_at;
      int expiry;
      int markers;

      limit = 200;
      clean_engine(8'h03, 24'(limit), "drop at the expiry edge");
      step  = "drop at the expiry edge";
      round = store_random_round();
      expect_marker(1, 8'h01);
      send_stored(1, 1, round, 0, 31, 0);
      wait_link_sent(1, 1000, step);
      edge_at = int'(core_edge) + 6;
      send_stored_at(0, 1, round, 0, edge_at);
      for (int r = 1; r < 4; r++) begin
        edge_at += 4;
        send_stored_at(0, 1, round, r, edge_at);
      end
      expiry = edge_at + 2 + limit;
      send_stored_at(0, 1, round, 9, expiry - 2);
      markers = marker_log.size();
      wait_done(3000, step);
      if (marker_log.size() > markers && marker_log[markers].at_edge > expiry + limit / 2)
        fail($sformatf("marker at edge %0d, expiry edge %0d: the dropped row restarted the timer",
                       marker_log[markers].at_edge, expiry));
      expect_counters(8'h01, 0, 1, last_abort_word(1, 8'h01), 8'h00, step);

      // Next round without the late rows
      round = store_random_round();
      expect_stored(1, round, 8'h03);
      send_round(1, round, 8'h03, 0);
      wait_done(3000, "round after the drop");
    endtask

    // Status of a waiting marker
    static task timeout_marker_waiting();
      int round;

      clean_engine(8'h0F, 24'd100, "marker waiting");
      step          = "marker waiting";
      accept_budget = 0;
      round         = store_random_round();
      expect_marker(6, 8'h08);
      send_round(6, round, 8'h07, 0);
      send_stored(3, 6, round, 0, 6, 0);
      wait_sent(2000, step);
      wait_core(140);
      settle();
      expect_slot_state(6, SLOT_ABORT, step);
      reg_expect(LAST_ABORT_ADDRESS, last_abort_word(6, 8'h08), "LAST_ABORT with a marker waiting");
      reg_expect(ABORTS_ADDRESS, 32'd1, "ABORTS with a marker waiting");
      accept_budget = -1;
      wait_done(1000, step);
      settle();
      expect_slot_state(6, SLOT_IDLE, "after the marker");

      // Child 3 back at row 0
      round = store_random_round();
      expect_stored(6, round, 8'h0F);
      send_round(6, round, 8'h0F, 0);
      wait_done(3000, "round after the marker");
    endtask

    // Two aborts under a stall
    static task timeout_two_aborts();
      int first;
      int second;
      int markers;

      clean_engine(8'h03, 24'd60, "two aborts");
      step          = "first abort under a stalled parent";
      accept_budget = 0;
      first         = store_random_round();
      second        = store_random_round();
      markers       = marker_log.size();
      expect_marker(2, 8'h02);
      send_stored(0, 2, first, 0, 31, 0);
      wait_sent(1000, step);
      wait_core(100);

      // Row held in ABORT
      send_stored(0, 2, second, 0, 0, 0);
      wait_core(300);
      settle();
      expect_slot_state(2, SLOT_ABORT, step);
      reg_expect(ABORTS_ADDRESS, 32'd1, "ABORTS after the first abort");

      step = "second abort under a stalled parent";
      expect_marker(2, 8'h03);
      accept_budget = 1;
      wait_core(400);
      settle();
      expect_slot_state(2, SLOT_ABORT, step);
      reg_expect(ABORTS_ADDRESS, 32'd2, "ABORTS after the second abort");
      reg_expect(LAST_ABORT_ADDRESS, last_abort_word(2, 8'h03), "LAST_ABORT after the second abort");
      accept_budget = -1;
      wait_done(1000, step);
      if (marker_log.size() != markers + 2)
        fail($sformatf("%0d markers for two aborts", marker_log.size() - markers));
      else if (marker_log[markers].mask != 8'h02 || marker_log[markers + 1].mask != 8'h03)
        fail("the two markers of slot 2 left out of order");
    endtask

    // Long stall in DRAIN
    static task timeout_drain_stall();
      int first;
      int second;

      clean_engine(8'h03, 24'd50, "stall in DRAIN");
      step          = "stall in DRAIN";
      accept_budget = 0;
      first         = store_random_round();
      second        = store_random_round();
      expect_stored(4, first, 8'h03);
      expect_stored(4, second, 8'h03);
      send_round(4, first, 8'h03, 0);
      send_round(4, second, 8'h03, 0);
      wait_core(600);
      settle();
      expect_slot_state(4, SLOT_DRAIN, step);
      accept_budget = -1;
      wait_done(3000, step);
      expect_counters(8'h00, 0, 0, 32'd0, 8'h00, step);
    endtask

    // Marker order
    static task timeout_marker_order();
      int round;
      int markers;
      int edge_at;

      clean_engine(8'h07, 24'd80, "markers of one cycle");
      round = store_random_round();
      for (int pair = 0; pair < 2; pair++) begin
        int early;
        int late_slot;
        step          = pair == 0 ? "aborts in one cycle" : "aborts one cycle apart";
        early         = pair == 0 ? 2 : 5;
        late_slot     = pair == 0 ? 6 : 1;
        accept_budget = 0;
        markers       = marker_log.size();
        expect_marker(early, 8'h07);
        expect_marker(late_slot, 8'h07);
        edge_at = int'(core_edge) + 10;
        if (pair == 0) begin
          send_stored_at(0, late_slot, round, 0, edge_at);
          send_stored_at(1, early, round, 0, edge_at);
        end else begin
          send_stored_at(0, early, round, 0, edge_at);
          send_stored_at(1, late_slot, round, 0, edge_at + 1);
        end
        wait_core(200);
        accept_budget = -1;
        wait_done(1000, step);
        if (marker_log.size() != markers + 2 || marker_log[markers].slot != early)
          fail($sformatf("%s: the marker of slot %0d did not leave first", step, early));
      end
    endtask

    // Lost child and CLEAR
    static task timeout_lost_child();
      int          round;
      logic [31:0] status;

      clean_engine(8'h30, 24'd80, "lost child");
      for (int k = 0; k < 4; k++) begin
        step  = $sformatf("round %0d with child 5 silent", k);
        round = store_random_round();
        expect_marker(7, 8'h20);
        send_stored(4, 7, round, 0, 31, 0);
        wait_done(3000, step);
        if (k == 1) begin
          settle();
          reg_read(STATUS_ADDRESS, status);
          if (status[15:8] !== 8'h20)
            fail($sformatf("STATUS.LOST %02h after two time-outs of child 5", status[15:8]));
        end
      end
      expect_counters(8'h00, 0, 4, last_abort_word(7, 8'h20), 8'h20, "after four time-outs");

      step = "child 5 cleared";
      clear(9'h020);
      reg_write(MASK_ADDRESS, 32'h10);
      settle();
      reg_read(STATUS_ADDRESS, status);
      if (status[15:8] !== 8'h00)
        fail($sformatf("STATUS.LOST %02h after CLEAR of child 5", status[15:8]));
      round = store_random_round();
      expect_stored(7, round, 8'h10);
      send_stored(4, 7, round, 0, 31, 0);
      wait_done(3000, step);

      step = "child 5 back";
      reg_write(MASK_ADDRESS, 32'h30);
      settle();
      round = store_random_round();
      expect_stored(7, round, 8'h30);
      send_round(7, round, 8'h30, 0);
      wait_done(3000, step);
    endtask

    // Judging and time-out rules for all eight children at once, in every slot

    // The bench measures once how long a marker takes from the expiry edge to the parent port, and then
    // holds every timed abort to that.
    static task timeout_marker_delay();
      int round;
      int edge_at;
      int markers;
      int marker_edge;

      step = "delay of the abort marker";
      clear_alone(9'h1FF);
      round   = store_random_round();
      markers = marker_log.size();
      expect_marker(0, 8'hFF);
      edge_at = int'(core_edge) + 6;
      send_stored_at(0, 0, round, 0, edge_at);
      wait_marker(markers, rules_limit + 200, step, marker_edge);
      wait_done(1000, step);
      marker_delay = marker_edge - (edge_at + 2 + rules_limit);
      $display("abort marker accepted %0d cycles after the expiry edge", marker_delay);
      if (marker_delay < 1)
        fail($sformatf("abort marker accepted %0d cycles after the expiry edge", marker_delay));
    endtask

    // Every child loses a row, so its later rows in order are dropped and never restart the timer.
    // Half of the children then start the next round early (case 11), the others at position 32.
    static task timeout_bad_round(int slot);
      int round;
      int next;
      int timed;
      int lost_row [8];
      int last_row [8];
      int edge_at;
      int expiry;
      int markers;
      int marker_edge;
      int skipper;
      int last;

      step = $sformatf("bad round of slot %0d", slot);
      clear_alone(9'h1FF);
      check_counters(8'h00, 0, 0, 32'd0, 8'h00, "CLEAR alone");
      round   = store_random_round();
      next    = store_random_round();
      last    = store_random_round();
      timed   = (slot + 3) % 8;
      skipper = (slot + 6) % 8;
      markers = marker_log.size();
      for (int c = 0; c < 8; c++) begin
        lost_row[c] = (3 * c + 5 * slot) % 30;
        if (c == timed && lost_row[c] == 0)
          lost_row[c] = 1;
        last_row[c] = 31;
        if ((c + slot) % 2 != 0 && lost_row[c] + 1 + 3 * (c % 4) < 31)
          last_row[c] = lost_row[c] + 1 + 3 * (c % 4);
      end
      expect_marker(slot, 8'hFF);
      expect_marker(slot, 8'(1 << skipper));
      expect_stored(slot, last, 8'hFF);

      // Rows before the loss, the last accepted one at a known edge
      for (int c = 0; c < 8; c++)
        send_stored(c, slot, round, 0, lost_row[c] - (c == timed ? 2 : 1), 0);
      wait_sent(1000, step);
      edge_at = int'(core_edge) + 6;
      send_stored_at(timed, slot, round, lost_row[timed] - 1, edge_at);
      expiry = edge_at + 2 + rules_limit;
      wait_core(8);

      // Loss, rows in order, next round. One child loses row 0 of the next round, which waits in its row
      // register until the slot is IDLE and then shows lost rows (case 10).
      for (int c = 0; c < 8; c++) begin
        send_stored(c, slot, round, lost_row[c] + 1, last_row[c], 0);
        send_stored(c, slot, next, c == skipper ? 1 : 0, 31, 0);
      end
      wait_marker(markers, rules_limit + 1000, step, marker_edge);
      if (marker_edge != expiry + marker_delay)
        fail($sformatf("abort marker at edge %0d, expected %0d (%0d edges after the last accepted row)", marker_edge,
                       expiry + marker_delay, rules_limit));
      wait_snapshot(marker_edge);
      check_counters(8'hFF, 0, 1, last_abort_word(slot, 8'hFF), 8'h00, "status after the abort");
      wait_marker(markers + 1, rules_limit + 1000, step, marker_edge);
      wait_snapshot(marker_edge);
      check_counters(8'hFF, 0, 2, last_abort_word(slot, 8'(1 << skipper)), 8'h00, "row 0 lost");
      send_round(slot, last, 8'hFF, 0);
      wait_done(3000, {step, ": next round"});
    endtask

    // Every child owes rows of an aborted round and pays them, some with a repeat (case 4 or 9) or a
    // skipped row (case 3). Then the children time out once as late and once as lost.
    static task timeout_late_rows(int slot);
      int          first;
      int          second;
      int          third;
      int          last;
      int          delivered [8];
      int          late_rows;
      logic [7:0]  errors;
      int          opener;
      int          markers;
      int          marker_edge;
      int unsigned idle_edge;

      step = $sformatf("late rows of slot %0d", slot);
      clear_alone(9'h1FF);
      check_counters(8'h00, 0, 0, 32'd0, 8'h00, "CLEAR alone");
      first   = store_random_round();
      markers = marker_log.size();
      expect_marker(slot, 8'hFF);
      for (int c = 0; c < 8; c++) begin
        delivered[c] = (7 * c + 3 * slot + 1) % 32;
        send_stored(c, slot, first, 0, delivered[c] - 1, 0);
      end
      wait_marker(markers, rules_limit + 1000, step, marker_edge);
      wait_done(1000, step);

      // Owed rows
      late_rows = 0;
      errors    = '0;
      for (int c = 0; c < 8; c++) begin
        int kind;
        int owed;
        int middle;
        owed = delivered[c];
        kind = (c + slot) % 4;
        if ((kind == 1 && owed == 0) || (kind == 3 && owed > 29))
          kind = 0;
        case (kind)
          0: begin
            send_stored(c, slot, first, owed, 31, 0);
            late_rows += 32 - owed;
          end
          1: begin
            send_stored(c, slot, first, owed - 1, 31, 0);
            late_rows += 32 - owed;
            errors[c]  = 1'b1;
          end
          2: begin
            middle = owed + (31 - owed) / 2;
            send_stored(c, slot, first, owed, middle, 0);
            send_stored(c, slot, first, middle, 31, 0);
            late_rows += 32 - owed;
            errors[c]  = 1'b1;
          end
          default: begin
            middle = owed + (29 - owed) / 2;
            send_stored(c, slot, first, owed, middle, 0);
            send_stored(c, slot, first, middle + 2, 31, 0);
            late_rows += 30 - owed;
            errors[c]  = 1'b1;
          end
        endcase
      end
      watch_counter(LATE_ADDRESS, 0, late_rows, "LATE while counting");
      wait_links_idle(2000, step, idle_edge);
      wait_snapshot(idle_edge);
      check_counters(errors, late_rows, 1, last_abort_word(slot, 8'hFF), 8'h00, "after the late rows");

      clear_alone(9'h100);
      check_counters(8'h00, 0, 0, 32'd0, 8'h00, "CLEAR[8] alone");

      // Late again, then lost
      step    = $sformatf("late and lost children of slot %0d", slot);
      opener  = (slot + 1) % 8;
      second  = store_random_round();
      third   = store_random_round();
      last    = store_random_round();
      markers = marker_log.size();
      expect_marker(slot, 8'hFF);
      send_stored(opener, slot, second, 0, 2, 0);
      wait_marker(markers, rules_limit + 1000, step, marker_edge);
      wait_snapshot(marker_edge);
      check_counters(8'h00, 0, 1, last_abort_word(slot, 8'hFF), 8'h00, "one abort");
      expect_marker(slot, 8'hFF);
      send_stored(opener, slot, third, 0, 0, 0);
      wait_marker(markers + 1, rules_limit + 1000, step, marker_edge);
      wait_snapshot(marker_edge);
      check_counters(8'h00, 0, 2, last_abort_word(slot, 8'hFF), others(opener), "two aborts");

      clear_alone(9'h0FF);
      check_counters(8'h00, 0, 2, last_abort_word(slot, 8'hFF), 8'h00, "CLEAR[7:0] alone");
      expect_stored(slot, last, 8'hFF);
      send_round(slot, last, 8'hFF, 0);
      wait_done(3000, {step, ": next round"});
    endtask

    static task timeout_rules();
      configure(8'hFF, 24'(rules_limit));
      wait_core(200);
      timeout_marker_delay();
      for (int slot = 0; slot < 8; slot++) begin
        timeout_bad_round(slot);
        timeout_late_rows(slot);
      end
    endtask

    // Model scenarios

    // LOST bits during a scenario
    static task poll_status();
      logic [31:0] status;
      reg_read(STATUS_ADDRESS, status);
      lost_seen |= status[15:8];
      wait_fabric(6);
    endtask

    static task read_scenarios();
      if (scenarios_read)
        return;
      for (int k = 0; k < 32; k++)
        scenario_words[k] = {12{8'hEE}};
      $readmemh("tests/cases/scenarios.hex", scenario_words);
      scenario_count = 0;
      while (scenario_count < 32 && scenario_words[scenario_count] !== {12{8'hEE}})
        scenario_count++;
      for (int k = 0; k < scenario_count; k++)
        if (scenario_words[k][95:88] !== 8'(k))
          fail($sformatf("scenario %0d of tests/cases/scenarios.hex is numbered %0d", k, scenario_words[k][95:88]));
      if (scenario_count < known_scenarios)
        fail($sformatf("tests/cases/scenarios.hex has %0d scenarios, the bench runs %0d", scenario_count,
                       known_scenarios));
      for (int k = known_scenarios; k < scenario_count; k++)
        fail($sformatf("scenario %0d of tests/cases/scenarios.hex has no sequence in the bench", k));
      scenarios_read = 1;
    endtask

    static task timed_out(int slot, logic [7:0] mask, string what);
      expect_marker(slot, mask);
      wait_done(scenario_limit + 4000, what);
    endtask

    static task run_scenario(int number);
      logic [95:0] word;
      logic [7:0]  markers_mask [3];
      logic [31:0] late;
      logic [31:0] errors;
      logic [31:0] status;
      int          slot;
      int          markers;
      int          markers_before;
      int          rounds_before;
      int          round;
      int          next;
      string       name;
      logic [255:0] data;

      read_scenarios();
      word            = scenario_words[number];
      slot            = int'(word[87:80]);
      markers_mask[0] = word[71:64];
      markers_mask[1] = word[63:56];
      markers_mask[2] = word[55:48];
      name            = $sformatf("scenario %s", string'(8'(8'h61 + number)));

      clean_engine(number == 4 ? 8'h03 : (number == 6 ? 8'h0F : 8'hFF), 24'(scenario_limit), name);
      step           = name;
      markers_before = 0;
      foreach (marker_log[i])
        if (marker_log[i].slot == slot)
          markers_before++;
      rounds_before = completed_rounds[slot];
      lost_seen     = '0;
      polling       = 1;

      round = store_random_round();
      next  = store_random_round();
      case (number)
        0: begin
          send_round(3, round, others(5), 0);
          send_stored(5, 3, round, 0, 10, 0);
          timed_out(3, markers_mask[0], name);
          send_stored(5, 3, round, 11, 31, 0);
          expect_stored(3, next, 8'hFF);
          send_round(3, next, 8'hFF, 0);
        end
        1: begin
          send_round(0, round, others(2), 0);
          send_stored(2, 0, round, 0, 30, 0);
          send_stored(2, 0, round, 30, 30, 0);
          timed_out(0, markers_mask[0], name);
        end
        2: begin
          for (int k = 0; k < 3; k++) begin
            int this_round;
            this_round = store_random_round();
            send_round(0, this_round, others(3), 0);
            timed_out(0, markers_mask[k], name);
          end
          clear(9'h008);
          reg_write(MASK_ADDRESS, 32'hF7);
          settle();
          expect_stored(0, next, 8'hF7);
          send_round(0, next, 8'hF7, 0);
        end
        3: begin
          send_round(1, round, others(6), 0);
          send_stored(6, 1, round, 0, 4, 0);
          data = stored_row(round, 6, 5);
          push_flit(6, 3'd1, 5'd5, 1'b1, data[255:128], 0, 0);
          send_stored(6, 1, round, 6, 31, 0);
          timed_out(1, markers_mask[0], name);
          expect_stored(1, next, 8'hFF);
          send_round(1, next, 8'hFF, 0);
        end
        4: begin
          send_stored(0, 0, round, 0, 15, 0);
          send_stored(1, 0, round, 0, 15, 0);
          wait_sent(2000, name);
          reg_write(MASK_ADDRESS, 32'h07);
          settle();
          expect_stored(0, round, 8'h03);
          expect_stored(0, next, 8'h07);
          send_stored(2, 0, next, 0, 31, 0);
          send_stored(0, 0, round, 16, 31, 0);
          send_stored(1, 0, round, 16, 31, 0);
          send_stored(0, 0, next, 0, 31, 0);
          send_stored(1, 0, next, 0, 31, 0);
        end
        5: begin
          expect_stored(2, round, 8'hFF);
          expect_stored(2, next, 8'hFF);
          send_stored(0, 2, round, 0, 31, 0);
          send_stored(0, 2, next, 0, 0, 0);
          wait_sent(2000, name);
          send_round(2, round, others(0), 0);
          send_stored(0, 2, next, 1, 31, 0);
          send_round(2, next, others(0), 0);
        end
        6: begin
          expect_stored(4, round, 8'h0F);
          send_stored(6, 4, round, 0, 0, 0);
          wait_sent(1000, name);
          for (int c = 0; c < 4; c++)
            send_stored(c, 4, round, 0, 7, 0);
          wait_sent(1000, name);
          send_stored(6, 4, round, 1, 1, 0);
          wait_sent(1000, name);
          for (int c = 0; c < 4; c++)
            send_stored(c, 4, round, 8, 31, 0);
        end
        7: begin
          send_round(5, round, others(1), 0);
          send_stored(1, 5, round, 0, 19, 0);
          timed_out(5, markers_mask[0], name);
          expect_stored(5, next, 8'hFF);
          send_round(5, next, 8'hFF, 0);
        end
        8: begin
          send_round(6, round, others(7), 0);
          send_stored(7, 6, round, 0, 9, 0);
          timed_out(6, markers_mask[0], name);
          send_stored(7, 6, round, 10, 15, 0);
          send_stored(7, 6, round, 20, 31, 0);
          expect_stored(6, next, 8'hFF);
          send_round(6, next, 8'hFF, 0);
        end
        9: begin
          send_round(7, round, others(2), 0);
          for (int k = 0; k < 6; k++)
            send_stored(2, 7, round, 0, 0, 0);
          timed_out(7, markers_mask[0], name);
          send_round(7, next, 8'hFF, 0);
          timed_out(7, markers_mask[1], name);
        end
        10: begin
          data = stored_row(round, 0, 3);
          send_round(4, round, others(0), 0);
          send_stored(0, 4, round, 0, 2, 0);
          push_flit(0, 3'd4, 5'd3, 1'b0, data[127:0], 0, 0);
          push_flit(0, 3'd4, 5'd3, 1'b0, data[127:0], 0, 0);
          push_flit(0, 3'd4, 5'd3, 1'b1, data[255:128], 0, 0);
          send_stored(0, 4, round, 4, 31, 0);
          timed_out(4, markers_mask[0], name);
          expect_stored(4, next, 8'hFF);
          send_round(4, next, 8'hFF, 0);
        end
        11: begin
          for (int c = 0; c < 8; c++)
            send_stored(c, 0, round, 0, 16, 0);
          wait_sent(2000, name);
          core_reset_pulse(0);
          configure(8'hFF, 24'(scenario_limit));
          expect_stored(0, next, 8'hFF);
          send_round(0, next, 8'hFF, 0);
          arm_and_enable(name);
        end
        12: begin
          send_round(2, round, others(4), 0);
          send_stored(4, 2, round, 0, 0, 0);
          timed_out(2, markers_mask[0], name);
          send_stored(4, 2, round, 0, 31, 0);
          expect_stored(2, next, 8'hFF);
          send_round(2, next, 8'hFF, 0);
        end
        13: begin
          send_round(5, round, others(6), 0);
          send_stored(6, 5, round, 0, 30, 0);
          send_stored(6, 5, round, 30, 30, 0);
          send_stored(6, 5, next, 0, 0, 0);
          timed_out(5, markers_mask[0], name);
          expect_stored(5, next, 8'hFF);
          send_stored(6, 5, next, 1, 31, 0);
          send_round(5, next, others(6), 0);
        end
        14: begin
          expect_stored(1, round, 8'hFF);
          send_round(1, round, 8'hFF, 0);
          wait_done(4000, name);
          expect_stored(1, next, 8'hFF);
          for (int c = 0; c < 8; c++)
            if (c != 3)
              send_stored(c, 1, next, 0, 3, 0);
          wait_sent(1000, name);
          send_stored(3, 1, round, 31, 31, 0);
          send_stored(3, 1, next, 0, 31, 0);
          for (int c = 0; c < 8; c++)
            if (c != 3)
              send_stored(c, 1, next, 4, 31, 0);
        end
        default: fail($sformatf("no scenario %0d", number));
      endcase
      wait_done(scenario_limit + 8000, name);

      polling = 0;
      settle();
      reg_read(LATE_ADDRESS, late);
      reg_read(ERRORS_ADDRESS, errors);
      reg_read(STATUS_ADDRESS, status);
      lost_seen |= status[15:8];
      markers = 0;
      foreach (marker_log[i])
        if (marker_log[i].slot == slot)
          markers++;
      markers -= markers_before;

      if (markers != int'(word[79:72]))
        fail($sformatf("%s: %0d abort markers, the model has %0d", name, markers, word[79:72]));
      if (late[15:0] !== word[47:32])
        fail($sformatf("%s: LATE %0d, the model has %0d", name, late, word[47:32]));
      if (errors[7:0] !== word[31:24])
        fail($sformatf("%s: ERRORS %02h, the model has %02h", name, errors[7:0], word[31:24]));
      if (lost_seen !== word[23:16])
        fail($sformatf("%s: STATUS.LOST seen %02h, the model has %02h", name, lost_seen, word[23:16]));
      if (status[15:8] !== word[15:8])
        fail($sformatf("%s: STATUS.LOST at the end %02h, the model has %02h", name, status[15:8], word[15:8]));
      if (completed_rounds[slot] - rounds_before != int'(word[7:0]))
        fail($sformatf("%s: %0d rounds completed, the model has %0d", name, completed_rounds[slot] - rounds_before,
                       word[7:0]));
      $display("%s: %0d markers, LATE %0d, ERRORS %02h, LOST seen %02h, %0d rounds", name, markers, late[15:0],
               errors[7:0], lost_seen, completed_rounds[slot] - rounds_before);
    endtask

    static task test_timeout();
      watchdog_limit = 150000;
      bring_up(8'hFF, 24'd4096);
      timeout_expiry_edge();
      timeout_drop_at_expiry();
      timeout_marker_waiting();
      timeout_two_aborts();
      timeout_drain_stall();
      timeout_marker_order();
      timeout_lost_child();
      foreach (timeout_scenarios[k])
        run_scenario(timeout_scenarios[k]);
      timeout_rules();
    endtask

    // Link protocol errors

    static task protocol_skipped_row();
      int round;

      clean_engine(8'h0E, 24'd300, "skipped row");
      step  = "skipped row";
      round = store_random_round();
      expect_marker(3, 8'h04);
      send_stored(1, 3, round, 0, 31, 0);
      send_stored(3, 3, round, 0, 31, 0);
      send_stored(2, 3, round, 0, 9, 0);
      send_stored(2, 3, round, 11, 31, 0);
      wait_done(4000, step);
      expect_counters(8'h04, 0, 1, last_abort_word(3, 8'h04), 8'h00, step);

      round = store_random_round();
      expect_stored(3, round, 8'h0E);
      send_round(3, round, 8'h0E, 0);
      wait_done(4000, "round after the skipped row");
    endtask

    // Endless resend
    static task protocol_endless_resend();
      int round;
      int limit;

      limit = 150;
      clean_engine(8'h05, 24'(limit), "endless resend");
      step  = "endless resend";
      round = store_random_round();
      expect_marker(5, 8'h04);
      send_stored(0, 5, round, 0, 31, 0);
      send_stored(2, 5, round, 0, 4, 0);
      for (int k = 0; k < 400; k++)
        push_row(2, 5, 4, stored_row(round, 2, 4), 2);
      wait_core(4 * limit);
      if (expected[5].size() != 0)
        fail("a child resending row 4 for ever never timed out");
      stop_link(2);
      wait_core(2 * limit + 200);
      if (completed_rounds[5] != 0)
        fail("a round with an endlessly resent row completed");
      expect_counters(8'h04, 0, 1, last_abort_word(5, 8'h04), 8'h00, step);

      clean_engine(8'h05, 24'(limit), "after the endless resend");
      round = store_random_round();
      expect_stored(5, round, 8'h05);
      send_round(5, round, 8'h05, 0);
      wait_done(4000, "round after the endless resend");
    endtask

    static task protocol_lone_halves();
      logic [255:0] data;
      int           round;

      clean_engine(8'hFF, 24'd300, "lone halves");
      step  = "lone halves";
      round = store_random_round();
      expect_marker(0, 8'h48);
      send_round(0, round, 8'h97, 0);

      // Child 3 loses a high and a low half
      send_stored(3, 0, round, 0, 8, 0);
      data = stored_row(round, 3, 9);
      push_flit(3, 3'd0, 5'd9, 1'b0, data[127:0], 0, 0);
      data = stored_row(round, 3, 10);
      push_flit(3, 3'd0, 5'd10, 1'b1, data[255:128], 0, 0);
      send_stored(3, 0, round, 11, 31, 0);

      // Child 5 sends a stray high half
      data = stored_row(round, 5, 0);
      push_flit(5, 3'd0, 5'd0, 1'b1, data[255:128], 0, 0);
      send_stored(5, 0, round, 0, 31, 0);

      // Child 6 pairs halves of two slots
      send_stored(6, 0, round, 0, 6, 0);
      data = stored_row(round, 6, 7);
      push_flit(6, 3'd0, 5'd7, 1'b0, data[127:0], 0, 0);
      push_flit(6, 3'd1, 5'd7, 1'b1, data[255:128], 0, 0);
      send_stored(6, 0, round, 8, 31, 0);

      wait_done(4000, step);
      expect_counters(8'h68, 0, 1, last_abort_word(0, 8'h48), 8'h00, step);

      round = store_random_round();
      expect_stored(0, round, 8'hFF);
      send_round(0, round, 8'hFF, 0);
      wait_done(4000, "round after the lone halves");
    endtask

    // Child removed from the mask
    static task protocol_removed_child();
      int round;

      clean_engine(8'h07, 24'd0, "removed child");
      step  = "removed child";
      round = store_random_round();
      expect_stored(1, round, 8'h07);
      for (int c = 0; c < 3; c++)
        send_stored(c, 1, round, 0, 9, 0);
      wait_sent(2000, step);
      reg_write(MASK_ADDRESS, 32'h03);
      settle();
      for (int c = 0; c < 3; c++)
        send_stored(c, 1, round, 10, 31, 0);
      wait_done(4000, step);

      step  = "round without the removed child";
      round = store_random_round();
      expect_stored(1, round, 8'h03);
      send_round(1, round, 8'h03, 0);
      send_stored(2, 1, round, 0, 0, 0);
      wait_done(4000, step);
      expect_counters(8'h04, 0, 0, 32'd0, 8'h00, step);
    endtask

    // Rounds ahead behind a stall
    static task protocol_round_ahead();
      int first;
      int second;

      clean_engine(8'h18, 24'd0, "round ahead");
      step          = "round ahead behind a stalled parent";
      accept_budget = 0;
      first         = store_random_round();
      second        = store_random_round();
      expect_stored(3, first, 8'h18);
      expect_stored(3, second, 8'h18);
      send_round(3, first, 8'h18, 0);
      send_round(3, second, 8'h18, 0);
      wait_core(500);
      settle();
      expect_slot_state(3, SLOT_DRAIN, step);
      accept_budget = -1;
      wait_done(4000, step);
    endtask

    // Release order
    static task protocol_ready_order();
      int first;
      int second;
      int results;
      int edge_at;

      clean_engine(8'h03, 24'd0, "ready order");
      for (int pair = 0; pair < 2; pair++) begin
        int low_slot;
        int high_slot;
        step      = pair == 0 ? "two slots ready in one cycle" : "two slots ready one cycle apart";
        low_slot  = pair == 0 ? 2 : 3;
        high_slot = pair == 0 ? 5 : 6;
        first     = store_random_round();
        second    = store_random_round();
        expect_stored(low_slot, first, 8'h03);
        expect_stored(high_slot, second, 8'h03);
        send_stored(0, low_slot, first, 0, 31, 0);
        send_stored(0, high_slot, second, 0, 30, 0);
        send_stored(1, high_slot, second, 0, 31, 0);
        send_stored(1, low_slot, first, 0, 30, 0);
        wait_sent(2000, step);
        wait_core(20);
        results = result_slot_log.size();
        edge_at = int'(core_edge) + 8;
        send_stored_at(0, high_slot, second, 31, edge_at);
        send_stored_at(1, low_slot, first, 31, pair == 0 ? edge_at : edge_at + 1);
        wait_done(3000, step);
        if (result_slot_log.size() != results + 2 ||
            result_slot_log[results] != (pair == 0 ? low_slot : high_slot))
          fail($sformatf("%s: slot %0d was not released first", step, pair == 0 ? low_slot : high_slot));
      end
    endtask

    // Children at different speeds
    static task protocol_different_speeds();
      clean_engine(8'h03, 24'd0, "different speeds");
      step                 = "children at different speeds";
      link_send_percent[0] = 100;
      link_send_percent[1] = 15;
      plan_epoch(8'h03, 12, 2);
      wait_done(20000, step);
      link_send_percent[1] = 100;
      expect_counters(8'h00, 0, 0, 32'd0, 8'h00, step);
    endtask

    // Two children open one slot
    static task protocol_open_together();
      int round;
      int edge_at;

      clean_engine(8'h03, 24'd0, "open together");
      step  = "two children open one slot in one cycle";
      round = store_random_round();
      expect_stored(7, round, 8'h03);
      edge_at = int'(core_edge) + 8;
      send_stored_at(0, 7, round, 0, edge_at);
      send_stored_at(1, 7, round, 0, edge_at);
      send_stored(0, 7, round, 1, 31, 0);
      send_stored(1, 7, round, 1, 31, 0);
      wait_done(3000, step);
    endtask

    // Judging rules for all eight children at once, in every slot

    // Late children give up their owed rows (case 5). Half of them restart at row 0, the others at a
    // later row, which shows lost rows (case 10) and makes them miss the new round.
    static task protocol_give_up(int slot);
      int         first;
      int         second;
      int         last;
      int         delivered [8];
      logic [7:0] missing;

      step = $sformatf("late children giving up in slot %0d", slot);
      clear_alone(9'h1FF);
      check_counters(8'h00, 0, 0, 32'd0, 8'h00, "CLEAR alone");
      first  = store_random_round();
      second = store_random_round();
      last   = store_random_round();
      expect_marker(slot, 8'hFF);
      for (int c = 0; c < 8; c++) begin
        delivered[c] = 3 + (5 * c + 3 * slot) % 28;
        send_stored(c, slot, first, 0, delivered[c] - 1, 0);
      end
      wait_done(rules_limit + 2000, step);

      missing = '0;
      for (int c = 0; c < 8; c++) begin
        if ((c + slot) % 2 == 0) begin
          send_stored(c, slot, second, 1 + (c + 2 * slot) % (delivered[c] - 2), 31, 0);
          missing[c] = 1'b1;
        end else begin
          send_stored(c, slot, second, 0, 31, 0);
        end
      end
      expect_marker(slot, missing);
      wait_done(rules_limit + 2000, step);
      expect_counters(missing, 0, 2, last_abort_word(slot, missing), 8'h00, "after the second abort");

      expect_stored(slot, last, 8'hFF);
      send_round(slot, last, 8'hFF, 0);
      wait_done(3000, {step, ": next round"});
    endtask

    // Repeats of the previous row in FILL, and of row 31 after the round (case 9), then lone halves.
    // In odd slots the repeat of row 31 waits in the row register until the slot is IDLE.
    static task protocol_repeats(int slot);
      int          first;
      int          second;
      int          third;
      int          skipper;
      logic [7:0]  early;
      logic [7:0]  errors;
      int unsigned idle_edge;

      step = $sformatf("repeated rows in slot %0d", slot);
      clear_alone(9'h1FF);
      check_counters(8'h00, 0, 0, 32'd0, 8'h00, "CLEAR alone");
      first  = store_random_round();
      second = store_random_round();
      early  = '0;
      expect_stored(slot, first, 8'hFF);
      for (int c = 0; c < 8; c++) begin
        if ((c + slot) % 2 == 0) begin
          send_stored(c, slot, first, 0, (3 * c + slot) % 31, 0);
          send_stored(c, slot, first, (3 * c + slot) % 31, 31, 0);
          early[c] = 1'b1;
        end else begin
          send_stored(c, slot, first, 0, 31, 0);
          if (slot % 2 != 0)
            send_stored(c, slot, first, 31, 31, 0);
        end
      end
      wait_done(3000, step);
      wait_links_idle(1000, step, idle_edge);
      errors = (slot % 2 != 0) ? 8'hFF : early;
      expect_counters(errors, 0, 0, 32'd0, 8'h00, "after the round");

      if (slot % 2 == 0) begin
        step = $sformatf("repeats of row 31 after the round in slot %0d", slot);
        clear_alone(9'h100);
        check_counters(8'h00, 0, 0, 32'd0, 8'h00, "CLEAR[8] alone");
        for (int c = 0; c < 8; c++)
          if (!early[c])
            send_stored(c, slot, first, 31, 31, 0);
        wait_links_idle(1000, step, idle_edge);
        wait_snapshot(idle_edge);
        check_counters(~early, 0, 0, 32'd0, 8'h00, "after the repeats");
      end

      step = $sformatf("lone halves in slot %0d", slot);
      for (int c = 0; c < 8; c++)
        if (early[c])
          push_flit(c, 3'(slot), 5'(c), 1'b1, {4{random32()}}, 0, 0);
      wait_links_idle(1000, step, idle_edge);
      wait_snapshot(idle_edge);
      check_counters(8'hFF, 0, 0, 32'd0, 8'h00, "after the lone halves");

      // Row 1 of a third round waits in the row register until the slot is IDLE, then opens the slot as
      // lost rows (case 10)
      step    = $sformatf("round ahead without its row 0 in slot %0d", slot);
      skipper = (slot + 5) % 8;
      third   = store_random_round();
      expect_stored(slot, second, 8'hFF);
      expect_marker(slot, 8'hFF);
      send_round(slot, second, 8'hFF, 0);
      send_stored(skipper, slot, third, 1, 31, 0);
      wait_done(rules_limit + 3000, step);
      expect_counters(8'hFF, 0, 1, last_abort_word(slot, 8'hFF), 8'h00, "after the abort");
    endtask

    // Half of the children are left out of one slot's round while the other seven slots hold open rounds
    // of all eight (case 6). Their rows are dropped while the mask leaves them out, held while it has them
    // back, and dropped in an IDLE slot.
    static task protocol_non_members(int slot, logic [7:0] members);
      int          first;
      int          second;
      int          open_rounds [8];
      logic [7:0]  outside;
      int unsigned idle_edge;
      int          results;
      int          order;

      step    = $sformatf("non-members %02h in slot %0d", ~members, slot);
      outside = ~members;
      clear_alone(9'h1FF);
      reg_write(TIMEOUT_ADDRESS, 32'd0);
      settle();
      first  = store_random_round();
      second = store_random_round();
      for (int t = 0; t < 8; t++) begin
        if (t == slot)
          continue;
        open_rounds[t] = store_random_round();
        for (int c = 0; c < 8; c++)
          send_stored(c, t, open_rounds[t], 0, 0, 0);
      end
      wait_links_idle(1000, step, idle_edge);
      results = result_slot_log.size();

      // Out of both masks
      reg_write(MASK_ADDRESS, {24'd0, members});
      settle();
      for (int c = 0; c < 8; c++)
        if (members[c])
          send_stored(c, slot, first, 0, 15, 0);
      wait_links_idle(1000, step, idle_edge);
      for (int c = 0; c < 8; c++)
        if (outside[c])
          send_stored(c, slot, first, 0, 0, 0);
      wait_links_idle(1000, step, idle_edge);
      wait_snapshot(idle_edge);
      check_counters(outside, 0, 0, 32'd0, 8'h00, "out of both masks");
      clear_alone(9'h100);

      // Back in the current mask: held until the slot is IDLE
      reg_write(MASK_ADDRESS, 32'hFF);
      settle();
      expect_stored(slot, first, members);
      expect_stored(slot, second, 8'hFF);
      for (int c = 0; c < 8; c++) begin
        if (members[c])
          send_stored(c, slot, first, 16, 31, 0);
        send_stored(c, slot, second, 0, 31, 0);
      end
      for (int t = 0; t < 8; t++) begin
        if (t == slot)
          continue;
        expect_stored(t, open_rounds[t], 8'hFF);
        for (int c = 0; c < 8; c++)
          send_stored(c, t, open_rounds[t], 1, 31, 0);
      end
      wait_done(8000, step);
      check_counters(8'h00, 0, 0, 32'd0, 8'h00, "held rows");

      // Every link sends the slots in one order, so they complete and leave in that order
      order = results;
      for (int k = -2; k < 8; k++) begin
        int expected_slot;
        expected_slot = k < 0 ? slot : k;
        if (k == slot)
          continue;
        if (order >= result_slot_log.size() || result_slot_log[order] != expected_slot)
          fail($sformatf("result %0d is not of slot %0d", order - results, expected_slot));
        order++;
      end

      // Out of the current mask in an IDLE slot
      reg_write(MASK_ADDRESS, {24'd0, members});
      settle();
      for (int c = 0; c < 8; c++)
        if (outside[c])
          send_stored(c, slot, second, 0, 0, 0);
      wait_links_idle(1000, step, idle_edge);
      wait_snapshot(idle_edge);
      check_counters(outside, 0, 0, 32'd0, 8'h00, "IDLE slot");
      configure(8'hFF, 24'(rules_limit));
      settle();
    endtask

    static task protocol_rules();
      configure(8'hFF, 24'(rules_limit));
      wait_core(200);
      for (int slot = 0; slot < 8; slot++) begin
        protocol_give_up(slot);
        protocol_repeats(slot);
      end
      protocol_non_members(0, 8'h55);
      protocol_non_members(3, 8'hAA);
      protocol_non_members(7, 8'h55);
      protocol_non_members(4, 8'hAA);
    endtask

    static task test_protocol();
      watchdog_limit = 150000;
      bring_up(8'hFF, 24'd4096);
      protocol_skipped_row();
      protocol_endless_resend();
      protocol_lone_halves();
      protocol_removed_child();
      protocol_round_ahead();
      protocol_ready_order();
      protocol_open_together();
      protocol_different_speeds();
      foreach (protocol_scenarios[k])
        run_scenario(protocol_scenarios[k]);
      protocol_rules();
    endtask

    // Resets

    static task reset_parent_stalled();
      logic [31:0] status;
      int          waited;

      step          = "core reset with a row waiting";
      accept_budget = 0;
      queue_rounds(4, 0, 8'hFF);
      waited = 0;
      while (parent_valid_now !== 1'b1 && waited < 4000) begin
        @(core_tick);
        waited++;
      end
      if (parent_valid_now !== 1'b1)
        fail("no result row ever waited on the parent port");
      wait_core(40);
      core_reset_pulse(1);
      accept_budget = -1;
      expect_no_credit(300, "after a core reset with CTRL.ENABLE set");
      settle();
      reg_read(STATUS_ADDRESS, status);
      if (status[2:0] !== 3'b100)
        fail($sformatf("STATUS %08h after a core reset, expected CFG_VALID alone", status));

      // Restart with flits waiting
      step          = "restart after a core reset";
      record_timing = 1;
      for (int c = 0; c < 8; c++) begin
        flit_edges[c].delete();
        credit_edges[c].delete();
      end
      queue_rounds(6, 0, 8'hFF);
      arm_and_enable(step);
      wait_done(6000, step);
      record_timing = 0;
      for (int c = 0; c < 8; c++)
        if (flit_edges[c].size() == 0 || credit_edges[c].size() == 0 || flit_edges[c][0] != credit_edges[c][0] + 2)
          fail($sformatf("child %0d did not send in the first cycle that its credit allowed", c));
      expect_counters(8'h00, 0, 0, 32'd0, 8'h00, "after the restart");
    endtask

    static task reset_mid_fill();
      int round;

      step  = "core reset in mid-fill";
      round = store_random_round();
      for (int c = 0; c < 8; c++)
        send_stored(c, 4, round, 0, 16, 0);
      wait_sent(2000, step);
      core_reset_pulse(0);

      // 31 rows must not release
      round = store_random_round();
      for (int c = 0; c < 8; c++)
        send_stored(c, 4, round, 0, 30, 0);
      arm_and_enable(step);
      wait_sent(2000, step);
      wait_core(400);
      expect_stored(4, round, 8'hFF);
      for (int c = 0; c < 8; c++)
        send_stored(c, 4, round, 31, 31, 0);
      wait_done(3000, step);
    endtask

    static task reset_fabric_traffic();
      ahb_response_t response;
      logic [31:0]   status;
      int unsigned   rows_before;
      int            ticket;

      step        = "fabric reset in mid-traffic";
      rows_before = result_rows_total;
      queue_rounds(12, 0, 8'hFF);
      while (result_rows_total < rows_before + 40)
        @(core_tick);
      fork
        fabric_reset_pulse();
        begin
          wait_fabric(2);
          ticket = ahb_push(0, ID_ADDRESS, '0, 0);
          ahb_wait(ticket, response);
          if (!response.error)
            fail("a read during the fabric reset was answered OKAY");
        end
      join
      reg_expect(CTRL_ADDRESS, 32'd0, "CTRL after a fabric reset");
      reg_expect(MASK_ADDRESS, 32'd0, "MASK after a fabric reset");
      reg_expect(TIMEOUT_ADDRESS, 32'd0, "TIMEOUT after a fabric reset");
      reg_read(STATUS_ADDRESS, status);
      if (status[STATUS_CFG_VALID] !== 1'b0)
        fail("CFG_VALID set after a fabric reset");
      settle();
      reg_read(STATUS_ADDRESS, status);
      if (status[2:0] !== 3'b011)
        fail($sformatf("STATUS %08h after a fabric reset, expected ARMED and ENABLED", status));
      wait_done(20000, "traffic after a fabric reset");

      step = "traffic after reprogramming";
      configure(8'hFF, 24'd4096);
      reg_write(CTRL_ADDRESS, 32'd1);
      settle();
      queue_rounds(4, 3, 8'hFF);
      wait_done(6000, step);
    endtask

    static task reset_both();
      logic [31:0] status;

      step = "both resets in mid-traffic";
      queue_rounds(3, 5, 8'hFF);
      wait_core(300);
      both_resets_pulse();
      reg_expect(CTRL_ADDRESS, 32'd0, "CTRL after both resets");
      reg_expect(MASK_ADDRESS, 32'd0, "MASK after both resets");
      reg_expect(TIMEOUT_ADDRESS, 32'd0, "TIMEOUT after both resets");
      settle();
      reg_read(STATUS_ADDRESS, status);
      if (status !== 32'd0)
        fail($sformatf("STATUS %08h after both resets", status));
      expect_no_credit(100, "after both resets");
      bring_up(8'hFF, 24'd4096);
      queue_rounds(3, 2, 8'hFF);
      wait_done(6000, "traffic after both resets");
    endtask

    // Transfers selected at e0 + 2 to e1 + 1 get ERROR, where e0 and e1 are the first edges at which
    // fab_rst_n is sampled low and high again.
    static task reset_bus_window();
      ahb_response_t response;
      logic [31:0]   data;
      int            first_low;
      int            first_high;
      int            selected;
      int            ticket;
      bit            error_expected;

      for (int offset = -6; offset <= 3; offset++) begin
        for (int pass = 0; pass < 2; pass++) begin
          bit write;
          logic [31:0] pattern;
          write   = pass != 0;
          step    = $sformatf("%s selected %0d edges from the end of the fabric reset", write ? "write" : "read",
                              offset);
          pattern = {24'd0, 8'(random_range(1, 255))};
          @(fabric_tick);
          first_low  = int'(fabric_edge) + 4;
          first_high = first_low + 4;
          selected   = first_high + offset;
          ticket     = write ? ahb_push(1, MASK_ADDRESS, pattern, selected) : ahb_push(0, ID_ADDRESS, '0, selected);
          repeat (3) @(fabric_tick);
          fabric_reset_pin = 1'b0;
          repeat (4) @(fabric_tick);
          fabric_reset_pin = 1'b1;
          ahb_wait(ticket, response);
          error_expected = selected >= first_low + 2 && selected <= first_high + 1;
          if (response.error != error_expected)
            fail($sformatf("answered %s", response.error ? "ERROR" : "OKAY"));
          if (!write && !response.error && response.read_data[31:8] !== 24'h415245)
            fail($sformatf("ID reads %08h", response.read_data));
          wait_fabric(3);
          if (write) begin
            reg_read(MASK_ADDRESS, data);
            if (selected >= first_high + 2 && data !== pattern)
              fail($sformatf("MASK reads %08h after a served write of %08h", data, pattern));
            if (selected < first_high + 2 && data !== 32'd0)
              fail($sformatf("MASK reads %08h after a write lost to the reset", data));
          end
        end
      end

      // Traffic on the core's copy
      configure(8'hFF, 24'd4096);
      reg_write(CTRL_ADDRESS, 32'd1);
      settle();
      queue_rounds(2, 0, 8'hFF);
      wait_done(4000, "traffic after the bus window");
    endtask

    static task test_resets();
      watchdog_limit = 300000;
      bring_up(8'hFF, 24'd4096);
      reset_parent_stalled();
      reset_mid_fill();
      run_scenario(11);
      configure(8'hFF, 24'd4096);
      reset_fabric_traffic();
      reset_both();
      reset_bus_window();
      reset_during_transfers();
    endtask

    // Resets during crossings

    // Lone high halves set the error bits of a pattern without touching the tracker
    static task set_error_pattern(logic [7:0] pattern);
      clear(9'h100);
      settle();
      for (int c = 0; c < 8; c++)
        if (pattern[c])
          push_flit(c, 3'd0, 5'd0, 1'b1, {4{random32()}}, 0, 0);
      wait_sent(200, "error pattern");
      settle();
      reg_expect(ERRORS_ADDRESS, {24'd0, pattern}, "ERRORS after lone halves");
    endtask

    // Every read of ERRORS shows zero or the pattern, never a mix, and the pattern comes back
    static task watch_errors(logic [7:0] pattern, bit zero_may_stay, string what);
      logic [31:0] data;
      bit          seen;
      seen = 0;
      for (int k = 0; k < 40; k++) begin
        reg_read(ERRORS_ADDRESS, data);
        if (data !== 32'd0 && data !== {24'd0, pattern})
          fail($sformatf("%s: ERRORS reads %08h, neither 0 nor %02h", what, data, pattern));
        if (data === {24'd0, pattern})
          seen = 1;
      end
      if (!seen && !zero_may_stay)
        fail($sformatf("%s: ERRORS never read %02h again", what, pattern));
    endtask

    static task crossing_probe(int slot, logic [7:0] old_mask, logic [7:0] new_mask, output logic [7:0] taken);
      int round;
      int old_sums;
      int new_sums;
      round    = store_random_round();
      old_sums = sum_stored(round, old_mask);
      new_sums = sum_stored(round, new_mask);
      expect_result(slot, new_sums, old_mask == new_mask ? -1 : old_sums);
      send_round(slot, round, 8'hFF, 0);
      wait_done(3000, "probe round");
      taken = last_round[slot] == old_sums ? old_mask : new_mask;
    endtask

    static task reset_during_transfers();
      logic [7:0] mask;
      logic [7:0] taken;
      logic [7:0] pattern;
      int         fabric_window;
      int         core_window;
      int         old_count;

      configure(8'h0F, 24'd0);
      reg_write(CTRL_ADDRESS, 32'd1);
      settle();
      mask    = 8'h0F;
      pattern = 8'(random_range(1, 255));
      set_error_pattern(pattern);

      // Fabric reset after a MASK write
      fabric_window = 30;
      old_count     = 0;
      for (int offset = 0; offset < fabric_window; offset++) begin
        step = $sformatf("fabric reset %0d fabric cycles after a MASK write", offset);
        reg_write(MASK_ADDRESS, {24'd0, ~mask});
        wait_fabric(offset);
        fabric_reset_pulse();
        watch_errors(pattern, 0, step);
        crossing_probe(offset % 8, mask, ~mask, taken);
        if (taken == mask)
          old_count++;
        mask = taken;
        configure(mask, 24'd0);
        reg_write(CTRL_ADDRESS, 32'd1);
        pattern = 8'(random_range(1, 255));
        set_error_pattern(pattern);
      end
      $display("fabric resets after a MASK write: %0d of %0d kept the old mask", old_count, fabric_window);

      // Core reset after a MASK write
      core_window = 100;
      for (int offset = 0; offset < core_window; offset++) begin
        step = $sformatf("core reset %0d core cycles after a MASK write", offset);
        reg_write(MASK_ADDRESS, {24'd0, ~mask});
        wait_core(offset);
        core_reset_pulse(0);
        watch_errors(pattern, 1, step);
        mask = ~mask;
        begin
          int round;
          round = store_random_round();
          expect_stored(offset % 8, round, mask);
          send_round(offset % 8, round, 8'hFF, 0);
        end
        arm_and_enable(step);
        wait_done(3000, step);
        pattern = 8'(random_range(1, 255));
        set_error_pattern(pattern);
      end
    endtask

    // Random start state
    static task test_resets_random();
      watchdog_limit = 60000;
      bring_up(8'hFF, 24'd4096);
      for (int c = 0; c < 8; c++)
        link_send_percent[c] = random_range(50, 100);
      ready_percent = 80;
      queue_rounds(12, 0, 8'hFF);
      wait_done(12000, "workload from a random start");

      step = "core reset from a random start";
      queue_rounds(4, 4, 8'hFF);
      wait_core(200);
      core_reset_pulse(1);
      queue_rounds(6, 1, 8'hFF);
      arm_and_enable(step);
      wait_done(8000, step);

      step = "fabric reset from a random start";
      queue_rounds(6, 7, 8'hFF);
      wait_core(150);
      fabric_reset_pulse();
      wait_done(8000, step);
      ready_percent = 100;
      expect_counters(8'h00, 0, 0, 32'd0, 8'h00, "random start");
    endtask

    // Register map

    static task test_registers();
      logic [11:0] unmapped [10] = '{12'h02C, 12'h030, 12'h03C, 12'h040, 12'h080, 12'h100, 12'h204, 12'h408,
                                     12'h80C, 12'hFFC};
      logic [11:0] read_only [7] = '{ID_ADDRESS, STATUS_ADDRESS, ERRORS_ADDRESS, ABORTS_ADDRESS, LATE_ADDRESS,
                                     LAST_ABORT_ADDRESS, SLOTS_ADDRESS};
      logic [31:0] id;
      logic [31:0] data;
      logic [31:0] status;
      int          tickets [$];
      int          round;

      watchdog_limit = 40000;

      // Reset values
      step = "reset values";
      reg_read(ID_ADDRESS, id);
      if (id[31:8] !== 24'h415245 || (id[7:0] !== 8'd8 && id[7:0] !== 8'd4))
        fail($sformatf("ID reads %08h", id));
      lanes       = int'(id[7:0]);
      hold_cycles = (lanes == 4) ? 64 : 32;
      for (int a = 4; a <= 12'h28; a += 4)
        reg_expect(12'(a), 32'd0, $sformatf("register %03h after reset", a));
      settle();
      for (int a = 4; a <= 12'h28; a += 4)
        reg_expect(12'(a), 32'd0, $sformatf("register %03h after the first snapshot", a));
      for (int a = 1; a < 4; a++)
        reg_expect(12'(a), id, $sformatf("ID at byte address %03h", a));

      // Read and write masks
      step = "register masks";
      for (int k = 0; k < 4; k++) begin
        logic [31:0] value;
        value = (k == 0) ? 32'hFFFF_FFFF : random32();
        reg_write(MASK_ADDRESS, value);
        reg_expect(MASK_ADDRESS, value & 32'h0000_00FF, "MASK");
        reg_write(TIMEOUT_ADDRESS, value);
        reg_expect(TIMEOUT_ADDRESS, value & 32'h00FF_FFFF, "TIMEOUT");
      end
      foreach (read_only[i]) begin
        reg_read(read_only[i], data);
        reg_write(read_only[i], 32'hFFFF_FFFF);
        reg_expect(read_only[i], data, $sformatf("read-only register %03h after a write", read_only[i]));
      end

      // Unmapped addresses and transfer types
      step = "unmapped addresses";
      reg_write(MASK_ADDRESS, 32'h5A);
      reg_write(TIMEOUT_ADDRESS, 32'h00_1234);
      foreach (unmapped[i]) begin
        reg_write(unmapped[i], 32'hFFFF_FFFF);
        reg_expect(unmapped[i], 32'd0, $sformatf("unmapped address %03h", unmapped[i]));
      end
      reg_expect(MASK_ADDRESS, 32'h5A, "MASK after writes of unmapped addresses");
      reg_expect(TIMEOUT_ADDRESS, 32'h1234, "TIMEOUT after writes of unmapped addresses");
      reg_write(12'h00B, 32'hC3);
      reg_expect(MASK_ADDRESS, 32'hC3, "MASK written at byte address 00B");
      expect_response(ahb_push_special(1, TIMEOUT_ADDRESS, 32'h00AB_CDEF, 3'b000, 2'b10, 1, 0), 0, 0, 0,
                      "byte-sized write");
      reg_expect(TIMEOUT_ADDRESS, 32'h00AB_CDEF, "TIMEOUT after a byte-sized write");
      expect_response(ahb_push_special(1, MASK_ADDRESS, 32'h11, 3'b010, 2'b00, 1, 0), 0, 0, 0, "IDLE transfer");
      expect_response(ahb_push_special(1, MASK_ADDRESS, 32'h22, 3'b010, 2'b01, 1, 0), 0, 0, 0, "BUSY transfer");
      expect_response(ahb_push_special(1, MASK_ADDRESS, 32'h33, 3'b010, 2'b10, 0, 0), 0, 0, 0, "unselected write");
      expect_response(ahb_push_special(1, MASK_ADDRESS, 32'h44, 3'b010, 2'b10, 1, 1), 0, 0, 0,
                      "write while the bus is not ready");
      reg_expect(MASK_ADDRESS, 32'hC3, "MASK after transfers that were not selected");
      expect_response(ahb_push_special(1, MASK_ADDRESS, 32'h66, 3'b010, 2'b11, 1, 0), 0, 0, 0, "SEQ write");
      reg_expect(MASK_ADDRESS, 32'h66, "MASK after a SEQ write");

      // Back-to-back transfers
      step = "back-to-back transfers";
      tickets.delete();
      tickets.push_back(ahb_push(1, MASK_ADDRESS, 32'h81, 0));
      tickets.push_back(ahb_push(0, MASK_ADDRESS, '0, 0));
      tickets.push_back(ahb_push(1, TIMEOUT_ADDRESS, 32'h00_0F00, 0));
      tickets.push_back(ahb_push(1, MASK_ADDRESS, 32'h18, 0));
      tickets.push_back(ahb_push(0, TIMEOUT_ADDRESS, '0, 0));
      tickets.push_back(ahb_push(0, MASK_ADDRESS, '0, 0));
      tickets.push_back(ahb_push(1, CLEAR_ADDRESS, 32'h1FF, 0));
      tickets.push_back(ahb_push(0, CLEAR_ADDRESS, '0, 0));
      tickets.push_back(ahb_push(0, ID_ADDRESS, '0, 0));
      expect_response(tickets[0], 0, 0, 0, "write of MASK");
      expect_response(tickets[1], 0, 32'h81, 1, "MASK read right after its write");
      expect_response(tickets[2], 0, 0, 0, "write of TIMEOUT");
      expect_response(tickets[3], 0, 0, 0, "write of MASK");
      expect_response(tickets[4], 0, 32'h0F00, 1, "TIMEOUT read after two writes");
      expect_response(tickets[5], 0, 32'h18, 1, "MASK read after its second write");
      expect_response(tickets[6], 0, 0, 0, "write of CLEAR");
      expect_response(tickets[7], 0, 32'd0, 1, "CLEAR read right after its write");
      expect_response(tickets[8], 0, id, 1, "ID after back-to-back transfers");

      // CFG_VALID and arming
      step = "CFG_VALID and ARMED";
      reg_write(MASK_ADDRESS, 32'h01);
      reg_write(TIMEOUT_ADDRESS, 32'd0);
      settle();
      reg_expect(STATUS_ADDRESS, 32'd0, "STATUS credits_before the first write of CTRL");
      expect_no_credit(50, "credits_before the first write of CTRL");
      reg_write(CTRL_ADDRESS, 32'hFFFF_FFFF);
      reg_expect(CTRL_ADDRESS, 32'd1, "CTRL after a write of ones");
      reg_read(STATUS_ADDRESS, status);
      if (status[STATUS_CFG_VALID] !== 1'b1)
        fail("CFG_VALID clear right after the first write of CTRL");
      expect_no_credit(300, "enabled but never armed");
      settle();
      reg_expect(STATUS_ADDRESS, 32'h4, "STATUS enabled but never armed");

      reg_write(CTRL_ADDRESS, 32'd0);
      wait_status(STATUS_ARMED, 1'b1, 400, "arming");
      expect_no_credit(50, "armed but disabled");
      settle();
      reg_expect(STATUS_ADDRESS, 32'h5, "STATUS armed and disabled");
      arm_and_enable("enable");
      settle();
      reg_expect(STATUS_ADDRESS, 32'h7, "STATUS armed and enabled");
      for (int c = 0; c < 8; c++)
        if (credits_received[c] != 4)
          fail($sformatf("child %0d got %0d credits after enabling, expected 4", c, credits_received[c]));
      expect_no_credit(100, "four credits given");

      // Credits owed while disabled
      step = "credits owed while disabled";
      round = store_random_round();
      expect_stored(0, round, 8'h01);
      reg_write(CTRL_ADDRESS, 32'd0);
      settle();
      reg_expect(STATUS_ADDRESS, 32'h5, "STATUS after disabling");
      send_stored(0, 0, round, 0, 1, 0);
      wait_sent(100, step);
      expect_no_credit(200, "disabled with four flits returned");
      reg_write(CTRL_ADDRESS, 32'd1);
      wait_core(120);
      if (link_credits[0] != 4)
        fail($sformatf("child 0 holds %0d credits after enabling again, expected 4", link_credits[0]));
      send_stored(0, 0, round, 2, 31, 0);
      wait_done(3000, step);

      // SLOTS during a round
      step = "SLOTS";
      reg_write(MASK_ADDRESS, 32'h03);
      settle();
      round = store_random_round();
      send_stored(0, 3, round, 0, 0, 0);
      settle();
      expect_slot_state(3, SLOT_FILL, "slot 3 after one row");
      accept_budget = 0;
      expect_stored(3, round, 8'h03);
      send_stored(0, 3, round, 1, 31, 0);
      send_stored(1, 3, round, 0, 31, 0);
      wait_sent(1000, step);
      wait_core(150);
      settle();
      expect_slot_state(3, SLOT_DRAIN, "slot 3 waiting for the parent");
      accept_budget = -1;
      wait_done(2000, step);
      settle();
      expect_slot_state(3, SLOT_IDLE, "slot 3 after its last row");

      // CLEAR[8] alone at many phases of the configuration crossing
      for (int k = 0; k < 32; k++) begin
        int unsigned idle_edge;
        step = $sformatf("CLEAR[8] alone, trial %0d", k);
        push_flit(k % 8, 3'(k), 5'(k), 1'b1, {4{random32()}}, 0, 0);
        wait_links_idle(200, step, idle_edge);
        wait_snapshot(idle_edge);
        reg_expect(ERRORS_ADDRESS, 32'(1 << (k % 8)), "ERRORS after a lone half");
        wait_fabric(k);
        clear_alone(9'h100);
        reg_expect(ERRORS_ADDRESS, 32'd0, "ERRORS after CLEAR[8]");
      end

      // CLEAR[8] with other writes in the cycles right after it
      for (int k = 0; k < 4; k++) begin
        int unsigned idle_edge;
        int          tickets [$];
        step = $sformatf("CLEAR[8] with back-to-back writes, pair %0d", k);
        push_flit(k + 2, 3'd5, 5'd3, 1'b1, {4{random32()}}, 0, 0);
        wait_links_idle(200, step, idle_edge);
        wait_snapshot(idle_edge);
        reg_expect(ERRORS_ADDRESS, 32'(1 << (k + 2)), "ERRORS after a lone half");
        tickets.delete();
        if (k == 3)
          tickets.push_back(ahb_push(1, MASK_ADDRESS, 32'h03, 0));
        tickets.push_back(ahb_push(1, CLEAR_ADDRESS, 32'h100, 0));
        case (k)
          0: tickets.push_back(ahb_push(1, MASK_ADDRESS, 32'h03, 0));
          1: tickets.push_back(ahb_push(1, CLEAR_ADDRESS, 32'h001, 0));
          2: begin
            tickets.push_back(ahb_push(1, TIMEOUT_ADDRESS, 32'd0, 0));
            tickets.push_back(ahb_push(1, MASK_ADDRESS, 32'h03, 0));
          end
          default: tickets.push_back(ahb_push(1, TIMEOUT_ADDRESS, 32'd0, 0));
        endcase
        foreach (tickets[i])
          expect_response(tickets[i], 0, 0, 0, step);
        wait_core(200);
        wait_fabric(1);
        reg_expect(ERRORS_ADDRESS, 32'd0, "ERRORS after CLEAR[8]");
      end

      // CLEAR[8] and a CLEAR of one child in consecutive data phases act as one merged command. The pair
      // starts at twelve fabric phases, more than a configuration transfer lasts, because a trial whose word
      // is loaded right at the second write sends CLEAR[8] without the merge and shows nothing.
      for (int k = 0; k < 12; k++) begin
        int unsigned idle_edge;
        int          tickets [$];
        step = $sformatf("CLEAR[8] merged with a later CLEAR, trial %0d", k);
        push_flit(k % 8, 3'(k), 5'(k), 1'b1, {4{random32()}}, 0, 0);
        wait_links_idle(200, step, idle_edge);
        wait_snapshot(idle_edge);
        reg_expect(ERRORS_ADDRESS, 32'(1 << (k % 8)), "ERRORS after a lone half");
        wait_fabric(k);
        tickets.delete();
        tickets.push_back(ahb_push(1, CLEAR_ADDRESS, 32'h100, 0));
        tickets.push_back(ahb_push(1, CLEAR_ADDRESS, 32'(1 << ((k + 3) % 8)), 0));
        foreach (tickets[i])
          expect_response(tickets[i], 0, 0, 0, step);
        wait_core(200);
        wait_fabric(1);
        reg_expect(ERRORS_ADDRESS, 32'd0, "ERRORS after CLEAR[8] and a CLEAR of one child");
      end

      // CLEAR written while the configuration is invalid acts once it is valid again
      step = "CLEAR[8] before the configuration is valid";
      begin
        int unsigned idle_edge;
        push_flit(6, 3'd2, 5'd9, 1'b1, {4{random32()}}, 0, 0);
        wait_links_idle(200, step, idle_edge);
        fabric_reset_pulse();
        wait_snapshot(core_edge);
        reg_expect(ERRORS_ADDRESS, 32'h40, "ERRORS after a fabric reset");
        clear_alone(9'h100);
        reg_expect(ERRORS_ADDRESS, 32'h40, "ERRORS after CLEAR[8] with the configuration invalid");
        configure(8'h03, 24'd0);
        reg_write(CTRL_ADDRESS, 32'd1);
        wait_core(200);
        wait_fabric(1);
        reg_expect(ERRORS_ADDRESS, 32'h0, "ERRORS once the configuration is valid");
      end
    endtask

    // Crossings with the fabric clock divided from the core clock

    // The two handshakes must not depend on the ratio or the phase of the clocks. Here every fabric edge
    // falls at the same point of a core cycle, and each trial moves that point by a sixteenth of a cycle.
    static task test_crossing();
      watchdog_limit = 60000;
      if (fabric_ratio == 0)
        fail("the crossing run needs +fabric_ratio");
      step = "bring-up at a fixed clock ratio";
      bring_up(8'h0F, 24'd0);
      queue_rounds(2, 0, 8'h0F);
      wait_done(4000, "rounds at a fixed clock ratio");

      for (int k = 0; k < 16; k++) begin
        int unsigned idle_edge;
        step         = $sformatf("status at fabric phase %0d of 16", k);
        fabric_phase = (real'(k) + 0.5) / 16.0;
        wait_fabric(2);
        push_flit(k % 8, 3'(k), 5'(k), 1'b1, {4{random32()}}, 0, 0);
        wait_links_idle(200, step, idle_edge);
        wait_snapshot(idle_edge);
        reg_expect(ERRORS_ADDRESS, 32'(1 << (k % 8)), "ERRORS after a lone half");
        clear_alone(9'h100);
        reg_expect(ERRORS_ADDRESS, 32'd0, "ERRORS after CLEAR[8]");
      end
    endtask

    // SRAM port waits

    static task test_sharing();
      int unsigned alone_latency;
      int unsigned queued_latency;
      int unsigned longest_gap;
      int unsigned results;
      int          round;
      int          rounds [8];
      int          edge_at;
      int          longest_write_wait [8];

      watchdog_limit = 40000;
      bring_up(8'h01, 24'd0);

      // One one-member slot alone
      step  = "one one-member slot";
      round = store_random_round();
      expect_stored(0, round, 8'h01);
      send_stored(0, 0, round, 0, 30, 0);
      wait_sent(1000, step);
      wait_core(10);
      edge_at = int'(core_edge) + 6;
      send_stored_at(0, 0, round, 31, edge_at);
      results = result_rows_total;
      wait_done(2000, step);
      alone_latency = first_result_after(results) - edge_at;

      // Eight slots ready together
      step = "eight one-member slots";
      for (int s = 0; s < 8; s++) begin
        reg_write(MASK_ADDRESS, 32'(1 << s));
        settle();
        rounds[s] = store_random_round();
        send_stored(s, s, rounds[s], 0, 30, 0);
      end
      wait_sent(2000, step);
      wait_core(10);
      edge_at = int'(core_edge) + 6;
      results = result_rows_total;
      for (int s = 0; s < 8; s++) begin
        expect_stored(s, rounds[s], 8'(1 << s));
        send_stored_at(s, s, rounds[s], 31, edge_at);
      end
      longest_result_gap   = 0;
      previous_result_edge = 0;
      wait_done(4000, step);
      queued_latency = first_result_after(results) - edge_at;
      longest_gap    = longest_result_gap;
      for (int s = 0; s < 8; s++)
        if (result_slot_log[result_slot_log.size() - 8 + s] != s)
          fail($sformatf("slot %0d left in place %0d of eight slots ready in one cycle",
                         result_slot_log[result_slot_log.size() - 8 + s], s));
      $display("egress: first result row %0d cycles after the last row alone, %0d with eight slots queued",
               alone_latency, queued_latency);
      $display("egress: longest gap %0d cycles between result rows", longest_gap);
      // A lone one-member slot already waits for its own writes, so seven more slots add at most seven holds.
      if (queued_latency > alone_latency + 7 * hold_cycles)
        fail($sformatf("egress read waited %0d cycles beyond a lone slot, more than %0d for seven slots queued ahead",
                       queued_latency - alone_latency, 7 * hold_cycles));
      if (longest_gap > 1 + 7 * hold_cycles)
        fail($sformatf("gap of %0d cycles between result rows", longest_gap));

      // Writes during seven queued slots
      step = "writes during seven queued slots";
      for (int s = 0; s < 7; s++) begin
        reg_write(MASK_ADDRESS, 32'(1 << s));
        settle();
        rounds[s] = store_random_round();
        send_stored(s, s, rounds[s], 0, 30, 0);
      end
      wait_sent(2000, step);
      reg_write(MASK_ADDRESS, 32'hFF);
      settle();
      rounds[7] = store_random_round();
      for (int c = 0; c < 8; c++)
        send_stored(c, 7, rounds[7], 0, 7, 0);
      wait_sent(1000, step);
      wait_core(20);
      record_timing = 1;
      for (int c = 0; c < 8; c++) begin
        flit_edges[c].delete();
        credit_edges[c].delete();
      end
      edge_at = int'(core_edge) + 6;
      for (int s = 0; s < 7; s++) begin
        expect_stored(s, rounds[s], 8'(1 << s));
        send_stored_at(s, s, rounds[s], 31, edge_at);
      end
      expect_stored(7, rounds[7], 8'hFF);
      for (int c = 0; c < 8; c++)
        send_stored(c, 7, rounds[7], 8, 31, 10);
      wait_done(6000, step);
      record_timing = 0;

      // Credits of row j follow flits 2j and 2j + 1, one per cycle, from the edge after the row left
      for (int c = 0; c < 8; c++) begin
        longest_write_wait[c] = 0;
        for (int j = 0; 2 * j + 1 < flit_edges[c].size() && 2 * j + 1 < credit_edges[c].size(); j++) begin
          int unsigned nominal;
          int          wait_cycles;
          nominal = flit_edges[c][2 * j + 1] + 2;
          if (j > 0 && credit_edges[c][2 * j - 1] + 1 > nominal)
            nominal = credit_edges[c][2 * j - 1] + 1;
          wait_cycles = int'(credit_edges[c][2 * j]) - int'(nominal);
          if (wait_cycles > longest_write_wait[c])
            longest_write_wait[c] = wait_cycles;
          if (credit_edges[c][2 * j + 1] != credit_edges[c][2 * j] + 1)
            fail($sformatf("the second credit of row %0d of child %0d came %0d cycles after the first", j, c,
                           credit_edges[c][2 * j + 1] - credit_edges[c][2 * j]));
        end
        $display("ingress %0d: longest write wait %0d cycles", c, longest_write_wait[c]);
        if (longest_write_wait[c] > (c < 7 ? hold_cycles : 0))
          fail($sformatf("ingress %0d write waited %0d cycles with %0d slots of its SRAM queued", c,
                         longest_write_wait[c], c < 7 ? 1 : 0));
      end
    endtask

    static function void initialize_tests();
      lanes          = 8;
      hold_cycles    = 32;
      scenarios_read = 0;
      polling        = 0;
      lost_seen      = '0;
      scenario_limit = 4096;
      round_store.delete();
    endfunction

    static task run(string test);
      case (test)
        "workload":      test_workload();
        "random":        test_random();
        "fpcases":       test_fpcases();
        "timeout":       test_timeout();
        "protocol":      test_protocol();
        "resets":        test_resets();
        "resets_random": test_resets_random();
        "registers":     test_registers();
        "sharing":       test_sharing();
        "crossing":      test_crossing();
        default:         fail($sformatf("unknown test %s", test));
      endcase
    endtask

  endclass

endpackage
