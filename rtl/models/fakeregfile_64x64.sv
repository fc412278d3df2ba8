module fakeregfile_64x64 (
  input  logic        rclk,
  input  logic        ren_in,
  input  logic [5:0]  raddr_in,
  output logic [63:0] rdata_out,
  input  logic        wclk,
  input  logic        wen_in,
  input  logic [5:0]  waddr_in,
  input  logic [63:0] wdata_in,
  input  logic [63:0] wmask_in
);

  logic [63:0] memory [64];
  int id;

  initial begin
    id = linosa_rmp_tb_pkg::macro_id($sformatf("%m"), linosa_rmp_tb_pkg::PAYLOAD_MACRO);
  end

  always_ff @(posedge wclk) begin
    if (wen_in) begin
      memory[waddr_in] <= (memory[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
      linosa_rmp_tb_pkg::record(id, 1'b1, int'(waddr_in), 128'(wdata_in & wmask_in));
    end
  end

  // read before write on a shared address
  always_ff @(posedge rclk) begin
    if (ren_in) begin
      logic [63:0] word;
      word = 64'(linosa_rmp_tb_pkg::faulty(id, int'(raddr_in), 128'(memory[raddr_in])));
      rdata_out <= word;
      linosa_rmp_tb_pkg::record(id, 1'b0, int'(raddr_in), 128'(word));
    end
  end

endmodule
