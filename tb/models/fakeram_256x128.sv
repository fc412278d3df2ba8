module fakeram_256x128 (
  input  logic         clk,
  input  logic         ce_in,
  input  logic         we_in,
  input  logic [7:0]   addr_in,
  input  logic [127:0] wd_in,
  output logic [127:0] rd_out
);

  logic [127:0] memory [256];
  int id;

  initial begin
    id = linosa_rmp_tb_pkg::macro_id($sformatf("%m"), -1);
  end

  // plain write, registered read of the old word
  always @(posedge clk) begin
    if (ce_in) begin
      logic [127:0] word;
      word = 128'(linosa_rmp_tb_pkg::faulty(id, int'(addr_in), 128'(memory[addr_in])));
      rd_out <= word;
      if (we_in) begin
        memory[addr_in] <= wd_in;
      end
      linosa_rmp_tb_pkg::record(id, we_in, int'(addr_in), we_in ? 128'(wd_in) : 128'(word));
    end
  end

endmodule
