// Global control, status and counter registers, and the register bus to the slices.
module rob_regs #(
  parameter int STREAMS = 48
) (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        access_valid,
  input  logic        access_write,
  input  logic [11:0] access_address,
  input  logic [31:0] access_write_data,
  output logic        access_done,
  output logic [31:0] access_read_data,

  output logic [3:0]  reg_valid,
  output logic        reg_write,
  output logic [6:0]  reg_stream,
  output logic [1:0]  reg_wdata,
  input  logic [7:0]  reg_rdata,

  input  logic        drop_event,
  input  logic        fault_event,
  input  logic        rewind_event,
  input  logic        rerequest_event,
  input  logic        inv_done_event,
  input  logic        stray_event,

  input  logic        walker_busy,
  input  logic [2:0]  queued,
  input  logic        rerequest_pending,
  input  logic [15:0] epoch,

  output logic        issue_pause
);

  localparam int STREAM_SLOTS = 4 * STREAMS;
  localparam logic [31:0] ID_VALUE = 32'h524F_4201;
  localparam logic [31:0] CONFIG_VALUE = {16'd0, 8'd4, 8'(STREAMS)};

  localparam int DROP = 0;
  localparam int FAULT = 1;
  localparam int REWIND = 2;
  localparam int RERQ = 3;
  localparam int INV = 4;
  localparam int STRAY = 5;

  logic        attribute_access;
  logic        attribute_slot;
  logic [1:0]  attribute_slice;
  logic        global_write;
  logic [5:0]  events;
  logic [31:0] counter [6];
  logic [31:0] scratch;
  logic        count_freeze;
  logic [31:0] global_data;
  logic [7:0]  slice_data;
  logic [3:0]  read_wait;
  logic [1:0]  read_slice;

  // DECODE
  assign attribute_access = access_address < 12'h180;
  assign attribute_slot = access_address[8:0] < 9'(STREAM_SLOTS);
  assign attribute_slice = access_address[1:0];
  assign global_write = access_valid & access_write & !attribute_access;

  // STREAM ATTRIBUTE BUS
  // Slice read data comes two cycles after reg_valid and is registered here
  // once more before it is returned.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reg_valid <= '0;
      read_wait <= '0;
    end else begin
      for (int s = 0; s < 4; s++)
        reg_valid[s] <= access_valid & attribute_access & attribute_slot & (attribute_slice == 2'(s));
      read_wait <= {read_wait[2:0], access_valid & attribute_access & attribute_slot & !access_write};
    end
  end

  // The access fields come from cfg_clk and are steady only while a request is
  // granted, so they are taken only then.
  always_ff @(posedge clk) begin
    if (access_valid) begin
      reg_write <= access_write;
      reg_stream <= access_address[8:2];
      reg_wdata <= access_write_data[1:0];
    end
    slice_data <= reg_rdata;
  end

  always_ff @(posedge clk) begin
    if (access_valid)
      read_slice <= attribute_slice;
  end

  // GLOBAL REGISTERS
  // While the counters are frozen no event reaches them: a counter holds its value, and
  // a write clears it to 0, where it stays until the freeze ends.
  always_ff @(posedge clk) begin
    if (!rst_n)
      events <= '0;
    else
      events <= {stray_event, inv_done_event, rerequest_event, rewind_event, fault_event, drop_event}
                & {6{!count_freeze}};
  end

  // A counter written in the cycle of its own event keeps that event.
  always_ff @(posedge clk) begin
    for (int c = 0; c < 6; c++) begin
      if (!rst_n)
        counter[c] <= '0;
      else if (global_write & (access_address == 12'h185 + 12'(c)))
        counter[c] <= {31'd0, events[c]};
      else
        counter[c] <= counter[c] + {31'd0, events[c]};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issue_pause <= 1'b0;
      count_freeze <= 1'b0;
      scratch <= '0;
    end else if (global_write) begin
      if (access_address == 12'h182) begin
        issue_pause <= access_write_data[0];
        count_freeze <= access_write_data[1];
      end
      if (access_address == 12'h18B)
        scratch <= access_write_data;
    end
  end

  always_comb begin
    case (access_address)
      12'h180: global_data = ID_VALUE;
      12'h181: global_data = CONFIG_VALUE;
      12'h182: global_data = {30'd0, count_freeze, issue_pause};
      12'h183: global_data = {27'd0, rerequest_pending, queued, walker_busy};
      12'h184: global_data = {16'd0, epoch};
      12'h185: global_data = counter[DROP];
      12'h186: global_data = counter[FAULT];
      12'h187: global_data = counter[REWIND];
      12'h188: global_data = counter[RERQ];
      12'h189: global_data = counter[INV];
      12'h18A: global_data = counter[STRAY];
      12'h18B: global_data = scratch;
      default: global_data = '0;
    endcase
  end

  // ACCESS END
  always_ff @(posedge clk) begin
    if (!rst_n)
      access_done <= 1'b0;
    else
      access_done <= (access_valid & !(attribute_access & attribute_slot & !access_write)) | read_wait[3];
  end

  always_ff @(posedge clk) begin
    if (read_wait[3])
      access_read_data <= {30'd0, slice_data[2*read_slice +: 2]};
    else if (access_write | attribute_access)
      access_read_data <= '0;
    else
      access_read_data <= global_data;
  end

endmodule
