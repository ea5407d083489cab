// Completion port, translation write and the tag broadcast to the slices.
module rob_completion (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        iss_open,

  input  logic        cpl_valid,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [95:0] cpl_data,
  /* verilator lint_on UNUSEDSIGNAL */

  output logic        lookup_valid,
  output logic [7:0]  lookup_tag,
  input  logic        lookup_pending,
  input  logic        lookup_flagged,

  output logic        translation_write,
  output logic [63:0] translation_word,

  input  logic        bind_valid,
  input  logic [7:0]  bind_tag,
  input  logic        purge_valid,
  input  logic [7:0]  purge_tag,

  output logic        tag_set_valid,
  output logic [7:0]  tag_set_id,
  output logic        tag_clear_valid,
  output logic [7:0]  tag_clear_id,

  output logic        stray_event
);

  logic        port_valid;
  logic        port_open_seen;
  logic        port_completion;
  logic [7:0]  port_id;
  logic [51:0] port_page;
  logic        port_read;
  logic        port_no_snoop;
  logic        port_untranslated;
  logic [3:0]  port_status;
  logic        port_poisoned;
  logic        port_fault;
  logic        port_denied;
  logic [49:0] port_word;

  logic        accepted;

  // PORT REGISTERS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      port_valid <= 1'b0;
      port_open_seen <= 1'b0;
    end else begin
      port_valid <= cpl_valid;
      port_open_seen <= iss_open;
    end
  end

  always_ff @(posedge clk) begin
    port_id <= cpl_data[7:0];
    port_page <= cpl_data[59:8];
    port_read <= cpl_data[60];
    port_no_snoop <= cpl_data[65];
    port_untranslated <= cpl_data[66];
    port_status <= cpl_data[74:71];
    port_poisoned <= cpl_data[75];
  end

  assign port_completion = port_valid & port_open_seen;

  // TRANSLATION WORD
  // Stored as {no_snoop, status, physical page}, status 0 good, 2 translation
  // fault, 3 permission fault.
  assign port_fault = (port_status != 4'd0) | port_poisoned | port_untranslated | (port_page[51:47] != 5'd0);
  assign port_denied = !port_fault & !port_read;
  assign port_word = {port_no_snoop, port_fault | port_denied, port_denied, port_page[46:0]};

  // COMPLETION CHECK
  assign lookup_valid = port_completion;
  assign lookup_tag = port_id;
  assign accepted = lookup_valid & lookup_pending & !lookup_flagged;

  assign translation_write = accepted;
  assign translation_word = {14'd0, port_word};
  assign stray_event = lookup_valid & !accepted;

  // TAG BROADCAST
  // A purge of the same tag in this cycle takes the completion back at once,
  // so only the clear goes out. A bind never meets a purge here, because it
  // waits for a cycle without one.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tag_set_valid <= 1'b0;
      tag_clear_valid <= 1'b0;
    end else begin
      tag_set_valid <= accepted & !(purge_valid & (purge_tag == lookup_tag));
      tag_clear_valid <= bind_valid | purge_valid;
    end
  end

  always_ff @(posedge clk) begin
    tag_set_id <= lookup_tag;
    tag_clear_id <= bind_valid ? bind_tag : purge_tag;
  end

endmodule
