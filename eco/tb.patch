--- a/tb/bratsk_psu_tb.sv
+++ b/tb/bratsk_psu_tb.sv
@@ -698,6 +698,50 @@
     end
   endtask
 
+  // shortest good codeword with this halve flag and at least this length
+  function automatic int shortest_with_flag(bit halve, int min_log2n);
+    int pick;
+    pick = -1;
+    foreach (packets[i])
+      if (packets[i].codeword && packets[i].good && halve_of(i) == halve && packets[i].log2n >= min_log2n
+          && (pick < 0 || packets[i].log2n < packets[pick].log2n))
+        pick = i;
+    return pick;
+  endfunction
+
+  // Pairs of codewords with opposite flags, each order in turn. The second
+  // one's last beat is held back and released at a swept command of the
+  // first one, from eight commands before its channel g commands at stage
+  // n-1 to four after them, so that the core finds the second buffer full
+  // in every cycle around those reads.
+  task automatic run_halve_sweep();
+    int first;
+    int second;
+    int run_start;
+    int chunks;
+    int count_before;
+    by_tag = 1;
+    for (int order = 0; order < 2; order++) begin
+      first = shortest_with_flag(order, 6);
+      second = shortest_with_flag(!order, 5);
+      if (first < 0 || second < 0)
+        abort("the case lacks a codeword with or without the halve flag");
+      chunks = (1 << packets[first].log2n) / 8;
+      for (int offset = -8; offset < chunks + 4; offset++) begin
+        wait_drained(50);
+        count_before = started_count;
+        send_queue.push_back(first);
+        hold_at = packets_sent + send_queue.size();
+        send_queue.push_back(second);
+        wait_started(count_before);
+        run_start = engine.channel_run_start();
+        while (engine.in_codeword && engine.position < run_start + offset)
+          @(negedge clk);
+        hold_at = -1;
+      end
+    end
+  endtask
+
   // PHASES
   // A run plays its phases one after another, each from a power-up reset and
   // with the checks of a run of its own. Any other test name is a single phase.
@@ -719,6 +763,11 @@
         phases.push_back("tail");
         phases.push_back("interleaved");
       end
+      "halving": begin
+        phases.push_back("list_one");
+        phases.push_back("eco_halve");
+        phases.push_back("halve_sweep");
+      end
       default: phases.push_back(test);
     endcase
   endfunction
@@ -738,6 +787,8 @@
       case_name = "resets";
     if (phase == "list_one")
       case_name = "lists";
+    if (phase == "halve_sweep")
+      case_name = "eco_halve";
     void'($value$plusargs("case=%s", case_name));
 
     // stimulus settings
@@ -761,6 +812,8 @@
       cycle_limit += 400000;
     if (phase == "backpressure")
       cycle_limit += 2 * codeword_time(0);
+    if (phase == "halve_sweep")
+      cycle_limit += 100000;
 
     if (first)
       power_up();
@@ -776,6 +829,7 @@
       "dmp_reset":    run_demapper_reset();
       "core_reset_short": run_core_reset_short();
       "reset_order":  run_reset_order();
+      "halve_sweep":  run_halve_sweep();
       default:        run_stream();
     endcase
     wait_drained(QUIET_CYCLES);
@@ -783,6 +837,8 @@
     // end of phase
     engine.report();
     monitor.report();
+    if (phase == "eco_halve" || phase == "halve_sweep")
+      engine.report_flag_order();
     if (waiting_must() != 0)
       error($sformatf("%0d codewords accepted but never decoded", waiting_must()));
     if (outstanding() != 0)
--- a/tb/bratsk_psu_tb_pkg.sv
+++ b/tb/bratsk_psu_tb_pkg.sv
@@ -127,10 +127,20 @@
     return field[5] ? int'(field) - 64 : int'(field);
   endfunction
 
+  function automatic bit halve_of(int packet);
+    return stream[packets[packet].first][22];
+  endfunction
+
+  // The revision halves the channel LLRs of a codeword whose descriptor has
+  // the halve bit set. The integer division rounds toward zero, as the rule does.
   function automatic int channel_llr(int packet, int index);
     logic [51:0] beat;
+    int value;
     beat = stream[packets[packet].first + 1 + index / 8];
-    return llr_value(beat[6 * (index % 8) +: 6]);
+    value = llr_value(beat[6 * (index % 8) +: 6]);
+    if (halve_of(packet))
+      value = value / 2;
+    return value;
   endfunction
 
   function automatic int leaf_kind(int packet, int leaf);
--- a/tb/engine_model.sv
+++ b/tb/engine_model.sv
@@ -76,6 +76,13 @@
   bit            reset_seen = 0;
   longint        max_codeword_cycles = -1;
 
+  // FLAG ORDER
+  // Indexed by the halve flag of the codeword that reads or starts.
+  localparam int HEADER_SETTLE = 16;     // cycles from a last beat until the core surely sees the buffer full
+  int            beside_other [2] = '{0, 0};   // channel reads while a codeword of the other flag waits
+  int            after_other [2] = '{0, 0};    // starts right after the last command of the other flag
+  bit            previous_halve = 0;
+
   int            reset_age = 0;
   longint        release_cycle = -1000;
 
@@ -313,6 +320,10 @@
       info_bits[slot] = '0;
     end
 
+    if (previous_complete && clk_cycle == last_command_cycle + 1 && halve_of(packet) != previous_halve)
+      after_other[halve_of(packet)]++;
+    previous_halve = halve_of(packet);
+
     start_cycle = clk_cycle;
     previous_size = size;
     previous_complete = 0;
@@ -400,6 +411,27 @@
     end
   endfunction
 
+  // A channel read counts when a codeword of the other flag has been full
+  // long enough for the core to have read its header.
+  function automatic void count_channel_read();
+    bit other;
+    other = 0;
+    foreach (waiting[i])
+      if (ledger[waiting[i]].state <= MAY && halve_of(packet_of(waiting[i])) != halve_of(packet)
+          && clk_cycle - waiting_cycle[i] >= HEADER_SETTLE)
+        other = 1;
+    if (other)
+      beside_other[halve_of(packet)]++;
+  endfunction
+
+  // first command of the channel g commands at stage n-1
+  function automatic int channel_run_start();
+    for (int index = 0; index < plan_size; index++)
+      if (plan_g[index] && int'(plan_stage[index]) == log2n - 1)
+        return index;
+    return -1;
+  endfunction
+
   // ENGINE ARITHMETIC
   function automatic logic [24*PATHS-1:0] compute();
     logic [24*PATHS-1:0] data;
@@ -592,6 +624,8 @@
 
     if (!eng_cmd_src && !start)
       check_read_data();
+    if (!eng_cmd_src && int'(eng_cmd_stage) + 1 == log2n)
+      count_channel_read();
     data = compute();
     last_leaf_kind = -1;
     if (plan_leaf[position] >= 0) begin
@@ -688,6 +722,20 @@
   function automatic void restart();
     noise = NOISE_SEED;
     max_codeword_cycles = -1;
+    beside_other = '{0, 0};
+    after_other = '{0, 0};
+    previous_halve = 0;
+  endfunction
+
+  // Both orders of the flag must have been played, or a phase of the
+  // revision proves nothing about the flag following its buffer.
+  function automatic void report_flag_order();
+    $display("NOTE  channel reads beside a waiting codeword of the other flag: %0d without, %0d with the flag",
+             beside_other[0], beside_other[1]);
+    $display("NOTE  starts right after a codeword of the other flag: %0d without, %0d with the flag",
+             after_other[0], after_other[1]);
+    flag_order: assert (beside_other[0] > 0 && beside_other[1] > 0 && after_other[0] > 0 && after_other[1] > 0)
+    else error("the phase did not play both orders of flagged and unflagged codewords");
   endfunction
 
   function automatic void report();
--- a/tb/output_monitor.sv
+++ b/tb/output_monitor.sv
@@ -99,6 +99,10 @@
     else
       compare(index);
     serial = output_received(tag);
+    if (serial >= 0)
+      status_halve: assert (beats[0][9] == halve_of(ledger[serial].packet))
+      else error($sformatf("status of tag %02x has halve %0d, its descriptor %0d", tag, beats[0][9],
+                           halve_of(ledger[serial].packet)));
     if (serial >= 0 && ledger[serial].final_known)
       check_final(serial);
     beats.delete();
