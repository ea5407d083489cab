// Per-stream window of the two oldest entries, tail and issued run, with the window refill.
module rob_stream_table #(
  parameter int STREAMS = 64
) (
  input  logic               core_clk,
  input  logic               core_rst_n,

  input  logic [STREAMS-1:0] stream_enable,
  input  logic [STREAMS-1:0] stream_relaxed,

  output logic [STREAMS-1:0] eligible,
  input  logic               grant_valid,
  input  logic [STREAMS-1:0] grant,
  input  logic [6:0]         grant_stream,
  output logic [9:0]         grant_entry,
  output logic               grant_second,

  input  logic               append_valid,
  input  logic [6:0]         append_stream,
  input  logic [9:0]         append_entry,
  input  logic [7:0]         append_tag,
  input  logic               append_fault,
  input  logic               append_translated,
  output logic               link_write_valid,
  output logic [9:0]         link_write_entry,
  output logic [18:0]        link_write_data,

  input  logic               set_valid,
  input  logic [7:0]         set_id,

  output logic               chase_valid,
  output logic [9:0]         chase_entry,
  input  logic               chase_accept,
  input  logic [18:0]        link_read_data,
  output logic [7:0]         lookup_tag,
  input  logic               lookup_translated,

  input  logic               hold,
  input  logic               rebuild_valid,
  input  logic [6:0]         rebuild_stream,
  input  logic               rebuild_head,
  input  logic [9:0]         rebuild_entry,
  input  logic [7:0]         rebuild_tag,
  input  logic               rebuild_fault,
  input  logic [9:0]         rebuild_last,
  input  logic               rebuild_ahead,

  input  logic [6:0]         query_stream,
  output logic [9:0]         query_last,
  output logic [9:0]         query_first,
  output logic               query_more,
  output logic               query_run_valid,
  output logic [9:0]         query_run_end,
  input  logic               free_tail,
  input  logic               mark_valid,
  input  logic [9:0]         mark_entry,
  input  logic               run_clear
);

  // WINDOW, TAIL AND RUN PER STREAM
  // The second window slot keeps its entry index when it is empty: that index is the last entry
  // loaded into the window, whose link word names the next one. The ahead bit is set while the
  // tail lies beyond that entry.
  logic [STREAMS-1:0] w0_valid;
  logic [STREAMS-1:0] w0_ready;
  logic [9:0]         w0_entry [STREAMS];
  logic [7:0]         w0_tag   [STREAMS];
  logic [STREAMS-1:0] w1_valid;
  logic [STREAMS-1:0] w1_ready;
  logic [9:0]         w1_entry [STREAMS];
  logic [7:0]         w1_tag   [STREAMS];
  logic [9:0]         tail     [STREAMS];
  logic [STREAMS-1:0] empty;
  logic [STREAMS-1:0] ahead;
  logic [STREAMS-1:0] run_valid;
  logic [9:0]         run_end  [STREAMS];

  // Refill read issued last cycle
  logic               arrive_valid;
  logic [6:0]         arrive_stream;

  // ONE-HOT READ PORTS
  function automatic logic [9:0] pick_entry(input logic [STREAMS-1:0] select,
                                            input logic [9:0] values [STREAMS]);
    logic [STREAMS-1:0] column;
    logic [9:0]         result;
    for (int i = 0; i < 10; i++) begin
      for (int s = 0; s < STREAMS; s++)
        column[s] = values[s][i];
      result[i] = |(select & column);
    end
    return result;
  endfunction

  function automatic logic [6:0] index_of(input logic [STREAMS-1:0] select);
    logic [STREAMS-1:0] column;
    logic [6:0]         result;
    for (int i = 0; i < 7; i++) begin
      for (int s = 0; s < STREAMS; s++)
        column[s] = s[i];
      result[i] = |(select & column);
    end
    return result;
  endfunction

  // First set bit, with prefix ORs of doubling span inside groups of eight and across them
  localparam int GROUPS = (STREAMS + 7) / 8;

  function automatic logic [STREAMS-1:0] first_set(input logic [STREAMS-1:0] bits);
    logic [GROUPS*8-1:0] in_group;
    logic [GROUPS-1:0]   across;
    logic [STREAMS-1:0]  below;
    in_group = (GROUPS*8)'(bits);
    for (int span = 1; span < 8; span *= 2)
      for (int i = GROUPS*8 - 1; i >= 0; i--)
        if (i % 8 >= span)
          in_group[i] = in_group[i] | in_group[i - span];
    for (int g = 0; g < GROUPS; g++)
      across[g] = in_group[g*8 + 7];
    for (int span = 1; span < GROUPS; span *= 2)
      for (int g = GROUPS - 1; g >= span; g--)
        across[g] = across[g] | across[g - span];
    for (int i = 0; i < STREAMS; i++)
      below[i] = ((i % 8 != 0) && in_group[i - 1]) || ((i >= 8) && across[i / 8 - 1]);
    return bits & ~below;
  endfunction

  // STREAM DECODE
  logic [STREAMS-1:0] arrive_here;
  logic [STREAMS-1:0] append_here;
  logic [STREAMS-1:0] rebuild_here;
  logic [STREAMS-1:0] query_here;
  logic [STREAMS-1:0] more;
  logic [STREAMS-1:0] take_second;
  logic [STREAMS-1:0] empty_now;

  always_comb begin
    for (int s = 0; s < STREAMS; s++) begin
      arrive_here[s] = arrive_valid & (arrive_stream == 7'(s));
      append_here[s] = append_valid & (append_stream == 7'(s));
      rebuild_here[s] = rebuild_valid & (rebuild_stream == 7'(s));
      query_here[s] = query_stream == 7'(s);
      more[s] = ahead[s] & ~empty[s];
      take_second[s] = ~(w0_valid[s] & w0_ready[s]);
    end
  end

  always_comb begin
    for (int s = 0; s < STREAMS; s++)
      empty_now[s] = empty[s] | (free_tail & (query_stream == 7'(s)));
  end

  // LOAD BUSES
  // Bus A carries the refill read data, or a rebuilt head during a rewind. Bus B carries an
  // entry appended to an empty stream, which has no link word to be found through. A fault
  // does not wait for its tag.
  logic [9:0] bus_a_entry;
  logic [7:0] bus_a_tag;
  logic       bus_a_ready;
  logic       bus_b_ready;

  assign bus_a_entry = rebuild_valid ? rebuild_entry : link_read_data[9:0];
  assign bus_a_tag = rebuild_valid ? rebuild_tag : link_read_data[17:10];
  assign lookup_tag = bus_a_tag;
  assign bus_a_ready = (rebuild_valid ? rebuild_fault : link_read_data[18]) | lookup_translated;
  assign bus_b_ready = append_fault | append_translated;

  // GRANTED ENTRY
  assign grant_entry = pick_entry(grant & ~take_second, w0_entry) | pick_entry(grant & take_second, w1_entry);

  assign grant_second = |(grant & take_second);

  // ARRIVING STREAM
  logic [9:0] arrive_tail;
  logic       arrive_w0_valid;
  logic       arrive_more;

  assign arrive_tail = pick_entry(arrive_here, tail);
  assign arrive_w0_valid = |(arrive_here & w0_valid);

  assign arrive_more = link_read_data[9:0] != arrive_tail;

  // REFILL READ
  // The granted stream reads first, with the address taken straight from the link read data
  // when its previous read returns in this cycle. Next, a stream whose read returns into an
  // empty window goes on. Otherwise the first stream that still needs an entry reads.
  logic [STREAMS-1:0] need;
  logic [STREAMS-1:0] slow_pick;
  logic [9:0]         granted_last;
  logic [9:0]         slow_last;
  logic [6:0]         slow_stream;
  logic               grant_arrive;
  logic               fast_valid;
  logic               continue_valid;
  logic               slow_valid;
  logic [6:0]         chase_stream;

  always_comb begin
    for (int s = 0; s < STREAMS; s++)
      need[s] = (~w0_valid[s] | ~w1_valid[s]) & more[s] & ~arrive_here[s];
  end

  assign slow_pick = first_set(need);
  assign grant_arrive = |(grant & arrive_here);
  assign fast_valid = grant_valid & ~hold & (grant_arrive ? arrive_more : |(grant & more));
  assign continue_valid = arrive_valid & ~grant_arrive & ~arrive_w0_valid & arrive_more & ~hold;
  assign slow_valid = (|need) & ~hold;
  assign granted_last = pick_entry(grant, w1_entry);
  assign slow_last = pick_entry(slow_pick, w1_entry);
  assign slow_stream = index_of(slow_pick);

  assign chase_valid = fast_valid | continue_valid | slow_valid;
  assign chase_entry = fast_valid ? (grant_arrive ? link_read_data[9:0] : granted_last) :
                       (continue_valid ? link_read_data[9:0] : slow_last);
  assign chase_stream = fast_valid ? grant_stream : (continue_valid ? arrive_stream : slow_stream);

  always_ff @(posedge core_clk) begin
    if (!core_rst_n)
      arrive_valid <= 1'b0;
    else
      arrive_valid <= chase_valid & chase_accept;
  end

  always_ff @(posedge core_clk) begin
    arrive_stream <= chase_stream;
  end

  // WINDOW NEXT STATE
  // The grant removes one slot, a load fills the first free slot, and the eligible bit is
  // formed from the result, all in the choice cycle, so a stream is never granted twice for
  // one entry. Slots compare their tag with completions only. A purge that clears a tag behind
  // a ready slot is caught by the tag check at issue, whose rewind reloads the slot.
  logic [STREAMS-1:0] w0_valid_next;
  logic [STREAMS-1:0] w0_ready_next;
  logic [9:0]         w0_entry_next [STREAMS];
  logic [7:0]         w0_tag_next   [STREAMS];
  logic [STREAMS-1:0] w1_valid_next;
  logic [STREAMS-1:0] w1_ready_next;
  logic [9:0]         w1_entry_next [STREAMS];
  logic [7:0]         w1_tag_next   [STREAMS];
  logic [STREAMS-1:0] load_a;
  logic [STREAMS-1:0] load_b;

  always_comb begin
    for (int s = 0; s < STREAMS; s++) begin
      logic ready0;
      logic ready1;
      logic shift;

      ready0 = w0_ready[s] | (set_valid & (w0_tag[s] == set_id));
      ready1 = w1_ready[s] | (set_valid & (w1_tag[s] == set_id));
      shift = grant[s] & ~take_second[s];

      load_a[s] = arrive_here[s];
      load_b[s] = append_here[s] & empty_now[s];

      if (rebuild_here[s]) begin
        w0_valid_next[s] = 1'b1;
        w0_entry_next[s] = rebuild_head ? bus_a_entry : w0_entry[s];
        w0_tag_next[s] = rebuild_head ? bus_a_tag : w0_tag[s];
        w0_ready_next[s] = rebuild_head ? bus_a_ready : ready0;
        w1_valid_next[s] = 1'b0;
        w1_entry_next[s] = rebuild_last;
      end else if (load_b[s]) begin
        w0_valid_next[s] = 1'b1;
        w0_entry_next[s] = append_entry;
        w0_tag_next[s] = append_tag;
        w0_ready_next[s] = bus_b_ready;
        w1_valid_next[s] = 1'b0;
        w1_entry_next[s] = append_entry;
      end else if (load_a[s] & ~(shift ? w1_valid[s] : w0_valid[s])) begin
        w0_valid_next[s] = 1'b1;
        w0_entry_next[s] = bus_a_entry;
        w0_tag_next[s] = bus_a_tag;
        w0_ready_next[s] = bus_a_ready;
        w1_valid_next[s] = 1'b0;
        w1_entry_next[s] = bus_a_entry;
      end else begin
        w0_valid_next[s] = shift ? w1_valid[s] : w0_valid[s];
        w0_entry_next[s] = shift ? w1_entry[s] : w0_entry[s];
        w0_tag_next[s] = shift ? w1_tag[s] : w0_tag[s];
        w0_ready_next[s] = shift ? ready1 : ready0;
        w1_valid_next[s] = (w1_valid[s] & ~grant[s]) | load_a[s];
        w1_entry_next[s] = load_a[s] ? bus_a_entry : w1_entry[s];
      end
      w1_tag_next[s] = load_a[s] ? bus_a_tag : w1_tag[s];
      w1_ready_next[s] = load_a[s] ? bus_a_ready : ready1;
    end
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      w0_valid <= '0;
      w1_valid <= '0;
      eligible <= '0;
    end else begin
      w0_valid <= w0_valid_next;
      w1_valid <= w1_valid_next;
      eligible <= stream_enable & ((w0_valid_next & w0_ready_next) |
                                   (stream_relaxed & w1_valid_next & w1_ready_next));
    end
  end

  always_ff @(posedge core_clk) begin
    w0_ready <= w0_ready_next;
    w1_ready <= w1_ready_next;
    for (int s = 0; s < STREAMS; s++) begin
      w0_entry[s] <= w0_entry_next[s];
      w0_tag[s] <= w0_tag_next[s];
      w1_entry[s] <= w1_entry_next[s];
      w1_tag[s] <= w1_tag_next[s];
    end
  end

  // AHEAD BIT
  always_ff @(posedge core_clk) begin
    for (int s = 0; s < STREAMS; s++) begin
      if (append_here[s])
        ahead[s] <= ~empty_now[s];
      else if (arrive_here[s])
        ahead[s] <= arrive_more;
      else if (rebuild_here[s])
        ahead[s] <= rebuild_ahead;
    end
  end

  // TAIL AND APPEND LINK
  // The old tail's link word names the new entry unless the stream had no entry left, in which
  // case the old tail may already belong to another stream. A tail freed in this very cycle
  // still takes the write: it cannot be handed out before the write is queued, and its bank's
  // queue keeps order.
  logic       append_empty;
  logic [9:0] append_tail;

  assign append_empty = |(append_here & empty);
  assign append_tail = pick_entry(append_here, tail);

  assign link_write_valid = append_valid & ~append_empty;
  assign link_write_entry = append_tail;
  assign link_write_data = {append_fault, append_tag, append_entry};

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      empty <= '1;
    end else begin
      for (int s = 0; s < STREAMS; s++)
        empty[s] <= ~append_here[s] & empty_now[s];
    end
  end

  always_ff @(posedge core_clk) begin
    for (int s = 0; s < STREAMS; s++)
      if (append_here[s])
        tail[s] <= append_entry;
  end

  // ISSUED RUN
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      run_valid <= '0;
    end else begin
      for (int s = 0; s < STREAMS; s++) begin
        if (mark_valid & query_here[s])
          run_valid[s] <= 1'b1;
        else if (run_clear & query_here[s])
          run_valid[s] <= 1'b0;
      end
    end
  end

  always_ff @(posedge core_clk) begin
    for (int s = 0; s < STREAMS; s++)
      if (mark_valid & query_here[s])
        run_end[s] <= mark_entry;
  end

  // QUERY PORT
  assign query_last = pick_entry(query_here, w1_entry);
  assign query_first = pick_entry(query_here, w0_entry);
  assign query_more = |(query_here & more);
  assign query_run_valid = |(query_here & run_valid);
  assign query_run_end = pick_entry(query_here, run_end);

  // CHECKS
  assert property (@(posedge core_clk) disable iff (!core_rst_n)
    append_valid |-> append_stream < 7'(STREAMS));

  assert property (@(posedge core_clk) disable iff (!core_rst_n)
    ((load_a | load_b) & w1_valid & ~grant) == '0);

  assert property (@(posedge core_clk) disable iff (!core_rst_n)
    rebuild_valid && !rebuild_head |-> (rebuild_here & w0_valid) != '0);

  assert property (@(posedge core_clk) disable iff (!core_rst_n)
    arrive_valid |-> !rebuild_valid);

endmodule
