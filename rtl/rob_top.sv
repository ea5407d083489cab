// Top of the ordering buffer: spine logic, translation table and four slices.
module rob_top #(
  parameter int STREAMS = rob_slice_size::STREAMS
) (
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         cfg_clk,
  input  logic         cfg_rst_n,

  input  logic         req_valid,
  input  logic [159:0] req_data,
  output logic         req_ready,

  input  logic         cpl_valid,
  input  logic [95:0]  cpl_data,

  input  logic         inv_valid,
  input  logic [95:0]  inv_data,
  output logic         inv_ready,
  output logic         inv_done,

  output logic         rrq_valid,
  output logic [95:0]  rrq_data,
  input  logic         rrq_credit,
  output logic         rrq_open,

  output logic         iss_valid,
  output logic [127:0] iss_data,
  input  logic         iss_credit,
  output logic         iss_open,

  input  logic         csr_req,
  input  logic         csr_write,
  input  logic [11:0]  csr_addr,
  input  logic [31:0]  csr_wdata,
  output logic         csr_ack,
  output logic [31:0]  csr_rdata,

  input  logic         scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [19:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [19:0]  scan_out
);

  // STREAMS
  // The hardened slices take their count from the package only, so an override here
  // would give the ports and registers streams that no slice holds.
  if (STREAMS != rob_slice_size::STREAMS) begin : g_streams_mismatch
    $fatal(1, "rob_top: STREAMS is %0d but the slices are built with %0d (rob_slice_size)",
           STREAMS, rob_slice_size::STREAMS);
  end

  // RESETS
  logic         core_reset_n;
  logic         cfg_reset_n;
  logic         slice_reset_n;
  logic [1:0]   open_delay;
  logic         ports_open;

  // SLICE PORTS
  logic [3:0]   sreq_valid;
  logic [85:0]  sreq_data;
  logic [3:0]   sreq_credit;
  logic         tag_set_valid;
  logic [7:0]   tag_set_id;
  logic         tag_clear_valid;
  logic [7:0]   tag_clear_id;
  logic [3:0]   rel_valid;
  logic [3:0]   rel_marker;
  logic [383:0] rel_data;
  logic [3:0]   rel_credit;
  logic [3:0]   done_valid;
  logic         done_rewind;
  logic [3:0]   reg_valid;
  logic         reg_write;
  logic [6:0]   reg_stream;
  logic [1:0]   reg_wdata;
  logic [7:0]   reg_rdata;

  // INGRESS
  logic [7:0]   head_tag;
  logic         head_bound;
  logic         head_pending;
  logic [6:0]   head_waiters;
  logic         bind_send;
  logic         waiter_increment;
  logic [6:0]   waiter_value;
  logic [7:0]   event_tag;
  logic         bind_valid;
  logic         request_valid;
  logic [63:0]  bind_word;
  logic         drop_event;

  // COMPLETION
  logic         completion_valid;
  logic [7:0]   completion_tag;
  logic         completion_pending;
  logic         completion_flagged;
  logic         translation_write;
  logic [63:0]  translation_write_word;
  logic         stray_event;

  // TABLE
  logic [1:0]   address_read_enable;
  logic [13:0]  address_read_index;
  logic [127:0] address_read_data;
  logic [255:0] has_waiters;
  logic [255:0] rerequest_set;
  logic [255:0] rerequest_late;
  logic [6:0]   live_lookup_index;
  logic [1:0]   live_lookup;
  logic [7:0]   valid_lookup_tag;
  logic         valid_lookup;
  logic         translation_read;
  logic [7:0]   translation_read_tag;
  logic [49:0]  translation_read_word;

  // INVALIDATION
  logic         purge_valid;
  logic [7:0]   purge_tag;
  logic [15:0]  epoch;
  logic         epoch_advance;
  logic         walker_busy;
  logic [2:0]   queued;
  logic         rerequest_wants;
  logic [7:0]   rerequest_tag;
  logic         rerequest_grant;
  logic [7:0]   rerequest_lookup_tag;
  logic [6:0]   rerequest_lookup_count;
  logic         rerequest_event;
  logic         rerequest_pending;

  // MERGE AND ISSUE
  logic         dispatch_allowed;
  logic         dispatch;
  logic [3:0]   flush;
  logic         stage_valid;
  logic [1:0]   stage_slice;
  logic [95:0]  stage_data;
  logic         stage_stale;
  logic         stage_raced;
  logic         decrement;
  logic [7:0]   decrement_tag;
  logic         fault_event;
  logic         rewind_event;

  // REGISTERS
  logic         issue_pause;
  logic         access_valid;
  logic         access_write;
  logic [11:0]  access_address;
  logic [31:0]  access_write_data;
  logic         access_done;
  logic [31:0]  access_read_data;

  // RESET SYNCHRONIZERS
  rob_reset_sync u_core_reset (
    .clk         (core_clk),
    .reset_in_n  (core_rst_n),
    .reset_out_n (core_reset_n)
  );

  rob_reset_sync u_cfg_reset (
    .clk         (cfg_clk),
    .reset_in_n  (cfg_rst_n),
    .reset_out_n (cfg_reset_n)
  );

  // The slices take their reset from a synchronizer of their own. A plain
  // register here would hold a random value until the first clock edge, and the
  // raw reset now clears the slices at once, as it clears the top.
  rob_reset_sync u_slice_reset (
    .clk         (core_clk),
    .reset_in_n  (core_rst_n),
    .reset_out_n (slice_reset_n)
  );

  always_ff @(posedge core_clk) begin
    if (!core_reset_n)
      open_delay <= '0;
    else
      open_delay <= {open_delay[0], 1'b1};
  end

  assign ports_open = open_delay[1];

  // REQUESTS
  rob_ingress #(
    .STREAMS (STREAMS)
  ) u_ingress (
    .clk              (core_clk),
    .rst_n            (core_reset_n),
    .scan_en          (scan_en),
    .ports_open       (ports_open),
    .req_valid        (req_valid),
    .req_data         (req_data),
    .req_ready        (req_ready),
    .sreq_valid       (sreq_valid),
    .sreq_data        (sreq_data),
    .sreq_credit      (sreq_credit),
    .head_tag         (head_tag),
    .head_bound       (head_bound),
    .head_waiters     (head_waiters),
    .decrement        (decrement),
    .decrement_tag    (decrement_tag),
    .head_pending     (head_pending),
    .bind_send        (bind_send),
    .waiter_increment (waiter_increment),
    .waiter_value     (waiter_value),
    .bind_valid       (bind_valid),
    .request_valid    (request_valid),
    .event_tag        (event_tag),
    .bind_word        (bind_word),
    .purge_active     (purge_valid),
    .drop_event       (drop_event)
  );

  rob_waiters u_waiters (
    .clk             (core_clk),
    .rst_n           (core_reset_n),
    .head_tag        (head_tag),
    .head_count      (head_waiters),
    .increment       (waiter_increment),
    .increment_tag   (event_tag),
    .increment_value (waiter_value),
    .decrement_tag   (decrement_tag),
    .decrement       (decrement),
    .lookup_tag      (rerequest_lookup_tag),
    .lookup_count    (rerequest_lookup_count),
    .has_waiters     (has_waiters)
  );

  // TAG TABLE
  rob_tag_table u_tag_table (
    .clk                    (core_clk),
    .rst_n                  (core_reset_n),
    .bind_valid             (bind_valid),
    .request_valid          (request_valid),
    .event_tag              (event_tag),
    .bind_word              (bind_word),
    .bound_lookup_tag       (head_tag),
    .bound_lookup           (head_bound),
    .pending_lookup         (head_pending),
    .address_read_enable    (address_read_enable),
    .address_read_index     (address_read_index),
    .address_read_data      (address_read_data),
    .translation_write      (translation_write),
    .translation_write_tag  (completion_tag),
    .translation_write_word (translation_write_word),
    .translation_read       (translation_read),
    .translation_read_tag   (translation_read_tag),
    .translation_read_word  (translation_read_word),
    .completion_valid       (completion_valid),
    .completion_tag         (completion_tag),
    .completion_pending     (completion_pending),
    .completion_flagged     (completion_flagged),
    .purge_valid            (purge_valid),
    .purge_tag              (purge_tag),
    .has_waiters            (has_waiters),
    .valid_lookup_tag       (valid_lookup_tag),
    .valid_lookup           (valid_lookup),
    .live_lookup_index      (live_lookup_index),
    .live_lookup            (live_lookup),
    .rerequest_set          (rerequest_set),
    .rerequest_late         (rerequest_late)
  );

  // COMPLETIONS
  rob_completion u_completion (
    .clk               (core_clk),
    .rst_n             (core_reset_n),
    .iss_open          (iss_open),
    .cpl_valid         (cpl_valid),
    .cpl_data          (cpl_data),
    .lookup_valid      (completion_valid),
    .lookup_tag        (completion_tag),
    .lookup_pending    (completion_pending),
    .lookup_flagged    (completion_flagged),
    .translation_write (translation_write),
    .translation_word  (translation_write_word),
    .bind_valid        (bind_send),
    .bind_tag          (head_tag),
    .purge_valid       (purge_valid),
    .purge_tag         (purge_tag),
    .tag_set_valid     (tag_set_valid),
    .tag_set_id        (tag_set_id),
    .tag_clear_valid   (tag_clear_valid),
    .tag_clear_id      (tag_clear_id),
    .stray_event       (stray_event)
  );

  // INVALIDATIONS
  rob_invalidate u_invalidate (
    .clk                 (core_clk),
    .rst_n               (core_reset_n),
    .scan_en             (scan_en),
    .ports_open          (ports_open),
    .inv_valid           (inv_valid),
    .inv_data            (inv_data),
    .inv_ready           (inv_ready),
    .inv_done            (inv_done),
    .rerequest_wants     (rerequest_wants),
    .rerequest_tag       (rerequest_tag),
    .rerequest_grant     (rerequest_grant),
    .address_read_enable (address_read_enable),
    .address_read_index  (address_read_index),
    .address_read_data   (address_read_data),
    .live_lookup_index   (live_lookup_index),
    .live_lookup         (live_lookup),
    .bind_valid          (bind_valid),
    .bind_tag            (event_tag),
    .purge_valid         (purge_valid),
    .purge_tag           (purge_tag),
    .epoch               (epoch),
    .epoch_advance       (epoch_advance),
    .walker_busy         (walker_busy),
    .queued              (queued)
  );

  rob_rerequest u_rerequest (
    .clk               (core_clk),
    .rst_n             (core_reset_n),
    .ports_open        (ports_open),
    .rrq_valid         (rrq_valid),
    .rrq_data          (rrq_data),
    .rrq_credit        (rrq_credit),
    .rrq_open          (rrq_open),
    .rerequest_set     (rerequest_set),
    .rerequest_late    (rerequest_late),
    .read_wants        (rerequest_wants),
    .read_tag          (rerequest_tag),
    .read_grant        (rerequest_grant),
    .address_read_data (address_read_data),
    .lookup_tag        (rerequest_lookup_tag),
    .lookup_count      (rerequest_lookup_count),
    .epoch             (epoch),
    .rerequest_event   (rerequest_event),
    .rerequest_pending (rerequest_pending)
  );

  // MERGE AND ISSUE
  rob_merge u_merge (
    .clk                  (core_clk),
    .rst_n                (core_reset_n),
    .scan_en              (scan_en),
    .rel_valid            (rel_valid),
    .rel_marker           (rel_marker),
    .rel_data             (rel_data),
    .rel_credit           (rel_credit),
    .purge_valid          (purge_valid),
    .purge_tag            (purge_tag),
    .epoch_advance        (epoch_advance),
    .flush                (flush),
    .dispatch_allowed     (dispatch_allowed),
    .completion_valid     (completion_valid),
    .completion_tag       (completion_tag),
    .translation_read     (translation_read),
    .translation_read_tag (translation_read_tag),
    .dispatch             (dispatch),
    .stage_valid          (stage_valid),
    .stage_slice          (stage_slice),
    .stage_data           (stage_data),
    .stage_stale          (stage_stale),
    .stage_raced          (stage_raced)
  );

  rob_issue u_issue (
    .clk              (core_clk),
    .rst_n            (core_reset_n),
    .ports_open       (ports_open),
    .iss_valid        (iss_valid),
    .iss_data         (iss_data),
    .iss_credit       (iss_credit),
    .iss_open         (iss_open),
    .issue_pause      (issue_pause),
    .dispatch_allowed (dispatch_allowed),
    .dispatch         (dispatch),
    .stage_valid      (stage_valid),
    .stage_slice      (stage_slice),
    .stage_data       (stage_data),
    .stage_stale      (stage_stale),
    .stage_raced      (stage_raced),
    .valid_lookup_tag (valid_lookup_tag),
    .valid_lookup     (valid_lookup),
    .translation_word (translation_read_word),
    .purge_valid      (purge_valid),
    .purge_tag        (purge_tag),
    .flush            (flush),
    .done_valid       (done_valid),
    .done_rewind      (done_rewind),
    .decrement        (decrement),
    .decrement_tag    (decrement_tag),
    .fault_event      (fault_event),
    .rewind_event     (rewind_event)
  );

  // CONTROL PORT
  rob_csr_port u_csr_port (
    .cfg_clk           (cfg_clk),
    .cfg_rst_n         (cfg_reset_n),
    .core_clk          (core_clk),
    .core_rst_n        (core_reset_n),
    .core_open         (ports_open),
    .csr_req           (csr_req),
    .csr_write         (csr_write),
    .csr_addr          (csr_addr),
    .csr_wdata         (csr_wdata),
    .csr_ack           (csr_ack),
    .csr_rdata         (csr_rdata),
    .access_valid      (access_valid),
    .access_write      (access_write),
    .access_address    (access_address),
    .access_write_data (access_write_data),
    .access_done       (access_done),
    .access_read_data  (access_read_data)
  );

  rob_regs #(
    .STREAMS (STREAMS)
  ) u_regs (
    .clk               (core_clk),
    .rst_n             (core_reset_n),
    .access_valid      (access_valid),
    .access_write      (access_write),
    .access_address    (access_address),
    .access_write_data (access_write_data),
    .access_done       (access_done),
    .access_read_data  (access_read_data),
    .reg_valid         (reg_valid),
    .reg_write         (reg_write),
    .reg_stream        (reg_stream),
    .reg_wdata         (reg_wdata),
    .reg_rdata         (reg_rdata),
    .drop_event        (drop_event),
    .fault_event       (fault_event),
    .rewind_event      (rewind_event),
    .rerequest_event   (rerequest_event),
    .inv_done_event    (inv_done),
    .stray_event       (stray_event),
    .walker_busy       (walker_busy),
    .queued            (queued),
    .rerequest_pending (rerequest_pending),
    .epoch             (epoch),
    .issue_pause       (issue_pause)
  );

  // SLICES
  rob_slice u_slice0 (
    .core_clk        (core_clk),
    .core_rst_n      (slice_reset_n),
    .scan_en         (scan_en),
    .scan_in         (scan_in[3:0]),
    .scan_out        (scan_out[3:0]),
    .sreq_valid      (sreq_valid[0]),
    .sreq_data       (sreq_data),
    .sreq_credit     (sreq_credit[0]),
    .tag_set_valid   (tag_set_valid),
    .tag_set_id      (tag_set_id),
    .tag_clear_valid (tag_clear_valid),
    .tag_clear_id    (tag_clear_id),
    .rel_valid       (rel_valid[0]),
    .rel_marker      (rel_marker[0]),
    .rel_data        (rel_data[95:0]),
    .rel_credit      (rel_credit[0]),
    .done_valid      (done_valid[0]),
    .done_rewind     (done_rewind),
    .reg_valid       (reg_valid[0]),
    .reg_write       (reg_write),
    .reg_stream      (reg_stream),
    .reg_wdata       (reg_wdata),
    .reg_rdata       (reg_rdata[1:0])
  );

  rob_slice u_slice1 (
    .core_clk        (core_clk),
    .core_rst_n      (slice_reset_n),
    .scan_en         (scan_en),
    .scan_in         (scan_in[7:4]),
    .scan_out        (scan_out[7:4]),
    .sreq_valid      (sreq_valid[1]),
    .sreq_data       (sreq_data),
    .sreq_credit     (sreq_credit[1]),
    .tag_set_valid   (tag_set_valid),
    .tag_set_id      (tag_set_id),
    .tag_clear_valid (tag_clear_valid),
    .tag_clear_id    (tag_clear_id),
    .rel_valid       (rel_valid[1]),
    .rel_marker      (rel_marker[1]),
    .rel_data        (rel_data[191:96]),
    .rel_credit      (rel_credit[1]),
    .done_valid      (done_valid[1]),
    .done_rewind     (done_rewind),
    .reg_valid       (reg_valid[1]),
    .reg_write       (reg_write),
    .reg_stream      (reg_stream),
    .reg_wdata       (reg_wdata),
    .reg_rdata       (reg_rdata[3:2])
  );

  rob_slice u_slice2 (
    .core_clk        (core_clk),
    .core_rst_n      (slice_reset_n),
    .scan_en         (scan_en),
    .scan_in         (scan_in[11:8]),
    .scan_out        (scan_out[11:8]),
    .sreq_valid      (sreq_valid[2]),
    .sreq_data       (sreq_data),
    .sreq_credit     (sreq_credit[2]),
    .tag_set_valid   (tag_set_valid),
    .tag_set_id      (tag_set_id),
    .tag_clear_valid (tag_clear_valid),
    .tag_clear_id    (tag_clear_id),
    .rel_valid       (rel_valid[2]),
    .rel_marker      (rel_marker[2]),
    .rel_data        (rel_data[287:192]),
    .rel_credit      (rel_credit[2]),
    .done_valid      (done_valid[2]),
    .done_rewind     (done_rewind),
    .reg_valid       (reg_valid[2]),
    .reg_write       (reg_write),
    .reg_stream      (reg_stream),
    .reg_wdata       (reg_wdata),
    .reg_rdata       (reg_rdata[5:4])
  );

  rob_slice u_slice3 (
    .core_clk        (core_clk),
    .core_rst_n      (slice_reset_n),
    .scan_en         (scan_en),
    .scan_in         (scan_in[15:12]),
    .scan_out        (scan_out[15:12]),
    .sreq_valid      (sreq_valid[3]),
    .sreq_data       (sreq_data),
    .sreq_credit     (sreq_credit[3]),
    .tag_set_valid   (tag_set_valid),
    .tag_set_id      (tag_set_id),
    .tag_clear_valid (tag_clear_valid),
    .tag_clear_id    (tag_clear_id),
    .rel_valid       (rel_valid[3]),
    .rel_marker      (rel_marker[3]),
    .rel_data        (rel_data[383:288]),
    .rel_credit      (rel_credit[3]),
    .done_valid      (done_valid[3]),
    .done_rewind     (done_rewind),
    .reg_valid       (reg_valid[3]),
    .reg_write       (reg_write),
    .reg_stream      (reg_stream),
    .reg_wdata       (reg_wdata),
    .reg_rdata       (reg_rdata[7:6])
  );

  // The top's own chains are stitched after placement.
  assign scan_out[19:16] = '0;

endmodule
