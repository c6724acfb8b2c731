diff --git a/tb/combiner_tb.sv b/tb/combiner_tb.sv
index d0a9d84..6374456 100644
--- a/tb/combiner_tb.sv
+++ b/tb/combiner_tb.sv
@@ -178,6 +178,16 @@ module combiner_tb;
     longint         window_to;
     longint         window_words;
 
+    // Windows from each core reset to the first phase word after it
+    bit             reset_sampled;
+    bit             cleared_open;
+    longint         cleared_reset_edge;
+    longint         cleared_cycles;
+    longint         cleared_misses;
+    longint         cleared_total;
+    int             cleared_first_words;
+    bit             word_matched;
+
     // Reset schedule: each reset is low for sample edges from..to-1
     longint core_reset_from;
     longint core_reset_to;
@@ -403,6 +413,8 @@ module combiner_tb;
                 check_word();
             check_deadlines();
         end
+        if (!finished)
+            check_cleared_word();
     end
 
     always @(negedge clk) begin
@@ -446,6 +458,7 @@ module combiner_tb;
         int             latency;
         longint         step;
 
+        word_matched = 0;
         words_seen++;
         if (edge_number - last_valid_edge < 2)
             fail("phase_valid high in two cycles in a row");
@@ -484,6 +497,7 @@ module combiner_tb;
                            channel, phase_data[45:36], phase_data[35:0], head.word.gauge, head.word.phase));
             return;
         end
+        word_matched = 1;
         if (head.word.gauge % BANK_GAUGES == BANK_GAUGES - 1)
             bank_end_words++;
 
@@ -529,6 +543,50 @@ module combiner_tb;
             end
     endtask
 
+    // phase_data reads 0 from a core reset until the first word after it,
+    // and that word must be the one the model predicts
+    task automatic check_cleared_word();
+        bit asserted;
+        asserted = rst_n === 1'b0 && !reset_sampled;
+        reset_sampled = rst_n === 1'b0;
+        if (asserted) begin
+            if (cleared_open)
+                close_cleared_window("the next core reset");
+            cleared_open = 1;
+            cleared_reset_edge = edge_number;
+            cleared_cycles = 0;
+            cleared_misses = 0;
+        end
+        if (!cleared_open)
+            return;
+
+        // Close the window at the first word, which check_word has compared
+        if (phase_valid === 1'b1 && !reset_sampled) begin
+            if (word_matched)
+                cleared_first_words++;
+            else
+                fail($sformatf("the first phase word after the core reset at edge %0d is not the model's",
+                               cleared_reset_edge));
+            close_cleared_window("the first word");
+            return;
+        end
+
+        cleared_cycles++;
+        cleared_total++;
+        if (phase_data !== 48'd0) begin
+            cleared_misses++;
+            if (cleared_misses == 1)
+                fail($sformatf("phase_data %h, expected 0 from the core reset at edge %0d until the first word",
+                               phase_data, cleared_reset_edge));
+        end
+    endtask
+
+    task automatic close_cleared_window(string closed_by);
+        progress($sformatf("phase_data 0 in %0d of %0d cycles from the core reset at edge %0d to %s",
+                           cleared_cycles - cleared_misses, cleared_cycles, cleared_reset_edge, closed_by));
+        cleared_open = 0;
+    endtask
+
     task automatic clock_model(longint sample_edge, logic [CHANNELS-1:0] start, logic [31:0] data[CHANNELS]);
         int events_before[CHANNELS];
 
@@ -896,6 +954,11 @@ module combiner_tb;
         window_from = 0;
         window_to = 0;
         window_words = 0;
+        reset_sampled = 0;
+        cleared_open = 0;
+        cleared_total = 0;
+        cleared_first_words = 0;
+        word_matched = 0;
         flag_delay = 4;
         last_config_edge = -1000;
         register_enable = 4'h0;
@@ -973,6 +1036,14 @@ module combiner_tb;
         wait_quiet();
         check_register(ADDRESS_STATUS);
         progress($sformatf("%0d phase words checked", words_seen));
+
+        // A run that checked no cycle after a reset has not tested the clear
+        if (cleared_open)
+            close_cleared_window("the end of the run");
+        if (cleared_total == 0)
+            fail("no cycle of phase_data checked after a core reset");
+        note($sformatf("FIGURE reset_zero_cycles %0d", cleared_total));
+        note($sformatf("FIGURE reset_first_words %0d", cleared_first_words));
         finish_run();
     end
 
@@ -1366,10 +1437,13 @@ module combiner_tb;
     endtask
 
     // A core reset of one edge during the priming shots, with a shot start at that edge and at
-    // each of the two edges after it that the core still ignores, then starts that count
+    // each of the two edges after it that the core still ignores, then starts that count. Then a
+    // core reset of one edge on a phase word, and shots again up to the first word after it.
     task automatic run_reset_starts();
         longint      base;
         longint      restart;
+        longint      reset_edge;
+        int          searched;
         logic [31:0] data;
         base = 100;
         axi_write(ADDRESS_AVERAGE, 3);
@@ -1405,6 +1479,30 @@ module combiner_tb;
         wait_edge(restart + 2 * BINS);
         progress("running after the restart");
         drain(restart + 2 * BINS + 2048);
+
+        // Drop rst_n for one edge in a cycle in which a word is on the port
+        searched = 0;
+        do begin
+            @(posedge clk);
+            #(period_ns / 4.0);
+            searched++;
+        end while (phase_valid !== 1'b1 && searched < 64);
+        if (phase_valid !== 1'b1)
+            scenario_error("no phase word in 64 cycles");
+        reset_edge = edge_number + 1;
+        core_reset_from = reset_edge;
+        core_reset_to = reset_edge + 1;
+        restart = core_reset_to + 2;
+        for (int channel = 0; channel < CHANNELS; channel++) begin
+            plan_shot(channel, restart + channel, PATTERN_RANDOM, 860 + channel);
+            plan_shot(channel, restart + channel + BINS, PATTERN_RANDOM, 870 + channel);
+            plan_shot(channel, restart + channel + 2 * BINS, PATTERN_RANDOM, 880 + channel);
+        end
+        wait_edge(restart + 2);
+        progress($sformatf("core reset of one edge at edge %0d, on a phase word", reset_edge));
+        wait_edge(restart + 2 * BINS);
+        progress("running after the second restart");
+        drain(restart + 2 * BINS + 200);
     endtask
 
     // Register map, requests that meet, and the sticky flags edge by edge
