module rmp_router
  import rmp_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,
  input  logic               head_valid,
  input  logic [3:0]         head_opcode,
  input  logic [TXN_W-1:0]   head_txn_id,
  input  logic [LINE_W-1:0]  head_line,
  output logic               head_pop,
  input  logic               slot_free,
  output logic               slot_reserve,
  input  logic [3:0]         bank_blocked,
  input  logic               erd_enable,
  input  logic [1:0]         erd_class,
  output logic               ctrl_write,
  output logic [2:0]         ctrl_data,
  output logic [3:0]         lkp_valid,
  output logic [TAG_W-1:0]   lkp_tag,
  output logic [SET_W-1:0]   lkp_set,
  output logic [INDEX_W-1:0] lkp_index,
  output logic               s2_lookup,
  output logic [LINE_W-1:0]  s2_line,
  output logic [TXN_W-1:0]   s2_txn_id,
  output logic               s2_erd_enable,
  output logic [1:0]         s2_class,
  output logic               s4_lookup,
  output logic               s4_read,
  output logic               s4_write,
  output logic               s4_bad_opcode,
  output logic [BANK_W-1:0]  s4_bank,
  output logic [7:0]         s4_addr
);

  logic              is_lookup;
  logic              is_read;
  logic              is_write;
  logic              is_bad;
  logic [BANK_W-1:0] bank;
  logic [7:0]        address;
  logic              phase_q;
  logic              withheld;
  logic              ctrl_hazard;
  logic              admit;
  logic [BANK_W-1:0] s2_bank;
  logic              s2_read;
  logic              s2_write;
  logic              s2_bad;
  logic              s3_lookup;
  logic              s3_read;
  logic              s3_write;
  logic              s3_bad;
  logic [BANK_W-1:0] s3_bank;
  logic [7:0]        s3_addr;

  // decode
  assign is_lookup = head_opcode == OP_LOOKUP;
  assign is_read = head_opcode == OP_CFG_READ;
  assign is_write = head_opcode == OP_CFG_WRITE;
  assign is_bad = ~is_lookup & ~is_read & ~is_write;
  assign bank = head_line[BANK_LSB +: BANK_W];
  assign address = head_line[7:0];

  // bank withholding, every second cycle
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase_q <= 1'b0;
    end else begin
      phase_q <= ~phase_q;
    end
  end

  assign withheld = is_lookup & phase_q & bank_blocked[bank];

  // A CTRL write lands at the end of cycle 1, so it waits while an older configuration read is in cycle 2 or 3.
  assign ctrl_hazard = is_write & (address == CFG_CTRL) & (s2_read | s3_read);

  // admission
  assign admit = head_valid & (slot_free | ~(is_lookup | is_read)) & ~withheld & ~ctrl_hazard;
  assign head_pop = admit;
  assign slot_reserve = admit & (is_lookup | is_read);

  // configuration write, cycle 1
  assign ctrl_write = admit & is_write & (address == CFG_CTRL);
  assign ctrl_data = head_line[10:8];

  // bank lookup inputs
  always_comb begin
    for (int b = 0; b < NUM_BANKS; b++) begin
      lkp_valid[b] = admit & is_lookup & (bank == BANK_W'(b));
    end
  end

  assign lkp_tag = head_line[TAG_LSB +: TAG_W];
  assign lkp_set = head_line[SET_LSB +: SET_W];
  assign lkp_index = head_line[INDEX_LSB +: INDEX_W];

  // cycle 2 register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s2_lookup <= 1'b0;
      s2_read <= 1'b0;
      s2_write <= 1'b0;
      s2_bad <= 1'b0;
    end else begin
      s2_lookup <= admit & is_lookup;
      s2_read <= admit & is_read;
      s2_write <= admit & is_write;
      s2_bad <= admit & is_bad;
    end
  end

  always_ff @(posedge clk) begin
    if (admit) begin
      s2_line <= head_line;
      s2_txn_id <= head_txn_id;
      s2_erd_enable <= erd_enable;
      s2_class <= erd_class;
      s2_bank <= bank;
    end
  end

  // carried to cycle 4
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s3_lookup <= 1'b0;
      s3_read <= 1'b0;
      s3_write <= 1'b0;
      s3_bad <= 1'b0;
      s4_lookup <= 1'b0;
      s4_read <= 1'b0;
      s4_write <= 1'b0;
      s4_bad_opcode <= 1'b0;
    end else begin
      s3_lookup <= s2_lookup;
      s3_read <= s2_read;
      s3_write <= s2_write;
      s3_bad <= s2_bad;
      s4_lookup <= s3_lookup;
      s4_read <= s3_read;
      s4_write <= s3_write;
      s4_bad_opcode <= s3_bad;
    end
  end

  always_ff @(posedge clk) begin
    s3_bank <= s2_bank;
    s3_addr <= s2_line[7:0];
    s4_bank <= s3_bank;
    s4_addr <= s3_addr;
  end

  one_kind: assert property (@(posedge clk) disable iff (!rst_n)
    3'(s2_lookup) + 3'(s2_read) + 3'(s2_write) + 3'(s2_bad) <= 3'd1);

endmodule
