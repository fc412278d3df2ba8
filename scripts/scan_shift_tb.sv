module scan_shift_tb;
  timeunit 1ns;
  timeprecision 10ps;

  localparam int CHAINS = 16;
  localparam realtime PERIOD = 10ns;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;

  // functional inputs held low; only the clock, the resets and the scan pins move
  linosa_rmp dut (
    .clk(clk),
    .rst_n(rst_n),
    .req_valid(1'b0),
    .req_ready(),
    .req_data('0),
    .rsp_valid(),
    .rsp_ready(1'b0),
    .rsp_data(),
    .ntc_valid(1'b0),
    .ntc_ready(),
    .ntc_data('0),
    .snp_valid(1'b0),
    .snp_ready(),
    .snp_data('0),
    .erd_valid(),
    .erd_ready(1'b0),
    .erd_data(),
    .erc_valid(),
    .erc_ready(1'b0),
    .erc_data(),
    .tck(1'b0),
    .tms(1'b0),
    .tdi(1'b0),
    .tdo(),
    .trst_n(1'b0),
    .scan_en(1'b1),
    .scan_mode(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  always #(PERIOD / 2) clk = ~clk;

  int length[CHAINS];
  int longest = 0;
  int fill;
  int last_cycle;
  int edges = 0;
  int mismatches[CHAINS];
  int first_mismatch[CHAINS];
  int compared[CHAINS];

  // 0011 repeated until every chain is full, then one 1 per chain, two cycles apart from chain to chain, so that
  // an exchanged or shortened chain shows
  function automatic bit stimulus(int chain, int cycle);
    if (cycle < fill) begin
      return cycle % 4 >= 2;
    end
    return cycle == fill + 2 * chain;
  endfunction

  initial begin
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), length[chain]) || length[chain] < 1) begin
        $fatal(1, "no length for chain %0d", chain);
      end
      longest = length[chain] > longest ? length[chain] : longest;
      mismatches[chain] = 0;
      first_mismatch[chain] = -1;
      compared[chain] = 0;
    end
    fill = longest + 4;
    last_cycle = fill + 2 * CHAINS + longest + 4;
    for (int chain = 0; chain < CHAINS; chain++) begin
      scan_in[chain] = stimulus(chain, 0);
    end
  end

  // Each SDFH stage captures SI and drives QN, so a chain of odd length inverts. The value driven before edge k
  // leaves scan_out after edge k + length - 1, and is compared half a cycle later.
  always @(negedge clk) begin
    edges++;
    if (edges == 2) begin
      rst_n <= 1'b1;
    end
    for (int chain = 0; chain < CHAINS; chain++) begin
      automatic int cycle = edges - length[chain];
      automatic bit expected = stimulus(chain, cycle) ^ bit'(length[chain] % 2);
      if (cycle >= 0) begin
        compared[chain]++;
        if (scan_out[chain] !== expected) begin
          mismatches[chain]++;
          if (first_mismatch[chain] < 0) begin
            first_mismatch[chain] = edges;
          end
        end
      end
      scan_in[chain] <= stimulus(chain, edges);
    end
    if (edges == last_cycle) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        $display("chain %0d length %0d compared %0d mismatches %0d first %0d %s", chain, length[chain],
                 compared[chain], mismatches[chain], first_mismatch[chain], mismatches[chain] == 0 ? "pass" : "fail");
      end
      $display("cycles %0d", edges);
      $finish;
    end
  end

endmodule
