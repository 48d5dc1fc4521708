--- a/tb/txpe_tb.sv
+++ b/tb/txpe_tb.sv
@@ -2046,6 +2046,98 @@
       fail($sformatf("%s: set %0d in use after the reset, expected %0d", what, active_slot(), slot));
   endtask
 
+  // CT0 writes position 0 of a block in cycle 158 of the block, after the
+  // input window (132) and S1 with its twiddle (26), and reads every position
+  // 226 cycles after writing it. Each reset below is placed in the middle of
+  // the span of its case, so that a schedule a few cycles off still hits it.
+  localparam int CT0_WRITE_FIRST = 132 + 26;
+  localparam int CT0_READ_FIRST  = CT0_WRITE_FIRST + 226;
+  localparam int CT0_SLOTS       = 256;
+  localparam int CT0_WRITE_ONLY  = (CT0_WRITE_FIRST + CT0_READ_FIRST) / 2;
+  localparam int CT0_READ_ONLY   = (CT0_WRITE_FIRST + CT0_READ_FIRST) / 2 + CT0_SLOTS;
+
+  function automatic bit ct0_writes(longint start, longint at);
+    return start >= 0 && at >= start + CT0_WRITE_FIRST && at < start + CT0_WRITE_FIRST + CT0_SLOTS;
+  endfunction
+
+  function automatic bit ct0_reads(longint start, longint at);
+    return start >= 0 && at >= start + CT0_READ_FIRST && at < start + CT0_READ_FIRST + CT0_SLOTS;
+  endfunction
+
+  // Block `block` is sent alone, or with `next` at the least spacing, and the
+  // core logic is first held in reset `offset` cycles after its first beat.
+  // The pair `after` is offered from the first cycle after the reset ends.
+  task automatic ct0_reset(string want, int block, int next, int offset, int after);
+    longint earlier;
+    longint start;
+    longint later = -1;
+    longint held;
+    longint limit;
+    int     checked;
+    string  hit;
+    string  what;
+
+    earlier = last_start;
+    checked = blocks_checked;
+    queue_block(block, KIND_NORMAL, 0, 1'b1, 1'b0);
+    if (next >= 0)
+      queue_block(next, KIND_NORMAL, 0, 1'b1, 1'b0);
+    wait_beat(block, 1);
+    start = last_start;
+    if (next >= 0) begin
+      wait_beat(next, 1);
+      later = last_start;
+    end
+
+    // rst_n falls after edge n, so the logic is first held in cycle n + 3
+    wait_clk_edge(start + offset - 3);
+    #(clk_period_ns / 4.0);
+    while (near_edge(fab_edge_ps, fab_period_ns))
+      #(EDGE_GAP_PS / 1000.0);
+    rst_n             = 1'b0;
+    core_reset_active = 1'b1;
+    core_reset_count++;
+    report_abort      = 1'b1;
+    do
+      @(negedge clk);
+    while (core_sync[3]);
+    held = cycle;
+
+    // case hit in the first cycle in reset
+    if (ct0_reads(start, held) && ct0_writes(later, held) && later - start == BLOCK_SPACING)
+      hit = "c";
+    else if (ct0_reads(start, held) && !ct0_writes(start, held) && !ct0_writes(later, held))
+      hit = "b";
+    else if (ct0_writes(start, held) && !ct0_reads(start, held) && !ct0_reads(earlier, held))
+      hit = "a";
+    else
+      hit = "none";
+    case (hit)
+      "a":     what = $sformatf("CT0 writes block %0d and reads no earlier block", block);
+      "b":     what = $sformatf("CT0 reads block %0d and writes no later block", block);
+      "c":     what = $sformatf("CT0 reads block %0d and writes block %0d, %0d cycles behind", block, next,
+                                later - start);
+      default: what = "CT0 case not hit";
+    endcase
+    $display("CT0 reset %s: held from cycle %0d of block %0d%s, case %s: %s", want, held - start, block,
+             pick(next >= 0, $sformatf(" (cycle %0d of block %0d)", held - later, next), ""), hit, what);
+    if (hit != want)
+      fail($sformatf("CT0 reset %s: held from cycle %0d of block %0d, case %s", want, held - start, block, hit));
+
+    wait_clk_edge(held + 18);
+    release_core_reset();
+    queue_pair(after);
+    wait_beat(after, 1);
+    if (last_start != first_cycle_after)
+      fail($sformatf("CT0 reset %s: block %0d started in cycle %0d, not in the first cycle after the reset (%0d)",
+                     want, after, last_start, first_cycle_after));
+
+    limit = cycle + 4000;
+    wait ((orders.size() == 0 && !sending && pending.size() == 0 && !in_group) || cycle > limit);
+    if (blocks_checked != checked + 2)
+      fail($sformatf("CT0 reset %s: %0d blocks checked after the reset, expected 2", want, blocks_checked - checked));
+  endtask
+
   task automatic run_core_reset();
     bit complete;
     start_up();
@@ -2100,6 +2192,14 @@
       fail($sformatf("sets used: %s", slot_list(slots_used)));
     if (blocks_checked < 10)
       fail($sformatf("only %0d blocks checked", blocks_checked));
+
+    // resets against the CT0 schedule, each followed by an X block in the
+    // first cycle after it
+    resync = 1'b1;
+    ct0_reset("a", 9, -1, CT0_WRITE_ONLY, 7);
+    ct0_reset("b", 6, -1, CT0_READ_ONLY, 11);
+    ct0_reset("c", 6, 10, CT0_READ_ONLY, 7);
+    drain();
   endtask
 
   task automatic run_fabric_reset();
