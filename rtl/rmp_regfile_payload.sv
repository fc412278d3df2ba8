module rmp_regfile_payload (
  input  logic        clk,
  input  logic        bist_rst_n,
  input  logic        wen,
  input  logic [5:0]  waddr,
  input  logic [63:0] wdata,
  input  logic        ren,
  input  logic [5:0]  raddr,
  output logic [63:0] rdata,
  input  logic        bist_active,
  input  logic        bist_read,
  input  logic        bist_write,
  input  logic [7:0]  bist_addr,
  input  logic [2:0]  bist_background,
  input  logic        bist_invert,
  input  logic        bist_checkerboard,
  input  logic        bist_clear,
  output logic        fail
);

  logic        collar_rst_n;
  logic        active_q;
  logic        read_q;
  logic        write_q;
  logic [7:0]  addr_q;
  logic [2:0]  background_q;
  logic        invert_q;
  logic        checkerboard_q;
  logic        clear_q;
  logic        mem_wen;
  logic [5:0]  mem_waddr;
  logic [63:0] mem_wdata;
  logic [63:0] mem_wmask;
  logic        mem_ren;
  logic [5:0]  mem_raddr;

  // command register, matching the bank boundary
  always_ff @(posedge clk) begin
    collar_rst_n <= bist_rst_n;
  end

  always_ff @(posedge clk) begin
    if (!collar_rst_n) begin
      active_q <= 1'b0;
      read_q <= 1'b0;
      write_q <= 1'b0;
      clear_q <= 1'b0;
    end else begin
      active_q <= bist_active;
      read_q <= bist_read;
      write_q <= bist_write;
      clear_q <= bist_clear;
    end
  end

  always_ff @(posedge clk) begin
    addr_q <= bist_addr;
    background_q <= bist_background;
    invert_q <= bist_invert;
    checkerboard_q <= bist_checkerboard;
  end

  rmp_collar_tp #(
    .WIDTH(64),
    .ADDR_W(6),
    .DEPTH(64)
  ) u_collar (
    .clk(clk),
    .rst_n(collar_rst_n),
    .bist_active(active_q),
    .bist_read(read_q),
    .bist_write(write_q),
    .bist_addr(addr_q),
    .bist_background(background_q),
    .bist_invert(invert_q),
    .bist_checkerboard(checkerboard_q),
    .bist_clear(clear_q),
    .func_wen(wen),
    .func_waddr(waddr),
    .func_wdata(wdata),
    .func_ren(ren),
    .func_raddr(raddr),
    .mem_wen(mem_wen),
    .mem_waddr(mem_waddr),
    .mem_wdata(mem_wdata),
    .mem_wmask(mem_wmask),
    .mem_ren(mem_ren),
    .mem_raddr(mem_raddr),
    .mem_rdata(rdata),
    .fail(fail)
  );

  fakeregfile_64x64 u_macro (
    .rclk(clk),
    .ren_in(mem_ren),
    .raddr_in(mem_raddr),
    .rdata_out(rdata),
    .wclk(clk),
    .wen_in(mem_wen),
    .waddr_in(mem_waddr),
    .wdata_in(mem_wdata),
    .wmask_in(mem_wmask)
  );

endmodule
