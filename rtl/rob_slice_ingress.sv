// Slice request and tag broadcast registers with the slice's tag-valid copy.
module rob_slice_ingress (
  input  logic        core_clk,
  input  logic        core_rst_n,

  input  logic        sreq_valid,
  input  logic [85:0] sreq_data,
  input  logic        tag_set_valid,
  input  logic [7:0]  tag_set_id,
  input  logic        tag_clear_valid,
  input  logic [7:0]  tag_clear_id,

  output logic        append_valid,
  output logic [85:0] append_data,
  output logic        append_translated,

  input  logic [7:0]  lookup_tag,
  output logic        lookup_translated,

  output logic        set_valid,
  output logic [7:0]  set_id
);

  logic         clear_valid;
  logic [7:0]   clear_id;
  logic [255:0] tag_valid;
  logic [255:0] set_mask;
  logic [255:0] clear_mask;

  // PORT REGISTERS
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      append_valid <= 1'b0;
      set_valid <= 1'b0;
      clear_valid <= 1'b0;
    end else begin
      append_valid <= sreq_valid;
      set_valid <= tag_set_valid;
      clear_valid <= tag_clear_valid;
    end
  end

  always_ff @(posedge core_clk) begin
    append_data <= sreq_data;
    set_id <= tag_set_id;
    clear_id <= tag_clear_id;
  end

  // TAG-VALID COPY
  always_comb begin
    set_mask = '0;
    clear_mask = '0;
    set_mask[set_id] = set_valid;
    clear_mask[clear_id] = clear_valid;
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst_n)
      tag_valid <= '0;
    else
      tag_valid <= (tag_valid & ~clear_mask) | set_mask;
  end

  // LOOKUPS WITH BROADCAST BYPASS
  // A clear arriving with a request acts first, so the request sees the tag untranslated.
  logic [7:0] append_tag;

  assign append_tag = append_data[78:71];
  assign append_translated = (tag_valid[append_tag] & ~(clear_valid & (clear_id == append_tag))) |
                             (set_valid & (set_id == append_tag));
  assign lookup_translated = (tag_valid[lookup_tag] & ~(clear_valid & (clear_id == lookup_tag))) |
                             (set_valid & (set_id == lookup_tag));

endmodule
