`timescale 1ns/1ps
module xcheck_tb;

  localparam int  STREAMS = 48;
  localparam real CORE_PERIOD = 1.0;
  localparam real CFG_PERIOD = 5.0;
  localparam int  RESET_CYCLES = 40;
  localparam int  TRAFFIC_CYCLES = 800;
  localparam int  TAGS = 24;
  localparam int  ISSUE_SLOTS = 8;
  localparam int  REREQUEST_SLOTS = 4;

  logic         core_clk = 1'b0;
  logic         cfg_clk = 1'b0;
  logic         core_rst_n;             // no initial value, so that both resets fall at time zero
  logic         cfg_rst_n;
  logic         req_valid = 1'b0;
  logic [159:0] req_data = '0;
  wire          req_ready;
  logic         cpl_valid = 1'b0;
  logic [95:0]  cpl_data = '0;
  logic         inv_valid = 1'b0;
  logic [95:0]  inv_data = '0;
  wire          inv_ready;
  wire          inv_done;
  wire          rrq_valid;
  wire  [95:0]  rrq_data;
  logic         rrq_credit = 1'b0;
  wire          rrq_open;
  wire          iss_valid;
  wire  [127:0] iss_data;
  logic         iss_credit = 1'b0;
  wire          iss_open;
  logic         csr_req = 1'b0;
  logic         csr_write = 1'b0;
  logic [11:0]  csr_addr = '0;
  logic [31:0]  csr_wdata = '0;
  wire          csr_ack;
  wire  [31:0]  csr_rdata;
  logic         scan_en = 1'b0;
  logic [19:0]  scan_in = '0;
  wire  [19:0]  scan_out;

  rob_top #(
    .STREAMS (STREAMS)
  ) dut (.*);

  always #(CORE_PERIOD / 2.0) core_clk = ~core_clk;
  always #(CFG_PERIOD / 2.0) cfg_clk = ~cfg_clk;

  // CONTROL OUTPUTS
  // Checked on every falling core edge from the last cycles of reset to the end.
  localparam int CONTROLS = 8;
  wire [CONTROLS-1:0] control = {req_ready, inv_ready, inv_done, rrq_valid, rrq_open, iss_valid, iss_open, csr_ack};
  string control_names [CONTROLS] = '{"csr_ack", "iss_open", "iss_valid", "rrq_open", "rrq_valid", "inv_done",
                                      "inv_ready", "req_ready"};
  bit          checking = 1'b0;
  int unsigned cycle = 0;
  int unsigned unknown_cycles = 0;

  always @(negedge core_clk) begin
    cycle++;
    if (checking && $isunknown(control)) begin
      unknown_cycles++;
      for (int index = 0; index < CONTROLS; index++)
        if ($isunknown(control[index]) && unknown_cycles <= 10)
          $display("XCHECK FAIL cycle %0d: %s is %b", cycle, control_names[index], control[index]);
    end
  end

  // RECEIVERS
  // Each receiver returns its slots once the matching open output has risen, and a slot
  // for each transfer it takes.
  int unsigned issued = 0;
  int unsigned rerequests = 0;
  int unsigned issue_owed = 0;
  int unsigned rerequest_owed = 0;
  bit          issue_opened = 1'b0;
  bit          rerequest_opened = 1'b0;
  bit          request_taken = 1'b0;
  bit          invalidation_taken = 1'b0;
  int unsigned requests = 0;
  int unsigned invalidations = 0;
  int unsigned done_count = 0;

  // Completion queue: tag and due cycle.
  int          completion_tag [$];
  int unsigned completion_due [$];

  task automatic schedule_completion(int tag, int unsigned delay);
    completion_tag.push_back(tag);
    completion_due.push_back(cycle + delay);
  endtask

  always @(posedge core_clk) begin
    request_taken = req_valid && req_ready === 1'b1;
    invalidation_taken = inv_valid && inv_ready === 1'b1;
    if (request_taken) begin
      requests++;
      if (req_data[101])
        schedule_completion(req_data[100:93], $urandom_range(40, 4));
    end
    if (invalidation_taken)
      invalidations++;
    if (inv_done === 1'b1)
      done_count++;
    if (iss_open === 1'b1 && !issue_opened) begin
      issue_opened = 1'b1;
      issue_owed = ISSUE_SLOTS;
    end
    if (rrq_open === 1'b1 && !rerequest_opened) begin
      rerequest_opened = 1'b1;
      rerequest_owed = REREQUEST_SLOTS;
    end
    if (iss_valid === 1'b1) begin
      issued++;
      issue_owed++;
    end
    if (rrq_valid === 1'b1) begin
      rerequests++;
      rerequest_owed++;
      schedule_completion(rrq_data[7:0], $urandom_range(30, 4));
    end
  end

  // CORE TRAFFIC
  // Every tag is bound by its first request. Completions answer binds and re-requests,
  // a few as faults, and an invalidation of one PASID goes in every 150 cycles or so.
  bit [TAGS-1:0] bound = '0;
  bit            traffic = 1'b0;

  function automatic logic [159:0] new_request();
    logic [159:0] request;
    int           tag;
    request = {$urandom, $urandom, $urandom, $urandom, $urandom};
    tag = $urandom_range(TAGS - 1);
    request[63:44] = '0;
    request[83:64] = 20'(tag % 2 + 1);
    request[92:84] = 9'($urandom_range(4 * STREAMS + 3));
    request[100:93] = 8'(tag);
    request[101] = !bound[tag];
    request[108:102] = 7'($urandom_range(64, $urandom_range(9) == 0 ? 0 : 1));
    bound[tag] = 1'b1;
    return request;
  endfunction

  always @(negedge core_clk) begin
    if (traffic) begin
      if (!req_valid || request_taken) begin
        req_valid <= $urandom_range(3) != 0;
        req_data <= new_request();
      end

      cpl_valid <= 1'b0;
      if (completion_tag.size() > 0 && completion_due[0] <= cycle) begin
        logic [95:0] completion;
        completion = {$urandom, $urandom, $urandom};
        completion[7:0] = 8'(completion_tag.pop_front());
        void'(completion_due.pop_front());
        completion[59:55] = '0;
        completion[60] = $urandom_range(7) != 0;
        completion[66] = 1'b0;
        completion[74:71] = $urandom_range(7) == 0 ? 4'h1 : 4'h0;
        completion[75] = 1'b0;
        cpl_valid <= 1'b1;
        cpl_data <= completion;
      end

      if (invalidation_taken)
        inv_valid <= 1'b0;
      if (!inv_valid && $urandom_range(149) == 0) begin
        inv_valid <= 1'b1;
        inv_data <= {32'hFFFF_FFFF, 20'($urandom_range(2, 1)), 44'($urandom)};
      end
    end

    iss_credit <= 1'b0;
    if (issue_opened && issue_owed > 0 && $urandom_range(3) != 0) begin
      iss_credit <= 1'b1;
      issue_owed--;
    end
    rrq_credit <= 1'b0;
    if (rerequest_opened && rerequest_owed > 0 && $urandom_range(3) != 0) begin
      rrq_credit <= 1'b1;
      rerequest_owed--;
    end
  end

  // CONTROL PORT
  int unsigned acks = 0;

  task automatic csr_access(bit write, bit [11:0] address, bit [31:0] data);
    @(negedge cfg_clk);
    csr_addr <= address;
    csr_write <= write;
    csr_wdata <= data;
    csr_req <= 1'b1;
    for (int wait_cycles = 0; wait_cycles < 64 && csr_ack !== 1'b1; wait_cycles++)
      @(negedge cfg_clk);
    csr_req <= 1'b0;
    for (int wait_cycles = 0; wait_cycles < 64 && csr_ack !== 1'b0; wait_cycles++)
      @(negedge cfg_clk);
    acks++;
  endtask

  initial begin
    wait (traffic);
    while (traffic) begin
      case ($urandom_range(3))
        0: csr_access(1'b1, 12'($urandom_range(4 * STREAMS - 1)), 32'($urandom_range(7) != 0 ? 1 + 2 * $urandom_range(1) : 0));
        1: csr_access(1'b0, 12'($urandom_range(12'h18B, 12'h180)), '0);
        2: csr_access(1'b1, 12'h18B, $urandom);
        default: csr_access(1'b0, 12'($urandom_range(4 * STREAMS - 1)), '0);
      endcase
    end
  end

  // SEQUENCE
  initial begin
    core_rst_n = 1'b0;
    cfg_rst_n = 1'b0;

    repeat (RESET_CYCLES - 8) @(negedge core_clk);
    checking = 1'b1;
    repeat (8) @(negedge core_clk);
    cfg_rst_n = 1'b1;
    repeat (10) @(negedge core_clk);
    core_rst_n = 1'b1;
    traffic = 1'b1;
    repeat (TRAFFIC_CYCLES) @(negedge core_clk);
    traffic = 1'b0;
    req_valid <= 1'b0;
    inv_valid <= 1'b0;
    repeat (100) @(negedge core_clk);

    // RESULT
    $display("%0d requests, %0d reads issued, %0d re-requests, %0d invalidations accepted and %0d done, %0d control transfers",
             requests, issued, rerequests, invalidations, done_count, acks);
    if (unknown_cycles != 0) begin
      $display("XCHECK FAIL %0d cycles with an unknown control output", unknown_cycles);
      $error("control output unknown");
    end else if (issued == 0 || acks == 0) begin
      $display("XCHECK FAIL the traffic issued no read or completed no control transfer");
      $error("no traffic");
    end else begin
      $display("XCHECK PASS %0d cycles after reset without an unknown control output", TRAFFIC_CYCLES + 100);
    end
    $finish;
  end

endmodule
