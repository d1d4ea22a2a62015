# RTL difference from release 1.1 (0971fee), written by make eco-diffs
diff --git a/rtl/engine_fill.sv b/rtl/engine_fill.sv
index 1332774..946e328 100644
--- a/rtl/engine_fill.sv
+++ b/rtl/engine_fill.sv
@@ -12,6 +12,7 @@ module engine_fill
   input  logic [COLOR_BITS-1:0] arrival_color1,
   input  logic [DEPTH_BITS-1:0] arrival_depth0,
   input  logic [DEPTH_BITS-1:0] arrival_depth1,
+  input  logic                  line_keep_first,
   input  logic                  credit_pair,
   output logic                  shift,
   output logic                  flush_emit,
@@ -87,6 +88,7 @@ module engine_fill
   pixel_t                right0;
   pixel_t                right1;
   pixel_t                left1;
+  logic                  fill_keep_first;
 
   assign incoming = '{
     marker:   arrival_marker,
@@ -217,6 +219,15 @@ module engine_fill
     end
   end
 
+  // occlusion rule of the fill stage's line
+  // The queue entry is read at the reader's line as the head's sol pair leaves. The reader is
+  // still on that line then, since a line has at least 32 pairs and the delay line holds 17.
+  always_ff @(posedge clk) begin
+    if (emit && head.marker[0]) begin
+      fill_keep_first <= line_keep_first;
+    end
+  end
+
   always_ff @(posedge clk) begin
     fill_marker   <= head.marker;
     fill_written0 <= head.written0;
@@ -229,10 +240,12 @@ module engine_fill
     fill_right1   <= right1;
   end
 
-  // hole fill from the farther neighbor
-  function automatic logic [COLOR_BITS-1:0] pick(input pixel_t near_left, input pixel_t near_right);
+  // hole fill from the farther neighbor, on a tie from the left in a keep-first line
+  function automatic logic [COLOR_BITS-1:0] pick(input pixel_t near_left, input pixel_t near_right,
+                                                 input logic keep_first);
     if (near_left.valid && near_right.valid) begin
-      return near_right.depth < near_left.depth ? near_right.color : near_left.color;
+      return near_right.depth < near_left.depth || (!keep_first && near_right.depth == near_left.depth) ?
+             near_right.color : near_left.color;
     end else if (near_left.valid) begin
       return near_left.color;
     end else if (near_right.valid) begin
@@ -246,8 +259,8 @@ module engine_fill
   assign result_data   = {
     !fill_written1,
     !fill_written0,
-    fill_written1 ? fill_color1 : pick(fill_left1, fill_right1),
-    fill_written0 ? fill_color0 : pick(fill_left0, fill_right0)
+    fill_written1 ? fill_color1 : pick(fill_left1, fill_right1, fill_keep_first),
+    fill_written0 ? fill_color0 : pick(fill_left0, fill_right0, fill_keep_first)
   };
 
 endmodule
diff --git a/rtl/engine_issue.sv b/rtl/engine_issue.sv
index 6521e53..9fda04b 100644
--- a/rtl/engine_issue.sv
+++ b/rtl/engine_issue.sv
@@ -21,6 +21,7 @@ module engine_issue
   output logic                   line_push,
   output logic [8:0]             line_width,
   output logic                   line_sof,
+  output logic                   line_keep_first,
   output logic                   line_eof_set,
   output logic                   line_eof,
   output logic                   popped,
@@ -83,6 +84,7 @@ module engine_issue
   assign line_push    = pop && head_sol;
   assign line_width   = head_sof ? cfg_line_width : width;
   assign line_sof     = head_sof;
+  assign line_keep_first = head_sof ? cfg_keep_first : keep_first;
   assign line_eof_set = pop && head_eol;
   assign line_eof     = head_eof;
 
diff --git a/rtl/engine_line_queue.sv b/rtl/engine_line_queue.sv
index 1f41c68..a331ec9 100644
--- a/rtl/engine_line_queue.sv
+++ b/rtl/engine_line_queue.sv
@@ -5,6 +5,7 @@ module engine_line_queue (
   input  logic       push,
   input  logic [8:0] push_width,
   input  logic       push_sof,
+  input  logic       push_keep_first,
   input  logic       eof_set,
   input  logic       eof_value,
   output logic [4:0] write_index,
@@ -12,6 +13,7 @@ module engine_line_queue (
   output logic [8:0] read_width,
   output logic       read_sof,
   output logic       read_eof,
+  output logic       read_keep_first,
   input  logic [3:0] next_index,
   output logic [8:0] next_width
 );
@@ -22,6 +24,7 @@ module engine_line_queue (
   logic [LINES-1:0][8:0] width;
   logic [LINES-1:0]      sof;
   logic [LINES-1:0]      eof;
+  logic [LINES-1:0]      keep_first;
   logic [3:0]            last_index;
 
   assign last_index = write_index[3:0] - 1'b1;
@@ -33,6 +36,7 @@ module engine_line_queue (
     logic [8:0] stored_width;
     logic       stored_sof;
     logic       stored_eof;
+    logic       stored_keep_first;
 
     assign start  = push && write_index[3:0] == 4'(i);
     assign finish = eof_set && last_index == 4'(i);
@@ -49,6 +53,7 @@ module engine_line_queue (
         stored_width <= push_width;
         stored_sof   <= push_sof;
         stored_eof   <= 1'b0;
+        stored_keep_first <= push_keep_first;
       end else begin
         stored_eof <= eof_value;
       end
@@ -57,6 +62,7 @@ module engine_line_queue (
     assign width[i] = stored_width;
     assign sof[i]   = stored_sof;
     assign eof[i]   = stored_eof;
+    assign keep_first[i] = stored_keep_first;
   end
 
   always_ff @(posedge clk) begin
@@ -70,6 +76,7 @@ module engine_line_queue (
   assign read_width = width[read_index];
   assign read_sof   = sof[read_index];
   assign read_eof   = eof[read_index];
+  assign read_keep_first = keep_first[read_index];
   assign next_width = width[next_index];
 
 endmodule
diff --git a/rtl/view_engine.sv b/rtl/view_engine.sv
index 65442cd..2267550 100644
--- a/rtl/view_engine.sv
+++ b/rtl/view_engine.sv
@@ -67,6 +67,7 @@ module view_engine
   logic                   line_push;
   logic [8:0]             line_push_width;
   logic                   line_push_sof;
+  logic                   line_push_keep_first;
   logic                   line_eof_set;
   logic                   line_eof_value;
 
@@ -102,6 +103,7 @@ module view_engine
     .line_push     (line_push),
     .line_width    (line_push_width),
     .line_sof      (line_push_sof),
+    .line_keep_first(line_push_keep_first),
     .line_eof_set  (line_eof_set),
     .line_eof      (line_eof_value),
     .popped        (in_pop),
@@ -321,6 +323,7 @@ module view_engine
   logic [8:0] next_line_width;
   logic       line_sof;
   logic       line_eof;
+  logic       line_keep_first;
 
   engine_line_queue u_line_queue (
     .clk        (clk),
@@ -329,6 +332,7 @@ module view_engine
     .push       (line_push),
     .push_width (line_push_width),
     .push_sof   (line_push_sof),
+    .push_keep_first(line_push_keep_first),
     .eof_set    (line_eof_set),
     .eof_value  (line_eof_value),
     .write_index(lines_pushed),
@@ -336,6 +340,7 @@ module view_engine
     .read_width (line_width),
     .read_sof   (line_sof),
     .read_eof   (line_eof),
+    .read_keep_first(line_keep_first),
     .next_index (next_line_slot),
     .next_width (next_line_width)
   );
@@ -457,6 +462,7 @@ module view_engine
     .arrival_color1  (arrival_color1),
     .arrival_depth0  (arrival_depth0),
     .arrival_depth1  (arrival_depth1),
+    .line_keep_first (line_keep_first),
     .credit_pair     (credit_pair),
     .shift           (shift),
     .flush_emit      (flush_emit),
