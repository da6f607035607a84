diff --git a/tb/gokarna_dm_tb.sv b/tb/gokarna_dm_tb.sv
--- a/tb/gokarna_dm_tb.sv
+++ b/tb/gokarna_dm_tb.sv
@@ -26,6 +26,7 @@
   localparam logic [31:0] ABORTED = 32'h2;
   localparam logic [31:0] COPY = 32'h4;
   localparam logic [31:0] SYNCED = 32'h8;
+  localparam logic [31:0] RSTDET = 32'h10;
   localparam logic [31:0] PENDING = 32'h2;
 
   localparam logic [1:0] IDLE = 2'b00;
@@ -270,6 +271,7 @@
     bit [HISTORY-1:0] crst_cycles;
     bit [HISTORY-1:0] acting;
     longint rise_edge;
+    bit rstdet;
   } crossing_t;
 
   crossing_t timelines [$];
@@ -281,6 +283,7 @@
   longint hclk_period_ps;
   longint hclk_times [EDGE_TIMES];
   longint data_first_edge;
+  longint rstdet_clear_edge;
 
   // scan shift
   logic [SCAN_CHAINS-1:0] scan_driven [SCAN_CYCLES];
@@ -650,6 +653,13 @@
       crst = !in_reset && line.level_sync;
       line.level_sync = line.level_meta;
       line.level_meta = line.level;
+      // CRST before or after the edge sets RSTDET, over a clear
+      if (in_reset)
+        line.rstdet = 0;
+      else if (line.crst || crst)
+        line.rstdet = 1;
+      else if (hclk_edge == rstdet_clear_edge)
+        line.rstdet = 0;
       if (crst != line.crst) begin
         if (crst)
           line.rise_edge = hclk_edge;
@@ -731,11 +741,11 @@
   function automatic void status_timelines(input logic [31:0] data);
     crossing_t kept [$];
     foreach (timelines[i])
-      if (timelines[i].crst == data[0])
+      if (timelines[i].crst == data[0] && timelines[i].rstdet == data[4])
         kept.push_back(timelines[i]);
     if (kept.size() == 0)
-      fail($sformatf("STATUS read %h after hclk edge %0d, the compute reset crossing gives CRST %0d", data,
-                     hclk_edge, timelines[0].crst));
+      fail($sformatf("STATUS read %h after hclk edge %0d, the crossing gives CRST %0d and RSTDET %0d", data,
+                     hclk_edge, timelines[0].crst, timelines[0].rstdet));
     else
       timelines = kept;
   endfunction
@@ -968,11 +978,14 @@
         commit_in_flight = 1;
         commit_edge = hclk_edge + 1;
       end
-      STATUS_ADDR: if (op.data[1]) begin
+      STATUS_ADDR: begin
         // a clear after the abort leaves the outcome to COPY
-        if (commit_in_flight && commit_settled() != 0)
+        if (op.data[1] && commit_in_flight && commit_settled() != 0)
           abort_erased = 1;
-        aborted_model = 0;
+        if (op.data[1])
+          aborted_model = 0;
+        if (op.data[4])
+          rstdet_clear_edge = hclk_edge + 1;
       end
       NOVALID_ADDR: begin
         clear_by_bus = 1;
@@ -983,7 +996,7 @@
     endcase
   endfunction
 
-  function automatic void model_read(input ahb_op_t op, input logic [31:0] data);
+  function automatic void model_read(input ahb_op_t op, input logic [31:0] data, input int captured);
     logic [31:0] expected;
     logic [31:0] mask;
     expected = '0;
@@ -1013,13 +1026,21 @@
           settled = commit_in_flight ? commit_settled() : 0;
           if (settled == 1)
             settle_commit(data);
-          expected = {28'd0, synced_model == 1, fabric_copy, aborted_model == 1, timelines[0].crst};
+          expected = {27'd0, timelines[0].rstdet, synced_model == 1, fabric_copy, aborted_model == 1,
+                      timelines[0].crst};
           if (settled == UNKNOWN)
             mask &= ~(ABORTED | COPY);
           if (synced_model == UNKNOWN)
             mask &= ~(SYNCED | COPY);
           if (commit_in_flight)
             mask &= ~COPY;
+          // a read that completes at the first edge the fabric logic runs returns the reset values
+          if (captured < 2) begin
+            expected = '0;
+            mask = '1;
+          end
+          if (data[0] && !data[4])
+            fail($sformatf("STATUS read %h, CRST 1 with RSTDET 0", data));
         end
         NOVALID_ADDR: begin
           novalid_check_due = 1;
@@ -1076,7 +1097,7 @@
       if (op.write)
         model_write(op);
       else
-        model_read(op, data);
+        model_read(op, data, captured);
     end
     ahb_results.push_back('{error, data, waits});
   endfunction
@@ -1550,6 +1571,9 @@
     if (release_compute) begin
       compute_reset_release();
       compute_running();
+      // the power-up reset is reported too, and software clears it before the first commit
+      ahb_read(STATUS_ADDR, data);
+      ahb_write(STATUS_ADDR, RSTDET);
       check_registers();
       ahb_read(NOVALID_ADDR, data);
     end
@@ -1856,16 +1880,20 @@
     compute_running();
     wait_clk(120);
     ahb_read(NOVALID_ADDR, data);
+    ahb_write(STATUS_ADDR, RSTDET);
     commit(0);
     wait_clk(150);
 
-    // reset during a commit, ABORTED is sticky until written with 1
+    // reset during a commit, ABORTED is sticky until written with 1, and RSTDET ignores a clear while
+    // CRST is 1
     load_set(5, 1);
     commit(1, 0);
     compute_reset_assert();
     compute_reset_seen();
-    ahb_write(STATUS_ADDR, ~ABORTED);
-    ahb_read(STATUS_ADDR, data);
+    ops = {};
+    ops.push_back(write_op(STATUS_ADDR, ~ABORTED));
+    ops.push_back(read_op(STATUS_ADDR));
+    ahb_exec(ops);
     ahb_write(STATUS_ADDR, ABORTED);
     ahb_read(STATUS_ADDR, data);
     wait_clk(4);
@@ -1880,6 +1908,8 @@
     // the aborted commit never runs later
     wait_clk(200);
     ahb_read(CTRL_ADDR, data);
+    ahb_read(STATUS_ADDR, data);
+    ahb_write(STATUS_ADDR, RSTDET);
     configure(5, ALL_ENABLED);
     commit(1);
     wait_clk(150);
@@ -1900,6 +1930,7 @@
     wait_clk(4);
     compute_reset_release();
     compute_running();
+    ahb_write(STATUS_ADDR, RSTDET | ABORTED);
     commit(0);
     wait_clk(120);
 
@@ -1924,6 +1955,7 @@
     compute_reset_release();
     compute_running();
     ahb_read(LIB_ADDR + 12'h1C0, data);
+    ahb_write(STATUS_ADDR, RSTDET | ABORTED);
 
     // a reset of three cycles during a commit, which never runs after it
     configure(5, ALL_ENABLED);
@@ -1937,6 +1969,7 @@
     ahb_read(STATUS_ADDR, data);
     wait_clk(200);
     ahb_read(CTRL_ADDR, data);
+    ahb_write(STATUS_ADDR, RSTDET | ABORTED);
     commit(0);
     wait_clk(100);
 
@@ -1957,8 +1990,10 @@
     wait_clk(4);
     compute_reset_release();
     compute_running();
+    ahb_write(STATUS_ADDR, RSTDET);
     commit(0);
     wait_clk(120);
+    rstdet_cases();
     held_sweep();
     wait_drained();
     if (ignored_after_rise < 2)
@@ -2157,11 +2192,16 @@
       end
     end
 
-    // ABORTED rises with CRST, and only for a commit that was still pending
+    // ABORTED rises with CRST, and only for a commit that was still pending. RSTDET rises with CRST in
+    // any case and stays 1.
     for (int i = 0; i < SWEEP_READS; i++)
       if (i != write_at && seen[i].data[1] != (outcome == ABORTED_COMMIT && i >= rise))
         fail($sformatf("%s: ABORTED read %0d at transfer %0d, CRST first read 1 at transfer %0d", point,
                        seen[i].data[1], i, rise));
+    for (int i = 0; i < SWEEP_READS; i++)
+      if (i != write_at && seen[i].data[4] != (i >= rise))
+        fail($sformatf("%s: RSTDET read %0d at transfer %0d, CRST first read 1 at transfer %0d", point,
+                       seen[i].data[4], i, rise));
     if (outcome == REFUSED)
       for (int i = 0; i < SWEEP_READS; i++)
         if (i != write_at && seen[i].data[2] != old_copy)
@@ -2175,7 +2215,7 @@
     $display("%s: %s, STATUS %h", point, outcome_name(outcome), data);
 
     // clean state for the next point
-    ahb_write(STATUS_ADDR, ABORTED);
+    ahb_write(STATUS_ADDR, ABORTED | RSTDET);
     ahb_read(STATUS_ADDR, data);
     commit(0);
     wait_clk(30);
@@ -2214,6 +2254,291 @@
     wait_drained();
   endtask
 
+  // sticky compute-reset flag
+  localparam int RSTDET_SET = 12;
+  localparam int RSTDET_SHORT = 3;
+  localparam int RSTDET_LONG = 8;
+  localparam int RSTDET_SLOW_POLL = 200;
+  localparam int RSTDET_SLOW_HCLK = 20;
+  localparam int RSTDET_LEAD = 6;
+  localparam int RSTDET_READS = 40;
+  localparam int RSTDET_BEFORE = 4;
+  localparam int RSTDET_AFTER = 4;
+  localparam int RSTDET_PASSES = 4;
+
+  localparam int CLEAR_BEFORE = 0;
+  localparam int CLEAR_RISE = 1;
+  localparam int CLEAR_HIGH = 2;
+  localparam int CLEAR_FALL = 3;
+  localparam int CLEAR_AFTER = 4;
+
+  function automatic string clear_name(input int kind);
+    case (kind)
+      CLEAR_BEFORE: return "before the rise";
+      CLEAR_RISE: return "at the rise";
+      CLEAR_HIGH: return "with CRST 1";
+      CLEAR_FALL: return "at the fall";
+      default: return "after the fall";
+    endcase
+  endfunction
+
+  // a poll right after a short reset could see CRST before it rises, so wait in both clocks until it has
+  // fallen again
+  task automatic short_compute_reset();
+    compute_reset_assert();
+    wait_clk(RSTDET_SHORT);
+    compute_reset_release();
+    fork
+      wait_clk(RSTDET_SLOW_POLL);
+      wait_hclk(RSTDET_SLOW_HCLK);
+    join
+  endtask
+
+  // a compute reset of 3 cycles that no poll sees as CRST = 1, then the recovery sequence
+  task automatic rstdet_short_reset();
+    logic [31:0] data;
+    longint none_at_reset;
+    longint none_before;
+    longint results_before;
+    ahb_read(STATUS_ADDR, data);
+    none_at_reset = none_count;
+    short_compute_reset();
+    ahb_read(STATUS_ADDR, data);
+    if (data[0]) begin
+      fail($sformatf("CRST still 1 %0d clk and %0d hclk cycles after a compute reset of %0d cycles",
+                     RSTDET_SLOW_POLL, RSTDET_SLOW_HCLK, RSTDET_SHORT));
+      poll(STATUS_ADDR, CRST, 32'd0, data);
+    end
+    if (!data[4])
+      fail($sformatf("STATUS %h after a compute reset of %0d cycles, RSTDET 0", data, RSTDET_SHORT));
+
+    ahb_read(STATUS_ADDR, data);
+    ahb_write(STATUS_ADDR, RSTDET);
+    ahb_read(STATUS_ADDR, data);
+    if (none_count == none_at_reset)
+      fail("no result with out_none = 1 after the compute reset");
+    commit(0);
+    ahb_read(STATUS_ADDR, data);
+
+    // every candidate is enabled again, and set 12 always has a valid one
+    wait_clk(LATENCY + 20);
+    none_before = none_count;
+    results_before = result_count;
+    wait_clk(200);
+    if (none_count != none_before || result_count == results_before)
+      fail($sformatf("%0d of %0d results with out_none = 1 after the recommit", none_count - none_before,
+                     result_count - results_before));
+  endtask
+
+  // writes of 0x10, 0x02 and 0x12 after a compute reset that aborted a commit
+  task automatic rstdet_clear_bits();
+    logic [31:0] values [3];
+    logic [31:0] data;
+    values = '{RSTDET, ABORTED, ABORTED | RSTDET};
+    for (int i = 0; i < 3; i++) begin
+      commit(0, 0);
+      compute_reset_assert();
+      compute_reset_seen();
+      if (aborted_model != 1)
+        fail("the commit completed before the compute reset, so ABORTED cannot be checked");
+      wait_clk(4);
+      compute_reset_release();
+      compute_running();
+      ahb_read(STATUS_ADDR, data);
+      ahb_write(STATUS_ADDR, values[i]);
+      ahb_read(STATUS_ADDR, data);
+      if (data[1] == values[i][1] || data[4] == values[i][4])
+        fail($sformatf("STATUS %h after a write of %h with ABORTED and RSTDET 1", data, values[i]));
+      ahb_write(STATUS_ADDR, ABORTED | RSTDET);
+      ahb_read(STATUS_ADDR, data);
+      commit(0);
+      wait_clk(20);
+    end
+  endtask
+
+  // STATUS reads back to back around a compute reset, with a write of 0x10 at transfer write_at (none
+  // when negative). Transfer i has its data phase in the cycle after hclk edge start + 1 + i, and rst_n
+  // falls at the first clk falling edge after hclk edge start + RSTDET_LEAD, or one clk cycle later when
+  // phase is 1.
+  task automatic status_sequence(input int cycles, input int phase, input int write_at, output longint start);
+    ahb_op_t ops [$];
+    logic [31:0] data;
+    for (int i = 0; i < RSTDET_READS; i++)
+      ops.push_back(i == write_at ? write_op(STATUS_ADDR, RSTDET, OKAY) : read_op(STATUS_ADDR));
+    @(posedge hclk);
+    start = hclk_edge;
+    fork
+      ahb_exec(ops);
+      begin
+        while (hclk_edge < start + RSTDET_LEAD)
+          @(posedge hclk);
+        if (phase != 0)
+          @(posedge clk);
+        compute_reset_assert();
+        wait_clk(cycles);
+        compute_reset_release();
+      end
+    join
+    data = ahb_results[RSTDET_READS - 1].data;
+    if (data[0]) begin
+      fail($sformatf("pulse %0d: CRST still 1 at the end of the STATUS reads", cycles));
+      finish_run();
+    end
+  endtask
+
+  // every read is checked against the crossing of its own sequence, and each clear is classed by CRST in
+  // its own data phase and in the cycle after it. The rise and fall move by a transfer with the phase of
+  // clk against hclk at the start, so the window is swept again while a kind of clear is missing.
+  task automatic rstdet_sweep(input int cycles, input int phase);
+    ahb_result_t seen [$];
+    logic [31:0] data;
+    longint start;
+    int counts [5];
+    int rise;
+    int fall;
+    int passes;
+    bit missing;
+    string series;
+
+    series = $sformatf("pulse %0d, phase %0d", cycles, phase);
+    status_sequence(cycles, phase, -1, start);
+    seen = ahb_results;
+    rise = -1;
+    fall = -1;
+    for (int i = 0; i < RSTDET_READS; i++) begin
+      if (rise < 0 && seen[i].data[0])
+        rise = i;
+      else if (rise >= 0 && fall < 0 && !seen[i].data[0])
+        fall = i;
+      else if (fall >= 0 && seen[i].data[0])
+        fail($sformatf("%s: CRST read 1 again at transfer %0d after falling at %0d", series, i, fall));
+    end
+    if (rise <= RSTDET_BEFORE || fall < 0 || fall + RSTDET_AFTER >= RSTDET_READS) begin
+      fail($sformatf("%s: CRST read 1 from transfer %0d to %0d, outside the sweep", series, rise, fall));
+      finish_run();
+    end
+    $display("%s: CRST read 1 at transfers %0d to %0d", series, rise, fall - 1);
+    if (seen[fall].data[4] != 1)
+      fail($sformatf("%s: RSTDET 0 in the first cycle with CRST 0", series));
+    ahb_write(STATUS_ADDR, RSTDET);
+    ahb_read(STATUS_ADDR, data);
+
+    // the clear completes at the edge after transfer write_at, from a few edges before the rise to a few
+    // after the fall
+    counts = '{0, 0, 0, 0, 0};
+    passes = 0;
+    missing = 1;
+    while (missing && passes < RSTDET_PASSES) begin
+      if (passes > 0)
+        $display("%s: window swept again", series);
+      passes++;
+      for (int write_at = rise - 1 - RSTDET_BEFORE; write_at < fall + RSTDET_AFTER; write_at++) begin
+        int kind;
+        int during;
+        int own_rise;
+        status_sequence(cycles, phase, write_at, start);
+        seen = ahb_results;
+        own_rise = -1;
+        for (int i = 0; i < RSTDET_READS; i++) begin
+          if (i != write_at && own_rise < 0 && seen[i].data[0])
+            own_rise = i;
+          if (i != write_at && crst_in_cycle(start + 1 + i) != int'(seen[i].data[0]))
+            fail($sformatf("%s, clear at transfer %0d: transfer %0d not in the cycle after hclk edge %0d",
+                           series, write_at, i, start + 1 + i));
+        end
+        during = crst_in_cycle(start + 1 + write_at);
+        if (during == UNKNOWN)
+          $display("%s, clear at transfer %0d: CRST in its data phase is not decided", series, write_at);
+        else begin
+          if (during == 1 && seen[write_at + 1].data[0])
+            kind = CLEAR_HIGH;
+          else if (during == 1)
+            kind = CLEAR_FALL;
+          else if (seen[write_at + 1].data[0])
+            kind = CLEAR_RISE;
+          else
+            kind = write_at < own_rise ? CLEAR_BEFORE : CLEAR_AFTER;
+          counts[kind]++;
+          $display("%s, clear %s at transfer %0d: RSTDET %0d after it", series, clear_name(kind), write_at,
+                   seen[write_at + 1].data[4]);
+        end
+        ahb_read(STATUS_ADDR, data);
+        ahb_write(STATUS_ADDR, RSTDET);
+        ahb_read(STATUS_ADDR, data);
+        wait_clk(20);
+      end
+      missing = 0;
+      foreach (counts[kind])
+        if (counts[kind] == 0)
+          missing = 1;
+    end
+    for (int kind = 0; kind < 5; kind++)
+      if (counts[kind] == 0)
+        fail($sformatf("%s: no clear %s", series, clear_name(kind)));
+  endtask
+
+  // STATUS access in the first cycle after a fabric reset, taken at the first or second edge after the
+  // rise, followed by reads of the running fabric
+  task automatic rstdet_fabric_pulse(input bit second_edge, input bit clear);
+    ahb_op_t ops [$];
+    if (second_edge)
+      ops.push_back(idle_op(IDLE));
+    ops.push_back(clear ? write_op(STATUS_ADDR, RSTDET, OKAY) : read_op(STATUS_ADDR));
+    ops.push_back(read_op(STATUS_ADDR));
+    ops.push_back(read_op(STATUS_ADDR));
+    fabric_reset_pulse(4, ops);
+    fabric_synced();
+  endtask
+
+  task automatic rstdet_fabric_resets();
+    logic [31:0] data;
+
+    // alone, with a compute reset still reported
+    for (int variant = 0; variant < 4; variant++) begin
+      short_compute_reset();
+      compute_running();
+      ahb_read(STATUS_ADDR, data);
+      rstdet_fabric_pulse(variant[0], variant[1]);
+      wait_clk(200);
+      ahb_read(STATUS_ADDR, data);
+    end
+
+    // during a compute reset, which is reported again after each
+    compute_reset_assert();
+    compute_reset_seen();
+    for (int variant = 0; variant < 4; variant++)
+      rstdet_fabric_pulse(variant[0], variant[1]);
+    wait_clk(4);
+    compute_reset_release();
+    compute_running();
+    ahb_read(STATUS_ADDR, data);
+    ahb_write(STATUS_ADDR, RSTDET);
+    ahb_read(STATUS_ADDR, data);
+
+    // set, enables and both copies again after the fabric reset
+    load_set(RSTDET_SET, 0);
+    configure(RSTDET_SET, ALL_ENABLED);
+    commit(1);
+    wait_clk(150);
+  endtask
+
+  // on set 12, which always has a valid candidate, after the other compute resets of the run
+  task automatic rstdet_cases();
+    load_set(RSTDET_SET, 0);
+    configure(RSTDET_SET, ALL_ENABLED);
+    commit(1);
+    wait_clk(100);
+    rstdet_short_reset();
+    rstdet_clear_bits();
+    rstdet_sweep(RSTDET_SHORT, 0);
+    rstdet_sweep(RSTDET_SHORT, 1);
+    rstdet_sweep(RSTDET_LONG, 0);
+    rstdet_sweep(RSTDET_LONG, 1);
+    commit(0);
+    wait_clk(100);
+    rstdet_fabric_resets();
+  endtask
+
   task automatic fabric_reset_pulse(input int cycles, input ahb_op_t first [$]);
     @(negedge hclk);
     #(0.05 * hclk_period_ns);
@@ -2351,6 +2676,8 @@
     compute_running();
     wait_clk(100);
 
+    ahb_read(STATUS_ADDR, data);
+    ahb_write(STATUS_ADDR, RSTDET);
     configure(0, ALL_ENABLED);
     commit(1);
     wait_clk(150);
@@ -2661,7 +2988,7 @@
     window_high = {0};
     timelines = {};
     timelines.push_back('{level: 1, level_time: -1000, level_meta: 1, level_sync: 1, crst: 0, crst_time: -1000,
-                          crst_meta: 0, crst_sync: 0, crst_cycles: '0, acting: '0, rise_edge: -1});
+                          crst_meta: 0, crst_sync: 0, crst_cycles: '0, acting: '0, rise_edge: -1, rstdet: 0});
     rst_samples = '1;
     hresetn_samples = '0;
     fabric_in_reset = 1;
@@ -2671,6 +2998,7 @@
     for (int i = 0; i < EDGE_TIMES; i++)
       hclk_times[i] = 0;
     data_first_edge = 0;
+    rstdet_clear_edge = -1;
     for (int slot = 0; slot < SLOTS; slot++) begin
       slot_used[slot] = 0;
       slot_edge[slot] = 0;
