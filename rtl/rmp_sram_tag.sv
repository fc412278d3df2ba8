module rmp_sram_tag (
  input  logic         clk,
  input  logic         bist_rst_n,
  input  logic         ce,
  input  logic         we,
  input  logic [7:0]   addr,
  input  logic [127:0] wdata,
  output logic [127:0] rdata,
  input  logic         bist_active,
  input  logic         bist_read,
  input  logic         bist_write,
  input  logic [7:0]   bist_addr,
  input  logic [2:0]   bist_background,
  input  logic         bist_invert,
  input  logic         bist_checkerboard,
  input  logic         bist_clear,
  output logic         fail
);

  logic         mem_ce;
  logic         mem_we;
  logic [7:0]   mem_addr;
  logic [127:0] mem_wdata;

  rmp_collar_sp #(
    .WIDTH (128),
    .ADDR_W(8),
    .DEPTH (256)
  ) u_collar (
    .clk              (clk),
    .rst_n            (bist_rst_n),
    .bist_active      (bist_active),
    .bist_read        (bist_read),
    .bist_write       (bist_write),
    .bist_addr        (bist_addr),
    .bist_background  (bist_background),
    .bist_invert      (bist_invert),
    .bist_checkerboard(bist_checkerboard),
    .bist_clear       (bist_clear),
    .func_ce          (ce),
    .func_we          (we),
    .func_addr        (addr),
    .func_wdata       (wdata),
    .mem_ce           (mem_ce),
    .mem_we           (mem_we),
    .mem_addr         (mem_addr),
    .mem_wdata        (mem_wdata),
    .mem_rdata        (rdata),
    .fail             (fail)
  );

  fakeram_256x128 u_sram (
    .clk    (clk),
    .ce_in  (mem_ce),
    .we_in  (mem_we),
    .addr_in(mem_addr),
    .wd_in  (mem_wdata),
    .rd_out (rdata)
  );

endmodule
