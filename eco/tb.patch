--- a/tb/README.rst
+++ b/tb/README.rst
@@ -74,6 +74,12 @@
                                          16 phases a lone half whose error bit must show
                                          in ``ERRORS`` within the snapshot's age, then
                                          ``CLEAR[8]``.
+``+test=saturate``                       ``ABORTS`` and ``LATE`` driven past 0xFFFF by
+                                         aborts and late rows. Both at 0xFFFB, then eight
+                                         aborts and eight late rows in one cycle each,
+                                         more of both, which must leave both at 0xFFFF,
+                                         and ``CLEAR[8]`` with three aborts and five late
+                                         rows counted from zero.
 =======================================  ==================================================
 
 The judging rules in the ``timeout`` and ``protocol`` runs use every child at
@@ -85,6 +91,21 @@
 timed abort after that must leave exactly that many cycles after its expiry
 edge, which lies ``TIMEOUT`` edges after the write of the last accepted row.
 
+The ``saturate`` run needs 65,531 aborts and as many late rows before the
+boundary, so its traffic is chosen for speed. It runs with ``TIMEOUT`` = 2,
+the smallest limit that the interface allows. A slot then opens and aborts
+again every eight cycles, and the abort markers, which leave one a cycle,
+limit the rate to one abort a cycle. Each round is opened by a single row of
+one child. The rows go down from row 30, and each lies below the row before
+it, so that it is taken as the start of a new round (case 5 of the judging
+table after the abort, or case 11 while the slot is still in FILL). A row 30
+after row 0 is dropped without opening, and the rows go on from 29. Late rows
+need a member that was missing at an abort, and a child that is still late at
+the next abort of that slot is lost. So seven slots abort over and over, and
+slot 7 aborts one round at a time while four children pay the 127 late rows
+that each abort leaves them. Both counters reach 0xFFFB after about 72,000
+cycles.
+
 A status check reads the registers no earlier than 100 core cycles and one
 fabric cycle after the event, since the snapshot may be that old. An event
 counts from the credit that the row or half returns, or from the abort
--- a/tb/are_tests_pkg.sv
+++ b/tb/are_tests_pkg.sv
@@ -18,6 +18,15 @@
     static int          known_scenarios = 15;
     static int          rules_limit = 200;
     static int          marker_delay;
+    // The smallest time-out that the interface allows, so that a round aborts soonest
+    static int          counter_limit = 2;
+    static int          boundary_count = 'hFFFB;
+    // Rounds of slot 7 after its late rows, so that all slots finish together
+    static int          late_slot_rounds = 2770;
+    static int          counter_round;
+    static int          opener_row [8];
+    static int          owed_slot [8][$];
+    static int          owed_row [8][$];
 
     // Full-group workload
 
@@ -2075,6 +2084,193 @@
       end
     endtask
 
+    // Saturating status counters
+
+    // Child s opens slot s with row 0 at one edge, so that the slots abort in one cycle and every child is
+    // left late in each of them
+    static task counter_open(logic [7:0] slots, output int expiry);
+      int edge_at;
+      edge_at = int'(core_edge) + 6;
+      for (int s = 0; s < 8; s++) begin
+        if (slots[s]) begin
+          expect_marker(s, 8'hFF);
+          send_stored_at(s, s, counter_round, 0, edge_at);
+        end
+      end
+      expiry = edge_at + 2 + counter_limit;
+    endtask
+
+    // Rows owed after counter_open, paid from the lowest slot up as the markers leave
+    static function void owe_rows(logic [7:0] slots);
+      for (int c = 0; c < 8; c++) begin
+        owed_slot[c].delete();
+        owed_row[c].delete();
+        for (int s = 0; s < 8; s++)
+          if (slots[s])
+            for (int r = (s == c) ? 1 : 0; r < 32; r++) begin
+              owed_slot[c].push_back(s);
+              owed_row[c].push_back(r);
+            end
+      end
+    endfunction
+
+    // The first row at the given edge where it is not 0, the rest as credits allow
+    static function void pay_rows(int child, int rows, int high_edge);
+      for (int k = 0; k < rows && owed_row[child].size() != 0; k++) begin
+        int slot;
+        int row;
+        slot = owed_slot[child].pop_front();
+        row  = owed_row[child].pop_front();
+        if (k == 0 && high_edge != 0)
+          send_stored_at(child, slot, counter_round, row, high_edge);
+        else
+          send_stored(child, slot, counter_round, row, row, 0);
+      end
+    endfunction
+
+    // One child opens every round of a slot with a single row, from row 30 down. Row r leaves the child at
+    // position r + 1, and row r - 1 then opens the next round whether it is judged in FILL (case 11, then
+    // case 10 or 8 once the slot is IDLE) or after the abort (case 5). After row 0 the child is at position 1,
+    // so the next row 30 is dropped without opening and row 29 opens again.
+    static function void queue_openers(int child, int slot, int rounds);
+      for (int k = 0; k < rounds; k++) begin
+        send_stored(child, slot, counter_round, opener_row[slot], opener_row[slot], 0);
+        expect_marker(slot, 8'hFF);
+        if (opener_row[slot] == 0) begin
+          send_stored(child, slot, counter_round, 30, 30, 0);
+          opener_row[slot] = 29;
+        end else begin
+          opener_row[slot]--;
+        end
+      end
+    endfunction
+
+    static task wait_children_idle(logic [7:0] children, int cycles, string what);
+      int waited;
+      bit idle;
+      waited = 0;
+      forever begin
+        idle = 1;
+        for (int c = 0; c < 8; c++)
+          if (children[c] && (link_queue[c].size() != 0 || link_credits[c] != 4))
+            idle = 0;
+        if (idle)
+          return;
+        if (waited >= cycles) begin
+          fail($sformatf("%s: links never idle:%s", what, pending_text()));
+          return;
+        end
+        @(core_tick);
+        waited++;
+      end
+    endtask
+
+    static task read_counter(logic [11:0] address, string name, int expected_value);
+      logic [31:0] data;
+      reg_read(address, data);
+      if (data !== 32'(expected_value))
+        fail($sformatf("%s reads %04h, expected %04h", name, data, expected_value));
+    endtask
+
+    // An abort marker leaves at most once a cycle, and a slot opens and aborts again every eight cycles, so
+    // children 0 to 3 keep seven slots aborting, two slots a child. A child that is still late at the next
+    // abort of its slot is lost, so slot 7 aborts one round at a time while children 4 to 7 pay the 127 late
+    // rows that each abort leaves them, and then it joins the others.
+    static task saturate_bulk();
+      int epochs;
+      int rounds [8];
+      int expiry;
+
+      step      = "both counters up to 0xFFFB";
+      epochs    = (boundary_count + 126) / 127;
+      rounds[7] = late_slot_rounds;
+      for (int s = 0; s < 7; s++)
+        rounds[s] = (boundary_count - epochs - rounds[7] + 6 - s) / 7;
+      for (int s = 0; s < 8; s++)
+        opener_row[s] = 30;
+      for (int k = 0; k < rounds[0]; k++)
+        for (int s = 0; s < 7; s++)
+          if (k < rounds[s])
+            queue_openers(s % 4, s, 1);
+
+      // Late rows in slot 7
+      for (int epoch = 0; epoch < epochs; epoch++) begin
+        int edge_at;
+        wait_children_idle(8'hF0, 1000, step);
+        edge_at = int'(core_edge) + 6;
+        expect_marker(7, 8'hFF);
+        send_stored_at(7, 7, counter_round, 0, edge_at);
+        expiry = edge_at + 2 + counter_limit;
+        for (int c = 4; c < 8; c++) begin
+          int last;
+          // The last round stops at 0xFFFB
+          last = (epoch == epochs - 1 && c == 4) ? 31 - (127 * epochs - boundary_count) : 31;
+          send_stored_at(c, 7, counter_round, c == 7 ? 1 : 0, expiry + 2);
+          send_stored(c, 7, counter_round, c == 7 ? 2 : 1, last, 0);
+        end
+      end
+      queue_openers(7, 7, rounds[7]);
+      wait_done(200000, step);
+      $display("saturate: %0d aborts and %0d late rows in %0d cycles", boundary_count, boundary_count, core_edge);
+    endtask
+
+    static task test_saturate();
+      int          expiry;
+      int          edge_at;
+      int unsigned idle_edge;
+
+      watchdog_limit = 120000;
+      bring_up(8'hFF, 24'(counter_limit));
+      counter_round = store_random_round();
+      saturate_bulk();
+
+      // Children forgotten, counters read
+      clear_alone(9'h0FF);
+      read_counter(ABORTS_ADDRESS, "ABORTS", boundary_count);
+      read_counter(LATE_ADDRESS, "LATE", boundary_count);
+
+      // The first late rows wait in slot 0 until its marker has left, and all eight are dropped in one cycle
+      step = "eight aborts and eight late rows in one cycle across 0xFFFF";
+      counter_open(8'hFF, expiry);
+      owe_rows(8'hFF);
+      for (int c = 0; c < 8; c++)
+        pay_rows(c, 1, expiry + 2);
+      wait_links_idle(1000, step, idle_edge);
+      wait_snapshot(idle_edge);
+      read_counter(ABORTS_ADDRESS, "ABORTS", 16'hFFFF);
+      read_counter(LATE_ADDRESS, "LATE", 16'hFFFF);
+
+      // The rest of slots 0 and 1, which then abort again in one cycle and four times more each. Row 30 comes
+      // first since children 0 and 1 are left at position 1.
+      step = "more of both at 0xFFFF";
+      for (int c = 0; c < 8; c++)
+        pay_rows(c, c < 2 ? 62 : 63, 0);
+      wait_links_idle(1000, step, idle_edge);
+      counter_open(8'h03, expiry);
+      for (int s = 0; s < 2; s++) begin
+        send_stored(s, s, counter_round, 30, 30, 0);
+        opener_row[s] = 29;
+        queue_openers(s, s, 4);
+      end
+      wait_done(1000, step);
+      wait_snapshot(marker_log[$].at_edge);
+      read_counter(ABORTS_ADDRESS, "ABORTS", 16'hFFFF);
+      read_counter(LATE_ADDRESS, "LATE", 16'hFFFF);
+
+      // Counting from zero again
+      step = "CLEAR[8] after saturation";
+      clear_alone(9'h1FF);
+      check_counters(8'h00, 0, 0, 32'd0, 8'h00, step);
+      counter_open(8'h07, expiry);
+      wait_done(1000, step);
+      edge_at = int'(core_edge) + 6;
+      for (int c = 3; c < 8; c++)
+        send_stored_at(c, 0, counter_round, 0, edge_at);
+      wait_links_idle(1000, step, idle_edge);
+      wait_snapshot(idle_edge);
+      check_counters(8'h00, 5, 3, last_abort_word(2, 8'hFF), 8'h00, "three aborts and five late rows after CLEAR[8]");
+    endtask
+
     static function void initialize_tests();
       lanes          = 8;
       hold_cycles    = 32;
@@ -2097,6 +2293,7 @@
         "registers":     test_registers();
         "sharing":       test_sharing();
         "crossing":      test_crossing();
+        "saturate":      test_saturate();
         default:         fail($sformatf("unknown test %s", test));
       endcase
     endtask
