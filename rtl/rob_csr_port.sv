// Control port on cfg_clk and its request and acknowledge handshake with core_clk.
module rob_csr_port (
  input  logic        cfg_clk,
  input  logic        cfg_rst_n,
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        core_open,

  input  logic        csr_req,
  input  logic        csr_write,
  input  logic [11:0] csr_addr,
  input  logic [31:0] csr_wdata,
  output logic        csr_ack,
  output logic [31:0] csr_rdata,

  output logic        access_valid,
  output logic        access_write,
  output logic [11:0] access_address,
  output logic [31:0] access_write_data,
  input  logic        access_done,
  input  logic [31:0] access_read_data
);

  typedef enum logic [2:0] {
    IDLE,
    LAUNCH,
    REQUEST,
    ACKED,
    RELEASE
  } phase_t;

  logic        port_req;
  logic        port_write;
  logic [11:0] port_addr;
  logic [31:0] port_wdata;
  phase_t      phase;
  logic        transfer_request;
  logic        core_ack_seen;

  logic        core_request;
  logic        busy;
  logic        core_ack;
  logic [31:0] core_read_data;

  // CONTROL SIDE PORT REGISTERS
  always_ff @(posedge cfg_clk) begin
    if (!cfg_rst_n)
      port_req <= 1'b0;
    else
      port_req <= csr_req;
  end

  always_ff @(posedge cfg_clk) begin
    port_write <= csr_write;
    port_addr <= csr_addr;
    port_wdata <= csr_wdata;
  end

  // CONTROL SIDE HANDSHAKE
  // The access fields are loaded one cycle before the request is raised and
  // hold until the core has lowered its acknowledge, so the core side reads
  // them without a synchronizer.
  rob_sync u_ack_sync (
    .clk      (cfg_clk),
    .data_in  (core_ack),
    .data_out (core_ack_seen)
  );

  always_ff @(posedge cfg_clk) begin
    if (!cfg_rst_n) begin
      phase <= IDLE;
      transfer_request <= 1'b0;
      csr_ack <= 1'b0;
    end else begin
      case (phase)
        IDLE: begin
          if (port_req & !core_ack_seen)
            phase <= LAUNCH;
        end
        LAUNCH: begin
          transfer_request <= 1'b1;
          phase <= REQUEST;
        end
        REQUEST: begin
          if (core_ack_seen) begin
            csr_ack <= 1'b1;
            phase <= ACKED;
          end
        end
        ACKED: begin
          if (!port_req) begin
            transfer_request <= 1'b0;
            phase <= RELEASE;
          end
        end
        default: begin
          if (!core_ack_seen) begin
            csr_ack <= 1'b0;
            phase <= IDLE;
          end
        end
      endcase
    end
  end

  always_ff @(posedge cfg_clk) begin
    if ((phase == IDLE) & port_req & !core_ack_seen) begin
      access_write <= port_write;
      access_address <= port_addr;
      access_write_data <= port_wdata;
    end
  end

  always_ff @(posedge cfg_clk) begin
    if ((phase == REQUEST) & core_ack_seen)
      csr_rdata <= access_write ? 32'd0 : core_read_data;
  end

  // CORE SIDE
  // The acknowledge and read data take no core reset. They follow the request
  // alone, so a transfer already acknowledged ends with steady data, and no
  // new access starts until the core is out of reset.
  rob_sync u_request_sync (
    .clk      (core_clk),
    .data_in  (transfer_request),
    .data_out (core_request)
  );

  assign access_valid = core_request & !core_ack & !busy & core_open;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n)
      busy <= 1'b0;
    else if (access_valid)
      busy <= 1'b1;
    else if (access_done)
      busy <= 1'b0;
  end

  always_ff @(posedge core_clk) begin
    core_ack <= core_request & (core_ack | (busy & access_done));
  end

  always_ff @(posedge core_clk) begin
    if (busy & access_done)
      core_read_data <= access_read_data;
  end

endmodule
