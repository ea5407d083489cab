// Request port, request checks, steering to the slices, bind handling and waiter counting.
module rob_ingress #(
  parameter int STREAMS = 48
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         ports_open,

  input  logic         req_valid,
  input  logic [159:0] req_data,
  output logic         req_ready,

  output logic [3:0]   sreq_valid,
  output logic [85:0]  sreq_data,
  input  logic [3:0]   sreq_credit,

  output logic [7:0]   head_tag,
  input  logic         head_bound,
  input  logic [6:0]   head_waiters,
  input  logic         decrement,
  input  logic [7:0]   decrement_tag,
  input  logic         head_pending,

  output logic         bind_send,
  output logic         waiter_increment,
  output logic [6:0]   waiter_value,
  output logic         bind_valid,
  output logic         request_valid,
  output logic [7:0]   event_tag,
  output logic [63:0]  bind_word,

  input  logic         purge_active,

  output logic         drop_event
);

  localparam int STREAM_SLOTS = 4 * STREAMS;
  localparam int ENTRY_BITS = 154;

  logic         port_valid;
  logic [159:0] port_data;
  logic         port_ready_seen;
  logic         port_item;

  logic [63:0]  port_va;
  logic [8:0]   port_stream;
  logic [6:0]   port_length;
  logic         port_fault;
  logic         port_drop;
  logic [12:0]  port_end;
  logic [ENTRY_BITS-1:0] port_entry;  // {page, pasid, slice, drop, bind, slice request}

  logic [ENTRY_BITS-1:0] fifo_entry [2];
  logic [1:0]   slot_clk;
  logic [1:0]   fifo_count;
  logic         fifo_read_slot;
  logic         fifo_write_slot;
  logic         fifo_push;
  logic         fifo_pop;
  logic [1:0]   fifo_count_next;
  logic         fifo_empty;

  logic [ENTRY_BITS-1:0] head;
  logic         head_valid;
  logic [1:0]   head_slice;
  logic         head_drop;
  logic         head_bind;
  logic         head_checks_failed;
  logic         head_fault;

  logic [10:0]  credit_count [4];
  logic [3:0]   credit_return;
  logic [3:0]   credit_available;
  logic [3:0]   sent_to;
  logic         credit_ok;
  logic         counted_ahead;
  logic         bound;
  logic         translation_owed;
  logic         waiters_zero;
  logic         waiters_full;
  logic [6:0]   waiters_after;
  logic         bind_blocked;
  logic         hold;
  logic         take;
  logic         send;

  // PORT REGISTERS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      port_valid <= 1'b0;
      port_ready_seen <= 1'b0;
      credit_return <= '0;
    end else begin
      port_valid <= req_valid;
      port_ready_seen <= req_ready;
      credit_return <= sreq_credit;
    end
  end

  always_ff @(posedge clk) begin
    port_data <= req_data;
  end

  assign port_item = port_valid & port_ready_seen;

  // REQUEST CHECKS
  // A request without bind on a tag never bound since reset is also a fault,
  // found at the head from the tag state.
  assign port_va = port_data[63:0];
  assign port_stream = port_data[92:84];
  assign port_length = port_data[108:102];
  assign port_end = {1'b0, port_va[11:0]} + {6'b0, port_length};
  assign port_drop = port_stream >= 9'(STREAM_SLOTS);
  assign port_fault = (|port_va[63:56]) | (port_length == 7'd0) | (port_length > 7'd64) | (port_end > 13'd4096);

  assign port_entry = {port_va[55:12],
                       port_data[83:64],
                       port_stream[1:0],
                       port_drop,
                       port_data[101],
                       port_stream[8:2],
                       port_data[100:93],
                       port_fault,
                       port_va[11:0],
                       port_length,
                       port_data[126:109],
                       port_data[142:127],
                       port_data[145:143],
                       port_data[148:146],
                       port_data[159:149]};

  // INPUT BUFFER
  // The head tag starts the longest path of the port, so it has a select of
  // its own.
  assign head = fifo_empty ? port_entry : fifo_entry[fifo_read_slot];
  assign head_valid = !fifo_empty | port_item;
  assign head_tag = fifo_empty ? port_data[100:93] : fifo_entry[fifo_read_slot][78:71];
  assign head_checks_failed = head[70];
  assign head_fault = head_checks_failed | (!head_bind & !bound);
  assign head_bind = head[86];
  assign head_drop = head[87];
  assign head_slice = head[89:88];

  assign fifo_push = port_item & (!fifo_empty | hold);
  assign fifo_pop = take & !fifo_empty;
  assign fifo_count_next = fifo_count + {1'b0, fifo_push} - {1'b0, fifo_pop};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fifo_count <= '0;
      fifo_empty <= 1'b1;
      fifo_read_slot <= 1'b0;
      fifo_write_slot <= 1'b0;
    end else begin
      fifo_count <= fifo_count_next;
      fifo_empty <= fifo_count_next == 2'd0;
      if (fifo_pop)
        fifo_read_slot <= ~fifo_read_slot;
      if (fifo_push)
        fifo_write_slot <= ~fifo_write_slot;
    end
  end

  for (genvar i = 0; i < 2; i++) begin : g_slot
    rob_clock_gate u_gate (
      .clk         (clk),
      .enable      (fifo_push & (fifo_write_slot == 1'(i))),
      .test_enable (scan_en),
      .gated_clk   (slot_clk[i])
    );

    logic [ENTRY_BITS-1:0] slot_data;

    always_ff @(posedge slot_clk[i]) begin
      slot_data <= port_entry;
    end

    assign fifo_entry[i] = slot_data;
  end

  // A request accepted now is in the port register next cycle, so ready
  // leaves room for it and for one more accepted while ready is still high.
  always_ff @(posedge clk) begin
    if (!rst_n)
      req_ready <= 1'b0;
    else
      req_ready <= ports_open & ((fifo_count_next == 2'd0) | ((fifo_count_next == 2'd1) & !req_ready));
  end

  // STEERING AND HOLDS
  // The table and the waiter counts take the previous decision only at the
  // end of this cycle, so it is forwarded here. A decrement in this cycle is
  // left out, which can only hold a request one cycle longer.
  assign counted_ahead = waiter_increment & (event_tag == head_tag);
  assign bound = head_bound | (bind_valid & (event_tag == head_tag));
  assign translation_owed = head_pending | (bind_valid & (event_tag == head_tag));
  assign credit_ok = credit_available[head_slice];
  assign waiters_zero = (head_waiters == 7'd0) & !counted_ahead;
  assign waiters_full = (head_waiters == 7'd127) | ((head_waiters == 7'd126) & counted_ahead);

  // A bind waits until the old binding has no waiters and no translation owed
  // by the host, because the new binding's translation request leaves only
  // once the bind has taken effect. It also waits for a purge, which owns the
  // clear broadcast this cycle.
  assign bind_blocked = !waiters_zero | translation_owed | purge_active;
  assign hold = !head_drop & ((head_bind & bind_blocked) | (!head_fault & waiters_full) | !credit_ok);
  assign take = head_valid & !hold;
  assign send = take & !head_drop;
  assign bind_send = send & head_bind;
  assign drop_event = take & head_drop;

  // TABLE AND WAITER EVENTS
  // The count a raise writes is prepared here from the lookup, with the
  // updates that land at the end of this cycle.
  assign waiters_after = head_waiters + {6'd0, counted_ahead} - {6'd0, decrement & (decrement_tag == head_tag)} + 7'd1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      waiter_increment <= 1'b0;
      bind_valid <= 1'b0;
      request_valid <= 1'b0;
    end else begin
      waiter_increment <= send & !head_fault;
      bind_valid <= bind_send;
      request_valid <= send & !head_bind & !head_fault;
    end
  end

  always_ff @(posedge clk) begin
    event_tag <= head_tag;
    waiter_value <= waiters_after;
    bind_word <= {head[109:90], head[153:110]};
  end

  // SLICE REQUEST REGISTERS
  always_comb begin
    for (int s = 0; s < 4; s++)
      sent_to[s] = send & (head_slice == 2'(s));
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      sreq_valid <= '0;
    else
      sreq_valid <= sent_to;
  end

  always_ff @(posedge clk) begin
    sreq_data <= {head[85:71], head_fault, head[69:0]};
  end

  // ENTRY CREDITS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int s = 0; s < 4; s++)
        credit_count[s] <= 11'd1024;
      credit_available <= '1;
    end else begin
      for (int s = 0; s < 4; s++) begin
        if (sent_to[s] & !credit_return[s])
          credit_count[s] <= credit_count[s] - 11'd1;
        else if (!sent_to[s] & credit_return[s])
          credit_count[s] <= credit_count[s] + 11'd1;
        credit_available[s] <= credit_return[s] | (credit_count[s] > 11'd1) | ((credit_count[s] == 11'd1) & !sent_to[s]);
      end
    end
  end

  // CHECKS
  no_push_when_full: assert property (@(posedge clk) disable iff (!rst_n) !fifo_push || (fifo_count != 2'd2));

endmodule
