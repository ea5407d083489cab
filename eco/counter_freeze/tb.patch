--- a/tb/rob_tb.sv
+++ b/tb/rob_tb.sv
@@ -203,6 +203,11 @@
   int         csr_sweep_next = 0;
   longint     csr_sweep_reads = 0;
 
+  // CONTROL WRITE EDGES
+  longint cfg_third_core_edge[64] = '{default: 0};  // by cfg_clk edge count, modulo 64
+  bit     exact_control_edge = 0;
+  longint control_edge = -1;                        // core edge of the last CONTROL write
+
   // CLOCK GENERATION
   initial begin
     core_period = 1.0;
@@ -235,8 +240,12 @@
       cfg_edge_at_core_access = cfg_edges;
   end
 
-  always @(posedge cfg_clk)
+  // Each cfg_clk edge also keeps the third core edge after it, which places
+  // the core edge of a CONTROL write. The two clocks never share an edge.
+  always @(posedge cfg_clk) begin
     cfg_edges++;
+    cfg_third_core_edge[cfg_edges % 64] = core_clk ? cycle + 3 : cycle + 2;
+  end
 
   always @(posedge core_rst_n)
     core_release_edge = core_edges;
@@ -816,6 +825,7 @@
     command.request_cycle = cycle;
     command.raise_edge = cfg_edges;
     command.core_up = !core_in_reset && core_rst_n === 1'b1;
+    command.core_down = core_rst_n !== 1'b1;
     if (!command.write)
       return;
     if (command.address <= REG_ATTR_LAST)
@@ -824,7 +834,33 @@
       model.control_begin(command.wdata, cycle);
   endfunction
 
+  // A CONTROL write raised while the core is up completes at the third core
+  // edge after the second cfg_clk edge that follows its first request sample,
+  // or at the fourth when the synchronizer resolves late, which a test may
+  // rule out. One that waits for the core in reset is taken at the edge at
+  // which the core opens.
+  function automatic void control_write_edge(rob_csr_command command, output longint low, output longint high);
+    longint sample;
+    sample = command.raise_edge + 1;
+    if (sample < cfg_release_edge + CFG_SAMPLE_EDGE)
+      sample = cfg_release_edge + CFG_SAMPLE_EDGE;
+    if (command.core_up && !core_in_reset && core_reset_start < command.request_cycle &&
+        command.ack_edge - sample < 32) begin
+      low = cfg_third_core_edge[(sample + 2) % 64];
+      high = exact_control_edge ? low : low + 1;
+    end else if (command.core_down && !core_in_reset && core_release_edge > 0 &&
+                 command.request_cycle < core_release_edge - 8) begin
+      low = core_release_edge + CORE_OPEN_EDGE - 1;
+      high = low;
+    end else begin
+      low = command.request_cycle;
+      high = command.ack_cycle;
+    end
+  endfunction
+
   function automatic void csr_end(rob_csr_command command);
+    longint low;
+    longint high;
     command.ack_cycle = cycle;
     command.ack_edge = cfg_edges;
     if (command.address > REG_ATTR_LAST && command.core_up && !core_in_reset &&
@@ -835,9 +871,12 @@
         error($sformatf("csr_rdata %08h with the acknowledge of a write, expected 0", command.rdata));
       if (command.address <= REG_ATTR_LAST)
         model.attribute_end(command.address, command.wdata, cycle);
-      else if (command.address == REG_CONTROL)
+      else if (command.address == REG_CONTROL) begin
         model.control_end(command.wdata, cycle);
-      else if (command.address == REG_SCRATCH)
+        control_write_edge(command, low, high);
+        control_edge = low;
+        model.freeze_written(command.wdata[1], low, high);
+      end else if (command.address == REG_SCRATCH)
         model.scratch = command.wdata;
       else
         model.counter_written(command.address, command.request_cycle, command.ack_cycle);
@@ -2580,6 +2619,426 @@
     drain();
   endtask
 
+  // TEST: COUNTER FREEZE
+  // Event streams whose count cycles the ports fix run across the core edge
+  // of each CONTROL write that sets or clears the freeze.
+  function automatic void send_drops(int count);
+    rob_request request;
+    for (int i = 0; i < count; i++) begin
+      request = new_request(0, 0);
+      request.stream = 9'(model.stream_count() + i % (STREAM_CODES - model.stream_count()));
+      send(request);
+    end
+  endfunction
+
+  function automatic void send_faults(int stream, int count);
+    rob_request request;
+    for (int i = 0; i < count; i++) begin
+      request = new_request(stream, 0);
+      request.length = 7'd0;
+      send(request);
+    end
+  endfunction
+
+  // Tags 208 to 255 are not bound in this run until the re-request rounds,
+  // so each completion before them is a stray.
+  function automatic void send_strays(int count);
+    for (int i = 0; i < count; i++)
+      schedule_completion(make_stray(208 + i % 48), cycle);
+  endfunction
+
+  // Events after a cycle that the counter keeps, given the edge of the write
+  // that set the freeze and the edge of the write that cleared it.
+  function automatic longint kept_events(rob_counter counter, longint after, longint set_edge, longint clear_edge);
+    longint total;
+    longint count_edge;
+    total = 0;
+    foreach (counter.events[i]) begin
+      count_edge = counter.events[i] + counter.lead;
+      if (counter.events[i] > after && !(count_edge > set_edge && count_edge <= clear_edge))
+        total++;
+    end
+    return total;
+  endfunction
+
+  // An edge check only tells a freeze one cycle early or late from a correct
+  // one if events end their count cycles at the edge and just after it.
+  function automatic bit straddles(rob_counter counter, longint edge_cycle);
+    bit at_edge;
+    bit after_edge;
+    at_edge = 1'b0;
+    after_edge = 1'b0;
+    foreach (counter.events[i]) begin
+      if (counter.events[i] + counter.lead == edge_cycle)
+        at_edge = 1'b1;
+      if (counter.events[i] + counter.lead == edge_cycle + 1)
+        after_edge = 1'b1;
+    end
+    return at_edge && after_edge;
+  endfunction
+
+  function automatic void expect_straddle(rob_counter counter, longint edge_cycle, string name);
+    if (!straddles(counter, edge_cycle))
+      error($sformatf("no %s events with count cycles ending at core edge %0d and %0d, so the edge is not checked", name,
+                      edge_cycle, edge_cycle + 1));
+  endfunction
+
+  // Lets go of the faulted backlog of a paused stream, then writes CONTROL
+  // while requests for streams without a slot and stray completions arrive
+  // once a cycle.
+  task automatic freeze_edge(bit [31:0] value, int fault_stream, output longint edge_cycle);
+    rob_csr_command command;
+    void'(csr_post(1'b1, 12'(fault_stream), 32'h1, 1'b0, 1'b0));
+    command = csr_post(1'b1, REG_CONTROL, value, 1'b0, 1'b0);
+    while (command.request_cycle == 0)
+      @(posedge core_clk);
+    send_drops(64);
+    send_strays(64);
+    csr_wait_done(command);
+    edge_cycle = control_edge;
+    drain();
+  endtask
+
+  task automatic expect_counter(bit [11:0] address, longint expected, string what);
+    csr_expect(address, 32'(expected), what);
+  endtask
+
+  task automatic clear_counters();
+    for (int reg_address = REG_DROP_COUNT; reg_address <= REG_STRAY_COUNT; reg_address++)
+      csr_store(12'(reg_address), 32'hFFFF_FFFF);
+    for (int reg_address = REG_DROP_COUNT; reg_address <= REG_STRAY_COUNT; reg_address++)
+      csr_expect(12'(reg_address), 32'd0, "counter after a write");
+  endtask
+
+  // Waits for the walk's re-requests and their completions while requests
+  // stay queued on a paused stream, which drain would not allow.
+  task automatic wait_rerequests(longint seen_before, int count);
+    longint begin_cycle;
+    begin_cycle = cycle;
+    while (rerequests_seen - seen_before < count || completion_queue.size() > 0 || model.host_requests.size() > 0) begin
+      @(posedge core_clk);
+      if (cycle - begin_cycle > 3000) begin
+        error($sformatf("cycle %0d: %0d of %0d re-requests seen", cycle, rerequests_seen - seen_before, count));
+        break;
+      end
+    end
+    wait_invalidations();
+    run_cycles(60);
+  endtask
+
+  task automatic test_freeze();
+    longint set_edge;
+    longint clear_edge;
+    longint after;
+    longint rerequests_before;
+    longint issued_before;
+    bit [31:0] held[REG_DROP_COUNT:REG_STRAY_COUNT];
+    int fault_stream;
+    int wait_stream;
+    string change;
+    rob_csr_command command;
+    rob_csr_command first;
+    rob_csr_command counter_reads[REG_DROP_COUNT:REG_STRAY_COUNT];
+    fault_stream = 10;
+    wait_stream = 2;
+    exact_control_edge = 1'b1;
+    clear_counters();
+
+    // setting edge
+    csr_store(12'(fault_stream), 32'h0);
+    send_faults(fault_stream, 120);
+    wait_sent();
+    run_cycles(20);
+    after = cycle;
+    freeze_edge(32'h2, fault_stream, set_edge);
+    $display("freeze set at core edge %0d: %0d of %0d drops, %0d of %0d faults, %0d of %0d strays counted", set_edge,
+             kept_events(model.drops, after, set_edge, NEVER), model.drops.between(after, cycle),
+             kept_events(model.faults, after, set_edge, NEVER), model.faults.between(after, cycle),
+             kept_events(model.strays, after, set_edge, NEVER), model.strays.between(after, cycle));
+    expect_straddle(model.drops, set_edge, "DROP_COUNT");
+    expect_straddle(model.faults, set_edge, "FAULT_COUNT");
+    expect_straddle(model.strays, set_edge, "STRAY_COUNT");
+    expect_counter(REG_DROP_COUNT, kept_events(model.drops, after, set_edge, NEVER), "DROP_COUNT across the setting edge");
+    expect_counter(REG_FAULT_COUNT, kept_events(model.faults, after, set_edge, NEVER), "FAULT_COUNT across the setting edge");
+    expect_counter(REG_STRAY_COUNT, kept_events(model.strays, after, set_edge, NEVER), "STRAY_COUNT across the setting edge");
+    csr_expect(REG_CONTROL, 32'h2, "CONTROL with the freeze set");
+
+    // held while events go on
+    for (int reg_address = REG_DROP_COUNT; reg_address <= REG_STRAY_COUNT; reg_address++)
+      csr_read(12'(reg_address), held[reg_address], 1'b1);
+    send_drops(220);
+    send_strays(220);
+    send_faults(fault_stream, 120);
+    run_cycles(10);
+    for (int reg_address = REG_DROP_COUNT; reg_address <= REG_STRAY_COUNT; reg_address++)
+      csr_expect(12'(reg_address), held[reg_address], "counter while frozen");
+    drain();
+
+    // counter writes during the freeze
+    for (int reg_address = REG_DROP_COUNT; reg_address <= REG_STRAY_COUNT; reg_address++)
+      csr_store(12'(reg_address), 32'h0000_0005);
+    for (int reg_address = REG_DROP_COUNT; reg_address <= REG_STRAY_COUNT; reg_address++)
+      csr_expect(12'(reg_address), 32'd0, "counter written while frozen");
+    send_drops(30);
+    send_strays(30);
+    send_faults(fault_stream, 30);
+    drain();
+    csr_expect(REG_DROP_COUNT, 32'd0, "DROP_COUNT written while frozen, after more drops");
+    csr_expect(REG_FAULT_COUNT, 32'd0, "FAULT_COUNT written while frozen, after more faults");
+    csr_expect(REG_STRAY_COUNT, 32'd0, "STRAY_COUNT written while frozen, after more strays");
+
+    // clearing edge
+    csr_store(12'(fault_stream), 32'h0);
+    send_faults(fault_stream, 120);
+    wait_sent();
+    run_cycles(20);
+    after = cycle;
+    freeze_edge(32'h0, fault_stream, clear_edge);
+    $display("freeze cleared at core edge %0d: %0d of %0d drops, %0d of %0d faults, %0d of %0d strays counted",
+             clear_edge, kept_events(model.drops, after, -1, clear_edge), model.drops.between(after, cycle),
+             kept_events(model.faults, after, -1, clear_edge), model.faults.between(after, cycle),
+             kept_events(model.strays, after, -1, clear_edge), model.strays.between(after, cycle));
+    expect_straddle(model.drops, clear_edge, "DROP_COUNT");
+    expect_straddle(model.faults, clear_edge, "FAULT_COUNT");
+    expect_straddle(model.strays, clear_edge, "STRAY_COUNT");
+    expect_counter(REG_DROP_COUNT, kept_events(model.drops, after, -1, clear_edge), "DROP_COUNT across the clearing edge");
+    expect_counter(REG_FAULT_COUNT, kept_events(model.faults, after, -1, clear_edge), "FAULT_COUNT across the clearing edge");
+    expect_counter(REG_STRAY_COUNT, kept_events(model.strays, after, -1, clear_edge), "STRAY_COUNT across the clearing edge");
+
+    // issue pause apart from the freeze
+    for (int reg_address = REG_DROP_COUNT; reg_address <= REG_STRAY_COUNT; reg_address++)
+      csr_read(12'(reg_address), held[reg_address], 1'b1);
+    csr_store(REG_CONTROL, 32'h3);
+    csr_expect(REG_CONTROL, 32'h3, "CONTROL with pause and freeze");
+    issued_before = issues_seen;
+    send_faults(fault_stream, 8);
+    send_drops(8);
+    run_cycles(100);
+    if (issues_seen != issued_before)
+      error($sformatf("%0d reads issued with CONTROL at 3", issues_seen - issued_before));
+    csr_store(REG_CONTROL, 32'h2);
+    csr_expect(REG_CONTROL, 32'h2, "CONTROL with the freeze alone");
+    drain();
+    if (issues_seen - issued_before != 8)
+      error($sformatf("%0d of 8 reads issued once the pause was cleared under the freeze", issues_seen - issued_before));
+    csr_expect(REG_FAULT_COUNT, held[REG_FAULT_COUNT], "FAULT_COUNT after faults issued under the freeze");
+    csr_expect(REG_DROP_COUNT, held[REG_DROP_COUNT], "DROP_COUNT after drops under pause and freeze");
+    csr_store(REG_CONTROL, 32'h1);
+    csr_expect(REG_CONTROL, 32'h1, "CONTROL with the pause alone");
+    issued_before = issues_seen;
+    send_faults(fault_stream, 8);
+    send_drops(8);
+    run_cycles(100);
+    if (issues_seen != issued_before)
+      error($sformatf("%0d reads issued with CONTROL at 1", issues_seen - issued_before));
+    csr_expect(REG_DROP_COUNT, held[REG_DROP_COUNT] + 8, "DROP_COUNT under the pause alone");
+    csr_store(REG_CONTROL, 32'hFFFF_FFFF);
+    csr_expect(REG_CONTROL, 32'h3, "CONTROL written with every bit set");
+    csr_store(REG_CONTROL, 32'h0);
+    drain();
+    csr_expect(REG_FAULT_COUNT, held[REG_FAULT_COUNT] + 8, "FAULT_COUNT once the pause was cleared");
+
+    // re-requests across both edges
+    // Every tag is bound under one PASID and gets a waiter on a paused stream,
+    // so an invalidation that covers them all re-requests each tag. The walk
+    // spaces its re-requests, so credits are held back until it is done and
+    // then returned around the CONTROL write, which sends one a cycle.
+    for (int tag = 0; tag < TAGS; tag++)
+      send(bind_request(tag % model.stream_count(), tag, {12'h000, 32'h0030_0000 + 32'(tag)}, 20'h00017));
+    drain();
+    csr_store(REG_RRQ_COUNT, 32'd0);
+    csr_store(REG_INV_COUNT, 32'd0);
+    csr_store(REG_DROP_COUNT, 32'd0);
+    csr_store(12'(wait_stream), 32'h0);
+    for (int tag = 0; tag < TAGS; tag++)
+      send(page_request(wait_stream, tag));
+    wait_sent();
+    run_cycles(20);
+    for (int round = 0; round < 2; round++) begin
+      after = cycle;
+      rerequests_before = rerequests_seen;
+      rrq_starve = 1'b1;
+      rrq_grant = 0;
+      invalidate(44'd0, 20'h00017, 32'hFFFF_FFFF);
+      wait_invalidations();
+      run_cycles(20);
+      command = csr_post(1'b1, REG_CONTROL, round == 0 ? 32'h2 : 32'h0, 1'b0, 1'b0);
+      while (command.request_cycle == 0)
+        @(posedge core_clk);
+      run_cycles(4);
+      rrq_starve = 1'b0;
+      send_drops(64);
+      csr_wait_done(command);
+      if (round == 0) begin
+        change = "set";
+        set_edge = control_edge;
+        clear_edge = NEVER;
+        csr_expect(REG_RRQ_COUNT, 32'(kept_events(model.rerequests, after, set_edge, NEVER)),
+                   "RRQ_COUNT read while frozen re-requests go on");
+      end else begin
+        change = "cleared";
+        set_edge = -1;
+        clear_edge = control_edge;
+      end
+      wait_rerequests(rerequests_before, TAGS);
+      $display("freeze %s at core edge %0d: %0d of %0d re-requests, %0d of %0d drops counted", change,
+               control_edge, kept_events(model.rerequests, after, set_edge, clear_edge), model.rerequests.between(after, cycle),
+               kept_events(model.drops, after, set_edge, clear_edge), model.drops.between(after, cycle));
+      expect_straddle(model.rerequests, control_edge, "RRQ_COUNT");
+      expect_straddle(model.drops, control_edge, "DROP_COUNT");
+      expect_counter(REG_RRQ_COUNT, kept_events(model.rerequests, after, set_edge, clear_edge), "RRQ_COUNT across the edge");
+      expect_counter(REG_INV_COUNT, kept_events(model.done, after, set_edge, clear_edge), "INV_COUNT across the edge");
+      expect_counter(REG_DROP_COUNT, kept_events(model.drops, after, set_edge, clear_edge), "DROP_COUNT across the edge");
+      if (round == 0) begin
+        csr_store(REG_RRQ_COUNT, 32'd1);
+        csr_store(REG_INV_COUNT, 32'd1);
+        csr_store(REG_DROP_COUNT, 32'd1);
+      end
+    end
+    csr_store(12'(wait_stream), 32'h1);
+    drain();
+    for (int reg_address = REG_CONTROL; reg_address <= REG_STRAY_COUNT; reg_address++)
+      csr_check(12'(reg_address), 1'b1);
+
+    // counters through a core reset
+    // Every counter holds a count when the reset comes, so a counter that
+    // kept its value would read above 0 once the core leaves reset.
+    paused_rewind(3, 7, 186);
+    send_drops(8);
+    send_faults(fault_stream, 8);
+    send_strays(8);
+    drain();
+    for (int reg_address = REG_DROP_COUNT; reg_address <= REG_STRAY_COUNT; reg_address++) begin
+      csr_read(12'(reg_address), held[reg_address], 1'b1);
+      if (held[reg_address] == 0)
+        error($sformatf("counter %03h at 0 before the core reset, so its reset is not checked", reg_address));
+    end
+    $display("counters before the core reset: drops %0d, faults %0d, rewinds %0d, re-requests %0d, invalidations %0d, strays %0d",
+             held[REG_DROP_COUNT], held[REG_FAULT_COUNT], held[REG_REWIND_COUNT], held[REG_RRQ_COUNT],
+             held[REG_INV_COUNT], held[REG_STRAY_COUNT]);
+    traffic_active = 16;
+    traffic_limit = 1000000;
+    traffic_drop_percent = 10;
+    traffic_fault_percent = 10;
+    inval_every = 40;
+    traffic_on = 1'b1;
+    run_cycles(300);
+    #(0.13);
+    core_rst_n = 1'b0;
+    traffic_on = 1'b0;
+    inval_every = 0;
+    run_cycles(8);
+    for (int reg_address = REG_DROP_COUNT; reg_address <= REG_STRAY_COUNT; reg_address++)
+      counter_reads[reg_address] = csr_post(1'b0, 12'(reg_address), 32'd0, 1'b0, 1'b0);
+    run_cycles(40);
+    #(0.41);
+    core_rst_n = 1'b1;
+    for (int reg_address = REG_DROP_COUNT; reg_address <= REG_STRAY_COUNT; reg_address++) begin
+      csr_wait_done(counter_reads[reg_address]);
+      if (counter_reads[reg_address].rdata != 32'd0)
+        error($sformatf("counter %03h read %0d after the core reset, expected 0", reg_address,
+                        counter_reads[reg_address].rdata));
+    end
+
+    // counting again after the core reset
+    send_drops(3);
+    send_faults(fault_stream, 3);
+    send_strays(3);
+    invalidate(fresh_page(), 20'hFFFFE, 32'd0);
+    drain();
+    for (int reg_address = REG_DROP_COUNT; reg_address <= REG_STRAY_COUNT; reg_address++)
+      csr_check(12'(reg_address), 1'b1);
+    csr_expect(REG_DROP_COUNT, 32'd3, "DROP_COUNT after the core reset");
+    csr_expect(REG_FAULT_COUNT, 32'd3, "FAULT_COUNT after the core reset");
+    csr_expect(REG_INV_COUNT, 32'd1, "INV_COUNT after the core reset");
+
+    // core reset in mid-traffic
+    // The freeze is set when the reset comes. A CONTROL read raised in reset
+    // and drops taken from the first open cycle show it cleared.
+    csr_store(REG_CONTROL, 32'h2);
+    traffic_active = 16;
+    traffic_limit = 1000000;
+    traffic_drop_percent = 10;
+    traffic_fault_percent = 10;
+    traffic_on = 1'b1;
+    run_cycles(150);
+    #(0.13);
+    core_rst_n = 1'b0;
+    traffic_on = 1'b0;
+    run_cycles(8);
+    first = csr_post(1'b0, REG_CONTROL, 32'd0, 1'b0, 1'b0);
+    send_drops(6);
+    run_cycles(40);
+    #(0.41);
+    core_rst_n = 1'b1;
+    csr_wait_done(first);
+    wait_sent();
+    run_cycles(20);
+    if (first.rdata != 32'd0)
+      error($sformatf("CONTROL read %08h after the core reset, expected 0", first.rdata));
+    if (model.drops.events.size() == 0 || model.drops.events[0] != core_release_edge + CORE_ACCESS_EDGE - 1)
+      error("first drop after the core reset was not taken in the first open cycle");
+    csr_expect(REG_DROP_COUNT, 32'd6, "DROP_COUNT from the first open cycle after the core reset");
+
+    // freeze written in core reset
+    // It holds from the edge at which the core opens, so a drop taken in the
+    // first open cycle is already lost.
+    #(0.29);
+    core_rst_n = 1'b0;
+    run_cycles(10);
+    command = csr_post(1'b1, REG_CONTROL, 32'h2, 1'b0, 1'b0);
+    send_drops(6);
+    run_cycles(40);
+    #(0.41);
+    core_rst_n = 1'b1;
+    csr_wait_done(command);
+    wait_sent();
+    run_cycles(20);
+    if (model.drops.events.size() == 0 || model.drops.events[0] != core_release_edge + CORE_ACCESS_EDGE - 1)
+      error("first drop after the second core reset was not taken in the first open cycle");
+    csr_expect(REG_CONTROL, 32'h2, "CONTROL written in core reset");
+    csr_expect(REG_DROP_COUNT, 32'd0, "DROP_COUNT frozen by a CONTROL write raised in core reset");
+
+    // control resets
+    // The freeze stays through them. The first access after the first reset
+    // reads it, and the first after the second clears it while drops arrive
+    // once a cycle.
+    after = cycle;
+    send_drops(400);
+    run_cycles(20);
+    #(0.19);
+    cfg_rst_n = 1'b0;
+    repeat (4)
+      @(posedge cfg_clk);
+    first = csr_post(1'b0, REG_CONTROL, 32'd0, 1'b0, 1'b0);
+    #(1.3);
+    cfg_rst_n = 1'b1;
+    csr_wait_done(first);
+    if (first.request_cycle > cfg_release_cycle + 6)
+      error("CONTROL read after the control reset was not raised in the first cycle");
+    if (first.rdata != 32'h2)
+      error($sformatf("CONTROL read %08h after the control reset, expected 2", first.rdata));
+    csr_expect(REG_DROP_COUNT, 32'd0, "DROP_COUNT frozen through the control reset");
+    #(0.19);
+    cfg_rst_n = 1'b0;
+    repeat (4)
+      @(posedge cfg_clk);
+    command = csr_post(1'b1, REG_CONTROL, 32'h0, 1'b0, 1'b0);
+    #(1.3);
+    cfg_rst_n = 1'b1;
+    csr_wait_done(command);
+    if (command.request_cycle > cfg_release_cycle + 6)
+      error("CONTROL write after the control reset was not raised in the first cycle");
+    drain();
+    $display("freeze cleared at core edge %0d by the first write after a control reset: %0d of %0d drops counted",
+             control_edge, kept_events(model.drops, after, -1, control_edge), model.drops.between(after, cycle));
+    expect_straddle(model.drops, control_edge, "DROP_COUNT");
+    expect_counter(REG_DROP_COUNT, kept_events(model.drops, after, -1, control_edge),
+                   "DROP_COUNT across the clearing edge after a control reset");
+    exact_control_edge = 1'b0;
+    end_checks();
+  endtask
+
   // TEST: STRESS
   task automatic test_stress();
     start_block();
@@ -2664,7 +3123,10 @@
       "races": test_races();
       "core_reset": test_core_reset();
       "cfg_reset": test_cfg_reset();
-      "csr": test_csr();
+      "csr": begin
+        test_csr();
+        test_freeze();
+      end
       "stress": test_stress();
       default: error($sformatf("unknown test %s", test_name));
     endcase
--- a/tb/rob_ref_pkg.sv
+++ b/tb/rob_ref_pkg.sv
@@ -356,15 +356,68 @@
     endfunction
   endclass
 
+  // COUNTER FREEZE
+  // Each window holds the core edges at which the write that set the freeze
+  // and the write that cleared it may have completed.
+  typedef struct packed {
+    longint set_low;
+    longint set_high;
+    longint clear_low;
+    longint clear_high;
+  } rob_freeze_window;
+
+  localparam longint NEVER = 64'h3FFF_FFFF_FFFF_FFFF;
+
+  class rob_freeze;
+    rob_freeze_window windows[$];
+
+    function void reset();
+      windows.delete();
+    endfunction
+
+    function void start(longint low, longint high);
+      rob_freeze_window window;
+      window.set_low = low;
+      window.set_high = high;
+      window.clear_low = NEVER;
+      window.clear_high = NEVER;
+      windows.push_back(window);
+    endfunction
+
+    function void stop(longint low, longint high);
+      rob_freeze_window window;
+      if (windows.size() == 0)
+        return;
+      window = windows[$];
+      window.clear_low = low;
+      window.clear_high = high;
+      windows[$] = window;
+    endfunction
+
+    // An event is lost when its count cycle ends after the setting write's
+    // edge and no later than the clearing write's edge.
+    function bit lost(longint count_edge, bit maybe);
+      foreach (windows[i])
+        if (maybe ? count_edge > windows[i].set_low && count_edge <= windows[i].clear_high :
+                    count_edge > windows[i].set_high && count_edge <= windows[i].clear_low)
+          return 1;
+      return 0;
+    endfunction
+  endclass
+
   // COUNTER
   // Keeps the cycle of every event since the last reset, so that a read can
   // be judged against the window in which the block may have sampled it.
   class rob_counter;
-    longint events[$];
-    longint clear_low = 0;
-    longint clear_high = 0;
-
-    function new();
+    longint    events[$];
+    longint    clear_low = 0;
+    longint    clear_high = 0;
+    int        lead = 0;            // edge that ends the count cycle, less the port cycle
+    rob_freeze freeze = null;
+
+    function new(int count_lead = 0, rob_freeze shared = null);
+      lead = count_lead;
+      freeze = shared;
       reset();
     endfunction
 
@@ -405,11 +458,36 @@
       clear_high = high;
     endfunction
 
+    function longint between(longint after, longint last);
+      if (last <= after)
+        return 0;
+      return upto(last) - upto(after);
+    endfunction
+
+    // Events after one cycle and up to another that the freeze surely took,
+    // or may have taken.
+    function longint frozen(longint after, longint last, bit maybe);
+      longint total;
+      longint first;
+      longint stop;
+      total = 0;
+      if (freeze == null || freeze.windows.size() == 0 || last <= after)
+        return 0;
+      first = upto(after);
+      stop = upto(last);
+      for (longint i = first; i < stop; i++)
+        if (freeze.lost(events[i] + lead, maybe))
+          total++;
+      return total;
+    endfunction
+
+    function longint counted(longint after, longint last, bit maybe);
+      return between(after, last) - frozen(after, last, !maybe);
+    endfunction
+
     function void range(longint read_low, longint read_high, output longint low, output longint high);
-      low = upto(read_low - SKEW) - upto(clear_high + SKEW);
-      if (low < 0)
-        low = 0;
-      high = upto(read_high + SKEW) - upto(clear_low - SKEW);
+      low = counted(clear_high + SKEW, read_low - SKEW, 1'b0);
+      high = counted(clear_low - SKEW, read_high + SKEW, 1'b1);
     endfunction
   endclass
 
@@ -437,6 +515,7 @@
     longint    raise_edge = 0;
     longint    ack_edge = 0;
     bit        core_up = 0;
+    bit        core_down = 0;
   endclass
 
   // REFERENCE MODEL
@@ -460,11 +539,14 @@
     rob_invalidation invalidations[$];
     rob_host_request host_requests[$];
 
+    rob_freeze  freeze;
     rob_counter drops;
     rob_counter faults;
     rob_counter rerequests;
     rob_counter done;
     rob_counter inval_accepts;
+    rob_counter strays;            // completions that every path drops or discards
+    rob_counter arrivals;          // every completion, for the freeze of STRAY_COUNT
     longint     stray_base_min = 0;
     longint     stray_base_max = 0;
     longint     rewind_epoch_base = 0;
@@ -472,6 +554,7 @@
     bit [31:0]  scratch = 0;
     bit         control_pause = 0;
     longint     pause_from = 0;
+    bit         control_freeze = 0;
 
     longint accepted_total = 0;
     longint issued_total = 0;
@@ -493,11 +576,14 @@
         tags[i] = new();
         tags[i].index = i;
       end
-      drops = new();
-      faults = new();
-      rerequests = new();
-      done = new();
+      freeze = new();
+      drops = new(1, freeze);
+      faults = new(-1, freeze);
+      rerequests = new(-1, freeze);
+      done = new(0, freeze);
       inval_accepts = new();
+      strays = new(1, freeze);
+      arrivals = new(1, freeze);
       reset(0);
     endfunction
 
@@ -534,6 +620,10 @@
       rerequests.reset();
       done.reset();
       inval_accepts.reset();
+      strays.reset();
+      arrivals.reset();
+      freeze.reset();
+      control_freeze = 0;
       stray_base_min = 0;
       stray_base_max = 0;
       rewind_epoch_base = 0;
@@ -969,6 +1059,7 @@
     function void completion(rob_translation translation, longint cycle);
       rob_tag tag;
       rob_path path;
+      bit stray;
       translation.arrive_cycle = cycle;
       translations[translation.serial] = translation;
       tag = tags[translation.tag];
@@ -981,19 +1072,23 @@
       if (translation.binding != null)
         if (translation.binding.outstanding > 0)
           translation.binding.outstanding--;
+      arrivals.add(cycle);
       if (tag.binding == null) begin
         tag.stray_min++;
         tag.stray_max++;
+        strays.add(cycle);
         return;
       end
       if (translation.binding == tag.binding)
         tag.binding.last_arrival = cycle;
       close_tag(tag, cycle);
+      stray = tag.paths.size() > 0;
       for (int i = 0; i < tag.paths.size(); i++) begin
         path = tag.paths[i];
         if (path.state == TAG_PENDING && !path.flagged) begin
           path.state = TAG_VALID;
           path.translation = translation.serial;
+          stray = 1'b0;
         end else if (path.state == TAG_PENDING) begin
           path.flagged = 1'b0;
           path.owed = 1'b1;
@@ -1004,6 +1099,8 @@
         tag.paths[i] = path;
       end
       dedupe(tag);
+      if (stray)
+        strays.add(cycle);
       trace(translation.tag, cycle, {"completion ", translation.describe()});
     endfunction
 
@@ -1032,7 +1129,7 @@
       int holding;
       if (rewind_expected < 0)
         return;
-      if (!control_pause || cycle < pause_from + 64 || !releases_settled(cycle - 64)) begin
+      if (control_freeze || !control_pause || cycle < pause_from + 64 || !releases_settled(cycle - 64)) begin
         rewind_expected = -1;
         return;
       end
@@ -1177,6 +1274,18 @@
       end
     endfunction
 
+    // The bench gives the core edges at which the write may have completed.
+    function void freeze_written(bit value, longint low, longint high);
+      if (value == control_freeze)
+        return;
+      if (value)
+        freeze.start(low, high);
+      else
+        freeze.stop(low, high);
+      control_freeze = value;
+      rewind_expected = -1;
+    endfunction
+
     function bit [31:0] attribute_value(int stream);
       if (stream >= stream_count())
         return 0;
@@ -1212,6 +1321,8 @@
           stray_range(stray_low, stray_high);
           stray_base_min = stray_low;
           stray_base_max = stray_high;
+          strays.clear(low, high);
+          arrivals.clear(low, high);
         end
         REG_SCRATCH: scratch = 0;
         default: ;
@@ -1239,8 +1350,8 @@
         REG_ID: expected = ID_VALUE;
         REG_CONFIG: expected = {16'd0, 8'(SLICES), 8'(streams_per_slice)};
         REG_CONTROL: begin
-          if (data[0] != control_pause) begin
-            fail($sformatf("CONTROL read %08h, expected bit 0 %0d", data, control_pause));
+          if (data != {30'd0, control_freeze, control_pause}) begin
+            fail($sformatf("CONTROL read %08h, expected bit 0 %0d and bit 1 %0d", data, control_pause, control_freeze));
             return 0;
           end
           return 1;
@@ -1280,8 +1391,8 @@
         end
         REG_STRAY_COUNT: begin
           stray_range(expect_low, expect_high);
-          expect_low -= stray_base_max;
-          expect_high -= stray_base_min;
+          expect_low -= stray_base_max + arrivals.frozen(arrivals.clear_high, high, 1'b1);
+          expect_high -= stray_base_min + strays.frozen(strays.clear_high, high, 1'b0);
           if (expect_low < 0)
             expect_low = 0;
           if (quiet && (data < expect_low || data > expect_high)) begin
@@ -1299,8 +1410,8 @@
             default: begin counter = done; name = "INV_COUNT"; end
           endcase
           if (quiet) begin
-            expect_low = counter.upto(high) - counter.upto(counter.clear_high);
-            expect_high = expect_low;
+            expect_low = counter.counted(counter.clear_high, high, 1'b0);
+            expect_high = counter.counted(counter.clear_high, high, 1'b1);
           end else
             counter.range(low, high, expect_low, expect_high);
           if (data < expect_low || data > expect_high) begin
