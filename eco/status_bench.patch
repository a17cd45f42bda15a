--- a/tb/loach_pfe_tb.sv
+++ b/tb/loach_pfe_tb.sv
@@ -153,6 +153,7 @@
 
   task automatic finish_run();
     $display("%0s: %0d core cycles, %0d errors", test_name, core_edge, errors);
+    if (status.reads != 0) $display("%s", status.report());
     $display("FIGURE cycles %0d", core_edge);
     if (errors == 0) $display("BENCH PASS");
     else $display("BENCH FAIL (%0d errors)", errors);
@@ -431,6 +432,62 @@
     end
   endfunction
 
+  // pipe status
+
+  status_history status = new();
+  bit status_polling = 1'b0;
+
+  function automatic longint core_edge_at_or_before(longint time_ps);
+    if (time_ps < core_low_ps) return 0;
+    return (time_ps - core_low_ps) / core_period_ps + 1;
+  endfunction
+
+  // A ready at 1 proves the pipe enabled, and a ready at 0 with an empty buffer proves it disabled.
+  // The core counts as enabled while it is in reset.
+  function automatic void track_status(bit in_reset);
+    logic [7:0] active;
+    logic [7:0] quiet;
+    for (int p = 0; p < PIPES; p++) begin
+      bit enabled = fold_ready_seen[p] || native_ready_seen[p];
+      bit over_credits = 1'b0;
+      bit source_empty = 1'b1;
+      bit destination_empty = model.native_expected[p].size() == 0;
+      for (int d = 0; d < PIPES; d++) begin
+        if (model.fold_outstanding(p, d) > MERGE_DEPTH) over_credits = 1'b1;
+        if (model.fold_outstanding(p, d) != 0) source_empty = 1'b0;
+        if (model.fold_outstanding(d, p) != 0) destination_empty = 1'b0;
+      end
+
+      // more undelivered folds to one destination than it has credits leaves some in the source
+      active[p] = in_reset || enabled || over_credits
+                  || (fold_accept_edge[p] >= 0 && core_edge - fold_accept_edge[p] <= SOURCE_HOLD_EDGES);
+      active[PIPES + p] = in_reset || enabled || model.native_expected[p].size() != 0 || merged_valid_seen[p];
+      quiet[p] = !in_reset && !fold_ready_seen[p] && source_empty;
+      quiet[PIPES + p] = !in_reset && !native_ready_seen[p] && destination_empty && !merged_valid_seen[p];
+    end
+    if (!core_reset_seen) begin
+      active = '0;
+      quiet = '0;
+    end
+    status.record(core_edge, active, quiet);
+
+    // a delivered fold has held a credit of its destination since its grant
+    for (int p = 0; p < PIPES; p++) begin
+      if (merged_valid_seen[p] && is_folded(merged_data_seen[p])) begin
+        for (int k = 1; k <= GRANT_LEAD_EDGES; k++) status.mark_active(core_edge - k, PIPES + p);
+      end
+    end
+  endfunction
+
+  // the last edge of a read's window lies two ring cycles and one core cycle before its capture
+  function automatic void check_status_read(longint capture_ps, logic [7:0] value);
+    string message;
+    message = status.judge(core_edge_at_or_before(capture_ps - STATUS_LAG_RING_CYCLES * RING_PERIOD_PS
+                                                  - STATUS_LAG_CORE_CYCLES * core_period_ps),
+                           RING_PERIOD_PS / core_period_ps + 1, value);
+    if (message != "") fail($sformatf("STATUS read captured at %0d ps:%s", capture_ps, message));
+  endfunction
+
   // Everything on the core side happens at the falling edge: the transfers of the rising edge
   // just passed are taken from what was offered and seen half a cycle earlier, so that no bench
   // process races the design's own updates.
@@ -488,6 +545,8 @@
       end
     end
 
+    track_status(in_reset);
+
     history[core_edge % 32].edge_ps = core_posedge_ps;
     history[core_edge % 32].value = model.counter;
 
@@ -662,6 +721,9 @@
                      response.valid, response.write, response.addr, response.data, response.ack,
                      expected.valid, expected.write, expected.addr, expected.data & mask, expected.ack));
     end
+    if (request.valid && !request.write && request.addr == {NODE_ID, REG_STATUS}) begin
+      check_status_read(capture_ps, response.data[7:0]);
+    end
     if (served && is_config_write(request)) begin
       config_deadline_ps = max_time(config_deadline_ps, core_edge_after(capture_ps, LOAD_CORE_CYCLES));
       if (request.addr[7:0] != REG_ENABLE) begin
@@ -759,6 +821,31 @@
     check_quanta(4'hf);
   endtask
 
+  // status reads
+
+  task automatic poll_status(int reads);
+    logic [31:0] data;
+    repeat (reads) ring_read(REG_STATUS, data);
+  endtask
+
+  // one read in every ring cycle until status_polling is cleared
+  task automatic poll_status_while();
+    logic [31:0] data;
+    while (status_polling) ring_read(REG_STATUS, data);
+  endtask
+
+  // Guards against a check that passes because it judged nothing: since the mark, each field in
+  // held must have been read while it had to be 1, and each in fallen read at its bound.
+  function automatic void expect_status_judged(string where, logic [7:0] held, logic [7:0] fallen);
+    string message = status.unjudged(held, fallen);
+    if (message != "") fail($sformatf("%s:%s", where, message));
+    status.mark();
+  endfunction
+
+  function automatic logic [7:0] pipe_fields(logic [3:0] pipes);
+    return {pipes, pipes};
+  endfunction
+
   // snapshot
 
   bit snapshot_first_busy = 1'b0;
--- a/tb/loach_pfe_tb_tests.svh
+++ b/tb/loach_pfe_tb_tests.svh
@@ -104,7 +104,7 @@
 // ring node
 
 function automatic bit is_unmapped(logic [7:0] address);
-  return !(address <= 8'h01 || (address >= 8'h08 && address <= 8'h0b) || (address >= 8'h40 && address <= 8'h4f));
+  return !(address <= 8'h02 || (address >= 8'h08 && address <= 8'h0b) || (address >= 8'h40 && address <= 8'h4f));
 endfunction
 
 // one bit away from a register that exists
@@ -124,6 +124,7 @@
   logic [31:0] old_copy [COUNTERS];
   logic [31:0] value [COUNTERS];
   logic [7:0] unmapped [$];
+  logic [31:0] status_writes [6] = '{32'h0000_0000, 32'h0000_0000, 32'h0000_0302, 32'h0000_0403, 32'hffff_ff00, 32'h0000_00f0};
   int old_reads;
   power_up();
 
@@ -131,6 +132,8 @@
   check_config_readback();
   ring_read(REG_SNAPSHOT, data);
   if (data != 32'd0) fail($sformatf("SNAPSHOT reads %08h after reset", data));
+  ring_read(REG_STATUS, data);
+  if (data != 32'(STATUS_RESET)) fail($sformatf("STATUS reads %08h in an idle block after reset", data));
   for (int i = 0; i < COUNTERS; i++) ring_read(REG_COUNTER + 8'(i), data);
 
   // idle cycles carry junk that must not leave the node
@@ -167,6 +170,13 @@
   end
   check_config_readback();
 
+  // Writes to STATUS pass unchanged and load nothing. Their data would disable every pipe or set
+  // other quanta if they reached ENABLE or QUANTUM_D.
+  foreach (status_writes[i]) begin
+    ring_access({1'b1, 1'b1, NODE_ID, REG_STATUS, status_writes[i], 1'(i % 2)}, response, capture_ps, dropped);
+  end
+  check_behaviour_matches_ring();
+
   // an access that an earlier node already served is served again
   ring_write(REG_ENABLE, 32'h0000_0005, 1'b1);
   ring_read(REG_ENABLE, data, 1'b1);
@@ -174,6 +184,7 @@
   ring_read(REG_QUANTUM + 8'd2, data, 1'b1);
   ring_read(REG_COUNTER + 8'd5, data, 1'b1);
   ring_read(REG_SNAPSHOT, data, 1'b1);
+  ring_read(REG_STATUS, data, 1'b1);
 
   // read-back of every writable address, undefined bits read 0
   repeat (3) begin
@@ -531,18 +542,43 @@
   for (int p = 0; p < PIPES; p++) begin
     int other = (p + 1) % PIPES;
 
+    // STATUS: read in every ring cycle from before the clear until both bits of the pipe are 0
+    status.mark();
+    poll_status(2);
     write_enable(ENABLE_RESET & ~(4'b1 << p));
+    poll_status(6);
+    expect_status_judged($sformatf("idle pipe %0d disabled", p), 8'hff, pipe_fields(4'b1 << p));
     check_enables_idle();
     fold_before = fold_accepted[p];
     native_before = native_accepted[p];
     fold_stream(p, -1, DEST_FIXED, other);
     native_stream(p, -1);
     fold_stream(other, 30, DEST_FIXED, p);
-    wait_core(100);
+    fork
+      wait_core(100);
+      poll_status(10);
+    join
     if (fold_accepted[p] != fold_before || native_accepted[p] != native_before) begin
       fail($sformatf("pipe %0d took slots while disabled", p));
     end
 
+    // Single folds into the disabled pipe, 19 core cycles apart. Each raises the destination bit
+    // for a few cycles, and the ring samples it one core cycle later in the pulse each time.
+    status_polling = 1'b1;
+    fork
+      poll_status_while();
+      begin
+        for (int k = 0; k < 10; k++) begin
+          fold_stream(other, 1, DEST_FIXED, p);
+          wait_core(19);
+        end
+        wait_ring(4);
+        status_polling = 1'b0;
+      end
+    join
+    expect_status_judged($sformatf("single folds into disabled pipe %0d", p), 8'b1 << (PIPES + p),
+                         8'b1 << (PIPES + p));
+
     // setting the bit again lets the held offers in within the load time
     fold_first_accept[p] = -1;
     native_first_accept[p] = -1;
@@ -559,18 +595,28 @@
     stop_traffic();
     wait_idle();
 
-    // clearing the bit under traffic stops the ports once loaded
+    // clearing the bit under traffic stops the ports once loaded, and the pipe's bits fall once
+    // its slots have left
     fold_stream(p, -1, DEST_CYCLE, 0);
     native_stream(p, -1);
     wait_core(20);
     write_enable(ENABLE_RESET & ~(4'b1 << p));
-    wait_config_settled();
-    fold_before = fold_accepted[p];
-    native_before = native_accepted[p];
-    wait_core(50);
+    status_polling = 1'b1;
+    fork
+      poll_status_while();
+      begin
+        wait_config_settled();
+        fold_before = fold_accepted[p];
+        native_before = native_accepted[p];
+        wait_core(50);
+        status_polling = 1'b0;
+      end
+    join
     if (fold_accepted[p] != fold_before || native_accepted[p] != native_before) begin
       fail($sformatf("pipe %0d took slots after its enable was cleared under traffic", p));
     end
+    expect_status_judged($sformatf("pipe %0d disabled under traffic", p), pipe_fields(4'b1 << p),
+                         pipe_fields(4'b1 << p));
     write_enable(ENABLE_RESET);
     wait_config_settled();
     stop_traffic();
@@ -641,16 +687,29 @@
   queued = model.fold_outstanding(2, 0);
   if (queued < 10) fail($sformatf("only %0d folds waiting before the enable was cleared", queued));
   write_enable(4'b1011);
-  wait_config_settled();
-  fold_before = fold_accepted[2];
-  native_before = native_accepted[2];
-  fold_stream(2, -1, DEST_CYCLE, 0);
-  native_stream(2, -1);
-  cycles = 0;
-  while (model.fold_outstanding(2, 0) != 0 && cycles < 20 * 17 + 200) begin
-    @(posedge core_clk);
-    cycles++;
-  end
+
+  // STATUS is read in every ring cycle while the queue drains: source 2 stays 1 while folds wait,
+  // both bits of pipe 2 fall at their bound, and destination 0 stays 1 under its natives
+  status.mark();
+  status_polling = 1'b1;
+  fork
+    poll_status_while();
+    begin
+      wait_config_settled();
+      fold_before = fold_accepted[2];
+      native_before = native_accepted[2];
+      fold_stream(2, -1, DEST_CYCLE, 0);
+      native_stream(2, -1);
+      cycles = 0;
+      while (model.fold_outstanding(2, 0) != 0 && cycles < 20 * 17 + 200) begin
+        @(posedge core_clk);
+        cycles++;
+      end
+      wait_ring(6);
+      status_polling = 1'b0;
+    end
+  join
+  expect_status_judged("pipe 2 drained", 8'b0001_0100, 8'b0100_0100);
   if (model.fold_outstanding(2, 0) != 0) begin
     fail($sformatf("%0d folds of disabled pipe 2 still queued", model.fold_outstanding(2, 0)));
   end
@@ -688,19 +747,30 @@
     random_traffic();
     wait_core($urandom_range(20, 60));
 
-    // an access waits on pipe `pipe` through the reset and must go at the first edge allowed
+    // An access waits on pipe `pipe` through the reset and must go at the first edge allowed.
+    // STATUS is read in every ring cycle until the reload after the reset has taken effect.
     length = (i < 4) ? 4 : $urandom_range(5, 30);
+    status.mark();
+    status_polling = 1'b1;
     fork
-      pulse_core_reset(length);
+      poll_status_while();
       begin
-        while (!core_in_reset) @(posedge core_clk);
-        stop_traffic();
-        fold_stream(pipe, 1, DEST_FIXED, destination);
-        native_stream(pipe, 1);
+        fork
+          pulse_core_reset(length);
+          begin
+            while (!core_in_reset) @(posedge core_clk);
+            stop_traffic();
+            fold_stream(pipe, 1, DEST_FIXED, destination);
+            native_stream(pipe, 1);
+          end
+        join
+        wait_core_running();
+        wait_config_settled();
+        wait_ring(4);
+        status_polling = 1'b0;
       end
     join
-    wait_core_running();
-    wait_core(2);
+    expect_status_judged($sformatf("core reset %0d", i), pipe_fields(enable), pipe_fields(~enable));
     if (fold_accept_edge[pipe] != core_release_edge + 1 || native_accept_edge[pipe] != core_release_edge + 1) begin
       fail($sformatf("pipe %0d: first fold at edge %0d and native at edge %0d, reset ended at edge %0d", pipe,
                      fold_accept_edge[pipe], native_accept_edge[pipe], core_release_edge));
@@ -725,19 +795,32 @@
     wait_config_settled();
     random_traffic();
     wait_core(40);
-    pulse_core_reset(1125);
-    wait_core_running();
-    stop_traffic();
-    fold_stream(2, -1, DEST_FIXED, 0);
-    native_stream(2, -1);
-    wait_config_settled();
-    wait_core(1);
-    fold_before = fold_accepted[2];
-    native_before = native_accepted[2];
-    wait_core(30);
+
+    // STATUS reads 0xFF through the reset and until the reload, in which pipe 2 takes slots
+    // again, and pipe 2's bits fall once the reload has stopped it and its slots have left
+    status.mark();
+    status_polling = 1'b1;
+    fork
+      poll_status_while();
+      begin
+        pulse_core_reset(1125);
+        wait_core_running();
+        stop_traffic();
+        fold_stream(2, -1, DEST_FIXED, 0);
+        native_stream(2, -1);
+        wait_config_settled();
+        wait_core(1);
+        fold_before = fold_accepted[2];
+        native_before = native_accepted[2];
+        wait_core(30);
+        wait_ring(4);
+        status_polling = 1'b0;
+      end
+    join
     if (fold_accepted[2] != fold_before || native_accepted[2] != native_before) begin
       fail("pipe 2 takes slots after the reload that followed a 1 us core reset");
     end
+    expect_status_judged("1 us core reset", 8'hff, 8'b0100_0100);
     stop_traffic();
     wait_idle();
     check_behaviour_matches_ring();
@@ -769,6 +852,8 @@
 task automatic test_ring_reset();
   logic [3:0] enable;
   logic [31:0] data;
+  logic [7:0] first_held = '0;
+  logic [7:0] first_fallen = '0;
   string message;
   power_up();
   random_start(200);
@@ -788,8 +873,9 @@
     end
     wait_core($urandom_range(10, 60));
 
-    // the access captured at the third edge that samples the pin high is served
-    // reads keep arriving through the reset, and those captured in it are dropped
+    // The access captured at the third edge that samples the pin high is served. STATUS reads
+    // keep arriving through the reset, and those captured in it are dropped. The one at the third
+    // edge describes the core, whose enables the reset may or may not have reloaded yet.
     fork
       pulse_ring_reset((i < 6) ? 4 : $urandom_range(5, 12));
     join_none
@@ -799,11 +885,13 @@
       bit dropped;
       int guard = 0;
       do begin
-        ring_access({1'b1, 1'b0, NODE_ID, REG_QUANTUM + 8'(guard % PIPES), $urandom, 1'b0}, response, capture_ps,
-                    dropped);
+        ring_access({1'b1, 1'b0, NODE_ID, REG_STATUS, $urandom, 1'b0}, response, capture_ps, dropped);
         guard++;
       end while (!(ring_sync[1] && !ring_level_before) && guard < 40);
     end
+    ring_read(REG_STATUS, data);
+    first_held |= status.last_held;
+    first_fallen |= status.last_fallen;
     ring_read(REG_ENABLE, data);
 
     // traffic ran through the reset, and the arbiters now use the values read back
@@ -828,6 +916,10 @@
     check_enables_idle();
     check_counters_idle();
   end
+  $display("STATUS right after a ring reset: held at 1 %b, fallen to 0 %b", first_held, first_fallen);
+  if (first_held == '0 || first_fallen == '0) begin
+    fail("the first STATUS reads after the ring resets never met both an active and a disabled, empty region");
+  end
 endtask
 
 // reset sweeps over the crossings
--- a/tb/pfe_model.sv
+++ b/tb/pfe_model.sv
@@ -15,15 +15,22 @@
   localparam int SNAPSHOT_RING_CYCLES = 12;
   localparam int RELOAD_RING_CYCLES = 12;
   localparam int COPY_AGE_CORE_CYCLES = 4;
+  localparam int STATUS_LAG_RING_CYCLES = 2;
+  localparam int STATUS_LAG_CORE_CYCLES = 1;
+  localparam int STATUS_WINDOW_EDGES = 3;
+  localparam int SOURCE_HOLD_EDGES = 4;
+  localparam int GRANT_LEAD_EDGES = 4;
 
   localparam logic [7:0] NODE_ID = 8'h50;
   localparam logic [7:0] REG_ENABLE = 8'h00;
   localparam logic [7:0] REG_SNAPSHOT = 8'h01;
+  localparam logic [7:0] REG_STATUS = 8'h02;
   localparam logic [7:0] REG_QUANTUM = 8'h08;
   localparam logic [7:0] REG_COUNTER = 8'h40;
 
   localparam logic [3:0] ENABLE_RESET = 4'hf;
   localparam logic [15:0] QUANTUM_RESET = 16'h0101;
+  localparam logic [7:0] STATUS_RESET = 8'hff;
 
   // counter index is 4 * pipe + kind
   localparam int FOLD_IN = 0;
@@ -209,6 +216,12 @@
           result.data = 32'd0;
           check_mask = 32'hffff_fffe;
         end
+      end else if (address == REG_STATUS) begin
+        // the bench judges the eight status bits against the ports itself
+        if (access.write) return access;
+        served = 1'b1;
+        result.data = 32'd0;
+        check_mask = 32'hffff_ff00;
       end else if (address >= REG_QUANTUM && address < REG_QUANTUM + 8'(PIPES)) begin
         served = 1'b1;
         if (access.write) quantum[address - REG_QUANTUM] = access.data[15:0];
@@ -270,5 +283,129 @@
     endfunction
 
   endclass
+
+  // What the ports proved about each region at each recent core edge: active (enabled, or holding
+  // a slot) or quiet (disabled and empty). A STATUS read describes a window of core edges. A 0 is
+  // wrong if the last two edges of the window were active, and a 1 is wrong if every edge of it was
+  // quiet.
+  class status_history;
+
+    localparam int DEPTH = 64;
+
+    logic [7:0] active [DEPTH];
+    logic [7:0] quiet [DEPTH];
+    longint edge_index [DEPTH];
+    int reads;
+    int held [8];
+    int fallen [8];
+    int at_bound [8];
+    int mark_held [8];
+    int mark_bound [8];
+    logic [7:0] last_held;
+    logic [7:0] last_fallen;
+
+    function new();
+      foreach (edge_index[i]) edge_index[i] = -1;
+      foreach (active[i]) active[i] = '0;
+      foreach (quiet[i]) quiet[i] = '0;
+      reads = 0;
+      held = '{default: 0};
+      fallen = '{default: 0};
+      at_bound = '{default: 0};
+      last_held = '0;
+      last_fallen = '0;
+      mark();
+    endfunction
+
+    function void record(longint edge_number, logic [7:0] edge_active, logic [7:0] edge_quiet);
+      int index = int'(edge_number % DEPTH);
+      active[index] = edge_active;
+      quiet[index] = edge_quiet;
+      edge_index[index] = edge_number;
+    endfunction
+
+    function bit known(longint edge_number);
+      return edge_number > 0 && edge_index[int'(edge_number % DEPTH)] == edge_number;
+    endfunction
+
+    function void mark_active(longint edge_number, int field);
+      if (known(edge_number)) active[int'(edge_number % DEPTH)][field] = 1'b1;
+    endfunction
+
+    function bit was_active(longint edge_number, int field);
+      return known(edge_number) && active[int'(edge_number % DEPTH)][field];
+    endfunction
+
+    function bit was_quiet(longint edge_number, int field);
+      return known(edge_number) && quiet[int'(edge_number % DEPTH)][field];
+    endfunction
+
+    // Judges one read whose window ends at core edge last. A fall counts as at its bound when the
+    // window of a read one ring cycle earlier was not all quiet. Returns the faults, or "".
+    function string judge(longint last, int ring_in_core, logic [7:0] value);
+      longint first = last - STATUS_WINDOW_EDGES + 1;
+      string message = "";
+      reads++;
+      last_held = '0;
+      last_fallen = '0;
+      for (int field = 0; field < 8; field++) begin
+        bit all_quiet = 1'b1;
+        bit quiet_before = 1'b1;
+        for (longint e = first; e <= last; e++) all_quiet &= was_quiet(e, field);
+        for (longint e = first - ring_in_core; e < first; e++) quiet_before &= was_quiet(e, field);
+
+        if (was_active(last - 1, field) && was_active(last, field)) begin
+          held[field]++;
+          last_held[field] = 1'b1;
+          if (!value[field]) begin
+            message = {message, $sformatf(" %s reads 0, but the region was enabled or held a slot at core edges %0d and %0d",
+                                          field_name(field), last - 1, last)};
+          end
+        end
+
+        if (all_quiet) begin
+          fallen[field]++;
+          last_fallen[field] = 1'b1;
+          if (!quiet_before) at_bound[field]++;
+          if (value[field]) begin
+            message = {message, $sformatf(" %s reads 1, but the region was disabled and empty at core edges %0d to %0d",
+                                          field_name(field), first, last)};
+          end
+        end
+      end
+      return message;
+    endfunction
+
+    function void mark();
+      mark_held = held;
+      mark_bound = at_bound;
+    endfunction
+
+    function string unjudged(logic [7:0] held_fields, logic [7:0] fallen_fields);
+      string message = "";
+      for (int field = 0; field < 8; field++) begin
+        if (held_fields[field] && held[field] == mark_held[field]) begin
+          message = {message, $sformatf(" no STATUS read of %s was judged where it had to be 1", field_name(field))};
+        end
+        if (fallen_fields[field] && at_bound[field] == mark_bound[field]) begin
+          message = {message, $sformatf(" no STATUS read of %s was judged within a ring cycle of its bound", field_name(field))};
+        end
+      end
+      return message;
+    endfunction
+
+    function string report();
+      string counts = "";
+      for (int field = 0; field < 8; field++) counts = {counts, $sformatf(" %0d/%0d", held[field], fallen[field])};
+      return $sformatf("STATUS %0d reads, judged 1/0 by bit:%s", reads, counts);
+    endfunction
+
+    static function string field_name(int field);
+      string region = "source";
+      if (field >= PIPES) region = "destination";
+      return $sformatf("bit %0d (%s %0d)", field, region, field % PIPES);
+    endfunction
+
+  endclass
 
 endpackage
