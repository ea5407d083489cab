// Release, retire and rewind sequencing with the release credits and the entry credit return.
module rob_release (
  input  logic        core_clk,
  input  logic        core_rst_n,

  input  logic        rel_credit,
  input  logic        done_valid,
  input  logic        done_rewind,
  output logic        rel_valid,
  output logic        rel_marker,
  output logic        sreq_credit,

  output logic        allow,
  input  logic        buffer_busy,
  input  logic        grant_valid,
  input  logic [6:0]  grant_stream,
  input  logic [9:0]  grant_entry,
  input  logic        grant_second,

  output logic        read_valid,
  output logic [9:0]  read_entry,

  output logic        hold,
  output logic        rebuild_valid,
  output logic [6:0]  rebuild_stream,
  output logic        rebuild_head,
  output logic [9:0]  rebuild_entry,
  output logic [9:0]  rebuild_last,
  output logic        rebuild_ahead,

  output logic [6:0]  query_stream,
  input  logic [9:0]  query_last,
  input  logic [9:0]  query_first,
  input  logic        query_more,
  input  logic        query_run_valid,
  input  logic [9:0]  query_run_end,
  output logic        free_valid,
  output logic [9:0]  free_entry,
  output logic        free_tail,
  output logic        mark_valid,
  output logic [9:0]  mark_entry,
  output logic        run_clear,

  output logic        walk_valid,
  output logic [9:0]  walk_entry,
  input  logic        walk_accept,
  input  logic [9:0]  link_read_entry
);

  localparam int DEPTH = 16;

  // PORT REGISTERS
  logic       credit_q;
  logic       done_valid_q;
  logic       done_rewind_q;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      credit_q <= 1'b0;
      done_valid_q <= 1'b0;
    end else begin
      credit_q <= rel_credit;
      done_valid_q <= done_valid;
    end
  end

  always_ff @(posedge core_clk) begin
    done_rewind_q <= done_rewind;
  end

  // RELEASE RECORDS
  // One record per release in release order, kept until its notice has been handled. The record
  // tells the notice's stream, and whether the entry left from the second window slot while an
  // older entry of its stream waited.
  logic [9:0] record_entry  [DEPTH];
  logic [6:0] record_stream [DEPTH];
  logic       record_second [DEPTH];
  logic       record_rewind [DEPTH];
  logic [4:0] push_pointer;
  logic [4:0] notice_pointer;
  logic [4:0] handle_pointer;
  logic [4:0] occupied;

  assign occupied = push_pointer - handle_pointer;

  // SEQUENCER STATE
  logic       rewind_seen;
  logic       rebuilding;
  logic [3:0] rebuild_index;
  logic       marker_pending;
  logic       rebuild_step;
  logic [6:0] step_stream;
  logic       walking;
  logic       walk_arrive;
  logic [6:0] walk_stream;
  logic [9:0] walk_next;
  logic [9:0] walk_last;
  logic [3:0] credits;

  // CREDITS AND CHOICE ENABLE
  // The choice stops from the rewind notice until the flush marker has gone out, and while a
  // free waits for a refill read, which then gets the link port.
  logic rewinding;
  logic marker_go;
  logic free_blocked;
  logic free_blocked_q;

  assign rewinding = rewind_seen | (done_valid_q & done_rewind_q);
  assign marker_go = marker_pending & (credits != 4'd0);
  assign allow = (credits != 4'd0) & ~rewinding & ~free_blocked_q & (occupied != 5'(DEPTH)) & ~buffer_busy;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n)
      credits <= 4'd8;
    else
      credits <= credits + 4'(credit_q) - 4'(grant_valid | marker_go);
  end

  // RELEASE PIPELINE
  // The bank read port also fetches the tag of a rebuilt head during a rewind.
  logic read_release;
  logic read_head;
  logic read_marker;
  logic mux_valid;
  logic mux_marker;
  logic head_read;

  assign read_valid = read_release | read_head;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      read_release <= 1'b0;
      read_head <= 1'b0;
      read_marker <= 1'b0;
      mux_valid <= 1'b0;
      mux_marker <= 1'b0;
      rel_valid <= 1'b0;
      rel_marker <= 1'b0;
    end else begin
      read_release <= grant_valid;
      read_head <= head_read;
      read_marker <= marker_go;
      mux_valid <= read_release | read_marker;
      mux_marker <= read_marker;
      rel_valid <= mux_valid;
      rel_marker <= mux_marker;
    end
  end

  always_ff @(posedge core_clk) begin
    if (grant_valid)
      read_entry <= grant_entry;
    else if (head_read)
      read_entry <= record_entry[rebuild_index];
  end

  // NOTICE HANDLING
  // An entry that left from the first slot was its stream's oldest, so it is freed together
  // with the issued run behind it. One that left from the second slot joins that run.
  logic [3:0] handle_index;
  logic       handle_ready;
  logic       handle;
  logic       handle_retire;
  logic       handle_mark;
  logic       handle_rewind;
  logic       retire_now;
  logic [6:0] handle_stream;
  logic [9:0] handle_entry;

  assign handle_index = handle_pointer[3:0];
  assign handle_ready = handle_pointer != notice_pointer;
  assign handle = handle_ready & ~walking & ~rebuilding & ~marker_pending;
  assign retire_now = handle & ~record_rewind[handle_index] & ~record_second[handle_index];
  assign handle_rewind = handle & record_rewind[handle_index];
  assign handle_mark = handle & ~record_rewind[handle_index] & record_second[handle_index];

  assign mark_valid = handle_mark;
  assign mark_entry = handle_entry;

  // FREE CANDIDATE
  // An entry is never freed while its stream still has to read the entry's link word to find
  // the next one, because a freed entry can be handed out again with a new link word. For the
  // same reason the head in front of an issued run, and each entry of the run but the last,
  // is freed only once its own link word has been read.
  logic       retire_walk;
  logic       retire_blocked;

  assign retire_walk = retire_now & query_run_valid;
  assign retire_blocked = query_more & (handle_entry == query_last);
  assign handle_retire = retire_now & (retire_walk | ~retire_blocked);

  // ISSUED RUN WALK
  // Each step reads the link word of one entry, which is freed when the word returns, and the
  // word names the next step. The last entry of the run is freed without a read.
  logic [9:0] walk_step;
  logic [9:0] walk_prev;
  logic       walk_end;
  logic       step_blocked;

  assign walk_step = walk_arrive ? link_read_entry : walk_next;
  assign walk_end = walking & (walk_step == walk_last);
  assign step_blocked = query_more & (walk_step == query_last);
  assign walk_valid = walking & ~walk_end & ~step_blocked;
  assign walk_entry = walk_step;
  assign run_clear = walk_end & ~walk_arrive & ~step_blocked;

  assign free_blocked = (retire_now & ~retire_walk & retire_blocked) | (walking & step_blocked);
  assign free_valid = (retire_now & ~retire_walk & ~retire_blocked) | walk_arrive | run_clear;
  assign free_entry = walk_arrive ? walk_prev : (walking ? walk_next : handle_entry);

  // A released entry that is still the last one loaded, with nothing beyond it, is the tail.
  assign free_tail = free_valid & ~query_more & (free_entry == query_last);

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      walking <= 1'b0;
      walk_arrive <= 1'b0;
      free_blocked_q <= 1'b0;
    end else begin
      walking <= (walking & ~run_clear) | retire_walk;
      walk_arrive <= walk_valid & walk_accept;
      free_blocked_q <= free_blocked;
    end
  end

  always_ff @(posedge core_clk) begin
    if (retire_walk) begin
      walk_stream <= handle_stream;
      walk_last <= query_run_end;
      walk_next <= handle_entry;
    end else if (walking) begin
      walk_next <= walk_step;
    end
    if (walk_valid & walk_accept)
      walk_prev <= walk_step;
  end

  // QUERY STREAM
  // The record to be handled next and the stream the query port looks at are registered, so
  // that the port's stream muxes start at the clock.
  logic [3:0] next_index;
  logic [6:0] next_stream;
  logic       walk_next_cycle;

  assign next_index = handle_index + 4'(handle_retire | handle_mark);
  assign next_stream = record_stream[next_index];
  assign walk_next_cycle = (walking & ~run_clear) | retire_walk;

  always_ff @(posedge core_clk) begin
    handle_stream <= next_stream;
    handle_entry <= record_entry[next_index];
    if (rebuild_step)
      query_stream <= step_stream;
    else if (walk_next_cycle)
      query_stream <= retire_walk ? handle_stream : walk_stream;
    else
      query_stream <= next_stream;
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst_n)
      sreq_credit <= 1'b0;
    else
      sreq_credit <= free_valid;
  end

  // REWIND
  // Every record still held after the rewound one was dropped by the top. They are replayed
  // from the newest to the oldest, so the oldest dropped head of each stream is the one that
  // stays in its first window slot. A head's tag is read from its bank, so each record passes
  // two stages before it is applied.
  logic       rebuild_final;
  logic       step_last;
  logic       step_head;
  logic [9:0] step_entry;
  logic       apply_last;

  // A step waits while the entry write buffer holds data, so the head reads leave it room.
  logic rebuild_go;

  assign rebuild_go = rebuilding & ~buffer_busy;
  assign rebuild_final = rebuild_go & (rebuild_index == handle_index);
  assign head_read = rebuild_go & ~record_second[rebuild_index];

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      rewind_seen <= 1'b0;
      rebuilding <= 1'b0;
      rebuild_step <= 1'b0;
      rebuild_valid <= 1'b0;
      marker_pending <= 1'b0;
    end else begin
      rewind_seen <= rewinding & ~marker_go;
      rebuilding <= (rebuilding & ~rebuild_final) | handle_rewind;
      rebuild_step <= rebuild_go;
      rebuild_valid <= rebuild_step;
      marker_pending <= (marker_pending & ~marker_go) | (rebuild_valid & apply_last);
    end
  end

  always_ff @(posedge core_clk) begin
    if (handle_rewind)
      rebuild_index <= push_pointer[3:0] - 4'd1;
    else if (rebuild_go)
      rebuild_index <= rebuild_index - 4'd1;
  end

  always_ff @(posedge core_clk) begin
    step_last <= rebuild_final;
    step_stream <= record_stream[rebuild_index];
    step_head <= ~record_second[rebuild_index];
    step_entry <= record_entry[rebuild_index];
    apply_last <= step_last;
    rebuild_stream <= step_stream;
    rebuild_head <= step_head;
    rebuild_entry <= step_entry;
  end

  // The refill continues after the issued run, or after the rebuilt head when there is none.
  assign rebuild_last = query_run_valid ? query_run_end : (rebuild_head ? rebuild_entry : query_first);
  assign rebuild_ahead = query_more | (rebuild_last != query_last);

  // Refill reads stop while the windows are rebuilt, and in the cycle before, so that no
  // read returns into a rebuilt window.
  assign hold = handle_rewind | rebuilding | rebuild_step | rebuild_valid;

  // RECORD POINTERS
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      push_pointer <= '0;
      notice_pointer <= '0;
      handle_pointer <= '0;
    end else if (rebuild_final) begin
      push_pointer <= handle_pointer;
      notice_pointer <= handle_pointer;
    end else begin
      push_pointer <= push_pointer + 5'(grant_valid);
      notice_pointer <= notice_pointer + 5'(done_valid_q);
      handle_pointer <= handle_pointer + 5'(handle_retire | handle_mark);
    end
  end

  always_ff @(posedge core_clk) begin
    if (grant_valid) begin
      record_entry[push_pointer[3:0]] <= grant_entry;
      record_stream[push_pointer[3:0]] <= grant_stream;
      record_second[push_pointer[3:0]] <= grant_second;
    end
    if (done_valid_q)
      record_rewind[notice_pointer[3:0]] <= done_rewind_q;
  end

  // CHECKS
  assert property (@(posedge core_clk) disable iff (!core_rst_n)
    done_valid_q |-> notice_pointer != push_pointer);

  assert property (@(posedge core_clk) disable iff (!core_rst_n)
    credits <= 4'd8);

  assert property (@(posedge core_clk) disable iff (!core_rst_n)
    grant_valid |-> allow);

endmodule
