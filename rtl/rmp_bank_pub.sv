module rmp_bank_pub
  import rmp_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       scan_en,
  input  logic                       notice_valid,
  input  logic                       notice_fill,
  input  logic [TAG_W-1:0]           notice_tag,
  input  logic [SET_W-1:0]           notice_set,
  input  logic [INDEX_W-1:0]         notice_index,
  input  logic [TAG_W-1:0]           lookup_tag,
  input  logic [SET_W-1:0]           lookup_set,
  input  logic [INDEX_W-1:0]         lookup_index,
  output logic                       forward_hit,
  output logic                       forward_value,
  output logic                       pick_valid,
  output logic [PUB_ENTRIES-1:0]     pick,
  output logic [SET_W-1:0]           pick_set,
  output logic [TAG_W-1:0]           pick_tag,
  input  logic                       activate,
  input  logic [PUB_ENTRIES-1:0]     check_entry,
  output logic [BITMAP_W-1:0]        check_mask,
  output logic [BITMAP_W-1:0]        check_value,
  output logic                       check_filled,
  input  logic [PUB_ENTRIES-1:0]     retire,
  input  logic [1:0]                 retire_count,
  output logic [1:0]                 ntc_credit
);

  logic [PUB_ENTRIES-1:0]                waiting;
  logic [PUB_ENTRIES-1:0]                active;
  logic [PUB_ENTRIES-1:0][SET_W-1:0]     entry_set;
  logic [PUB_ENTRIES-1:0][TAG_W-1:0]     entry_tag;
  logic [PUB_ENTRIES-1:0][BITMAP_W-1:0]  entry_mask;
  logic [PUB_ENTRIES-1:0][BITMAP_W-1:0]  entry_value;
  logic [PUB_ENTRIES-1:0]                entry_filled;
  logic [PUB_ENTRIES-1:0][PUB_ENTRIES-1:0] older;

  logic [BITMAP_W-1:0]     notice_line;
  logic [PUB_ENTRIES-1:0]  merge_hit;
  logic                    merge;
  logic [PUB_ENTRIES-1:0]  free;
  logic [PUB_ENTRIES-1:0]  first_free;
  logic [PUB_ENTRIES-1:0]  claim;
  logic [PUB_ENTRIES-1:0]  alloc;
  logic [PUB_ENTRIES-1:0]  load;
  logic [PUB_ENTRIES-1:0]  payload_clk;

  logic [PUB_ENTRIES-1:0]  line_hit;
  logic [PUB_ENTRIES-1:0]  line_value;
  logic                    waiting_hit;
  logic                    waiting_value;
  logic                    active_hit;
  logic                    active_value;

  logic [PUB_ENTRIES-1:0]  eligible;
  logic [PUB_ENTRIES-1:0]  oldest;
  logic [PUB_ENTRIES-1:0]  taken;

  // notice merge or allocate
  always_comb begin
    notice_line = '0;
    notice_line[notice_index] = 1'b1;
  end

  always_comb begin
    for (int i = 0; i < PUB_ENTRIES; i++) begin
      merge_hit[i] = notice_valid & waiting[i] & (entry_set[i] == notice_set) & (entry_tag[i] == notice_tag);
    end
  end

  assign merge = |merge_hit;
  assign free = ~(waiting | active);

  always_comb begin
    logic found;
    found = 1'b0;
    for (int i = 0; i < PUB_ENTRIES; i++) begin
      first_free[i] = free[i] & ~found;
      found = found | free[i];
    end
  end

  // The first free entry is claimed and loaded for every notice, before the
  // merge is known, which keeps the region compare off the clock gate enables.
  // A claimed entry that was not needed stays free, and its payload is unused.
  assign claim = notice_valid ? first_free : '0;
  assign alloc = merge ? '0 : claim;
  assign load = claim | merge_hit;

  // entry state
  assign taken = activate ? pick : '0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      waiting <= '0;
      active <= '0;
    end else begin
      waiting <= alloc | (waiting & ~taken);
      active <= taken | (active & ~retire);
    end
  end

  // entry payload, clocked only on allocation or merge
  for (genvar i = 0; i < PUB_ENTRIES; i++) begin : g_entry
    rmp_clock_gate u_gate (
      .clk        (clk),
      .enable     (load[i]),
      .test_enable(scan_en),
      .gated_clk  (payload_clk[i])
    );

    logic [SET_W-1:0]    set_q;
    logic [TAG_W-1:0]    tag_q;
    logic [BITMAP_W-1:0] mask_q;
    logic [BITMAP_W-1:0] value_q;
    logic                filled_q;

    // A loaded entry that is waiting takes a merge, which matches the region,
    // so set and tag load unchanged. Value bits count only under a mask bit,
    // so they are never cleared.
    always_ff @(posedge payload_clk[i]) begin
      set_q <= notice_set;
      tag_q <= notice_tag;
      mask_q <= notice_line | (waiting[i] ? mask_q : '0);
      value_q <= notice_fill ? value_q | notice_line : value_q & ~notice_line;
      filled_q <= notice_fill | (waiting[i] & filled_q);
    end

    assign entry_set[i] = set_q;
    assign entry_tag[i] = tag_q;
    assign entry_mask[i] = mask_q;
    assign entry_value[i] = value_q;
    assign entry_filled[i] = filled_q;
  end

  // age order of waiting entries, older[i][j] when j is older than i
  for (genvar i = 0; i < PUB_ENTRIES; i++) begin : g_age_row
    for (genvar j = 0; j < PUB_ENTRIES; j++) begin : g_age_column
      if (i == j) begin : g_self
        assign older[i][j] = 1'b0;
      end else begin : g_other
        always_ff @(posedge clk) begin
          if (claim[i]) begin
            older[i][j] <= waiting[j];
          end else if (claim[j]) begin
            older[i][j] <= 1'b0;
          end
        end
      end
    end
  end

  // The engine's next entry is chosen a cycle ahead and registered, which keeps
  // the age compare off the macro address path. Only the set read now must be
  // excluded: an older update of a set is either in its check stage, so read in
  // the cycle before, or waiting to write, and writes go before reads.
  always_comb begin
    for (int i = 0; i < PUB_ENTRIES; i++) begin
      eligible[i] = waiting[i] & ~(activate & (entry_set[i] == pick_set));
    end
  end

  always_comb begin
    for (int i = 0; i < PUB_ENTRIES; i++) begin
      oldest[i] = eligible[i] & ~|(older[i] & eligible);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pick_valid <= 1'b0;
    end else begin
      pick_valid <= |eligible;
    end
  end

  always_ff @(posedge clk) begin
    pick <= oldest;
  end

  always_ff @(posedge clk) begin
    logic [SET_W-1:0] set_next;
    logic [TAG_W-1:0] tag_next;
    set_next = '0;
    tag_next = '0;
    for (int i = 0; i < PUB_ENTRIES; i++) begin
      set_next = set_next | (oldest[i] ? entry_set[i] : '0);
      tag_next = tag_next | (oldest[i] ? entry_tag[i] : '0);
    end
    pick_set <= set_next;
    pick_tag <= tag_next;
  end

  // payload of the entry in the engine's check stage
  always_comb begin
    check_mask = '0;
    check_value = '0;
    check_filled = 1'b0;
    for (int i = 0; i < PUB_ENTRIES; i++) begin
      check_mask = check_mask | (check_entry[i] ? entry_mask[i] : '0);
      check_value = check_value | (check_entry[i] ? entry_value[i] : '0);
      check_filled = check_filled | (check_entry[i] & entry_filled[i]);
    end
  end

  // lookup forwarding in b0
  for (genvar i = 0; i < PUB_ENTRIES; i++) begin : g_forward
    assign line_hit[i] = (entry_set[i] == lookup_set) & (entry_tag[i] == lookup_tag) & entry_mask[i][lookup_index];
    assign line_value[i] = entry_value[i][lookup_index];
  end

  assign waiting_hit = |(waiting & line_hit);
  assign waiting_value = |(waiting & line_hit & line_value);
  assign active_hit = |(active & line_hit);
  assign active_value = |(active & line_hit & line_value);
  assign forward_hit = waiting_hit | active_hit;
  assign forward_value = waiting_hit ? waiting_value : active_value;

  // credits for merges and retirements
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ntc_credit <= 2'd0;
    end else begin
      ntc_credit <= {1'b0, merge} + retire_count;
    end
  end

  // invariants
  assert property (@(posedge clk) disable iff (!rst_n) !(notice_valid && !merge && free == '0));
  assert property (@(posedge clk) disable iff (!rst_n) (taken & ~waiting) == '0);
  assert property (@(posedge clk) disable iff (!rst_n) (retire & ~active) == '0);
  assert property (@(posedge clk) disable iff (!rst_n) (retire == '0) == (retire_count == 2'd0));

  for (genvar i = 0; i < PUB_ENTRIES; i++) begin : g_unique_row
    for (genvar j = i + 1; j < PUB_ENTRIES; j++) begin : g_unique_pair
      assert property (@(posedge clk) disable iff (!rst_n)
        !(waiting[i] && waiting[j] && entry_set[i] == entry_set[j] && entry_tag[i] == entry_tag[j]));
      assert property (@(posedge clk) disable iff (!rst_n)
        !(active[i] && active[j] && entry_set[i] == entry_set[j] && entry_tag[i] == entry_tag[j]));
    end
  end

endmodule
