module rmp_collar_tp #(
  parameter int WIDTH = 64,
  parameter int ADDR_W = 6,
  parameter int DEPTH = 64
) (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              bist_active,
  input  logic              bist_read,
  input  logic              bist_write,
  input  logic [7:0]        bist_addr,
  input  logic [2:0]        bist_background,
  input  logic              bist_invert,
  input  logic              bist_checkerboard,
  input  logic              bist_clear,
  input  logic              func_wen,
  input  logic [ADDR_W-1:0] func_waddr,
  input  logic [WIDTH-1:0]  func_wdata,
  input  logic              func_ren,
  input  logic [ADDR_W-1:0] func_raddr,
  output logic              mem_wen,
  output logic [ADDR_W-1:0] mem_waddr,
  output logic [WIDTH-1:0]  mem_wdata,
  output logic [WIDTH-1:0]  mem_wmask,
  output logic              mem_ren,
  output logic [ADDR_W-1:0] mem_raddr,
  input  logic [WIDTH-1:0]  mem_rdata,
  output logic              fail
);

  logic              in_range;
  logic [ADDR_W-1:0] test_addr;
  logic [WIDTH-1:0]  pattern;
  logic              compare_q;
  logic [WIDTH-1:0]  expected_q;

  assign in_range = {24'd0, bist_addr} < DEPTH;
  assign test_addr = bist_addr[ADDR_W-1:0];

  // test word
  always_comb begin
    for (int j = 0; j < WIDTH; j++) begin
      logic [7:0] column;
      column = 8'(j);
      if (bist_checkerboard) begin
        pattern[j] = column[0] ^ bist_addr[0] ^ bist_invert;
      end else begin
        pattern[j] = ((bist_background != 3'd0) & column[bist_background - 3'd1]) ^ bist_invert;
      end
    end
  end

  // port mux
  assign mem_wen = bist_active ? (bist_write & in_range) : func_wen;
  assign mem_waddr = bist_active ? test_addr : func_waddr;
  assign mem_wdata = bist_active ? pattern : func_wdata;
  assign mem_wmask = '1;
  assign mem_ren = bist_active ? (bist_read & in_range) : func_ren;
  assign mem_raddr = bist_active ? test_addr : func_raddr;

  // expected word
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      compare_q <= 1'b0;
    end else begin
      compare_q <= bist_active & bist_read & in_range;
    end
  end

  always_ff @(posedge clk) begin
    if (bist_active & bist_read) begin
      expected_q <= pattern;
    end
  end

  // sticky fail
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fail <= 1'b0;
    end else if (bist_clear) begin
      fail <= 1'b0;
    end else if (compare_q && mem_rdata != expected_q) begin
      fail <= 1'b1;
    end
  end

endmodule
