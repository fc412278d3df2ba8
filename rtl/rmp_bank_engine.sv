module rmp_bank_engine
  import rmp_pkg::*;
(
  input  logic                             clk,
  input  logic                             rst_n,
  input  logic                             scan_en,
  input  logic                             lookup_valid,
  input  logic [SET_W-1:0]                 lookup_set,
  input  logic                             pick_valid,
  input  logic [PUB_ENTRIES-1:0]           pick,
  input  logic [SET_W-1:0]                 pick_set,
  input  logic [TAG_W-1:0]                 pick_tag,
  output logic                             activate,
  output logic [PUB_ENTRIES-1:0]           check_entry,
  input  logic [BITMAP_W-1:0]              check_mask,
  input  logic [BITMAP_W-1:0]              check_value,
  input  logic                             check_filled,
  output logic [PUB_ENTRIES-1:0]           retire,
  output logic [1:0]                       retire_count,
  output logic                             tag_ce,
  output logic                             tag_we,
  output logic [SET_W-1:0]                 sram_addr,
  output logic [NUM_WAYS*WAY_W-1:0]        tag_wdata,
  input  logic [NUM_WAYS*WAY_W-1:0]        tag_rdata,
  output logic [NUM_WAYS-1:0]              bitmap_ce,
  output logic [NUM_WAYS-1:0]              bitmap_we,
  output logic [BITMAP_W-1:0]              bitmap_wdata,
  input  logic [NUM_WAYS-1:0][BITMAP_W-1:0] bitmap_rdata,
  output logic                             init_done
);

  localparam int WORD_W = NUM_WAYS * WAY_W;

  logic                 sweeping;
  logic [SET_W-1:0]     sweep_addr;

  logic [1:0]                        slot_check;
  logic [1:0]                        slot_write;
  logic [1:0][PUB_ENTRIES-1:0]       slot_entry;
  logic [1:0][SET_W-1:0]             slot_set;
  logic [1:0][WORD_W-1:0]            slot_word;
  logic [1:0][BITMAP_W-1:0]          slot_bitmap;
  logic [1:0][NUM_WAYS-1:0]          slot_way;
  logic [1:0]                        slot_tag_we;
  logic [1:0]                        slot_clk;

  logic [1:0]           busy;
  logic                 port_free;
  logic                 write_go;
  logic                 read_go;
  logic [1:0]           write_select;
  logic [1:0]           read_select;
  logic                 check_valid;
  logic [TAG_W-1:0]     check_tag;
  logic                 check_clean;

  logic [NUM_WAYS-1:0]             old_valid;
  logic [NUM_WAYS-1:0]             old_nrf;
  logic [NUM_WAYS-1:0][TAG_W-1:0]  old_tag;
  logic [NUM_WAYS-1:0]             way_hit;
  logic                            hit;
  logic [BITMAP_W-1:0]             fills;
  logic                            has_fill;
  logic                            install;
  logic [NUM_WAYS-1:0]             victim;
  logic [NUM_WAYS-1:0]             target;
  logic [NUM_WAYS-1:0]             replace;
  logic [NUM_WAYS-1:0][NUM_WAYS-1:0] nrf_case;
  logic [NUM_WAYS-1:0]             nrf_new;
  logic [WORD_W-1:0]               word_new;
  logic [BITMAP_W-1:0]             bitmap_old;
  logic [BITMAP_W-1:0]             bitmap_new;
  logic                            write_needed;

  logic [PUB_ENTRIES-1:0]          write_entry;
  logic [NUM_WAYS-1:0]             write_way;
  logic                            write_tag;

  // tag sweep after reset
  assign sweeping = rst_n & ~init_done;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sweep_addr <= '0;
      init_done <= 1'b0;
    end else if (sweeping) begin
      sweep_addr <= sweep_addr + 1'b1;
      init_done <= &sweep_addr;
    end
  end

  // Lookups go first, then writes, then reads. A read never meets a pending
  // write, which keeps two updates of one set apart and leaves a slot free.
  assign busy = slot_check | slot_write;
  assign port_free = init_done & ~lookup_valid;
  assign write_go = port_free & |slot_write;
  assign read_go = port_free & ~write_go & pick_valid;
  assign write_select = slot_write[0] ? 2'b01 : 2'b10;
  assign read_select = busy[0] ? 2'b10 : 2'b01;
  assign activate = read_go;

  // slot control
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_check <= '0;
      slot_write <= '0;
    end else begin
      for (int s = 0; s < 2; s++) begin
        if (read_go && read_select[s]) begin
          slot_check[s] <= 1'b1;
        end else if (slot_check[s]) begin
          slot_check[s] <= 1'b0;
          slot_write[s] <= write_needed;
        end else if (write_go && write_select[s]) begin
          slot_write[s] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < 2; s++) begin
      if (read_go && read_select[s]) begin
        slot_entry[s] <= pick;
        slot_set[s] <= pick_set;
      end
    end
  end

  // only one slot is in the check stage, so one tag register serves both
  always_ff @(posedge clk) begin
    if (read_go) begin
      check_tag <= pick_tag;
    end
  end

  // check stage, one slot at most
  assign check_valid = |slot_check;
  assign check_entry = (slot_check[0] ? slot_entry[0] : '0) | (slot_check[1] ? slot_entry[1] : '0);

  always_comb begin
    for (int w = 0; w < NUM_WAYS; w++) begin
      old_valid[w] = tag_rdata[w*WAY_W+WAY_VALID];
      old_nrf[w] = tag_rdata[w*WAY_W+WAY_NRF];
      old_tag[w] = tag_rdata[w*WAY_W+:TAG_W];
      way_hit[w] = old_valid[w] & (old_tag[w] == check_tag);
    end
  end

  assign hit = |way_hit;
  assign fills = check_mask & check_value;

  // A fill later evicted within one entry still counts as a fill, so the
  // outcome does not depend on whether the two notices merged.
  assign has_fill = check_filled;
  assign install = ~hit & has_fill;

  // victim: first invalid, else first not recently filled, else way 0
  always_comb begin
    logic found;
    found = 1'b0;
    victim = '0;
    for (int w = 0; w < NUM_WAYS; w++) begin
      victim[w] = ~old_valid[w] & ~found;
      found = found | ~old_valid[w];
    end
    for (int w = 0; w < NUM_WAYS; w++) begin
      victim[w] = victim[w] | (old_nrf[w] & ~found);
      found = found | old_nrf[w];
    end
    victim[0] = victim[0] | ~found;
  end

  assign target = way_hit | (hit ? '0 : victim);
  assign replace = install ? victim : '0;

  // The not-recently-filled bits are worked out for each way that the fill can
  // take, from the read word alone, so only a select waits for the tag compare.
  always_comb begin
    for (int t = 0; t < NUM_WAYS; t++) begin
      logic [NUM_WAYS-1:0] keep;
      keep = old_nrf;
      keep[t] = 1'b0;
      nrf_case[t] = old_valid & ~(NUM_WAYS'(1) << t);
      if (keep != '0) begin
        nrf_case[t] = keep;
      end
    end
  end

  always_comb begin
    nrf_new = '0;
    for (int t = 0; t < NUM_WAYS; t++) begin
      nrf_new = nrf_new | (target[t] ? nrf_case[t] : '0);
    end
  end

  // new tag word
  always_comb begin
    for (int w = 0; w < NUM_WAYS; w++) begin
      word_new[w*WAY_W+WAY_VALID] = old_valid[w] | replace[w];
      word_new[w*WAY_W+WAY_NRF] = nrf_new[w];
      word_new[w*WAY_W+:TAG_W] = replace[w] ? check_tag : old_tag[w];
    end
  end

  // new bitmap
  always_comb begin
    bitmap_old = '0;
    for (int w = 0; w < NUM_WAYS; w++) begin
      bitmap_old = bitmap_old | (way_hit[w] ? bitmap_rdata[w] : '0);
    end
  end

  assign bitmap_new = (bitmap_old & ~check_mask) | fills;
  assign write_needed = hit | has_fill;
  assign check_clean = check_valid & ~write_needed;

  // write payload, clocked only at the end of the check stage
  for (genvar s = 0; s < 2; s++) begin : g_slot
    rmp_clock_gate u_gate (
      .clk        (clk),
      .enable     (slot_check[s]),
      .test_enable(scan_en),
      .gated_clk  (slot_clk[s])
    );

    logic [WORD_W-1:0]   word_q;
    logic [BITMAP_W-1:0] bitmap_q;
    logic [NUM_WAYS-1:0] way_q;
    logic                tag_we_q;

    always_ff @(posedge slot_clk[s]) begin
      word_q <= word_new;
      bitmap_q <= bitmap_new;
      way_q <= target;
      tag_we_q <= has_fill;
    end

    assign slot_word[s] = word_q;
    assign slot_bitmap[s] = bitmap_q;
    assign slot_way[s] = way_q;
    assign slot_tag_we[s] = tag_we_q;
  end

  // retirement
  assign write_entry = (write_select[0] ? slot_entry[0] : '0) | (write_select[1] ? slot_entry[1] : '0);
  assign retire = (write_go ? write_entry : '0) | (check_clean ? check_entry : '0);
  assign retire_count = {1'b0, write_go} + {1'b0, check_clean};

  // sram port
  assign write_way = (write_select[0] ? slot_way[0] : '0) | (write_select[1] ? slot_way[1] : '0);
  assign write_tag = |(write_select & slot_tag_we);

  always_comb begin
    if (sweeping) begin
      sram_addr = sweep_addr;
    end else if (lookup_valid) begin
      sram_addr = lookup_set;
    end else if (write_go) begin
      sram_addr = write_select[0] ? slot_set[0] : slot_set[1];
    end else begin
      sram_addr = pick_set;
    end
  end

  assign tag_ce = sweeping | lookup_valid | read_go | (write_go & write_tag);
  assign tag_we = sweeping | (write_go & write_tag);
  assign bitmap_ce = {NUM_WAYS{lookup_valid | read_go}} | (write_go ? write_way : '0);
  assign bitmap_we = write_go ? write_way : '0;

  // The sweep writes a zero word, so the payload select drops to zero while it runs.
  always_comb begin
    tag_wdata = '0;
    bitmap_wdata = '0;
    for (int s = 0; s < 2; s++) begin
      tag_wdata = tag_wdata | (write_select[s] & ~sweeping ? slot_word[s] : '0);
      bitmap_wdata = bitmap_wdata | (write_select[s] ? slot_bitmap[s] : '0);
    end
  end

  // invariants
  assert property (@(posedge clk) disable iff (!rst_n) !(lookup_valid && !init_done));
  assert property (@(posedge clk) disable iff (!rst_n) !(slot_check[0] && slot_check[1]));
  assert property (@(posedge clk) disable iff (!rst_n) !(read_go && busy == 2'b11));
  assert property (@(posedge clk) disable iff (!rst_n) !(busy[0] && busy[1] && slot_set[0] == slot_set[1]));
  assert property (@(posedge clk) disable iff (!rst_n) !(read_go && busy[0] && slot_set[0] == pick_set));
  assert property (@(posedge clk) disable iff (!rst_n) !(read_go && busy[1] && slot_set[1] == pick_set));

endmodule
