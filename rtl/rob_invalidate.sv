// Invalidation queue, epoch counter and the circular walker that purges matching tags.
module rob_invalidate (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         ports_open,

  input  logic         inv_valid,
  input  logic [95:0]  inv_data,
  output logic         inv_ready,
  output logic         inv_done,

  input  logic         rerequest_wants,
  input  logic [7:0]   rerequest_tag,
  output logic         rerequest_grant,

  output logic [1:0]   address_read_enable,
  output logic [13:0]  address_read_index,
  input  logic [127:0] address_read_data,

  output logic [6:0]   live_lookup_index,
  input  logic [1:0]   live_lookup,

  input  logic         bind_valid,
  input  logic [7:0]   bind_tag,

  output logic         purge_valid,
  output logic [7:0]   purge_tag,

  output logic [15:0]  epoch,
  output logic         epoch_advance,
  output logic         walker_busy,
  output logic [2:0]   queued
);

  logic        port_valid;
  logic        port_ready_seen;
  logic [95:0] port_data;
  logic        join_walk;

  logic [3:0]  entry_valid;
  logic [43:0] entry_page [4];
  logic [19:0] entry_pasid [4];
  logic [31:0] entry_mask [4];
  logic [3:0]  entry_write;
  logic [3:0]  entry_clk;
  logic [7:0]  reads_left [4];
  logic [3:0]  walked;
  logic [1:0]  head;
  logic [1:0]  tail;
  logic [2:0]  count;
  logic [2:0]  count_next;
  logic        finish;

  logic [3:0]  active;
  logic [3:0]  last;
  logic [6:0]  walk_position;
  logic [1:0]  yield_slot;
  logic        walker_wants;
  logic        walker_read;

  logic        compare_valid;
  logic [6:0]  compare_position;
  logic [3:0]  compare_active;
  logic [3:0]  compare_last;
  logic [1:0]  compare_rebound;
  logic [1:0]  word_match;
  logic [1:0]  word_rebound;

  logic [1:0]  result_match [2];
  logic [6:0]  result_position [2];
  logic [3:0]  result_last [2];
  logic [1:0]  result_rebound [2];
  logic        write_slot;
  logic [1:0]  result_count;
  logic        result_read;
  logic        result_write;
  logic        result_valid;
  logic [1:0]  head_match;
  logic        second_word;
  logic        result_pop;
  logic        purge_first;
  logic        purge_second;

  // PORT REGISTERS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      port_valid <= 1'b0;
      port_ready_seen <= 1'b0;
    end else begin
      port_valid <= inv_valid;
      port_ready_seen <= inv_ready;
    end
  end

  always_ff @(posedge clk) begin
    port_data <= inv_data;
  end

  // An accepted invalidation joins the walk in the next cycle. Ready reserves
  // a queue slot for each one that may still arrive, because an invalidation
  // that had to wait for a slot could not finish within one walk.
  assign join_walk = port_valid & port_ready_seen;
  assign finish = entry_valid[head] & walked[head];
  assign count_next = count + {2'd0, join_walk} - {2'd0, finish};

  always_ff @(posedge clk) begin
    if (!rst_n)
      inv_ready <= 1'b0;
    else
      inv_ready <= ports_open & ((count_next + {2'd0, inv_ready}) <= 3'd3);
  end

  // QUEUE
  always_comb begin
    for (int i = 0; i < 4; i++) begin
      active[i] = entry_valid[i] & (reads_left[i] != 8'd0);
      last[i] = entry_valid[i] & (reads_left[i] == 8'd1);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_valid <= '0;
      walked <= '0;
      head <= '0;
      tail <= '0;
      count <= '0;
      epoch <= '0;
      inv_done <= 1'b0;
      for (int i = 0; i < 4; i++)
        reads_left[i] <= '0;
    end else begin
      count <= count_next;
      inv_done <= finish;
      if (join_walk) begin
        tail <= tail + 2'd1;
        epoch <= epoch + 16'd1;
      end
      if (finish)
        head <= head + 2'd1;
      for (int i = 0; i < 4; i++) begin
        if (entry_write[i]) begin
          entry_valid[i] <= 1'b1;
          walked[i] <= 1'b0;
          reads_left[i] <= 8'd128;
        end else begin
          if (finish & (head == 2'(i)))
            entry_valid[i] <= 1'b0;
          if (result_pop & result_last[result_read][i])
            walked[i] <= 1'b1;
          if (walker_read & active[i])
            reads_left[i] <= reads_left[i] - 8'd1;
        end
      end
    end
  end

  for (genvar i = 0; i < 4; i++) begin : g_entry
    assign entry_write[i] = join_walk & (tail == 2'(i));

    rob_clock_gate u_gate (
      .clk         (clk),
      .enable      (entry_write[i]),
      .test_enable (scan_en),
      .gated_clk   (entry_clk[i])
    );

    logic [95:0] entry_data;

    always_ff @(posedge entry_clk[i]) begin
      entry_data <= port_data;
    end

    assign entry_page[i] = entry_data[43:0];
    assign entry_pasid[i] = entry_data[63:44];
    assign entry_mask[i] = entry_data[95:64];
  end

  assign epoch_advance = join_walk;
  assign walker_busy = |entry_valid;
  assign queued = count;

  // READ PORT SHARING
  // The walker stops reading while the purge stage has no room for another
  // step. Every fourth cycle the re-request builder has the port first.
  assign walker_wants = (|active) & ((result_count - {1'b0, result_pop} + {1'b0, compare_valid}) < 2'd2);
  assign rerequest_grant = rerequest_wants & (!walker_wants | (yield_slot == 2'd3));
  assign walker_read = walker_wants & !rerequest_grant;

  always_comb begin
    if (rerequest_grant) begin
      address_read_enable[0] = !rerequest_tag[7];
      address_read_enable[1] = rerequest_tag[7];
      address_read_index = {2{rerequest_tag[6:0]}};
    end else begin
      address_read_enable = {2{walker_read}};
      address_read_index = {2{walk_position}};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      walk_position <= '0;
      yield_slot <= '0;
      compare_valid <= 1'b0;
    end else begin
      yield_slot <= yield_slot + 2'd1;
      compare_valid <= walker_read;
      if (walker_read)
        walk_position <= walk_position + 7'd1;
    end
  end

  // REBINDING
  // A tag bound in the cycle of its address read or later was compared on
  // its old binding, so its purge is dropped. The new binding's translation is
  // requested after the bind, which no invalidation queued now covers.
  function automatic logic [1:0] bound_at(logic bound, logic [7:0] tag, logic [6:0] position);
    bound_at[0] = bound & (tag == {1'b0, position});
    bound_at[1] = bound & (tag == {1'b1, position});
  endfunction

  always_ff @(posedge clk) begin
    compare_position <= walk_position;
    compare_active <= active;
    compare_last <= last;
    compare_rebound <= bound_at(bind_valid, bind_tag, walk_position);
  end

  // COMPARE
  // Each word is {pasid, page}. Page bits 43:32 are always compared.
  assign live_lookup_index = compare_position;

  always_comb begin
    for (int w = 0; w < 2; w++) begin
      word_match[w] = 1'b0;
      for (int i = 0; i < 4; i++) begin
        if (compare_active[i]
            & (address_read_data[64*w+44 +: 20] == entry_pasid[i])
            & (address_read_data[64*w+32 +: 12] == entry_page[i][43:32])
            & (((address_read_data[64*w +: 32] ^ entry_page[i][31:0]) & ~entry_mask[i]) == 32'd0))
          word_match[w] = 1'b1;
      end
      word_match[w] = word_match[w] & live_lookup[w];
    end
  end

  assign word_rebound = compare_rebound | bound_at(bind_valid, bind_tag, compare_position);

  // PURGE STAGE
  assign result_write = compare_valid;
  assign write_slot = result_read ^ (result_count == 2'd1);
  assign result_valid = result_count != 2'd0;
  assign head_match = result_match[result_read] & ~result_rebound[result_read] & ~bound_at(bind_valid, bind_tag, result_position[result_read]);
  assign purge_first = !second_word & head_match[0];
  assign purge_second = head_match[1] & (second_word | !head_match[0]);
  assign result_pop = result_valid & !(purge_first & head_match[1]);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      result_count <= '0;
      result_read <= 1'b0;
      second_word <= 1'b0;
    end else begin
      result_count <= result_count + {1'b0, result_write} - {1'b0, result_pop};
      if (result_pop)
        result_read <= ~result_read;
      second_word <= result_valid & !result_pop;
    end
  end

  always_ff @(posedge clk) begin
    if (result_write) begin
      result_match[write_slot] <= word_match;
      result_position[write_slot] <= compare_position;
      result_last[write_slot] <= compare_last;
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < 2; i++)
      if (result_write & (write_slot == 1'(i)))
        result_rebound[i] <= word_rebound;
      else
        result_rebound[i] <= result_rebound[i] | bound_at(bind_valid, bind_tag, result_position[i]);
  end

  // When both words of a step match, word 0 is purged first and word 1 in the
  // following cycle.
  assign purge_valid = result_valid & (purge_first | purge_second);
  assign purge_tag = {!purge_first, result_position[result_read]};

  // CHECKS
  queue_never_overflows: assert property (@(posedge clk) disable iff (!rst_n) !join_walk || (count != 3'd4));

endmodule
