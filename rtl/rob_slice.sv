// One slice of the ordering buffer, holding 1024 entries queued by stream and released in stream order.

// STREAMS PER SLICE
// Set once for the design and read by the top as well, because a hardened slice is
// instantiated without parameters.
package rob_slice_size;
  localparam int STREAMS = 48;
endpackage

module rob_slice (
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        scan_en,
  input  logic [3:0]  scan_in,
  output logic [3:0]  scan_out,

  input  logic        sreq_valid,
  input  logic [85:0] sreq_data,
  output logic        sreq_credit,

  input  logic        tag_set_valid,
  input  logic [7:0]  tag_set_id,
  input  logic        tag_clear_valid,
  input  logic [7:0]  tag_clear_id,

  output logic        rel_valid,
  output logic        rel_marker,
  output logic [95:0] rel_data,
  input  logic        rel_credit,

  input  logic        done_valid,
  input  logic        done_rewind,

  input  logic        reg_valid,
  input  logic        reg_write,
  input  logic [6:0]  reg_stream,
  input  logic [1:0]  reg_wdata,
  output logic [1:0]  reg_rdata
);

  localparam int STREAMS = rob_slice_size::STREAMS;

  // Chains are stitched after placement.
  assign scan_out = 4'd0;

  // verilator lint_off UNUSEDSIGNAL
  logic [3:0] scan_unused;
  // verilator lint_on UNUSEDSIGNAL

  assign scan_unused = scan_in;

  // INGRESS
  logic        append_valid;
  logic [85:0] append_data;
  logic        append_translated;
  logic [7:0]  lookup_tag;
  logic        lookup_translated;
  logic        set_valid;
  logic [7:0]  set_id;

  rob_slice_ingress u_ingress (
    .core_clk          (core_clk),
    .core_rst_n        (core_rst_n),
    .sreq_valid        (sreq_valid),
    .sreq_data         (sreq_data),
    .tag_set_valid     (tag_set_valid),
    .tag_set_id        (tag_set_id),
    .tag_clear_valid   (tag_clear_valid),
    .tag_clear_id      (tag_clear_id),
    .append_valid      (append_valid),
    .append_data       (append_data),
    .append_translated (append_translated),
    .lookup_tag        (lookup_tag),
    .lookup_translated (lookup_translated),
    .set_valid         (set_valid),
    .set_id            (set_id)
  );

  // ALLOCATION
  logic [3:0] busy_banks;
  logic [9:0] append_entry;
  logic       free_valid;
  logic [9:0] free_entry;

  rob_free_map u_free_map (
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .allocate       (append_valid),
    .busy_banks     (busy_banks),
    .allocate_entry (append_entry),
    .free_valid     (free_valid),
    .free_entry     (free_entry)
  );

  // ENTRY BANKS
  logic       buffer_busy;
  logic [8:0] read_tag_fault;
  logic       read_valid;
  logic [9:0] read_entry;

  rob_entry_store u_entry_store (
    .core_clk    (core_clk),
    .core_rst_n  (core_rst_n),
    .write_valid (append_valid),
    .write_entry (append_entry),
    .write_data  (append_data),
    .read_valid  (read_valid),
    .read_entry  (read_entry),
    .busy_banks  (busy_banks),
    .buffer_busy    (buffer_busy),
    .read_tag_fault (read_tag_fault),
    .rel_data       (rel_data)
  );

  // LINK STORE
  logic        link_write_valid;
  logic [9:0]  link_write_entry;
  logic [18:0] link_write_data;
  logic        chase_valid;
  logic [9:0]  chase_entry;
  logic        chase_accept;
  logic        walk_valid;
  logic [9:0]  walk_entry;
  logic        walk_accept;
  logic [18:0] link_read_data;

  rob_link_store u_link_store (
    .core_clk     (core_clk),
    .core_rst_n   (core_rst_n),
    .write_valid  (link_write_valid),
    .write_entry  (link_write_entry),
    .write_data   (link_write_data),
    .chase_valid  (chase_valid),
    .chase_entry  (chase_entry),
    .chase_accept (chase_accept),
    .walk_valid   (walk_valid),
    .walk_entry   (walk_entry),
    .walk_accept  (walk_accept),
    .read_data    (link_read_data)
  );

  // ATTRIBUTES
  logic [STREAMS-1:0] stream_enable;
  logic [STREAMS-1:0] stream_relaxed;

  rob_slice_regs #(
    .STREAMS (STREAMS)
  ) u_regs (
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .scan_en        (scan_en),
    .reg_valid      (reg_valid),
    .reg_write      (reg_write),
    .reg_stream     (reg_stream),
    .reg_wdata      (reg_wdata),
    .reg_rdata      (reg_rdata),
    .stream_enable  (stream_enable),
    .stream_relaxed (stream_relaxed)
  );

  // STREAM CHOICE
  logic [STREAMS-1:0] eligible;
  logic               allow;
  logic               grant_valid;
  logic [STREAMS-1:0] grant;
  logic [6:0]         grant_stream;

  rob_stream_select #(
    .STREAMS (STREAMS)
  ) u_select (
    .core_clk     (core_clk),
    .core_rst_n   (core_rst_n),
    .eligible     (eligible),
    .allow        (allow),
    .grant_valid  (grant_valid),
    .grant        (grant),
    .grant_stream (grant_stream)
  );

  // STREAM TABLE
  logic [9:0] grant_entry;
  logic       grant_second;
  logic       hold;
  logic       rebuild_valid;
  logic [6:0] rebuild_stream;
  logic       rebuild_head;
  logic [9:0] rebuild_entry;
  logic [9:0] rebuild_last;
  logic       rebuild_ahead;
  logic [6:0] query_stream;
  logic [9:0] query_last;
  logic [9:0] query_first;
  logic       query_more;
  logic       query_run_valid;
  logic [9:0] query_run_end;
  logic       free_tail;
  logic       mark_valid;
  logic [9:0] mark_entry;
  logic       run_clear;

  rob_stream_table #(
    .STREAMS (STREAMS)
  ) u_stream_table (
    .core_clk          (core_clk),
    .core_rst_n        (core_rst_n),
    .stream_enable     (stream_enable),
    .stream_relaxed    (stream_relaxed),
    .eligible          (eligible),
    .grant_valid       (grant_valid),
    .grant             (grant),
    .grant_stream      (grant_stream),
    .grant_entry       (grant_entry),
    .grant_second      (grant_second),
    .append_valid      (append_valid),
    .append_stream     (append_data[85:79]),
    .append_entry      (append_entry),
    .append_tag        (append_data[78:71]),
    .append_fault      (append_data[70]),
    .append_translated (append_translated),
    .link_write_valid  (link_write_valid),
    .link_write_entry  (link_write_entry),
    .link_write_data   (link_write_data),
    .set_valid         (set_valid),
    .set_id            (set_id),
    .chase_valid       (chase_valid),
    .chase_entry       (chase_entry),
    .chase_accept      (chase_accept),
    .link_read_data    (link_read_data),
    .lookup_tag        (lookup_tag),
    .lookup_translated (lookup_translated),
    .hold              (hold),
    .rebuild_valid     (rebuild_valid),
    .rebuild_stream    (rebuild_stream),
    .rebuild_head      (rebuild_head),
    .rebuild_entry     (rebuild_entry),
    .rebuild_tag       (read_tag_fault[8:1]),
    .rebuild_fault     (read_tag_fault[0]),
    .rebuild_last      (rebuild_last),
    .rebuild_ahead     (rebuild_ahead),
    .query_stream      (query_stream),
    .query_last        (query_last),
    .query_first       (query_first),
    .query_more        (query_more),
    .query_run_valid   (query_run_valid),
    .query_run_end     (query_run_end),
    .free_tail         (free_tail),
    .mark_valid        (mark_valid),
    .mark_entry        (mark_entry),
    .run_clear         (run_clear)
  );

  // RELEASE SEQUENCING
  rob_release u_release (
    .core_clk        (core_clk),
    .core_rst_n      (core_rst_n),
    .rel_credit      (rel_credit),
    .done_valid      (done_valid),
    .done_rewind     (done_rewind),
    .rel_valid       (rel_valid),
    .rel_marker      (rel_marker),
    .sreq_credit     (sreq_credit),
    .allow           (allow),
    .buffer_busy     (buffer_busy),
    .grant_valid     (grant_valid),
    .grant_stream    (grant_stream),
    .grant_entry     (grant_entry),
    .grant_second    (grant_second),
    .read_valid      (read_valid),
    .read_entry      (read_entry),
    .hold            (hold),
    .rebuild_valid   (rebuild_valid),
    .rebuild_stream  (rebuild_stream),
    .rebuild_head    (rebuild_head),
    .rebuild_entry   (rebuild_entry),
    .rebuild_last    (rebuild_last),
    .rebuild_ahead   (rebuild_ahead),
    .query_stream    (query_stream),
    .query_last      (query_last),
    .query_first     (query_first),
    .query_more      (query_more),
    .query_run_valid (query_run_valid),
    .query_run_end   (query_run_end),
    .free_valid      (free_valid),
    .free_entry      (free_entry),
    .free_tail       (free_tail),
    .mark_valid      (mark_valid),
    .mark_entry      (mark_entry),
    .run_clear       (run_clear),
    .walk_valid      (walk_valid),
    .walk_entry      (walk_entry),
    .walk_accept     (walk_accept),
    .link_read_entry (link_read_data[9:0])
  );

endmodule
