--- a/tb/ohp_model_pkg.sv
+++ b/tb/ohp_model_pkg.sv
@@ -196,6 +196,15 @@
       return frame_locked;
     endfunction
 
+    // the top's pins read CR and CA only while calendar lock holds
+    function bit pin_request();
+      return request && calendar_locked;
+    endfunction
+
+    function bit pin_acknowledge();
+      return acknowledge && calendar_locked;
+    endfunction
+
     function logic [7:0] status_bits(bit arm);
       return {arm, remote_fault, acknowledge, request, in_use, calendar_locked, multiframe_locked, frame_locked};
     endfunction
--- a/tb/ohp_tb.sv
+++ b/tb/ohp_tb.sv
@@ -408,6 +408,10 @@
   track_t locked_track [16];
   track_t request_track [16];
   track_t acknowledge_track [16];
+  longint unlocked_cycles [16];
+  bit unlocked_mismatch [16];
+  longint unlocked_mismatches;
+  int arm_reads;
   int crc_base [16];
   int loss_base [16];
   longint window_start_ps;
@@ -477,6 +481,8 @@
       locked_track[i] = '{0, 0, 0.0};
       request_track[i] = '{0, 0, 0.0};
       acknowledge_track[i] = '{0, 0, 0.0};
+      unlocked_cycles[i] = 0;
+      unlocked_mismatch[i] = 0;
       crc_base[i] = 0;
       loss_base[i] = 0;
       delivered_blocks[i] = 0;
@@ -531,6 +537,8 @@
     check_txs = 1;
     outputs_defined = 0;
     core_cycles = 0;
+    unlocked_mismatches = 0;
+    arm_reads = 0;
     ready_mode = 0;
     ready_percent = 50;
     ready_value = 1;
@@ -718,15 +726,31 @@
     if (!last_model_locked[i] && locked) calendar_seen[i] = 0;
     last_model_locked[i] = locked;
     locked_track[i] = track_update(locked_track[i], locked);
-    request_track[i] = track_update(request_track[i], model[i].request);
-    acknowledge_track[i] = track_update(acknowledge_track[i], model[i].acknowledge);
+    request_track[i] = track_update(request_track[i], model[i].pin_request());
+    acknowledge_track[i] = track_update(acknowledge_track[i], model[i].pin_acknowledge());
+
+    // CR and CA against the pins' own lock in every cycle, with one line for each run of bad cycles
+    if (outputs_defined && txs_locked[i] === 1'b0) begin
+      unlocked_cycles[i]++;
+      if (txs_request[i] !== 1'b0 || txs_acknowledge[i] !== 1'b0) begin
+        unlocked_mismatches++;
+        if (unlocked_mismatch[i]) errors++;
+        else fail($sformatf("slice %0d txs request %b acknowledge %b while txs locked 0", i, txs_request[i], txs_acknowledge[i]));
+        unlocked_mismatch[i] = 1;
+      end else begin
+        unlocked_mismatch[i] = 0;
+      end
+    end else begin
+      unlocked_mismatch[i] = 0;
+    end
+
     if (!check_txs || suspended[i] || clock_stopped[i] || !outputs_defined || reset_low_cycles[4] > 0 || reset_high_cycles[4] < 40) return;
     if (!track_allows(locked_track[i], txs_locked[i], STATUS_WINDOW_NS * time_scale))
       fail($sformatf("slice %0d txs locked %b, calendar lock %0d", i, txs_locked[i], locked));
-    if (!track_allows(request_track[i], txs_request[i], STATUS_WINDOW_NS * time_scale))
-      fail($sformatf("slice %0d txs request %b, validated CR %0d", i, txs_request[i], model[i].request));
-    if (!track_allows(acknowledge_track[i], txs_acknowledge[i], STATUS_WINDOW_NS * time_scale))
-      fail($sformatf("slice %0d txs acknowledge %b, validated CA %0d", i, txs_acknowledge[i], model[i].acknowledge));
+    if (txs_locked[i] !== 1'b0 && !track_allows(request_track[i], txs_request[i], STATUS_WINDOW_NS * time_scale))
+      fail($sformatf("slice %0d txs request %b, validated CR %0d in calendar lock %0d", i, txs_request[i], model[i].request, locked));
+    if (txs_locked[i] !== 1'b0 && !track_allows(acknowledge_track[i], txs_acknowledge[i], STATUS_WINDOW_NS * time_scale))
+      fail($sformatf("slice %0d txs acknowledge %b, validated CA %0d in calendar lock %0d", i, txs_acknowledge[i], model[i].acknowledge, locked));
     if (locked && calendar_seen[i]) begin
       calendar_age[i]++;
       if (calendar_age[i] > 3 && txs_calendar[i] !== last_calendar[i])
@@ -1565,6 +1589,157 @@
     final_checks();
   endtask
 
+  task automatic expect_txs(int i, bit locked, bit request, bit acknowledge, string when);
+    if (txs_locked[i] !== locked || txs_request[i] !== request || txs_acknowledge[i] !== acknowledge)
+      fail($sformatf("slice %0d txs locked %b request %b acknowledge %b %s, expected %0d %0d %0d", i,
+                     txs_locked[i], txs_request[i], txs_acknowledge[i], when, locked, request, acknowledge));
+  endtask
+
+  task automatic expect_txs_model(string when);
+    for (int i = 0; i < 16; i++) begin
+      expect_model_lock(i, 1, 1, 1);
+      expect_txs(i, 1, model[i].request, model[i].acknowledge, when);
+    end
+  endtask
+
+  task automatic expect_txs_clear(int cycles, string when);
+    repeat (cycles) begin
+      @(negedge core_tick);
+      for (int i = 0; i < 16; i++) expect_txs(i, 0, 0, 0, when);
+    end
+  endtask
+
+  // the slices of one parity lose frame lock, the others multiframe lock, in frames 20 to 24
+  function automatic void schedule_lock_losses(int multiframe, int parity);
+    int base;
+    base = FRAMES * multiframe + 20;
+    for (int i = 0; i < 16; i++) begin
+      if ((i + i / 4) % 2 == parity) begin
+        for (int f = base; f < base + 5; f++) generator[i].missing_first[f] = 1;
+      end else begin
+        generator[i].flipped_omf[base + 1] = 1;
+        generator[i].flipped_omf[base + 2] = 1;
+      end
+    end
+  endfunction
+
+  task automatic expect_lock_lost(int frame, bit multiframe, longint unlocked_base [16], string what);
+    wait_all_frames(frame);
+    for (int i = 0; i < 16; i++) begin
+      expect_model_lock(i, 1, multiframe, 0);
+      if (!model[i].request || !model[i].acknowledge)
+        fail($sformatf("reference model of slice %0d holds CR %0d CA %0d, stimulus sends 1 1", i,
+                       model[i].request, model[i].acknowledge));
+      expect_txs(i, 0, 0, 0, what);
+      if (unlocked_cycles[i] == unlocked_base[i]) fail($sformatf("slice %0d txs locked never read 0 %s", i, what));
+    end
+  endtask
+
+  // every port restarts in reset, so that the streams begin again at START_FRAME of multiframe 0
+  // and the schedules below count from there
+  task automatic lock_clear_in_new_modes();
+    bit mode400 [4];
+    longint unlocked_base [16];
+    longint fewest;
+    longint total;
+    for (int p = 0; p < 4; p++) reset_port(p);
+    #20;
+    mode400 = '{0, 0, 1, 1};
+    transmit_rotation = '{0, 0, 1, 2};
+    for (int p = 0; p < 4; p++) port_mode[p] = mode400[p];
+    for (int i = 0; i < 16; i++) begin
+      generator[i].shuffle_calendars();
+      generator[i].instance_field = i >= 8 ? 8'(i % 4) : 8'(i);
+      lane_skew[i] = i >= 8 ? 0 : $urandom_range(0, 40);
+    end
+
+    // CR and CA set once calendar lock holds, then each cleared for two frames
+    for (int i = 0; i < 16; i++) begin
+      generator[i].request_change[FRAMES + 20] = 1;
+      generator[i].acknowledge_change[FRAMES + 20] = 1;
+      if (i % 2 == 0) generator[i].request_change[FRAMES + 23] = 0;
+      else generator[i].acknowledge_change[FRAMES + 23] = 0;
+      generator[i].request_change[FRAMES + 25] = 1;
+      generator[i].acknowledge_change[FRAMES + 25] = 1;
+    end
+    schedule_lock_losses(2, 0);
+    schedule_lock_losses(3, 1);
+    #30;
+    for (int p = 0; p < 4; p++) start_port(p);
+    wait_calendar_lock(0, 15, 4000.0);
+    #(STATUS_WINDOW_NS);
+    for (int p = 2; p < 4; p++) expect_port_status(p, 1, transmit_rotation[p], 1);
+    expect_txs_model("in calendar lock");
+    wait_all_frames(FRAMES + 21);
+    #(STATUS_WINDOW_NS);
+    expect_txs_model("with CR and CA set");
+    wait_all_frames(FRAMES + 24);
+    #(STATUS_WINDOW_NS);
+    for (int i = 0; i < 16; i++)
+      if (model[i].request != i[0] || model[i].acknowledge == i[0])
+        fail($sformatf("reference model of slice %0d holds CR %0d CA %0d after one was cleared", i,
+                       model[i].request, model[i].acknowledge));
+    expect_txs_model("with CR or CA cleared");
+    wait_all_frames(FRAMES + 26);
+    #(STATUS_WINDOW_NS);
+    expect_txs_model("with CR and CA set again");
+
+    // frame lock and multiframe lock losses, then the same slices swapped
+    unlocked_base = unlocked_cycles;
+    expect_lock_lost(2 * FRAMES + 28, 0, unlocked_base, "after the first lock losses");
+    wait_calendar_lock(0, 15, 4000.0);
+    #(STATUS_WINDOW_NS);
+    expect_txs_model("with calendar lock regained");
+    unlocked_base = unlocked_cycles;
+    expect_lock_lost(3 * FRAMES + 28, 0, unlocked_base, "after the second lock losses");
+    wait_calendar_lock(0, 15, 4000.0);
+    #(STATUS_WINDOW_NS);
+    expect_txs_model("with calendar lock regained twice");
+    record_blocks = 1;
+    #200;
+
+    // core reset, the slices keep their locks
+    @(negedge core_tick);
+    #0.1;
+    core_rst_n = 0;
+    note("core reset asserted");
+    suspend_all();
+    registers.reset();
+    wait_core(2);
+    expect_txs_clear(30, "in core reset");
+    @(negedge core_tick);
+    #0.1;
+    core_rst_n = 1;
+    wait_core(40);
+    expect_txs_model("after the core reset");
+
+    // port reset of every port, FRAME_ROUNDS back at 1023 since the core reset
+    unlocked_base = unlocked_cycles;
+    @(negedge core_tick);
+    #0.1;
+    for (int p = 0; p < 4; p++) reset_port(p);
+    wait_core(4);
+    expect_txs_clear(30, "in port reset");
+    ring_write(ADDRESS_FRAME_ROUNDS, 32'd1);
+    #20;
+    for (int p = 0; p < 4; p++) start_port(p);
+    expect_lock_lost(START_FRAME + 6, 1, unlocked_base, "after the port reset");
+    wait_calendar_lock(0, 15, 4000.0);
+    #(STATUS_WINDOW_NS);
+    expect_txs_model("after the port reset");
+    drain(100.0);
+    final_checks();
+
+    fewest = unlocked_cycles[0];
+    total = 0;
+    for (int i = 0; i < 16; i++) begin
+      total += unlocked_cycles[i];
+      if (unlocked_cycles[i] < fewest) fewest = unlocked_cycles[i];
+    end
+    note($sformatf("txs locked read 0 in %0d core cycles over all slices, at least %0d per slice, with request or acknowledge at 1 in %0d",
+                   total, fewest, unlocked_mismatches));
+  endtask
+
   task automatic run_mode_change();
     bit mode400 [4];
     mode400 = '{1, 0, 0, 0};
@@ -1617,6 +1792,9 @@
     #300;
     drain(100.0);
     final_checks();
+
+    // CR and CA at the pins through lock losses and resets
+    lock_clear_in_new_modes();
   endtask
 
   task automatic run_crc_lock();
@@ -1745,6 +1923,100 @@
     for (int i = 0; i < 8; i++) expect_management_counters(i, 0);
   endtask
 
+  // SLICE_STATUS shows arm as it stands in the core cycle of the read, so a read after a lock loss
+  // catches a change of arm that lasts one cycle only when its ring slot falls on it. The wait
+  // from the loss to the read grows by half a nanosecond from one loss to the next, through a ring
+  // period, so that successive losses are read in different core cycles.
+  task automatic read_arm_after_loss(int i);
+    logic [31:0] data;
+    int ticks;
+    ticks = 0;
+    while (model[i].calendar_locked && ticks < 4000) begin
+      if (port_mode[i / 4] === 1'b1) @(negedge port_tick[i / 4]);
+      else @(negedge lane_tick[i]);
+      ticks++;
+    end
+    if (model[i].calendar_locked) begin
+      fail($sformatf("reference model of slice %0d kept calendar lock through its scheduled loss", i));
+      return;
+    end
+    #(0.5 * (arm_reads % 4));
+    ring_read(slice_address(i, SLICE_STATUS), data);
+    arm_reads++;
+    if (data[7] !== model_arm[i])
+      fail($sformatf("slice %0d SLICE_STATUS arm %b after a lock loss, expected %0d", i, data[7], model_arm[i]));
+  endtask
+
+  // every port restarts in reset, ports 2 and 3 in 400G, and every lane sends CR = 1 and C = 1 from
+  // its first frame, so that calendar B is in use from calendar lock on and no group is armed;
+  // group g holds slice g of a 4x100G port and slice g + 8 of a 400G port
+  task automatic arm_through_lock_losses();
+    bit mode400 [4];
+    for (int p = 0; p < 4; p++) reset_port(p);
+    #20;
+    mode400 = '{0, 0, 1, 1};
+    transmit_rotation = '{0, 0, 3, 1};
+    for (int p = 0; p < 4; p++) port_mode[p] = mode400[p];
+    for (int i = 0; i < 16; i++) begin
+      generator[i].c_change.delete();
+      generator[i].request_change.delete();
+      generator[i].acknowledge_change.delete();
+      generator[i].missing_first.delete();
+      generator[i].shuffle_calendars();
+      generator[i].instance_field = i >= 8 ? 8'(i % 4) : 8'(i);
+      generator[i].c = 1;
+      generator[i].request = 1;
+      generator[i].acknowledge = 0;
+      lane_skew[i] = i >= 8 ? 0 : 5 * i;
+      lane_start_frame[i] = START_FRAME;
+    end
+    ring_write(ADDRESS_GROUP_WINDOW, 32'd64);
+    for (int i = 0; i < 16; i++) ring_write(ADDRESS_INSTANCE_GROUP + 12'(i), 32'h8 | 32'(i % 8));
+    alarm_hold_until = now_ns() + 200.0;
+    ring_write(ADDRESS_GROUP_ALARM, 32'hFF);
+    for (int g = 0; g < 8; g++) alarm_model[g] = 0;
+
+    // in multiframes 1 to 3 one member of group g loses lock in frame 22 + g and regains it in
+    // the next multiframe, the two members taking turns; multiframe 1 loses multiframe lock only,
+    // since calendar lock first comes at its frame 19 and a missing overhead block there would
+    // hold it off
+    for (int round = 1; round <= 3; round++) begin
+      for (int g = 0; g < 8; g++) begin
+        int i;
+        int loss;
+        i = (g + round) % 2 == 0 ? g : g + 8;
+        loss = FRAMES * round + 22 + g;
+        if (round > 1 && (g + round) % 4 < 2) begin
+          for (int f = loss - 4; f <= loss; f++) generator[i].missing_first[f] = 1;
+        end else begin
+          generator[i].flipped_omf[loss - 1] = 1;
+          generator[i].flipped_omf[loss] = 1;
+        end
+      end
+    end
+
+    // every group back to calendar A once all members are locked again
+    for (int i = 0; i < 16; i++) begin
+      generator[i].request_change[4 * FRAMES + 20] = 0;
+      generator[i].c_change[4 * FRAMES + 21] = 0;
+    end
+
+    for (int p = 0; p < 4; p++) start_port(p);
+    for (int round = 1; round <= 3; round++) begin
+      wait_calendar_lock(0, 15, 6000.0);
+      for (int g = 0; g < 8; g++) read_arm_after_loss((g + round) % 2 == 0 ? g : g + 8);
+    end
+    wait_calendar_lock(0, 15, 6000.0);
+    wait_all_frames(5 * FRAMES + 2);
+    for (int i = 0; i < 16; i++) begin
+      expect_model_lock(i, 1, 1, 1);
+      if (model[i].in_use) fail($sformatf("reference model of slice %0d did not switch back to calendar A", i));
+      expect_slice_status(i);
+    end
+    expect_register(ADDRESS_GROUP_ALARM, 32'h0, "GROUP_ALARM");
+    note($sformatf("arm read after %0d lock losses", arm_reads));
+  endtask
+
   task automatic run_group();
     bit mode400 [4];
     int agreeing [4];
@@ -1818,6 +2090,9 @@
     expect_register(ADDRESS_GROUP_ALARM, 32'h0000_0081, "GROUP_ALARM");
     drain(100.0);
     final_checks();
+
+    // arm through lock losses of group members
+    arm_through_lock_losses();
   endtask
 
   task automatic run_management();
