module rmp_bank
  import rmp_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        bist_rst_n,
  input  logic        lkp_valid,
  input  logic [29:0] lkp_tag,
  input  logic [7:0]  lkp_set,
  input  logic [5:0]  lkp_index,
  output logic        lkp_result_valid,
  output logic        lkp_hit,
  output logic        lkp_cached,
  input  logic        ntc_valid,
  input  logic        ntc_fill,
  input  logic [29:0] ntc_tag,
  input  logic [7:0]  ntc_set,
  input  logic [5:0]  ntc_index,
  output logic [1:0]  ntc_credit,
  output logic        init_done,
  input  logic        bist_active,
  input  logic        bist_read,
  input  logic        bist_write,
  input  logic [7:0]  bist_addr,
  input  logic [2:0]  bist_background,
  input  logic        bist_invert,
  input  logic        bist_checkerboard,
  input  logic        bist_clear,
  output logic [4:0]  bist_fail,
  input  logic        scan_en,
  input  logic        scan_mode,
  input  logic [3:0]  scan_in,
  output logic [3:0]  scan_out
);

  logic                 rst_n_q;
  logic                 bist_rst_n_q;

  logic                 lookup_valid;
  logic [TAG_W-1:0]     lookup_tag;
  logic [SET_W-1:0]     lookup_set;
  logic [INDEX_W-1:0]   lookup_index;

  logic                 notice_valid;
  logic                 notice_fill;
  logic [TAG_W-1:0]     notice_tag;
  logic [SET_W-1:0]     notice_set;
  logic [INDEX_W-1:0]   notice_index;

  logic                 command_active;
  logic                 command_read;
  logic                 command_write;
  logic [7:0]           command_addr;
  logic [2:0]           command_background;
  logic                 command_invert;
  logic                 command_checkerboard;
  logic                 command_clear;

  logic                             forward_hit;
  logic                             forward_value;
  logic                             pick_valid;
  logic [PUB_ENTRIES-1:0]           pick;
  logic [SET_W-1:0]                 pick_set;
  logic [TAG_W-1:0]                 pick_tag;
  logic                             activate;
  logic [PUB_ENTRIES-1:0]           check_entry;
  logic [BITMAP_W-1:0]              check_mask;
  logic [BITMAP_W-1:0]              check_value;
  logic                             check_filled;
  logic [PUB_ENTRIES-1:0]           retire;
  logic [1:0]                       retire_count;

  logic                              tag_ce;
  logic                              tag_we;
  logic [SET_W-1:0]                  sram_addr;
  logic [NUM_WAYS*WAY_W-1:0]         tag_wdata;
  logic [NUM_WAYS*WAY_W-1:0]         tag_rdata;
  logic [NUM_WAYS-1:0]               bitmap_ce;
  logic [NUM_WAYS-1:0]               bitmap_we;
  logic [BITMAP_W-1:0]               bitmap_wdata;
  logic [NUM_WAYS-1:0][BITMAP_W-1:0] bitmap_rdata;
  logic [NUM_WAYS-1:0]               way_valid;
  logic [NUM_WAYS-1:0][TAG_W-1:0]    way_tag;

  // boundary registers
  always_ff @(posedge clk) begin
    rst_n_q <= rst_n;
    bist_rst_n_q <= bist_rst_n;
  end

  always_ff @(posedge clk) begin
    if (!rst_n_q) begin
      lookup_valid <= 1'b0;
      notice_valid <= 1'b0;
    end else begin
      lookup_valid <= lkp_valid;
      notice_valid <= ntc_valid;
    end
  end

  always_ff @(posedge clk) begin
    lookup_tag <= lkp_tag;
    lookup_set <= lkp_set;
    lookup_index <= lkp_index;
    notice_fill <= ntc_fill;
    notice_tag <= ntc_tag;
    notice_set <= ntc_set;
    notice_index <= ntc_index;
  end

  always_ff @(posedge clk) begin
    if (!bist_rst_n_q) begin
      command_active <= 1'b0;
      command_read <= 1'b0;
      command_write <= 1'b0;
      command_clear <= 1'b0;
    end else begin
      command_active <= bist_active;
      command_read <= bist_read;
      command_write <= bist_write;
      command_clear <= bist_clear;
    end
  end

  always_ff @(posedge clk) begin
    command_addr <= bist_addr;
    command_background <= bist_background;
    command_invert <= bist_invert;
    command_checkerboard <= bist_checkerboard;
  end

  // units
  rmp_bank_lookup u_lookup (
    .clk          (clk),
    .rst_n        (rst_n_q),
    .lookup_valid (lookup_valid),
    .lookup_tag   (lookup_tag),
    .lookup_set   (lookup_set),
    .lookup_index (lookup_index),
    .forward_hit  (forward_hit),
    .forward_value(forward_value),
    .notice_valid (notice_valid),
    .notice_fill  (notice_fill),
    .notice_tag   (notice_tag),
    .notice_set   (notice_set),
    .notice_index (notice_index),
    .way_valid    (way_valid),
    .way_tag      (way_tag),
    .way_bitmap   (bitmap_rdata),
    .result_valid (lkp_result_valid),
    .result_hit   (lkp_hit),
    .result_cached(lkp_cached)
  );

  rmp_bank_pub u_pub (
    .clk          (clk),
    .rst_n        (rst_n_q),
    .scan_en      (scan_en),
    .notice_valid (notice_valid),
    .notice_fill  (notice_fill),
    .notice_tag   (notice_tag),
    .notice_set   (notice_set),
    .notice_index (notice_index),
    .lookup_tag   (lookup_tag),
    .lookup_set   (lookup_set),
    .lookup_index (lookup_index),
    .forward_hit  (forward_hit),
    .forward_value(forward_value),
    .pick_valid   (pick_valid),
    .pick         (pick),
    .pick_set     (pick_set),
    .pick_tag     (pick_tag),
    .activate     (activate),
    .check_entry  (check_entry),
    .check_mask   (check_mask),
    .check_value  (check_value),
    .check_filled (check_filled),
    .retire       (retire),
    .retire_count (retire_count),
    .ntc_credit   (ntc_credit)
  );

  rmp_bank_engine u_engine (
    .clk         (clk),
    .rst_n       (rst_n_q),
    .scan_en     (scan_en),
    .lookup_valid(lookup_valid),
    .lookup_set  (lookup_set),
    .pick_valid  (pick_valid),
    .pick        (pick),
    .pick_set    (pick_set),
    .pick_tag    (pick_tag),
    .activate    (activate),
    .check_entry (check_entry),
    .check_mask  (check_mask),
    .check_value (check_value),
    .check_filled(check_filled),
    .retire      (retire),
    .retire_count(retire_count),
    .tag_ce      (tag_ce),
    .tag_we      (tag_we),
    .sram_addr   (sram_addr),
    .tag_wdata   (tag_wdata),
    .tag_rdata   (tag_rdata),
    .bitmap_ce   (bitmap_ce),
    .bitmap_we   (bitmap_we),
    .bitmap_wdata(bitmap_wdata),
    .bitmap_rdata(bitmap_rdata),
    .init_done   (init_done)
  );

  // tag word fields for the lookup
  always_comb begin
    for (int w = 0; w < NUM_WAYS; w++) begin
      way_valid[w] = tag_rdata[w*WAY_W+WAY_VALID];
      way_tag[w] = tag_rdata[w*WAY_W+:TAG_W];
    end
  end

  // memories
  rmp_sram_tag u_tag (
    .clk              (clk),
    .bist_rst_n       (bist_rst_n_q),
    .ce               (tag_ce),
    .we               (tag_we),
    .addr             (sram_addr),
    .wdata            (tag_wdata),
    .rdata            (tag_rdata),
    .bist_active      (command_active),
    .bist_read        (command_read),
    .bist_write       (command_write),
    .bist_addr        (command_addr),
    .bist_background  (command_background),
    .bist_invert      (command_invert),
    .bist_checkerboard(command_checkerboard),
    .bist_clear       (command_clear),
    .fail             (bist_fail[0])
  );

  rmp_sram_bitmap u_bitmap0 (
    .clk              (clk),
    .bist_rst_n       (bist_rst_n_q),
    .ce               (bitmap_ce[0]),
    .we               (bitmap_we[0]),
    .addr             (sram_addr),
    .wdata            (bitmap_wdata),
    .rdata            (bitmap_rdata[0]),
    .bist_active      (command_active),
    .bist_read        (command_read),
    .bist_write       (command_write),
    .bist_addr        (command_addr),
    .bist_background  (command_background),
    .bist_invert      (command_invert),
    .bist_checkerboard(command_checkerboard),
    .bist_clear       (command_clear),
    .fail             (bist_fail[1])
  );

  rmp_sram_bitmap u_bitmap1 (
    .clk              (clk),
    .bist_rst_n       (bist_rst_n_q),
    .ce               (bitmap_ce[1]),
    .we               (bitmap_we[1]),
    .addr             (sram_addr),
    .wdata            (bitmap_wdata),
    .rdata            (bitmap_rdata[1]),
    .bist_active      (command_active),
    .bist_read        (command_read),
    .bist_write       (command_write),
    .bist_addr        (command_addr),
    .bist_background  (command_background),
    .bist_invert      (command_invert),
    .bist_checkerboard(command_checkerboard),
    .bist_clear       (command_clear),
    .fail             (bist_fail[2])
  );

  rmp_sram_bitmap u_bitmap2 (
    .clk              (clk),
    .bist_rst_n       (bist_rst_n_q),
    .ce               (bitmap_ce[2]),
    .we               (bitmap_we[2]),
    .addr             (sram_addr),
    .wdata            (bitmap_wdata),
    .rdata            (bitmap_rdata[2]),
    .bist_active      (command_active),
    .bist_read        (command_read),
    .bist_write       (command_write),
    .bist_addr        (command_addr),
    .bist_background  (command_background),
    .bist_invert      (command_invert),
    .bist_checkerboard(command_checkerboard),
    .bist_clear       (command_clear),
    .fail             (bist_fail[3])
  );

  rmp_sram_bitmap u_bitmap3 (
    .clk              (clk),
    .bist_rst_n       (bist_rst_n_q),
    .ce               (bitmap_ce[3]),
    .we               (bitmap_we[3]),
    .addr             (sram_addr),
    .wdata            (bitmap_wdata),
    .rdata            (bitmap_rdata[3]),
    .bist_active      (command_active),
    .bist_read        (command_read),
    .bist_write       (command_write),
    .bist_addr        (command_addr),
    .bist_background  (command_background),
    .bist_invert      (command_invert),
    .bist_checkerboard(command_checkerboard),
    .bist_clear       (command_clear),
    .fail             (bist_fail[4])
  );

  // chains are stitched after placement
  assign scan_out = '0;

endmodule
