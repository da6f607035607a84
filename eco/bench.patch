diff --git a/tb/gokarna_dm_tb.sv b/tb/gokarna_dm_tb.sv
--- a/tb/gokarna_dm_tb.sv
+++ b/tb/gokarna_dm_tb.sv
@@ -26,6 +26,7 @@ module gokarna_dm_tb;
   localparam logic [31:0] ABORTED = 32'h2;
   localparam logic [31:0] COPY = 32'h4;
   localparam logic [31:0] SYNCED = 32'h8;
+  localparam logic [31:0] RSTDET = 32'h10;
   localparam logic [31:0] PENDING = 32'h2;
 
   localparam logic [1:0] IDLE = 2'b00;
@@ -142,6 +143,8 @@ module gokarna_dm_tb;
   int crst_model;
   int aborted_model;
   int synced_model;
+  int rstdet_model;
+  bit rstdet_due;
   bit fabric_copy;
   bit previous_copy;
   bit commit_in_flight;
@@ -576,7 +579,19 @@ module gokarna_dm_tb;
     end
   endfunction
 
-  function automatic void model_write(input ahb_op_t op);
+  // CRST as the fabric shows it. A compute reset always shows CRST = 1 for some cycles, so once CRST is
+  // known to be 0 again RSTDET must be 1, unless a clear came while CRST was uncertain.
+  function automatic void crst_update(input int value);
+    crst_model = value;
+    if (value == 1)
+      rstdet_model = 1;
+    if (value == 0 && rstdet_due) begin
+      rstdet_model = 1;
+      rstdet_due = 0;
+    end
+  endfunction
+
+  function automatic void model_write(input ahb_op_t op, input int captured);
     int entry;
     int half;
     int version;
@@ -607,13 +622,26 @@ module gokarna_dm_tb;
         if (crst_model == UNKNOWN)
           aborted_model = UNKNOWN;
       end
-      STATUS_ADDR: if (op.data[1] && aborted_model != UNKNOWN) aborted_model = 0;
+      STATUS_ADDR: begin
+        if (op.data[1] && aborted_model != UNKNOWN)
+          aborted_model = 0;
+        // a clear in the first cycle after a fabric reset changes nothing, since RSTDET is 0 then or is
+        // set by CRST at that edge
+        if (op.data[4] && captured > 1) begin
+          if (crst_model == 0)
+            rstdet_model = 0;
+          else if (crst_model == UNKNOWN) begin
+            rstdet_model = UNKNOWN;
+            rstdet_due = 0;
+          end
+        end
+      end
       NOVALID_ADDR: novalid_clear_due = 1;
       default: ;
     endcase
   endfunction
 
-  function automatic void model_read(input ahb_op_t op, input logic [31:0] data);
+  function automatic void model_read(input ahb_op_t op, input logic [31:0] data, input int captured);
     logic [31:0] expected;
     logic [31:0] mask;
     expected = '0;
@@ -636,7 +664,8 @@ module gokarna_dm_tb;
             mask = ~PENDING;
         end
         STATUS_ADDR: begin
-          expected = {28'd0, synced_model == 1, fabric_copy, aborted_model == 1, crst_model == 1};
+          expected = {27'd0, rstdet_model == 1, synced_model == 1, fabric_copy, aborted_model == 1,
+                      crst_model == 1};
           if (crst_model == UNKNOWN)
             mask &= ~CRST;
           if (aborted_model == UNKNOWN)
@@ -645,6 +674,18 @@ module gokarna_dm_tb;
             mask &= ~(SYNCED | COPY);
           if (commit_in_flight)
             mask &= ~COPY;
+          if (rstdet_model == UNKNOWN)
+            mask &= ~RSTDET;
+          // a read that completes at the first edge the fabric logic runs returns the reset values
+          if (captured < 2) begin
+            expected = '0;
+            mask = '1;
+          end
+          if (data[0] && !data[4])
+            fail($sformatf("STATUS read %h, CRST 1 with RSTDET 0", data));
+          // an uncertain RSTDET is taken from a read of 1, or from any read once CRST is known to be 0
+          if (captured > 1 && rstdet_model == UNKNOWN && (data[4] || crst_model == 0))
+            rstdet_model = data[4];
         end
         NOVALID_ADDR: begin
           novalid_check_due = 1;
@@ -694,9 +735,9 @@ module gokarna_dm_tb;
       if (held_by_sync(op))
         sync_done();
       if (op.write)
-        model_write(op);
+        model_write(op, captured);
       else
-        model_read(op, data);
+        model_read(op, data, captured);
     end
     ahb_results.push_back('{error, data, waits});
   endfunction
@@ -1051,9 +1092,12 @@ module gokarna_dm_tb;
   task automatic compute_reset_assert();
     rst_request = 0;
     @(negedge rst_n);
-    crst_model = UNKNOWN;
+    crst_update(UNKNOWN);
     if (commit_in_flight)
       aborted_model = UNKNOWN;
+    if (rstdet_model != 1)
+      rstdet_model = UNKNOWN;
+    rstdet_due = 1;
   endtask
 
   // once the fabric has seen the compute reset, ABORTED tells whether the commit in flight was aborted
@@ -1073,7 +1117,7 @@ module gokarna_dm_tb;
   task automatic compute_reset_seen();
     logic [31:0] data;
     poll(STATUS_ADDR, CRST, CRST, data);
-    crst_model = 1;
+    crst_update(1);
     resolve_commit(data);
     ahb_read(STATUS_ADDR, data);
     ahb_read(CTRL_ADDR, data);
@@ -1082,13 +1126,13 @@ module gokarna_dm_tb;
   task automatic compute_reset_release();
     rst_request = 1;
     @(posedge rst_n);
-    crst_model = UNKNOWN;
+    crst_update(UNKNOWN);
   endtask
 
   task automatic compute_running();
     logic [31:0] data;
     poll(STATUS_ADDR, CRST, 32'd0, data);
-    crst_model = 0;
+    crst_update(0);
   endtask
 
   // fabric register reset values in the model
@@ -1098,6 +1142,10 @@ module gokarna_dm_tb;
     enable_model = ALL_ENABLED;
     swap_model = 0;
     aborted_model = 0;
+    // RSTDET is 0 in reset and is set again at the first running edge if CRST is 1 then
+    rstdet_model = crst_model;
+    if (crst_model == UNKNOWN)
+      rstdet_due = 0;
     if (commit_in_flight) begin
       commit_in_flight = 0;
       compute_known = crst_model == 0;
@@ -1137,15 +1185,18 @@ module gokarna_dm_tb;
     @(negedge hclk);
     #(0.1 * period_ns);
     hresetn = 1;
-    crst_model = UNKNOWN;
+    crst_update(UNKNOWN);
     synced_model = UNKNOWN;
     poll(STATUS_ADDR, CRST | SYNCED, CRST | SYNCED, data);
-    crst_model = 1;
+    crst_update(1);
     synced_model = 1;
     check_registers();
     if (release_compute) begin
       compute_reset_release();
       compute_running();
+      // the power-up reset is reported too, and software clears it before the first commit
+      ahb_read(STATUS_ADDR, data);
+      ahb_write(STATUS_ADDR, RSTDET);
       check_registers();
       ahb_read(NOVALID_ADDR, data);
     end
@@ -1247,6 +1298,7 @@ module gokarna_dm_tb;
       "ahb": return 9;
       "scan": return 10;
       "creset_sweep": return 11;
+      "rstdet": return 12;
       default: return -1;
     endcase
   endfunction
@@ -1445,7 +1497,7 @@ module gokarna_dm_tb;
     // write in the first hclk cycle after the rise must still get ERROR
     rst_request = 1;
     @(posedge rst_n);
-    crst_model = UNKNOWN;
+    crst_update(UNKNOWN);
     ops = {};
     ops.push_back(write_op(CTRL_ADDR, 32'h0, ERROR));
     ops.push_back(read_op(STATUS_ADDR));
@@ -1453,22 +1505,26 @@ module gokarna_dm_tb;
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
     rst_request = 1;
     @(posedge rst_n);
-    crst_model = UNKNOWN;
+    crst_update(UNKNOWN);
     ops = {};
     ops.push_back(write_op(LIB_ADDR + 12'h3F8, 32'($urandom), OKAY));
     ops.push_back(read_op(STATUS_ADDR));
@@ -1478,6 +1534,8 @@ module gokarna_dm_tb;
     // the aborted commit never runs later
     wait_clk(200);
     ahb_read(CTRL_ADDR, data);
+    ahb_read(STATUS_ADDR, data);
+    ahb_write(STATUS_ADDR, RSTDET);
     configure(5, ALL_ENABLED);
     commit(1);
     wait_clk(150);
@@ -1498,6 +1556,7 @@ module gokarna_dm_tb;
     wait_clk(4);
     compute_reset_release();
     compute_running();
+    ahb_write(STATUS_ADDR, RSTDET | ABORTED);
     commit(0);
     wait_clk(120);
 
@@ -1522,6 +1581,7 @@ module gokarna_dm_tb;
     compute_reset_release();
     compute_running();
     ahb_read(LIB_ADDR + 12'h1C0, data);
+    ahb_write(STATUS_ADDR, RSTDET | ABORTED);
 
     // a reset of three cycles during a commit, which never runs after it
     configure(5, ALL_ENABLED);
@@ -1531,11 +1591,12 @@ module gokarna_dm_tb;
     compute_reset_release();
     poll(CTRL_ADDR, PENDING, 32'd0, data);
     poll(STATUS_ADDR, CRST, 32'd0, data);
-    crst_model = 0;
+    crst_update(0);
     resolve_commit(data);
     ahb_read(STATUS_ADDR, data);
     wait_clk(200);
     ahb_read(CTRL_ADDR, data);
+    ahb_write(STATUS_ADDR, RSTDET | ABORTED);
     commit(0);
     wait_clk(100);
 
@@ -1556,6 +1617,7 @@ module gokarna_dm_tb;
     wait_clk(4);
     compute_reset_release();
     compute_running();
+    ahb_write(STATUS_ADDR, RSTDET);
     commit(0);
     wait_clk(120);
     wait_drained();
@@ -1639,7 +1701,7 @@ module gokarna_dm_tb;
     data = seen[SWEEP_READS - 1].data;
     if (data[0])
       poll(STATUS_ADDR, CRST, 32'd0, data);
-    crst_model = 0;
+    crst_update(0);
 
     if (seen[write_at].error) begin
       // CRST is 1 in the data phase, so one neighbour read shows it
@@ -1668,11 +1730,16 @@ module gokarna_dm_tb;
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
@@ -1686,7 +1753,7 @@ module gokarna_dm_tb;
     $display("%s: %s, STATUS %h", point, outcome_name(outcome), data);
 
     // clean state for the next point
-    ahb_write(STATUS_ADDR, ABORTED);
+    ahb_write(STATUS_ADDR, ABORTED | RSTDET);
     ahb_read(STATUS_ADDR, data);
     commit(0);
     wait_clk(30);
@@ -1725,6 +1792,286 @@ module gokarna_dm_tb;
     wait_drained();
   endtask
 
+  // sticky compute-reset flag
+  localparam int RSTDET_SET = 12;
+  localparam int RSTDET_SHORT = 3;
+  localparam int RSTDET_LONG = 8;
+  localparam int RSTDET_SLOW_POLL = 200;
+  localparam int RSTDET_LEAD = 6;
+  localparam int RSTDET_READS = 40;
+  localparam int RSTDET_BEFORE = 4;
+  localparam int RSTDET_AFTER = 4;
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
+  // a poll right after a short reset could see CRST before it rises, so wait until it has fallen again
+  task automatic short_compute_reset();
+    compute_reset_assert();
+    wait_clk(RSTDET_SHORT);
+    compute_reset_release();
+    wait_clk(RSTDET_SLOW_POLL);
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
+      fail($sformatf("CRST still 1 %0d clk cycles after a compute reset of %0d cycles", RSTDET_SLOW_POLL,
+                     RSTDET_SHORT));
+      poll(STATUS_ADDR, CRST, 32'd0, data);
+    end
+    if (!data[4])
+      fail($sformatf("STATUS %h after a compute reset of %0d cycles, RSTDET 0", data, RSTDET_SHORT));
+    crst_update(0);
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
+  // when negative). rst_n falls at the first clk falling edge after hclk edge start + RSTDET_LEAD, or one
+  // clk cycle later when phase is 1, so every sequence sees CRST at the same transfers.
+  task automatic status_sequence(input int cycles, input int phase, input int write_at);
+    ahb_op_t ops [$];
+    logic [31:0] data;
+    longint start;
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
+    crst_update(0);
+  endtask
+
+  // RSTDET at each transfer when CRST reads as in the reference and the clear completes after write_at
+  function automatic bit rstdet_expected(input bit crst_seen [RSTDET_READS], input int write_at, input int i);
+    bit flag;
+    flag = 0;
+    for (int edge_number = 0; edge_number <= i; edge_number++)
+      if ((edge_number > 0 && crst_seen[edge_number - 1]) || crst_seen[edge_number])
+        flag = 1;
+      else if (edge_number == write_at + 1)
+        flag = 0;
+    return flag;
+  endfunction
+
+  task automatic rstdet_sweep(input int cycles, input int phase);
+    ahb_result_t seen [$];
+    logic [31:0] data;
+    bit crst_seen [RSTDET_READS];
+    int counts [5];
+    int rise;
+    int fall;
+    string series;
+
+    series = $sformatf("pulse %0d, phase %0d", cycles, phase);
+    status_sequence(cycles, phase, -1);
+    seen = ahb_results;
+    rise = -1;
+    fall = -1;
+    for (int i = 0; i < RSTDET_READS; i++) begin
+      crst_seen[i] = seen[i].data[0];
+      if (rise < 0 && crst_seen[i])
+        rise = i;
+      else if (rise >= 0 && fall < 0 && !crst_seen[i])
+        fall = i;
+      else if (fall >= 0 && crst_seen[i])
+        fail($sformatf("%s: CRST read 1 again at transfer %0d after falling at %0d", series, i, fall));
+    end
+    if (rise <= RSTDET_BEFORE || fall < 0 || fall + RSTDET_AFTER >= RSTDET_READS) begin
+      fail($sformatf("%s: CRST read 1 from transfer %0d to %0d, outside the sweep", series, rise, fall));
+      finish_run();
+    end
+    $display("%s: CRST read 1 at transfers %0d to %0d", series, rise, fall - 1);
+    for (int i = 0; i < RSTDET_READS; i++)
+      if (seen[i].data[4] != rstdet_expected(crst_seen, -1, i))
+        fail($sformatf("%s: RSTDET read %0d at transfer %0d without a clear, CRST read 1 at %0d to %0d",
+                       series, seen[i].data[4], i, rise, fall - 1));
+    if (seen[fall].data[4] != 1)
+      fail($sformatf("%s: RSTDET 0 in the first cycle with CRST 0", series));
+    ahb_write(STATUS_ADDR, RSTDET);
+    ahb_read(STATUS_ADDR, data);
+
+    // the clear completes at the edge after transfer write_at, from a few edges before the rise to a few
+    // after the fall
+    counts = '{0, 0, 0, 0, 0};
+    for (int write_at = rise - 1 - RSTDET_BEFORE; write_at < fall + RSTDET_AFTER; write_at++) begin
+      int kind;
+      status_sequence(cycles, phase, write_at);
+      seen = ahb_results;
+      if (crst_seen[write_at] && crst_seen[write_at + 1])
+        kind = CLEAR_HIGH;
+      else if (crst_seen[write_at])
+        kind = CLEAR_FALL;
+      else if (crst_seen[write_at + 1])
+        kind = CLEAR_RISE;
+      else
+        kind = write_at < rise ? CLEAR_BEFORE : CLEAR_AFTER;
+      counts[kind]++;
+      for (int i = 0; i < RSTDET_READS; i++) begin
+        if (i == write_at)
+          continue;
+        if (seen[i].data[0] != crst_seen[i]) begin
+          fail($sformatf("%s, clear at transfer %0d: CRST read %0d at transfer %0d, %0d in the reference",
+                         series, write_at, seen[i].data[0], i, crst_seen[i]));
+          break;
+        end
+        if (seen[i].data[4] != rstdet_expected(crst_seen, write_at, i)) begin
+          fail($sformatf("%s, clear %s at transfer %0d: RSTDET read %0d at transfer %0d, CRST read 1 at %0d to %0d",
+                         series, clear_name(kind), write_at, seen[i].data[4], i, rise, fall - 1));
+          break;
+        end
+      end
+      $display("%s, clear %s at transfer %0d: RSTDET %0d after it", series, clear_name(kind), write_at,
+               seen[write_at + 1].data[4]);
+      ahb_read(STATUS_ADDR, data);
+      ahb_write(STATUS_ADDR, RSTDET);
+      ahb_read(STATUS_ADDR, data);
+      wait_clk(20);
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
+  task automatic run_rstdet();
+    start_with_set(RSTDET_SET, 0);
+    traffic_mode = TRAFFIC_FULL;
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
+    wait_drained();
+  endtask
+
   task automatic fabric_reset_pulse(input int cycles, input ahb_op_t first [$]);
     @(negedge hclk);
     #(0.1 * period_ns);
@@ -1855,7 +2202,7 @@ module gokarna_dm_tb;
     wait_clk(20);
     rst_request = 1;
     @(posedge rst_n);
-    crst_model = UNKNOWN;
+    crst_update(UNKNOWN);
     ops = {};
     ops.push_back(write_op(CTRL_ADDR, 32'h1, ERROR));
     ops.push_back(read_op(STATUS_ADDR));
@@ -1863,6 +2210,8 @@ module gokarna_dm_tb;
     compute_running();
     wait_clk(100);
 
+    ahb_read(STATUS_ADDR, data);
+    ahb_write(STATUS_ADDR, RSTDET);
     configure(0, ALL_ENABLED);
     commit(1);
     wait_clk(150);
@@ -2096,6 +2445,7 @@ module gokarna_dm_tb;
       9: run_ahb();
       10: run_scan();
       11: run_creset_sweep();
+      12: run_rstdet();
       default: ;
     endcase
   endtask
@@ -2103,7 +2453,7 @@ module gokarna_dm_tb;
   initial begin
     int test_number;
     int watchdog_cycles;
-    real offsets [12];
+    real offsets [13];
 
     clk = 0;
     hclk = 0;
@@ -2138,6 +2488,8 @@ module gokarna_dm_tb;
     crst_model = UNKNOWN;
     aborted_model = 0;
     synced_model = UNKNOWN;
+    rstdet_model = UNKNOWN;
+    rstdet_due = 1;
     fabric_copy = 0;
     previous_copy = 0;
     commit_in_flight = 0;
@@ -2209,7 +2561,7 @@ module gokarna_dm_tb;
       test_name = "workload";
     test_number = run_number(test_name);
     // a different hclk phase in each run, away from the clk edges and sample points
-    offsets = '{0.31, 0.43, 0.57, 0.69, 0.19, 0.93, 0.81, 0.07, 0.47, 0.13, 0.61, 0.87};
+    offsets = '{0.31, 0.43, 0.57, 0.69, 0.19, 0.93, 0.81, 0.07, 0.47, 0.13, 0.61, 0.87, 0.37};
     hclk_offset = (test_number >= 0 ? offsets[test_number] : 0.31) * period_ns;
     clk_half = period_ns / 2.0;
     $timeformat(-9, 3, " ns", 12);
