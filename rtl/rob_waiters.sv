// Waiter count of every tag, raised by accepted requests and lowered by issued reads.
module rob_waiters (
  input  logic         clk,
  input  logic         rst_n,

  input  logic [7:0]   head_tag,
  output logic [6:0]   head_count,

  input  logic         increment,
  input  logic [7:0]   increment_tag,
  input  logic [6:0]   increment_value,

  input  logic         decrement,
  input  logic [7:0]   decrement_tag,

  input  logic [7:0]   lookup_tag,
  output logic [6:0]   lookup_count,

  output logic [255:0] has_waiters
);

  logic [6:0] count [256];
  logic [6:0] lowered;

  // LOOKUPS
  assign head_count = count[head_tag];
  assign lowered = count[decrement_tag] - 7'd1;
  assign lookup_count = count[lookup_tag];

  // COUNTS
  // A raise carries its new count from the request port. A raise and a
  // lowering of the same tag in one cycle cancel out.
  always_ff @(posedge clk) begin
    for (int k = 0; k < 256; k++) begin
      if (!rst_n)
        count[k] <= '0;
      else if (increment & (increment_tag == 8'(k)) & !(decrement & (decrement_tag == 8'(k))))
        count[k] <= increment_value;
      else if (decrement & (decrement_tag == 8'(k)) & !(increment & (increment_tag == 8'(k))))
        count[k] <= lowered;
    end
  end

  always_comb begin
    for (int k = 0; k < 256; k++)
      has_waiters[k] = count[k] != 7'd0;
  end

endmodule
