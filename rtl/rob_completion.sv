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

  input  logic [1:0]  slot_valid,
  input  logic [1:0]  slot_bind,
  input  logic [15:0] slot_tag,
  input  logic        slot_oldest,
  input  logic        slot_pop,
  output logic        replay_busy,
  output logic        port_completion,
  output logic [7:0]  port_tag,

  input  logic        bind_valid,
  input  logic [7:0]  bind_tag,
  input  logic        bind_event,
  input  logic [7:0]  bind_event_tag,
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

  logic [1:0]  slot_match;
  logic        park;
  logic        park_slot;
  logic [1:0]  parked;
  logic [57:0] parked_entry [2];
  logic        replay_valid;
  logic [57:0] replay_entry;

  logic        use_replay;
  logic [57:0] current;
  logic        accepted;
  logic        purge_applies;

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
  assign port_tag = port_id;

  // TRANSLATION WORD
  // Stored as {no_snoop, status, physical page}, status 0 good, 2 translation
  // fault, 3 permission fault.
  assign port_fault = (port_status != 4'd0) | port_poisoned | port_untranslated | (port_page[51:47] != 5'd0);
  assign port_denied = !port_fault & !port_read;
  assign port_word = {port_no_snoop, port_fault | port_denied, port_denied, port_page[46:0]};

  // EARLY COMPLETIONS
  // A completion can overtake its own bind request while that request waits in
  // the input buffer. It is parked with the request's slot and replayed once
  // the bind has taken effect.
  always_comb begin
    for (int i = 0; i < 2; i++)
      slot_match[i] = slot_valid[i] & slot_bind[i] & (slot_tag[8*i +: 8] == port_id) & !parked[i];
  end

  assign park = port_completion & (|slot_match);
  assign park_slot = slot_match[slot_oldest] ? slot_oldest : !slot_oldest;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      parked <= '0;
    end else begin
      for (int i = 0; i < 2; i++) begin
        if (park & (park_slot == 1'(i)))
          parked[i] <= 1'b1;
        else if (slot_pop & (slot_oldest == 1'(i)))
          parked[i] <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < 2; i++)
      if (park & (park_slot == 1'(i)))
        parked_entry[i] <= {port_id, port_word};
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      replay_valid <= 1'b0;
    else if (slot_pop & parked[slot_oldest])
      replay_valid <= 1'b1;
    else if (use_replay)
      replay_valid <= 1'b0;
  end

  // Until a replay is waiting, the register follows the oldest slot.
  always_ff @(posedge clk) begin
    if (!replay_valid)
      replay_entry <= parked_entry[slot_oldest];
  end

  assign replay_busy = replay_valid;

  // COMPLETION CHECK
  // A replay waits for a cycle without a completion at the port.
  assign use_replay = replay_valid & !port_completion;
  assign current = use_replay ? replay_entry : {port_id, port_word};
  assign lookup_valid = use_replay | (port_completion & !park);
  assign lookup_tag = current[57:50];
  assign accepted = lookup_valid & lookup_pending & !lookup_flagged;

  assign translation_write = accepted;
  assign translation_word = {14'd0, current[49:0]};
  assign stray_event = lookup_valid & !accepted;

  // TAG BROADCAST
  // A purge of the same tag in this cycle takes the completion back at once,
  // so only the clear goes out. A purge that meets the table update of a bind
  // was found on the old address and leaves the new binding alone, and the
  // bind has sent its own clear already.
  assign purge_applies = purge_valid & !(bind_event & (bind_event_tag == purge_tag));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tag_set_valid <= 1'b0;
      tag_clear_valid <= 1'b0;
    end else begin
      tag_set_valid <= accepted & !(purge_applies & (purge_tag == lookup_tag));
      tag_clear_valid <= bind_valid | purge_applies;
    end
  end

  always_ff @(posedge clk) begin
    tag_set_id <= lookup_tag;
    tag_clear_id <= bind_valid ? bind_tag : purge_tag;
  end

endmodule
