module rmp_backlog
  import rmp_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         in_valid,
  input  logic [NTC_W-1:0]             in_data,
  output logic                         in_pop,
  output logic                         bad_notice,
  output logic                         mem_wen,
  output logic [6:0]                   mem_waddr,
  output logic [63:0]                  mem_wdata,
  output logic                         mem_ren,
  output logic [6:0]                   mem_raddr,
  input  logic [63:0]                  mem_rdata,
  output logic [NUM_BANKS-1:0]         ntc_valid,
  output logic                         ntc_fill,
  output logic [TAG_W-1:0]             ntc_tag,
  output logic [SET_W-1:0]             ntc_set,
  output logic [INDEX_W-1:0]           ntc_index,
  input  logic [NUM_BANKS-1:0][1:0]    ntc_credit,
  output logic [NUM_BANKS-1:0]         bank_blocked
);

  localparam int ENTRIES = 128;
  localparam int WORD_W = LINE_W + 1;

  logic [1:0]                  in_kind;
  logic                        in_known;
  logic                        full;
  logic [7:0]                  count_q;
  logic [6:0]                  write_ptr_q;
  logic [6:0]                  read_ptr_q;
  logic                        read_pending_q;
  logic                        head_valid_q;
  logic [WORD_W-1:0]           head_q;
  logic                        spare_valid_q;
  logic [WORD_W-1:0]           spare_q;
  logic [WORD_W-1:0]           read_word;
  logic [1:0]                  buffered;
  logic [1:0]                  buffered_next;
  logic                        head_free;
  logic [BANK_W-1:0]           head_bank;
  logic                        send;
  logic [NUM_BANKS-1:0][4:0]   credits_q;
  logic [NUM_BANKS-1:0]        has_credit;

  // ingress, unknown kinds dropped
  assign in_kind = in_data[NTC_W-1 -: 2];
  assign in_known = (in_kind == NTC_FILL) | (in_kind == NTC_EVICT);
  assign full = count_q[7];
  assign in_pop = in_valid & (~in_known | ~full);
  assign bad_notice = in_valid & ~in_known;

  assign mem_wen = in_valid & in_known & ~full;
  assign mem_waddr = write_ptr_q;
  assign mem_wdata = {(64 - WORD_W)'(0), in_kind == NTC_FILL, in_data[LINE_W-1:0]};

  // Issue a read only when the head and spare registers can take its word even if the head is not sent.
  assign buffered = 2'(head_valid_q) + 2'(spare_valid_q);
  assign buffered_next = buffered - 2'(send) + 2'(read_pending_q);
  assign mem_ren = (count_q != '0) & (buffered_next <= 2'd1);
  assign mem_raddr = read_ptr_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count_q <= '0;
      write_ptr_q <= '0;
      read_ptr_q <= '0;
      read_pending_q <= 1'b0;
    end else begin
      count_q <= count_q + 8'(mem_wen) - 8'(mem_ren);
      write_ptr_q <= write_ptr_q + 7'(mem_wen);
      read_ptr_q <= read_ptr_q + 7'(mem_ren);
      read_pending_q <= mem_ren;
    end
  end

  // prefetched head
  assign read_word = mem_rdata[WORD_W-1:0];
  assign head_free = ~head_valid_q | send;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid_q <= 1'b0;
      spare_valid_q <= 1'b0;
    end else begin
      head_valid_q <= ~head_free | spare_valid_q | read_pending_q;
      spare_valid_q <= head_free ? (spare_valid_q & read_pending_q) : (spare_valid_q | read_pending_q);
    end
  end

  always_ff @(posedge clk) begin
    if (head_free & (spare_valid_q | read_pending_q)) begin
      head_q <= spare_valid_q ? spare_q : read_word;
    end
  end

  always_ff @(posedge clk) begin
    if (read_pending_q & (spare_valid_q | ~head_free)) begin
      spare_q <= read_word;
    end
  end

  // send to the addressed bank
  assign head_bank = head_q[BANK_LSB +: BANK_W];

  always_comb begin
    for (int b = 0; b < NUM_BANKS; b++) begin
      has_credit[b] = credits_q[b] != 5'd0;
    end
  end

  assign send = head_valid_q & has_credit[head_bank];

  always_comb begin
    for (int b = 0; b < NUM_BANKS; b++) begin
      ntc_valid[b] = send & (head_bank == BANK_W'(b));
    end
  end

  assign ntc_fill = head_q[LINE_W];
  assign ntc_tag = head_q[TAG_LSB +: TAG_W];
  assign ntc_set = head_q[SET_LSB +: SET_W];
  assign ntc_index = head_q[INDEX_LSB +: INDEX_W];

  // credits
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int b = 0; b < NUM_BANKS; b++) begin
        credits_q[b] <= 5'(CREDITS);
      end
    end else begin
      for (int b = 0; b < NUM_BANKS; b++) begin
        credits_q[b] <= credits_q[b] - 5'(ntc_valid[b]) + 5'(ntc_credit[b]);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bank_blocked <= '0;
    end else begin
      for (int b = 0; b < NUM_BANKS; b++) begin
        bank_blocked[b] <= head_valid_q & ~send & (head_bank == BANK_W'(b));
      end
    end
  end

  // top-side credit bookkeeping
  for (genvar b = 0; b < NUM_BANKS; b++) begin : g_credit_check
    credit_bound: assert property (@(posedge clk) disable iff (!rst_n) credits_q[b] <= 5'(CREDITS));
    return_bound: assert property (@(posedge clk) disable iff (!rst_n)
      6'(credits_q[b]) + 6'(ntc_credit[b]) <= 6'(CREDITS));
  end

  no_overrun: assert property (@(posedge clk) disable iff (!rst_n) count_q <= 8'(ENTRIES));
  head_room: assert property (@(posedge clk) disable iff (!rst_n)
    !read_pending_q || !(head_valid_q && spare_valid_q && !send));

endmodule
