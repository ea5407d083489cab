`timescale 1ns/1ps
module scan_shift_tb;

`ifdef SCAN_TOP_LEVEL
  localparam int CHAINS = 20;
`else
  localparam int CHAINS = 4;
`endif
  localparam int PATTERN_BITS = 256;
  localparam real SHIFT_PERIOD = 10.0;

  logic              shift_clk = 1'b0;
  logic              scan_en = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;

  // DESIGN
  // Both clock ports carry the shift clock and the resets stay inactive. Functional
  // inputs are left open: with scan_en high every scan flip-flop takes SI.
`ifdef SCAN_TOP_LEVEL
  rob_top dut (
    .core_clk   (shift_clk),
    .core_rst_n (1'b1),
    .cfg_clk    (shift_clk),
    .cfg_rst_n  (1'b1),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );
`else
  rob_slice dut (
    .core_clk   (shift_clk),
    .core_rst_n (1'b1),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );
`endif

  always #(SHIFT_PERIOD / 2.0) shift_clk = ~shift_clk;

  // CHAIN LENGTHS
  // Each chain's length and polarity come from the netlist as +length_N and +invert_N.
  // A scan flip-flop shifts SI to QN, so a chain inverts once per flip-flop and once per
  // inverter on its links.
  int unsigned       length [CHAINS];
  bit                invert [CHAINS];
  bit [PATTERN_BITS-1:0] pattern [CHAINS];
  int unsigned       longest = 0;
  int unsigned       errors = 0;
  int unsigned       compared [CHAINS];
  int unsigned       mismatches [CHAINS];

  initial begin
    for (int chain = 0; chain < CHAINS; chain++) begin
      int value;
      if (!$value$plusargs($sformatf("length_%0d=%%d", chain), value) || value < 1) begin
        $display("SCAN FAIL chain %0d has no length", chain);
        errors++;
        value = 1;
      end
      length[chain] = value;
      if (!$value$plusargs($sformatf("invert_%0d=%%d", chain), value)) begin
        $display("SCAN FAIL chain %0d has no polarity", chain);
        errors++;
        value = 0;
      end
      invert[chain] = value[0];
      for (int bit_index = 0; bit_index < PATTERN_BITS; bit_index += 32)
        pattern[chain][bit_index +: 32] = $urandom;
      if (length[chain] > longest)
        longest = length[chain];
      compared[chain] = 0;
      mismatches[chain] = 0;
    end
  end

  // SHIFT
  // scan_in changes on the falling edge. The value sampled on falling edge n left the
  // last flip-flop at rising edge n - 1 and entered the chain length cycles before.
  initial begin
    #1;
    for (int cycle = 0; cycle < longest + PATTERN_BITS + 2; cycle++) begin
      @(negedge shift_clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        int sent;
        logic expected;
        sent = cycle - int'(length[chain]);
        if (sent >= 0 && sent < PATTERN_BITS) begin
          expected = pattern[chain][sent] ^ invert[chain];
          compared[chain]++;
          if (scan_out[chain] !== expected) begin
            if (mismatches[chain] < 3)
              $display("SCAN FAIL chain %0d bit %0d: scan_out %b, expected %b after %0d cycles",
                       chain, sent, scan_out[chain], expected, length[chain]);
            mismatches[chain]++;
          end
        end
        scan_in[chain] = cycle < PATTERN_BITS ? pattern[chain][cycle] : 1'b0;
      end
    end

    // RESULT
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("chain %0d: %0d flip-flops, %s, %0d of %0d bits right", chain, length[chain],
               invert[chain] ? "inverting" : "non-inverting", compared[chain] - mismatches[chain],
               compared[chain]);
      if (mismatches[chain] != 0 || compared[chain] != PATTERN_BITS)
        errors++;
    end
    if (errors != 0) begin
      $display("SCAN FAIL %0d errors", errors);
      $error("scan shift failed");
    end else begin
      $display("SCAN PASS %0d chains", CHAINS);
    end
    $finish;
  end

endmodule
