// Translation table of 256 tags in two halves, with the state of every tag in flops.
module rob_tag_table (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         bind_valid,
  input  logic         request_valid,
  input  logic [7:0]   event_tag,
  input  logic [63:0]  bind_word,
  input  logic [7:0]   bound_lookup_tag,
  output logic         bound_lookup,
  output logic         pending_lookup,

  input  logic [1:0]   address_read_enable,
  input  logic [13:0]  address_read_index,
  output logic [127:0] address_read_data,

  input  logic         translation_write,
  input  logic [7:0]   translation_write_tag,
  input  logic [63:0]  translation_write_word,
  input  logic         translation_read,
  input  logic [7:0]   translation_read_tag,
  output logic [49:0]  translation_read_word,

  input  logic         completion_valid,
  input  logic [7:0]   completion_tag,
  output logic         completion_pending,
  output logic         completion_flagged,

  input  logic         purge_valid,
  input  logic [7:0]   purge_tag,
  input  logic [255:0] has_waiters,

  input  logic [7:0]   valid_lookup_tag,
  output logic         valid_lookup,
  input  logic [6:0]   live_lookup_index,
  output logic [1:0]   live_lookup,

  output logic [255:0] rerequest_set,
  output logic [255:0] rerequest_late
);

  logic [255:0] valid;
  logic [255:0] pending;
  logic [255:0] purged;
  logic [255:0] flagged;

  logic [255:0] bind_hit;
  logic [255:0] request_hit;
  logic [255:0] completion_hit;
  logic [255:0] purge_hit;

  logic [255:0] valid_base;
  logic [255:0] pending_base;
  logic [255:0] purged_base;
  logic [255:0] flagged_base;
  logic [255:0] taken;
  logic [255:0] tossed;
  logic [255:0] valid_after;
  logic [255:0] pending_after;
  logic [255:0] flagged_after;
  logic [255:0] purge_of_valid;
  logic [255:0] purge_of_pending;
  logic [255:0] waited_on;
  logic [255:0] reask;
  logic [255:0] late;

  logic [1:0]   translation_read_enable;
  logic [127:0] translation_read_data;
  logic         translation_read_half;

  // ADDRESS SIDE
  for (genvar h = 0; h < 2; h++) begin : g_address
    rob_regfile_128x64 u_address (
      .clk           (clk),
      .read_enable   (address_read_enable[h]),
      .read_address  (address_read_index[7*h +: 7]),
      .read_data     (address_read_data[64*h +: 64]),
      .write_enable  (bind_valid & (event_tag[7] == 1'(h))),
      .write_address (event_tag[6:0]),
      .write_data    (bind_word)
    );
  end

  // TRANSLATION SIDE
  for (genvar h = 0; h < 2; h++) begin : g_translation
    assign translation_read_enable[h] = translation_read & (translation_read_tag[7] == 1'(h));

    rob_regfile_128x64 u_translation (
      .clk           (clk),
      .read_enable   (translation_read_enable[h]),
      .read_address  (translation_read_tag[6:0]),
      .read_data     (translation_read_data[64*h +: 64]),
      .write_enable  (translation_write & (translation_write_tag[7] == 1'(h))),
      .write_address (translation_write_tag[6:0]),
      .write_data    (translation_write_word)
    );
  end

  always_ff @(posedge clk) begin
    translation_read_half <= translation_read_tag[7];
  end

  assign translation_read_word = translation_read_data[64*translation_read_half +: 50];

  // EVENT DECODE
  always_comb begin
    for (int k = 0; k < 256; k++) begin
      bind_hit[k] = bind_valid & (event_tag == 8'(k));
      request_hit[k] = request_valid & (event_tag == 8'(k));
      completion_hit[k] = completion_valid & (completion_tag == 8'(k));
      purge_hit[k] = purge_valid & (purge_tag == 8'(k));
    end
  end

  // NEXT STATE
  // A bind is taken only for a tag that is not pending, and its translation
  // is requested after this cycle, so a completion in the cycle of the bind
  // is a stray. The walker drops its purge of a tag bound since its read, so
  // no purge meets a bind. Then, in order, a completion, a purge and a
  // request act.
  assign valid_base = valid & ~bind_hit;
  assign pending_base = pending | bind_hit;
  assign purged_base = purged & ~bind_hit;
  assign flagged_base = flagged & ~bind_hit;

  assign taken = completion_hit & pending & ~flagged;
  assign tossed = completion_hit & pending & flagged;
  assign valid_after = valid_base | taken;
  assign pending_after = pending_base & ~taken;
  assign flagged_after = flagged_base & ~tossed;
  assign purge_of_valid = purge_hit & valid_after;
  assign purge_of_pending = purge_hit & ~valid_after & pending_after;
  assign waited_on = has_waiters | request_hit;
  assign reask = purge_of_valid & waited_on;
  assign late = request_hit & purged_base;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid <= '0;
      pending <= '0;
      purged <= '0;
      flagged <= '0;
    end else begin
      valid <= valid_after & ~purge_of_valid;
      pending <= pending_after | reask | late;
      purged <= (purged_base & ~late) | (purge_of_valid & ~waited_on);
      flagged <= flagged_after | purge_of_pending;
    end
  end

  // A new binding's translation request goes out like a re-request.
  assign rerequest_set = bind_hit | tossed | reask | late;
  assign rerequest_late = late;

  // LOOKUPS
  // Once bound, a tag is always valid, pending or purged until reset.
  assign bound_lookup = valid[bound_lookup_tag] | pending[bound_lookup_tag] | purged[bound_lookup_tag];
  assign pending_lookup = pending[bound_lookup_tag];
  assign completion_pending = pending[completion_tag];
  assign completion_flagged = flagged[completion_tag];
  assign valid_lookup = valid[valid_lookup_tag];
  assign live_lookup[0] = valid[{1'b0, live_lookup_index}] | pending[{1'b0, live_lookup_index}];
  assign live_lookup[1] = valid[{1'b1, live_lookup_index}] | pending[{1'b1, live_lookup_index}];

  // CHECKS
  bind_only_when_settled: assert property (@(posedge clk) disable iff (!rst_n) !bind_valid || !pending[event_tag]);
  purge_never_meets_bind: assert property (@(posedge clk) disable iff (!rst_n) !(bind_valid & purge_valid) || (purge_tag != event_tag));

endmodule
