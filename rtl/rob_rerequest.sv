// Re-request pending vector, re-request builder and the rrq port with its credits.
module rob_rerequest (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         ports_open,

  output logic         rrq_valid,
  output logic [95:0]  rrq_data,
  input  logic         rrq_credit,
  output logic         rrq_open,

  input  logic [255:0] rerequest_set,
  input  logic [255:0] rerequest_late,

  output logic         read_wants,
  output logic [7:0]   read_tag,
  input  logic         read_grant,
  input  logic [127:0] address_read_data,

  output logic [7:0]   lookup_tag,
  input  logic [6:0]   lookup_count,
  input  logic [15:0]  epoch,

  output logic         rerequest_event,
  output logic         rerequest_pending
);

  localparam int CREDIT_BITS = 8;

  logic                   credit_port;
  logic                   credit_open_seen;
  logic [CREDIT_BITS-1:0] credit_count;

  logic [255:0] pending;
  logic [255:0] late;
  logic [255:0] sent;
  logic [7:0]   first;
  logic         send;

  logic         build_valid;
  logic [7:0]   build_tag;
  logic         build_late;
  logic [63:0]  build_word;

  // CREDITS
  // A credit counts only if rrq_open was high in the cycle it was returned.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_port <= 1'b0;
      credit_open_seen <= 1'b0;
      rrq_open <= 1'b0;
    end else begin
      credit_port <= rrq_credit;
      credit_open_seen <= rrq_open;
      rrq_open <= ports_open;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      credit_count <= '0;
    else if (send & !(credit_port & credit_open_seen))
      credit_count <= credit_count - 1'b1;
    else if (!send & credit_port & credit_open_seen)
      credit_count <= credit_count + 1'b1;
  end

  // PENDING VECTOR
  // The lowest pending tag goes first, found by a tree of pairs. A bit set
  // again in the cycle it is sent stays set for another re-request.
  always_comb begin
    logic [255:0] found;
    logic [7:0]   index [256];
    for (int k = 0; k < 256; k++) begin
      found[k] = pending[k];
      index[k] = '0;
    end
    for (int level = 0; level < 8; level++) begin
      for (int k = 0; k < (128 >> level); k++) begin
        index[k] = found[2*k] ? index[2*k] : (index[2*k+1] | 8'(1 << level));
        found[k] = found[2*k] | found[2*k+1];
      end
    end
    first = index[0];
  end

  assign read_wants = (|pending) & (credit_count != '0);
  assign read_tag = first;
  assign send = read_wants & read_grant;

  always_comb begin
    sent = '0;
    sent[first] = send;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending <= '0;
      late <= '0;
    end else begin
      pending <= (pending & ~sent) | rerequest_set;
      late <= (late & ~rerequest_set) | (rerequest_set & rerequest_late);
    end
  end

  assign rerequest_pending = |pending;

  // BUILDER
  always_ff @(posedge clk) begin
    if (!rst_n)
      build_valid <= 1'b0;
    else
      build_valid <= send;
  end

  always_ff @(posedge clk) begin
    build_tag <= first;
    build_late <= late[first];
  end

  assign build_word = address_read_data[64*build_tag[7] +: 64];
  assign lookup_tag = build_tag;

  // PORT REGISTERS
  always_ff @(posedge clk) begin
    if (!rst_n)
      rrq_valid <= 1'b0;
    else
      rrq_valid <= build_valid;
  end

  always_ff @(posedge clk) begin
    if (build_valid)
      rrq_data <= {build_late, lookup_count, epoch, build_word[63:44], build_word[43:0], build_tag};
  end

  assign rerequest_event = build_valid;

endmodule
