--- a/tb/ffc_tb.sv
+++ b/tb/ffc_tb.sv
@@ -13,6 +13,11 @@
   localparam int BLANK_LINES = STAGES + 1;
   localparam real LATE_WORDS = 20.0;       // lane offset of a late lane, well past the skew allowed
   localparam int BUFFER_ENTRIES = 32;
+  localparam real FAST_LANE_NS = NOMINAL_LANE_NS / 8.0;
+  localparam real FAST_DELAY_NS = 0.3;
+  localparam int CUT_LINE = 2;             // bus line of a disturbed field that placed faults aim at
+  localparam int CUT_INPUT = CUT_LINE + STAGES + 1;
+  localparam int EXCUSED_COLUMNS = 16;     // before the aimed column, for the crossing of a lane fault
 
   localparam logic [11:0] CONTROL = 12'h000;
   localparam logic [11:0] THRESHOLD = 12'h004;
@@ -115,34 +120,59 @@
     bit no_line_marker;
     int gap_word;                   // word preceded by a cycle with valid low, or -1
     int words;                      // words sent, fewer than WORDS for a cut line
+    int stop_word;                  // first word of a stop, or -1
+    bit stop_clock;                 // the lane clock stalls there, else the rest of the field is dropped
   } line_job_t;
 
   line_job_t lane_jobs [STRIPES][$];
 
-  typedef enum {FAULT_NONE, FAULT_NO_LINE_MARKER, FAULT_STOP, FAULT_VALID_GAP, FAULT_LATE} fault_t;
+  typedef enum {FAULT_NONE, FAULT_NO_LINE_MARKER, FAULT_STOP, FAULT_VALID_GAP, FAULT_LATE, FAULT_SKEW_STEP,
+                FAULT_STOP_WORD, FAULT_CLOCK_STOP} fault_t;
+
+  // PLACED FAULTS
+  real step_words;                  // extra offset of the faulty lane's lines
+  int stop_word;
+  int late_line = -1;               // lines from here on start one line period late
+  real lane_hold [STRIPES];         // lane clock stopped until then
+  real hold_until [STRIPES];
+  real fast_from [STRIPES];         // lane clock at FAST_LANE_NS from then on
+  real gap_time [STRIPES];          // one cycle of valid low before the first word after then
+  real fault_seen [STRIPES];        // lane edge that takes the fault
 
   // OUTPUT CHECKING
   typedef struct {
     int slot;
-    bit allow_stale;
+    bit disturbed;                  // may end early at a line boundary
+    logic [STRIPES-1:0] lanes;      // stripes that may differ in the last line of an early end
+    int from_column;                // first column in which they may differ
   } expect_t;
 
   expect_t expected [$];
-  bit loose = 1'b0;
+  expect_t active;
   bit in_line;
   int run;
   real line_first_time;
   real line_last_time;
-  bit resync;                       // skip a line already in progress
   bit field_active;
   int active_slot;
   int line_index;
   bit compare_line;
+  bit pending;                      // a line of a disturbed field not yet judged
+  bit core_reset_fell;
   int field_mismatches;
   int line_mismatches [STRIPES];
-  int fields_checked;               // compared to the end or given up
+  int early_mismatches [STRIPES];
+  int first_column [STRIPES];
+  logic [9:0] first_wanted [STRIPES];
+  logic [9:0] first_seen [STRIPES];
+  string sum_faults [STRIPES-1];
+  string latency_fault;
+  real line_start [MAX_LINES];
+  int fields_checked;               // clean fields compared to the end or given up
+  int disturbed_lines;              // lines sent of the last disturbed field
+  int disturbed_declared;
+  int disturbed_ended;
   real last_output_time;
-  int stale_lines;
   logic [9:0] edge_seen [2 * STRIPES];
   real worst_latency_ns;
   real widest_skew;                 // line start spread of the compared lines, nominal words
@@ -211,6 +241,15 @@
     return $realtime + lane_period[k] >= target - 0.001;
   endfunction
 
+  function automatic bit lane_fast(input int k);
+    return fast_from[k] != 0.0 && $realtime >= fast_from[k];
+  endfunction
+
+  // A fast lane drives just after its edge, since its period is shorter than the usual delay.
+  function automatic real drive_delay(input int k);
+    return lane_fast(k) ? FAST_DELAY_NS : lane_delay[k];
+  endfunction
+
   function automatic real next_rise(input int k, input real moment);
     return lane_first_rise[k] + $ceil((moment - lane_first_rise[k] - 0.001) / lane_period[k]) * lane_period[k];
   endfunction
@@ -223,7 +262,8 @@
       edge_time = $realtime + lane_phase[k];
       lane_first_rise[k] = edge_time + lane_period[k] / 2.0;
       forever begin
-        edge_time += lane_period[k] / 2.0;
+        edge_time += lane_fast(k) ? FAST_LANE_NS / 2.0 : lane_period[k] / 2.0;
+        if (edge_time < lane_hold[k]) edge_time = lane_hold[k];
         #(edge_time - $realtime);
         lane_clk[k] = ~lane_clk[k];
       end
@@ -233,13 +273,15 @@
     // leaves an idle word now and then and the lanes keep one line timing.
     initial begin : driver
       line_job_t job;
+      line_job_t dropped;
       wait (clocks_on);
       forever begin
         @(posedge lane_clk[k]);
-        if (lane_jobs[k].size() != 0 && lane_jobs[k][0].start <= $realtime && lead_passed(k, lane_jobs[k][0])) begin
+        if (lane_jobs[k].size() != 0 && (lane_jobs[k][0].start <= $realtime || lane_fast(k))
+            && lead_passed(k, lane_jobs[k][0])) begin
           job = lane_jobs[k].pop_front();
           if (job.skip) begin
-            #(lane_delay[k]);
+            #(drive_delay(k));
             lane_valid[k] = 1'b0;
             lane_line[k] = 1'b0;
             lane_field[k] = 1'b0;
@@ -248,19 +290,39 @@
           for (int word = 0; word < job.words; word++) begin
             if (word != 0) @(posedge lane_clk[k]);
             if (word == 1) capture_time[job.slot][k][job.line] = $realtime;
-            if (word == job.gap_word) begin
-              #(lane_delay[k]);
+
+            // clock stalled, and the line goes on when it runs again
+            if (word == job.stop_word && job.stop_clock) begin
+              lane_hold[k] = hold_until[k];
+              fault_seen[k] = $realtime;
+            end
+
+            // source stopped
+            if (word == job.stop_word && !job.stop_clock) begin
+              fault_seen[k] = $realtime;
+              while (lane_jobs[k].size() != 0 && lane_jobs[k][0].slot == job.slot) dropped = lane_jobs[k].pop_front();
+              #(drive_delay(k));
+              lane_valid[k] = 1'b0;
+              lane_line[k] = 1'b0;
+              lane_field[k] = 1'b0;
+              break;
+            end
+
+            if (word == job.gap_word || (word != 0 && gap_time[k] != 0.0 && $realtime >= gap_time[k])) begin
+              gap_time[k] = 0.0;
+              #(drive_delay(k));
               lane_valid[k] = 1'b0;
               @(posedge lane_clk[k]);
+              fault_seen[k] = $realtime;
             end
-            #(lane_delay[k]);
+            #(drive_delay(k));
             lane_valid[k] = 1'b1;
             lane_line[k] = word == 0 && !job.no_line_marker;
             lane_field[k] = word == 0 && job.line == 0;
             lane_data[k] = lane_memory[job.slot * LANE_ENTRIES + (job.line * STRIPES + k) * WORDS + word];
           end
         end else begin
-          #(lane_delay[k]);
+          #(drive_delay(k));
           lane_valid[k] = 1'b0;
           lane_line[k] = 1'b0;
           lane_field[k] = 1'b0;
@@ -348,29 +410,68 @@
         job.no_line_marker = fault == FAULT_NO_LINE_MARKER && k == fault_lane && line == fault_line;
         job.gap_word = fault == FAULT_VALID_GAP && k == fault_lane && line == fault_line ? 100 : -1;
         job.words = WORDS;
+        job.stop_word = (fault == FAULT_STOP_WORD || fault == FAULT_CLOCK_STOP) && k == fault_lane && line == fault_line
+                        ? stop_word : -1;
+        job.stop_clock = fault == FAULT_CLOCK_STOP;
+        if (fault == FAULT_SKEW_STEP && k == fault_lane && line >= fault_line) job.start += step_words * NOMINAL_LANE_NS;
+        if (late_line >= 0 && line >= late_line) job.start += line_period;
         lane_jobs[k].push_back(job);
       end
     end
     schedule_time = start + count * line_period;
+    if (late_line >= 0 && late_line < count) schedule_time += line_period;
+    if (fault == FAULT_CLOCK_STOP) hold_until[fault_lane] = schedule_time;
   endtask
 
   task automatic wait_until(input real moment);
     if (moment > $realtime) #(moment - $realtime);
   endtask
 
-  task automatic expect_field(input int slot, input bit allow_stale);
+  task automatic expect_field(input int slot);
     expect_t entry;
     entry.slot = slot;
-    entry.allow_stale = allow_stale;
+    entry.disturbed = 1'b0;
+    entry.lanes = '0;
+    entry.from_column = 0;
     expected.push_back(entry);
   endtask
 
+  // A disturbed field sends a prefix of the slot's model output. Its last line may differ in
+  // the given stripes from the given column on, unless the field is sent whole.
+  task automatic expect_disturbed(input int slot, input logic [STRIPES-1:0] lanes, input int from_column);
+    expect_t entry;
+    entry.slot = slot;
+    entry.disturbed = 1'b1;
+    entry.lanes = lanes;
+    entry.from_column = from_column < 0 ? 0 : from_column;
+    expected.push_back(entry);
+    disturbed_declared++;
+  endtask
+
+  // Call once the disturbed field can send no more lines and before the next field can
+  // reach the bus. A field that sent no line is taken off the queue here.
+  task automatic end_disturbed(output int lines);
+    wait (!in_line);
+    if (field_active && active.disturbed) begin
+      close_field("");
+    end else if (expected.size() != 0 && expected[0].disturbed) begin
+      active = expected.pop_front();
+      disturbed_lines = 0;
+      disturbed_ended++;
+      note($sformatf("disturbed field %s: no line sent", slot_name[active.slot]));
+    end else if (disturbed_ended != disturbed_declared) begin
+      fail("no disturbed field to end");
+      disturbed_lines = -1;
+    end
+    lines = disturbed_lines;
+  endtask
+
   task automatic wait_checked(input int count, input real timeout_ns);
     real deadline;
     deadline = $realtime + timeout_ns;
     while (fields_checked < count && $realtime < deadline) begin
       #(200.0);
-      if (field_active && $realtime - last_output_time > (BLANK_LINES + 2) * line_period) begin
+      if (field_active && !active.disturbed && $realtime - last_output_time > (BLANK_LINES + 2) * line_period) begin
         fail($sformatf("field %s: no output after line %0d", slot_name[active_slot], line_index));
         field_active = 1'b0;
         fields_checked++;
@@ -387,31 +488,33 @@
   // OUTPUT MONITOR
 
   task automatic start_line();
-    expect_t entry;
     in_line = 1'b1;
     run = 0;
     line_first_time = $realtime;
     last_output_time = $realtime;
     compare_line = 1'b0;
-    for (int k = 0; k < STRIPES; k++) line_mismatches[k] = 0;
+    for (int k = 0; k < STRIPES; k++) begin
+      line_mismatches[k] = 0;
+      early_mismatches[k] = 0;
+    end
     if (!col_line) fail("col_valid rose without col_line");
     if (col_field) begin
       if (field_active) begin
-        fail($sformatf("field %s restarted after %0d lines", slot_name[active_slot], line_index + 1));
-        fields_checked++;
+        if (!active.disturbed) fail($sformatf("field %s restarted after %0d lines", slot_name[active_slot], line_index + 1));
+        close_field(" by the next field start");
       end
       if (expected.size() == 0) begin
         fail("field start on col_field with no field expected");
-        field_active = 1'b0;
       end else begin
-        entry = expected.pop_front();
-        active_slot = entry.slot;
+        active = expected.pop_front();
+        active_slot = active.slot;
         field_active = 1'b1;
         line_index = 0;
         field_mismatches = 0;
         compare_line = 1'b1;
       end
     end else if (field_active) begin
+      if (pending) judge_line(1'b0);
       line_index++;
       if (line_index >= slot_lines[active_slot]) begin
         fail($sformatf("field %s: line %0d beyond its %0d lines", slot_name[active_slot], line_index,
@@ -420,13 +523,13 @@
       end else begin
         compare_line = 1'b1;
       end
-    end else if (expected.size() != 0 && expected[0].allow_stale) begin
-      stale_lines++;
-      note("line left from a dropped field");
     end else begin
       fail("output line outside an expected field");
     end
-    if (compare_line) check_latency();
+    if (compare_line) begin
+      line_start[line_index] = line_first_time;
+      check_latency();
+    end
   endtask
 
   task automatic check_latency();
@@ -446,28 +549,33 @@
       if (skew < narrowest_skew) narrowest_skew = skew;
     end
     latency = line_first_time - core_period / 2.0 - last_word;
-    if (last_word == 0.0) begin
+    latency_fault = "";
+    if (first_word == 0.0) begin
       fail($sformatf("field %s line %0d leaves before all lanes sent it", slot_name[active_slot], line_index));
     end else begin
-      if (latency > worst_latency_ns) worst_latency_ns = latency;
+      if (latency > worst_latency_ns && !active.disturbed) worst_latency_ns = latency;
       if (latency > latency_limit_ns)
-        fail($sformatf("field %s line %0d: latency %0.1f ns over the limit of %0.1f ns", slot_name[active_slot],
-                       line_index, latency, latency_limit_ns));
+        latency_fault = $sformatf("field %s line %0d: latency %0.1f ns over the limit of %0.1f ns", slot_name[active_slot],
+                                  line_index, latency, latency_limit_ns);
     end
   endtask
 
   task automatic take_pixel();
     logic [39:0] wanted;
+    logic [9:0] seen;
     if (compare_line) begin
       wanted = column_memory[active_slot * COLUMN_ENTRIES + line_index * COLUMNS + run];
-      if (col_data !== wanted) begin
-        field_mismatches++;
-        for (int k = 0; k < STRIPES; k++) if (pixel(col_data, k) !== pixel(wanted, k)) line_mismatches[k]++;
-        if (field_mismatches <= 8)
-          for (int k = 0; k < STRIPES; k++)
-            if (pixel(col_data, k) !== pixel(wanted, k))
-              fail($sformatf("field %s line %0d stripe %0d column %0d: expected %0d, seen %0d", slot_name[active_slot],
-                             line_index, k, run, pixel(wanted, k), pixel(col_data, k)));
+      for (int k = 0; k < STRIPES; k++) begin
+        seen = pixel(col_data, k);
+        if (seen !== pixel(wanted, k)) begin
+          if (line_mismatches[k] == 0) begin
+            first_column[k] = run;
+            first_wanted[k] = pixel(wanted, k);
+            first_seen[k] = seen;
+          end
+          line_mismatches[k]++;
+          if (run < active.from_column) early_mismatches[k]++;
+        end
       end
       if (run == 0) for (int k = 0; k < STRIPES; k++) edge_seen[2 * k] = pixel(col_data, k);
       if (run == COLUMNS - 1) for (int k = 0; k < STRIPES; k++) edge_seen[2 * k + 1] = pixel(col_data, k);
@@ -481,52 +589,117 @@
     int sum_in;
     int sum_out;
     for (int b = 0; b < STRIPES - 1; b++) begin
+      sum_faults[b] = "";
       sum_in = input_level(active_slot, line_index, b, COLUMNS - 1) + input_level(active_slot, line_index, b + 1, 0);
       sum_out = int'(edge_seen[2 * b + 1]) + int'(edge_seen[2 * (b + 1)]);
       if (sum_out - sum_in > 1 || sum_in - sum_out > 1)
-        fail($sformatf("field %s line %0d boundary %0d: pair sum %0d in, %0d out", slot_name[active_slot], line_index,
-                       b, sum_in, sum_out));
+        sum_faults[b] = $sformatf("field %s line %0d boundary %0d: pair sum %0d in, %0d out", slot_name[active_slot],
+                                  line_index, b, sum_in, sum_out);
+    end
+  endtask
+
+  // Every line but the last of an early end must match the model. In that last line the
+  // declared stripes may differ from the declared column on, with their boundary pairs, and
+  // the line may be late, because its release can wait for the faulty lane.
+  task automatic judge_line(input bit last);
+    bit excused;
+    pending = 1'b0;
+    if (latency_fault != "" && !last) fail(latency_fault);
+    for (int k = 0; k < STRIPES; k++) begin
+      if (line_mismatches[k] == 0) continue;
+      if (last && active.lanes[k]) begin
+        if (early_mismatches[k] == 0) begin
+          note($sformatf("field %s last line %0d stripe %0d: %0d columns differ from column %0d on, after a fault of lane %0d",
+                         slot_name[active_slot], line_index, k, line_mismatches[k], first_column[k], k));
+          continue;
+        end
+        fail($sformatf("field %s last line %0d stripe %0d: %0d columns differ before column %0d, first column %0d (expected %0d, seen %0d)",
+                       slot_name[active_slot], line_index, k, early_mismatches[k], active.from_column, first_column[k],
+                       first_wanted[k], first_seen[k]));
+      end else begin
+        fail($sformatf("field %s line %0d stripe %0d: %0d columns differ from the model, first column %0d (expected %0d, seen %0d)",
+                       slot_name[active_slot], line_index, k, line_mismatches[k], first_column[k], first_wanted[k],
+                       first_seen[k]));
+      end
+      field_mismatches += line_mismatches[k];
+    end
+    for (int b = 0; b < STRIPES - 1; b++) begin
+      excused = last && (active.lanes[b] || active.lanes[b + 1]);
+      if (sum_faults[b] != "" && !excused) fail(sum_faults[b]);
+    end
+  endtask
+
+  // A disturbed field closes at the next field start, at its last line, at a core reset or
+  // through end_disturbed. Its pending line is then its last.
+  task automatic close_field(input string reason);
+    int sent;
+    if (!field_active) return;
+    field_active = 1'b0;
+    sent = line_index + 1;
+    if (active.disturbed) begin
+      if (pending) judge_line(sent < slot_lines[active_slot]);
+      disturbed_lines = sent;
+      disturbed_ended++;
+      if (sent < slot_lines[active_slot]) reason = {", ended early", reason};
+      note($sformatf("disturbed field %s: %0d of %0d lines sent%s", slot_name[active_slot], sent, slot_lines[active_slot],
+                     reason));
+    end else begin
+      fields_checked++;
+      if (sent < slot_lines[active_slot])
+        fail($sformatf("field %s ended after %0d of %0d lines%s", slot_name[active_slot], sent, slot_lines[active_slot],
+                       reason));
+      else if (field_mismatches != 0)
+        fail($sformatf("field %s: %0d columns differ from the model", slot_name[active_slot], field_mismatches));
+      else
+        note($sformatf("field %s matches the model, %0d lines", slot_name[active_slot], slot_lines[active_slot]));
     end
   endtask
 
-  task automatic finish_line();
+  task automatic finish_line(input bit cut);
     real rate;
     in_line = 1'b0;
     last_output_time = $realtime;
-    if (run != COLUMNS) fail($sformatf("col_valid high for %0d cycles in a line", run));
+    if (run != COLUMNS && !cut) fail($sformatf("col_valid high for %0d cycles in a line", run));
     if (!compare_line) return;
-    if (line_mismatches[0] + line_mismatches[1] + line_mismatches[2] + line_mismatches[3] != 0)
-      fail($sformatf("field %s line %0d: columns that differ in stripes 0 to 3: %0d %0d %0d %0d", slot_name[active_slot],
-                     line_index, line_mismatches[0], line_mismatches[1], line_mismatches[2], line_mismatches[3]));
     check_boundary_sums();
-    rate = 4.0 * run / (line_last_time - line_first_time + core_period) * 1000.0;
-    if (rate < lowest_rate) lowest_rate = rate;
-    if (line_index == slot_lines[active_slot] - 1) begin
-      field_active = 1'b0;
-      fields_checked++;
-      if (field_mismatches != 0)
-        fail($sformatf("field %s: %0d columns differ from the model", slot_name[active_slot], field_mismatches));
-      else
-        note($sformatf("field %s matches the model, %0d lines", slot_name[active_slot], slot_lines[active_slot]));
+    if (!cut) begin
+      rate = 4.0 * run / (line_last_time - line_first_time + core_period) * 1000.0;
+      if (rate < lowest_rate) lowest_rate = rate;
+    end
+    pending = 1'b1;
+    if (cut) begin
+      note($sformatf("field %s line %0d cut after %0d columns by a core reset", slot_name[active_slot], line_index, run));
+      close_field(" (core reset)");
+    end else if (!active.disturbed || line_index == slot_lines[active_slot] - 1) begin
+      judge_line(1'b0);
+      if (line_index == slot_lines[active_slot] - 1) close_field("");
     end
   endtask
 
+  // BUS RULES
+  // Checked in every cycle of every run. A core reset clears the bus at once and may cut a line.
+
+  always @(negedge core_rst_n) core_reset_fell = 1'b1;
+
   always @(negedge core_clk) begin
-    if (!monitors_on || loose) begin
-      in_line = 1'b0;
-      field_active = 1'b0;
-      resync = 1'b1;
-    end else if (resync) begin
-      resync = col_valid;
+    if (core_reset_fell) begin
+      core_reset_fell = 1'b0;
+      if (in_line) finish_line(1'b1);
+      if (field_active) close_field(" (core reset)");
+    end
+    if (core_rst_n !== 1'b1) begin
+      if (col_valid !== 1'b0 || col_line !== 1'b0 || col_field !== 1'b0 || col_data !== '0)
+        fail($sformatf("col_valid %b, col_line %b, col_field %b, col_data %h while core_rst_n is low", col_valid, col_line,
+                       col_field, col_data));
+    end else if (col_valid) begin
+      if (in_line && run == COLUMNS) finish_line(1'b0);
+      if (!in_line) start_line();
+      else if (col_line || col_field) fail($sformatf("col_line or col_field in cycle %0d of a line", run));
+      if (col_field && !col_line) fail("col_field without col_line");
+      take_pixel();
     end else begin
-      if (col_valid) begin
-        if (in_line && run == COLUMNS) finish_line();
-        if (!in_line) start_line();
-        else if (col_line || col_field) fail($sformatf("col_line or col_field in cycle %0d of a line", run));
-        take_pixel();
-      end else if (in_line) begin
-        finish_line();
-      end
+      if (col_line || col_field) fail("col_line or col_field with col_valid low");
+      if (in_line) finish_line(1'b0);
     end
   end
 
@@ -669,16 +842,17 @@
     errors = 0;
     fields_checked = 0;
     last_output_time = 0.0;
-    stale_lines = 0;
     worst_latency_ns = 0.0;
     widest_skew = 0.0;
     narrowest_skew = 1.0e9;
     lowest_rate = 1.0e9;
     schedule_time = 0.0;
     sent_lines = 0;
-    loose = 1'b0;
     in_line = 1'b0;
     field_active = 1'b0;
+    pending = 1'b0;
+    disturbed_declared = 0;
+    disturbed_ended = 0;
     monitors_on = 1'b0;
     ahb_period = 20.0;
     test_mode = 1'b0;
@@ -738,7 +912,7 @@
         ahb_check(STATUS, 32'h1, $sformatf("STATUS inside field %s", names[i - 1]));
         ahb_check(FIELD_COUNT, i - 1, $sformatf("FIELD_COUNT inside field %s", names[i - 1]));
       end
-      expect_field(slot, 1'b0);
+      expect_field(slot);
       send_field(slot, BLANK_LINES, FAULT_NONE, 0, 0, start);
       previous_start = start;
     end
@@ -1001,12 +1175,12 @@
     wait_until(schedule_time + line_period);
     ahb_check(STATUS, 32'h0, "STATUS after a field that started before ENABLE");
     ahb_check(FIELD_COUNT, 32'h0, "FIELD_COUNT after a field that started before ENABLE");
-    expect_field(0, 1'b0);
+    expect_field(0);
     send_field(0, BLANK_LINES, FAULT_NONE, 0, 0, start);
     wait_until(start + 2.5 * line_period);
     ahb_write(THRESHOLD, slot_threshold[1]);
     ahb_check(STATUS, 32'h1, "STATUS in the middle of a field");
-    expect_field(1, 1'b0);
+    expect_field(1);
     send_field(1, BLANK_LINES, FAULT_NONE, 0, 0, start);
     wait_until(start + (slot_lines[1] + 1.5) * line_period);
     ahb_read(STATUS, status);
@@ -1118,10 +1292,11 @@
     real start;
     logic [31:0] wanted;
     string what;
+    int lines;
     wait_checked(number, field_time(0));
     load_case(disturbed, 0);
     load_case(clean, 1);
-    loose = 1'b1;
+    expect_disturbed(0, kind == RESET_LANE ? 4'b1 << lane : 4'b0, 0);
 
     // The lanes discard the rest of a field after a lane or core reset, so only two lines are sent.
     if (kind != RESET_FABRIC) sent_lines = 2;
@@ -1181,9 +1356,10 @@
     wait_until(schedule_time + (BLANK_LINES - 1) * line_period);
     clear_error(wanted, {"ERROR after ", what});
     if (kind == RESET_CORE || kind == RESET_ALL) ahb_check(FIELD_COUNT, 32'h0, {"FIELD_COUNT after ", what});
-    loose = 1'b0;
-    expect_field(1, 1'b1);
+    expect_field(1);
     send_field(1, BLANK_LINES, FAULT_NONE, 0, 0, start);
+    wait_until(start + line_period);
+    end_disturbed(lines);
     wait_checked(number + 1, field_time(1) + (start - $realtime));
     #(3000.0);
     ahb_check(ERROR, 32'h0, {"ERROR after the field that followed ", what});
@@ -1195,7 +1371,7 @@
     real skew [STRIPES] = '{2.0, -3.0, 0.0, 4.0};
     set_lanes(ppm, skew);
     start_up();
-    load_case("clean_ramp", 0);
+    load_case("clean_steps", 0);
     configure(0);
     ahb_write(IRQ_ENABLE, 32'h0007_FFFF);
     ahb_write(CONTROL, 32'h1);
@@ -1227,10 +1403,13 @@
     real start;
     logic [31:0] seen;
     logic [31:0] others;
+    int lines;
     wait_checked(number, field_time(0));
     load_case("errors_first", 0);
     load_case(clean, 1);
-    loose = 1'b1;
+    configure(0);
+    if (fault == FAULT_STOP || fault == FAULT_LATE) expect_disturbed(0, 4'hF & ~(4'b1 << lane), 0);
+    else expect_disturbed(0, 4'b1 << lane, 0);
     send_field(0, BLANK_LINES, fault, lane, line, start);
     wait_until(start + 1.5 * line_period);
     configure(1);
@@ -1246,9 +1425,10 @@
     end else begin
       clear_error(wanted, {"ERROR after ", what});
     end
-    loose = 1'b0;
-    expect_field(1, 1'b1);
+    expect_field(1);
     send_field(1, BLANK_LINES, FAULT_NONE, 0, 0, start);
+    wait_until(start + line_period);
+    end_disturbed(lines);
     wait_checked(number + 1, field_time(1) + (start - $realtime));
     #(3000.0);
     ahb_check(ERROR, 32'h0, {"ERROR after the field that followed ", what});
@@ -1266,6 +1446,8 @@
     job.no_line_marker = 1'b0;
     job.gap_word = -1;
     job.words = words;
+    job.stop_word = -1;
+    job.stop_clock = 1'b0;
     lane_jobs[lane].push_back(job);
     wanted = words > BUFFER_ENTRIES ? 32'h1 << lane : 32'h100 << lane;
     wait_until(job.start + (words + 2) * lane_period[lane] + 1500.0);
@@ -1284,6 +1466,7 @@
     real ppm [STRIPES] = '{200.0, -300.0, 40.0, 300.0};
     real skew [STRIPES] = '{-2.0, 1.0, 3.5, -3.5};
     real start;
+    int lines;
     set_lanes(ppm, skew);
     start_up();
     load_case("errors_first", 0);
@@ -1294,33 +1477,38 @@
     error_episode(FAULT_STOP, 1, 1, 32'h0, "lane 1 stopped for three lines", "clean_fine", 1);
     error_episode(FAULT_VALID_GAP, 3, 2, 32'h0000_0800, "valid low inside a line of lane 3", "clean_mixed", 2);
 
-    // field longer than FIELD_LINES
+    // field longer than FIELD_LINES, one row more on the lanes than in the field
     wait_checked(3, field_time(0));
+    load_case("errors_long", 0);
     load_case("clean_ramp", 1);
-    ahb_write(FIELD_LINES, slot_lines[0] - 1);
+    configure(0);
     #(1000.0);
-    loose = 1'b1;
+    expect_disturbed(0, 4'b0, 0);
+    sent_lines = slot_lines[0] + 1;
     send_field(0, BLANK_LINES, FAULT_NONE, 0, 0, start);
+    sent_lines = 0;
     wait_until(start + 1.5 * line_period);
     configure(1);
     wait_until(schedule_time + (BLANK_LINES - 1) * line_period);
     clear_error(OVERRUN_BIT, "ERROR after a field longer than FIELD_LINES");
-    loose = 1'b0;
-    expect_field(1, 1'b1);
+    expect_field(1);
     send_field(1, BLANK_LINES, FAULT_NONE, 0, 0, start);
+    wait_until(start + line_period);
+    end_disturbed(lines);
     wait_checked(4, field_time(1) + (start - $realtime));
 
     // field start inside the flush of the field before
     load_case("errors_first", 0);
     configure(0);
-    loose = 1'b1;
+    expect_disturbed(0, 4'b0, 0);
     send_field(0, BLANK_LINES, FAULT_NONE, 0, 0, start);
     send_field(0, 1, FAULT_NONE, 0, 0, start);
     wait_until(schedule_time + (BLANK_LINES - 1) * line_period);
     clear_error(OVERRUN_BIT, "ERROR after a field that started one line after the field before");
-    loose = 1'b0;
-    expect_field(0, 1'b1);
+    expect_field(0);
     send_field(0, BLANK_LINES, FAULT_NONE, 0, 0, start);
+    wait_until(start + line_period);
+    end_disturbed(lines);
     wait_checked(5, field_time(0) + (start - $realtime));
     #(3000.0);
     ahb_check(ERROR, 32'h0, "ERROR after the last field");
@@ -1332,6 +1520,267 @@
     error_episode(FAULT_LATE, 3, 0, 32'h0, "lane 3 late by twenty words", "clean_steps", 5);
   endtask
 
+  // CUT FIELDS
+  // Each episode sends a 7-line disturbed field with a fault inside it, checks ERROR, and then
+  // checks a clean field. The bus monitor judges the disturbed field against its model.
+
+  task automatic cut_setup();
+    real ppm [STRIPES] = '{-100.0, 150.0, -250.0, 60.0};
+    real skew [STRIPES] = '{0.0, 2.0, -1.5, 1.0};
+    set_lanes(ppm, skew);
+    start_up();
+    ahb_write(CONTROL, 32'h1);
+  endtask
+
+  task automatic open_episode(input string disturbed, input string clean, input int number);
+    wait_checked(number, field_time(0));
+    load_case(disturbed, 0);
+    load_case(clean, 1);
+    configure(0);
+    for (int k = 0; k < STRIPES; k++) fault_seen[k] = 0.0;
+  endtask
+
+  // ERROR must hold every required bit, no bit outside the allowed ones, and at least one bit.
+  task automatic close_episode(input string what, input logic [31:0] required, input logic [31:0] allowed,
+                               input int lines_wanted, input int number);
+    real start;
+    logic [31:0] seen;
+    int lines;
+    string ending;
+    wait_until(schedule_time + (BLANK_LINES - 1) * line_period);
+    ahb_read(ERROR, seen);
+    if ((seen & ~allowed) != 0 || (seen & required) != required || seen == 0)
+      fail($sformatf("ERROR 0x%05h after %s, 0x%05h required within 0x%05h", seen, what, required, allowed));
+    ahb_write(ERROR, 32'hFFFF_FFFF);
+    ahb_check(ERROR, 32'h0, {"ERROR after ", what, ", after clearing"});
+    for (int k = 0; k < STRIPES; k++) begin
+      fast_from[k] = 0.0;
+      gap_time[k] = 0.0;
+    end
+
+    expect_field(1);
+    send_field(1, BLANK_LINES, FAULT_NONE, 0, 0, start);
+    wait_until(start + line_period);
+    end_disturbed(lines);
+    if (lines < slot_lines[0]) ending = "field ended early";
+    else ending = "field whole";
+    $display("EPISODE %s %0d: %s; bus: %0d of %0d lines, %s; ERROR 0x%05h", test_name, number, what, lines,
+             slot_lines[0], ending, seen);
+    if (lines_wanted >= 0 && lines != lines_wanted)
+      fail($sformatf("%s: %0d lines sent, %0d expected", what, lines, lines_wanted));
+    wait_checked(number + 1, field_time(1) + (start - $realtime));
+    #(1000.0);
+    ahb_check(ERROR, 32'h0, {"ERROR after the field that followed ", what});
+  endtask
+
+  function automatic real last_capture(input int slot, input int line);
+    real latest;
+    latest = 0.0;
+    for (int k = 0; k < STRIPES; k++) begin
+      if (capture_time[slot][k][line] == 0.0) return 0.0;
+      if (capture_time[slot][k][line] > latest) latest = capture_time[slot][k][line];
+    end
+    return latest;
+  endfunction
+
+  // Bus line index starts as many core cycles after the last lane's word 0 of its input line
+  // as the line before did, give or take the cycle that the line_ready synchronizer adds.
+  task automatic predict_line(input int slot, input int index, output real moment);
+    real deadline;
+    moment = 0.0;
+    deadline = $realtime + 4.0 * line_period;
+    while (!(field_active && active.disturbed && line_index >= index - 1)
+           || last_capture(slot, index + STAGES + 1) == 0.0) begin
+      if ($realtime > deadline) begin
+        fail($sformatf("field %s: bus line %0d never came, no fault placed", slot_name[slot], index - 1));
+        return;
+      end
+      #(1.0);
+    end
+    moment = last_capture(slot, index + STAGES + 1) + line_start[index - 1] - last_capture(slot, index + STAGES);
+  endtask
+
+  typedef enum {PLACE_RESET, PLACE_MARKER, PLACE_OVERFLOW, PLACE_UNDERFLOW} place_t;
+
+  // A fault on one lane, aimed to be found just before column 0 of bus line CUT_LINE (spot 0),
+  // in its middle (1) or at its last column (2). Found means reaching the deskew. Leads from the
+  // placed event to that cycle:
+  //   lane reset   4.5 cycles, the fourth core edge after the fall and one more
+  //   marker       7 cycles, the wait for a lane edge, the edge that takes valid low and the crossing
+  //   overflow     9 cycles, the lane clock at eight times its rate fills the buffer within 7
+  //   underflow    by word, the lane clock stalls after word n - 1 and the read of word n fails
+  //                2n - 5 cycles after column 0 would leave, so the last column is out of reach.
+  //                The placed column is that of the stall.
+  task automatic placed_episode(input place_t kind, input int lane, input int spot, input string disturbed,
+                                input string clean, input int number);
+    string spots [3] = '{"just before column 0", "in the middle", "at the last column"};
+    string what;
+    int target;
+    real start;
+    real moment;
+    real placed;
+    logic [31:0] wanted;
+    target = spot == 0 ? -12 : spot == 1 ? COLUMNS / 2 : COLUMNS - 1;
+    case (kind)
+      PLACE_RESET: begin
+        if (spot == 0) target = -4;
+        wanted = 32'h1000 << lane;
+        what = $sformatf("lane %0d reset", lane);
+      end
+      PLACE_MARKER: begin
+        wanted = 32'h100 << lane;
+        what = $sformatf("lane %0d valid low for one word", lane);
+      end
+      PLACE_OVERFLOW: begin
+        wanted = 32'h1 << lane;
+        what = $sformatf("lane %0d clock at eight times its rate", lane);
+      end
+      default: begin
+        stop_word = spot == 0 ? 1 : spot == 1 ? 122 : WORDS - 1;
+        target = 2 * stop_word - 5;
+        wanted = 32'h10 << lane;
+        what = $sformatf("lane %0d clock stalled after word %0d of input line %0d", lane, stop_word - 1, CUT_INPUT);
+      end
+    endcase
+
+    open_episode(disturbed, clean, number);
+    expect_disturbed(0, spot == 0 ? 4'b0 : 4'b1 << lane, target - EXCUSED_COLUMNS);
+    send_field(0, BLANK_LINES, kind == PLACE_UNDERFLOW ? FAULT_CLOCK_STOP : FAULT_NONE, lane, CUT_INPUT, start);
+    wait_until(start + 1.5 * line_period);
+    configure(1);
+
+    predict_line(0, CUT_LINE, moment);
+    placed = 0.0;
+    if (moment != 0.0) begin
+      case (kind)
+        PLACE_RESET: begin
+          wait_until(moment + (target - 4.5) * core_period);
+          placed = $realtime;
+          pulse_lane_reset(lane);
+        end
+        PLACE_MARKER: begin
+          gap_time[lane] = moment + (target - 7.0) * core_period;
+          wait_until(moment + (target + 8.0) * core_period);
+          placed = fault_seen[lane];
+        end
+        PLACE_OVERFLOW: begin
+          fast_from[lane] = moment + (target - 9.0) * core_period;
+          placed = fast_from[lane];
+        end
+        default: begin
+          wait_until(moment + (target + 8.0) * core_period);
+          placed = fault_seen[lane];
+        end
+      endcase
+    end
+    what = $sformatf("%s, aimed %s of bus line %0d (column %0d), placed at column %0.1f", what, spots[spot], CUT_LINE,
+                     target, (placed - moment) / core_period);
+    close_episode(what, wanted, wanted, spot == 0 ? CUT_LINE : CUT_LINE + 1, number);
+  endtask
+
+  task automatic test_placed(input place_t kind, input int other);
+    string disturbed [3] = '{"cut_mixed", "cut_checker", "cut_far"};
+    string clean [5] = '{"clean_ramp", "clean_edges", "clean_mixed", "clean_steps", "clean_fine"};
+    int lanes [2];
+    int number;
+    lanes[0] = 0;
+    lanes[1] = other;
+    cut_setup();
+    number = 0;
+    foreach (lanes[i]) begin
+      for (int spot = 0; spot < 3; spot++) begin
+        placed_episode(kind, lanes[i], spot, disturbed[number % 3], clean[number % 5], number);
+        number++;
+      end
+    end
+  endtask
+
+  // The late lane holds back a line start, so the other lanes' buffers fill while they wait.
+  task automatic skew_episode(input real words, input int late, input string disturbed, input string clean,
+                              input int number);
+    logic [STRIPES-1:0] early;
+    real start;
+    real lowest;
+    real first;
+    real last;
+    early = ~(4'b1 << late);
+    open_episode(disturbed, clean, number);
+    expect_disturbed(0, early, 0);
+
+    // Line starts wait for a lane edge, so one word more than asked keeps the spread at or above it.
+    lowest = lane_skew[0];
+    for (int k = 1; k < STRIPES; k++) if (lane_skew[k] < lowest) lowest = lane_skew[k];
+    step_words = words + 1.0 - (lane_skew[late] - lowest);
+    send_field(0, BLANK_LINES, FAULT_SKEW_STEP, late, CUT_INPUT, start);
+    wait_until(start + 1.5 * line_period);
+    configure(1);
+
+    wait_until(schedule_time);
+    first = 1.0e12;
+    last = 0.0;
+    for (int k = 0; k < STRIPES; k++) begin
+      if (capture_time[0][k][CUT_INPUT] < first) first = capture_time[0][k][CUT_INPUT];
+      if (capture_time[0][k][CUT_INPUT] > last) last = capture_time[0][k][CUT_INPUT];
+    end
+    if ((last - first) / NOMINAL_LANE_NS < words)
+      fail($sformatf("input line %0d started with %0.2f words of skew, %0.1f wanted", CUT_INPUT,
+                     (last - first) / NOMINAL_LANE_NS, words));
+    close_episode($sformatf("lane %0d late from input line %0d on, %0.2f words of skew", late, CUT_INPUT,
+                            (last - first) / NOMINAL_LANE_NS), 32'h0, {28'h0, early}, -1, number);
+  endtask
+
+  task automatic stop_episode(input int lane, input string disturbed, input string clean, input int number);
+    real start;
+    open_episode(disturbed, clean, number);
+    expect_disturbed(0, 4'b1 << lane, 0);
+    stop_word = WORDS / 2;
+    send_field(0, BLANK_LINES, FAULT_STOP_WORD, lane, CUT_INPUT, start);
+    wait_until(start + 1.5 * line_period);
+    configure(1);
+    close_episode($sformatf("lane %0d stopped after word %0d of input line %0d, valid low to the end of the field", lane,
+                            stop_word - 1, CUT_INPUT), 32'h100 << lane, 32'h100 << lane, -1, number);
+  endtask
+
+  task automatic test_cut_skew();
+    cut_setup();
+    skew_episode(12.0, 3, "cut_mixed", "clean_ramp", 0);
+    skew_episode(16.0, 1, "cut_checker", "clean_edges", 1);
+    skew_episode(24.0, 0, "cut_far", "clean_mixed", 2);
+    stop_episode(2, "cut_mixed", "clean_steps", 3);
+  endtask
+
+  task automatic test_cut_overrun();
+    real start;
+    real second;
+    cut_setup();
+
+    // a row after the last, one line period late, so that it comes during the flush lines
+    open_episode("cut_long", "clean_fine", 0);
+    expect_disturbed(0, 4'b0, 0);
+    late_line = slot_lines[0];
+    sent_lines = slot_lines[0] + 1;
+    send_field(0, BLANK_LINES, FAULT_NONE, 0, 0, start);
+    late_line = -1;
+    sent_lines = 0;
+    wait_until(start + 1.5 * line_period);
+    configure(1);
+    close_episode($sformatf("row %0d of a %0d-line field sent one line period late", slot_lines[0], slot_lines[0]),
+                  OVERRUN_BIT, OVERRUN_BIT, slot_lines[0], 0);
+
+    // the next field starts in place of input line CUT_INPUT
+    open_episode("cut_mixed", "clean_edges", 1);
+    expect_disturbed(0, 4'b0, 0);
+    sent_lines = CUT_INPUT;
+    send_field(0, BLANK_LINES, FAULT_NONE, 0, 0, start);
+    sent_lines = 2;
+    send_field(0, 0, FAULT_NONE, 0, 0, second);
+    sent_lines = 0;
+    wait_until(start + 1.5 * line_period);
+    configure(1);
+    close_episode($sformatf("field start in place of input line %0d of a %0d-line field", CUT_INPUT, slot_lines[0]),
+                  OVERRUN_BIT, OVERRUN_BIT, -1, 1);
+  endtask
+
   // MAIN
 
   initial begin : watchdog
@@ -1359,10 +1808,15 @@
       "reset_fabric": test_resets(RESET_FABRIC, 3);
       "reset_all": test_resets(RESET_ALL, 3);
       "lane_errors": test_lane_errors();
+      "cut_skew": test_cut_skew();
+      "cut_overrun": test_cut_overrun();
+      "cut_lane_reset": test_placed(PLACE_RESET, 2);
+      "cut_marker": test_placed(PLACE_MARKER, 3);
+      "cut_overflow": test_placed(PLACE_OVERFLOW, 1);
+      "cut_underflow": test_placed(PLACE_UNDERFLOW, 2);
       default: fail({"unknown test ", test_name});
     endcase
 
-    if (stale_lines != 0) note($sformatf("%0d lines left from dropped fields", stale_lines));
     finish();
   end
 
