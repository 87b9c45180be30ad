diff -ru a/tb/shiraz_wdb_tb.sv b/tb/shiraz_wdb_tb.sv
--- a/tb/shiraz_wdb_tb.sv	2026-12-21 19:01:45.732606746 +0000
+++ b/tb/shiraz_wdb_tb.sv	2026-12-21 19:56:50.114109468 +0000
@@ -399,6 +399,36 @@
       @(hcycle_done);
   endtask
 
+  // Core cycle k is counted at the falling edge k periods from time zero, half a period after the rising edge
+  // that starts it
+  function automatic real cycle_start(longint k);
+    return (real'(k) - 0.5) * core_period;
+  endfunction
+
+  // Core cycles that start around a time
+  function automatic longint first_cycle_from(real start);
+    longint k;
+    k = longint'(start / core_period);
+    while (cycle_start(k) < start)
+      k++;
+    while (cycle_start(k - 1) >= start)
+      k--;
+    return k;
+  endfunction
+
+  function automatic longint last_cycle_to(real start);
+    longint k;
+    k = first_cycle_from(start);
+    if (cycle_start(k) > start)
+      k--;
+    return k;
+  endfunction
+
+  // Falling hclk edge that counts hclk cycle j
+  function automatic real hcycle_time(longint j);
+    return HCLK_PHASE + HCLK_PERIOD / 2.0 + real'(j - 1) * HCLK_PERIOD;
+  endfunction
+
   // Core cycle: sample, pair responses, step the model, compare, drive
 
   function automatic void sample_core_outputs();
@@ -703,7 +733,8 @@
           request = release_driven[k - 2];
         release_driven.delete(k - 2);
       end
-      model.step(k - 1, op_valid, op, request, commit, expected_status, result);
+      model.step(k - 1, op_valid, op, request, commit, expected_status, result, cycle_start(k));
+      model.update_causes($realtime);
       if (request.valid) begin
         if (expect_release.exists(k - 2) && expect_release[k - 2] != result)
           fail($sformatf("release of slot %0d v%0d in cycle %0d: model gives %s, directed case expects %s",
@@ -730,6 +761,7 @@
     if (k == core_rise) begin
       core_rst_n = 1'b1;
       core_reset_end_time = $realtime + 2.0 * core_period;
+      model.make_clears_lossy(cycle_start(core_rise + 2) - model.clear_end(0.0));
     end
     drive_ports(k);
   endfunction
@@ -843,6 +875,12 @@
     endcase
   endfunction
 
+  function automatic bit counter_matches(wdb_counters_t value, bit [11:0] addr, bit [31:0] data);
+    if (addr[11:2] == ADDR_ERROR_CAUSE[11:2])
+      return ((value.error_cause ^ data) & ~value.error_cause_either) == 32'd0;
+    return counter_field(value, addr) == data;
+  endfunction
+
   // A snapshot read must equal a value the counters held within the staleness bound
   function automatic void check_counter_read(bit [11:0] addr, bit [31:0] value);
     real window_start;
@@ -862,7 +900,7 @@
     for (int i = 0; i < history_time.size(); i++) begin
       real interval_end;
       interval_end = (i + 1 < history_time.size()) ? history_time[i + 1] : now + 1.0;
-      if (interval_end >= window_start && history_time[i] <= now && counter_field(history_value[i], addr) == value) begin
+      if (interval_end >= window_start && history_time[i] <= now && counter_matches(history_value[i], addr, value)) begin
         found = 1'b1;
         if (interval_end > now)
           age = 0.0;
@@ -881,6 +919,29 @@
     if (!found)
       fail($sformatf("AHB read of %03h returned %08h, current value %08h, no value of the last %0.1f hclk cycles",
                      addr, value, counter_field(model.counters(), addr), (now - window_start) / HCLK_PERIOD));
+
+    // Check the cleared causes against the read bound of their clears
+    if (addr[11:2] == ADDR_ERROR_CAUSE[11:2]) begin
+      bit [3:0] due;
+      due = model.causes_due_clear(now - HCLK_PERIOD / 2.0);
+      if ((value[3:0] & due) != 4'd0)
+        fail($sformatf("ERROR_CAUSE read %08h: bits %04b still set 15 hclk cycles after a clear with no later event",
+                       value, value[3:0] & due));
+    end
+  endfunction
+
+  // A clear completed from 13 ns before an internal reset edge until that edge may be lost to the reset, so the
+  // model treats it as lossy
+  function automatic bit clear_near_core_reset(real written);
+    real reset_end;
+    reset_end = cycle_start(core_rise + 2);
+    return written > reset_end - model.clear_end(0.0) && written <= reset_end + core_period;
+  endfunction
+
+  function automatic bit clear_near_hclk_reset(real written);
+    real reset_start;
+    reset_start = hcycle_time(hclk_fall) + 1.5 * HCLK_PERIOD;
+    return written > reset_start - model.clear_end(0.0) && written <= reset_start + HCLK_PERIOD;
   endfunction
 
   function automatic void ahb_complete(ahb_item_t item, bit [31:0] rdata);
@@ -889,6 +950,13 @@
         control_model = item.wdata[4:0];
         control_settled_time = $realtime + HCLK_PERIOD / 2.0 + ENABLE_DELAY_CYCLES * core_period;
       end
+
+      // Hand a clear to the model with the edge that completes its data phase
+      if (item.addr[11:2] == ADDR_ERROR_CAUSE[11:2]) begin
+        real written;
+        written = $realtime + HCLK_PERIOD / 2.0;
+        model.clear_causes(written, item.wdata[3:0], clear_near_core_reset(written) || clear_near_hclk_reset(written));
+      end
     end else begin
       case (item.addr[11:2])
         10'd0: begin
@@ -985,8 +1053,10 @@
       bus_consumed = 1'b1;
     end
 
-    if (j == hclk_fall)
+    if (j == hclk_fall) begin
       hrst_n = 1'b0;
+      model.make_clears_lossy(hcycle_time(hclk_fall) + 1.5 * HCLK_PERIOD - model.clear_end(0.0));
+    end
     if (j == hclk_rise)
       hrst_n = 1'b1;
   endfunction
@@ -1512,6 +1582,424 @@
     $display("progress: released all 128 lines against merges in cycles n+1..n+7, each reopened at the next version");
   endtask
 
+  // ERROR_CAUSE clear cases
+
+  // Slots that only these cases use: 124 is kept open with a partial sector, 125 and 127 stay free, 126 takes the
+  // malformed beats and 123 the stale ones
+  localparam bit [6:0] SLOT_STALE = 7'd123;
+  localparam bit [6:0] SLOT_NOT_FULL = 7'd124;
+  localparam bit [6:0] SLOT_BUSY = 7'd125;
+  localparam bit [6:0] SLOT_MALFORMED = 7'd126;
+  localparam bit [6:0] SLOT_NOT_OPEN = 7'd127;
+
+  task automatic cause_slots_ready();
+    if (slot_state(SLOT_NOT_FULL) != SLOT_OPEN) begin
+      send(make_beat(1, SLOT_NOT_FULL, slot_version(SLOT_NOT_FULL), 1'b0, 3'd0, 32'h0000_00ff), cycle + 1);
+      wait_quiet();
+    end
+  endtask
+
+  // Make one event of cause bit b whose cycle, as the snapshot bounds define it, is cycle k
+  function automatic void cause_event(int b, longint k);
+    wdb_op_t op;
+    case (b)
+      0: begin
+        op = make_beat(0, SLOT_MALFORMED, slot_version(SLOT_MALFORMED), 1'b0, 3'd7, 32'h0000_0010);
+        expect_commit[op.id] = 1'b0;
+        expect_response_cycle[op.id] = k;
+        send(op, k - RESPONSE_MIN);
+      end
+      1: release_expect(k - 2, SLOT_NOT_OPEN, slot_version(SLOT_NOT_OPEN) + 3'd4, RELEASE_NOT_OPEN);
+      2: release_expect(k - 2, SLOT_NOT_FULL, slot_version(SLOT_NOT_FULL), RELEASE_NOT_FULL);
+      default: begin
+        release_expect(k - 3, SLOT_NOT_OPEN, slot_version(SLOT_NOT_OPEN) + 3'd4, RELEASE_NOT_OPEN);
+        release_expect(k - 2, SLOT_BUSY, slot_version(SLOT_BUSY), RELEASE_BUSY);
+      end
+    endcase
+  endfunction
+
+  task automatic set_causes(bit [3:0] bits);
+    cause_slots_ready();
+    for (int b = 0; b < 4; b++)
+      if (bits[b])
+        cause_event(b, cycle + 12 + 8 * b);
+    wait_quiet();
+  endtask
+
+  // Read ERROR_CAUSE once the snapshot can hold only values from after the last event
+  task automatic read_cause_settled(output bit [31:0] data);
+    wait_hcycle(hcycle + 2 * SNAPSHOT_BOUND_HCLK);
+    ahb_read(ADDR_ERROR_CAUSE, data);
+  endtask
+
+  function automatic void check_write_edge(int id, real written);
+    real taken;
+    taken = ahb_time[id] + HCLK_PERIOD / 2.0;
+    if (taken < written - 0.01 || taken > written + 0.01)
+      fail($sformatf("ERROR_CAUSE write completed at %0.3f ns, the case planned %0.3f ns", taken, written));
+  endfunction
+
+  // Raise STALE_COUNT in every core cycle for about 60 ns, on the other channel from the malformed beats
+  task automatic start_stale_beats();
+    for (int n = 0; n < 70; n++) begin
+      wdb_op_t op;
+      op = make_beat(3, SLOT_STALE, slot_version(SLOT_STALE) + 3'd1, 1'b0, 3'd0, 32'h0000_000f);
+      expect_commit[op.id] = 1'b0;
+      send(op, cycle + 2);
+    end
+  endtask
+
+  // Post a clear for hclk cycle j0 between reads of STALE_COUNT in every cycle around it. While stale beats run,
+  // the reads show the edges that reloaded the copy, which are the edges on which the snapshot request toggles.
+  function automatic int post_clear_between_reads(bit [3:0] bits, longint j0, ref int stale_ids[9]);
+    int write_id;
+    for (int n = 0; n < 3; n++)
+      stale_ids[n] = ahb_post(1'b0, ADDR_STALE_COUNT, 32'd0, 3'd2, 1'b1, 2'b10, j0 - 3);
+    write_id = ahb_post(1'b1, ADDR_ERROR_CAUSE, {28'd0, bits}, 3'd2, 1'b1, 2'b10, j0 - 3);
+    for (int n = 3; n < 9; n++)
+      stale_ids[n] = ahb_post(1'b0, ADDR_STALE_COUNT, 32'd0, 3'd2, 1'b1, 2'b10, j0 - 3);
+    return write_id;
+  endfunction
+
+  // Count the cycles from the clear's edge to the next reload edge, 0 when the clear lands on one. Read n of
+  // STALE_COUNT ends n-3 cycles after the clear's edge.
+  function automatic int reload_position(int stale_ids[9]);
+    for (int m = 0; m < 5; m++)
+      if (ahb_result[stale_ids[m + 4]] != ahb_result[stale_ids[m + 3]])
+        return m;
+    fail("no reload of STALE_COUNT seen in the five hclk cycles after a clear");
+    return -1;
+  endfunction
+
+  // Writes of zeros, of bits 31:4 only, to other addresses, and cycles that are no transfer clear nothing
+  task automatic clear_nothing_case();
+    bit [31:0] data;
+    int        last;
+    set_causes(4'hf);
+    void'(ahb_post(1'b1, ADDR_ERROR_CAUSE, 32'h0000_0000));
+    void'(ahb_post(1'b1, ADDR_ERROR_CAUSE, 32'hffff_fff0));
+    void'(ahb_post(1'b1, 12'h014, 32'h0000_000f));
+    void'(ahb_post(1'b1, ADDR_CONTROL, 32'h0000_001f));
+    void'(ahb_post(1'b1, ADDR_ERROR_CAUSE, 32'h0000_000f, 3'd2, 1'b0, 2'b10));
+    void'(ahb_post(1'b1, ADDR_ERROR_CAUSE, 32'h0000_000f, 3'd2, 1'b1, 2'b00));
+    void'(ahb_post(1'b1, ADDR_ERROR_CAUSE, 32'h0000_000f, 3'd2, 1'b1, 2'b01));
+    for (int i = 0; i < 4; i++)
+      last = ahb_post(1'b0, ADDR_ERROR_CAUSE, 32'd0);
+    ahb_wait(last);
+    read_cause_settled(data);
+    if (data != 32'hf)
+      fail($sformatf("ERROR_CAUSE %08h after writes that clear nothing, expected 0000000f", data));
+    $display("progress: writes of zero, of bits 31:4, to other addresses and idle cycles left ERROR_CAUSE at %08h",
+             data);
+  endtask
+
+  // Clear all four causes with one write whose edge moves through the reload interval. The sweep goes on until a
+  // write has landed on a reload edge and at least three places in the interval have been seen.
+  task automatic clear_sweep_case();
+    int  positions[5];
+    int  places;
+    real slowest;
+    slowest = 0.0;
+    places = 0;
+    foreach (positions[m])
+      positions[m] = 0;
+    for (int i = 0; i < 16 && !(i >= 6 && positions[0] > 0 && places >= 3); i++) begin
+      longint    j0;
+      real       written;
+      int        write_id;
+      int        stale_ids[9];
+      int        cause_ids[12];
+      int        position;
+      real       clear_read;
+      bit [31:0] data;
+
+      // Set every cause and start the stale beats
+      set_causes(4'hf);
+      read_cause_settled(data);
+      if (data != 32'hf)
+        fail($sformatf("ERROR_CAUSE %08h before the clear, expected 0000000f", data));
+      start_stale_beats();
+
+      // Read STALE_COUNT in every cycle around the write, then ERROR_CAUSE until past the bound
+      j0 = hcycle + 20 + (3 * i) % 5;
+      written = hcycle_time(j0) + 1.5 * HCLK_PERIOD;
+      write_id = post_clear_between_reads(4'hf, j0, stale_ids);
+      foreach (cause_ids[n])
+        cause_ids[n] = ahb_post(1'b0, ADDR_ERROR_CAUSE, 32'd0, 3'd2, 1'b1, 2'b10, j0 - 3);
+      ahb_wait(cause_ids[11]);
+      check_write_edge(write_id, written);
+      wait_quiet();
+      position = reload_position(stale_ids);
+      if (position >= 0) begin
+        if (positions[position] == 0)
+          places++;
+        positions[position]++;
+      end
+
+      // Reads ending 15 hclk cycles or more after the write must show every cause clear
+      clear_read = -1.0;
+      foreach (cause_ids[n]) begin
+        if (ahb_result[cause_ids[n]] != 32'd0)
+          clear_read = -1.0;
+        else if (clear_read < 0.0)
+          clear_read = real'(n + 6) * HCLK_PERIOD;
+        if (n + 6 >= 15 && ahb_result[cause_ids[n]] != 32'd0)
+          fail($sformatf("ERROR_CAUSE %08h in a read ending %0d hclk cycles after a clear %0d cycles before a reload",
+                         ahb_result[cause_ids[n]], n + 6, position));
+      end
+      if (clear_read > slowest)
+        slowest = clear_read;
+      if (position == 0)
+        $display("progress: clear on a reload edge: causes read clear %0.0f ns after the write", clear_read);
+      else
+        $display("progress: clear during a round, %0d hclk cycles before a reload: causes read clear %0.0f ns later",
+                 position, clear_read);
+    end
+    if (positions[0] == 0)
+      fail("no clear of the sweep completed on a reload edge");
+    $display("progress: clear sweep: %0d writes on a reload edge, %0d %0d %0d %0d at 1 to 4 cycles before one",
+             positions[0], positions[1], positions[2], positions[3], positions[4]);
+    $display("progress: clear sweep: causes read clear at most %0.0f ns after the write (bound 30 ns)", slowest);
+  endtask
+
+  // Clear the four causes with one bit each in consecutive data phases, one of them by byte address and size
+  task automatic clear_back_to_back_case();
+    int        ids[4];
+    int        reads[18];
+    real       cleared[4];
+    bit [31:0] data;
+    set_causes(4'hf);
+    read_cause_settled(data);
+    if (data != 32'hf)
+      fail($sformatf("ERROR_CAUSE %08h before the back-to-back clears, expected 0000000f", data));
+    @(hcycle_done);
+    for (int b = 0; b < 4; b++)
+      ids[b] = ahb_post(1'b1, (b == 2) ? 12'h013 : ADDR_ERROR_CAUSE, 32'(1 << b), (b == 2) ? 3'd0 : 3'd2, 1'b1,
+                        (b == 0) ? 2'b10 : 2'b11, hcycle + 2);
+    foreach (reads[n])
+      reads[n] = ahb_post(1'b0, ADDR_ERROR_CAUSE, 32'd0, 3'd2, 1'b1, 2'b10, hcycle + 2);
+    ahb_wait(reads[17]);
+    for (int b = 1; b < 4; b++)
+      if (ahb_time[ids[b]] != ahb_time[ids[b - 1]] + HCLK_PERIOD)
+        fail($sformatf("back-to-back clear of cause %0d did not follow the one before it", b));
+
+    // Note when each bit reads clear for good
+    for (int b = 0; b < 4; b++) begin
+      cleared[b] = -1.0;
+      foreach (reads[n])
+        if (ahb_result[reads[n]][b])
+          cleared[b] = -1.0;
+        else if (cleared[b] < 0.0)
+          cleared[b] = ahb_time[reads[n]] - ahb_time[ids[b]] - HCLK_PERIOD;
+    end
+    if (ahb_result[reads[17]] != 32'd0)
+      fail($sformatf("ERROR_CAUSE %08h after four back-to-back clears, expected 00000000", ahb_result[reads[17]]));
+    $display("progress: back-to-back clears: causes 0 to 3 read clear %0.0f %0.0f %0.0f %0.0f ns after their writes",
+             cleared[0], cleared[1], cleared[2], cleared[3]);
+  endtask
+
+  // Put a cause event before, inside and after the window around a clear of its bit, and check the final read.
+  // The event just after the window is repeated until its clear has waited two or more cycles for its round,
+  // because that clear is applied latest.
+  task automatic cause_window_case();
+    int outcomes[3][2];
+    foreach (outcomes[side, value])
+      outcomes[side][value] = 0;
+    for (int b = 0; b < 4; b++) begin
+      int tries;
+      bit waited;
+      tries = 0;
+      waited = 1'b0;
+      for (int position = 0; position < 7; position++) begin
+        longint    j0;
+        longint    k;
+        real       written;
+        real       offset;
+        int        id;
+        int        stale_ids[9];
+        int        round_wait;
+        int        side;
+        bit [31:0] data;
+        cause_slots_ready();
+        start_stale_beats();
+        @(hcycle_done);
+        j0 = hcycle + 16;
+        written = hcycle_time(j0) + 1.5 * HCLK_PERIOD;
+
+        // Pick the event's cycle: before, at both edges of the window and inside it, then after it
+        case (position)
+          0: k = first_cycle_from(written - 4.0);
+          1: k = last_cycle_to(model.event_cleared_until(written));
+          2: k = last_cycle_to(model.event_cleared_until(written)) + 1;
+          3: k = first_cycle_from(written + 6.0);
+          4: k = first_cycle_from(model.event_kept_from(written)) - 1;
+          5: k = first_cycle_from(model.event_kept_from(written));
+          default: k = first_cycle_from(written + 16.0);
+        endcase
+        cause_event(b, k);
+        id = post_clear_between_reads(4'(1 << b), j0, stale_ids);
+        ahb_wait(stale_ids[8]);
+        check_write_edge(id, written);
+        wait_quiet();
+        read_cause_settled(data);
+        round_wait = reload_position(stale_ids);
+
+        // Judge the final read by the event's place against the window
+        offset = model.cause_event_start[b] - written;
+        side = (offset <= core_period) ? 0 : ((offset >= model.event_kept_from(0.0)) ? 2 : 1);
+        if (side == 0 && data[b])
+          fail($sformatf("cause %0d event %0.2f ns after its clear, before the window, reads set; it must read clear",
+                         b, offset));
+        if (side == 2 && !data[b])
+          fail($sformatf("cause %0d event %0.2f ns after a clear that waited %0d cycles, after the window, %s",
+                         b, offset, round_wait, "reads clear; it must read set"));
+        outcomes[side][data[b]]++;
+
+        // Repeat the event just after the window until its clear has waited long
+        if (position == 5) begin
+          tries++;
+          if (round_wait >= 2)
+            waited = 1'b1;
+          else if (tries < 8)
+            position--;
+        end
+      end
+      if (!waited)
+        fail($sformatf("no clear of cause %0d waited two cycles for its round before an event just after its window",
+                       b));
+      $display("progress: cause %0d events around its clear checked, %0d tries just after the window", b, tries);
+    end
+    $display("progress: cause events against a clear: %0d before the window read clear, %0d after it read set",
+             outcomes[0][0], outcomes[2][1]);
+    $display("progress: cause events inside the window: %0d read set, %0d read clear", outcomes[1][1],
+             outcomes[1][0]);
+  endtask
+
+  // Random traffic with illegal releases and malformed beats while causes are cleared at random
+  bit clear_writer_on;
+
+  task automatic random_clears_phase(int cycles);
+    int writes;
+    writes = 0;
+    clear_writer_on = 1'b1;
+    fork
+      while (clear_writer_on) begin
+        wait_hcycle(hcycle + $urandom_range(30, 6));
+        if (clear_writer_on) begin
+          void'(ahb_post(1'b1, ADDR_ERROR_CAUSE, 32'($urandom_range(15, 1))));
+          writes++;
+        end
+      end
+    join_none
+    random_on = 1'b1;
+    random_generate = 1'b1;
+    wait_cycles(cycles);
+    clear_writer_on = 1'b0;
+    random_generate = 1'b0;
+    random_on = 1'b0;
+    wait_quiet();
+    check_counters_settled();
+    $display("progress: %0d random clears during illegal traffic checked", writes);
+  endtask
+
+  // Core reset alone with a clear of cause 0 in flight and a malformed beat accepted in the first cycle after the
+  // reset. The clear's edge is placed against the start of that cycle, where the internal reset has fallen.
+  task automatic core_reset_clear_case(real offset, inout int read_clear);
+    longint    fall;
+    longint    rise;
+    longint    j0;
+    real       reset_end;
+    real       written;
+    int        id;
+    bit [31:0] data;
+    bit [31:0] count;
+    wdb_op_t   op;
+    set_causes(4'b0001);
+    fall = cycle + 40;
+    rise = fall + 9;
+    reset_end = cycle_start(rise + 2);
+    j0 = hcycle + 1;
+    while (hcycle_time(j0) + 1.5 * HCLK_PERIOD < reset_end + offset)
+      j0++;
+    written = hcycle_time(j0) + 1.5 * HCLK_PERIOD;
+    for (int n = 0; n < 5; n++)
+      first_accept_after[n] = -1;
+    core_fall = fall;
+    core_rise = rise;
+    core_reset_assert_time = real'(fall) * core_period;
+    core_reset_end_time = 1.0e12;
+    op = make_beat(1, SLOT_MALFORMED, 3'd0, 1'b1, 3'd6, 32'h0000_0f00);
+    expect_commit[op.id] = 1'b0;
+    expect_response_cycle[op.id] = rise + 2 + RESPONSE_MIN;
+    send(op, rise - 2);
+    id = ahb_post(1'b1, ADDR_ERROR_CAUSE, 32'h0000_0001, 3'd2, 1'b1, 2'b10, j0);
+    wait_cycle(rise + 20);
+    wait_quiet();
+    ahb_wait(id);
+    check_write_edge(id, written);
+    if (first_accept_after[1] != rise + 2)
+      fail($sformatf("malformed beat accepted in cycle %0d, not in cycle %0d, the first after the core reset",
+                     first_accept_after[1], rise + 2));
+
+    // Check the count, and the cause against the window
+    read_cause_settled(data);
+    ahb_read(ADDR_ERROR_COUNT, count);
+    if (count != 32'd1)
+      fail($sformatf("ERROR_COUNT %0d after the core reset, expected 1 for the beat accepted in its first cycle",
+                     count));
+    if (written <= reset_end - model.clear_end(0.0) && !data[0])
+      fail($sformatf("cause 0 of a beat after the core reset reads clear, but its clear came %0.1f ns before %s",
+                     reset_end - written, "the reset ended"));
+    if (!data[0] && written < reset_end)
+      read_clear++;
+    $display("progress: clear %0.1f ns from the end of a core reset, malformed beat after it: cause 0 reads %0d",
+             written - reset_end, data[0]);
+  endtask
+
+  // hclk reset alone: clears of causes 0 and 1 in flight across it, a clear of cause 2 held through it, a malformed
+  // beat in the first core cycle after it, and cause 0 cleared again after that. Cause 1 may be cleared or left,
+  // and cause 3, never written, stays set.
+  task automatic hclk_reset_clear_case(int lead, inout int left);
+    longint    fall;
+    longint    k;
+    int        in_flight;
+    int        held;
+    int        again;
+    bit [31:0] data;
+    wdb_op_t   op;
+    set_causes(4'hf);
+    read_cause_settled(data);
+    if (data != 32'hf)
+      fail($sformatf("ERROR_CAUSE %08h before the hclk reset, expected 0000000f", data));
+    @(hcycle_done);
+    fall = hcycle + 10;
+    hclk_fall = fall;
+    hclk_rise = fall + 9;
+    in_flight = ahb_post(1'b1, ADDR_ERROR_CAUSE, 32'h0000_0003, 3'd2, 1'b1, 2'b10, fall - lead);
+    held = ahb_post(1'b1, ADDR_ERROR_CAUSE, 32'h0000_0004, 3'd2, 1'b1, 2'b10, fall + 3);
+    void'(ahb_post(1'b0, ADDR_ERROR_CAUSE, 32'd0, 3'd2, 1'b1, 2'b10, fall + 3));
+    k = first_cycle_from(hcycle_time(hclk_rise) + 1.5 * HCLK_PERIOD);
+    op = make_beat(2, SLOT_MALFORMED, 3'd0, 1'b0, 3'd5, 32'h0000_1000);
+    expect_commit[op.id] = 1'b0;
+    expect_response_cycle[op.id] = k + RESPONSE_MIN;
+    send(op, k);
+    ahb_wait(held);
+    check_write_edge(held, hcycle_time(hclk_rise + 2) + HCLK_PERIOD / 2.0);
+    again = ahb_post(1'b1, ADDR_ERROR_CAUSE, 32'h0000_0001, 3'd2, 1'b1, 2'b10, hclk_rise + 6);
+    ahb_wait(again);
+    read_cause_settled(data);
+    if (data[0])
+      fail("cause 0 still set after the hclk reset, though it was cleared again after it");
+    if (data[2])
+      fail("cause 2 still set after the hclk reset, though its clear was held through the reset");
+    if (!data[3])
+      fail("cause 3 reads clear after the hclk reset, though no write cleared it");
+    if (data[1])
+      left++;
+    $display("progress: clear %0.0f ns before an hclk reset: cause 1 reads %0d after it",
+             hcycle_time(fall) + 1.5 * HCLK_PERIOD - (ahb_time[in_flight] + HCLK_PERIOD / 2.0), data[1]);
+  endtask
+
   // Tests
 
   task automatic test_workload();
@@ -2014,6 +2502,16 @@
     random_release_percent = 30;
     random_illegal_percent = 10;
     random_phase(1500);
+
+    // Cause events before, inside and after the window of a clear
+    ahb_poll_enable = 1'b0;
+    cause_window_case();
+    ahb_poll_enable = 1'b1;
+
+    // Clears during illegal traffic
+    random_lines = 6;
+    random_illegal_percent = 10;
+    random_clears_phase(1200);
   endtask
 
   task automatic test_backpressure();
@@ -2177,6 +2675,13 @@
     hclk_reset_case(10, 1'b1, 5'h1f, 5'h1b, ADDR_OCCUPANCY);
     hclk_reset_case(10, 1'b0, 5'h13, 5'h1f);
     random_phase(300);
+
+    // ERROR_CAUSE clears: idle writes, the reload interval, back-to-back writes
+    ahb_poll_enable = 1'b0;
+    clear_nothing_case();
+    clear_sweep_case();
+    clear_back_to_back_case();
+    ahb_poll_enable = 1'b1;
   endtask
 
   task automatic test_resets();
@@ -2218,6 +2723,25 @@
     wait_cycles(400);
     random_generate = 1'b0;
     wait_quiet();
+
+    // ERROR_CAUSE clears in flight across each reset alone
+    random_on = 1'b0;
+    ahb_poll_enable = 1'b0;
+    begin
+      real offsets[14];
+      int  count;
+      offsets = '{-20.0, -14.0, -10.0, -6.0, -4.0, -3.5, -3.0, -2.5, -2.0, -1.5, -1.0, -0.5, 0.0, 2.0};
+      count = 0;
+      foreach (offsets[i])
+        core_reset_clear_case(offsets[i], count);
+      $display("progress: %0d of %0d clears written before the end of a core reset cleared a cause set after it",
+               count, $size(offsets));
+      count = 0;
+      for (int lead = 1; lead <= 6; lead++)
+        hclk_reset_clear_case(lead, count);
+      $display("progress: %0d of 6 clears in flight across an hclk reset were lost to it", count);
+    end
+    ahb_poll_enable = 1'b1;
   endtask
 
   // Run
@@ -2273,7 +2797,9 @@
       port_blocked_cycles[n] = 0;
       first_accept_after[n] = -1;
     end
-    model = new();
+    core_period = 0.8333;
+    void'($value$plusargs("period_ns=%f", core_period));
+    model = new(core_period, HCLK_PERIOD);
     workload_core_reset();
     random_core_reset();
     history_time.delete();
diff -ru a/tb/wdb_ref_model.sv b/tb/wdb_ref_model.sv
--- a/tb/wdb_ref_model.sv	2026-12-21 19:01:45.732792495 +0000
+++ b/tb/wdb_ref_model.sv	2026-12-21 19:26:40.803615540 +0000
@@ -58,8 +58,17 @@
     bit [31:0] stale_count;
     bit [31:0] error_count;
     bit [31:0] error_cause;
+    bit [31:0] error_cause_either;
   } wdb_counters_t;
 
+  // ERROR_CAUSE clear in flight
+  typedef struct {
+    real      written;
+    bit [3:0] bits;
+    bit [3:0] pending;
+    bit       lossy;
+  } wdb_clear_t;
+
   function automatic bit beat_malformed(bit [31:0] strb, bit [2:0] offset);
     bit [63:0] wide;
     if (strb == 32'd0)
@@ -105,6 +114,13 @@
     bit [3:0]    error_cause;
     int          occupancy[2];
 
+    // ERROR_CAUSE clears in flight. A bit in cause_either may read set or clear, and error_cause holds it set.
+    real         core_period;
+    real         hclk_period;
+    bit [3:0]    cause_either;
+    real         cause_event_start[4];
+    wdb_clear_t  clears[$];
+
     // Event totals for the run summary
     int          commits;
     int          stales;
@@ -114,7 +130,11 @@
     int          illegal_releases;
     int          opens;
 
-    function new();
+    function new(real core_period = 0.8333, real hclk_period = 2.0);
+      this.core_period = core_period;
+      this.hclk_period = hclk_period;
+      for (int b = 0; b < 4; b++)
+        cause_event_start[b] = -1.0e12;
       reset();
     endfunction
 
@@ -141,6 +161,7 @@
       stale_count = 32'd0;
       error_count = 32'd0;
       error_cause = 4'd0;
+      cause_either = 4'd0;
     endfunction
 
     // Drop the lane beats that a core reset cuts off
@@ -177,9 +198,95 @@
       value.stale_count = stale_count;
       value.error_count = error_count;
       value.error_cause = {28'd0, error_cause};
+      value.error_cause_either = {28'd0, cause_either};
       return value;
     endfunction
 
+    // Clear bounds from the write's edge
+
+    function real clear_start(real written);
+      return written + 3.0 * core_period;
+    endfunction
+
+    function real clear_end(real written);
+      return written + 4.0 * hclk_period + 6.0 * core_period;
+    endfunction
+
+    function real event_cleared_until(real written);
+      return written + core_period;
+    endfunction
+
+    function real event_kept_from(real written);
+      return written + 4.0 * hclk_period + 4.0 * core_period;
+    endfunction
+
+    function real read_clear_from(real written);
+      return written + 15.0 * hclk_period;
+    endfunction
+
+    // Set a cause at the start of its event's cycle
+    function void set_cause(int b, real event_start);
+      error_cause[b] = 1'b1;
+      cause_either[b] = 1'b0;
+      cause_event_start[b] = event_start;
+    endfunction
+
+    // Queue a clear at the edge that completed its write
+    function void clear_causes(real written, bit [3:0] bits, bit lossy);
+      wdb_clear_t entry;
+      if (bits == 4'd0)
+        return;
+      entry.written = written;
+      entry.bits = bits;
+      entry.pending = bits;
+      entry.lossy = lossy;
+      clears.push_back(entry);
+    endfunction
+
+    // Mark the clears written after this time that a reset may drop before they are applied
+    function void make_clears_lossy(real after);
+      foreach (clears[i])
+        if (clears[i].written > after && clears[i].pending != 4'd0)
+          clears[i].lossy = 1'b1;
+    endfunction
+
+    // Apply the clears that are due, and mark the bits that a clear in flight may already have cleared
+    function void update_causes(real now);
+      foreach (clears[i]) begin
+        for (int b = 0; b < 4; b++) begin
+          real written;
+          written = clears[i].written;
+          if (!clears[i].pending[b] || now < clear_start(written))
+            continue;
+          if (cause_event_start[b] >= event_kept_from(written)) begin
+            clears[i].pending[b] = 1'b0;
+            continue;
+          end
+          if (error_cause[b])
+            cause_either[b] = 1'b1;
+          if (now < clear_end(written))
+            continue;
+          clears[i].pending[b] = 1'b0;
+          if (!clears[i].lossy && cause_event_start[b] <= event_cleared_until(written)) begin
+            error_cause[b] = 1'b0;
+            cause_either[b] = 1'b0;
+          end
+        end
+      end
+    endfunction
+
+    // Find the bits that a read ending at this time must return clear
+    function bit [3:0] causes_due_clear(real address_end);
+      bit [3:0] due;
+      due = 4'd0;
+      foreach (clears[i])
+        if (!clears[i].lossy && address_end >= read_clear_from(clears[i].written))
+          for (int b = 0; b < 4; b++)
+            if (clears[i].bits[b] && cause_event_start[b] <= event_cleared_until(clears[i].written))
+              due[b] = 1'b1;
+      return due;
+    endfunction
+
     // Base mask row in W
     function bit [63:0] base_row(int p, bit [5:0] line, longint t);
       bit [63:0] row;
@@ -200,7 +307,7 @@
     // One core cycle t: W operations of both channels, then a release lookup, then frees
     function void step(longint t, bit op_valid[2], wdb_op_t op[2], wdb_release_t request,
                        output bit commit[2], output wdb_status_t status[2],
-                       output release_result_e result);
+                       output release_result_e result, input real event_start = 0.0);
       bit        opens_slot[2];
       bit [63:0] new_row[2];
       bit [1:0]  new_valid[2];
@@ -227,7 +334,7 @@
         match = op[p].version == version[p][line];
         if (!op[p].is_fill && beat_malformed(op[p].strb, op[p].offset)) begin
           error_count = error_count + 1;
-          error_cause[0] = 1'b1;
+          set_cause(0, event_start);
           malformed_beats++;
         end else if (!op[p].is_fill && match && state[p][line] == SLOT_FREE) begin
           commit[p] = 1'b1;
@@ -273,16 +380,16 @@
       if (request.valid) begin
         if (last_lookup[lookup_channel] >= t - 3) begin
           result = RELEASE_BUSY;
-          error_cause[3] = 1'b1;
+          set_cause(3, event_start);
         end else begin
           last_lookup[lookup_channel] = t;
           if (state[lookup_channel][lookup_line] != SLOT_OPEN ||
               version[lookup_channel][lookup_line] != request.version) begin
             result = RELEASE_NOT_OPEN;
-            error_cause[1] = 1'b1;
+            set_cause(1, event_start);
           end else if (full[lookup_channel][lookup_line] != 2'b11) begin
             result = RELEASE_NOT_FULL;
-            error_cause[2] = 1'b1;
+            set_cause(2, event_start);
           end else begin
             result = RELEASE_LEGAL;
           end
