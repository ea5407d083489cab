// Release FIFOs of the four slices, round-robin merge and the physical-page read.
module rob_merge (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic [3:0]   rel_valid,
  input  logic [3:0]   rel_marker,
  input  logic [383:0] rel_data,
  output logic [3:0]   rel_credit,

  input  logic         purge_valid,
  input  logic [7:0]   purge_tag,
  input  logic         epoch_advance,
  input  logic [3:0]   flush,
  input  logic         dispatch_allowed,

  input  logic         completion_valid,
  input  logic [7:0]   completion_tag,
  output logic         translation_read,
  output logic [7:0]   translation_read_tag,

  output logic         dispatch,
  output logic         stage_valid,
  output logic [1:0]   stage_slice,
  output logic [95:0]  stage_data,
  output logic         stage_stale,
  output logic         stage_raced
);

  localparam int DEPTH = 8;

  logic [3:0]   port_valid;
  logic [3:0]   port_marker;
  logic [95:0]  port_data [4];  // {entry, stream_local, tag, fault, request fields}
  logic [3:0]   port_purge_hit;

  logic [95:0]  fifo_data [4][DEPTH];
  logic [DEPTH-1:0] slot_write [4];
  logic [DEPTH-1:0] slot_clk [4];
  logic [DEPTH-1:0] fifo_stale [4];
  logic [DEPTH-1:0] fifo_drop [4];
  logic [DEPTH-1:0] fifo_purge_hit [4];
  logic [2:0]   write_pointer [4];
  logic [2:0]   read_pointer [4];
  logic [3:0][3:0] count;
  logic [3:0]   flushing;

  logic [3:0]   head_valid;
  logic [3:0]   head_drop;
  logic [95:0]  head_data [4];
  logic [3:0]   head_stale;
  logic [3:0]   eligible;
  logic [3:0]   grant;
  logic [3:0]   pop;
  logic [1:0]   last_grant;
  logic [1:0]   chosen;
  logic         any_grant;
  logic [95:0]  chosen_data;

  // PORT REGISTERS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      port_valid <= '0;
      port_marker <= '0;
    end else begin
      port_valid <= rel_valid;
      port_marker <= rel_marker;
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < 4; s++)
      port_data[s] <= rel_data[96*s +: 96];
  end

  // STALE MARKS
  // A purge marks the releases that use its tag. A request fault uses no
  // translation and is left alone.
  always_comb begin
    for (int s = 0; s < 4; s++) begin
      port_purge_hit[s] = purge_valid & (port_data[s][78:71] == purge_tag) & !port_data[s][70];
      for (int i = 0; i < DEPTH; i++)
        fifo_purge_hit[s][i] = purge_valid & (fifo_data[s][i][78:71] == purge_tag) & !fifo_data[s][i][70];
    end
  end

  // RELEASE FIFOS
  // Every beat takes a slot, the flush marker too, so that each returns its
  // credit through the same pop. Beats to be dropped are popped without issue.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int s = 0; s < 4; s++) begin
        write_pointer[s] <= '0;
        read_pointer[s] <= '0;
        count[s] <= '0;
        flushing[s] <= 1'b0;
        fifo_stale[s] <= '0;
        fifo_drop[s] <= '0;
      end
    end else begin
      for (int s = 0; s < 4; s++) begin
        count[s] <= count[s] + {3'd0, port_valid[s]} - {3'd0, pop[s]};
        if (port_valid[s])
          write_pointer[s] <= write_pointer[s] + 3'd1;
        if (pop[s])
          read_pointer[s] <= read_pointer[s] + 3'd1;
        if (port_valid[s] & port_marker[s])
          flushing[s] <= 1'b0;
        else if (flush[s])
          flushing[s] <= 1'b1;
        for (int i = 0; i < DEPTH; i++) begin
          if (slot_write[s][i]) begin
            fifo_stale[s][i] <= epoch_advance | port_purge_hit[s];
            fifo_drop[s][i] <= port_marker[s] | flushing[s] | flush[s];
          end else begin
            fifo_stale[s][i] <= fifo_stale[s][i] | epoch_advance | fifo_purge_hit[s][i];
            fifo_drop[s][i] <= fifo_drop[s][i] | flush[s];
          end
        end
      end
    end
  end

  for (genvar s = 0; s < 4; s++) begin : g_slice
    for (genvar i = 0; i < DEPTH; i++) begin : g_slot
      assign slot_write[s][i] = port_valid[s] & (write_pointer[s] == 3'(i));

      rob_clock_gate u_gate (
        .clk         (clk),
        .enable      (slot_write[s][i]),
        .test_enable (scan_en),
        .gated_clk   (slot_clk[s][i])
      );

      logic [95:0] slot_data;

      always_ff @(posedge slot_clk[s][i]) begin
        slot_data <= port_data[s];
      end

      assign fifo_data[s][i] = slot_data;
    end
  end

  // HEADS
  always_comb begin
    for (int s = 0; s < 4; s++) begin
      head_valid[s] = count[s] != 4'd0;
      head_drop[s] = fifo_drop[s][read_pointer[s]];
      head_stale[s] = fifo_stale[s][read_pointer[s]] | fifo_purge_hit[s][read_pointer[s]];
      head_data[s] = fifo_data[s][read_pointer[s]];
      eligible[s] = head_valid[s] & !head_drop[s];
    end
  end

  // ROUND-ROBIN MERGE
  always_comb begin
    chosen = last_grant;
    any_grant = 1'b0;
    for (int step = 4; step >= 1; step--) begin
      if (eligible[2'(last_grant + 2'(step))]) begin
        chosen = 2'(last_grant + 2'(step));
        any_grant = 1'b1;
      end
    end
  end

  always_comb begin
    for (int s = 0; s < 4; s++) begin
      grant[s] = any_grant & dispatch_allowed & (chosen == 2'(s));
      pop[s] = grant[s] | (head_valid[s] & head_drop[s]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      last_grant <= '0;
    else if (any_grant & dispatch_allowed)
      last_grant <= chosen;
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      rel_credit <= '0;
    else
      rel_credit <= pop;
  end

  // PHYSICAL-PAGE READ
  // A release granted in the cycle of its slice's rewind is dropped here. A
  // translation written at the edge that reads it is returned old, so such a
  // release is marked and rewound. Any completion checked for the tag in
  // that cycle marks it, which keeps the check off the completion's path.
  assign chosen_data = head_data[chosen];
  assign dispatch = any_grant & dispatch_allowed & !flush[chosen];
  assign translation_read = dispatch & !chosen_data[70];
  assign translation_read_tag = chosen_data[78:71];

  always_ff @(posedge clk) begin
    if (!rst_n)
      stage_valid <= 1'b0;
    else
      stage_valid <= dispatch;
  end

  always_ff @(posedge clk) begin
    stage_slice <= chosen;
    stage_data <= chosen_data;
    stage_stale <= head_stale[chosen] | epoch_advance;
    stage_raced <= completion_valid & (completion_tag == chosen_data[78:71]);
  end

  // CHECKS
  one_grant_per_cycle: assert property (@(posedge clk) disable iff (!rst_n) (grant & (grant - 4'd1)) == 4'd0);

  for (genvar s = 0; s < 4; s++) begin : g_check
    no_beat_beyond_credit: assert property (@(posedge clk) disable iff (!rst_n) !port_valid[s] || (count[s] != 4'd8));
  end

endmodule
