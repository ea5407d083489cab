// Reset synchronizer that asserts with the raw reset and releases two clock edges after it.
module rob_reset_sync (
  input  logic clk,
  input  logic reset_in_n,
  output logic reset_out_n
);

  logic first_stage;
  logic second_stage;

  // These two flops are the only ones with an asynchronous reset. They map to
  // the set/reset flop of the kit and stay off the scan chains, because the
  // scan flops have no reset pin.
  always_ff @(posedge clk or negedge reset_in_n) begin
    if (!reset_in_n) begin
      first_stage <= 1'b0;
      second_stage <= 1'b0;
    end else begin
      first_stage <= 1'b1;
      second_stage <= first_stage;
    end
  end

  assign reset_out_n = second_stage;

  // CHECKS
  held_in_reset: assert property (@(posedge clk) !reset_in_n |-> !reset_out_n);

endmodule
