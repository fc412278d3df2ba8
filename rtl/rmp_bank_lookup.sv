module rmp_bank_lookup
  import rmp_pkg::*;
(
  input  logic                              clk,
  input  logic                              rst_n,
  input  logic                              lookup_valid,
  input  logic [TAG_W-1:0]                  lookup_tag,
  input  logic [SET_W-1:0]                  lookup_set,
  input  logic [INDEX_W-1:0]                lookup_index,
  input  logic                              forward_hit,
  input  logic                              forward_value,
  input  logic                              notice_valid,
  input  logic                              notice_fill,
  input  logic [TAG_W-1:0]                  notice_tag,
  input  logic [SET_W-1:0]                  notice_set,
  input  logic [INDEX_W-1:0]                notice_index,
  input  logic [NUM_WAYS-1:0]               way_valid,
  input  logic [NUM_WAYS-1:0][TAG_W-1:0]    way_tag,
  input  logic [NUM_WAYS-1:0][BITMAP_W-1:0] way_bitmap,
  output logic                              result_valid,
  output logic                              result_hit,
  output logic                              result_cached
);

  logic                 b1_valid;
  logic [TAG_W-1:0]     b1_tag;
  logic [SET_W-1:0]     b1_set;
  logic [INDEX_W-1:0]   b1_index;
  logic                 b1_forward_hit;
  logic                 b1_forward_value;
  logic                 b1_edge_match;
  logic                 b1_edge_fill;

  logic                 edge_match;
  logic                 notice_match;
  logic [NUM_WAYS-1:0]  way_hit;
  logic [NUM_WAYS-1:0]  way_bit;
  logic                 table_hit;
  logic                 table_bit;
  logic                 cached;

  // b0: notice that enters the buffer at the b0/b1 edge
  assign edge_match = notice_valid & (notice_tag == lookup_tag) & (notice_set == lookup_set) & (notice_index == lookup_index);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      b1_valid <= 1'b0;
    end else begin
      b1_valid <= lookup_valid;
    end
  end

  always_ff @(posedge clk) begin
    b1_tag <= lookup_tag;
    b1_set <= lookup_set;
    b1_index <= lookup_index;
    b1_forward_hit <= forward_hit;
    b1_forward_value <= forward_value;
    b1_edge_match <= edge_match;
    b1_edge_fill <= notice_fill;
  end

  // b1: notice entering the buffer now
  assign notice_match = notice_valid & (notice_tag == b1_tag) & (notice_set == b1_set) & (notice_index == b1_index);

  // b1: table read
  for (genvar w = 0; w < NUM_WAYS; w++) begin : g_way
    assign way_hit[w] = way_valid[w] & (way_tag[w] == b1_tag);
    assign way_bit[w] = way_bitmap[w][b1_index];
  end

  assign table_hit = |way_hit;
  assign table_bit = |(way_hit & way_bit);

  // newest source first
  always_comb begin
    if (notice_match) begin
      cached = notice_fill;
    end else if (b1_edge_match) begin
      cached = b1_edge_fill;
    end else if (b1_forward_hit) begin
      cached = b1_forward_value;
    end else begin
      cached = table_bit;
    end
  end

  // Hit and bit are held low between lookups, so that an idle macro output
  // never shows as unknown at the partition pins in four-state simulation.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      result_valid <= 1'b0;
      result_hit <= 1'b0;
      result_cached <= 1'b0;
    end else begin
      result_valid <= b1_valid;
      result_hit <= b1_valid & table_hit;
      result_cached <= b1_valid & cached;
    end
  end

endmodule
