// Free-entry map of the 1024 slice entries, one allocation and one free per cycle.
module rob_free_map (
  input  logic       core_clk,
  input  logic       core_rst_n,

  input  logic       allocate,
  input  logic [3:0] busy_banks,
  output logic [9:0] allocate_entry,

  input  logic       free_valid,
  input  logic [9:0] free_entry
);

  logic [3:0][255:0] free_map;
  logic [3:0]        candidate_valid;
  logic [3:0][7:0]   candidate_index;
  logic [1:0]        start_bank;

  // First set bit of 16, as a balanced mux tree. Bit 15 is the answer when no lower bit is set.
  function automatic logic [3:0] first_of_16(input logic [14:0] bits);
    logic [6:0] half;
    logic [2:0] quarter;
    logic       pair_low;
    logic [3:0] index;
    index[3] = ~|bits[7:0];
    half = index[3] ? bits[14:8] : bits[6:0];
    index[2] = ~|half[3:0];
    quarter = index[2] ? half[6:4] : half[2:0];
    index[1] = ~|quarter[1:0];
    pair_low = index[1] ? quarter[2] : quarter[0];
    index[0] = ~pair_low;
    return index;
  endfunction

  // BANK CHOICE
  // Banks that the release read or the entry write buffer use this cycle are taken last.
  logic [3:0] preferred;
  logic [3:0] usable;
  logic [3:0] rotated;
  logic [1:0] rotated_pick;
  logic [1:0] chosen_bank;

  assign preferred = candidate_valid & ~busy_banks;
  assign usable = (|preferred) ? preferred : candidate_valid;

  always_comb begin
    case (start_bank)
      2'd0: rotated = usable;
      2'd1: rotated = {usable[0], usable[3:1]};
      2'd2: rotated = {usable[1:0], usable[3:2]};
      default: rotated = {usable[2:0], usable[3]};
    endcase
  end

  always_comb begin
    if (rotated[0])
      rotated_pick = 2'd0;
    else if (rotated[1])
      rotated_pick = 2'd1;
    else if (rotated[2])
      rotated_pick = 2'd2;
    else if (rotated[3])
      rotated_pick = 2'd3;
    else
      rotated_pick = 2'd0;
  end

  assign chosen_bank = rotated_pick + start_bank;
  assign allocate_entry = {chosen_bank, candidate_index[chosen_bank]};

  always_ff @(posedge core_clk) begin
    if (!core_rst_n)
      start_bank <= 2'd0;
    else if (allocate)
      start_bank <= chosen_bank + 2'd1;
  end

  // MAP UPDATE
  // A free reaches the map one cycle after its notice was handled. The entry's credit leaves
  // the slice in that same cycle, so the top cannot spend it before the map shows the entry.
  logic       release_valid;
  logic [9:0] release_entry;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n)
      release_valid <= 1'b0;
    else
      release_valid <= free_valid;
  end

  always_ff @(posedge core_clk) begin
    release_entry <= free_entry;
  end

  // Each bank's candidate is decoded from its register, and the late bank choice only
  // selects one of the four masks.
  logic [3:0]        taken;
  logic [3:0][255:0] allocate_mask;
  logic [3:0][255:0] release_mask;
  logic [3:0][255:0] free_map_next;

  always_comb begin
    release_mask = '0;
    release_mask[release_entry[9:8]][release_entry[7:0]] = release_valid;
    for (int b = 0; b < 4; b++) begin
      taken[b] = allocate & (chosen_bank == 2'(b));
      allocate_mask[b] = '0;
      allocate_mask[b][candidate_index[b]] = 1'b1;
      allocate_mask[b] = allocate_mask[b] & {256{taken[b]}};
    end
  end

  assign free_map_next = (free_map & ~allocate_mask) | release_mask;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n)
      free_map <= '1;
    else
      free_map <= free_map_next;
  end

  // GROUP SUMMARIES
  // For each group of 16 entries, whether it holds one free entry and whether it holds two,
  // kept in registers so that the search starts at the clock.
  function automatic logic [1:0] one_and_two(input logic [15:0] bits);
    logic [15:0] one;
    logic [15:0] two;
    one = bits;
    two = '0;
    for (int width = 1; width < 16; width *= 2)
      for (int i = 0; i < 16; i += 2 * width) begin
        two[i] = two[i] | two[i + width] | (one[i] & one[i + width]);
        one[i] = one[i] | one[i + width];
      end
    return {two[0], one[0]};
  endfunction

  logic [3:0][15:0] group_one;
  logic [3:0][15:0] group_two;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      group_one <= '1;
      group_two <= '1;
    end else begin
      for (int b = 0; b < 4; b++)
        for (int g = 0; g < 16; g++)
          {group_two[b][g], group_one[b][g]} <= one_and_two(free_map_next[b][g*16 +: 16]);
    end
  end

  // NEXT CANDIDATE PER BANK
  // Computed a cycle ahead. A bank keeps its candidate until it is handed out, and the next
  // one is searched with the current candidate masked, so the entry just handed out is never
  // offered again.
  logic [3:0][15:0] group_offers;
  logic [3:0][3:0]  group_index;
  logic [3:0][15:0] group_bits;
  logic [3:0]       search;

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      for (int g = 0; g < 16; g++)
        group_offers[b][g] = group_two[b][g] |
                             (group_one[b][g] & ~(candidate_valid[b] & (candidate_index[b][7:4] == 4'(g))));
      group_index[b] = first_of_16(group_offers[b][14:0]);
      group_bits[b] = free_map[b][group_index[b]*16 +: 16];
      if (candidate_valid[b] & (candidate_index[b][7:4] == group_index[b]))
        group_bits[b][candidate_index[b][3:0]] = 1'b0;
      search[b] = taken[b] | ~candidate_valid[b];
    end
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      candidate_valid <= '0;
    end else begin
      for (int b = 0; b < 4; b++)
        if (search[b])
          candidate_valid[b] <= |group_offers[b];
    end
  end

  always_ff @(posedge core_clk) begin
    for (int b = 0; b < 4; b++)
      if (search[b])
        candidate_index[b] <= {group_index[b], first_of_16(group_bits[b][14:0])};
  end

  // CHECKS
  assert property (@(posedge core_clk) disable iff (!core_rst_n)
    allocate |-> candidate_valid[chosen_bank] && free_map[chosen_bank][candidate_index[chosen_bank]]);

  assert property (@(posedge core_clk) disable iff (!core_rst_n)
    release_valid |-> !free_map[release_entry[9:8]][release_entry[7:0]]);

endmodule
