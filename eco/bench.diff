# model, testbench and design description difference from release 1.1 (0971fee), written by make eco-diffs
diff --git a/design.json b/design.json
index fdac1fe..d9a2190 100644
--- a/design.json
+++ b/design.json
@@ -71,6 +71,7 @@
       "+test=aclken",
       "+test=backpressure",
       "+test=fill",
+      "+test=ties",
       "+test=gap_overflow",
       "+test=markers",
       "+test=registers",
diff --git a/designs/view_engine.json b/designs/view_engine.json
index 520be1a..978ea9f 100644
--- a/designs/view_engine.json
+++ b/designs/view_engine.json
@@ -65,6 +65,7 @@
       "+test=aclken",
       "+test=backpressure",
       "+test=fill",
+      "+test=ties",
       "+test=gap_overflow",
       "+test=markers",
       "+test=registers",
diff --git a/model/dibr_model.sv b/model/dibr_model.sv
index e19215c..544829d 100644
--- a/model/dibr_model.sv
+++ b/model/dibr_model.sv
@@ -279,6 +279,10 @@ package dibr_model;
     int color [];
     bit mask [];
     bit defined [];
+    // holes whose neighbors tie in depth and differ in color, so that the tie side shows
+    bit tie [];
+    bit gap_tie [];
+    int ties;
     int conflicts;
     int gaps;
     int same_target;
@@ -361,7 +365,9 @@ package dibr_model;
     endfunction
   endclass
 
-  // forward warp, occlusion, gaps and fill of one view of one line
+  // forward warp, occlusion, gaps and fill of one view of one line. setup is the set that the core loaded
+  // when the line's frame started at the source. The engine takes its rule later, as the sof pair leaves its
+  // FIFO, which the ports do not show; the two agree because cfg_* hold from that pair's entry to the next's.
   function automatic view_line render_view(pixel_line line, settings setup, int view, gap_tracker tracker,
                                            ref longint output_done [int]);
     view_line out = new();
@@ -381,6 +387,9 @@ package dibr_model;
     out.color = new[width];
     out.mask = new[width];
     out.defined = new[width];
+    out.tie = new[width];
+    out.gap_tie = new[width];
+    out.ties = 0;
     written = new[width];
     store_color = new[width];
     store_depth = new[width];
@@ -470,8 +479,14 @@ package dibr_model;
         end
       end
       if (left >= 0 && has_right) begin
-        bit take_right = right_depth < store_depth[left];
+        bit tie = right_depth == store_depth[left];
+        bit take_right = tie ? !setup.keep_first[view] : right_depth < store_depth[left];
         out.color[q] = take_right ? right_color : store_color[left];
+        if (tie && right_color != store_color[left]) begin
+          out.tie[q] = 1;
+          out.gap_tie[q] = right < 0;
+          out.ties++;
+        end
         if (right >= 0)
           out.fill_count[take_right ? FILL_NEAR_RIGHT : FILL_NEAR_LEFT]++;
         else
diff --git a/tb/bench.mk b/tb/bench.mk
index 1b284b2..580f0b9 100644
--- a/tb/bench.mk
+++ b/tb/bench.mk
@@ -1,6 +1,6 @@
 # testbench runs, each in Verilator and in the simulator
 
-BENCH_TESTS := workload resets random_start aclken backpressure fill gap_overflow markers registers random
+BENCH_TESTS := workload resets random_start aclken backpressure fill ties gap_overflow markers registers random
 BENCH_PERIOD := +period_ns=0.84175
 BENCH_SEED ?= 1
 VERILATOR_THREADS ?= 4
diff --git a/tb/dibr_bench_pkg.sv b/tb/dibr_bench_pkg.sv
index c32cd4c..22e8acf 100644
--- a/tb/dibr_bench_pkg.sv
+++ b/tb/dibr_bench_pkg.sv
@@ -235,8 +235,10 @@ package dibr_bench;
   function automatic void add_run_line(bench_random rng, picture frame, int background, int runs [$]);
     picture_line line = frame.add_line();
     for (int x = 0; x < frame.width; x++) begin
+      int green = int'(rng.next());
+      int blue = int'(rng.next());
       line.depth[x] = background;
-      line.color[x] = rgb(x, int'(rng.next()), int'(rng.next()));
+      line.color[x] = rgb(x, green, blue);
     end
     for (int r = 0; r + 2 < runs.size(); r += 3)
       for (int x = runs[r]; x < runs[r] + runs[r+1] && x < frame.width; x++)
diff --git a/tb/dibr_tb.sv b/tb/dibr_tb.sv
index d83f908..b4df954 100644
--- a/tb/dibr_tb.sv
+++ b/tb/dibr_tb.sv
@@ -144,6 +144,20 @@ module dibr_tb;
   longint double_gaps;
   longint gap_count;
 
+  // ties that show their side, by the rule of the view (index 1 for keep-first), counted as their line
+  // has been compared whole
+  typedef struct {
+    int ties [2];
+    int gap [2];
+    int start [2];
+    int finish [2];
+  } tie_tally_t;
+  tie_tally_t line_ties [int];
+  longint tie_seen [2];
+  longint gap_tie_seen [2];
+  longint start_tie_seen [2];
+  longint end_tie_seen [2];
+
   // reset tracking
   logic rst_last;
   logic axi_rst_last;
@@ -390,6 +404,7 @@ module dibr_tb;
     end
     expect_queue = {};
     receive_queue = {};
+    line_ties.delete();
     reset_partial = null;
   endfunction
 
@@ -590,11 +605,23 @@ module dibr_tb;
     return pair;
   endfunction
 
+  function automatic void count_ties(view_line view, bit keep_first, ref tie_tally_t tally);
+    int last = view.tie.size() - 1;
+    tally.ties[keep_first] += view.ties;
+    foreach (view.gap_tie[q])
+      tally.gap[keep_first] += view.gap_tie[q];
+    if (view.tie[1] && !view.mask[0])
+      tally.start[keep_first]++;
+    if (view.tie[last - 1] && !view.mask[last])
+      tally.finish[keep_first]++;
+  endfunction
+
   function automatic void render_lines();
     while (line_queue.size() > 0) begin
       pixel_line line = line_queue[0];
       frame_info frame;
       view_line views [VIEWS];
+      tie_tally_t tally;
       if (!frames.exists(line.frame)) begin
         fail("bench: line of an unknown frame");
         void'(line_queue.pop_front());
@@ -606,6 +633,7 @@ module dibr_tb;
       void'(line_queue.pop_front());
       if (frame.setup.width != line.width)
         fail("bench: line width differs from its frame's");
+      tally = '{default: '{0, 0}};
       for (int n = 0; n < VIEWS; n++) begin
         views[n] = render_view(line, frame.setup, n, trackers[n], output_done);
         line_conflicts[n] += views[n].conflicts;
@@ -614,6 +642,8 @@ module dibr_tb;
         gap_count += views[n].gaps;
         for (int c = 0; c < FILL_CASES; c++)
           fill_seen[c] += views[n].fill_count[c];
+        if (views[n].overflow == OVERFLOW_NONE)
+          count_ties(views[n], frame.setup.keep_first[n], tally);
         if (views[n].overflow == OVERFLOW_CERTAIN)
           gap_flag[n] = FLAG_SET;
         else if (views[n].overflow == OVERFLOW_POSSIBLE)
@@ -625,6 +655,7 @@ module dibr_tb;
                          views[n].overflow == OVERFLOW_CERTAIN ? "must" : "may"));
         end
       end
+      line_ties[line.serial] = tally;
       for (int k = 0; k < line.width / 2; k++)
         expect_queue.push_back(build_expected(line, views, k));
     end
@@ -665,6 +696,16 @@ module dibr_tb;
         output_done[expected.serial] = got.cycle;
         eol_cycles.push_back(got.cycle);
         lines_checked++;
+        if (line_ties.exists(expected.serial)) begin
+          tie_tally_t tally = line_ties[expected.serial];
+          for (int rule = 0; rule < 2; rule++) begin
+            tie_seen[rule] += tally.ties[rule];
+            gap_tie_seen[rule] += tally.gap[rule];
+            start_tie_seen[rule] += tally.start[rule];
+            end_tie_seen[rule] += tally.finish[rule];
+          end
+          line_ties.delete(expected.serial);
+        end
       end
     end
   endfunction
@@ -1337,6 +1378,9 @@ module dibr_tb;
     $display("SUMMARY gaps=%0d pairs_with_two_gaps=%0d same_target_pairs=%0d holes: near_right=%0d near_left=%0d gap_right=%0d gap_left=%0d left_only=%0d right_only=%0d black=%0d",
              gap_count, double_gaps, same_targets, fill_seen[FILL_NEAR_RIGHT], fill_seen[FILL_NEAR_LEFT], fill_seen[FILL_GAP_RIGHT],
              fill_seen[FILL_GAP_LEFT], fill_seen[FILL_LEFT_ONLY], fill_seen[FILL_RIGHT_ONLY], fill_seen[FILL_BLACK]);
+    $display("SUMMARY ties: keep_first=%0d keep_last=%0d gap_right_first=%0d gap_right_last=%0d position_1_first=%0d position_1_last=%0d line_end_first=%0d line_end_last=%0d",
+             tie_seen[1], tie_seen[0], gap_tie_seen[1], gap_tie_seen[0], start_tie_seen[1], start_tie_seen[0],
+             end_tie_seen[1], end_tie_seen[0]);
     if (errors == 0)
       $display("BENCH PASS");
     else
@@ -1474,6 +1518,13 @@ module dibr_tb;
     step(4);
   endtask
 
+  // random pictures must also give ties that show their side, in views of both rules
+  task automatic expect_random_ties();
+    if (tie_seen[0] == 0 || tie_seen[1] == 0)
+      fail($sformatf("bench: %0d ties in keep-first views and %0d in keep-last views, expected some of each",
+                     tie_seen[1], tie_seen[0]));
+  endtask
+
   task automatic expect_no_loose_lines();
     if (loose_lines != 0)
       fail($sformatf("bench: %0d view lines could overflow the gap table in a test that wants none", loose_lines));
@@ -1731,6 +1782,7 @@ module dibr_tb;
     send_picture(safe_picture(setup, 2, 1, 24));
     wait_idle();
     expect_no_loose_lines();
+    expect_random_ties();
   endtask
 
   // register clock phase
@@ -2022,6 +2074,80 @@ module dibr_tb;
     expect_no_loose_lines();
   endtask
 
+  // tie fill. At gain 1.0 the background lands in place, and a run 140 codes farther lands about 140
+  // positions to the left, leaving a hole between two background positions of one depth code. The hole
+  // that a run of 32 leaves is too long for the delay line, so its first two positions find their right
+  // neighbor in the gap that the background opens again. Runs are placed so that no pixel lands in
+  // another run's hole or on its neighbors.
+  localparam int TIE_BACKGROUND = 500;
+  localparam int TIE_FAR = 360;
+
+  function automatic settings tie_settings(int width, int phase);
+    settings setup = uniform_settings(width, 256, -TIE_BACKGROUND);
+    for (int n = 0; n < VIEWS; n++)
+      setup.keep_first[n] = (n + phase) % 2 == 0;
+    return setup;
+  endfunction
+
+  function automatic picture tie_picture(int width, int lines, int runs [$]);
+    picture frame = new(width);
+    for (int y = 0; y < lines; y++)
+      add_run_line(rng, frame, TIE_BACKGROUND, runs);
+    return frame;
+  endfunction
+
+  task automatic wait_frame_accepted();
+    int waited = 0;
+    while (src_queue.size() > 0 || src_valid === 1'b1 || source.in_frame) begin
+      step();
+      if (++waited > 20000) begin
+        fail("frame never accepted whole");
+        return;
+      end
+    end
+  endtask
+
+  task automatic test_ties();
+    int wide [$] = '{1, 4, TIE_FAR, 100, 4, TIE_FAR, 200, 32, TIE_FAR, 380, 4, TIE_FAR, 761, 4, TIE_FAR};
+    int narrow [$] = '{1, 4, TIE_FAR, 44, 4, TIE_FAR, 57, 4, TIE_FAR};
+    watchdog = 50000;
+    start_run(0);
+
+    // both rules in every view, beside the line ends, in mid-line and against a gap's closing pixel.
+    // A line this long starts its fill before its last pair is popped, and each frame fills all 16
+    // line-queue entries, so every entry is loaded with one rule and then with the other.
+    src_percent = 100;
+    ready_percent = 100;
+    for (int phase = 0; phase < 2; phase++)
+      send_checked(tie_picture(768, 16, wide), tie_settings(768, phase));
+    wait_idle();
+
+    // one-line frames whose rule flips in every view, with the lines of earlier frames held back by the
+    // view port; core resets fall between two of them while earlier lines are still inside
+    ready_percent = 25;
+    for (int frame = 0; frame < 30; frame++) begin
+      send_checked(tie_picture(64, 1, narrow), tie_settings(64, frame % 2));
+      if (frame % 6 == 0)
+        ready_low_left = 300;
+      if (frame == 9 || frame == 16) begin
+        wait_frame_accepted();
+        step(rng.range(20, 60));
+        core_reset(8);
+        step(12);
+      end
+    end
+    wait_idle();
+
+    for (int rule = 0; rule < 2; rule++) begin
+      string name = rule == 1 ? "keep-first" : "keep-last";
+      if (tie_seen[rule] == 0 || gap_tie_seen[rule] == 0 || start_tie_seen[rule] == 0 || end_tie_seen[rule] == 0)
+        fail($sformatf("bench: %s views missed a tie case (%0d ties, %0d against a gap, %0d at position 1, %0d at a line end)",
+                       name, tie_seen[rule], gap_tie_seen[rule], start_tie_seen[rule], end_tie_seen[rule]));
+    end
+    expect_error_bits(32'h0000_FF03, 0, "ties");
+    expect_no_loose_lines();
+  endtask
+
   // gap table overflow
   function automatic picture comb_picture(int width);
     picture frame = new(width);
@@ -2447,6 +2573,7 @@ module dibr_tb;
     stop_background();
     expect_error_bits(32'h0000_FF03, 0, "random");
     expect_no_loose_lines();
+    expect_random_ties();
   endtask
 
   task automatic run_test();
@@ -2461,6 +2588,7 @@ module dibr_tb;
       "markers": test_markers();
       "registers": test_registers();
       "random": test_random();
+      "ties": test_ties();
       default: fail({"unknown test ", test_name});
     endcase
   endtask
@@ -2508,6 +2636,12 @@ module dibr_tb;
     gap_count = 0;
     foreach (fill_seen[c])
       fill_seen[c] = 0;
+    for (int rule = 0; rule < 2; rule++) begin
+      tie_seen[rule] = 0;
+      gap_tie_seen[rule] = 0;
+      start_tie_seen[rule] = 0;
+      end_tie_seen[rule] = 0;
+    end
     loose_lines = 0;
     rst_last = 1'b1;
     axi_rst_last = 1'b1;
