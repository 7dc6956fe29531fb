// Hold buffer slot table
module frx_slot_table
  import frx_pkg::*;
(
  input  logic        clk_flit,
  input  logic        rst_flit,
  input  logic        clk_dec,
  input  logic        rst_dec,
  input  logic        scan_en,

  input  logic        lane_valid,
  output logic [6:0]  alloc_slot,
  output logic [6:0]  alloc_next_taken,
  output logic [6:0]  alloc_next_kept,

  input  logic        result_valid,
  input  logic [6:0]  result_slot,
  input  logic [44:0] result_correction,
  input  logic        accept,
  input  logic [7:0]  accept_number,

  input  logic        release_valid,
  input  logic [6:0]  release_slot,

  input  logic [7:0]  lookup_number,
  output logic [6:0]  lookup_slot,
  output logic [44:0] lookup_correction
);

  // One-hot of a slot or window index, predecoded in two groups
  function automatic logic [127:0] decode(input logic [6:0] index);
    logic [7:0]   low;
    logic [15:0]  high;
    logic [127:0] onehot;
    low = 8'(1) << index[2:0];
    high = 16'(1) << index[6:3];
    for (int i = 0; i < 128; i++)
      onehot[i] = high[i / 8] & low[i % 8];
    return onehot;
  endfunction

  // Lowest set bit as found and index, as a balanced tree
  function automatic logic [7:0] first_set(input logic [127:0] bits);
    logic [127:0] found;
    logic [127:0][6:0] index;
    found = bits;
    index = '0;
    for (int level = 0; level < 7; level++) begin
      for (int group = 0; group < (64 >> level); group++) begin
        index[group] = found[2 * group] ? index[2 * group] : (index[2 * group + 1] | 7'(1 << level));
        found[group] = found[2 * group] | found[2 * group + 1];
      end
    end
    return {found[0], index[0]};
  endfunction

  // Index of the one set bit
  function automatic logic [6:0] encode(input logic [127:0] onehot);
    logic [6:0] index;
    index = '0;
    for (int i = 0; i < SLOTS; i++)
      index = index | ({7{onehot[i]}} & 7'(i));
    return index;
  endfunction

  logic               arrive_second;
  logic               arrive_first;
  logic               arrive;
  logic               taken_valid;
  logic [6:0]         taken_slot;
  logic [127:0]       taken_hit;

  logic [127:0]       write_enable;
  logic [127:0]       result_hit;
  logic [127:0]       release_hit;

  logic [127:0]       undecided;
  logic [127:0]       accepted;
  logic [127:0][7:0]  number;
  logic [127:0][44:0] correction;

  logic [127:0]       free;
  logic [7:0]         lowest_taken;
  logic [7:0]         lowest_kept;
  logic [127:0]       match;

  logic               reset_seen = 1'b0;

  // Copy the arrivals at clk_flit
  // arrive_second follows boundary_valid and arrive_first half0_taken of the
  // flit assembly, from the same lane_valid[0], so that the clk_dec loads
  // below capture a clk_flit register of their own region.
  always_ff @(posedge clk_flit) begin
    if (rst_flit) begin
      arrive_second <= 1'b0;
      arrive_first <= 1'b0;
    end else begin
      arrive_second <= lane_valid;
      arrive_first <= arrive_second;
    end
  end

  assign arrive = arrive_first | arrive_second;

  // Register each arrival in clk_dec before it marks its entry
  // The slot that a flit took is held in taken_slot for one clk_dec period
  // and marked undecided at the next clk_dec edge, so that every entry
  // gate's enable and every entry register's data come from clk_dec
  // registers. Driven straight from arrive_first and arrive_second, the
  // entry gates and the entry registers, which lie one entry gate below
  // the region's other clk_dec registers, captured clk_flit at two depths of
  // one tree, and no balance of the region's clk_flit tree met the
  // crossing arrival limit at both. Until it is marked, the taken slot is
  // left out of the free slots, so allocation is as if it were marked at
  // once. No result or release names it in that period, which the
  // assertions at the end check.
  always_ff @(posedge clk_dec) begin
    if (rst_dec) begin
      taken_valid <= 1'b0;
      taken_slot <= 7'd0;
    end else begin
      taken_valid <= arrive;
      taken_slot <= alloc_slot;
    end
  end

  // Decode the writes of this cycle
  // A released slot is freed at the clk_dec edge after its release, so that
  // the hold buffer has read it before another flit can be written there.
  assign taken_hit = taken_valid ? decode(taken_slot) : '0;
  assign result_hit = result_valid ? decode(result_slot) : '0;
  assign release_hit = release_valid ? decode(release_slot) : '0;
  assign write_enable = taken_hit | result_hit | release_hit | {SLOTS{rst_dec}};

  // Write each entry through its own clock gate
  for (genvar i = 0; i < SLOTS; i++) begin : g_entry
    logic        gated_clk;
    logic        entry_undecided;
    logic        entry_accepted;
    logic [7:0]  entry_number;
    logic [44:0] entry_correction;

    frx_clock_gate u_gate (
      .clk         (clk_dec),
      .enable      (write_enable[i]),
      .test_enable (scan_en),
      .gated_clk   (gated_clk)
    );

    // The correction and number load on every write and matter only after an accept.
    // Eight bits of the number suffice, because accepted numbers in slots span
    // at most 124 before E and 128 from E.
    always_ff @(posedge gated_clk) begin
      if (rst_dec) begin
        entry_undecided <= 1'b0;
        entry_accepted <= 1'b0;
      end else begin
        entry_undecided <= taken_hit[i];
        entry_accepted <= result_hit[i] & accept;
      end
      entry_number <= accept_number;
      entry_correction <= result_correction;
    end

    assign undecided[i] = entry_undecided;
    assign accepted[i] = entry_accepted;
    assign number[i] = entry_number;
    assign correction[i] = entry_correction;
  end

  // Pick the next free slot, with and without the current one taken
  // With the buffer at its limit, the only slot left can be the one a release
  // frees or the one this decision discards at this edge, and the hold buffer
  // reads a released slot before the next flit is written there. The hold
  // buffer's channels select between the two with arrive copies of their own.
  assign free = ~undecided & ~accepted & ~taken_hit;
  assign lowest_taken = first_set(free & ~decode(alloc_slot));
  assign lowest_kept = first_set(free);
  assign alloc_next_taken = lowest_taken[7] ? lowest_taken[6:0] : (release_valid ? release_slot : result_slot);
  assign alloc_next_kept = lowest_kept[7] ? lowest_kept[6:0] : (release_valid ? release_slot : result_slot);

  always_ff @(posedge clk_dec) begin
    if (rst_dec)
      alloc_slot <= 7'd0;
    else if (arrive)
      alloc_slot <= alloc_next_taken;
    else
      alloc_slot <= alloc_next_kept;
  end

  // Look up a number for release
  for (genvar i = 0; i < SLOTS; i++) begin : g_match
    assign match[i] = accepted[i] & (number[i] == lookup_number);
  end

  assign lookup_slot = encode(match);

  // Select the correction by the match itself, to keep the encoder off this path
  always_comb begin
    lookup_correction = '0;
    for (int i = 0; i < SLOTS; i++)
      lookup_correction = lookup_correction | ({45{match[i]}} & correction[i]);
  end

  // Check the allocator and the lookup once the table has been reset
  // reset_seen is initialized in its declaration, so that no random start
  // enables the checks before rst_dec has acted.
  always @(posedge clk_dec) begin
    if (rst_dec) begin
      reset_seen <= 1'b1;
    end else if (reset_seen) begin
      assert (~arrive | lowest_taken[7] | release_valid | (result_valid & ~accept));
      assert ((match & (match - 128'd1)) == 128'd0);
      // A taken slot is marked before its result or release can come
      assert (~taken_valid | ~result_valid | (result_slot != taken_slot));
      assert (~taken_valid | ~release_valid | (release_slot != taken_slot));
    end
  end

endmodule
