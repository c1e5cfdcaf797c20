--- a/rtl/elastic_buf.sv
+++ b/rtl/elastic_buf.sv
@@ -10,6 +10,7 @@
   input  logic [SEQ_BITS-1:0]       arrival_seq,
   input  logic                      arrival_clear,
   input  logic                      lock_clear,
+  input  logic                      frame_failed,
   input  logic                      phase_clear,
   input  logic [SEQ_BITS-1:0]       offset,
   input  logic                      rel_read,
@@ -77,6 +78,7 @@
   logic [WORD_BITS-1:0]                   head_data;
   logic [SRAM_ADDR_BITS-1:0]              head_address;
   logic                                   push;
+  logic                                   push_complete;
   logic                                   push_set;
   logic                                   pop;
 
@@ -94,7 +96,10 @@
   end
 
   assign push = word_valid;
-  assign push_set = word_index == 3'(WORDS_PER_FRAME - 1) && frame_ok && !frame_kill;
+  assign push_complete = word_index == 3'(WORDS_PER_FRAME - 1) && frame_ok && !frame_kill;
+
+  // the frame checks end with the last word, so a failing frame is written but sets no valid bit
+  assign push_set = push_complete && !frame_failed;
   assign pop = !rel_read && head_busy;
 
   always_ff @(posedge clk) begin
@@ -279,7 +284,7 @@
     if (reset) begin
       frame_stored <= 1'b0;
     end else begin
-      frame_stored <= push && push_set;
+      frame_stored <= push && push_complete;
     end
   end
 
@@ -317,6 +322,7 @@
   always_ff @(posedge clk) begin
     if (!reset) begin
       read_write_conflict : assert (!(rel_read && slot_pending));
+      failed_with_last_word : assert (!frame_failed || (push && word_index == 3'(WORDS_PER_FRAME - 1)));
       write_stage_overflow : assert (!(push && |(entry_busy & tail) && !pop));
     end
   end
--- a/rtl/link_lane.sv
+++ b/rtl/link_lane.sv
@@ -133,6 +133,11 @@
   assign arrival = dec_valid && dec_frame && dec_locked;
   assign lock_clear = lock_lost || !dec_locked;
 
+  // failing frame
+  logic frame_failed;
+
+  assign frame_failed = err_crc || err_bunch;
+
   elastic_buf u_buffer (
     .clk           (clk),
     .reset         (reset),
@@ -143,6 +148,7 @@
     .arrival_seq   (arrival_seq),
     .arrival_clear (arrival_clear),
     .lock_clear    (lock_clear),
+    .frame_failed  (frame_failed),
     .phase_clear   (phase_clear),
     .offset        (offset[SEQ_BITS-1:0]),
     .rel_read      (rel_read),
