// Link macros with per-bank write queues, read arbitration and read bypass.
module rob_link_store (
  input  logic        core_clk,
  input  logic        core_rst_n,

  input  logic        write_valid,
  input  logic [9:0]  write_entry,
  input  logic [18:0] write_data,

  input  logic        chase_valid,
  input  logic [9:0]  chase_entry,
  output logic        chase_accept,
  input  logic        walk_valid,
  input  logic [9:0]  walk_entry,
  output logic        walk_accept,

  output logic [18:0] read_data
);

  logic [3:0][1:0]       queue_valid;
  logic [3:0][1:0][7:0]  queue_address;
  logic [3:0][1:0][18:0] queue_data;
  logic [3:0]            queue_full;

  // READ ARBITRATION
  // Reads go before queued writes, except into a full queue, whose oldest write then goes first.
  logic       read_valid;
  logic [9:0] read_entry;
  logic [1:0] read_bank;

  assign chase_accept = chase_valid & ~queue_full[chase_entry[9:8]];
  assign walk_accept = walk_valid & ~chase_accept & ~queue_full[walk_entry[9:8]];
  assign read_valid = chase_accept | walk_accept;
  assign read_entry = chase_accept ? chase_entry : walk_entry;
  assign read_bank = read_entry[9:8];

  // WRITE QUEUES
  // Two slots per bank used in turn. A write lands in the slot the write pointer names, so
  // the data registers do not wait for the read decision, which arrives late.
  logic [1:0]       write_bank;
  logic [3:0]       queue_read;
  logic [3:0]       queue_write;
  logic [3:0][7:0]  head_address;
  logic [3:0][18:0] head_data;

  assign write_bank = write_entry[9:8];

  for (genvar b = 0; b < 4; b++) begin : g_queue
    logic [1:0] count;
    logic       bank_read;
    logic       drain;
    logic       push;

    assign bank_read = read_valid & (read_bank == b);
    assign drain = (count != 2'd0) & ~bank_read;
    assign push = write_valid & (write_bank == b);

    always_ff @(posedge core_clk) begin
      if (!core_rst_n) begin
        count <= 2'd0;
        queue_read[b] <= 1'b0;
        queue_write[b] <= 1'b0;
      end else begin
        count <= count + 2'(push) - 2'(drain);
        if (drain)
          queue_read[b] <= ~queue_read[b];
        if (push)
          queue_write[b] <= ~queue_write[b];
      end
    end

    always_ff @(posedge core_clk) begin
      if (push) begin
        queue_address[b][queue_write[b]] <= write_entry[7:0];
        queue_data[b][queue_write[b]] <= write_data;
      end
    end

    always_comb begin
      queue_full[b] = count == 2'd2;
      queue_valid[b][0] = (count == 2'd2) | ((count == 2'd1) & (queue_read[b] == 1'b0));
      queue_valid[b][1] = (count == 2'd2) | ((count == 2'd1) & (queue_read[b] == 1'b1));
      head_address[b] = queue_address[b][queue_read[b]];
      head_data[b] = queue_data[b][queue_read[b]];
    end

    assert property (@(posedge core_clk) disable iff (!core_rst_n)
      push |-> count != 2'd2 || drain);
  end

  // LINK MACROS
  logic [3:0][31:0] bank_data;

  for (genvar b = 0; b < 4; b++) begin : g_bank
    logic bank_read;
    logic bank_write;

    assign bank_read = read_valid & (read_bank == b);
    assign bank_write = (|queue_valid[b]) & ~bank_read;

    rob_sram_256x32 u_link (
      .clk        (core_clk),
      .enable     (bank_read | bank_write),
      .write      (bank_write),
      .address    (bank_read ? read_entry[7:0] : head_address[b]),
      .write_data ({13'd0, head_data[b]}),
      .read_data  (bank_data[b])
    );
  end

  // READ BYPASS
  // A word still queued is newer than the macro's copy, and of two queued words the one
  // behind the head is the newer.
  logic        hit_head;
  logic        hit_tail;
  logic        hit_q;
  logic [18:0] bypass_q;
  logic [1:0]  read_bank_q;

  assign hit_head = queue_valid[read_bank][queue_read[read_bank]] &
                    (queue_address[read_bank][queue_read[read_bank]] == read_entry[7:0]);
  assign hit_tail = queue_valid[read_bank][~queue_read[read_bank]] &
                    (queue_address[read_bank][~queue_read[read_bank]] == read_entry[7:0]);

  always_ff @(posedge core_clk) begin
    if (read_valid) begin
      hit_q <= hit_head | hit_tail;
      bypass_q <= hit_tail ? queue_data[read_bank][~queue_read[read_bank]] :
                             queue_data[read_bank][queue_read[read_bank]];
      read_bank_q <= read_bank;
    end
  end

  assign read_data = hit_q ? bypass_q : bank_data[read_bank_q][18:0];

endmodule
