// Issue port with its credits, the rewind checks and the retire and rewind notices.
module rob_issue (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         ports_open,

  output logic         iss_valid,
  output logic [127:0] iss_data,
  input  logic         iss_credit,
  output logic         iss_open,

  input  logic         issue_pause,
  output logic         dispatch_allowed,
  input  logic         dispatch,

  input  logic         stage_valid,
  input  logic [1:0]   stage_slice,
  input  logic [95:0]  stage_data,
  input  logic         stage_stale,
  input  logic         stage_raced,
  output logic [7:0]   valid_lookup_tag,
  input  logic         valid_lookup,
  input  logic [49:0]  translation_word,

  input  logic         purge_valid,
  input  logic [7:0]   purge_tag,

  output logic [3:0]   flush,
  output logic [3:0]   done_valid,
  output logic         done_rewind,

  output logic         decrement,
  output logic [7:0]   decrement_tag,

  output logic         fault_event,
  output logic         rewind_event
);

  localparam int CREDIT_BITS = 8;

  logic                   credit_port;
  logic                   credit_open_seen;
  logic [CREDIT_BITS-1:0] credit_count;

  logic        request_fault;
  logic [7:0]  tag;
  logic        rewind;
  logic        issue;
  logic [1:0]  status;
  logic [58:0] address;
  logic [2:0]  attr;

  // CREDITS
  // A credit counts only if iss_open was high in the cycle it was returned.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_port <= 1'b0;
      credit_open_seen <= 1'b0;
      iss_open <= 1'b0;
    end else begin
      credit_port <= iss_credit;
      credit_open_seen <= iss_open;
      iss_open <= ports_open;
    end
  end

  // A credit is taken when a release is sent to the page read and given back
  // if the release is rewound there.
  always_ff @(posedge clk) begin
    if (!rst_n)
      credit_count <= '0;
    else
      credit_count <= credit_count + CREDIT_BITS'(credit_port & credit_open_seen) + CREDIT_BITS'(rewind) - CREDIT_BITS'(dispatch);
  end

  assign dispatch_allowed = (credit_count != '0) & !issue_pause;

  // ISSUE CHECK
  assign request_fault = stage_data[70];
  assign tag = stage_data[78:71];
  assign valid_lookup_tag = tag;
  assign rewind = stage_valid & (stage_stale | (!request_fault & (stage_raced | !valid_lookup | (purge_valid & (purge_tag == tag)))));
  assign issue = stage_valid & !rewind;

  assign status = request_fault ? 2'd1 : translation_word[48:47];
  assign address = (status == 2'd0) ? {translation_word[46:0], stage_data[69:58]} : 59'd0;
  assign attr = {stage_data[13:12], stage_data[11] | (!request_fault & translation_word[49])};

  // ISSUE REGISTER
  always_ff @(posedge clk) begin
    if (!rst_n)
      iss_valid <= 1'b0;
    else
      iss_valid <= issue;
  end

  always_ff @(posedge clk) begin
    if (issue)
      iss_data <= {status,
                   stage_data[10:0],
                   attr,
                   stage_data[16:14],
                   stage_data[32:17],
                   stage_data[85:79],
                   stage_slice,
                   stage_data[50:33],
                   stage_data[57:51],
                   address};
  end

  // NOTICES
  always_comb begin
    for (int s = 0; s < 4; s++)
      flush[s] = rewind & (stage_slice == 2'(s));
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      done_valid <= '0;
    end else begin
      for (int s = 0; s < 4; s++)
        done_valid[s] <= stage_valid & (stage_slice == 2'(s));
    end
  end

  always_ff @(posedge clk) begin
    done_rewind <= rewind;
  end

  assign decrement = issue & !request_fault;
  assign decrement_tag = tag;
  assign fault_event = issue & (status != 2'd0);
  assign rewind_event = rewind;

  // CHECKS
  no_issue_without_credit: assert property (@(posedge clk) disable iff (!rst_n) !dispatch || (credit_count != '0));
  one_dispatch_per_credit: assert property (@(posedge clk) disable iff (!rst_n) !dispatch || dispatch_allowed);

endmodule
