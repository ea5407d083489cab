// Stream attribute registers on the slice's register port.
module rob_slice_regs #(
  parameter int STREAMS = 64
) (
  input  logic               core_clk,
  input  logic               core_rst_n,
  input  logic               scan_en,

  input  logic               reg_valid,
  input  logic               reg_write,
  input  logic [6:0]         reg_stream,
  input  logic [1:0]         reg_wdata,
  output logic [1:0]         reg_rdata,

  output logic [STREAMS-1:0] stream_enable,
  output logic [STREAMS-1:0] stream_relaxed
);

  // PORT REGISTERS
  logic       valid_q;
  logic       write_q;
  logic [6:0] stream_q;
  logic [1:0] wdata_q;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n)
      valid_q <= 1'b0;
    else
      valid_q <= reg_valid;
  end

  always_ff @(posedge core_clk) begin
    write_q <= reg_write;
    stream_q <= reg_stream;
    wdata_q <= reg_wdata;
  end

  // ATTRIBUTE REGISTERS
  // Each stream's pair is clocked only when written. The gate also opens in reset so the
  // registers take their reset value of enabled and ordered.
  for (genvar s = 0; s < STREAMS; s++) begin : g_stream
    logic write_here;
    logic gated_clk;
    logic enable_bit;
    logic relaxed_bit;

    assign write_here = valid_q & write_q & (stream_q == 7'(s));

    rob_clock_gate u_gate (
      .clk         (core_clk),
      .enable      (write_here | ~core_rst_n),
      .test_enable (scan_en),
      .gated_clk   (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      if (!core_rst_n) begin
        enable_bit <= 1'b1;
        relaxed_bit <= 1'b0;
      end else begin
        enable_bit <= wdata_q[0];
        relaxed_bit <= wdata_q[1];
      end
    end

    assign stream_enable[s] = enable_bit;
    assign stream_relaxed[s] = relaxed_bit;
  end

  // READ DATA
  // Streams without a slot read as zero.
  logic [1:0] read_word;

  always_comb begin
    read_word = '0;
    for (int s = 0; s < STREAMS; s++)
      if (stream_q == 7'(s))
        read_word = {stream_relaxed[s], stream_enable[s]};
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst_n)
      reg_rdata <= '0;
    else if (valid_q & ~write_q)
      reg_rdata <= read_word;
  end

endmodule
