// Entry banks with their write buffer, 4:1 read mux and the release data register.
module rob_entry_store (
  input  logic        core_clk,
  input  logic        core_rst_n,

  input  logic        write_valid,
  input  logic [9:0]  write_entry,
  input  logic [85:0] write_data,

  input  logic        read_valid,
  input  logic [9:0]  read_entry,

  output logic [3:0]  busy_banks,
  output logic        buffer_busy,
  output logic [8:0]  read_tag_fault,
  output logic [95:0] rel_data
);

  logic [1:0]       slot_valid;
  logic [1:0][9:0]  slot_entry;
  logic [1:0][85:0] slot_data;

  // BANK SCHEDULE
  // The release read owns its bank. The oldest buffered write drains when its bank is free, and
  // a new write goes straight to its bank unless one of those two uses it.
  logic [1:0] read_bank;
  logic [1:0] write_bank;
  logic [1:0] drain_bank;
  logic       drain;
  logic       direct;
  logic       push;

  assign read_bank = read_entry[9:8];
  assign write_bank = write_entry[9:8];
  assign drain_bank = slot_entry[0][9:8];
  assign drain = slot_valid[0] & ~(read_valid & (read_bank == drain_bank));
  assign direct = write_valid & ~(read_valid & (read_bank == write_bank)) &
                  ~(drain & (drain_bank == write_bank));
  assign push = write_valid & ~direct;

  // Allocation is steered away from the read bank and the oldest buffered write's bank.
  always_comb begin
    busy_banks = '0;
    if (read_valid)
      busy_banks[read_bank] = 1'b1;
    if (slot_valid[0])
      busy_banks[drain_bank] = 1'b1;
  end

  assign buffer_busy = |slot_valid;

  // WRITE BUFFER
  logic [1:0] shifted_valid;

  assign shifted_valid = drain ? {1'b0, slot_valid[1]} : slot_valid;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      slot_valid <= '0;
    end else begin
      slot_valid[0] <= shifted_valid[0] | push;
      slot_valid[1] <= shifted_valid[1] | (push & shifted_valid[0]);
    end
  end

  always_ff @(posedge core_clk) begin
    if (drain) begin
      slot_entry[0] <= slot_entry[1];
      slot_data[0] <= slot_data[1];
    end
    if (push & ~shifted_valid[0]) begin
      slot_entry[0] <= write_entry;
      slot_data[0] <= write_data;
    end
    if (push & shifted_valid[0]) begin
      slot_entry[1] <= write_entry;
      slot_data[1] <= write_data;
    end
  end

  // BANK MACROS
  logic [3:0][127:0] bank_data;

  for (genvar b = 0; b < 4; b++) begin : g_bank
    logic       bank_read;
    logic       bank_drain;
    logic       bank_direct;
    logic [7:0] bank_address;

    assign bank_read = read_valid & (read_bank == b);
    assign bank_drain = drain & (drain_bank == b);
    assign bank_direct = direct & (write_bank == b);
    assign bank_address = bank_read ? read_entry[7:0] : (bank_drain ? slot_entry[0][7:0] : write_entry[7:0]);

    rob_sram_256x128 u_bank (
      .clk        (core_clk),
      .enable     (bank_read | bank_drain | bank_direct),
      .write      (bank_drain | bank_direct),
      .address    (bank_address),
      .write_data ({42'd0, bank_drain ? slot_data[0] : write_data}),
      .read_data  (bank_data[b])
    );
  end

  // READ BYPASS
  // A read of an entry still in the buffer takes the buffered word in the next cycle. The slot
  // cannot drain in the read cycle, since its bank is the one being read.
  logic       hit0;
  logic       hit1;
  logic       read_valid_q;
  logic [9:0] read_entry_q;
  logic       hit_q;
  logic       hit_slot_q;

  assign hit0 = slot_valid[0] & (slot_entry[0] == read_entry);
  assign hit1 = slot_valid[1] & (slot_entry[1] == read_entry);

  always_ff @(posedge core_clk) begin
    if (!core_rst_n)
      read_valid_q <= 1'b0;
    else
      read_valid_q <= read_valid;
  end

  always_ff @(posedge core_clk) begin
    read_entry_q <= read_entry;
    hit_q <= hit0 | hit1;
    hit_slot_q <= hit1 & ~drain;
  end

  // RELEASE DATA REGISTER
  logic [85:0] read_word;

  assign read_word = hit_q ? slot_data[hit_slot_q] : bank_data[read_entry_q[9:8]][85:0];
  assign read_tag_fault = read_word[78:70];

  always_ff @(posedge core_clk) begin
    if (read_valid_q)
      rel_data <= {read_entry_q, read_word};
  end

  // CHECKS
  assert property (@(posedge core_clk) disable iff (!core_rst_n)
    push |-> !shifted_valid[1]);

endmodule
