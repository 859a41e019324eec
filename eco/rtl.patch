--- a/rtl/ffc_deskew.sv
+++ b/rtl/ffc_deskew.sv
@@ -31,6 +31,7 @@
   output logic        spacing_clear,         // a line seen now meets the spacing by the end of its prefill
   output logic        abort,
   output logic [15:0] partition_errors,      // {lane_reset, marker, underflow, overflow}
+  output logic        field_cut,             // an error ends the field after the line on the bus
 
   // PARTITION LINE CONTROL
   output logic [3:0]  line_release,
@@ -66,6 +67,15 @@
   logic                    data_go;
   logic                    flush_go;
   logic                    flush_buffers;
+  logic                    data_line;        // the last release was a data line
+  logic                    read_busy;        // the partitions are reading a data line
+  logic                    flush_held;
+  logic                    flush_now;
+  logic [3:0]              own_failed;       // the partition's own buffer or lane failed
+  logic [5:0]              recovery_count;
+  logic                    recovered;
+  logic                    start_recovered;  // the skew window opened after the recovery
+  logic                    start_held;
 
   // LINE STATUS REGISTERS
   always_ff @(posedge core_clk or negedge core_rst_n) begin
@@ -106,9 +116,32 @@
   assign window_expired = window_count == SKEW_BITS'(SKEW_CYCLES - 1);
   assign stray_line = |(lanes_ready & ~lanes_first);
   assign discard = ~field_busy & (|lanes_ready)
-                 & (stray_line | (window_expired & ~field_seen & ~field_wanted) | (field_seen & ~field_accept));
+                 & (stray_line | (window_expired & ~field_seen & ~start_held) | (field_seen & ~field_accept));
+
+  // RECOVERY AFTER A CORE RESET
+  // For 64 cycles after the core leaves reset a lane can still be finishing the buffer flush that
+  // follows the reset, and miss a field start that the other lanes take. A start whose skew window
+  // opens then is dropped at the end of the window rather than held, so it raises no overflow.
+  assign recovered = &recovery_count;
+  assign start_held = field_wanted & start_recovered;
   assign flush_buffers = abort | discard;
 
+  // READ OF A DATA LINE
+  // The partitions pop a released line in line cycles 0 to 478. A buffer flush in that time would
+  // cut the line in every partition, so it is held until the read has ended. A partition whose own
+  // buffer failed gets its flush at once: it has no line left to read, and a partition ignores its
+  // own error flag in the cycle of a release.
+  assign read_busy = data_go | (data_line & (spacing_count < SPACING_BITS'(COLUMNS)));
+  assign flush_now = (flush_buffers | flush_held) & ~read_busy;
+  assign own_failed = partition_errors[3:0] | partition_errors[7:4] | partition_errors[11:8]
+                    | partition_errors[15:12];
+
+  // An error found from the field start until the first flush line is released ends the field
+  // after the line on the bus (ffc_formatter). The window runs past the last read because a lane
+  // reset damages the read at once and is found four cycles later. Stripes that disagree end it
+  // at any time.
+  assign field_cut = (abort & (field_open | data_line)) | mismatch;
+
   // COUNTERS
   always_ff @(posedge core_clk or negedge core_rst_n) begin
     if (!core_rst_n) begin
@@ -117,7 +150,7 @@
       spacing_count <= SPACING_BITS'(MIN_LINE_CYCLES - 1);
       window_count <= '0;
     end else begin
-      if (data_go | flush_buffers)
+      if (data_go | flush_buffers | flush_now)
         settle_count <= '0;
       else if (!settled)
         settle_count <= settle_count + 1'b1;
@@ -139,6 +172,29 @@
     end
   end
 
+  always_ff @(posedge core_clk or negedge core_rst_n) begin
+    if (!core_rst_n) begin
+      recovery_count <= '0;
+      start_recovered <= 1'b0;
+    end else begin
+      if (!recovered)
+        recovery_count <= recovery_count + 1'b1;
+      if (window_count == '0)
+        start_recovered <= recovered;
+    end
+  end
+
+  always_ff @(posedge core_clk or negedge core_rst_n) begin
+    if (!core_rst_n) begin
+      data_line <= 1'b0;
+      flush_held <= 1'b0;
+    end else begin
+      if (data_go) data_line <= 1'b1;
+      else if (flush_go) data_line <= 1'b0;
+      flush_held <= (flush_buffers | flush_held) & read_busy;
+    end
+  end
+
   // FAN-OUT REGISTERS
   // One register per partition, all at the same depth and each placed beside
   // its partition. keep stops synthesis from merging the four copies.
@@ -152,7 +208,7 @@
       end else begin
         line_release[k] <= data_go | flush_go;
         line_flush[k] <= flush_go;
-        buffer_flush[k] <= flush_buffers;
+        buffer_flush[k] <= flush_now | own_failed[k];
       end
     end
   end
--- a/rtl/ffc_formatter.sv
+++ b/rtl/ffc_formatter.sv
@@ -10,6 +10,10 @@
   input  logic [3:0]       stripe_field,
   input  logic [3:0][10:0] stripe_row,
 
+  // FIELD CONTROL
+  input  logic             field_cut,       // an error ends the field after the line on the bus
+  input  logic             field_accept,    // a new field starts
+
   // COLUMN DRIVERS
   output logic [39:0]      col_data,
   output logic             col_valid,
@@ -24,6 +28,9 @@
   logic [39:0]     interleaved;
   logic            markers_differ;
   logic            rows_differ;
+  logic            cut;
+  logic            passing;
+  logic            send;
 
   // ROUNDING, HALF TO EVEN
   for (genvar k = 0; k < 4; k++) begin : g_round
@@ -41,6 +48,22 @@
     end
   end
 
+  // CUT FIELD
+  // After an error in a field, no line that starts later is sent until the next field is taken,
+  // so the field ends at a line boundary and the rows left in the pixel path are dropped. Each
+  // line is sent or dropped whole, as decided in its column 0.
+  assign send = stripe_line[0] ? !(cut || field_cut) : passing;
+
+  always_ff @(posedge core_clk or negedge core_rst_n) begin
+    if (!core_rst_n) begin
+      cut <= 1'b0;
+      passing <= 1'b0;
+    end else begin
+      cut <= (cut || field_cut) && !field_accept;
+      if (stripe_line[0]) passing <= send;
+    end
+  end
+
   // OUTPUT REGISTERS
   // Stripe 0 supplies the markers, and the check below flags any stripe that
   // disagrees with it.
@@ -52,9 +75,9 @@
       col_field <= 1'b0;
     end else begin
       col_data <= interleaved;
-      col_valid <= stripe_valid[0];
-      col_line <= stripe_line[0];
-      col_field <= stripe_field[0];
+      col_valid <= stripe_valid[0] && send;
+      col_line <= stripe_line[0] && send;
+      col_field <= stripe_field[0] && send;
     end
   end
 
--- a/rtl/mahogany_ffc.sv
+++ b/rtl/mahogany_ffc.sv
@@ -110,6 +110,7 @@
   logic             flush_released;
   logic             spacing_clear;
   logic             abort;
+  logic             field_cut;
   logic             overrun;
   logic             mismatch;
   logic [15:0]      partition_errors;
@@ -418,6 +419,7 @@
     .spacing_clear    (spacing_clear),
     .abort            (abort),
     .partition_errors (partition_errors),
+    .field_cut        (field_cut),
     .line_release     (line_release),
     .line_flush       (line_flush),
     .buffer_flush     (buffer_flush)
@@ -462,6 +464,8 @@
     .stripe_line  (out_line),
     .stripe_field (out_field),
     .stripe_row   (out_row),
+    .field_cut    (field_cut),
+    .field_accept (field_accept),
     .col_data     (col_data),
     .col_valid    (col_valid),
     .col_line     (col_line),
