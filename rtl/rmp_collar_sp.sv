module rmp_collar_sp #(
  parameter int WIDTH = 64,
  parameter int ADDR_W = 8,
  parameter int DEPTH = 256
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
  input  logic              func_ce,
  input  logic              func_we,
  input  logic [ADDR_W-1:0] func_addr,
  input  logic [WIDTH-1:0]  func_wdata,
  output logic              mem_ce,
  output logic              mem_we,
  output logic [ADDR_W-1:0] mem_addr,
  output logic [WIDTH-1:0]  mem_wdata,
  input  logic [WIDTH-1:0]  mem_rdata,
  output logic              fail
);

  logic             in_range;
  logic [6:0]       background_line;
  logic [6:0]       expected_line;
  logic [WIDTH-1:0] march;
  logic [WIDTH-1:0] expected_march;
  logic [WIDTH-1:0] pattern;
  logic [WIDTH-1:0] expected;
  logic             check_q;
  logic [2:0]       background_q;
  logic             invert_q;
  logic             checkerboard_q;
  logic             parity_q;

  assign in_range = 32'(bist_addr) < DEPTH;

  // Background k puts bit k - 1 of the column number in column j. The word
  // is built by doubling, so each column costs one gate.
  function automatic logic [WIDTH-1:0] march_word(logic [6:0] line);
    march_word = '0;
    for (int b = 0; b < 7; b++) begin
      for (int j = 1 << b; j < (2 << b) && j < WIDTH; j++) begin
        march_word[j] = march_word[j - (1 << b)] | line[b];
      end
    end
  endfunction

  // data word of the current command
  assign background_line = 7'((8'b1 << bist_background) >> 1);

  assign march = march_word(background_line);

  always_comb begin
    for (int j = 0; j < WIDTH; j++) begin
      pattern[j] = bist_invert ^ (bist_checkerboard ? (j % 2 == 1) ^ bist_addr[0] : march[j]);
    end
  end

  // macro port
  assign mem_ce = bist_active ? (bist_read | bist_write) & in_range : func_ce;
  assign mem_we = bist_active ? bist_write & in_range : func_we;
  assign mem_addr = bist_active ? bist_addr[ADDR_W-1:0] : func_addr;
  assign mem_wdata = bist_active ? pattern : func_wdata;

  // The expected word is rebuilt from the registered command fields rather than
  // kept whole, which saves a word of flops per collar.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      check_q <= 1'b0;
    end else begin
      check_q <= bist_active & bist_read & in_range;
    end
  end

  always_ff @(posedge clk) begin
    background_q <= bist_background;
    invert_q <= bist_invert;
    checkerboard_q <= bist_checkerboard;
    parity_q <= bist_addr[0];
  end

  assign expected_line = 7'((8'b1 << background_q) >> 1);

  assign expected_march = march_word(expected_line);

  always_comb begin
    for (int j = 0; j < WIDTH; j++) begin
      expected[j] = invert_q ^ (checkerboard_q ? (j % 2 == 1) ^ parity_q : expected_march[j]);
    end
  end

  // sticky fail
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fail <= 1'b0;
    end else if (bist_clear) begin
      fail <= 1'b0;
    end else if (check_q && mem_rdata != expected) begin
      fail <= 1'b1;
    end
  end

endmodule
