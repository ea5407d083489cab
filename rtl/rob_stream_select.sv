// Round-robin choice of one eligible stream per cycle.
module rob_stream_select #(
  parameter int STREAMS = 64
) (
  input  logic               core_clk,
  input  logic               core_rst_n,

  input  logic [STREAMS-1:0] eligible,
  input  logic               allow,

  output logic               grant_valid,
  output logic [STREAMS-1:0] grant,
  output logic [6:0]         grant_stream
);

  localparam int GROUPS = (STREAMS + 7) / 8;
  localparam int WIDTH = GROUPS * 8;

  // Streams above the last grant
  logic [STREAMS-1:0] after_last;

  // PREFIX OR, TWO LEVELS
  // Bit i of the result is set when any bit below i is set. Prefixes of doubling span are
  // formed inside each group of eight and across the group summaries, three levels each.
  function automatic logic [WIDTH-1:0] any_below(input logic [WIDTH-1:0] bits);
    logic [WIDTH-1:0]  in_group;
    logic [GROUPS-1:0] across;
    logic [WIDTH-1:0]  result;
    in_group = bits;
    for (int span = 1; span < 8; span *= 2)
      for (int i = WIDTH - 1; i >= 0; i--)
        if (i % 8 >= span)
          in_group[i] = in_group[i] | in_group[i - span];
    for (int g = 0; g < GROUPS; g++)
      across[g] = in_group[g*8 + 7];
    for (int span = 1; span < GROUPS; span *= 2)
      for (int g = GROUPS - 1; g >= span; g--)
        across[g] = across[g] | across[g - span];
    for (int i = 0; i < WIDTH; i++)
      result[i] = ((i % 8 != 0) && in_group[i - 1]) || ((i >= 8) && across[i / 8 - 1]);
    return result;
  endfunction

  logic [WIDTH-1:0] all_requests;
  logic [WIDTH-1:0] masked_requests;
  logic [WIDTH-1:0] first_all;
  logic [WIDTH-1:0] first_masked;
  logic [WIDTH-1:0] chosen;

  assign all_requests = WIDTH'(eligible);
  assign masked_requests = WIDTH'(eligible & after_last);
  assign first_all = all_requests & ~any_below(all_requests);
  assign first_masked = masked_requests & ~any_below(masked_requests);
  assign chosen = (|masked_requests) ? first_masked : first_all;

  assign grant_valid = allow & (|eligible);
  assign grant = chosen[STREAMS-1:0] & {STREAMS{allow}};

  always_comb begin
    for (int i = 0; i < 7; i++) begin
      logic [STREAMS-1:0] column;
      for (int s = 0; s < STREAMS; s++)
        column[s] = s[i];
      grant_stream[i] = |(grant & column);
    end
  end

  // MASK UPDATE
  logic [WIDTH-1:0] above_grant;

  assign above_grant = any_below(WIDTH'(grant));

  always_ff @(posedge core_clk) begin
    if (!core_rst_n)
      after_last <= '0;
    else if (grant_valid)
      after_last <= above_grant[STREAMS-1:0];
  end

endmodule
