--- a/tb/lle_tb.sv
+++ b/tb/lle_tb.sv
@@ -63,6 +63,7 @@
   localparam logic [13:0] ADDR_STATUS    = 14'h0001;
   localparam logic [13:0] ADDR_COMMIT    = 14'h0002;
   localparam logic [13:0] ADDR_PROFILES  = 14'h0003;
+  localparam logic [13:0] ADDR_POINTS    = 14'h0004;
   localparam logic [13:0] ADDR_THRESHOLD = 14'h0020;
   localparam logic [13:0] ADDR_WS        = 14'h0021;
   localparam logic [13:0] ADDR_CAPP      = 14'h0024;
@@ -70,7 +71,7 @@
   localparam logic [13:0] ADDR_CALMODE   = 14'h0027;
   localparam logic [13:0] ADDR_CAL       = 14'h1000;
 
-  localparam logic [31:0] ID_VALUE       = 32'h4C4C_4501;
+  localparam logic [31:0] ID_VALUE       = 32'h4C4C_4502;
   localparam logic [31:0] LINE_ERR       = 32'h1;
   localparam logic [31:0] MARKER_ERR     = 32'h2;
   localparam logic [31:0] OVERFLOW       = 32'h4;
@@ -89,7 +90,7 @@
 
   localparam int UNDEFINED_COUNT = 10;
   localparam logic [13:0] UNDEFINED_ADDR [UNDEFINED_COUNT] = '{
-    14'h0004, 14'h000F, 14'h0014, 14'h001C, 14'h001F, 14'h0028, 14'h0FFF, 14'h2000,
+    14'h0005, 14'h000F, 14'h0014, 14'h001C, 14'h001F, 14'h0028, 14'h0FFF, 14'h2000,
     14'h2A55, 14'h3FFF};
 
   // Pixel faults of the markers run
@@ -272,6 +273,7 @@
   task automatic load_case(input string name);
     string folder;
     string files [6];
+    string counts;
     if (!$value$plusargs("cases=%s", folder))
       folder = CASES_ROOT;
     folder = {folder, "/", name, "/"};
@@ -311,9 +313,116 @@
     end
     note($sformatf("case %s: %0d rows, %0d frames, %0d profiles, %0d writes", name, rows,
                    frame_count, profile_count, write_count));
+
+    // The slot after the last profile holds an alternate profile in some cases
+    counts = "";
+    for (int p = 0; p <= profile_count && p < BEAT_WORDS / PAIRS; p++) begin
+      points_of[p] = profile_points(p);
+      if (p < profile_count)
+        counts = {counts, p == 0 ? "" : ", ", $sformatf("%0d", points_of[p])};
+    end
+    note($sformatf("case %s: POINTS %s", name, counts));
   endtask
 
   // ==========================================================================
+  // POINTS
+  // ==========================================================================
+
+  // Each change of POINTS is a step: the count of a profile at the transfer
+  // of its last beat, or 0 on the edge at which the core enters reset. Every
+  // step must be read before the next one.
+  typedef struct {
+    realtime at;
+    int      value;
+    int      frame;
+    bit      read;
+  } points_step_t;
+
+  points_step_t points_steps [$];
+  int      points_of        [BEAT_WORDS / PAIRS];
+  int      points_now       = 0;
+  bit      points_watch     = 1'b0;
+  bit      points_in_reset  = 1'b0;
+  realtime core_fell_at     = 0.0;
+  int      points_reads     = 0;
+  int      points_spans     = 0;
+
+  function automatic int profile_points(input int profile);
+    int count;
+    count = 0;
+    for (int q = 0; q < PAIRS; q++) begin
+      if (expect_mem[profile * PAIRS + q][15:0] !== 16'h8000)
+        count++;
+      if (expect_mem[profile * PAIRS + q][47:32] !== 16'h8000)
+        count++;
+    end
+    return count;
+  endfunction
+
+  function automatic string step_name(input int index);
+    if (points_steps[index].frame < 0)
+      return "a core reset";
+    return $sformatf("the last beat of frame %0d", points_steps[index].frame);
+  endfunction
+
+  // A profile that ends on the first edges after rst_n falls is cleared
+  // again by that reset before any read can see it, so it is excused.
+  function automatic void points_step(input int value, input int frame);
+    int last;
+    last = points_steps.size() - 1;
+    if (last >= 0 && !points_steps[last].read && !(frame < 0 && points_steps[last].at >= core_fell_at))
+      fail($sformatf("POINTS not read between %s and the next update", step_name(last)));
+    points_now = value;
+    points_steps.push_back('{at: $realtime, value: value, frame: frame, read: 1'b0});
+    if (points_steps.size() > 32)
+      void'(points_steps.pop_front());
+  endfunction
+
+  function automatic void points_restart();
+    points_steps.delete();
+    points_steps.push_back('{at: $realtime, value: 0, frame: -1, read: 1'b1});
+    points_now = 0;
+    points_in_reset = 1'b0;
+    points_watch = 1'b0;
+    points_reads = 0;
+    points_spans = 0;
+  endfunction
+
+  // A read may return the value held when reg_req rose, or one that a step
+  // set up to the rise of reg_ack. A step on the same edge as either counts
+  // as inside. wanted >= 0 also names the only value the read may return.
+  function automatic void points_judge(input realtime from, input realtime to, input logic [31:0] data,
+                                       input string what, input int wanted);
+    int    first;
+    int    last;
+    bit    found;
+    string allowed;
+    first = 0;
+    foreach (points_steps[k])
+      if (points_steps[k].at < from)
+        first = k;
+    last = first;
+    while (last + 1 < points_steps.size() && points_steps[last + 1].at <= to)
+      last++;
+    found = 1'b0;
+    allowed = "";
+    for (int k = first; k <= last; k++) begin
+      allowed = {allowed, k == first ? "" : " or ", $sformatf("%0d", points_steps[k].value)};
+      if (data === 32'(points_steps[k].value)) begin
+        points_steps[k].read = 1'b1;
+        found = 1'b1;
+      end
+    end
+    points_reads++;
+    if (last > first)
+      points_spans++;
+    if (!found)
+      fail($sformatf("%s: POINTS reads %0d (%08h), expected %s", what, data, data, allowed));
+    else if (wanted >= 0 && data !== 32'(wanted))
+      fail($sformatf("%s: POINTS reads %0d, expected %0d", what, data, wanted));
+  endfunction
+
+  // ==========================================================================
   // Profile monitor
   // ==========================================================================
 
@@ -420,6 +529,7 @@
       in_profile = 1'b0;
       profiles_done++;
       last_beat_cycle.push_back(cycle);
+      points_step(current.profile >= 0 ? points_of[current.profile] : -1, current.frame);
       if (current.frame >= 0) begin
         last_latency = int'(cycle - eof_cycle[current.frame]);
         if (ready_low_cycles == eof_ready_low[current.frame]) begin
@@ -497,6 +607,14 @@
       if (prof_tvalid && prof_tready)
         take_beat();
     end
+
+    // POINTS clears as the core enters reset
+    if (started && phase != CORE_RUNNING) begin
+      if (!points_in_reset)
+        points_step(0, -1);
+      points_in_reset = 1'b1;
+    end else
+      points_in_reset = 1'b0;
   end
 
   // Outside test mode the core reset also enters on a clk edge, so the
@@ -660,9 +778,13 @@
   int      reg_untimed     = 0;
   int      lead_pending    = -1;
   int      ack_beat        = 0;
+  realtime reg_request_at  = 0.0;
+  realtime reg_ack_at      = 0.0;
 
-  always @(negedge rst_n)
+  always @(negedge rst_n) begin
     reset_events++;
+    core_fell_at = $realtime;
+  end
 
   always @(negedge reg_rst_n)
     reset_events++;
@@ -674,8 +796,10 @@
     if (started && !reg_rst_n && reg_ack)
       fail("reg_ack high while reg_rst_n is low");
 
+  // Only a window access takes the pending pair, not a read of POINTS
+  // that the port may fit in between.
   always @(posedge reg_req)
-    if (lead_pending >= 0) begin
+    if (lead_pending >= 0 && reg_addr[13:12] == 2'b01) begin
       lead_pair.push_back(lead_pending);
       lead_first.push_back(-1);
       lead_pending = -1;
@@ -685,6 +809,7 @@
   always @(posedge reg_ack) begin
     if (started && !reg_req)
       fail("reg_ack rose while reg_req is low");
+    reg_ack_at = $realtime;
     ack_beat = in_profile ? beat : PAIRS;
     if (lead_first.size() != 0 && lead_first[lead_first.size() - 1] < 0)
       lead_first[lead_first.size() - 1] = ack_beat;
@@ -727,6 +852,7 @@
     reg_addr  = addr;
     reg_wdata = wdata;
     reg_req   = 1'b1;
+    reg_request_at = $realtime;
     count = 0;
     late = 1'b0;
     do begin
@@ -837,6 +963,7 @@
     reg_check(ADDR_STATUS, 32'h0, what);
     reg_check(ADDR_COMMIT, 32'h0, what);
     reg_check(ADDR_PROFILES, 32'h0, what);
+    points_check(what, 0);
     for (int k = 0; k < SHADOW_COUNT; k++)
       reg_check(SHADOW_ADDR[k], SHADOW_RESET[k], what);
   endtask
@@ -852,8 +979,59 @@
 
   task automatic check_profiles_register(input int wanted, input string what);
     reg_check(ADDR_PROFILES, wanted, what);
+    points_check(what);
+  endtask
+
+  // Reads of POINTS go through one process, so that the register access is
+  // not repeated in the code at every call.
+  bit          points_asked  = 1'b0;
+  string       points_what;
+  int          points_wanted;
+  logic [31:0] points_data;
+
+  task automatic points_read(input string what, input int wanted, output logic [31:0] data);
+    wait (!points_asked);
+    points_what = what;
+    points_wanted = wanted;
+    points_asked = 1'b1;
+    wait (!points_asked);
+    data = points_data;
   endtask
 
+  task automatic points_check(input string what, input int wanted = -1);
+    logic [31:0] data;
+    points_read(what, wanted, data);
+  endtask
+
+  task automatic points_after_frame(input int frame, input string what);
+    wait (points_steps.size() != 0 && points_steps[points_steps.size() - 1].frame == frame);
+    points_check($sformatf("%s, after frame %0d", what, frame));
+  endtask
+
+  task automatic points_after_frames(input int first, input int last, input string what);
+    for (int f = first; f <= last; f++)
+      if (profile_of[f] >= 0)
+        points_after_frame(f, what);
+  endtask
+
+  // In the runs that set points_watch, POINTS is also read after each step
+  // as soon as the port is free.
+  initial
+    forever begin
+      @(negedge reg_clk or posedge points_asked);
+      if (!points_asked && points_watch && started && rst_n && reg_rst_n && !reg_lock
+          && !points_steps[points_steps.size() - 1].read) begin
+        points_what = {"POINTS after ", step_name(points_steps.size() - 1)};
+        points_wanted = -1;
+        points_asked = 1'b1;
+      end
+      if (points_asked) begin
+        reg_read(ADDR_POINTS, points_data);
+        points_judge(reg_request_at, reg_ack_at, points_data, points_what, points_wanted);
+        points_asked = 1'b0;
+      end
+    end
+
   // ==========================================================================
   // Resets
   // ==========================================================================
@@ -889,6 +1067,7 @@
     longint worst_interval;
     note("run workload: back-to-back frames, one row idle after each (DR-2, DR-4, DR-7)");
     load_case("workload");
+    points_watch = 1'b1;
     send_frames(0, frame_count - 1);
     wait_drain(4000);
     check_status(32'h0, "workload");
@@ -915,6 +1094,7 @@
     note("run stalls: random prof_tready stalls and pix_valid gaps, hold rule (DR-4, DR-1, DR-13)");
     ready_random = 1'b1;
     load_case("competing");
+    points_watch = 1'b1;
     valid_gap_pct = 3;
     send_frames(0, frame_count - 1);
     wait_drain(20000);
@@ -973,6 +1153,7 @@
       fail($sformatf("overflow: hold %0d, STATUS %08h", hold, status));
     if (profiles_done - done_before != (skipped ? 1 : 2))
       fail($sformatf("overflow: hold %0d, %0d profiles", hold, profiles_done - done_before));
+    points_check($sformatf("overflow: hold %0d", hold), points_of[profile_of[skipped ? 5 : 6]]);
   endtask
 
   task automatic wait_until_idle_profile();
@@ -984,6 +1165,85 @@
     end
   endtask
 
+  // X and Y after a core reset, prof_tready low from beat 505 to 510 and
+  // again before beat 511. Beat 511 is released offset cycles after a read of
+  // POINTS raised reg_req, so that the update falls inside the read. With
+  // keep_last set it stays held, and the next trial's reset cuts it.
+  localparam int SPAN_TRIALS = 5;
+  localparam int SPAN_FIRST  = 4;
+
+  int spans_old = 0;
+  int spans_new = 0;
+
+  task automatic points_last_beat(input int offset, input string name, input bit keep_last);
+    logic [31:0] data;
+    int          old_value;
+    int          new_value;
+    hold_beat = 504;
+    hold_request = 1000000;
+    wait (hold_left > 0);
+    hold_beat = 0;
+    old_value = points_now;
+    new_value = points_of[current.profile];
+    repeat (20) @(posedge clk);
+    points_check({name, ": prof_tready low from beat 505"}, old_value);
+
+    hold_beat = 510;
+    hold_request = 1000000;
+    hold_left = 0;
+    wait (hold_left > 0);
+    hold_beat = 0;
+    repeat (4) @(posedge clk);
+    if (!prof_tvalid || !prof_tlast)
+      fail({name, ": beat 511 not offered while prof_tready is low"});
+    points_check({name, ": beat 511 offered, prof_tready low"}, old_value);
+    if (keep_last)
+      return;
+
+    fork
+      points_read({name, ": read across the last beat"}, -1, data);
+      begin
+        wait (reg_req);
+        repeat (offset) @(posedge clk);
+        hold_left = 0;
+      end
+    join
+    if (points_steps[points_steps.size() - 1].at <= reg_request_at
+        || points_steps[points_steps.size() - 1].at > reg_ack_at)
+      fail($sformatf("%s: beat 511 released %0d cycles after reg_req rose, outside the read", name, offset));
+    if (data === 32'(old_value))
+      spans_old++;
+    else if (data === 32'(new_value))
+      spans_new++;
+    note($sformatf("%s: beat 511 released %0d cycles after reg_req rose, POINTS read the %0s count %0d",
+                   name, offset, data === 32'(old_value) ? "old" : "new", data));
+    points_check({name, ": read after the last beat"}, new_value);
+  endtask
+
+  task automatic points_trial(input int offset_x, input int offset_y, input bit keep_last);
+    core_reset_pulse();
+    hold_left = 0;
+    sof_after_core_reset(5);
+    fork
+      begin
+        send_frame(5);
+        drive_idle(ROW_GAP);
+        if (!keep_last) begin
+          send_frame(6);
+          drive_idle(ROW_GAP);
+        end
+      end
+      begin
+        points_check("overflow: first read after the core reset", 0);
+        points_last_beat(offset_x, "overflow: X", keep_last);
+        if (!keep_last)
+          points_last_beat(offset_y, "overflow: Y", 1'b0);
+      end
+    join
+    if (!keep_last)
+      wait_drain(4000);
+  endtask
+
   task automatic run_overflow();
     int low;
     int high;
@@ -991,6 +1251,7 @@
     bit skipped;
     note("run overflow: prof_tready held low after the first beat at 8 rows (DR-6)");
     load_case("overflow");
+    points_watch = 1'b1;
 
     // Hold after A that skips B
     hold_request = HOLD_SKIPS;
@@ -1000,6 +1261,7 @@
     drive_idle(ROW_GAP);
     check_status(OVERFLOW, $sformatf("overflow: after B with a hold of %0d cycles", HOLD_SKIPS));
     check_status(32'h0, "overflow: OVERFLOW cleared");
+    points_check("overflow: after the skipped frame B", points_of[profile_of[0]]);
 
     // Hold after C that skips nothing
     hold_request = HOLD_KEEPS;
@@ -1017,6 +1279,8 @@
         hold_request = HOLD_LONG;
         wait (hold_left > 0);
         hold_beat = 0;
+        repeat (20) @(posedge clk);
+        points_check("overflow: prof_tready low after beat 505 of D", points_of[profile_of[2]]);
       end
     join
     wait_drain(8000);
@@ -1054,6 +1318,17 @@
                      HOLD_LONG % 1000, late, skipped ? "skipped" : "ranked"));
     end
     wait_drain(8000);
+
+    // POINTS around the last beat, then a cut before it
+    points_watch = 1'b0;
+    while (reg_lock)
+      @(negedge reg_clk);
+    for (int t = 0; t < SPAN_TRIALS; t++)
+      points_trial(SPAN_FIRST + 2 * t, SPAN_FIRST + 2 * t + 1, 1'b0);
+    points_trial(0, 0, 1'b1);
+    points_trial(SPAN_FIRST, SPAN_FIRST + 1, 1'b0);
+    note($sformatf("overflow: reads across the last beat returned the old count %0d times and the new one %0d times",
+                   spans_old, spans_new));
   endtask
 
   // ==========================================================================
@@ -1063,6 +1338,7 @@
   task automatic run_registers();
     note("run registers: reset values, read and write, W1C, undefined addresses, COMMIT and ARMED (DR-15)");
     load_case("registers");
+    points_watch = 1'b1;
 
     // Reset values
     check_reset_values("reset value");
@@ -1086,6 +1362,7 @@
     // Read-only registers and undefined addresses
     reg_write(ADDR_ID, 32'h1234_5678);
     reg_write(ADDR_PROFILES, 32'hFFFF_FFFF);
+    reg_write(ADDR_POINTS, 32'hFFFF_FFFF);
     foreach (UNDEFINED_ADDR[k]) begin
       reg_write(UNDEFINED_ADDR[k], 32'hFFFF_FFFF);
       reg_check(UNDEFINED_ADDR[k], 32'h0, "undefined address");
@@ -1182,6 +1459,16 @@
     wait_drain(4000);
     check_status(32'h0, "registers, end");
     check_profiles_register(profile_count, "registers");
+
+    // POINTS is read only, and no other address shows it, also while it
+    // holds a count
+    reg_write(ADDR_POINTS, 32'h0);
+    points_check("registers: POINTS after a write of 0", points_of[profile_count - 1]);
+    reg_write(ADDR_POINTS, 32'hFFFF_FFFF);
+    points_check("registers: POINTS after a write of all ones", points_of[profile_count - 1]);
+    foreach (UNDEFINED_ADDR[k])
+      reg_check(UNDEFINED_ADDR[k], 32'h0, "undefined address while POINTS holds a count");
+    reg_check(ADDR_ID, ID_VALUE, "ID while POINTS holds a count");
     note($sformatf("registers: reg_ack rose %0d to %0d and fell %0d to %0d reg_clk cycles after the request edge",
                    reg_rise_min, reg_rise_max, reg_fall_min, reg_fall_max));
   endtask
@@ -1225,6 +1512,7 @@
   task automatic run_config();
     note("run config: kernel, threshold and weight commits during a frame and during a ranking (DR-3)");
     load_case("config_change");
+    points_watch = 1'b1;
     for (int f = 0; f < frame_count; f++) begin
       eof_cycle[f] = 0;
       sof_cycle[f] = 0;
@@ -1275,6 +1563,7 @@
     int start_beat;
     note("run calib: calibration window, CALMODE 1, window accesses during a ranking");
     load_case("calib");
+    points_watch = 1'b1;
     if (calib_count != CAL_WORDS)
       fail("calib: case has no coefficients");
 
@@ -1307,6 +1596,7 @@
           // has seen it and completes it after the pass.
           reg_reset_point(10, ADDR_CAL + 14'(8 * 100 + 1), cal_word(100, 1), 32'h0BAD_F00D, 1'b1, 1'b1);
           reg_check(ADDR_CAL + 14'(8 * 100 + 2), cal_word(100, 2), "window read after reg_rst_n");
+          points_check("calib: POINTS after reg_rst_n");
           continue;
         end
         for (int a = 0; a < 3; a++) begin
@@ -1341,6 +1631,7 @@
   task automatic run_rows(input string name);
     note({"run ", name});
     load_case(name);
+    points_watch = 1'b1;
     send_frames(0, frame_count - 1);
     wait_drain(4000);
     check_status(32'h0, name);
@@ -1377,6 +1668,7 @@
     int kind;
     note("run markers: marker errors, dropped frames leave no trace (DR-14)");
     load_case("markers");
+    points_watch = 1'b1;
     if (frame_count != $size(marker_kind))
       fail("markers: case and run disagree on the number of frames");
     for (int f = 0; f < frame_count && f < $size(marker_kind); f++) begin
@@ -1412,6 +1704,7 @@
           send_frame(f, kind, marker_row[f], marker_pair[f] * ROW_SCALE);
           drive_idle(ROW_GAP);
           check_status(marker_flag(kind), $sformatf("frame %0d with fault %0d", f, kind));
+          points_check($sformatf("markers: frame %0d dropped", f));
         end
       endcase
     end
@@ -1429,6 +1722,7 @@
     wait_drain(4000);
     reg_check(ADDR_ID, ID_VALUE, what);
     reg_check(ADDR_PROFILES, profiles, what);
+    points_check(what);
     reg_check(ADDR_THRESHOLD, threshold, what);
     reg_check(ADDR_CAPP, 32'd256, what);
     for (int j = 0; j < 6; j++)
@@ -1447,7 +1741,10 @@
     // after the reset, with a register read pending across the reset.
     send_frame(0);
     drive_idle(ROW_GAP);
-    send_frame(1, FAULT_SOF_INSIDE, 10, 0, 1'b0);
+    fork
+      send_frame(1, FAULT_SOF_INSIDE, 10, 0, 1'b0);
+      points_after_frame(0, "core_reset");
+    join
     fork
       begin
         core_reset_pulse();
@@ -1458,6 +1755,7 @@
       begin
         #(period_ns * 0.5);
         reg_check(ADDR_CAPP, 32'd256, "read pending across a core reset");
+        points_check("core_reset: first POINTS read after a reset during a frame", 0);
       end
     join
     check_after_core_reset("after a reset during a frame", 32'd64, 1);
@@ -1476,7 +1774,10 @@
         send_frame(4);
         drive_idle(ROW_GAP);
       end
-      reg_check(ADDR_PROFILES, 32'h0, "register read in the first cycles after a reset");
+      begin
+        reg_check(ADDR_PROFILES, 32'h0, "register read in the first cycles after a reset");
+        points_check("core_reset: first POINTS read after a reset during a profile", 0);
+      end
     join
     check_after_core_reset("after a reset during a ranking", 32'd64, 1);
     check_status(32'h0, "after a reset during a ranking");
@@ -1485,7 +1786,11 @@
     // so it is performed after the reset, on the reset values.
     wait_drain(4000);
     fork
-      reg_write(ADDR_THRESHOLD, 32'h0123);
+      begin
+        reg_write(ADDR_THRESHOLD, 32'h0123);
+        points_check("core_reset: first POINTS read after a reset during a register write", 0);
+        points_after_frame(5, "core_reset");
+      end
       begin
         wait (reg_req);
         @(posedge reg_clk);
@@ -1629,14 +1934,20 @@
           reg_reset_point(point, ADDR_CAPP, old_value, new_value, 1'b1);
           reg_read(ADDR_CAPP, old_value);
           reg_check(ADDR_WS, 32'd4, "register next to the one written");
+          points_check("reg_reset: POINTS after reg_rst_n in a write");
         end
-        for (int point = 0; point < 70; point += 3)
+        for (int point = 0; point < 70; point += 3) begin
           reg_reset_point(point, ADDR_ID, ID_VALUE, 32'h0, 1'b0);
+          points_check("reg_reset: POINTS after reg_rst_n in a read");
+        end
         reg_write(ADDR_CAPP, 32'd256);
         for (int k = 0; k < SHADOW_COUNT; k++)
           reg_check(SHADOW_ADDR[k], SHADOW_RESET[k], "after the reg_rst_n sweep");
-        repeat (24)
+        repeat (24) begin
           reg_release_point();
+          points_check("reg_reset: POINTS after a release with a request held");
+        end
+        points_watch = 1'b1;
       end
     join
     note($sformatf("reg_reset: the written register kept the old value after %0d points and took the new one after %0d",
@@ -1677,15 +1988,23 @@
     bit done;
     note("run both_resets: rst_n and reg_rst_n together, during a frame and during a transfer (DR-5, DR-16)");
     load_case("rows8");
-    send_frames(0, 1);
-    send_frame(2, FAULT_SOF_INSIDE, 7, 100 * ROW_SCALE, 1'b0);
+    fork
+      begin
+        send_frames(0, 1);
+        send_frame(2, FAULT_SOF_INSIDE, 7, 100 * ROW_SCALE, 1'b0);
+      end
+      points_after_frames(0, 1, "both_resets");
+    join
     fork
       both_resets_pulse();
       drive_idle(2);
     join
     reg_free_at = -1.0;
     check_reset_values("after both resets during a frame");
-    send_frames(0, frame_count - 1);
+    fork
+      send_frames(0, frame_count - 1);
+      points_after_frames(0, frame_count - 2, "both_resets");
+    join
     wait_drain(4000);
     check_profiles_register(profile_count, "after both resets during a frame");
 
@@ -1712,11 +2031,15 @@
       if (data !== 32'd256 && data !== 32'd77)
         fail($sformatf("both_resets point %0d: CAPP reads %08h, neither 256 nor 77", point, data));
       reg_check(ADDR_STATUS, 32'h0, "after both resets during a transfer");
+      points_check("both_resets: POINTS after both resets during a transfer", 0);
     end
     note($sformatf("both_resets: CAPP held its reset value after %0d points and the written one after %0d",
                    points_old, points_new));
     check_reset_values("after both resets during a transfer");
-    send_frames(0, frame_count - 1);
+    fork
+      send_frames(0, frame_count - 1);
+      points_after_frames(0, frame_count - 2, "both_resets");
+    join
     wait_drain(4000);
     check_profiles_register(profile_count, "after both resets during a transfer");
 
@@ -1738,8 +2061,14 @@
     pix_eol   = 1'b0;
     pix_eof   = 1'b0;
     reg_free_at = -1.0;
-    send_frame(0);
-    drive_idle(ROW_GAP);
+    reg_untimed = 1;
+    fork
+      begin
+        send_frame(0);
+        drive_idle(ROW_GAP);
+      end
+      points_check("both_resets: POINTS after both resets in test mode", 0);
+    join
     wait_drain(4000);
     check_status(MARKER_ERR, "test mode, pair in the first cycle after the reset");
     test_mode = 1'b0;
@@ -1809,6 +2138,7 @@
     send_frame(1, FAULT_NONE, 0, 0, 1'b0);
     drive_idle(ROW_GAP);
     wait_drain(4000);
+    points_check("reset_calib: after G", points_of[profile]);
   endtask
 
   // One window access whose rst_n falls on the falling clk edge that is
@@ -1889,6 +2219,7 @@
       what = $sformatf("reset_calib: rst_n %0d cycles after beat %0d of F", k, cut_beat);
       if (in_profile || expected.size() != 0)
         fail({what, ": profile not cut"});
+      points_check(what, 0);
       check_pairs_in_use(what, cut_beat);
       frame_after_reset();
     end
@@ -1908,6 +2239,7 @@
                           offset, data, acked);
       cal_now[sweep_index] = cal_now[sweep_index] === sweep_new ? sweep_old : sweep_new;
       what = $sformatf("reset_calib: rst_n %0d cycles into a window write", offset);
+      points_check(what, 0);
       sweep_points++;
       if (!acked)
         sweep_cut++;
@@ -1929,6 +2261,7 @@
       if (data !== cal_now[read_index])
         fail($sformatf("%s: address %04h reads %08h, expected %08h", what, read_addr, data,
                        cal_now[read_index]));
+      points_check(what, 0);
       sweep_points++;
       if (!acked)
         sweep_cut++;
@@ -1963,6 +2296,7 @@
     longint      low_before;
     note("run stall_regport: register accesses while the profile stream is stalled or toggling");
     load_case("stall_regport");
+    points_watch = 1'b1;
     if (calib_count != CAL_WORDS || profile_count != 5 || frame_count != 10)
       fail("stall_regport: case does not have 10 frames, 5 profiles and coefficients");
     count = 0;
@@ -2016,6 +2350,7 @@
         if (ack_beat != stall_first)
           fail($sformatf("stall_regport: beat %0d on the port at reg_ack, not %0d", ack_beat, stall_first));
         reg_check(address[0], value[0], "stall_regport: window word written in the stall");
+        points_check("stall_regport: POINTS while F1 is held and F2 to F6 are skipped", points_of[profile_of[0]]);
         if (hold_left == 0)
           fail("stall_regport: the stall ended before the window accesses");
       end
@@ -2072,6 +2407,7 @@
     reg_rst_n = 1'b1;
     repeat (4) @(posedge reg_clk);
     repeat (600) @(posedge clk);
+    points_restart();
     started = 1'b1;
   endtask
 
@@ -2121,6 +2457,14 @@
       fail($sformatf("run %s ended with %0d profiles expected", name, expected.size()));
   endtask
 
+  task automatic points_end(input string name);
+    if (!points_steps[points_steps.size() - 1].read)
+      fail($sformatf("run %s ended without a read of POINTS after %s", name,
+                     step_name(points_steps.size() - 1)));
+    note($sformatf("run %s: POINTS read %0d times, %0d of them across an update", name, points_reads,
+                   points_spans));
+  endtask
+
   task automatic finish_run();
     end_of_run(test_name);
     $display("FIGURE cycles %0d", cycle);
@@ -2195,6 +2539,7 @@
       else
         restart();
       run_one(runs[k]);
+      points_end(runs[k]);
       if (k < runs.size() - 1)
         end_of_run(runs[k]);
     end
--- a/tb/README.rst
+++ b/tb/README.rst
@@ -59,6 +59,17 @@
 * A core reset during a run holds ``rst_n`` low for 4 ``clk`` cycles, the
   shortest time allowed, or up to half a cycle longer where both resets fall
   together.
+* POINTS follows the model. The testbench counts the columns whose X field
+  is not 16'h8000 in the expected beats of each profile, and keeps the
+  register's steps: that count from the edge that transfers the last beat,
+  and 0 from the third edge after ``rst_n`` falls. A read of POINTS may
+  return the value held when ``reg_req`` rose or any value set up to the
+  rise of ``reg_ack``. Every step must be read before the next one and
+  before the run ends. The runs workload, stalls, overflow, registers,
+  config, calib, rows8, rows1024, markers and stall_regport read POINTS
+  whenever the port is free after a step. The others, whose own accesses
+  are timed, read it at fixed points after their accesses, which the table
+  below names.
 
 Runs
 ====
@@ -75,11 +86,21 @@
 overflow      A hold of 3,100 cycles after the first beat at 8 rows skips  DR-6
               the next frame and sets OVERFLOW, 2,900 cycles skip nothing
               (6,700 and 6,500 at one lane). The exact bound is found by
-              bisection. Long holds near the end of a profile
-registers     Reset values, read and write of every register, undefined    DR-15
-              addresses, W1C, COMMIT and ARMED, handshake timing. Frames
-              with programmed kernels whose rows rest on the filter
-              limits and on the low bits of the rotation CORDIC
+              bisection. Long holds near the end of a profile. POINTS
+              keeps A's count over the skipped frame B and C's during
+              the hold after beat 505 of D. Then X and Y after a core
+              reset, with ``prof_tready`` low over beats 505 to 511 and
+              POINTS read before and after the last beat, and read
+              once more while the last beat is released 4 to 13 cycles
+              after ``reg_req`` rose, which must return the old or the
+              new count. A last beat held until the next core reset is
+              never counted
+registers     Reset values, ID 0x4C4C4502, read and write of every         DR-15
+              register, undefined addresses, W1C, COMMIT and ARMED,
+              handshake timing. Frames with programmed kernels whose rows
+              rest on the filter limits and on the low bits of the
+              rotation CORDIC. POINTS after a profile without points,
+              and writes of 0 and all ones to POINTS while it holds 1,007
 config        Kernel, threshold and weight writes with COMMIT in a frame   DR-3
               and in a ranking, which ``prof_tready`` holds back across
               the next ``pix_sof``. Frames 4 and 5 rest on a binding
@@ -89,16 +110,21 @@
 rows8         Smallest ROI, four frames
 rows1024      Largest ROI, one frame
 markers       Every marker rule of the pixel input, and the profile after  DR-14
-              each dropped frame
+              each dropped frame. POINTS unchanged after each drop
 core_reset    ``rst_n`` alone during a frame, a ranking and a register     DR-5
-              access, with ``pix_sof`` and a register access right after
+              access, with ``pix_sof`` and a register access right after.
+              POINTS after F0 and F5, 0 after each reset once the run's
+              own read is done, and the count of the next whole profile
+              in each check after the reset
 reg_reset     ``reg_rst_n`` asserted at 70 points of a write transfer and  DR-16
               24 of a read while frames run. 24 releases with a request
               already high, whose ``reg_ack`` must rise on the 7th to
               9th ``reg_clk`` edge after the release, because the port
-              leaves reset through two flops
+              leaves reset through two flops. POINTS unchanged after
+              each of these resets, after the run's own reads
 both_resets   Both resets during a frame and during a transfer, and the    DR-5, DR-16
-              reset bypass of test mode
+              reset bypass of test mode. POINTS after every profile, and
+              0 after each reset
 reset_calib   ``rst_n`` in eight cycles across a calibration pass, k
               cycles after beat 23 + 61k with a beat held in odd points
               (at two lanes all near beat 460, because the run waits for
@@ -109,7 +135,9 @@
               read or written, the written pair and the read pair) read
               back as written, the written word new, and frame G's
               profile matches the model with that table. The whole
-              window reads back at the end of each of the three sweeps
+              window reads back at the end of each of the three sweeps.
+              POINTS reads 0 after each reset, before the pairs are
+              read, and G's count after G
 stall_regport ``prof_tready`` low for over 20,000 cycles (40,000 at one
               lane) after beat 40 of F1, while F2 to F6 arrive and are
               skipped. In the stall
@@ -117,7 +145,8 @@
               20 is written and read back within the bound. F1 resumes
               with the old word, F7 on take the new one. Two window writes
               while F8 streams under random ``prof_tready``, of pair 400,
-              whose beat must change in F8, and of pair 10
+              whose beat must change in F8, and of pair 10. POINTS keeps
+              F0's count while F1 is held and F2 to F6 are skipped
 ============= ============================================================ ===========
 
 The window rule of the last run follows a write to pair q from the rise of
