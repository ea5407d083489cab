`timescale 1ns/1ps

package rob_ref_pkg;

  // SIZES AND CODES
  localparam int TAGS = 256;
  localparam int SLICES = 4;
  localparam int STREAM_CODES = 512;
  localparam int WAITER_CAP = 127;
  localparam int INVAL_BOUND = 300;
  localparam int HIT_BOUND = 16;
  localparam int REQUEST_BOUND = 2000;   // a binding's translation request, while re-request credits are held
  localparam int CORE_OPEN_EDGE = 5;      // ready and open outputs after core_rst_n rises
  localparam int CORE_ACCESS_EDGE = 6;    // core acknowledge of a held global register access
  localparam int CFG_SAMPLE_EDGE = 3;     // first csr_req sample after cfg_rst_n rises

  // Port events reach the state they change a few cycles late, so an event
  // this close to another one may be seen by the block in either order.
  localparam int SKEW = 16;

  localparam bit [1:0] STATUS_GOOD = 2'd0;
  localparam bit [1:0] STATUS_REQUEST_FAULT = 2'd1;
  localparam bit [1:0] STATUS_TRANSLATION_FAULT = 2'd2;
  localparam bit [1:0] STATUS_PERMISSION_FAULT = 2'd3;

  localparam bit [1:0] TAG_UNBOUND = 2'd0;
  localparam bit [1:0] TAG_PENDING = 2'd1;
  localparam bit [1:0] TAG_VALID = 2'd2;
  localparam bit [1:0] TAG_PURGED = 2'd3;

  // a tag's translation, over the ways it can stand
  localparam int SETTLED = 0;
  localparam int MAYBE_PENDING = 1;
  localparam int ALL_PENDING = 2;

  localparam bit [11:0] REG_ATTR_LAST = 12'h17F;
  localparam bit [11:0] REG_ID = 12'h180;
  localparam bit [11:0] REG_CONFIG = 12'h181;
  localparam bit [11:0] REG_CONTROL = 12'h182;
  localparam bit [11:0] REG_STATUS = 12'h183;
  localparam bit [11:0] REG_EPOCH = 12'h184;
  localparam bit [11:0] REG_DROP_COUNT = 12'h185;
  localparam bit [11:0] REG_FAULT_COUNT = 12'h186;
  localparam bit [11:0] REG_REWIND_COUNT = 12'h187;
  localparam bit [11:0] REG_RRQ_COUNT = 12'h188;
  localparam bit [11:0] REG_INV_COUNT = 12'h189;
  localparam bit [11:0] REG_STRAY_COUNT = 12'h18A;
  localparam bit [11:0] REG_SCRATCH = 12'h18B;

  localparam bit [31:0] ID_VALUE = 32'h524F4201;
  localparam bit [31:0] CONFIG_VALUE = 32'h00000430;

  typedef class rob_binding;
  typedef class rob_translation;

  // RANDOM NUMBERS
  // Our own generator gives the same sequence in every simulator for a seed.
  class rob_random;
    bit [63:0] state = 0;

    function new(longint unsigned seed);
      state = seed * 64'h9E3779B97F4A7C15 + 64'h2545F4914F6CDD1D;
      if (state == 0)
        state = 64'h1;
      repeat (4)
        void'(next());
    endfunction

    function bit [63:0] next();
      state = state ^ (state >> 12);
      state = state ^ (state << 25);
      state = state ^ (state >> 27);
      return state * 64'h2545F4914F6CDD1D;
    endfunction

    function int unsigned below(int unsigned count);
      bit [63:0] value;
      value = next();
      if (count == 0)
        return 0;
      return int'(value[63:32] % count);
    endfunction

    function int range(int low, int high);
      if (high <= low)
        return low;
      return low + int'(below(high - low + 1));
    endfunction

    function bit chance(int percent);
      return int'(below(100)) < percent;
    endfunction

    function bit [31:0] word();
      bit [63:0] value;
      value = next();
      return value[63:32];
    endfunction
  endclass

  // REQUEST
  class rob_request;
    bit [63:0] va = 0;
    bit [19:0] pasid = 0;
    bit [8:0]  stream = 0;
    bit [7:0]  tag = 0;
    bit        bind_flag = 0;
    bit [6:0]  length = 0;
    bit [17:0] read_id = 0;
    bit [15:0] requester_id = 0;
    bit [2:0]  tc = 0;
    bit [2:0]  attr = 0;
    bit [10:0] tph = 0;

    int         serial = 0;
    longint     accept_cycle = 0;
    longint     effect_cycle = 0;
    longint     issue_cycle = 0;
    bit         dropped = 0;
    bit         faulted = 0;
    bit         issued = 0;
    rob_binding binding = null;
    rob_binding starts = null;

    function bit [159:0] pack();
      bit [159:0] data;
      data[63:0] = va;
      data[83:64] = pasid;
      data[92:84] = stream;
      data[100:93] = tag;
      data[101] = bind_flag;
      data[108:102] = length;
      data[126:109] = read_id;
      data[142:127] = requester_id;
      data[145:143] = tc;
      data[148:146] = attr;
      data[159:149] = tph;
      return data;
    endfunction

    function bit request_fault();
      bit [12:0] end_offset;
      end_offset = {1'b0, va[11:0]} + {6'd0, length};
      return va[63:56] != 0 || length == 0 || length > 64 || end_offset > 13'd4096;
    endfunction

    function string describe();
      return $sformatf("read_id %05h stream %0d tag %0d%s va %016h len %0d", read_id, stream, tag,
                       bind_flag ? " bind" : "", va, length);
    endfunction
  endclass

  // TRANSLATION
  class rob_translation;
    int         serial = 0;
    bit [7:0]   tag = 0;
    bit [51:0]  page = 0;
    bit         read = 0;
    bit         write = 0;
    bit         execute = 0;
    bit         privileged = 0;
    bit         global_map = 0;
    bit         no_snoop = 0;
    bit         untranslated_only = 0;
    bit         large_page = 0;
    bit [2:0]   ama = 0;
    bit [3:0]   status = 0;
    bit         poisoned = 0;
    bit [19:0]  pasid = 0;
    rob_binding binding = null;
    bit         requested = 0;       // answers a translation request of the block
    longint     request_cycle = 0;
    longint     arrive_cycle = 0;

    function bit [95:0] pack();
      bit [95:0] data;
      data[7:0] = tag;
      data[59:8] = page;
      data[60] = read;
      data[61] = write;
      data[62] = execute;
      data[63] = privileged;
      data[64] = global_map;
      data[65] = no_snoop;
      data[66] = untranslated_only;
      data[67] = large_page;
      data[70:68] = ama;
      data[74:71] = status;
      data[75] = poisoned;
      data[95:76] = pasid;
      return data;
    endfunction

    function bit fault();
      return status != 0 || poisoned || untranslated_only || page[51:47] != 0;
    endfunction

    function bit [1:0] issue_status();
      if (fault())
        return STATUS_TRANSLATION_FAULT;
      if (!read)
        return STATUS_PERMISSION_FAULT;
      return STATUS_GOOD;
    endfunction

    function string describe();
      return $sformatf("translation %0d tag %0d page %013h status %0d%s", serial, tag, page, issue_status(),
                       no_snoop ? " no-snoop" : "");
    endfunction
  endclass

  // BINDING
  class rob_binding;
    int        serial = 0;
    bit [7:0]  tag = 0;
    bit [43:0] page = 0;
    bit [19:0] pasid = 0;
    longint    accept_cycle = 0;
    longint    effect_cycle = 0;
    int        waiters = 0;
    int        requests = 0;
    int        asks = 0;
    longint    last_arrival = 0;
    longint    accepts[$];
    longint    issues[$];

    function new();
      last_arrival = -1000000;
    endfunction

    function void trim(longint now);
      while (accepts.size() > 0 && accepts[0] < now - SKEW)
        void'(accepts.pop_front());
      while (issues.size() > 0 && issues[0] < now - SKEW)
        void'(issues.pop_front());
    endfunction

    function int recent_accepts(longint now);
      trim(now);
      return accepts.size();
    endfunction

    function int recent_issues(longint now);
      trim(now);
      return issues.size();
    endfunction
  endclass

  // INVALIDATION
  class rob_invalidation;
    int        serial = 0;
    int        slot = 0;
    bit [43:0] page = 0;
    bit [19:0] pasid = 0;
    bit [31:0] mask = 0;
    longint    accept_cycle = 0;
    longint    done_cycle = 0;
    bit        behind = 0;

    function bit [95:0] pack();
      return {mask, pasid, page};
    endfunction

    function bit covers(bit [43:0] bound_page, bit [19:0] bound_pasid);
      bit [43:0] care;
      care = {12'hFFF, ~mask};
      return bound_pasid == pasid && ((bound_page ^ page) & care) == 44'd0;
    endfunction
  endclass

  // One way the tag can stand, given the walker visits that may or may not
  // have happened yet.
  typedef struct packed {
    bit [1:0]  state;
    bit        flagged;
    bit        owed;
    bit        owed_late;
    bit [31:0] translation;
    bit [63:0] visited;
    bit [15:0] discards;
  } rob_path;

  class rob_tag;
    int         index = 0;
    rob_binding binding = null;
    int         outstanding = 0;     // translations requested and not yet answered
    rob_path    paths[$];
    longint     stray_min = 0;
    longint     stray_max = 0;

    function void add(rob_path path);
      foreach (paths[i])
        if (paths[i] == path)
          return;
      paths.push_back(path);
    endfunction

    function void fold_strays();
      int low;
      int high;
      if (paths.size() == 0)
        return;
      low = paths[0].discards;
      high = paths[0].discards;
      foreach (paths[i]) begin
        if (paths[i].discards < low)
          low = paths[i].discards;
        if (paths[i].discards > high)
          high = paths[i].discards;
      end
      stray_min += low;
      stray_max += high;
    endfunction

    function void stray_range(output longint low, output longint high);
      int path_low;
      int path_high;
      path_low = 0;
      path_high = 0;
      foreach (paths[i]) begin
        if (i == 0 || paths[i].discards < path_low)
          path_low = paths[i].discards;
        if (i == 0 || paths[i].discards > path_high)
          path_high = paths[i].discards;
      end
      low = stray_min + path_low;
      high = stray_max + path_high;
    endfunction

    function string describe();
      string text;
      text = $sformatf("tag %0d", index);
      if (binding != null)
        text = {text, $sformatf(" binding %0d page %011h pasid %05h waiters %0d", binding.serial, binding.page,
                                binding.pasid, binding.waiters)};
      if (outstanding > 0)
        text = {text, $sformatf(" outstanding %0d", outstanding)};
      foreach (paths[i])
        text = {text, $sformatf(" [state %0d flag %0d owed %0d late %0d translation %0d]", paths[i].state,
                                paths[i].flagged, paths[i].owed, paths[i].owed_late, paths[i].translation)};
      return text;
    endfunction
  endclass

  // STREAM
  class rob_stream;
    rob_request entries[$];
    bit         enabled = 0;
    bit         relaxed = 0;
    longint     ordered_from = 0;
    longint     paused_from = 0;

    function new();
      reset();
    endfunction

    function void reset();
      entries.delete();
      enabled = 1'b1;
      relaxed = 1'b0;
      ordered_from = 0;
      paused_from = 0;
    endfunction
  endclass

  // COUNTER FREEZE
  // Each window holds the core edges at which the write that set the freeze
  // and the write that cleared it may have completed.
  typedef struct packed {
    longint set_low;
    longint set_high;
    longint clear_low;
    longint clear_high;
  } rob_freeze_window;

  localparam longint NEVER = 64'h3FFF_FFFF_FFFF_FFFF;

  class rob_freeze;
    rob_freeze_window windows[$];

    function void reset();
      windows.delete();
    endfunction

    function void start(longint low, longint high);
      rob_freeze_window window;
      window.set_low = low;
      window.set_high = high;
      window.clear_low = NEVER;
      window.clear_high = NEVER;
      windows.push_back(window);
    endfunction

    function void stop(longint low, longint high);
      rob_freeze_window window;
      if (windows.size() == 0)
        return;
      window = windows[$];
      window.clear_low = low;
      window.clear_high = high;
      windows[$] = window;
    endfunction

    // An event is lost when its count cycle ends after the setting write's
    // edge and no later than the clearing write's edge.
    function bit lost(longint count_edge, bit maybe);
      foreach (windows[i])
        if (maybe ? count_edge > windows[i].set_low && count_edge <= windows[i].clear_high :
                    count_edge > windows[i].set_high && count_edge <= windows[i].clear_low)
          return 1;
      return 0;
    endfunction
  endclass

  // COUNTER
  // Keeps the cycle of every event since the last reset, so that a read can
  // be judged against the window in which the block may have sampled it.
  class rob_counter;
    longint    events[$];
    longint    clear_low = 0;
    longint    clear_high = 0;
    int        lead = 0;            // edge that ends the count cycle, less the port cycle
    rob_freeze freeze = null;

    function new(int count_lead = 0, rob_freeze shared = null);
      lead = count_lead;
      freeze = shared;
      reset();
    endfunction

    function void reset();
      events.delete();
      clear_low = -1;
      clear_high = -1;
    endfunction

    function void add(longint cycle);
      events.push_back(cycle);
    endfunction

    function longint total();
      return events.size();
    endfunction

    function longint upto(longint cycle);
      int low;
      int high;
      int middle;
      if (cycle < 0)
        return 0;
      low = 0;
      high = events.size();
      while (low < high) begin
        middle = (low + high) / 2;
        if (events[middle] <= cycle)
          low = middle + 1;
        else
          high = middle;
      end
      return low;
    endfunction

    function void clear(longint low, longint high);
      clear_low = low;
      clear_high = high;
    endfunction

    function longint between(longint after, longint last);
      if (last <= after)
        return 0;
      return upto(last) - upto(after);
    endfunction

    // Events after one cycle and up to another that the freeze surely took,
    // or may have taken.
    function longint frozen(longint after, longint last, bit maybe);
      longint total;
      longint first;
      longint stop;
      total = 0;
      if (freeze == null || freeze.windows.size() == 0 || last <= after)
        return 0;
      first = upto(after);
      stop = upto(last);
      for (longint i = first; i < stop; i++)
        if (freeze.lost(events[i] + lead, maybe))
          total++;
      return total;
    endfunction

    function longint counted(longint after, longint last, bit maybe);
      return between(after, last) - frozen(after, last, !maybe);
    endfunction

    function void range(longint read_low, longint read_high, output longint low, output longint high);
      low = counted(clear_high + SKEW, read_low - SKEW, 1'b0);
      high = counted(clear_low - SKEW, read_high + SKEW, 1'b1);
    endfunction
  endclass

  // TRANSLATION REQUEST TO THE HOST
  class rob_host_request;
    bit [7:0]   tag = 0;
    rob_binding binding = null;
    longint     cycle = 0;
    bit         rerequest = 0;       // not the binding's first translation
  endclass

  // CONTROL PORT TRANSFER
  class rob_csr_command;
    bit        write = 0;
    bit [11:0] address = 0;
    bit [31:0] wdata = 0;
    bit [31:0] rdata = 0;
    bit        check = 0;
    bit        quiet = 0;
    bit        done = 0;
    bit        aborted = 0;
    longint    request_cycle = 0;
    longint    ack_cycle = 0;
    longint    raise_edge = 0;
    longint    ack_edge = 0;
    bit        core_up = 0;
    bit        core_down = 0;
  endclass

  // REFERENCE MODEL
  class rob_model;
    int     streams_per_slice = 0;
    longint errors = 0;
    int     error_limit = 0;
    int     trace_tag = 0;

    int serial_requests = 0;
    int serial_bindings = 0;
    int serial_translations = 0;
    int serial_invalidations = 0;

    rob_request      ingress[$];
    rob_request      outstanding[int];
    rob_stream       streams[STREAM_CODES];
    rob_tag          tags[TAGS];
    rob_translation  translations[int];
    rob_invalidation invalidations[$];
    rob_invalidation finished[$];
    rob_host_request host_requests[$];

    rob_freeze  freeze;
    rob_counter drops;
    rob_counter faults;
    rob_counter rerequests;
    rob_counter done;
    rob_counter inval_accepts;
    rob_counter strays;            // completions that every path drops or discards
    rob_counter arrivals;          // every completion, for the freeze of STRAY_COUNT
    longint     stray_base_min = 0;
    longint     stray_base_max = 0;
    longint     rewind_epoch_base = 0;
    longint     rewind_expected = 0;   // -1 where the count is not fixed
    bit [31:0]  scratch = 0;
    bit         control_pause = 0;
    longint     pause_from = 0;
    bit         control_freeze = 0;

    longint accepted_total = 0;
    longint issued_total = 0;
    longint dropped_total = 0;
    longint rerequested_total = 0;
    longint late_total = 0;
    longint done_total = 0;
    longint inval_longest = 0;
    longint inval_longest_alone = 0;
    longint inval_accepted_total = 0;

    function new(int slots);
      streams_per_slice = slots;
      error_limit = 10;
      trace_tag = -1;
      foreach (streams[i])
        streams[i] = new();
      foreach (tags[i]) begin
        tags[i] = new();
        tags[i].index = i;
      end
      freeze = new();
      drops = new(1, freeze);
      faults = new(-1, freeze);
      rerequests = new(-1, freeze);
      done = new(0, freeze);
      inval_accepts = new();
      strays = new(1, freeze);
      arrivals = new(1, freeze);
      reset(0);
    endfunction

    function int stream_count();
      return SLICES * streams_per_slice;
    endfunction

    function void fail(string text);
      errors++;
      $display("ERROR: %s", text);
    endfunction

    function void trace(int tag, longint cycle, string text);
      if (tag == trace_tag)
        $display("trace %0d: %s: %s", cycle, text, tags[tag].describe());
    endfunction

    // RESET
    function void reset(longint cycle);
      ingress.delete();
      outstanding.delete();
      foreach (streams[i])
        streams[i].reset();
      foreach (tags[i]) begin
        tags[i].binding = null;
        tags[i].outstanding = 0;
        tags[i].paths.delete();
        tags[i].stray_min = 0;
        tags[i].stray_max = 0;
      end
      invalidations.delete();
      finished.delete();
      host_requests.delete();
      drops.reset();
      faults.reset();
      rerequests.reset();
      done.reset();
      inval_accepts.reset();
      strays.reset();
      arrivals.reset();
      freeze.reset();
      control_freeze = 0;
      stray_base_min = 0;
      stray_base_max = 0;
      rewind_epoch_base = 0;
      rewind_expected = 0;
      scratch = 0;
      control_pause = 0;
      pause_from = 0;
    endfunction

    // REQUESTS
    function void accept(rob_request request, longint cycle);
      request.serial = serial_requests++;
      request.accept_cycle = cycle;
      request.dropped = request.stream >= stream_count();
      request.faulted = !request.dropped && request.request_fault();
      if (outstanding.exists(int'(request.read_id)))
        fail($sformatf("bench reused read_id %05h while it is outstanding", request.read_id));
      accepted_total++;
      if (request.bind_flag && !request.dropped) begin
        request.starts = new();
        request.starts.serial = ++serial_bindings;
        request.starts.tag = request.tag;
        request.starts.page = request.va[55:12];
        request.starts.pasid = request.pasid;
        request.starts.accept_cycle = cycle;
      end
      ingress.push_back(request);
      drain_ingress(cycle);
    endfunction

    // How many of the tag's paths hold a translation owed by the host or
    // about to be requested.
    function int tag_pending(rob_tag tag);
      int count;
      if (tag.outstanding > 0)
        return ALL_PENDING;
      count = 0;
      foreach (tag.paths[i])
        if (tag.paths[i].state == TAG_PENDING)
          count++;
      if (count == 0)
        return SETTLED;
      return count == tag.paths.size() ? ALL_PENDING : MAYBE_PENDING;
    endfunction

    // A bind waits at the port while its tag has waiters or is pending, and a
    // request waits while its tag's count is at the cap; everything behind
    // them waits too. Where the walk may or may not have made the tag pending
    // the bind waits here until a port shows which (see take_held).
    function bit held(rob_request request, longint cycle);
      rob_tag tag;
      tag = tags[request.tag];
      if (request.dropped || tag.binding == null)
        return 0;
      if (request.bind_flag) begin
        if (tag.binding.waiters > 0)
          return 1;
        close_tag(tag, cycle);
        return tag_pending(tag) != SETTLED;
      end
      return !request.faulted && tag.binding.waiters >= WAITER_CAP;
    endfunction

    function void drain_ingress(longint cycle);
      rob_request request;
      while (ingress.size() > 0) begin
        request = ingress[0];
        if (held(request, cycle))
          break;
        void'(ingress.pop_front());
        apply_request(request, cycle);
      end
    endfunction

    function bit queued(rob_request request);
      foreach (ingress[i])
        if (ingress[i] == request)
          return 1;
      return 0;
    endfunction

    // A port showed that the block has taken the given request, so every bind
    // ahead of it that waits only on a walk outcome found its tag settled.
    function bit take_held(rob_request target, longint cycle, string evidence);
      rob_request request;
      rob_tag tag;
      rob_path kept[$];
      drain_ingress(cycle);
      while (queued(target)) begin
        request = ingress[0];
        tag = tags[request.tag];
        if (!request.bind_flag || tag.binding.waiters > 0 || tag_pending(tag) != MAYBE_PENDING) begin
          fail($sformatf("cycle %0d: %s, but %s still has to wait at the request port: %s", cycle, evidence,
                         request.describe(), tag.describe()));
          return 0;
        end
        kept.delete();
        foreach (tag.paths[i])
          if (tag.paths[i].state != TAG_PENDING)
            kept.push_back(tag.paths[i]);
        tag.paths = kept;
        trace(request.tag, cycle, {"tag settled, as ", evidence});
        void'(ingress.pop_front());
        apply_request(request, cycle);
        drain_ingress(cycle);
      end
      return 1;
    endfunction

    function void apply_request(rob_request request, longint cycle);
      rob_tag tag;
      rob_path path;
      request.effect_cycle = cycle;
      if (request.dropped) begin
        drops.add(cycle);
        dropped_total++;
        return;
      end
      tag = tags[request.tag];
      if (request.bind_flag)
        bind_tag(tag, request, cycle);
      request.binding = tag.binding;
      if (!request.faulted) begin
        if (tag.binding == null)
          fail($sformatf("bench sent %s on a tag that was never bound", request.describe()));
        else begin
          tag.binding.requests++;
          tag.binding.waiters++;
          tag.binding.accepts.push_back(cycle);
          close_tag(tag, cycle);
          for (int i = 0; i < tag.paths.size(); i++)
            if (tag.paths[i].state == TAG_PURGED) begin
              path = tag.paths[i];
              path.state = TAG_PENDING;
              path.owed = 1'b1;
              path.owed_late = 1'b1;
              tag.paths[i] = path;
            end
          dedupe(tag);
        end
      end
      outstanding[int'(request.read_id)] = request;
      streams[request.stream].entries.push_back(request);
      trace(request.tag, cycle, {"accept ", request.describe()});
    endfunction

    // The new binding is pending, and the block owes its translation request
    // (late 0) on the re-request port.
    function void bind_tag(rob_tag tag, rob_request request, longint cycle);
      rob_binding binding;
      rob_path path;
      int count;
      if (tag.outstanding > 0)
        fail($sformatf("cycle %0d: tag %0d bound again while a translation of its old binding is outstanding at the host",
                       cycle, tag.index));
      binding = request.starts;
      binding.effect_cycle = cycle;
      tag.fold_strays();
      tag.binding = binding;
      tag.paths.delete();
      path = '0;
      path.state = TAG_PENDING;
      path.owed = 1'b1;
      path.owed_late = 1'b0;
      tag.paths.push_back(path);

      // The walk of a queued invalidation may already have passed the tag.
      foreach (invalidations[k])
        if (invalidations[k].covers(binding.page, binding.pasid)) begin
          count = tag.paths.size();
          for (int i = 0; i < count; i++) begin
            path = tag.paths[i];
            path.visited[invalidations[k].slot] = 1'b1;
            tag.add(path);
          end
        end
      trace(tag.index, cycle, "bind takes effect");
    endfunction

    function void ask_host(rob_binding binding, longint cycle);
      rob_host_request ask;
      ask = new();
      ask.tag = binding.tag;
      ask.binding = binding;
      ask.cycle = cycle;
      ask.rerequest = binding.asks > 0;
      host_requests.push_back(ask);
      binding.asks++;
      tags[binding.tag].outstanding++;
    endfunction

    // TAG PATHS
    function void dedupe(rob_tag tag);
      rob_path kept[$];
      bit seen;
      foreach (tag.paths[i]) begin
        seen = 0;
        foreach (kept[j])
          if (kept[j] == tag.paths[i])
            seen = 1;
        if (!seen)
          kept.push_back(tag.paths[i]);
      end
      tag.paths = kept;
    endfunction

    // One walker visit, as it may find the tag now. A visit compares the tag
    // with every queued invalidation at once, so slots may name several.
    function void visit(rob_tag tag, rob_path path, bit [63:0] slots, longint cycle);
      rob_path next;
      rob_binding binding;
      bit counted_some;
      bit counted_none;
      int accepts;
      binding = tag.binding;
      next = path;
      next.visited = path.visited | slots;
      case (path.state)
        TAG_VALID: begin
          accepts = binding.recent_accepts(cycle);
          counted_some = binding.waiters > 0 || binding.recent_issues(cycle) > 0;
          counted_none = binding.waiters - accepts <= 0;
          next.translation = 0;
          next.state = TAG_PENDING;
          if (counted_some) begin
            next.owed = 1'b1;
            next.owed_late = 1'b0;
            tag.add(next);
          end
          if (counted_none) begin
            if (accepts > 0) begin
              next.owed = 1'b1;
              next.owed_late = 1'b1;
            end else begin
              next.state = TAG_PURGED;
              next.owed = 1'b0;
              next.owed_late = 1'b0;
            end
            tag.add(next);
          end
          if (binding.last_arrival > cycle - SKEW) begin
            next.state = TAG_PENDING;
            next.owed = 1'b1;
            next.owed_late = 1'b0;
            next.discards = path.discards + 1;
            tag.add(next);
          end
        end
        TAG_PENDING: begin
          next.flagged = 1'b1;
          tag.add(next);
        end
        default:
          tag.add(next);
      endcase
    endfunction

    function void close_tag(rob_tag tag, longint cycle);
      int i;
      int count;
      int slot_list[$];
      rob_path path;
      bit [63:0] slots;
      if (tag.binding == null)
        return;
      i = 0;
      while (i < tag.paths.size()) begin
        path = tag.paths[i];
        slot_list.delete();
        foreach (invalidations[k])
          if (!path.visited[invalidations[k].slot])
            if (invalidations[k].covers(tag.binding.page, tag.binding.pasid))
              slot_list.push_back(invalidations[k].slot);
        count = slot_list.size();
        for (int subset = 1; subset < (1 << count); subset++) begin
          slots = '0;
          for (int j = 0; j < count; j++)
            if (subset[j])
              slots[slot_list[j]] = 1'b1;
          visit(tag, path, slots, cycle);
        end
        i++;
        if (tag.paths.size() > 4096) begin
          fail($sformatf("model of tag %0d has too many paths", tag.index));
          return;
        end
      end
    endfunction

    // ISSUE
    function rob_request issue(bit [127:0] data, longint cycle);
      bit [58:0] address;
      bit [6:0]  length;
      bit [17:0] read_id;
      bit [8:0]  stream;
      bit [15:0] requester_id;
      bit [2:0]  tc;
      bit [2:0]  attr;
      bit [10:0] tph;
      bit [1:0]  status;
      rob_request request;
      rob_tag tag;
      rob_path kept[$];
      rob_translation translation;
      rob_invalidation inv;
      rob_invalidation covered;
      rob_translation used;
      bit [1:0] expected_status;
      bit [58:0] expected_address;
      string text;

      address = data[58:0];
      length = data[65:59];
      read_id = data[83:66];
      stream = data[92:84];
      requester_id = data[108:93];
      tc = data[111:109];
      attr = data[114:112];
      tph = data[125:115];
      status = data[127:126];

      if (!outstanding.exists(int'(read_id)))
        foreach (ingress[i])
          if (ingress[i].read_id == read_id) begin
            void'(take_held(ingress[i], cycle, $sformatf("read_id %05h issued", read_id)));
            break;
          end
      if (!outstanding.exists(int'(read_id))) begin
        fail($sformatf("cycle %0d: read_id %05h issued but no such request is outstanding (never accepted, dropped or issued before)",
                       cycle, read_id));
        return null;
      end
      request = outstanding[int'(read_id)];

      // fields
      if (length != request.length || stream != request.stream || requester_id != request.requester_id ||
          tc != request.tc || tph != request.tph || attr[2:1] != request.attr[2:1])
        fail($sformatf("cycle %0d: fields of %s differ: seen length %0d stream %0d requester %04h tc %0d attr %0d tph %03h, sent requester %04h tc %0d attr %0d tph %03h",
                       cycle, request.describe(), length, stream, requester_id, tc, attr, tph, request.requester_id,
                       request.tc, request.attr, request.tph));

      // pauses
      if (control_pause && cycle >= pause_from)
        fail($sformatf("cycle %0d: %s issued while CONTROL issue pause is set", cycle, request.describe()));
      if (!streams[stream].enabled && cycle >= streams[stream].paused_from)
        fail($sformatf("cycle %0d: %s issued from a paused stream", cycle, request.describe()));

      check_order(request, cycle);

      // status and address
      if (request.faulted) begin
        if (status != STATUS_REQUEST_FAULT || address != 0 || attr[0] != request.attr[0])
          fail($sformatf("cycle %0d: %s is a request fault, expected status 1 address 0 attr %0d, seen status %0d address %015h attr %0d",
                         cycle, request.describe(), request.attr, status, address, attr));
      end else begin
        tag = tags[request.tag];
        if (tag.binding != request.binding)
          fail($sformatf("cycle %0d: %s issued after its tag was bound again", cycle, request.describe()));
        close_tag(tag, cycle);
        covered = null;
        foreach (tag.paths[i])
          if (tag.paths[i].state == TAG_VALID && translations.exists(int'(tag.paths[i].translation))) begin
            translation = translations[int'(tag.paths[i].translation)];
            expected_status = translation.issue_status();
            expected_address = expected_status == STATUS_GOOD ? {translation.page[46:0], request.va[11:0]} : 59'd0;
            if (status == expected_status && address == expected_address &&
                (attr[0] == (request.attr[0] | translation.no_snoop) ||
                 (expected_status != STATUS_GOOD && attr[0] == request.attr[0]))) begin
              inv = covering(translation, cycle);
              if (inv == null)
                kept.push_back(tag.paths[i]);
              else begin
                covered = inv;
                used = translation;
              end
            end
          end
        if (kept.size() == 0 && covered != null)
          fail($sformatf("cycle %0d: %s issued with %s, requested at cycle %0d, which invalidation %0d (page %011h pasid %05h mask %08h) accepted at cycle %0d covers and finished at cycle %0d",
                         cycle, request.describe(), used.describe(), used.request_cycle, covered.serial, covered.page,
                         covered.pasid, covered.mask, covered.accept_cycle, covered.done_cycle));
        else if (kept.size() == 0) begin
          text = $sformatf("cycle %0d: %s issued with status %0d address %015h attr %0d, which no valid translation of its tag gives;",
                           cycle, request.describe(), status, address, attr);
          foreach (tag.paths[i])
            if (tag.paths[i].state == TAG_VALID && translations.exists(int'(tag.paths[i].translation)))
              text = {text, " could be ", translations[int'(tag.paths[i].translation)].describe(), ";"};
          fail({text, " ", tag.describe()});
        end else
          tag.paths = kept;
        if (request.binding != null) begin
          request.binding.waiters--;
          request.binding.issues.push_back(cycle);
        end
      end

      if (status != STATUS_GOOD)
        faults.add(cycle);
      trace(request.tag, cycle, $sformatf("issue %s address %015h status %0d", request.describe(), address, status));
      request.issued = 1'b1;
      request.issue_cycle = cycle;
      outstanding.delete(int'(read_id));
      issued_total++;
      drain_ingress(cycle);
      return request;
    endfunction

    // An invalidation covers every translation of a page that it matches and
    // that was requested before it was accepted, whenever the answer came.
    // Once it is done, no read may use such a translation.
    function rob_invalidation covering(rob_translation translation, longint cycle);
      rob_binding binding;
      binding = translation.binding;
      if (binding == null)
        return null;
      for (int k = finished.size() - 1; k >= 0; k--) begin
        if (finished[k].accept_cycle <= translation.request_cycle)
          break;
        if (finished[k].done_cycle <= cycle && finished[k].covers(binding.page, binding.pasid))
          return finished[k];
      end
      return null;
    endfunction

    function void check_order(rob_request request, longint cycle);
      rob_stream queue;
      int position;
      queue = streams[request.stream];
      position = -1;
      foreach (queue.entries[i])
        if (queue.entries[i] == request) begin
          position = i;
          break;
        end
      if (position < 0) begin
        fail($sformatf("cycle %0d: %s is not queued in its stream", cycle, request.describe()));
        return;
      end
      if (position > 0 && !queue.relaxed && cycle >= queue.ordered_from)
        fail($sformatf("cycle %0d: ordered stream %0d issued %s ahead of %0d older requests (oldest %s)", cycle,
                       request.stream, request.describe(), position, queue.entries[0].describe()));
      if (position > 1)
        fail($sformatf("cycle %0d: stream %0d issued %s with %0d older requests unissued (oldest %s)", cycle,
                       request.stream, request.describe(), position, queue.entries[0].describe()));
      queue.entries.delete(position);
    endfunction

    // RE-REQUESTS
    function void rerequest(bit [95:0] data, longint cycle);
      bit [7:0]  tag_index;
      bit [43:0] page;
      bit [19:0] pasid;
      bit [15:0] epoch;
      bit [6:0]  waiters;
      bit        late;
      rob_tag tag;
      rob_binding binding;
      rob_path kept[$];
      rob_path path;
      longint epoch_low;
      longint epoch_high;
      bit [15:0] epoch_offset;
      int waiters_low;
      int waiters_high;

      tag_index = data[7:0];
      page = data[51:8];
      pasid = data[71:52];
      epoch = data[87:72];
      waiters = data[94:88];
      late = data[95];
      rerequests.add(cycle);
      rerequested_total++;
      if (late)
        late_total++;
      tag = tags[tag_index];

      // A request for a binding still at the port shows that the bind took effect.
      if (tag.binding == null || page != tag.binding.page || pasid != tag.binding.pasid)
        foreach (ingress[i])
          if (ingress[i].tag == tag_index && ingress[i].starts != null)
            if (ingress[i].starts.page == page && ingress[i].starts.pasid == pasid) begin
              void'(take_held(ingress[i], cycle, $sformatf("tag %0d's translation request for page %011h left", tag_index,
                                                          page)));
              break;
            end
      binding = tag.binding;
      if (binding == null) begin
        fail($sformatf("cycle %0d: re-request for tag %0d, which is not bound", cycle, tag_index));
        return;
      end
      if (page != binding.page || pasid != binding.pasid)
        fail($sformatf("cycle %0d: re-request for tag %0d carries page %011h pasid %05h, bound are %011h %05h", cycle,
                       tag_index, page, pasid, binding.page, binding.pasid));

      // At most one translation of a tag is outstanding at the host.
      if (tag.outstanding > 0)
        fail($sformatf("cycle %0d: re-request for tag %0d (late %0d) while %0d translation of the tag is outstanding at the host",
                       cycle, tag_index, late, tag.outstanding));

      epoch_low = done.total();
      epoch_high = inval_accepts.total();
      epoch_offset = epoch - epoch_low[15:0];
      if (epoch_offset > epoch_high - epoch_low)
        fail($sformatf("cycle %0d: re-request for tag %0d carries epoch %0d, expected %0d to %0d", cycle, tag_index,
                       epoch, epoch_low, epoch_high));

      waiters_low = binding.waiters - binding.recent_accepts(cycle);
      waiters_high = binding.waiters + binding.recent_issues(cycle);
      if (waiters < waiters_low || waiters > waiters_high)
        fail($sformatf("cycle %0d: re-request for tag %0d carries %0d waiters, expected %0d to %0d", cycle, tag_index,
                       waiters, waiters_low, waiters_high));

      close_tag(tag, cycle);
      foreach (tag.paths[i])
        if (tag.paths[i].owed && tag.paths[i].owed_late == late) begin
          path = tag.paths[i];
          path.owed = 1'b0;
          path.owed_late = 1'b0;
          kept.push_back(path);
        end
      if (kept.size() == 0)
        fail($sformatf("cycle %0d: re-request for tag %0d (late %0d) that no purge, discarded completion or late request explains: %s",
                       cycle, tag_index, late, tag.describe()));
      else begin
        tag.paths = kept;
        dedupe(tag);
      end

      trace(tag_index, cycle, $sformatf("re-request late %0d waiters %0d epoch %0d", late, waiters, epoch));
      ask_host(binding, cycle);
    endfunction

    // COMPLETIONS
    function void completion(rob_translation translation, longint cycle);
      rob_tag tag;
      rob_path path;
      bit stray;
      translation.arrive_cycle = cycle;
      translations[translation.serial] = translation;
      tag = tags[translation.tag];
      if (translation.requested && tag.outstanding > 0)
        tag.outstanding--;
      arrivals.add(cycle);
      if (tag.binding == null) begin
        tag.stray_min++;
        tag.stray_max++;
        strays.add(cycle);
        return;
      end
      if (translation.binding == tag.binding)
        tag.binding.last_arrival = cycle;
      close_tag(tag, cycle);
      stray = tag.paths.size() > 0;
      for (int i = 0; i < tag.paths.size(); i++) begin
        path = tag.paths[i];
        if (path.state == TAG_PENDING && !path.flagged) begin
          path.state = TAG_VALID;
          path.translation = translation.serial;
          stray = 1'b0;
        end else if (path.state == TAG_PENDING) begin
          path.flagged = 1'b0;
          path.owed = 1'b1;
          path.owed_late = 1'b0;
          path.discards++;
        end else
          path.discards++;
        tag.paths[i] = path;
      end
      dedupe(tag);
      if (stray)
        strays.add(cycle);
      trace(translation.tag, cycle, {"completion ", translation.describe()});
      drain_ingress(cycle);
    endfunction

    // INVALIDATIONS
    function void invalidation_accepted(rob_invalidation inv, longint cycle);
      inv.serial = ++serial_invalidations;
      inv.slot = inv.serial % 64;
      inv.accept_cycle = cycle;
      foreach (invalidations[k])
        invalidations[k].behind = 1'b1;
      invalidations.push_back(inv);
      if (trace_tag >= 0)
        if (tags[trace_tag].binding != null)
          if (inv.covers(tags[trace_tag].binding.page, tags[trace_tag].binding.pasid))
            trace(trace_tag, cycle, $sformatf("invalidation %0d accepted, covers the tag", inv.serial));
      inval_accepts.add(cycle);
      inval_accepted_total++;
      rewind_step(cycle);
    endfunction

    // REWIND COUNT
    // An epoch step while the issue pause has held every release in the top
    // for a while rewinds exactly one release of each slice that holds any.
    // Every other epoch step leaves the count open until it is cleared.
    function void rewind_step(longint cycle);
      int holding;
      if (rewind_expected < 0)
        return;
      if (control_freeze || !control_pause || cycle < pause_from + 64 || !releases_settled(cycle - 64)) begin
        rewind_expected = -1;
        return;
      end
      holding = 0;
      for (int slice = 0; slice < SLICES; slice++) begin
        if (!all_in_top(slice)) begin
          rewind_expected = -1;
          return;
        end
        if (slice_holds_release(slice))
          holding++;
      end
      rewind_expected += holding;
    endfunction

    // Every waiting request of the slice is a release in the top: at most one
    // per release credit of the slice, each translated and on an enabled
    // stream. A rewind then rebuilds every window that could hold a purged tag.
    function bit all_in_top(int slice);
      int waiting;
      rob_request request;
      waiting = 0;
      for (int stream = slice; stream < stream_count(); stream += SLICES)
        foreach (streams[stream].entries[i]) begin
          request = streams[stream].entries[i];
          waiting++;
          if (!streams[stream].enabled || !(request.faulted || tag_translated(request.tag)))
            return 0;
        end
      return waiting <= 8;
    endfunction

    function bit releasable(int stream, int position);
      rob_request request;
      if (!streams[stream].enabled || position >= streams[stream].entries.size())
        return 0;
      if (position > 0 && !streams[stream].relaxed)
        return 0;
      request = streams[stream].entries[position];
      return request.faulted || tag_translated(request.tag);
    endfunction

    function bit slice_holds_release(int slice);
      for (int stream = slice; stream < stream_count(); stream += SLICES)
        if (releasable(stream, 0) || releasable(stream, 1))
          return 1;
      return 0;
    endfunction

    // No request or translation arrived after the given cycle.
    function bit releases_settled(longint since);
      if (ingress.size() != 0)
        return 0;
      foreach (outstanding[id])
        if (outstanding[id].accept_cycle > since)
          return 0;
      foreach (tags[t])
        if (tags[t].binding != null && tags[t].binding.last_arrival > since)
          return 0;
      return 1;
    endfunction

    function void invalidation_done(longint cycle);
      rob_invalidation inv;
      rob_path kept[$];
      rob_path path;
      longint took;
      if (invalidations.size() == 0) begin
        fail($sformatf("cycle %0d: inv_done with no invalidation outstanding", cycle));
        return;
      end
      inv = invalidations[0];
      foreach (tags[t]) begin
        if (tags[t].binding != null)
          if (inv.covers(tags[t].binding.page, tags[t].binding.pasid)) begin
            close_tag(tags[t], cycle);
            kept.delete();
            foreach (tags[t].paths[i])
              if (tags[t].paths[i].visited[inv.slot])
                kept.push_back(tags[t].paths[i]);
            tags[t].paths = kept;
          end
        for (int i = 0; i < tags[t].paths.size(); i++) begin
          path = tags[t].paths[i];
          path.visited[inv.slot] = 1'b0;
          tags[t].paths[i] = path;
        end
        dedupe(tags[t]);
      end
      void'(invalidations.pop_front());
      inv.done_cycle = cycle;
      finished.push_back(inv);
      if (trace_tag >= 0)
        if (tags[trace_tag].binding != null)
          if (inv.covers(tags[trace_tag].binding.page, tags[trace_tag].binding.pasid))
            trace(trace_tag, cycle, $sformatf("invalidation %0d done", inv.serial));
      done.add(cycle);
      done_total++;
      took = cycle - inv.accept_cycle;
      if (took > inval_longest)
        inval_longest = took;
      if (!inv.behind && took > inval_longest_alone)
        inval_longest_alone = took;
      if (!inv.behind && took > INVAL_BOUND)
        fail($sformatf("cycle %0d: invalidation %0d done %0d cycles after acceptance with none behind it, bound %0d",
                       cycle, inv.serial, took, INVAL_BOUND));
      drain_ingress(cycle);
    endfunction

    // ATTRIBUTES AND CONTROL
    // A write is taken as acting from its request on where that is more
    // permissive, and from a little after its acknowledge where it restricts.
    function void attribute_begin(int stream, bit [31:0] value, longint cycle);
      if (stream >= stream_count())
        return;
      if (value[1])
        streams[stream].relaxed = 1'b1;
      if (value[0])
        streams[stream].enabled = 1'b1;
    endfunction

    function void attribute_end(int stream, bit [31:0] value, longint cycle);
      if (stream >= stream_count())
        return;
      if (!value[1] && streams[stream].relaxed) begin
        streams[stream].relaxed = 1'b0;
        streams[stream].ordered_from = cycle + 100;
      end
      if (!value[0] && streams[stream].enabled) begin
        streams[stream].enabled = 1'b0;
        streams[stream].paused_from = cycle + 64;
      end
    endfunction

    function void control_begin(bit [31:0] value, longint cycle);
      if (!value[0])
        control_pause = 1'b0;
    endfunction

    function void control_end(bit [31:0] value, longint cycle);
      if (value[0] && !control_pause) begin
        control_pause = 1'b1;
        pause_from = cycle + 4;
      end
    endfunction

    // The bench gives the core edges at which the write may have completed.
    function void freeze_written(bit value, longint low, longint high);
      if (value == control_freeze)
        return;
      if (value)
        freeze.start(low, high);
      else
        freeze.stop(low, high);
      control_freeze = value;
      rewind_expected = -1;
    endfunction

    function bit [31:0] attribute_value(int stream);
      if (stream >= stream_count())
        return 0;
      return {30'd0, streams[stream].relaxed, streams[stream].enabled};
    endfunction

    // REGISTERS
    function void stray_range(output longint low, output longint high);
      longint tag_low;
      longint tag_high;
      low = 0;
      high = 0;
      foreach (tags[t]) begin
        tags[t].stray_range(tag_low, tag_high);
        low += tag_low;
        high += tag_high;
      end
    endfunction

    function void counter_written(bit [11:0] address, longint low, longint high);
      longint stray_low;
      longint stray_high;
      case (address)
        REG_DROP_COUNT: drops.clear(low, high);
        REG_FAULT_COUNT: faults.clear(low, high);
        REG_RRQ_COUNT: rerequests.clear(low, high);
        REG_INV_COUNT: done.clear(low, high);
        REG_REWIND_COUNT: begin
          rewind_epoch_base = inval_accepts.total();
          rewind_expected = 0;
        end
        REG_STRAY_COUNT: begin
          stray_range(stray_low, stray_high);
          stray_base_min = stray_low;
          stray_base_max = stray_high;
          strays.clear(low, high);
          arrivals.clear(low, high);
        end
        REG_SCRATCH: scratch = 0;
        default: ;
      endcase
    endfunction

    // Checks one register read made between two core cycles. Quiet means no
    // traffic was in flight, so that STATUS and STRAY_COUNT are exact.
    function bit check_read(bit [11:0] address, bit [31:0] data, longint low, longint high, bit quiet);
      longint expect_low;
      longint expect_high;
      bit [31:0] expected;
      bit [15:0] epoch_offset;
      rob_counter counter;
      string name;
      if (address <= REG_ATTR_LAST) begin
        expected = attribute_value(address);
        if (address >= stream_count() ? data != 0 : data[1:0] != expected[1:0]) begin
          fail($sformatf("STREAM_ATTR[%0d] read %08h, expected %08h", address, data, expected));
          return 0;
        end
        return 1;
      end
      case (address)
        REG_ID: expected = ID_VALUE;
        REG_CONFIG: expected = {16'd0, 8'(SLICES), 8'(streams_per_slice)};
        REG_CONTROL: begin
          if (data != {30'd0, control_freeze, control_pause}) begin
            fail($sformatf("CONTROL read %08h, expected bit 0 %0d and bit 1 %0d", data, control_pause, control_freeze));
            return 0;
          end
          return 1;
        end
        REG_STATUS: begin
          if (quiet && data != 0) begin
            fail($sformatf("STATUS read %08h with nothing in flight, expected 0", data));
            return 0;
          end
          if (data[31:5] != 0 || data[3:1] > 4) begin
            fail($sformatf("STATUS read %08h, unused bits set or queue above four", data));
            return 0;
          end
          return 1;
        end
        REG_EPOCH: begin
          expect_low = done.upto(low - SKEW);
          expect_high = inval_accepts.upto(high);
          epoch_offset = data[15:0] - expect_low[15:0];
          if (data[31:16] != 0 || epoch_offset > expect_high - expect_low) begin
            fail($sformatf("EPOCH read %08h, expected %0d to %0d", data, expect_low, expect_high));
            return 0;
          end
          return 1;
        end
        REG_REWIND_COUNT: begin
          if (inval_accepts.total() == rewind_epoch_base && data != 0) begin
            fail($sformatf("REWIND_COUNT read %0d with no invalidation since it was cleared", data));
            return 0;
          end
          if (quiet && rewind_expected >= 0 && data != rewind_expected) begin
            fail($sformatf("REWIND_COUNT read %0d, expected %0d for the epoch steps under the issue pause", data,
                           rewind_expected));
            return 0;
          end
          return 1;
        end
        REG_STRAY_COUNT: begin
          stray_range(expect_low, expect_high);
          expect_low -= stray_base_max + arrivals.frozen(arrivals.clear_high, high, 1'b1);
          expect_high -= stray_base_min + strays.frozen(strays.clear_high, high, 1'b0);
          if (expect_low < 0)
            expect_low = 0;
          if (quiet && (data < expect_low || data > expect_high)) begin
            fail($sformatf("STRAY_COUNT read %0d, expected %0d to %0d", data, expect_low, expect_high));
            return 0;
          end
          return 1;
        end
        REG_SCRATCH: expected = scratch;
        REG_DROP_COUNT, REG_FAULT_COUNT, REG_RRQ_COUNT, REG_INV_COUNT: begin
          case (address)
            REG_DROP_COUNT: begin counter = drops; name = "DROP_COUNT"; end
            REG_FAULT_COUNT: begin counter = faults; name = "FAULT_COUNT"; end
            REG_RRQ_COUNT: begin counter = rerequests; name = "RRQ_COUNT"; end
            default: begin counter = done; name = "INV_COUNT"; end
          endcase
          if (quiet) begin
            expect_low = counter.counted(counter.clear_high, high, 1'b0);
            expect_high = counter.counted(counter.clear_high, high, 1'b1);
          end else
            counter.range(low, high, expect_low, expect_high);
          if (data < expect_low || data > expect_high) begin
            fail($sformatf("%s read %0d, expected %0d to %0d", name, data, expect_low, expect_high));
            return 0;
          end
          return 1;
        end
        default: expected = 0;
      endcase
      if (data != expected) begin
        fail($sformatf("register %03h read %08h, expected %08h", address, data, expected));
        return 0;
      end
      return 1;
    endfunction

    // ENGINE QUERIES
    // For throughput the engine binds a tag again only when nothing of the
    // old binding is left in flight, so that the bind does not hold the port.
    function bit tag_free(int index);
      rob_tag tag;
      tag = tags[index];
      if (tag.binding == null)
        return 1;
      if (tag.binding.waiters > 0 || tag.outstanding > 0)
        return 0;
      foreach (ingress[i])
        if (ingress[i].tag == index && !ingress[i].dropped)
          return 0;
      foreach (invalidations[k])
        if (invalidations[k].covers(tag.binding.page, tag.binding.pasid))
          return 0;
      foreach (tag.paths[i])
        if (tag.paths[i].state == TAG_PENDING || tag.paths[i].flagged || tag.paths[i].owed)
          return 0;
      return 1;
    endfunction

    // A tag whose binding took effect before the given cycle and has not had
    // its translation requested yet, or -1.
    function int unrequested(longint cutoff);
      foreach (tags[t])
        if (tags[t].binding != null && tags[t].binding.asks == 0 && tags[t].binding.effect_cycle < cutoff)
          return t;
      return -1;
    endfunction

    function bit tag_translated(int index);
      rob_tag tag;
      tag = tags[index];
      if (tag.binding == null || tag.paths.size() == 0)
        return 0;
      foreach (tag.paths[i])
        if (tag.paths[i].state != TAG_VALID)
          return 0;
      return 1;
    endfunction

    function int tag_waiters(int index);
      if (tags[index].binding == null)
        return 0;
      return tags[index].binding.waiters;
    endfunction

    function bit quiet();
      return ingress.size() == 0 && outstanding.num() == 0 && invalidations.size() == 0;
    endfunction

    // END OF RUN
    function void final_check();
      rob_path kept[$];
      int shown;
      if (ingress.size() > 0)
        fail($sformatf("%0d accepted requests never left the request port, first %s", ingress.size(),
                       ingress[0].describe()));
      if (outstanding.num() > 0) begin
        fail($sformatf("%0d accepted requests were never issued", outstanding.num()));
        shown = 0;
        foreach (outstanding[id]) begin
          if (shown < 5)
            $display("ERROR:   not issued: %s (accepted cycle %0d) %s", outstanding[id].describe(),
                     outstanding[id].accept_cycle, tags[outstanding[id].tag].describe());
          shown++;
        end
      end
      if (invalidations.size() > 0)
        fail($sformatf("%0d accepted invalidations never got inv_done", invalidations.size()));
      foreach (tags[t]) begin
        kept.delete();
        foreach (tags[t].paths[i])
          if (!tags[t].paths[i].owed)
            kept.push_back(tags[t].paths[i]);
        if (tags[t].paths.size() > 0 && kept.size() == 0 && tags[t].binding.asks == 0)
          fail($sformatf("the translation of tag %0d's binding, taken at cycle %0d, was never requested: %s", t,
                         tags[t].binding.effect_cycle, tags[t].describe()));
        else if (tags[t].paths.size() > 0 && kept.size() == 0)
          fail($sformatf("tag %0d was never re-requested although it had to be: %s", t, tags[t].describe()));
        else
          tags[t].paths = kept;
      end
    endfunction
  endclass

endpackage
