`timescale 1ns/1ps

module rob_tb;
  import rob_ref_pkg::*;

  // CLOCKS AND RESETS
  real  core_period = 1.0;
  real  cfg_period = 5.0;
  real  cfg_phase = 0.37;
  logic core_clk = 1'b0;
  logic cfg_clk = 1'b0;
  logic core_rst_n = 1'b1;            // falls before the first clock edge, see start_block
  logic cfg_rst_n = 1'b1;

  // PORTS
  logic         req_valid = '0;
  logic [159:0] req_data = '0;
  wire          req_ready;
  logic         cpl_valid = '0;
  logic [95:0]  cpl_data = '0;
  logic         inv_valid = '0;
  logic [95:0]  inv_data = '0;
  wire          inv_ready;
  wire          inv_done;
  wire          rrq_valid;
  wire  [95:0]  rrq_data;
  logic         rrq_credit = '0;
  wire          rrq_open;
  wire          iss_valid;
  wire  [127:0] iss_data;
  logic         iss_credit = '0;
  wire          iss_open;
  logic         csr_req = '0;
  logic         csr_write = '0;
  logic [11:0]  csr_addr = '0;
  logic [31:0]  csr_wdata = '0;
  wire          csr_ack;
  wire  [31:0]  csr_rdata;
  logic         scan_en = '0;
  logic [19:0]  scan_in = '0;
  wire  [19:0]  scan_out;

  rob_top dut (
    .core_clk   (core_clk),
    .core_rst_n (core_rst_n),
    .cfg_clk    (cfg_clk),
    .cfg_rst_n  (cfg_rst_n),
    .req_valid  (req_valid),
    .req_data   (req_data),
    .req_ready  (req_ready),
    .cpl_valid  (cpl_valid),
    .cpl_data   (cpl_data),
    .inv_valid  (inv_valid),
    .inv_data   (inv_data),
    .inv_ready  (inv_ready),
    .inv_done   (inv_done),
    .rrq_valid  (rrq_valid),
    .rrq_data   (rrq_data),
    .rrq_credit (rrq_credit),
    .rrq_open   (rrq_open),
    .iss_valid  (iss_valid),
    .iss_data   (iss_data),
    .iss_credit (iss_credit),
    .iss_open   (iss_open),
    .csr_req    (csr_req),
    .csr_write  (csr_write),
    .csr_addr   (csr_addr),
    .csr_wdata  (csr_wdata),
    .csr_ack    (csr_ack),
    .csr_rdata  (csr_rdata),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // RUN STATE
  string     test_name = "";
  int        seed = 0;
  longint    cycle = 0;
  rob_random rng = null;
  rob_model  model = null;
  bit        running = 0;
  bit        started = 0;
  longint    watchdog_cycles = 0;

  // REQUEST PORT
  rob_request request_queue[$];
  int         engine_queued[TAGS] = '{default: 0};
  bit         decoys = 0;
  int         next_read_id = 0;

  // ENGINE
  bit [43:0] engine_page[TAGS] = '{default: 0};
  bit [19:0] engine_pasid[TAGS] = '{default: 0};
  int        engine_uses[TAGS] = '{default: 0};
  bit        tag_active[TAGS] = '{default: 0};
  int        active_tags[$];
  int        rebind_cursor = 0;

  // BACKGROUND TRAFFIC
  bit     traffic_on = 0;
  int     traffic_percent = 0;
  int     traffic_active = 0;
  int     traffic_fault_percent = 0;
  int     traffic_drop_percent = 0;
  int     traffic_rebind_percent = 0;    // binds of tags still in use
  int     traffic_stream_first = 0;
  int     traffic_stream_count = 0;
  longint traffic_sent = 0;
  longint traffic_limit = 0;
  int     inval_every = 0;
  int     inval_match_percent = 0;

  // INVALIDATION PORT
  rob_invalidation inval_queue[$];

  // HOST
  rob_translation completion_queue[$];
  longint         completion_due[$];
  int             completion_delay_min = 0;     // a binding's first translation
  int             completion_delay_max = 0;
  int             rerequest_delay_min = 0;      // its later ones
  int             rerequest_delay_max = 0;
  bit             hold_completions = 0;
  bit             hold_tag[TAGS] = '{default: 0};
  int             next_fault[TAGS] = '{default: 0};
  int             fault_percent = 0;
  int             permission_percent = 0;
  int             no_snoop_percent = 0;
  bit             early_completion = 0;

  // RECEIVERS
  int  iss_slots = 0;
  int  iss_owed = 0;
  int  iss_grant = 0;
  int  iss_return_percent = 0;
  bit  iss_recycle = 0;
  bit  iss_starve = 0;
  bit  iss_force_credit = 0;
  int  iss_credits_held = 0;
  int  rrq_slots = 0;
  int  rrq_owed = 0;
  int  rrq_grant = 0;
  int  rrq_return_percent = 0;
  bit  rrq_recycle = 0;
  bit  rrq_starve = 0;
  bit  rrq_force_credit = 0;
  int  rrq_credits_held = 0;
  longint rrq_dry_cycle = 0;
  bit  unrequested_seen = 0;

  // CORE RESET TRACKING
  bit     core_in_reset = 0;
  bit     core_cleared = 0;
  longint core_reset_start = 0;
  longint core_reset_end = 0;
  bit     data_check_on = 0;
  logic [127:0] iss_data_last = '0;
  int           iss_hold_faults = 0;
  int           rrq_hold_faults = 0;
  logic [95:0]  rrq_data_last = '0;

  // OPEN OUTPUTS
  bit iss_open_risen = 0;
  bit rrq_open_risen = 0;

  // RELEASE EDGES
  longint core_edges = 0;
  longint cfg_edges = 0;
  longint core_release_edge = -1;
  longint cfg_release_edge = -1;
  longint cfg_edge_at_core_access = -1;
  bit [3:0] open_cycle_transfers = '0;      // request, invalidation, issue credit, re-request credit
  longint global_latency = -1;              // cfg edges from the first csr_req sample to csr_ack

  // ROUND-ROBIN WATCH
  bit     fairness_on = 0;
  longint slice_issues[SLICES] = '{default: 0};
  longint stream_last_issue[STREAM_CODES] = '{default: -1};
  int     fairness_worst = 1000;

  // STATISTICS
  longint     issues_seen = 0;
  longint     rerequests_seen = 0;
  longint     window_start = 0;
  longint     window_end = 0;
  longint     window_issues = 0;
  rob_request hit_request = null;
  int         hit_count = 0;
  longint     last_issue_cycle = 0;

  // CONTROL PORT
  rob_csr_command csr_queue[$];
  rob_csr_command csr_current = null;
  int         csr_state = 0;
  int         csr_wait = 0;
  bit         csr_ack_last = 0;
  logic [31:0] csr_rdata_last = '0;
  bit         csr_req_last = 0;
  bit         cfg_in_reset = 0;
  int         cfg_reset_age = 0;
  int         cfg_quiet_age = 0;
  longint     cfg_release_cycle = 0;
  bit         csr_sweep = 0;
  int         csr_sweep_next = 0;
  longint     csr_sweep_reads = 0;

  // CONTROL WRITE EDGES
  longint cfg_third_core_edge[64] = '{default: 0};  // by cfg_clk edge count, modulo 64
  bit     exact_control_edge = 0;
  longint control_edge = -1;                        // core edge of the last CONTROL write

  // CLOCK GENERATION
  initial begin
    core_period = 1.0;
    void'($value$plusargs("period_ns=%f", core_period));
    core_clk = 1'b0;
    forever
      #(core_period / 2.0) core_clk = ~core_clk;
  end

  // The control clock runs at its own phase, set by the seed, and never
  // shares an edge with the core clock.
  initial begin
    int phase_seed;
    phase_seed = 1;
    void'($value$plusargs("seed=%d", phase_seed));
    cfg_period = 5.0;
    cfg_phase = 0.37 + 0.5 * (phase_seed % 9);
    cfg_clk = 1'b0;
    #(cfg_phase);
    forever
      #(cfg_period / 2.0) cfg_clk = ~cfg_clk;
  end

  // EDGE COUNTS
  // Reset releases and control acknowledges are checked in edges of their
  // own clock, counted here.
  always @(posedge core_clk) begin
    core_edges++;
    if (core_release_edge >= 0 && core_edges == core_release_edge + CORE_ACCESS_EDGE)
      cfg_edge_at_core_access = cfg_edges;
  end

  // Each cfg_clk edge also keeps the third core edge after it, which places
  // the core edge of a CONTROL write. It is counted from the rising core edges
  // alone, because at some core periods (0.909 ns) a cfg_clk edge falls at the
  // same time as a falling core edge, where the cycle count moves. Rising
  // edges of the two clocks never meet.
  always @(posedge cfg_clk) begin
    cfg_edges++;
    cfg_third_core_edge[cfg_edges % 64] = core_edges + 2;
  end

  always @(posedge core_rst_n)
    core_release_edge = core_edges;

  always @(posedge cfg_rst_n)
    cfg_release_edge = cfg_edges;

  // WATCHDOG
  always @(posedge core_clk)
    if (running && cycle > watchdog_cycles) begin
      error($sformatf("watchdog: run %s still going at cycle %0d", test_name, cycle));
      end_run();
    end

  // UTILITIES
  function automatic void error(string text);
    model.fail(text);
  endfunction

  function automatic void end_run();
    running = 1'b0;
    if (iss_hold_faults + rrq_hold_faults > 0)
      $display("ERROR: data held while valid is low: %0d iss_data changes, %0d rrq_data changes", iss_hold_faults,
               rrq_hold_faults);
    if (model.errors == 0) begin
      $display("run %s: %0d requests accepted, %0d dropped, %0d reads issued, %0d re-requests (%0d late), %0d invalidations done, %0d registers swept",
               test_name, model.accepted_total, model.dropped_total, model.issued_total, model.rerequested_total,
               model.late_total, model.done_total, csr_sweep_reads);
      $display("BENCH PASS");
    end else begin
      $display("run %s: %0d errors", test_name, model.errors);
      $display("BENCH FAIL");
    end
    $finish;
  endfunction

  function automatic bit [43:0] fresh_page();
    bit [63:0] value;
    value = rng.next();
    return {4'd0, value[39:0]};
  endfunction

  function automatic bit [19:0] engine_pasid_pick();
    return 20'h00010 + 20'(rng.below(4));
  endfunction

  function automatic rob_request new_request(int stream, int tag);
    rob_request request;
    request = new();
    request.stream = 9'(stream);
    request.tag = 8'(tag);
    request.read_id = 18'(next_read_id);
    next_read_id++;
    request.requester_id = 16'(rng.word());
    request.tc = 3'(rng.below(8));
    request.attr = 3'(rng.below(8));
    request.tph = 11'(rng.word());
    request.pasid = engine_pasid[tag];
    request.length = 7'd64;
    request.va = {8'd0, engine_page[tag], 12'd0};
    return request;
  endfunction

  function automatic rob_request bind_request(int stream, int tag, bit [43:0] page, bit [19:0] pasid);
    rob_request request;
    engine_page[tag] = page;
    engine_pasid[tag] = pasid;
    engine_uses[tag] = 1;
    request = new_request(stream, tag);
    request.bind_flag = 1'b1;
    return request;
  endfunction

  function automatic rob_request page_request(int stream, int tag);
    rob_request request;
    request = new_request(stream, tag);
    request.va[11:0] = 12'((engine_uses[tag] % 64) * 64);
    engine_uses[tag]++;
    return request;
  endfunction

  function automatic void make_request_fault(rob_request request);
    case (rng.below(5))
      0: request.va[56 + rng.below(8)] = 1'b1;
      1: request.length = 7'd0;
      2: request.length = 7'(65 + rng.below(63));
      3: begin
        request.va[11:0] = 12'(4096 - rng.range(1, 63));
        request.length = 7'(rng.range(4097 - request.va[11:0], 64));
      end
      default: request.va[63] = 1'b1;
    endcase
  endfunction

  function automatic rob_request decoy_request();
    rob_request request;
    request = new_request(rng.below(model.stream_count()), rng.below(TAGS));
    request.bind_flag = 1'b0;
    request.va = rng.next();
    return request;
  endfunction

  function automatic void send(rob_request request);
    request_queue.push_back(request);
    engine_queued[request.tag]++;
  endfunction

  function automatic rob_invalidation invalidation(bit [43:0] page, bit [19:0] pasid, bit [31:0] mask);
    rob_invalidation inv;
    inv = new();
    inv.page = page;
    inv.pasid = pasid;
    inv.mask = mask;
    return inv;
  endfunction

  function automatic void invalidate(bit [43:0] page, bit [19:0] pasid, bit [31:0] mask);
    inval_queue.push_back(invalidation(page, pasid, mask));
  endfunction

  function automatic void invalidate_tag(int tag);
    invalidate(engine_page[tag], engine_pasid[tag], 32'd0);
  endfunction

  // TRAFFIC GENERATION
  function automatic int find_free_tag();
    int tag;
    for (int i = 0; i < TAGS; i++) begin
      tag = (rebind_cursor + i) % TAGS;
      if (!tag_active[tag] && engine_queued[tag] == 0 && !hold_tag[tag] && model.tag_free(tag)) begin
        rebind_cursor = tag + 1;
        return tag;
      end
    end
    return -1;
  endfunction

  function automatic void retire_active(int position);
    tag_active[active_tags[position]] = 1'b0;
    active_tags.delete(position);
  endfunction

  function automatic rob_request traffic_request();
    rob_request request;
    int stream;
    int tag;
    int position;
    stream = traffic_stream_first + rng.below(traffic_stream_count);
    if (active_tags.size() < traffic_active || rng.chance(1)) begin
      tag = find_free_tag();
      if (tag >= 0) begin
        tag_active[tag] = 1'b1;
        active_tags.push_back(tag);
        return bind_request(stream, tag, fresh_page(), engine_pasid_pick());
      end
    end
    if (active_tags.size() == 0)
      return null;
    position = rng.below(active_tags.size());
    tag = active_tags[position];
    // A quarter of the binds of tags in use have a request fault, so that
    // they leave the tag pending without a waiter.
    if (rng.chance(traffic_rebind_percent)) begin
      request = bind_request(stream, tag, fresh_page(), engine_pasid_pick());
      if (rng.chance(25))
        make_request_fault(request);
      return request;
    end
    request = page_request(stream, tag);
    if (engine_uses[tag] >= 64)
      retire_active(position);
    if (rng.chance(traffic_fault_percent))
      make_request_fault(request);
    else if (rng.chance(traffic_drop_percent))
      request.stream = 9'(model.stream_count() + rng.below(STREAM_CODES - model.stream_count()));
    return request;
  endfunction

  function automatic rob_invalidation random_invalidation();
    int tag;
    bit [43:0] page;
    if (active_tags.size() == 0 || !rng.chance(inval_match_percent))
      return invalidation(fresh_page(), 20'hFFFFE, rng.chance(50) ? 32'd0 : 32'h0000FFFF);
    tag = active_tags[rng.below(active_tags.size())];
    page = engine_page[tag];
    case (rng.below(3))
      0: return invalidation(page, engine_pasid[tag], 32'd0);
      1: return invalidation(page ^ 44'(rng.below(256)), engine_pasid[tag], 32'h000000FF);
      default: return invalidation({page[43:32], 32'(rng.word())}, engine_pasid[tag], 32'hFFFFFFFF);
    endcase
  endfunction

  function automatic void background_step();
    rob_request request;
    if (traffic_on && request_queue.size() < 4 && traffic_sent < traffic_limit && rng.chance(traffic_percent)) begin
      request = traffic_request();
      if (request != null) begin
        send(request);
        traffic_sent++;
      end
    end
    if (inval_every > 0 && inval_queue.size() == 0 && rng.below(inval_every) == 0)
      inval_queue.push_back(random_invalidation());
  endfunction

  // HOST
  function automatic rob_translation make_translation(rob_host_request ask);
    rob_translation translation;
    bit [63:0] value;
    int kind;
    translation = new();
    translation.serial = ++model.serial_translations;
    translation.tag = ask.tag;
    translation.binding = ask.binding;
    translation.request_cycle = ask.cycle;
    value = rng.next();
    translation.page = {5'd0, value[46:0]};
    value = rng.next();
    translation.read = 1'b1;
    translation.write = value[0];
    translation.execute = value[1];
    translation.privileged = value[2];
    translation.global_map = value[3];
    translation.large_page = value[4];
    translation.ama = value[7:5];
    translation.pasid = value[27:8];
    translation.no_snoop = rng.chance(no_snoop_percent);
    kind = next_fault[ask.tag];
    next_fault[ask.tag] = 0;
    if (kind == 0) begin
      if (rng.chance(fault_percent))
        kind = 2 + rng.below(4);
      else if (rng.chance(permission_percent))
        kind = 6;
    end
    case (kind)
      2: translation.status = 4'(rng.range(1, 15));
      3: translation.poisoned = 1'b1;
      4: translation.untranslated_only = 1'b1;
      5: translation.page[51:47] = 5'(rng.range(1, 31));
      6: translation.read = 1'b0;
      7: translation.no_snoop = 1'b1;
      default: ;
    endcase
    return translation;
  endfunction

  function automatic void schedule_completion(rob_translation translation, longint due);
    completion_queue.push_back(translation);
    completion_due.push_back(due);
  endfunction

  function automatic void host_step(longint now, bit open);
    rob_host_request ask;
    rob_translation translation;
    int delay;
    while (model.host_requests.size() > 0) begin
      ask = model.host_requests.pop_front();
      if (ask.rerequest)
        delay = rng.range(rerequest_delay_min, rerequest_delay_max);
      else
        delay = rng.range(completion_delay_min, completion_delay_max);
      translation = make_translation(ask);
      translation.requested = 1'b1;
      schedule_completion(translation, now + delay - 1);
    end
    cpl_valid = 1'b0;
    if (early_completion && !open && core_rst_n) begin
      cpl_valid = 1'b1;
      cpl_data = {16'd0, rng.next()} & 96'hFFFF_FFF8_7FFF_FFFF_FFFF_FF05;
      early_completion = 1'b0;
    end
    if (!open || hold_completions || !core_rst_n)
      return;
    foreach (completion_queue[i])
      if (completion_due[i] < now && !hold_tag[completion_queue[i].tag]) begin
        cpl_valid = 1'b1;
        cpl_data = completion_queue[i].pack();
        model.completion(completion_queue[i], now);
        completion_queue.delete(i);
        completion_due.delete(i);
        break;
      end
  endfunction

  // CORE RESET
  function automatic void clear_core(longint now);
    model.reset(now);
    request_queue.delete();
    inval_queue.delete();
    completion_queue.delete();
    completion_due.delete();
    active_tags.delete();
    foreach (tag_active[i]) begin
      tag_active[i] = 1'b0;
      engine_queued[i] = 0;
      engine_uses[i] = 0;
    end
    hit_request = null;
    data_check_on = 1'b0;
  endfunction

  function automatic void check_reset_outputs(longint now);
    if (req_ready !== 1'b0 || inv_ready !== 1'b0 || iss_open !== 1'b0 || rrq_open !== 1'b0)
      error($sformatf("cycle %0d: core in reset but ready or open high (req_ready %b inv_ready %b iss_open %b rrq_open %b)",
                      now, req_ready, inv_ready, iss_open, rrq_open));
    if (iss_valid !== 1'b0 || rrq_valid !== 1'b0 || inv_done !== 1'b0)
      error($sformatf("cycle %0d: core in reset but iss_valid %b rrq_valid %b inv_done %b", now, iss_valid, rrq_valid,
                      inv_done));
  endfunction

  // HIT LATENCY
  function automatic bit hit_conditions(rob_request request, longint now);
    rob_tag tag;
    if (request.bind_flag || request.request_fault() || request.stream >= model.stream_count())
      return 0;
    if (model.outstanding.num() != 0 || model.ingress.size() != 0 || model.invalidations.size() != 0)
      return 0;
    if (inval_queue.size() != 0 || iss_credits_held < 1 || model.control_pause)
      return 0;
    if (!model.streams[request.stream].enabled || last_issue_cycle > now - 4)
      return 0;
    tag = model.tags[request.tag];
    if (!model.tag_translated(request.tag))
      return 0;
    if (tag.binding.last_arrival > now - SKEW)
      return 0;
    return 1;
  endfunction

  // ROUND ROBIN
  // Between two reads of one stream, every other stream of its slice that
  // still has requests queued issues once, give or take the few releases
  // already on their way when the measurement starts.
  function automatic void fairness_check(rob_request request);
    int slice;
    int busy;
    longint gap;
    slice = request.stream % SLICES;
    slice_issues[slice]++;
    busy = 0;
    for (int stream = slice; stream < model.stream_count(); stream += SLICES)
      if (stream != request.stream && model.streams[stream].entries.size() > 0)
        busy++;
    if (stream_last_issue[request.stream] >= 0) begin
      gap = slice_issues[slice] - stream_last_issue[request.stream] - 1;
      if (gap - busy < fairness_worst)
        fairness_worst = int'(gap - busy);
      if (gap < busy - 4)
        error($sformatf("stream %0d issued again after %0d reads of its slice while %0d other streams of the slice wait",
                        request.stream, gap, busy));
    end
    stream_last_issue[request.stream] = slice_issues[slice];
  endfunction

  // CORE CYCLE
  // Outputs are sampled and inputs driven at the falling edge, so every
  // transfer belongs to the next rising edge, numbered now.
  function automatic void core_step();
    longint now;
    bit ready;
    bit inv_ready_seen;
    bit iss_open_seen;
    bit rrq_open_seen;
    rob_request request;
    rob_request issued;
    rob_invalidation inv;
    longint since_release;
    int unrequested;

    now = cycle;
    ready = req_ready === 1'b1;
    inv_ready_seen = inv_ready === 1'b1;
    iss_open_seen = iss_open === 1'b1;
    rrq_open_seen = rrq_open === 1'b1;

    // RESET
    if (!core_rst_n && !core_in_reset) begin
      core_in_reset = 1'b1;
      core_cleared = 1'b0;
      core_reset_start = now;
      data_check_on = 1'b0;
      if (started)
        $display("cycle %0d: core reset asserted", now);
    end
    if (core_in_reset && !core_cleared && now - core_reset_start >= 4) begin
      clear_core(now);
      core_cleared = 1'b1;
    end
    if (core_in_reset && core_cleared) begin
      if (!core_rst_n)
        check_reset_outputs(now);
      else if (core_reset_end < core_reset_start) begin
        core_reset_end = now;
        $display("cycle %0d: core reset released", now);
      end
      if (core_rst_n && iss_open_seen && rrq_open_seen)
        core_in_reset = 1'b0;
    end

    // RELEASE TIMING
    // Ready and open outputs rise together at a fixed edge after core_rst_n
    // rises. The transfers driven in that cycle are kept for the core reset run.
    since_release = core_release_edge >= 0 && core_rst_n === 1'b1 ? core_edges - core_release_edge : -1;
    if (since_release >= 0 && since_release < CORE_OPEN_EDGE &&
        (req_ready !== 1'b0 || inv_ready !== 1'b0 || iss_open !== 1'b0 || rrq_open !== 1'b0))
      error($sformatf("cycle %0d: edge %0d after core_rst_n rose, ready or open already high (req_ready %b inv_ready %b iss_open %b rrq_open %b), expected at edge %0d",
                      now, since_release, req_ready, inv_ready, iss_open, rrq_open, CORE_OPEN_EDGE));
    if (since_release == CORE_OPEN_EDGE && !(ready && inv_ready_seen && iss_open_seen && rrq_open_seen))
      error($sformatf("cycle %0d: edge %0d after core_rst_n rose, req_ready %b inv_ready %b iss_open %b rrq_open %b, expected all high",
                      now, since_release, req_ready, inv_ready, iss_open, rrq_open));

    // OPEN OUTPUTS
    // Once risen, iss_open and rrq_open stay high until the next core reset.
    if (core_rst_n !== 1'b1) begin
      iss_open_risen = 1'b0;
      rrq_open_risen = 1'b0;
    end else begin
      if (iss_open_risen && iss_open !== 1'b1)
        error($sformatf("cycle %0d: iss_open fell outside a core reset", now));
      if (rrq_open_risen && rrq_open !== 1'b1)
        error($sformatf("cycle %0d: rrq_open fell outside a core reset", now));
      iss_open_risen = iss_open_seen;
      rrq_open_risen = rrq_open_seen;
    end

    // OUTPUT CHECKS
    if (started && !core_in_reset) begin
      if ($isunknown({req_ready, inv_ready, inv_done, rrq_valid, rrq_open, iss_valid, iss_open}))
        error($sformatf("cycle %0d: unknown value on a control output", now));
      if (iss_valid === 1'b1 && $isunknown(iss_data))
        error($sformatf("cycle %0d: unknown bits in iss_data", now));
      if (rrq_valid === 1'b1 && $isunknown(rrq_data))
        error($sformatf("cycle %0d: unknown bits in rrq_data", now));
    end
    if (data_check_on) begin
      if (iss_valid !== 1'b1 && iss_data !== iss_data_last) begin
        if (iss_hold_faults == 0)
          error($sformatf("cycle %0d: iss_data changed from %032h to %032h while iss_valid is low", now, iss_data_last,
                          iss_data));
        iss_hold_faults++;
      end
      if (rrq_valid !== 1'b1 && rrq_data !== rrq_data_last) begin
        if (rrq_hold_faults == 0)
          error($sformatf("cycle %0d: rrq_data changed from %024h to %024h while rrq_valid is low", now, rrq_data_last,
                          rrq_data));
        rrq_hold_faults++;
      end
    end
    if (!core_in_reset && iss_open_seen && rrq_open_seen)
      data_check_on = 1'b1;
    iss_data_last = iss_data;
    rrq_data_last = rrq_data;

    // OUTPUTS
    if (!(core_in_reset && core_cleared && !core_rst_n)) begin
      if (iss_valid === 1'b1) begin
        if (iss_credits_held <= 0)
          error($sformatf("cycle %0d: iss_valid without an issue credit", now));
        iss_credits_held--;
        issued = model.issue(iss_data, now);
        issues_seen++;
        if (fairness_on && issued != null)
          fairness_check(issued);
        if (iss_recycle)
          iss_owed++;
        if (now >= window_start && now < window_end)
          window_issues++;
        if (now == last_issue_cycle)
          error($sformatf("cycle %0d counted twice", now));
        last_issue_cycle = now;
        if (issued != null && issued == hit_request) begin
          hit_count++;
          if (now - issued.accept_cycle > HIT_BOUND)
            error($sformatf("cycle %0d: %s took %0d cycles from acceptance to issue on an idle block, bound %0d", now,
                            issued.describe(), now - issued.accept_cycle, HIT_BOUND));
          hit_request = null;
        end
      end
      if (rrq_valid === 1'b1) begin
        if (rrq_credits_held <= 0)
          error($sformatf("cycle %0d: rrq_valid without a re-request credit", now));
        rrq_credits_held--;
        model.rerequest(rrq_data, now);
        rerequests_seen++;
        if (rrq_recycle)
          rrq_owed++;
      end
      if (inv_done === 1'b1)
        model.invalidation_done(now);
    end
    if (hit_request != null && iss_credits_held < 1)
      hit_request = null;

    // TRANSLATION REQUESTS
    // The block requests every new binding's translation once the bind has
    // taken effect. One still missing after REQUEST_BOUND cycles with
    // re-request credits held is taken as never sent.
    if (rrq_credits_held <= 0 || !rrq_open_seen || core_in_reset)
      rrq_dry_cycle = now;
    if (now % 64 == 0 && now - rrq_dry_cycle > REQUEST_BOUND && !unrequested_seen) begin
      unrequested = model.unrequested(now - REQUEST_BOUND);
      if (unrequested >= 0) begin
        error($sformatf("cycle %0d: the binding of tag %0d took effect at cycle %0d and its translation has not been requested since, with re-request credits held: %s",
                        now, unrequested, model.tags[unrequested].binding.effect_cycle,
                        model.tags[unrequested].describe()));
        unrequested_seen = 1'b1;
      end
    end

    background_step();

    // COMPLETIONS
    host_step(now, iss_open_seen);

    // REQUEST PORT
    req_valid = 1'b0;
    if (decoys)
      req_data = {rng.next(), rng.next(), rng.next()};
    if (request_queue.size() > 0 && core_rst_n) begin
      if (ready) begin
        request = request_queue.pop_front();
        req_valid = 1'b1;
        req_data = request.pack();
        engine_queued[request.tag]--;
        hit_request = null;
        if (hit_conditions(request, now))
          hit_request = request;
        model.accept(request, now);
      end else begin
        req_valid = 1'b1;
        req_data = decoys && rng.chance(50) ? decoy_request().pack() : request_queue[0].pack();
      end
    end else if (decoys && !ready && rng.chance(30)) begin
      req_valid = 1'b1;
      req_data = decoy_request().pack();
    end

    // INVALIDATION PORT
    inv_valid = 1'b0;
    if (inval_queue.size() > 0 && core_rst_n) begin
      inv_valid = 1'b1;
      if (inv_ready_seen) begin
        inv = inval_queue.pop_front();
        inv_data = inv.pack();
        hit_request = null;
        model.invalidation_accepted(inv, now);
      end else
        inv_data = decoys && rng.chance(50) ? invalidation(fresh_page(), 20'hFFFFF, 32'(rng.word())).pack() :
                                             inval_queue[0].pack();
    end else if (decoys && !inv_ready_seen && rng.chance(30)) begin
      inv_valid = 1'b1;
      inv_data = invalidation(fresh_page(), 20'hFFFFF, 32'(rng.word())).pack();
    end

    // CREDITS
    iss_credit = 1'b0;
    if (!iss_open_seen) begin
      iss_credits_held = 0;
      iss_owed = iss_slots;
      iss_credit = iss_force_credit;
    end else if (core_rst_n && iss_owed > 0 && (!iss_starve || iss_grant > 0) && rng.chance(iss_return_percent)) begin
      iss_credit = 1'b1;
      iss_owed--;
      iss_credits_held++;
      if (iss_starve)
        iss_grant--;
    end
    rrq_credit = 1'b0;
    if (!rrq_open_seen) begin
      rrq_credits_held = 0;
      rrq_owed = rrq_slots;
      rrq_credit = rrq_force_credit;
    end else if (core_rst_n && rrq_owed > 0 && (!rrq_starve || rrq_grant > 0) && rng.chance(rrq_return_percent)) begin
      rrq_credit = 1'b1;
      rrq_owed--;
      rrq_credits_held++;
      if (rrq_starve)
        rrq_grant--;
    end

    if (since_release == CORE_OPEN_EDGE)
      open_cycle_transfers = {req_valid & ready, inv_valid & inv_ready_seen, iss_credit, rrq_credit};

    if (model.errors >= model.error_limit)
      end_run();
  endfunction

  // The cycle count moves at the falling edge, so that test code woken by a
  // rising edge always reads a settled value.
  always @(negedge core_clk) begin
    cycle = cycle + 1;
    if (running)
      core_step();
  end

  // CONTROL PORT CYCLE
  localparam int CSR_IDLE = 0;
  localparam int CSR_WAIT_ACK = 1;
  localparam int CSR_WAIT_DROP = 2;

  function automatic void csr_begin(rob_csr_command command);
    command.request_cycle = cycle;
    command.raise_edge = cfg_edges;
    command.core_up = !core_in_reset && core_rst_n === 1'b1;
    command.core_down = core_rst_n !== 1'b1;
    if (!command.write)
      return;
    if (command.address <= REG_ATTR_LAST)
      model.attribute_begin(command.address, command.wdata, cycle);
    else if (command.address == REG_CONTROL)
      model.control_begin(command.wdata, cycle);
  endfunction

  // A CONTROL write raised while the core is up completes at the third core
  // edge after the second cfg_clk edge that follows its first request sample,
  // or at the fourth when the synchronizer resolves late, which a test may
  // rule out. One that waits for the core in reset is taken at the edge at
  // which the core opens.
  function automatic void control_write_edge(rob_csr_command command, output longint low, output longint high);
    longint sample;
    sample = command.raise_edge + 1;
    if (sample < cfg_release_edge + CFG_SAMPLE_EDGE)
      sample = cfg_release_edge + CFG_SAMPLE_EDGE;
    if (command.core_up && !core_in_reset && core_reset_start < command.request_cycle &&
        command.ack_edge - sample < 32) begin
      low = cfg_third_core_edge[(sample + 2) % 64];
      high = exact_control_edge ? low : low + 1;
    end else if (command.core_down && !core_in_reset && core_release_edge > 0 &&
                 command.request_cycle < core_release_edge - 8) begin
      low = core_release_edge + CORE_OPEN_EDGE - 1;
      high = low;
    end else begin
      low = command.request_cycle;
      high = command.ack_cycle;
    end
  endfunction

  function automatic void csr_end(rob_csr_command command);
    longint low;
    longint high;
    command.ack_cycle = cycle;
    command.ack_edge = cfg_edges;
    if (command.address > REG_ATTR_LAST && command.core_up && !core_in_reset &&
        command.raise_edge > cfg_release_edge + CFG_SAMPLE_EDGE)
      global_latency = command.ack_edge - command.raise_edge - 1;
    if (command.write) begin
      if (command.rdata != 0)
        error($sformatf("csr_rdata %08h with the acknowledge of a write, expected 0", command.rdata));
      if (command.address <= REG_ATTR_LAST)
        model.attribute_end(command.address, command.wdata, cycle);
      else if (command.address == REG_CONTROL) begin
        model.control_end(command.wdata, cycle);
        control_write_edge(command, low, high);
        control_edge = low;
        model.freeze_written(command.wdata[1], low, high);
      end else if (command.address == REG_SCRATCH)
        model.scratch = command.wdata;
      else
        model.counter_written(command.address, command.request_cycle, command.ack_cycle);
    end else if (command.check)
      void'(model.check_read(command.address, command.rdata, command.request_cycle, command.ack_cycle, command.quiet));
  endfunction

  function automatic void cfg_step();
    bit ack;
    logic [31:0] rdata;
    ack = csr_ack === 1'b1;
    rdata = csr_rdata;

    if (!cfg_rst_n) begin
      if (!cfg_in_reset) begin
        cfg_in_reset = 1'b1;
        cfg_reset_age = 0;
      end
      cfg_reset_age++;
      if (cfg_reset_age > 3 && csr_ack !== 1'b0)
        error($sformatf("cycle %0d: csr_ack is %b while the control reset is asserted", cycle, csr_ack));
      if (csr_current != null) begin
        csr_current.aborted = 1'b1;
        csr_current.done = 1'b1;
        csr_current = null;
      end
      csr_state = CSR_IDLE;
      csr_req = 1'b0;
      csr_req_last = 1'b0;
      csr_ack_last = ack;
      csr_rdata_last = rdata;
      cfg_quiet_age = 0;
      return;
    end
    if (cfg_in_reset) begin
      cfg_in_reset = 1'b0;
      cfg_release_cycle = cycle;
    end
    cfg_quiet_age++;

    // PROTOCOL CHECKS
    if (started && cfg_quiet_age > 4) begin
      if ($isunknown(csr_ack))
        error($sformatf("cycle %0d: csr_ack unknown", cycle));
      if (rdata !== csr_rdata_last && !(ack && !csr_ack_last))
        error($sformatf("cycle %0d: csr_rdata changed from %08h to %08h without a rising csr_ack", cycle,
                        csr_rdata_last, rdata));
      if (ack && !csr_ack_last && !csr_req_last)
        error($sformatf("cycle %0d: csr_ack rose without a request", cycle));
      if (!ack && csr_ack_last && csr_req_last)
        error($sformatf("cycle %0d: csr_ack fell while the request is still high", cycle));
    end

    // TRANSFER
    if (csr_state == CSR_WAIT_DROP && !ack) begin
      csr_current.done = 1'b1;
      csr_current = null;
      csr_state = CSR_IDLE;
    end
    if (csr_state == CSR_IDLE && csr_queue.size() == 0 && csr_sweep && !ack) begin
      void'(csr_post(1'b0, 12'(csr_sweep_next), 32'd0, 1'b1, 1'b0));
      csr_sweep_next = csr_sweep_next == REG_SCRATCH ? 0 : csr_sweep_next + 1;
      csr_sweep_reads++;
    end
    if (csr_state == CSR_IDLE && csr_queue.size() > 0 && !ack) begin
      csr_current = csr_queue.pop_front();
      csr_addr = csr_current.address;
      csr_write = csr_current.write;
      csr_wdata = csr_current.wdata;
      csr_req = 1'b1;
      csr_wait = 0;
      csr_begin(csr_current);
      csr_state = CSR_WAIT_ACK;
    end else if (csr_state == CSR_WAIT_ACK) begin
      if (ack) begin
        csr_current.rdata = rdata;
        csr_end(csr_current);
        csr_req = 1'b0;
        csr_state = CSR_WAIT_DROP;
      end else begin
        csr_wait++;
        if (csr_wait == 400)
          error($sformatf("cycle %0d: no csr_ack for %s of register %03h", cycle,
                          csr_current.write ? "a write" : "a read", csr_current.address));
      end
    end
    if (csr_state == CSR_IDLE && csr_req == 1'b0) begin
      csr_addr = 12'(rng.below(4096));
      csr_wdata = rng.word();
    end
    csr_req_last = csr_req;
    csr_ack_last = ack;
    csr_rdata_last = rdata;
  endfunction

  always @(negedge cfg_clk)
    if (running)
      cfg_step();

  // CONTROL PORT ACCESS
  function automatic rob_csr_command csr_post(bit write, bit [11:0] address, bit [31:0] data, bit check, bit quiet);
    rob_csr_command command;
    command = new();
    command.write = write;
    command.address = address;
    command.wdata = data;
    command.check = check;
    command.quiet = quiet;
    csr_queue.push_back(command);
    return command;
  endfunction

  task automatic csr_wait_done(rob_csr_command command);
    int waited;
    waited = 0;
    while (!command.done) begin
      @(posedge cfg_clk);
      waited++;
      if (waited == 2000) begin
        error($sformatf("control transfer to register %03h never finished", command.address));
        end_run();
      end
    end
  endtask

  task automatic csr_store(bit [11:0] address, bit [31:0] data);
    rob_csr_command command;
    command = csr_post(1'b1, address, data, 1'b0, 1'b0);
    csr_wait_done(command);
  endtask

  task automatic csr_read(input bit [11:0] address, output bit [31:0] data, input bit quiet = 1'b0);
    rob_csr_command command;
    command = csr_post(1'b0, address, 32'd0, 1'b1, quiet);
    csr_wait_done(command);
    data = command.rdata;
  endtask

  task automatic csr_check(bit [11:0] address, bit quiet = 1'b0);
    bit [31:0] data;
    csr_read(address, data, quiet);
  endtask

  task automatic csr_expect(bit [11:0] address, bit [31:0] expected, string what);
    rob_csr_command command;
    command = csr_post(1'b0, address, 32'd0, 1'b0, 1'b0);
    csr_wait_done(command);
    if (command.rdata !== expected)
      error($sformatf("%s: register %03h read %08h, expected %08h", what, address, command.rdata, expected));
  endtask

  // Reads registers in the background from the given address on, while the
  // core runs traffic.
  function automatic void sweep_registers(int first);
    csr_sweep_next = first;
    csr_sweep = 1'b1;
  endfunction

  // WAITING
  task automatic run_cycles(int count);
    repeat (count)
      @(posedge core_clk);
  endtask

  function automatic bit busy();
    return request_queue.size() > 0 || inval_queue.size() > 0 || !model.quiet() || completion_queue.size() > 0 ||
           model.host_requests.size() > 0;
  endfunction

  function automatic void show_stuck();
    int shown;
    shown = 0;
    foreach (model.outstanding[id]) begin
      if (shown < 4)
        $display("  outstanding %s accepted %0d; %s", model.outstanding[id].describe(),
                 model.outstanding[id].accept_cycle, model.tags[model.outstanding[id].tag].describe());
      shown++;
    end
    if (model.ingress.size() > 0)
      $display("  held at the port: %s; %s", model.ingress[0].describe(), model.tags[model.ingress[0].tag].describe());
    if (request_queue.size() > 0)
      $display("  next to send: %s", request_queue[0].describe());
    foreach (completion_queue[i])
      if (i < 4)
        $display("  completion waiting: %s due %0d%s", completion_queue[i].describe(), completion_due[i],
                 hold_tag[completion_queue[i].tag] ? " (held by the test)" : "");
  endfunction

  task automatic drain(int limit = 20000);
    int calm;
    longint begin_cycle;
    calm = 0;
    begin_cycle = cycle;
    while (calm < 120) begin
      @(posedge core_clk);
      if (busy() || rrq_valid === 1'b1 || iss_valid === 1'b1 || inv_done === 1'b1)
        calm = 0;
      else
        calm++;
      if (cycle - begin_cycle > limit) begin
        error($sformatf("cycle %0d: traffic did not drain in %0d cycles (%0d queued requests, %0d held at the port, %0d outstanding, %0d invalidations, %0d completions)",
                        cycle, limit, request_queue.size(), model.ingress.size(), model.outstanding.num(),
                        model.invalidations.size(), completion_queue.size()));
        show_stuck();
        break;
      end
    end
  endtask

  task automatic wait_sent(int limit = 5000);
    longint begin_cycle;
    begin_cycle = cycle;
    while (request_queue.size() > 0 || inval_queue.size() > 0) begin
      @(posedge core_clk);
      if (cycle - begin_cycle > limit) begin
        error($sformatf("cycle %0d: port did not take %0d requests and %0d invalidations in %0d cycles", cycle,
                        request_queue.size(), inval_queue.size(), limit));
        break;
      end
    end
  endtask

  task automatic wait_issued(rob_request request, int limit = 3000);
    longint begin_cycle;
    begin_cycle = cycle;
    while (!request.issued) begin
      @(posedge core_clk);
      if (cycle - begin_cycle > limit) begin
        error($sformatf("cycle %0d: %s not issued within %0d cycles", cycle, request.describe(), limit));
        break;
      end
    end
  endtask

  task automatic wait_invalidations(int limit = 3000);
    longint begin_cycle;
    begin_cycle = cycle;
    while (inval_queue.size() > 0 || model.invalidations.size() > 0) begin
      @(posedge core_clk);
      if (cycle - begin_cycle > limit) begin
        error($sformatf("cycle %0d: %0d invalidations not done within %0d cycles", cycle,
                        inval_queue.size() + model.invalidations.size(), limit));
        break;
      end
    end
  endtask

  task automatic wait_open(int limit = 400);
    longint begin_cycle;
    begin_cycle = cycle;
    while (!(iss_open === 1'b1 && rrq_open === 1'b1 && req_ready === 1'b1 && inv_ready === 1'b1)) begin
      @(posedge core_clk);
      if (cycle - begin_cycle > limit) begin
        error($sformatf("cycle %0d: ports not open %0d cycles after reset", cycle, limit));
        end_run();
      end
    end
    run_cycles(2);
  endtask

  // Binds each tag with one request on the given stream and waits until the
  // translation is in and the request has issued.
  task automatic prepare_tags(int first, int count, int stream, bit [19:0] pasid = 20'h00010);
    for (int tag = first; tag < first + count; tag++)
      send(bind_request(stream < 0 ? tag % model.stream_count() : stream, tag, fresh_page(), pasid));
    drain();
  endtask

  // START AND END
  task automatic start_block();
    bit [31:0] config_value;
    rob_csr_command command;

    // Both resets fall after time zero and before the first clock edge, so
    // that the reset synchronizers see a falling edge whatever state they
    // start in.
    #(0.1);
    core_rst_n = 1'b0;
    cfg_rst_n = 1'b0;
    run_cycles(10);
    #(0.31);
    cfg_rst_n = 1'b1;
    run_cycles(3);
    #(0.23);
    core_rst_n = 1'b1;
    wait_open();
    started = 1'b1;

    // The stream count is a parameter of the design, so it is taken from CONFIG.
    command = csr_post(1'b0, REG_CONFIG, 32'd0, 1'b0, 1'b0);
    csr_wait_done(command);
    config_value = command.rdata;
    if (config_value[31:16] != 0 || config_value[15:8] != SLICES || config_value[7:0] < 48 || config_value[7:0] > 96)
      error($sformatf("CONFIG read %08h, expected four slices of 48 to 96 streams", config_value));
    else
      model.streams_per_slice = config_value[7:0];
    traffic_stream_count = model.stream_count();
  endtask

  task automatic end_checks();
    csr_sweep = 1'b0;
    drain();
    csr_check(REG_STATUS, 1'b1);
    csr_check(REG_EPOCH, 1'b1);
    csr_check(REG_DROP_COUNT, 1'b1);
    csr_check(REG_FAULT_COUNT, 1'b1);
    csr_check(REG_RRQ_COUNT, 1'b1);
    csr_check(REG_INV_COUNT, 1'b1);
    csr_check(REG_STRAY_COUNT, 1'b1);
    csr_check(REG_REWIND_COUNT, 1'b1);
    model.final_check();
  endtask

  function automatic void defaults();
    decoys = 1'b1;
    traffic_percent = 100;
    traffic_active = 32;
    traffic_stream_first = 0;
    traffic_stream_count = 256;
    traffic_limit = 0;
    completion_delay_min = 4;
    completion_delay_max = 40;
    rerequest_delay_min = 4;
    rerequest_delay_max = 40;
    iss_slots = 16;
    iss_return_percent = 100;
    iss_recycle = 1'b1;
    rrq_slots = 8;
    rrq_return_percent = 100;
    rrq_recycle = 1'b1;
    window_start = 0;
    window_end = 0;
    watchdog_cycles = 200000;
    inval_match_percent = 50;
  endfunction

  // TEST: WORKLOAD
  // Sustained random traffic over every stream. Completions are held for the
  // first requests so that a backlog forms, and the issue rate is measured
  // while it lasts.
  task automatic test_workload();
    int  total;
    real gbps;
    total = 6000;
    iss_slots = 32;
    start_block();
    sweep_registers(0);
    for (int stream = 3; stream < model.stream_count(); stream += 8)
      csr_store(12'(stream), 32'h3);

    completion_delay_min = 8;
    completion_delay_max = 48;
    traffic_active = 48;
    traffic_limit = total;
    hold_completions = 1'b1;
    traffic_on = 1'b1;
    while (traffic_sent < 320)
      @(posedge core_clk);
    hold_completions = 1'b0;
    window_start = cycle + 400;
    window_end = 64'h3FFF_FFFF_FFFF_FFFF;
    while (traffic_sent < total || request_queue.size() > 0)
      @(posedge core_clk);
    window_end = cycle + 1;
    traffic_on = 1'b0;
    if (window_end - window_start < 2000)
      error($sformatf("steady window of %0d cycles is too short", window_end - window_start));
    gbps = 64.0 * real'(window_issues) / (real'(window_end - window_start) * core_period);
    $display("steady state: %0d reads in %0d cycles", window_issues, window_end - window_start);
    $display("FIGURE issue_gbps %.2f", gbps);
    end_checks();
  endtask

  // TEST: LATENCY
  task automatic test_latency();
    rob_request request;
    int stream;
    longint worst;
    longint took;
    start_block();
    last_pair_in_group(140);
    attribute_timing(152);
    prepare_tags(20, 8, -1);
    csr_store(12'd5, 32'h3);
    csr_store(12'd66, 32'h3);
    worst = 0;
    for (int attempt = 0; attempt < 12; attempt++) begin
      stream = (attempt * 23 + 5) % model.stream_count();
      run_cycles(40);
      request = page_request(stream, 20 + attempt % 8);
      send(request);
      wait_issued(request);
      took = request.issue_cycle - request.accept_cycle;
      $display("latency attempt %0d stream %0d tag %0d: %0d cycles", attempt, stream, request.tag, took);
      if (took > worst)
        worst = took;
    end
    if (hit_count < 12)
      error($sformatf("only %0d of 12 latency attempts met the idle conditions", hit_count));
    $display("FIGURE hit_latency_cycles %0d", worst);
    end_checks();
  endtask

  // Slice 0 is filled from reset, when it hands out entries in bank order with
  // the lowest free index of each bank, so request k takes entry
  // 256 * (k % 4) + k / 4. Requests 531 and 535 hold the two entries 900 and
  // 901 of one group of bank 3 and are freed alone. Two requests sent back to
  // back must then take both, the second after the group's last pair was
  // found.
  task automatic last_pair_in_group(int first_tag);
    bit bound[10];
    int stream;
    int tag;
    rob_request pair_request[2];
    foreach (bound[k])
      bound[k] = 1'b0;
    for (int k = 0; k < 10; k++)
      hold_tag[first_tag + k] = 1'b1;
    prepare_tags(first_tag + 11, 1, 1);
    for (int k = 0; k < 1024; k++) begin
      if (k == 531 || k == 535) begin
        stream = 0;
        tag = first_tag + 9;
      end else begin
        stream = SLICES * (1 + k % (model.streams_per_slice - 1));
        tag = first_tag + k % 9;
      end
      if (!bound[tag - first_tag]) begin
        send(bind_request(stream, tag, fresh_page(), 20'h00016));
        bound[tag - first_tag] = 1'b1;
      end else
        send(page_request(stream, tag));
    end
    wait_sent();
    run_cycles(20);
    hold_tag[first_tag + 9] = 1'b0;
    run_cycles(100);
    for (int i = 0; i < 2; i++) begin
      pair_request[i] = page_request(SLICES, first_tag + 11);
      send(pair_request[i]);
    end
    wait_sent();
    run_cycles(30);
    for (int k = 0; k < 9; k++)
      hold_tag[first_tag + k] = 1'b0;
    drain();
  endtask

  // The same pause is written to local streams 21 and 20 of slice 0, each
  // with a backlog that releases one read per cycle and starts at the same
  // phase of both clocks. Every stream takes an attribute write at the same
  // distance from the control transfer, so both issue the same number of
  // reads before the pause holds.
  task automatic attribute_timing(int first_tag);
    rob_request backlog[$];
    int stream;
    int issued[2];
    for (int k = 0; k < 2; k++) begin
      stream = SLICES * (21 - k);
      hold_tag[first_tag + k] = 1'b1;
      backlog.delete();
      backlog.push_back(bind_request(stream, first_tag + k, fresh_page(), 20'h00010));
      for (int i = 1; i < 40; i++)
        backlog.push_back(page_request(stream, first_tag + k));
      foreach (backlog[i])
        send(backlog[i]);
      wait_sent();
      run_cycles(60);
      @(posedge cfg_clk);
      hold_tag[first_tag + k] = 1'b0;
      csr_store(12'(stream), 32'h0);
      run_cycles(100);
      issued[k] = 0;
      foreach (backlog[i])
        if (backlog[i].issued)
          issued[k]++;
      $display("stream %0d issued %0d of 40 reads before its pause held", stream, issued[k]);
      if (issued[k] == 0 || issued[k] == 40)
        error($sformatf("pause of stream %0d landed outside its backlog (%0d of 40 issued)", stream, issued[k]));
      csr_store(12'(stream), 32'h1);
      drain();
    end
    if (issued[0] != issued[1])
      error($sformatf("the same pause stopped local stream 21 after %0d reads and local stream 20 after %0d",
                      issued[0], issued[1]));
  endtask

  // TEST: INVALIDATION WALK
  // Every tag is bound under one PASID to a page that a single invalidation
  // with the low 32 page bits masked covers.
  task automatic revalidate_all();
    for (int tag = 0; tag < TAGS; tag++)
      send(page_request(tag % model.stream_count(), tag));
    drain();
  endtask

  // Sixty-four valid tags on pages whose bits 43:32 are one value are bound
  // again, a bind every one to three cycles, while an invalidation of those
  // pages walks the table. The walker reads two tags a cycle and the even
  // tags are bound in its order, so the binds keep pace with it and land at
  // every distance from a tag's address read, compare and purge. The walk
  // starts at position 0 after reset and each walk returns there, and the
  // rounds start the binds at different cycles. Where the new pages differ in
  // bit 43 nothing may be discarded or re-requested, so only the bindings' own
  // translation requests leave. Where they match, the walk may flag them.
  task automatic rebind_during_walk();
    bit [11:0] high;
    bit [11:0] next_high;
    bit [31:0] strays_before;
    bit [31:0] strays_after;
    longint rerequests_before;
    longint late_before;
    high = 12'h2C5;
    for (int k = 0; k < 64; k++)
      send(bind_request(2 * k % model.stream_count(), 2 * k, {high, 32'(k)}, 20'h0001A));
    drain();
    for (int round = 0; round < 8; round++) begin
      next_high = round < 6 ? high ^ 12'h800 : high;
      csr_read(REG_STRAY_COUNT, strays_before, 1'b1);
      rerequests_before = rerequests_seen;
      late_before = model.late_total;
      invalidate({high, 32'd0}, 20'h0001A, 32'hFFFF_FFFF);
      wait_sent();
      run_cycles(round % 6);
      for (int k = 0; k < 64; k++) begin
        send(bind_request(2 * k % model.stream_count(), 2 * k, {next_high, 32'(k + round)}, 20'h0001A));
        run_cycles(rng.range(1, 3));
      end
      wait_invalidations();
      drain();
      csr_read(REG_STRAY_COUNT, strays_after, 1'b1);
      if (round < 6 && strays_after != strays_before)
        error($sformatf("rebinding during a walk to pages it does not match: STRAY_COUNT went from %0d to %0d",
                        strays_before, strays_after));
      if (round < 6 && (rerequests_seen - rerequests_before != 64 || model.late_total != late_before))
        error($sformatf("rebinding 64 tags during a walk to pages it does not match gave %0d translation requests (%0d late), expected the 64 of the new bindings",
                        rerequests_seen - rerequests_before, model.late_total - late_before));
      high = next_high;
    end
  endtask

  task automatic test_inval();
    bit [31:0] status;
    longint done_before;
    start_block();
    rebind_during_walk();
    for (int tag = 0; tag < TAGS; tag++)
      send(bind_request(tag % model.stream_count(), tag, {12'h000, 32'h0010_0000 + 32'(tag)}, 20'h00010));
    drain();

    // one walk alone, with STATUS read while it runs
    invalidate(44'd0, 20'h00010, 32'hFFFF_FFFF);
    wait_sent();
    csr_read(REG_STATUS, status);
    if (status[0] !== 1'b1)
      error($sformatf("STATUS read %08h while the walker runs, expected bit 0 set", status));
    wait_invalidations();
    revalidate_all();

    // two back to back
    invalidate(44'd0, 20'h00010, 32'hFFFF_FFFF);
    invalidate(44'd0, 20'h00010, 32'hFFFF_FFFF);
    wait_invalidations();
    revalidate_all();

    // four back to back fill the queue, and two more wait in the input buffer
    for (int i = 0; i < 4; i++)
      invalidate(44'd0, 20'h00010, 32'hFFFF_FFFF);
    wait_sent();
    csr_read(REG_STATUS, status);
    if (status[0] !== 1'b1 || status[3:1] !== 3'd4)
      error($sformatf("STATUS read %08h with four invalidations queued, expected bits 3:1 at 4 and bit 0 set", status));
    for (int i = 0; i < 2; i++)
      invalidate(44'd0, 20'h00010, 32'hFFFF_FFFF);
    wait_invalidations();
    revalidate_all();

    // two joining during a walker pause on matching pairs
    done_before = model.done_total;
    invalidate(44'd0, 20'h00010, 32'hFFFF_FFFF);
    run_cycles(41);
    invalidate(44'd0, 20'h00010, 32'hFFFF_FFFF);
    invalidate(44'h000_0010_0000, 20'h00010, 32'h0000_00FF);
    wait_invalidations();
    if (model.done_total - done_before != 3)
      error($sformatf("three invalidations gave %0d inv_done cycles", model.done_total - done_before));
    revalidate_all();

    // one alone while every tag has a waiter behind an untranslated head
    hold_tag[0] = 1'b1;
    send(page_request(0, 0));
    for (int tag = 1; tag < TAGS; tag++)
      send(page_request(0, tag));
    wait_sent();
    run_cycles(20);
    invalidate(44'd1, 20'h00010, 32'hFFFF_FFFF);
    invalidate(44'd0, 20'h00010, 32'hFFFF_FFFE);
    wait_invalidations();
    hold_tag[0] = 1'b0;
    drain();

    // one while the tags with an even count of ones in their number have a
    // waiter on a paused stream, so that any two tags one bit apart differ:
    // each purge has to take its own tag's waiter count
    revalidate_all();
    csr_store(12'd2, 32'h0);
    for (int tag = 0; tag < TAGS; tag++)
      if ($countones(tag) % 2 == 0)
        send(page_request(2, tag));
    wait_sent();
    run_cycles(20);
    invalidate(44'd0, 20'h00010, 32'hFFFF_FFFF);
    wait_invalidations();
    run_cycles(100);
    csr_store(12'd2, 32'h1);
    drain();
    revalidate_all();

    $display("longest invalidation %0d cycles, longest with none behind %0d cycles", model.inval_longest,
             model.inval_longest_alone);
    $display("FIGURE inval_done_cycles %0d", model.inval_longest);
    end_checks();
  endtask

  // TEST: ONE STREAM
  task automatic test_onestream();
    longint first_issue = -1;
    longint counted_from = -1;
    longint issues_from = 0;
    int stream;
    int sent;
    start_block();
    sweep_registers(80);
    stream = 9;
    prepare_tags(40, 24, stream);
    hold_tag[39] = 1'b1;
    send(bind_request(stream, 39, fresh_page(), 20'h00011));
    for (int i = 0; i < 99; i++)
      send(page_request(stream, 39));
    sent = 0;
    while (sent < 24 * 63) begin
      @(posedge core_clk);
      while (request_queue.size() < 4 && sent < 24 * 63) begin
        send(page_request(stream, 40 + sent / 63));
        sent++;
      end
      if (sent == 40 && hold_tag[39]) begin
        hold_tag[39] = 1'b0;
        issues_from = issues_seen;
      end
      if (!hold_tag[39] && first_issue < 0 && issues_seen > issues_from)
        first_issue = cycle;
      if (first_issue >= 0 && counted_from < 0 && cycle >= first_issue + 8) begin
        counted_from = cycle;
        issues_from = issues_seen;
      end
      if (counted_from >= 0 && cycle == counted_from + 1000) begin
        $display("one ordered stream: %0d reads in 1000 cycles", issues_seen - issues_from);
        if (issues_seen - issues_from != 1000)
          error($sformatf("one ordered stream with a backlog issued %0d reads in 1000 cycles, expected one per cycle",
                          issues_seen - issues_from));
      end
    end
    if (counted_from < 0 || cycle < counted_from + 1000)
      error("one-stream measurement window was not reached");
    drain();

    // one slice filled to its last entry, then emptied tag by tag while it refills
    for (int tag = 200; tag < 210; tag++) begin
      hold_tag[tag] = 1'b1;
      send(bind_request(2 + 4 * (tag % model.streams_per_slice), tag, fresh_page(), 20'h00013));
    end
    for (int i = 0; i < 1100; i++)
      send(page_request(2 + 4 * (i % model.streams_per_slice), 200 + i % 10));
    run_cycles(1400);
    if (model.outstanding.num() > 1024 + 3 || model.outstanding.num() < 1000)
      error($sformatf("%0d requests accepted into one slice of 1024 entries", model.outstanding.num()));
    for (int tag = 200; tag < 210; tag++) begin
      hold_tag[tag] = 1'b0;
      run_cycles(90);
    end
    drain();

    // streams emptied beside streams with a backlog in the same slice
    stream_isolation();

    // every stream of every slice busy at once
    prepare_tags(64, 8, -1);
    csr_store(REG_CONTROL, 32'h1);
    for (int round = 0; round < 4; round++)
      for (int stream = 0; stream < model.stream_count(); stream++)
        send(page_request(stream, 64 + (round * 3 + stream) % 8));
    wait_sent();
    run_cycles(100);
    fairness_on = 1'b1;
    csr_store(REG_CONTROL, 32'h0);
    drain();
    fairness_on = 1'b0;
    $display("round robin: smallest margin between two reads of one stream %0d", fairness_worst);

    // slices kept full while entries come free in scattered places
    for (int slice = 0; slice < SLICES; slice++)
      full_slice(slice, 100 + 40 * slice);
    end_checks();
  endtask

  // The slice's streams form twelve groups of four, each group behind one held
  // tag. Each time the full slice stops the request port, one group's tag is
  // let go, and the entries it frees, spread over the whole slice, are taken
  // again at once by requests on a new held tag of the same group.
  task automatic full_slice(int slice, int first_tag);
    int group_tag[12];
    bit group_bound[12];
    int next_tag;
    int sent;
    int released;
    int local_stream;
    int group;
    longint accepted_seen;
    longint stalled_from;
    next_tag = first_tag;
    for (int g = 0; g < 12; g++) begin
      group_tag[g] = next_tag++;
      group_bound[g] = 1'b0;
      hold_tag[group_tag[g]] = 1'b1;
    end
    sent = 0;
    released = 0;
    accepted_seen = model.accepted_total;
    stalled_from = cycle;
    while (released < 12) begin
      @(posedge core_clk);
      if (model.accepted_total != accepted_seen) begin
        accepted_seen = model.accepted_total;
        stalled_from = cycle;
      end
      while (request_queue.size() < 4) begin
        local_stream = sent % model.streams_per_slice;
        group = local_stream % 12;
        if (!group_bound[group]) begin
          send(bind_request(SLICES * local_stream + slice, group_tag[group], fresh_page(), 20'h00015));
          group_bound[group] = 1'b1;
        end else
          send(page_request(SLICES * local_stream + slice, group_tag[group]));
        sent++;
      end
      if (cycle - stalled_from > 30) begin
        stalled_from = cycle;
        group = released % 12;
        hold_tag[group_tag[group]] = 1'b0;
        group_tag[group] = next_tag++;
        group_bound[group] = 1'b0;
        hold_tag[group_tag[group]] = 1'b1;
        released++;
      end
    end
    for (int g = 0; g < 12; g++)
      hold_tag[group_tag[g]] = 1'b0;
    drain();
  endtask

  // Streams whose local number has an even count of ones keep a backlog behind
  // held tags while every other stream is emptied and refilled, so that each
  // emptied stream differs from some backlogged one in a single bit.
  function automatic bit even_ones(int stream);
    return ($countones(stream / SLICES) % 2) == 0;
  endfunction

  task automatic stream_isolation();
    int held;
    prepare_tags(80, 2, -1);
    held = 0;
    for (int stream = 0; stream < model.stream_count(); stream++)
      if (even_ones(stream))
        for (int i = 0; i < 2; i++) begin
          if (held < 3) begin
            hold_tag[84 + held] = 1'b1;
            send(bind_request(stream, 84 + held, fresh_page(), 20'h00012));
            held++;
          end else
            send(page_request(stream, 84 + stream % 3));
        end
    for (int stream = 0; stream < model.stream_count(); stream++)
      if (!even_ones(stream))
        send(page_request(stream, 80));
    wait_sent();
    run_cycles(200);
    for (int stream = 0; stream < model.stream_count(); stream++)
      send(page_request(stream, 81));
    wait_sent();
    run_cycles(100);
    for (int k = 0; k < 3; k++)
      hold_tag[84 + k] = 1'b0;
    drain();
  endtask

  // TEST: CREDITS
  task automatic test_credits();
    int base_issues;
    int base_rerequests;
    bit [31:0] status;
    iss_slots = 3;
    rrq_slots = 2;
    iss_recycle = 1'b0;
    rrq_recycle = 1'b0;
    iss_force_credit = 1'b1;
    rrq_force_credit = 1'b1;
    start_block();
    sweep_registers(300);
    iss_force_credit = 1'b0;
    rrq_force_credit = 1'b0;

    // exactly the three credits returned from the first open cycle on count
    base_issues = issues_seen;
    send(bind_request(0, 50, fresh_page(), 20'h00010));
    for (int i = 0; i < 7; i++)
      send(page_request(0, 50));
    wait_sent();
    run_cycles(300);
    if (issues_seen - base_issues != 3)
      error($sformatf("three issue credits gave %0d reads", issues_seen - base_issues));
    iss_recycle = 1'b1;
    iss_owed += 3;
    drain();

    // exactly two re-request credits
    // The bindings' translation requests take credits too, so every credit is
    // returned until the walk, which then finds the two of the first open cycle.
    rrq_recycle = 1'b1;
    rrq_owed += 1;
    prepare_tags(61, 4, 7);
    hold_tag[60] = 1'b1;
    send(bind_request(1, 60, fresh_page(), 20'h00010));
    for (int tag = 61; tag < 65; tag++)
      send(page_request(1, tag));
    wait_sent();
    run_cycles(20);
    while (rrq_owed > 0)
      @(posedge core_clk);
    rrq_recycle = 1'b0;
    base_rerequests = rerequests_seen;
    for (int tag = 61; tag < 65; tag++)
      invalidate_tag(tag);
    wait_invalidations();
    run_cycles(300);
    if (rerequests_seen - base_rerequests != 2)
      error($sformatf("two re-request credits gave %0d re-requests", rerequests_seen - base_rerequests));
    csr_read(REG_STATUS, status);
    if (status[4] !== 1'b1)
      error($sformatf("STATUS read %08h with re-requests waiting for credits, expected bit 4 set", status));
    rrq_recycle = 1'b1;
    rrq_owed += 2;
    run_cycles(200);
    hold_tag[60] = 1'b0;
    drain();

    // random credit return under traffic with re-requests
    iss_return_percent = 35;
    rrq_return_percent = 25;
    traffic_active = 24;
    traffic_limit = 1500;
    inval_every = 80;
    inval_match_percent = 80;
    traffic_on = 1'b1;
    while (traffic_sent < traffic_limit)
      @(posedge core_clk);
    inval_every = 0;
    traffic_on = 1'b0;
    drain(40000);
    end_checks();
  endtask

  // TEST: FAULTS
  // Slice 0 is filled from reset under the issue pause, so request k takes
  // entry 256 * (k % 4) + k / 4 and request 556 holds entry 139. That request
  // heads a stream on a translated tag and waits in the top until the pause
  // ends, so its entry is the next one whose notice the slice expects. The
  // entry must stay taken while more requests are allocated in its bank.
  task automatic released_entry_reuse(int first_tag);
    bit bound[8];
    int stream;
    int tag;
    foreach (bound[k])
      bound[k] = 1'b0;
    prepare_tags(first_tag + 6, 2, 1);
    csr_store(REG_CONTROL, 32'h1);
    for (int k = 0; k < 6; k++)
      hold_tag[first_tag + k] = 1'b1;
    for (int k = 0; k < 564; k++) begin
      if (k == 556 || k == 560) begin
        stream = 0;
        tag = first_tag + 6;
      end else begin
        stream = SLICES * (1 + k % (model.streams_per_slice - 1));
        tag = first_tag + k % 6;
      end
      if (tag < first_tag + 6 && !bound[tag - first_tag]) begin
        send(bind_request(stream, tag, fresh_page(), 20'h00016));
        bound[tag - first_tag] = 1'b1;
      end else
        send(page_request(stream, tag));
    end
    wait_sent();
    run_cycles(40);
    for (int i = 0; i < 40; i++)
      send(page_request(SLICES * (1 + i % 8), first_tag + 6 + i % 2));
    wait_sent();
    run_cycles(40);
    csr_store(REG_CONTROL, 32'h0);
    for (int k = 0; k < 6; k++)
      hold_tag[first_tag + k] = 1'b0;
    drain();
  endtask

  task automatic test_faults();
    rob_request request;
    rob_translation stray;
    int drops_sent;
    int drop_offsets[4] = '{0, 44, 127, 255};
    start_block();
    released_entry_reuse(60);

    // faulted and special completions on one ordered stream and spread
    for (int kind = 1; kind <= 7; kind++) begin
      next_fault[69 + kind] = kind;
      send(bind_request(11, 69 + kind, fresh_page(), 20'h00012));
    end
    for (int round = 0; round < 3; round++)
      for (int kind = 1; kind <= 7; kind++) begin
        send(page_request(11, 69 + kind));
        send(page_request(12 + kind, 69 + kind));
      end
    drain();

    // requests faulted by their own fields, in order among good ones
    send(bind_request(12, 77, fresh_page(), 20'h00012));
    send(bind_request(13, 78, 44'hFFF_FFFF_FFFF, 20'h00012));
    drain();
    for (int i = 0; i < 12; i++) begin
      request = page_request(12, 77);
      case (i)
        0: request.va[56] = 1'b1;
        1: request.va[63] = 1'b1;
        2: request.length = 7'd0;
        3: request.length = 7'd65;
        4: request.length = 7'd127;
        5: begin
          request.va[11:0] = 12'd4032;
          request.length = 7'd64;
        end
        6: begin
          request.va[11:0] = 12'd4033;
          request.length = 7'd64;
        end
        7: begin
          request.va[11:0] = 12'd4095;
          request.length = 7'd1;
        end
        8: begin
          request.va[11:0] = 12'd4095;
          request.length = 7'd2;
        end
        9: request.length = 7'd1;
        10: request.va[55:12] = 44'hFFF_FFFF_FFFF;
        default: request.va[63:56] = 8'hFF;
      endcase
      send(request);
      send(page_request(12, 77));
    end
    request = page_request(13, 78);
    request.va = 64'h00FF_FFFF_FFFF_FFC0;
    send(request);
    request = page_request(13, 78);
    request.va = 64'h0100_0000_0000_0000;
    send(request);
    drain();

    // a faulted request still binds its tag
    request = bind_request(14, 79, fresh_page(), 20'h00013);
    request.length = 7'd0;
    send(request);
    for (int i = 0; i < 4; i++)
      send(page_request(14, 79));
    drain();

    // a bind faulted at the request port, bound again for another page one to
    // four cycles after its held completion has come in
    for (int delay = 1; delay <= 4; delay++) begin
      request = bind_request(20 + delay, 90 + delay, fresh_page(), 20'h00012);
      request.va[56] = 1'b1;
      hold_tag[90 + delay] = 1'b1;
      send(request);
      wait_issued(request);
      run_cycles(20);
      hold_tag[90 + delay] = 1'b0;
      while (translation_owed(90 + delay))
        @(posedge core_clk);
      run_cycles(delay - 1);
      send(bind_request(24 + delay, 90 + delay, fresh_page(), 20'h00013));
      for (int i = 0; i < 3; i++)
        send(page_request(24 + delay, 90 + delay));
      drain();
    end

    // streams without a slot
    drops_sent = 0;
    foreach (drop_offsets[i]) begin
      request = page_request(15, 77);
      request.stream = 9'(model.stream_count() + drop_offsets[i]);
      send(request);
      drops_sent++;
    end
    send(page_request(15, 77));
    drain();
    csr_expect(REG_DROP_COUNT, drops_sent, "dropped requests");

    // a completion for a tag that is not pending, and for one never bound
    stray = make_stray(77);
    schedule_completion(stray, cycle);
    run_cycles(20);
    send(page_request(16, 77));
    send(page_request(17, 77));
    stray = make_stray(201);
    schedule_completion(stray, cycle);
    drain();
    end_checks();
  endtask

  function automatic bit translation_owed(int tag);
    foreach (completion_queue[i])
      if (completion_queue[i].tag == tag)
        return 1'b1;
    foreach (model.host_requests[i])
      if (model.host_requests[i].tag == tag)
        return 1'b1;
    return 1'b0;
  endfunction

  function automatic rob_translation make_stray(int tag);
    rob_host_request ask;
    ask = new();
    ask.tag = 8'(tag);
    ask.binding = model.tags[tag].binding;
    ask.cycle = cycle;
    return make_translation(ask);
  endfunction

  // TEST: BINDINGS
  // Each tag and the tag 64 away are mixed at random on one stream whose
  // reads issue as fast as they arrive, so that a raise of one tag's waiter
  // count meets a read of the other in the same cycle at any pipeline
  // distance. The bind round that follows holds on any count left standing.
  task automatic waiter_pairs();
    int tag;
    for (int pair = 0; pair < TAGS / 2; pair++) begin
      tag = pair % 64 + 128 * (pair / 64);
      for (int i = 0; i < 12; i++)
        send(page_request(3, rng.chance(50) ? tag : tag ^ 64));
    end
    drain();
  endtask

  task automatic test_bind();
    rob_request head;
    rob_request waiter;
    rob_request request;
    longint accepted_before;
    int tag;
    int purge_offsets[16] = '{-3, -1, 0, 1, 2, 3, 4, 6, 9, 14, 22, 35, 56, 90, 140, 200};
    start_block();
    sweep_registers(40);

    // every tag bound and used by one to three requests, in rising and then in
    // falling tag order, and bound once more, so that each waiter count has to
    // return to zero on its own whichever other tag issues after it
    for (int round = 0; round < 3; round++) begin
      if (round == 2)
        waiter_pairs();
      for (int i = 0; i < TAGS; i++) begin
        tag = round == 1 ? TAGS - 1 - i : i;
        send(bind_request((tag * 5 + round) % model.stream_count(), tag, fresh_page(), engine_pasid_pick()));
        for (int j = 0; j < (round < 2 ? (tag + round) % 3 : 0); j++)
          send(page_request((tag + 7 * j + 1) % model.stream_count(), tag));
      end
      drain();
    end

    // tags bound again for new pages as soon as the engine may
    for (int round = 0; round < 4; round++)
      for (int i = 0; i < 16; i++) begin
        tag = 8 + i;
        send(bind_request(20 + i, tag, fresh_page(), engine_pasid_pick()));
        for (int j = 0; j < 3; j++)
          send(page_request(20 + (i + j) % 16, tag));
        if (i % 4 == 3)
          drain();
      end

    // completions in the first cycles after the binding's translation request
    for (int delay = 1; delay <= 4; delay++) begin
      completion_delay_min = delay;
      completion_delay_max = delay;
      for (int i = 0; i < 4; i++) begin
        send(bind_request(40 + i, 100 + 4 * (delay - 1) + i, fresh_page(), 20'h00010));
        send(page_request(40 + i, 100 + 4 * (delay - 1) + i));
      end
      drain();
    end
    completion_delay_min = 4;
    completion_delay_max = 40;

    // a bind waits at the port while an old waiter sits behind an untranslated head
    prepare_tags(111, 5, 31);
    hold_tag[110] = 1'b1;
    head = bind_request(30, 110, fresh_page(), 20'h00010);
    send(head);
    waiter = page_request(30, 111);
    send(waiter);
    wait_sent();
    run_cycles(20);
    accepted_before = model.accepted_total;
    send(bind_request(32, 111, fresh_page(), 20'h00011));
    for (int i = 0; i < 3; i++)
      send(page_request(33 + i, 111));
    for (int i = 0; i < 4; i++)
      send(page_request(36 + i, 112 + i));
    run_cycles(200);
    if (model.accepted_total - accepted_before > 3)
      error($sformatf("%0d requests accepted behind a bind whose tag has a waiter", model.accepted_total - accepted_before - 1));
    if (waiter.issued)
      error("waiter issued before its ordered stream's untranslated head");
    hold_tag[110] = 1'b0;
    drain();

    // the same while the old binding's re-request is owed by the host; its
    // completion comes while the bind waits and is taken for the old binding,
    // and a completion after it is a stray
    prepare_tags(117, 1, 31);
    hold_tag[116] = 1'b1;
    send(bind_request(30, 116, fresh_page(), 20'h00010));
    waiter = page_request(30, 117);
    send(waiter);
    wait_sent();
    run_cycles(20);
    hold_tag[117] = 1'b1;
    invalidate_tag(117);
    wait_invalidations();
    request = bind_request(32, 117, fresh_page(), 20'h00012);
    send(request);
    for (int i = 0; i < 3; i++)
      send(page_request(33 + i, 117));
    while (request.accept_cycle == 0)
      @(posedge core_clk);
    run_cycles(40);
    hold_tag[117] = 1'b0;
    run_cycles(80);
    schedule_completion(make_stray(117), cycle);
    run_cycles(80);
    if (waiter.issued)
      error("waiter issued before its ordered stream's untranslated head");
    if (!model.queued(request))
      error($sformatf("%s took effect while its tag has a waiter", request.describe()));
    hold_tag[116] = 1'b0;
    drain();

    // a request accepted in the cycles around its tag's completion, on an
    // empty stream and on a stream where it comes into the window by a refill
    prepare_tags(219, 1, 95);
    for (int k = 0; k < 24; k++) begin
      tag = 220 + k % 12;
      hold_tag[tag] = 1'b1;
      send(bind_request(64 + k % 12, tag, fresh_page(), 20'h00010));
      wait_sent();
      run_cycles(30);
      if (k >= 12)
        for (int i = 0; i < 2; i++)
          send(page_request(80 + k % 12, 219));
      request = page_request(80 + k % 12, tag);
      if (k % 12 < 6) begin
        send(request);
        run_cycles(6 - k % 12);
        hold_tag[tag] = 1'b0;
      end else begin
        hold_tag[tag] = 1'b0;
        run_cycles(k % 12 - 6);
        send(request);
      end
      wait_issued(request);
      drain();
    end

    // the waiter count cap
    hold_tag[120] = 1'b1;
    send(bind_request(48, 120, fresh_page(), 20'h00010));
    for (int i = 0; i < 133; i++)
      send(page_request(48 + i % 8, 120));
    run_cycles(600);
    if (model.tag_waiters(120) != WAITER_CAP)
      error($sformatf("tag with a held completion has %0d waiters in the model, expected the cap", model.tag_waiters(120)));
    if (model.accepted_total - model.issued_total > WAITER_CAP + 3)
      error($sformatf("%0d requests accepted on a tag at its waiter cap", model.accepted_total - model.issued_total));
    invalidate_tag(120);
    wait_invalidations();
    hold_tag[120] = 1'b0;
    drain();

    // requests on an idle translated tag in the cycles around its purge
    prepare_tags(130, 16, -1);
    foreach (purge_offsets[k]) begin
      tag = 130 + k;
      request = page_request(60 + k, tag);
      if (purge_offsets[k] < 0) begin
        send(request);
        run_cycles(-purge_offsets[k]);
        invalidate_tag(tag);
      end else begin
        invalidate_tag(tag);
        run_cycles(purge_offsets[k]);
        send(request);
      end
      drain();
    end

    bind_held_over_invalidation(160);
    rebind_while_translation_owed(170);
    end_checks();
  endtask

  // BINDS HELD OVER AN INVALIDATION
  // A tag valid on one page is bound again to a new page, behind a waiter of
  // the old binding on a paused stream or with nothing to wait for, and an
  // invalidation of the new page is accepted a given number of cycles after
  // the bind and finished before the host answers. A held bind takes effect
  // only once the waiter has issued, and its translation is requested after
  // that, so the invalidation covers none of it. One that takes effect at
  // once has its translation requested before the invalidation, which then
  // covers it, so its answer is discarded and the tag translated again.
  task automatic rebind_invalidated(int tag, int offset, bit behind_waiter, int answer_delay);
    bit [43:0] new_page;
    rob_request waiter;
    rob_request rebind;
    int delay_min;
    int delay_max;
    send(bind_request(168, tag, fresh_page(), 20'h0001B));
    drain();
    if (behind_waiter) begin
      csr_store(12'd106, 32'h0);
      waiter = page_request(106, tag);
      send(waiter);
      wait_sent();
      run_cycles(40);
    end
    delay_min = completion_delay_min;
    delay_max = completion_delay_max;
    if (answer_delay > 0) begin
      completion_delay_min = answer_delay;
      completion_delay_max = answer_delay;
    end
    new_page = fresh_page();
    rebind = bind_request(168, tag, new_page, 20'h0001B);
    send(rebind);
    while (rebind.accept_cycle == 0)
      @(posedge core_clk);
    run_cycles(offset);
    invalidate(new_page, 20'h0001B, 32'd0);
    wait_invalidations();
    if (behind_waiter) begin
      run_cycles(40);
      if (!model.queued(rebind))
        error($sformatf("%s took effect while its tag has a waiter on a paused stream", rebind.describe()));
      csr_store(12'd106, 32'h1);
    end
    wait_issued(rebind, answer_delay + 3000);
    completion_delay_min = delay_min;
    completion_delay_max = delay_max;
    drain();
  endtask

  task automatic bind_held_over_invalidation(int first_tag);
    int offsets[6] = '{0, 1, 2, 3, 5, 30};
    int answer_delays[2] = '{300, 2000};
    foreach (offsets[k])
      rebind_invalidated(first_tag + k, offsets[k], 1'b1, 0);
    foreach (answer_delays[d])
      for (int offset = 28; offset <= 32; offset += 2) begin
        rebind_invalidated(first_tag + 6, offset, 1'b1, answer_delays[d]);
        rebind_invalidated(first_tag + 7, offset, 1'b0, answer_delays[d]);
      end
  endtask

  // REBINDS WHILE THE OLD TRANSLATION IS OWED
  // The old binding's translation is re-requested, and the host holds the
  // answer, when the rebind arrives: by a request on the purged tag some
  // cycles ahead of the bind (A), or by a walk over three waiters on a paused
  // stream some cycles after it (B). The bind waits for the waiters and for
  // the answer, the waiters issue with the old binding's page and the bind's
  // own read with the new one, and the new binding's translation request
  // leaves only once the old one is answered.
  task automatic rebind_while_translation_owed(int first_tag);
    int gaps[6] = '{0, 1, 2, 3, 5, 7};
    int offsets[5] = '{0, 1, 2, 60, 120};
    int tag;
    bit [43:0] old_page;
    rob_request waiter;
    rob_request faulted;
    rob_request rebind;

    // A: late re-request
    foreach (gaps[k]) begin
      tag = first_tag + k;
      old_page = fresh_page();
      send(bind_request(61, tag, old_page, 20'h0001C));
      drain();
      invalidate(old_page, 20'h0001C, 32'd0);
      wait_invalidations();
      hold_tag[tag] = 1'b1;
      waiter = page_request(61, tag);
      send(waiter);
      run_cycles(gaps[k]);
      rebind = bind_request(61, tag, fresh_page(), 20'h0001C);
      send(rebind);
      wait_sent();
      run_cycles(80);
      if (waiter.issued)
        error($sformatf("%s issued before its late re-request was answered", waiter.describe()));
      if (!model.queued(rebind))
        error($sformatf("%s took effect while its tag has a waiter", rebind.describe()));
      hold_tag[tag] = 1'b0;
      drain();
    end

    // B: re-request from the walk
    foreach (offsets[k]) begin
      tag = first_tag + 8 + k;
      old_page = fresh_page();
      send(bind_request(154, tag, old_page, 20'h0001C));
      drain();
      csr_store(12'd16, 32'h0);
      for (int i = 0; i < 3; i++)
        send(page_request(16, tag));
      wait_sent();
      run_cycles(40);
      rebind = bind_request(154, tag, fresh_page(), 20'h0001C);
      send(rebind);
      while (rebind.accept_cycle == 0)
        @(posedge core_clk);
      hold_tag[tag] = 1'b1;
      run_cycles(offsets[k]);
      invalidate(old_page, 20'h0001C, 32'd0);
      wait_invalidations();
      run_cycles(100);
      if (!model.queued(rebind))
        error($sformatf("%s took effect while its tag has waiters", rebind.describe()));
      if (k % 2 == 0) begin
        hold_tag[tag] = 1'b0;
        run_cycles(30);
        csr_store(12'd16, 32'h1);
      end else begin
        csr_store(12'd16, 32'h1);
        run_cycles(30);
        hold_tag[tag] = 1'b0;
      end
      drain();
    end

    // C: a bind with a request fault is no waiter, so only its pending tag
    // holds the rebind behind it, with the translation owed by the host,
    // flagged by a walk, or not yet requested for want of re-request credits
    for (int k = 0; k < 3; k++) begin
      tag = first_tag + 16 + k;
      if (k == 2)
        exhaust_rerequest_credits(first_tag + 20);
      old_page = fresh_page();
      faulted = bind_request(62, tag, old_page, 20'h0001C);
      faulted.length = 7'd0;
      hold_tag[tag] = 1'b1;
      send(faulted);
      wait_sent();
      run_cycles(20);
      if (k == 1) begin
        invalidate(old_page, 20'h0001C, 32'd0);
        wait_invalidations();
      end
      rebind = bind_request(62, tag, fresh_page(), 20'h0001C);
      send(rebind);
      wait_sent();
      run_cycles(60);
      if (!model.queued(rebind))
        error($sformatf("%s took effect while its tag is pending", rebind.describe()));
      if (k == 2) begin
        rrq_starve = 1'b0;
        run_cycles(60);
      end
      hold_tag[tag] = 1'b0;
      drain();
    end
  endtask

  // Stops the re-request credit return and binds spare tags until the block
  // holds no re-request credit.
  task automatic exhaust_rerequest_credits(int first_spare);
    longint begin_cycle;
    int spare;
    rrq_starve = 1'b1;
    rrq_grant = 0;
    spare = first_spare;
    begin_cycle = cycle;
    while (rrq_credits_held > 0 && cycle - begin_cycle < 2000) begin
      send(bind_request(63, spare, fresh_page(), 20'h0001C));
      spare++;
      wait_sent();
      run_cycles(20);
    end
    if (rrq_credits_held > 0)
      error("could not use up the re-request credits");
  endtask

  // Stops the issue credit return and uses up the credits that the block
  // still holds, so that the next releases wait in the merge.
  task automatic exhaust_issue_credits(int stream, int tag);
    longint begin_cycle;
    iss_starve = 1'b1;
    iss_grant = 0;
    run_cycles(4);
    begin_cycle = cycle;
    while (iss_credits_held > 0 && cycle - begin_cycle < 2000) begin
      for (int i = 0; i < iss_credits_held; i++)
        send(page_request(stream, tag));
      wait_sent();
      while (model.outstanding.num() > 0 && cycle - begin_cycle < 2000)
        @(posedge core_clk);
    end
    if (iss_credits_held > 0)
      error("could not use up the issue credits");
  endtask

  // TEST: RACES
  task automatic test_races();
    rob_request request;
    int tag;
    int offset;
    bit [31:0] rewinds_before;
    bit [31:0] rewinds_after;
    start_block();
    sweep_registers(150);

    // a completion in flight when a covering invalidation is accepted, from
    // three cycles before it to well after its inv_done
    for (int k = 0; k < 14; k++) begin
      offset = k < 12 ? k - 3 : 400;
      tag = 140 + k;
      hold_tag[tag] = 1'b1;
      send(bind_request(70 + k, tag, fresh_page(), 20'h00012));
      send(page_request(71 + k, tag));
      send(page_request(72 + k, tag));
      wait_sent();
      run_cycles(60);
      if (offset < 0) begin
        hold_tag[tag] = 1'b0;
        run_cycles(-offset);
      end
      invalidate_tag(tag);
      if (offset >= 0) begin
        run_cycles(offset);
        hold_tag[tag] = 1'b0;
      end
      drain();
    end

    // completions delivered two cycles apart over a walk that covers their
    // tags, one tag per walker position, so that one completion meets the
    // compare of its own tag whatever position the walk starts from
    for (int round = 0; round < 2; round++) begin
      for (tag = 0; tag < 128; tag++) begin
        hold_tag[tag] = 1'b1;
        send(bind_request(tag, tag, {12'h000, 32'h0020_0000 + 32'(tag)}, 20'h00016));
      end
      wait_sent();
      run_cycles(60);
      invalidate(44'd0, 20'h00016, 32'hFFFF_FFFF);
      wait_sent();
      run_cycles(round);
      for (tag = 0; tag < 128; tag++) begin
        hold_tag[tag] = 1'b0;
        run_cycles(2);
      end
      drain();
    end

    // invalidations that match nothing during traffic
    traffic_active = 32;
    traffic_limit = 1500;
    inval_every = 30;
    inval_match_percent = 0;
    traffic_on = 1'b1;
    while (traffic_sent < traffic_limit)
      @(posedge core_clk);
    inval_every = 0;
    traffic_on = 1'b0;
    drain();

    // issue credits starved across an invalidation
    prepare_tags(150, 6, -1);
    exhaust_issue_credits(89, 155);
    for (int i = 0; i < 40; i++)
      send(page_request(90 + i % 4, 150 + i % 6));
    run_cycles(200);
    invalidate_tag(150);
    invalidate_tag(152);
    wait_invalidations(400);
    run_cycles(50);
    iss_starve = 1'b0;
    drain();

    // rewinds with several entries in flight on an ordered and a relaxed
    // stream of every slice
    for (int stream = 104; stream < 108; stream++)
      csr_store(12'(stream), 32'h3);
    prepare_tags(156, 4, -1);
    exhaust_issue_credits(99, 159);
    for (int i = 0; i < 48; i++)
      send(page_request(100 + i % 8, 156 + (i / 8 + i) % 4));
    run_cycles(150);
    invalidate_tag(157);
    wait_invalidations(400);
    iss_starve = 1'b0;
    drain();

    // relaxed stream A..E: A untranslated, B issued, C rewound, D and E once each
    csr_read(REG_REWIND_COUNT, rewinds_before);
    csr_store(12'd104, 32'h3);
    prepare_tags(161, 4, -1);
    hold_tag[160] = 1'b1;
    exhaust_issue_credits(103, 164);
    send(bind_request(104, 160, fresh_page(), 20'h00013));
    for (int i = 1; i < 5; i++)
      send(page_request(104, 160 + i));
    wait_sent();
    run_cycles(40);
    iss_grant = 1;
    run_cycles(60);
    invalidate_tag(162);
    wait_invalidations(400);
    run_cycles(20);
    iss_starve = 1'b0;
    run_cycles(300);
    hold_tag[160] = 1'b0;
    drain();
    csr_read(REG_REWIND_COUNT, rewinds_after);
    if (rewinds_after == rewinds_before)
      error("REWIND_COUNT did not move although a release in flight lost its tag");
    csr_store(12'd104, 32'h1);
    paused_rewind(3, 7, 186);

    // steady invalidations while purged tags have waiters
    prepare_tags(170, 12, -1);
    hold_tag[169] = 1'b1;
    send(bind_request(110, 169, fresh_page(), 20'h00010));
    for (int i = 0; i < 12; i++)
      send(page_request(110 + i % 2 * 4, 170 + i));
    wait_sent();
    run_cycles(20);
    for (int i = 0; i < 30; i++)
      if (i % 3 == 0)
        invalidate_tag(170 + i / 3);
      else
        invalidate(fresh_page(), 20'hFFFFE, 32'h0000_FFFF);
    wait_invalidations(6000);
    hold_tag[169] = 1'b0;
    drain();

    // random traffic against random invalidations
    completion_delay_min = 1;
    completion_delay_max = 30;
    rerequest_delay_min = 1;
    rerequest_delay_max = 30;
    traffic_active = 24;
    traffic_sent = 0;
    traffic_limit = 1500;
    inval_every = 50;
    inval_match_percent = 80;
    traffic_on = 1'b1;
    while (traffic_sent < traffic_limit)
      @(posedge core_clk);
    inval_every = 0;
    traffic_on = 1'b0;
    drain(40000);
    end_checks();
  endtask

  // Slice 3 holds releases of two ordered streams in the top under the issue
  // pause when an invalidation purges the first stream's tag. When issue
  // resumes, the first release is rewound and the rest of the slice dropped,
  // which must count exactly one rewind. The purged tag's new translation is
  // held until the slice has rebuilt its windows, and the second stream's
  // releases are the newest, so a head rebuilt with the wrong tag releases
  // early and is rewound a second time.
  task automatic paused_rewind(int first, int second, int tag);
    prepare_tags(tag, 2, first);
    csr_store(REG_CONTROL, 32'h1);
    csr_store(REG_REWIND_COUNT, 32'd0);
    for (int i = 0; i < 2; i++)
      send(page_request(first, tag));
    wait_sent();
    for (int i = 0; i < 6; i++)
      send(page_request(second, tag + 1));
    wait_sent();
    run_cycles(80);
    hold_tag[tag] = 1'b1;
    invalidate_tag(tag);
    wait_invalidations(400);
    run_cycles(20);
    csr_store(REG_CONTROL, 32'h0);
    run_cycles(200);
    hold_tag[tag] = 1'b0;
    drain();
    csr_check(REG_REWIND_COUNT, 1'b1);
    if (model.rewind_expected != 1)
      error($sformatf("paused rewind case expected %0d rewinds, planned one", model.rewind_expected));
  endtask

  // TEST: CORE RESET
  task automatic test_core_reset();
    rob_csr_command inflight;
    rob_csr_command during;
    int offsets[4] = '{4, 11, 18, 30};
    start_block();
    traffic_active = 32;
    traffic_limit = 1000000;
    inval_every = 60;
    inval_match_percent = 60;
    traffic_on = 1'b1;

    // resets at several points of a control read, with another read raised in reset
    foreach (offsets[k]) begin
      csr_store(REG_SCRATCH, 32'h5CA7_C4ED ^ 32'(k));
      csr_store(12'd7, 32'h2);
      run_cycles(k == 0 ? 1200 : 300);
      inflight = csr_post(1'b0, REG_SCRATCH, 32'd0, 1'b0, 1'b0);
      while (inflight.request_cycle == 0)
        @(posedge core_clk);
      run_cycles(offsets[k]);
      #(0.13);
      core_rst_n = 1'b0;
      iss_force_credit = 1'b1;
      rrq_force_credit = 1'b1;
      run_cycles(8);
      during = csr_post(1'b0, REG_SCRATCH, 32'd0, 1'b0, 1'b0);
      run_cycles(40);

      // every port is driven from the first cycle after the reset ends
      invalidate(fresh_page(), 20'hFFFFE, 32'd0);
      open_cycle_transfers = '0;
      #(0.41);
      core_rst_n = 1'b1;
      run_cycles(1);
      if (req_valid !== 1'b1 || inv_valid !== 1'b1 || iss_credit !== 1'b1)
        error("ports were not driven in the first cycle after the core reset");
      csr_wait_done(inflight);
      csr_wait_done(during);
      $display("control read %0d cycles before the core reset returned %08h", offsets[k], inflight.rdata);
      if (inflight.rdata != (32'h5CA7_C4ED ^ 32'(k)) && inflight.rdata != 32'd0)
        error($sformatf("control read across a core reset returned %08h", inflight.rdata));
      if (during.rdata != 32'd0)
        error($sformatf("control read raised in core reset returned %08h, expected the reset value", during.rdata));
      if (during.ack_cycle <= core_reset_end)
        error("control read raised in core reset was acknowledged before the core left reset");
      wait_open();
      if (open_cycle_transfers != 4'b1111)
        error($sformatf("transfers in the first open cycle after the core reset %b, expected a request, an invalidation and both credits",
                        open_cycle_transfers));
      iss_force_credit = 1'b0;
      rrq_force_credit = 1'b0;
      csr_expect(12'd7, 32'h1, "stream attribute after core reset");
      csr_check(REG_EPOCH);
      csr_check(REG_INV_COUNT);
    end
    run_cycles(600);

    // reset just after an invalidation is accepted
    traffic_on = 1'b0;
    inval_every = 0;
    invalidate(fresh_page(), 20'h00010, 32'hFFFF_FFFF);
    wait_sent();
    run_cycles(3);
    #(0.77);
    core_rst_n = 1'b0;
    run_cycles(12);
    early_completion = 1'b1;
    #(0.5);
    core_rst_n = 1'b1;
    wait_open();
    if (early_completion)
      error("no completion was driven before iss_open rose");
    run_cycles(40);
    csr_check(REG_STRAY_COUNT, 1'b1);
    traffic_on = 1'b1;
    run_cycles(1000);
    traffic_on = 1'b0;
    drain();
    csr_check(REG_SCRATCH);

    // control read held through a core reset, taken at the core's open edge
    #(0.29);
    core_rst_n = 1'b0;
    run_cycles(10);
    during = csr_post(1'b0, REG_SCRATCH, 32'd0, 1'b0, 1'b0);
    run_cycles(40);
    #(0.41);
    core_rst_n = 1'b1;
    csr_wait_done(during);
    $display("control read held through the core reset: csr_ack at cfg edge %0d, core access at cfg edge %0d",
             during.ack_edge, cfg_edge_at_core_access);
    if (during.ack_edge < cfg_edge_at_core_access + 3 || during.ack_edge > cfg_edge_at_core_access + 4)
      error($sformatf("control read held through the core reset acknowledged %0d cfg_clk edges after the core's access edge, expected 3 or 4",
                      during.ack_edge - cfg_edge_at_core_access));
    if (during.rdata != 32'd0)
      error($sformatf("SCRATCH read %08h after the core reset, expected 0", during.rdata));
    wait_open();
    end_checks();
  endtask

  // TEST: CONTROL RESET
  task automatic test_cfg_reset();
    rob_csr_command abandoned;
    rob_csr_command first;
    start_block();
    csr_store(12'd9, 32'h3);
    csr_store(12'd10, 32'h0);
    csr_store(REG_SCRATCH, 32'h1234_5678);
    traffic_active = 32;
    traffic_limit = 1000000;
    traffic_stream_first = 16;
    traffic_stream_count = model.stream_count() - 16;
    inval_every = 80;
    traffic_on = 1'b1;
    run_cycles(500);

    // write in flight abandoned, then an access in the first cycle after
    csr_check(REG_SCRATCH);
    abandoned = csr_post(1'b1, REG_SCRATCH, 32'h8765_4321, 1'b0, 1'b0);
    while (abandoned.request_cycle == 0)
      @(posedge core_clk);
    run_cycles(6);
    #(0.19);
    cfg_rst_n = 1'b0;
    repeat (4)
      @(posedge cfg_clk);
    first = csr_post(1'b0, REG_SCRATCH, 32'd0, 1'b0, 1'b0);
    #(1.3);
    cfg_rst_n = 1'b1;
    csr_wait_done(first);
    if (first.request_cycle > cfg_release_cycle + 6)
      error("control request after the control reset was not raised in the first cycle");
    if (first.raise_edge >= cfg_release_edge + CFG_SAMPLE_EDGE || global_latency < 0)
      error("no normal access latency, or the first request was raised too late to check the sample edge");
    else if (first.ack_edge != cfg_release_edge + CFG_SAMPLE_EDGE + global_latency)
      error($sformatf("first control read after the control reset acknowledged at cfg edge %0d, expected %0d (sample edge %0d, then %0d edges as in normal operation)",
                      first.ack_edge, cfg_release_edge + CFG_SAMPLE_EDGE + global_latency,
                      cfg_release_edge + CFG_SAMPLE_EDGE, global_latency));
    if (first.rdata != 32'h1234_5678 && first.rdata != 32'h8765_4321)
      error($sformatf("SCRATCH read %08h after an abandoned write", first.rdata));
    model.scratch = first.rdata;

    // reset while a read is acknowledged
    abandoned = csr_post(1'b0, REG_ID, 32'd0, 1'b0, 1'b0);
    while (csr_ack !== 1'b1)
      @(posedge cfg_clk);
    #(0.7);
    cfg_rst_n = 1'b0;
    repeat (3)
      @(posedge cfg_clk);
    #(2.2);
    cfg_rst_n = 1'b1;
    run_cycles(300);
    csr_check(12'd9);
    csr_check(12'd10);
    csr_check(REG_SCRATCH);
    csr_check(REG_ID);
    traffic_on = 1'b0;
    inval_every = 0;
    drain();
    csr_store(12'd10, 32'h1);
    drain();
    end_checks();
  endtask

  // TEST: REGISTERS
  task automatic test_csr();
    bit [11:0] address;
    rob_request head;
    rob_request second;
    rob_request request;
    longint issued_before;
    bit [31:0] patterns[6] = '{32'hFFFF_FFFF, 32'h0000_0000, 32'hA5A5_A5A5, 32'h5A5A_5A5A, 32'h0000_0001, 32'h8000_0000};
    bit [11:0] read_only[4] = '{REG_ID, REG_CONFIG, REG_STATUS, REG_EPOCH};
    start_block();

    // reset values, CONFIG as the specification gives it
    csr_expect(REG_CONFIG, CONFIG_VALUE, "CONFIG");
    for (int stream = 0; stream <= REG_ATTR_LAST; stream++)
      if (stream % 5 == 0 && stream < model.stream_count() || stream % 37 == 1 || stream == REG_ATTR_LAST)
        csr_check(12'(stream), 1'b1);
    for (int reg_address = REG_ID; reg_address <= REG_SCRATCH; reg_address++)
      csr_check(12'(reg_address), 1'b1);

    // attribute write on every stream, each to a relaxed value other than its
    // reset value, and on some streams without a slot. A fifth is read back
    // here, and the relaxed passes at the end show every write by behaviour.
    for (int stream = 0; stream <= REG_ATTR_LAST; stream++)
      if (stream < model.stream_count() || stream % 37 == 1 || stream == REG_ATTR_LAST)
        csr_store(12'(stream), {rng.word() & 32'hFFFF_FFFC, 1'b1, stream % 8 != 5});
    for (int stream = 0; stream <= REG_ATTR_LAST; stream++)
      if (stream % 5 == 1 && stream < model.stream_count() || stream % 37 == 1 || stream == REG_ATTR_LAST)
        csr_check(12'(stream));
    for (int stream = 0; stream < 20; stream++)
      csr_store(12'(stream), 32'h1);

    // scratch patterns
    foreach (patterns[i]) begin
      csr_store(REG_SCRATCH, patterns[i]);
      csr_check(REG_SCRATCH);
    end

    // read-only and unlisted addresses ignore writes
    foreach (read_only[i]) begin
      csr_store(read_only[i], 32'hFFFF_FFFF);
      csr_check(read_only[i], 1'b1);
    end
    for (int i = 0; i < 14; i++) begin
      address = i < 6 ? 12'h18C + 12'(i * 37) : 12'(12'h18C + rng.below(4096 - 12'h18C));
      if (i == 1)
        address = 12'hFFF;
      if (i == 2)
        address = 12'h800;
      csr_store(address, 32'hFFFF_FFFF);
      csr_check(address);
    end
    csr_check(REG_SCRATCH);
    csr_check(12'd0);
    csr_check(12'h17F);
    csr_check(REG_CONTROL);

    // counters count and clear when written
    prepare_tags(30, 6, 3);
    for (int i = 0; i < 3; i++) begin
      request = page_request(3, 30);
      request.stream = 9'(model.stream_count() + 7 * i);
      send(request);
    end
    for (int i = 0; i < 2; i++) begin
      request = page_request(4, 31);
      request.length = 7'd0;
      send(request);
    end
    hold_tag[29] = 1'b1;
    send(bind_request(5, 29, fresh_page(), 20'h00010));
    send(page_request(5, 32));
    wait_sent();
    run_cycles(20);
    invalidate_tag(32);
    invalidate_tag(33);
    wait_invalidations();
    hold_tag[29] = 1'b0;
    schedule_completion(make_stray(34), cycle);
    drain();
    for (int reg_address = REG_STATUS; reg_address <= REG_SCRATCH; reg_address++)
      csr_check(12'(reg_address), 1'b1);
    for (int reg_address = REG_DROP_COUNT; reg_address <= REG_STRAY_COUNT; reg_address++) begin
      csr_store(12'(reg_address), 32'(rng.word()));
      csr_expect(12'(reg_address), 32'd0, "counter after a write");
    end
    request = page_request(3, 30);
    request.stream = 9'(STREAM_CODES - 1);
    send(request);
    invalidate_tag(35);
    drain();
    for (int reg_address = REG_EPOCH; reg_address <= REG_STRAY_COUNT; reg_address++)
      csr_check(12'(reg_address), 1'b1);

    // a paused stream keeps queuing and releases nothing
    csr_store(12'd5, 32'h0);
    issued_before = issues_seen;
    for (int i = 0; i < 6; i++)
      send(page_request(5, 30 + i % 6));
    run_cycles(400);
    if (issues_seen != issued_before)
      error($sformatf("paused stream issued %0d reads", issues_seen - issued_before));
    csr_check(12'd5);
    csr_store(12'd5, 32'h1);
    drain();

    // relaxed stream passes an untranslated head, ordered stream does not
    hold_tag[28] = 1'b1;
    csr_store(12'd6, 32'h3);
    head = bind_request(6, 28, fresh_page(), 20'h00010);
    send(head);
    second = page_request(6, 31);
    send(second);
    request = page_request(6, 30);
    send(request);
    run_cycles(300);
    if (!second.issued || !request.issued)
      error("relaxed stream did not issue its later requests behind an untranslated head");
    hold_tag[28] = 1'b0;
    drain();
    csr_store(12'd6, 32'h1);
    hold_tag[27] = 1'b1;
    head = bind_request(8, 27, fresh_page(), 20'h00010);
    send(head);
    second = page_request(8, 31);
    send(second);
    run_cycles(300);
    if (second.issued)
      error("ordered stream issued past its untranslated head");
    hold_tag[27] = 1'b0;
    drain();

    // issue pause
    csr_store(REG_CONTROL, 32'h1);
    csr_check(REG_CONTROL);
    issued_before = issues_seen;
    for (int i = 0; i < 8; i++)
      send(page_request(12 + i, 30 + i % 6));
    run_cycles(400);
    if (issues_seen != issued_before)
      error($sformatf("%0d reads issued while CONTROL issue pause is set", issues_seen - issued_before));
    csr_store(REG_CONTROL, 32'h0);
    csr_check(REG_CONTROL);
    drain();

    // every stream relaxed, each passing an untranslated head twice over
    for (int stream = 0; stream < model.stream_count(); stream++)
      if (stream < 20 || stream % 8 == 5)
        csr_store(12'(stream), 32'h3);
    for (int round = 0; round < 2; round++)
      relaxed_pass(23 + 2 * round);
    drain();
    slice_capacity(0, 40);
    end_checks();
  endtask

  // A drained slice takes its 1024 entries again, and the input buffer two
  // more, before req_ready falls. Nine held tags keep every waiter count below
  // its cap.
  task automatic slice_capacity(int slice, int first_tag);
    longint accepted_before;
    longint accepted_seen;
    longint stalled_from;
    int taken;
    accepted_before = model.accepted_total;
    for (int k = 0; k < 9; k++) begin
      hold_tag[first_tag + k] = 1'b1;
      send(bind_request(slice + SLICES * k, first_tag + k, fresh_page(), 20'h00014));
    end
    for (int i = 9; i < 1040; i++)
      send(page_request(slice + SLICES * (i % model.streams_per_slice), first_tag + i % 9));
    accepted_seen = model.accepted_total;
    stalled_from = cycle;
    while (cycle - stalled_from < 60) begin
      @(posedge core_clk);
      if (model.accepted_total != accepted_seen) begin
        accepted_seen = model.accepted_total;
        stalled_from = cycle;
      end
    end
    taken = int'(model.accepted_total - accepted_before);
    $display("slice %0d took %0d requests before req_ready fell", slice, taken);
    if (taken != 1024 + 2)
      error($sformatf("slice %0d took %0d requests before req_ready fell, expected its 1024 entries and the two of the input buffer",
                      slice, taken));
    for (int k = 0; k < 9; k++)
      hold_tag[first_tag + k] = 1'b0;
    drain();
  endtask

  // Each stream gets a head on a held tag and a second request on a
  // translated one. The seconds issue, the heads wait, and nothing is rewound,
  // since no invalidation comes.
  task automatic relaxed_pass(int held);
    rob_request heads[$];
    rob_request seconds[$];
    rob_request request;
    csr_store(REG_REWIND_COUNT, 32'd0);
    for (int k = 0; k < 2; k++)
      hold_tag[held + k] = 1'b1;
    for (int stream = 0; stream < model.stream_count(); stream++) begin
      if (stream < 2)
        request = bind_request(stream, held + stream, fresh_page(), 20'h00010);
      else
        request = page_request(stream, held + stream % 2);
      heads.push_back(request);
      send(request);
      request = page_request(stream, 30 + stream % 6);
      seconds.push_back(request);
      send(request);
    end
    wait_sent();
    run_cycles(300);
    foreach (seconds[i])
      if (!seconds[i].issued)
        error($sformatf("relaxed stream %0d did not pass its untranslated head", seconds[i].stream));
    foreach (heads[i])
      if (heads[i].issued)
        error($sformatf("relaxed stream %0d issued a head whose tag is held", heads[i].stream));
    csr_expect(REG_REWIND_COUNT, 32'd0, "rewinds without an invalidation");
    for (int k = 0; k < 2; k++)
      hold_tag[held + k] = 1'b0;
    drain();
  endtask

  // TEST: COUNTER FREEZE
  // Event streams whose count cycles the ports fix run across the core edge
  // of each CONTROL write that sets or clears the freeze.
  function automatic void send_drops(int count);
    rob_request request;
    for (int i = 0; i < count; i++) begin
      request = new_request(0, 0);
      request.stream = 9'(model.stream_count() + i % (STREAM_CODES - model.stream_count()));
      send(request);
    end
  endfunction

  function automatic void send_faults(int stream, int count);
    rob_request request;
    for (int i = 0; i < count; i++) begin
      request = new_request(stream, 0);
      request.length = 7'd0;
      send(request);
    end
  endfunction

  // Tags 208 to 255 are not bound in this run until the re-request rounds,
  // so each completion before them is a stray.
  function automatic void send_strays(int count);
    for (int i = 0; i < count; i++)
      schedule_completion(make_stray(208 + i % 48), cycle);
  endfunction

  // Events after a cycle that the counter keeps, given the edge of the write
  // that set the freeze and the edge of the write that cleared it.
  function automatic longint kept_events(rob_counter counter, longint after, longint set_edge, longint clear_edge);
    longint total;
    longint count_edge;
    total = 0;
    foreach (counter.events[i]) begin
      count_edge = counter.events[i] + counter.lead;
      if (counter.events[i] > after && !(count_edge > set_edge && count_edge <= clear_edge))
        total++;
    end
    return total;
  endfunction

  // An edge check only tells a freeze one cycle early or late from a correct
  // one if events end their count cycles at the edge and just after it.
  function automatic bit straddles(rob_counter counter, longint edge_cycle);
    bit at_edge;
    bit after_edge;
    at_edge = 1'b0;
    after_edge = 1'b0;
    foreach (counter.events[i]) begin
      if (counter.events[i] + counter.lead == edge_cycle)
        at_edge = 1'b1;
      if (counter.events[i] + counter.lead == edge_cycle + 1)
        after_edge = 1'b1;
    end
    return at_edge && after_edge;
  endfunction

  function automatic void expect_straddle(rob_counter counter, longint edge_cycle, string name);
    if (!straddles(counter, edge_cycle))
      error($sformatf("no %s events with count cycles ending at core edge %0d and %0d, so the edge is not checked", name,
                      edge_cycle, edge_cycle + 1));
  endfunction

  // Lets go of the faulted backlog of a paused stream, then writes CONTROL
  // while requests for streams without a slot and stray completions arrive
  // once a cycle.
  task automatic freeze_edge(bit [31:0] value, int fault_stream, output longint edge_cycle);
    rob_csr_command command;
    void'(csr_post(1'b1, 12'(fault_stream), 32'h1, 1'b0, 1'b0));
    command = csr_post(1'b1, REG_CONTROL, value, 1'b0, 1'b0);
    while (command.request_cycle == 0)
      @(posedge core_clk);
    send_drops(64);
    send_strays(64);
    csr_wait_done(command);
    edge_cycle = control_edge;
    drain();
  endtask

  task automatic expect_counter(bit [11:0] address, longint expected, string what);
    csr_expect(address, 32'(expected), what);
  endtask

  task automatic clear_counters();
    for (int reg_address = REG_DROP_COUNT; reg_address <= REG_STRAY_COUNT; reg_address++)
      csr_store(12'(reg_address), 32'hFFFF_FFFF);
    for (int reg_address = REG_DROP_COUNT; reg_address <= REG_STRAY_COUNT; reg_address++)
      csr_expect(12'(reg_address), 32'd0, "counter after a write");
  endtask

  // Waits for the walk's re-requests and their completions while requests
  // stay queued on a paused stream, which drain would not allow.
  task automatic wait_rerequests(longint seen_before, int count);
    longint begin_cycle;
    begin_cycle = cycle;
    while (rerequests_seen - seen_before < count || completion_queue.size() > 0 || model.host_requests.size() > 0) begin
      @(posedge core_clk);
      if (cycle - begin_cycle > 3000) begin
        error($sformatf("cycle %0d: %0d of %0d re-requests seen", cycle, rerequests_seen - seen_before, count));
        break;
      end
    end
    wait_invalidations();
    run_cycles(60);
  endtask

  task automatic test_freeze();
    longint set_edge;
    longint clear_edge;
    longint after;
    longint rerequests_before;
    longint issued_before;
    bit [31:0] held[REG_DROP_COUNT:REG_STRAY_COUNT];
    int fault_stream;
    int wait_stream;
    string change;
    rob_csr_command command;
    rob_csr_command first;
    rob_csr_command counter_reads[REG_DROP_COUNT:REG_STRAY_COUNT];
    fault_stream = 10;
    wait_stream = 2;
    exact_control_edge = 1'b1;
    clear_counters();

    // setting edge
    csr_store(12'(fault_stream), 32'h0);
    send_faults(fault_stream, 120);
    wait_sent();
    run_cycles(20);
    after = cycle;
    freeze_edge(32'h2, fault_stream, set_edge);
    $display("freeze set at core edge %0d: %0d of %0d drops, %0d of %0d faults, %0d of %0d strays counted", set_edge,
             kept_events(model.drops, after, set_edge, NEVER), model.drops.between(after, cycle),
             kept_events(model.faults, after, set_edge, NEVER), model.faults.between(after, cycle),
             kept_events(model.strays, after, set_edge, NEVER), model.strays.between(after, cycle));
    expect_straddle(model.drops, set_edge, "DROP_COUNT");
    expect_straddle(model.faults, set_edge, "FAULT_COUNT");
    expect_straddle(model.strays, set_edge, "STRAY_COUNT");
    expect_counter(REG_DROP_COUNT, kept_events(model.drops, after, set_edge, NEVER), "DROP_COUNT across the setting edge");
    expect_counter(REG_FAULT_COUNT, kept_events(model.faults, after, set_edge, NEVER), "FAULT_COUNT across the setting edge");
    expect_counter(REG_STRAY_COUNT, kept_events(model.strays, after, set_edge, NEVER), "STRAY_COUNT across the setting edge");
    csr_expect(REG_CONTROL, 32'h2, "CONTROL with the freeze set");

    // held while events go on
    for (int reg_address = REG_DROP_COUNT; reg_address <= REG_STRAY_COUNT; reg_address++)
      csr_read(12'(reg_address), held[reg_address], 1'b1);
    send_drops(220);
    send_strays(220);
    send_faults(fault_stream, 120);
    run_cycles(10);
    for (int reg_address = REG_DROP_COUNT; reg_address <= REG_STRAY_COUNT; reg_address++)
      csr_expect(12'(reg_address), held[reg_address], "counter while frozen");
    drain();

    // counter writes during the freeze
    for (int reg_address = REG_DROP_COUNT; reg_address <= REG_STRAY_COUNT; reg_address++)
      csr_store(12'(reg_address), 32'h0000_0005);
    for (int reg_address = REG_DROP_COUNT; reg_address <= REG_STRAY_COUNT; reg_address++)
      csr_expect(12'(reg_address), 32'd0, "counter written while frozen");
    send_drops(30);
    send_strays(30);
    send_faults(fault_stream, 30);
    drain();
    csr_expect(REG_DROP_COUNT, 32'd0, "DROP_COUNT written while frozen, after more drops");
    csr_expect(REG_FAULT_COUNT, 32'd0, "FAULT_COUNT written while frozen, after more faults");
    csr_expect(REG_STRAY_COUNT, 32'd0, "STRAY_COUNT written while frozen, after more strays");

    // clearing edge
    csr_store(12'(fault_stream), 32'h0);
    send_faults(fault_stream, 120);
    wait_sent();
    run_cycles(20);
    after = cycle;
    freeze_edge(32'h0, fault_stream, clear_edge);
    $display("freeze cleared at core edge %0d: %0d of %0d drops, %0d of %0d faults, %0d of %0d strays counted",
             clear_edge, kept_events(model.drops, after, -1, clear_edge), model.drops.between(after, cycle),
             kept_events(model.faults, after, -1, clear_edge), model.faults.between(after, cycle),
             kept_events(model.strays, after, -1, clear_edge), model.strays.between(after, cycle));
    expect_straddle(model.drops, clear_edge, "DROP_COUNT");
    expect_straddle(model.faults, clear_edge, "FAULT_COUNT");
    expect_straddle(model.strays, clear_edge, "STRAY_COUNT");
    expect_counter(REG_DROP_COUNT, kept_events(model.drops, after, -1, clear_edge), "DROP_COUNT across the clearing edge");
    expect_counter(REG_FAULT_COUNT, kept_events(model.faults, after, -1, clear_edge), "FAULT_COUNT across the clearing edge");
    expect_counter(REG_STRAY_COUNT, kept_events(model.strays, after, -1, clear_edge), "STRAY_COUNT across the clearing edge");

    // issue pause apart from the freeze
    for (int reg_address = REG_DROP_COUNT; reg_address <= REG_STRAY_COUNT; reg_address++)
      csr_read(12'(reg_address), held[reg_address], 1'b1);
    csr_store(REG_CONTROL, 32'h3);
    csr_expect(REG_CONTROL, 32'h3, "CONTROL with pause and freeze");
    issued_before = issues_seen;
    send_faults(fault_stream, 8);
    send_drops(8);
    run_cycles(100);
    if (issues_seen != issued_before)
      error($sformatf("%0d reads issued with CONTROL at 3", issues_seen - issued_before));
    csr_store(REG_CONTROL, 32'h2);
    csr_expect(REG_CONTROL, 32'h2, "CONTROL with the freeze alone");
    drain();
    if (issues_seen - issued_before != 8)
      error($sformatf("%0d of 8 reads issued once the pause was cleared under the freeze", issues_seen - issued_before));
    csr_expect(REG_FAULT_COUNT, held[REG_FAULT_COUNT], "FAULT_COUNT after faults issued under the freeze");
    csr_expect(REG_DROP_COUNT, held[REG_DROP_COUNT], "DROP_COUNT after drops under pause and freeze");
    csr_store(REG_CONTROL, 32'h1);
    csr_expect(REG_CONTROL, 32'h1, "CONTROL with the pause alone");
    issued_before = issues_seen;
    send_faults(fault_stream, 8);
    send_drops(8);
    run_cycles(100);
    if (issues_seen != issued_before)
      error($sformatf("%0d reads issued with CONTROL at 1", issues_seen - issued_before));
    csr_expect(REG_DROP_COUNT, held[REG_DROP_COUNT] + 8, "DROP_COUNT under the pause alone");
    csr_store(REG_CONTROL, 32'hFFFF_FFFF);
    csr_expect(REG_CONTROL, 32'h3, "CONTROL written with every bit set");
    csr_store(REG_CONTROL, 32'h0);
    drain();
    csr_expect(REG_FAULT_COUNT, held[REG_FAULT_COUNT] + 8, "FAULT_COUNT once the pause was cleared");

    // re-requests across both edges
    // Every tag is bound under one PASID and gets a waiter on a paused stream,
    // so an invalidation that covers them all re-requests each tag. The walk
    // spaces its re-requests, so credits are held back until it is done and
    // then returned around the CONTROL write, which sends one a cycle.
    for (int tag = 0; tag < TAGS; tag++)
      send(bind_request(tag % model.stream_count(), tag, {12'h000, 32'h0030_0000 + 32'(tag)}, 20'h00017));
    drain();
    csr_store(REG_RRQ_COUNT, 32'd0);
    csr_store(REG_INV_COUNT, 32'd0);
    csr_store(REG_DROP_COUNT, 32'd0);
    csr_store(12'(wait_stream), 32'h0);
    for (int tag = 0; tag < TAGS; tag++)
      send(page_request(wait_stream, tag));
    wait_sent();
    run_cycles(20);
    for (int round = 0; round < 2; round++) begin
      after = cycle;
      rerequests_before = rerequests_seen;
      rrq_starve = 1'b1;
      rrq_grant = 0;
      invalidate(44'd0, 20'h00017, 32'hFFFF_FFFF);
      wait_invalidations();
      run_cycles(20);
      command = csr_post(1'b1, REG_CONTROL, round == 0 ? 32'h2 : 32'h0, 1'b0, 1'b0);
      while (command.request_cycle == 0)
        @(posedge core_clk);
      run_cycles(4);
      rrq_starve = 1'b0;
      send_drops(64);
      csr_wait_done(command);
      if (round == 0) begin
        change = "set";
        set_edge = control_edge;
        clear_edge = NEVER;
        csr_expect(REG_RRQ_COUNT, 32'(kept_events(model.rerequests, after, set_edge, NEVER)),
                   "RRQ_COUNT read while frozen re-requests go on");
      end else begin
        change = "cleared";
        set_edge = -1;
        clear_edge = control_edge;
      end
      wait_rerequests(rerequests_before, TAGS);
      $display("freeze %s at core edge %0d: %0d of %0d re-requests, %0d of %0d drops counted", change,
               control_edge, kept_events(model.rerequests, after, set_edge, clear_edge), model.rerequests.between(after, cycle),
               kept_events(model.drops, after, set_edge, clear_edge), model.drops.between(after, cycle));
      expect_straddle(model.rerequests, control_edge, "RRQ_COUNT");
      expect_straddle(model.drops, control_edge, "DROP_COUNT");
      expect_counter(REG_RRQ_COUNT, kept_events(model.rerequests, after, set_edge, clear_edge), "RRQ_COUNT across the edge");
      expect_counter(REG_INV_COUNT, kept_events(model.done, after, set_edge, clear_edge), "INV_COUNT across the edge");
      expect_counter(REG_DROP_COUNT, kept_events(model.drops, after, set_edge, clear_edge), "DROP_COUNT across the edge");
      if (round == 0) begin
        csr_store(REG_RRQ_COUNT, 32'd1);
        csr_store(REG_INV_COUNT, 32'd1);
        csr_store(REG_DROP_COUNT, 32'd1);
      end
    end
    csr_store(12'(wait_stream), 32'h1);
    drain();
    for (int reg_address = REG_CONTROL; reg_address <= REG_STRAY_COUNT; reg_address++)
      csr_check(12'(reg_address), 1'b1);

    // counters through a core reset
    // Every counter holds a count when the reset comes, so a counter that
    // kept its value would read above 0 once the core leaves reset.
    paused_rewind(3, 7, 186);
    send_drops(8);
    send_faults(fault_stream, 8);
    send_strays(8);
    drain();
    for (int reg_address = REG_DROP_COUNT; reg_address <= REG_STRAY_COUNT; reg_address++) begin
      csr_read(12'(reg_address), held[reg_address], 1'b1);
      if (held[reg_address] == 0)
        error($sformatf("counter %03h at 0 before the core reset, so its reset is not checked", reg_address));
    end
    $display("counters before the core reset: drops %0d, faults %0d, rewinds %0d, re-requests %0d, invalidations %0d, strays %0d",
             held[REG_DROP_COUNT], held[REG_FAULT_COUNT], held[REG_REWIND_COUNT], held[REG_RRQ_COUNT],
             held[REG_INV_COUNT], held[REG_STRAY_COUNT]);
    traffic_active = 16;
    traffic_limit = 1000000;
    traffic_drop_percent = 10;
    traffic_fault_percent = 10;
    inval_every = 40;
    traffic_on = 1'b1;
    run_cycles(300);
    #(0.13);
    core_rst_n = 1'b0;
    traffic_on = 1'b0;
    inval_every = 0;
    run_cycles(8);
    for (int reg_address = REG_DROP_COUNT; reg_address <= REG_STRAY_COUNT; reg_address++)
      counter_reads[reg_address] = csr_post(1'b0, 12'(reg_address), 32'd0, 1'b0, 1'b0);
    run_cycles(40);
    #(0.41);
    core_rst_n = 1'b1;
    for (int reg_address = REG_DROP_COUNT; reg_address <= REG_STRAY_COUNT; reg_address++) begin
      csr_wait_done(counter_reads[reg_address]);
      if (counter_reads[reg_address].rdata != 32'd0)
        error($sformatf("counter %03h read %0d after the core reset, expected 0", reg_address,
                        counter_reads[reg_address].rdata));
    end

    // counting again after the core reset
    send_drops(3);
    send_faults(fault_stream, 3);
    send_strays(3);
    invalidate(fresh_page(), 20'hFFFFE, 32'd0);
    drain();
    for (int reg_address = REG_DROP_COUNT; reg_address <= REG_STRAY_COUNT; reg_address++)
      csr_check(12'(reg_address), 1'b1);
    csr_expect(REG_DROP_COUNT, 32'd3, "DROP_COUNT after the core reset");
    csr_expect(REG_FAULT_COUNT, 32'd3, "FAULT_COUNT after the core reset");
    csr_expect(REG_INV_COUNT, 32'd1, "INV_COUNT after the core reset");

    // core reset in mid-traffic
    // The freeze is set when the reset comes. A CONTROL read raised in reset
    // and drops taken from the first open cycle show it cleared.
    csr_store(REG_CONTROL, 32'h2);
    traffic_active = 16;
    traffic_limit = 1000000;
    traffic_drop_percent = 10;
    traffic_fault_percent = 10;
    traffic_on = 1'b1;
    run_cycles(150);
    #(0.13);
    core_rst_n = 1'b0;
    traffic_on = 1'b0;
    run_cycles(8);
    first = csr_post(1'b0, REG_CONTROL, 32'd0, 1'b0, 1'b0);
    send_drops(6);
    run_cycles(40);
    #(0.41);
    core_rst_n = 1'b1;
    csr_wait_done(first);
    wait_sent();
    run_cycles(20);
    if (first.rdata != 32'd0)
      error($sformatf("CONTROL read %08h after the core reset, expected 0", first.rdata));
    if (model.drops.events.size() == 0 || model.drops.events[0] != core_release_edge + CORE_ACCESS_EDGE - 1)
      error("first drop after the core reset was not taken in the first open cycle");
    csr_expect(REG_DROP_COUNT, 32'd6, "DROP_COUNT from the first open cycle after the core reset");

    // freeze written in core reset
    // It holds from the edge at which the core opens, so a drop taken in the
    // first open cycle is already lost.
    #(0.29);
    core_rst_n = 1'b0;
    run_cycles(10);
    command = csr_post(1'b1, REG_CONTROL, 32'h2, 1'b0, 1'b0);
    send_drops(6);
    run_cycles(40);
    #(0.41);
    core_rst_n = 1'b1;
    csr_wait_done(command);
    wait_sent();
    run_cycles(20);
    if (model.drops.events.size() == 0 || model.drops.events[0] != core_release_edge + CORE_ACCESS_EDGE - 1)
      error("first drop after the second core reset was not taken in the first open cycle");
    csr_expect(REG_CONTROL, 32'h2, "CONTROL written in core reset");
    csr_expect(REG_DROP_COUNT, 32'd0, "DROP_COUNT frozen by a CONTROL write raised in core reset");

    // control resets
    // The freeze stays through them. The first access after the first reset
    // reads it, and the first after the second clears it while drops arrive
    // once a cycle.
    after = cycle;
    send_drops(400);
    run_cycles(20);
    #(0.19);
    cfg_rst_n = 1'b0;
    repeat (4)
      @(posedge cfg_clk);
    first = csr_post(1'b0, REG_CONTROL, 32'd0, 1'b0, 1'b0);
    #(1.3);
    cfg_rst_n = 1'b1;
    csr_wait_done(first);
    if (first.request_cycle > cfg_release_cycle + 6)
      error("CONTROL read after the control reset was not raised in the first cycle");
    if (first.rdata != 32'h2)
      error($sformatf("CONTROL read %08h after the control reset, expected 2", first.rdata));
    csr_expect(REG_DROP_COUNT, 32'd0, "DROP_COUNT frozen through the control reset");
    #(0.19);
    cfg_rst_n = 1'b0;
    repeat (4)
      @(posedge cfg_clk);
    command = csr_post(1'b1, REG_CONTROL, 32'h0, 1'b0, 1'b0);
    #(1.3);
    cfg_rst_n = 1'b1;
    csr_wait_done(command);
    if (command.request_cycle > cfg_release_cycle + 6)
      error("CONTROL write after the control reset was not raised in the first cycle");
    drain();
    $display("freeze cleared at core edge %0d by the first write after a control reset: %0d of %0d drops counted",
             control_edge, kept_events(model.drops, after, -1, control_edge), model.drops.between(after, cycle));
    expect_straddle(model.drops, control_edge, "DROP_COUNT");
    expect_counter(REG_DROP_COUNT, kept_events(model.drops, after, -1, control_edge),
                   "DROP_COUNT across the clearing edge after a control reset");
    exact_control_edge = 1'b0;
    end_checks();
  endtask

  // TEST: STRESS
  task automatic test_stress();
    start_block();
    sweep_registers(230);
    for (int stream = 1; stream < model.stream_count(); stream += 5)
      csr_store(12'(stream), 32'h3);
    iss_return_percent = 70;
    rrq_return_percent = 50;
    completion_delay_min = 1;
    completion_delay_max = 60;
    rerequest_delay_min = 1;
    rerequest_delay_max = 60;
    fault_percent = 3;
    permission_percent = 3;
    no_snoop_percent = 20;
    traffic_active = 40;
    traffic_fault_percent = 3;
    traffic_drop_percent = 2;
    traffic_rebind_percent = 3;
    traffic_limit = 3000;
    inval_every = 70;
    inval_match_percent = 60;
    traffic_on = 1'b1;
    for (int round = 0; round < 6; round++) begin
      run_cycles(400);
      csr_store(12'(rng.below(model.stream_count())), 32'h0);
      csr_check(REG_FAULT_COUNT);
      csr_check(REG_DROP_COUNT);
      csr_check(REG_EPOCH);
      csr_store(REG_CONTROL, 32'h1);
      run_cycles(30);
      csr_store(REG_CONTROL, 32'h0);
      for (int stream = 0; stream < model.stream_count(); stream++)
        if (!model.streams[stream].enabled)
          csr_store(12'(stream), rng.chance(50) ? 32'h3 : 32'h1);
    end
    while (traffic_sent < traffic_limit)
      @(posedge core_clk);
    inval_every = 0;
    traffic_on = 1'b0;
    drain(40000);
    end_checks();
  endtask

  // TEST: 96 STREAMS PER SLICE
  // Built with the slices' STREAMS at 96, so that every slice has the upper
  // 48 local streams. Their attribute registers reset to enabled and take
  // writes, and requests on them issue and wait on a pause.
  task automatic test_streams96();
    int upper[8] = '{192, 193, 194, 195, 288, 380, 382, 383};
    rob_request request;
    bit [31:0] values[3] = '{32'h3, 32'h0, 32'h1};
    start_block();
    if (model.streams_per_slice != 96) begin
      error($sformatf("this run needs the block built with 96 streams per slice, CONFIG gives %0d",
                      model.streams_per_slice));
      end_run();
    end
    csr_expect(REG_CONFIG, 32'h0000_0460, "CONFIG with 96 streams per slice");

    // attribute registers of the upper local streams
    foreach (upper[i]) begin
      csr_expect(12'(upper[i]), 32'h1, $sformatf("STREAM_ATTR[%0d] after reset", upper[i]));
      foreach (values[v]) begin
        csr_store(12'(upper[i]), values[v]);
        csr_expect(12'(upper[i]), values[v], $sformatf("STREAM_ATTR[%0d] after a write", upper[i]));
      end
    end

    // requests on the upper streams
    foreach (upper[i]) begin
      send(bind_request(upper[i], 40 + i, fresh_page(), 20'h00010));
      for (int j = 0; j < 3; j++)
        send(page_request(upper[i], 40 + i));
    end
    drain();

    // a paused upper stream keeps its requests until it is enabled
    csr_store(12'd380, 32'h0);
    request = page_request(380, 45);
    send(request);
    for (int j = 0; j < 2; j++)
      send(page_request(380, 45));
    run_cycles(300);
    if (request.issued)
      error("paused stream 380 issued a read");
    csr_store(12'd380, 32'h1);
    drain();

    // random traffic over all 384 streams, with invalidations and drops
    traffic_active = 32;
    traffic_limit = 1500;
    traffic_drop_percent = 3;
    inval_every = 60;
    inval_match_percent = 60;
    traffic_on = 1'b1;
    while (traffic_sent < traffic_limit)
      @(posedge core_clk);
    inval_every = 0;
    traffic_on = 1'b0;
    drain(40000);
    end_checks();
  endtask

  // MAIN
  initial begin
    req_valid = 1'b0;
    req_data = '0;
    cpl_valid = 1'b0;
    cpl_data = '0;
    inv_valid = 1'b0;
    inv_data = '0;
    iss_credit = 1'b0;
    rrq_credit = 1'b0;
    csr_req = 1'b0;
    csr_write = 1'b0;
    csr_addr = '0;
    csr_wdata = '0;
    scan_en = 1'b0;
    scan_in = '0;
    cycle = 0;

    test_name = "workload";
    seed = 1;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    rng = new(longint'(seed) * 1000003 + longint'(test_name.len()));
    model = new(64);
    void'($value$plusargs("trace_tag=%d", model.trace_tag));
    defaults();
    $display("run %s seed %0d core period %.3f ns", test_name, seed, core_period);
    running = 1'b1;

    case (test_name)
      "workload": test_workload();
      "latency": test_latency();
      "inval": test_inval();
      "onestream": test_onestream();
      "credits": test_credits();
      "faults": test_faults();
      "bind": test_bind();
      "races": test_races();
      "core_reset": test_core_reset();
      "cfg_reset": test_cfg_reset();
      "csr": begin
        test_csr();
        test_freeze();
      end
      "stress": test_stress();
      "streams96": test_streams96();
      "bind_held_over_invalidation", "rebind_while_translation_owed", "rebind_during_walk": begin
        start_block();
        case (test_name)
          "bind_held_over_invalidation": bind_held_over_invalidation(160);
          "rebind_while_translation_owed": rebind_while_translation_owed(170);
          default: rebind_during_walk();
        endcase
        end_checks();
      end
      default: error($sformatf("unknown test %s", test_name));
    endcase
    end_run();
  end

endmodule
