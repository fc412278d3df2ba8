module linosa_rmp_xcheck_tb;
  timeunit 1ns;
  timeprecision 1ps;

  localparam logic [3:0] OP_LOOKUP = 4'h1;
  localparam logic [3:0] OP_CFG_WRITE = 4'h4;
  localparam logic [3:0] OP_CFG_READ = 4'h5;
  localparam int RESET_CYCLES = 20;
  localparam int READY_LIMIT = 300;
  localparam int TRAFFIC_CYCLES = 400;
  localparam int OUTCOME_DELAY = 12;
  localparam int REGIONS = 8;

  logic clk = 1'b0;
  logic tck = 1'b0;
  logic rst_n = 1'b1;
  logic trst_n = 1'b1;

  logic req_valid = 1'b0;
  logic req_ready;
  logic [71:0] req_data = '0;
  logic rsp_valid;
  logic rsp_ready = 1'b1;
  logic [15:0] rsp_data;
  logic ntc_valid = 1'b0;
  logic ntc_ready;
  logic [47:0] ntc_data = '0;
  logic snp_valid = 1'b0;
  logic snp_ready;
  logic [15:0] snp_data = '0;
  logic erd_valid;
  logic erd_ready = 1'b1;
  logic [63:0] erd_data;
  logic erc_valid;
  logic erc_ready = 1'b1;
  logic [15:0] erc_data;
  logic tms = 1'b1;
  logic tdi = 1'b0;
  logic tdo;
  logic scan_en = 1'b0;
  logic scan_mode = 1'b0;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;

  linosa_rmp dut (
    .clk(clk),
    .rst_n(rst_n),
    .req_valid(req_valid),
    .req_ready(req_ready),
    .req_data(req_data),
    .rsp_valid(rsp_valid),
    .rsp_ready(rsp_ready),
    .rsp_data(rsp_data),
    .ntc_valid(ntc_valid),
    .ntc_ready(ntc_ready),
    .ntc_data(ntc_data),
    .snp_valid(snp_valid),
    .snp_ready(snp_ready),
    .snp_data(snp_data),
    .erd_valid(erd_valid),
    .erd_ready(erd_ready),
    .erd_data(erd_data),
    .erc_valid(erc_valid),
    .erc_ready(erc_ready),
    .erc_data(erc_data),
    .tck(tck),
    .tms(tms),
    .tdi(tdi),
    .tdo(tdo),
    .trst_n(trst_n),
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  always #0.5 clk = ~clk;

  // tck is asynchronous to clk, so its phase is offset on purpose
  initial begin
    #3.37;
    forever #10.0 tck = ~tck;
  end

  int cycle = 0;
  int errors = 0;
  int checked = 0;
  bit skip_reset;
  bit check_clk = 1'b0;
  bit check_tck = 1'b0;
  bit check_banks = 1'b0;
  bit traffic;
  bit [31:0] rng = 32'h1234_5678;

  function automatic int random_below(int range);
    rng ^= rng << 13;
    rng ^= rng >> 17;
    rng ^= rng << 5;
    return int'(rng % range);
  endfunction

  // Icarus gives $isunknown of a concatenation as 1, so a reduction is used instead
  function automatic bit unknown(logic [63:0] value);
    return ^value === 1'bx;
  endfunction

  function automatic void fail(string message);
    errors++;
    if (errors <= 20) begin
      $display("XCHECK FAIL cycle %0d: %s", cycle, message);
    end
  endfunction

  // Every control output must be known in every cycle once rst_n has been low. Data outputs are judged
  // only while their valid is high, since the interface gives them no meaning otherwise. Outputs are
  // sampled at the falling edge, away from the edge on which they change.
  always @(posedge clk) begin
    cycle++;
  end

  always @(negedge clk) begin
    if (check_clk) begin
      checked++;
      if (unknown({req_ready, ntc_ready, snp_ready})) begin
        fail($sformatf("unknown ready: req %b ntc %b snp %b", req_ready, ntc_ready, snp_ready));
      end
      if (unknown({rsp_valid, erd_valid, erc_valid})) begin
        fail($sformatf("unknown egress valid: rsp %b erd %b erc %b", rsp_valid, erd_valid, erc_valid));
      end
      if (unknown(scan_out)) begin
        fail($sformatf("unknown scan_out %b", scan_out));
      end
      if (rsp_valid === 1'b1 && unknown(rsp_data)) begin
        fail($sformatf("unknown rsp_data %h with rsp_valid high", rsp_data));
      end
      if (erd_valid === 1'b1 && unknown(erd_data)) begin
        fail($sformatf("unknown erd_data %h with erd_valid high", erd_data));
      end
      if (erc_valid === 1'b1 && unknown(erc_data)) begin
        fail($sformatf("unknown erc_data %h with erc_valid high", erc_data));
      end
    end
  end

  // The partitions' outputs cross a hardened boundary and are held to the same rule, from the end of the
  // reset, since the partitions reset synchronously.
  task automatic check_bank(int bank, logic result_valid, logic hit, logic cached, logic [1:0] credit, logic done,
                            logic [4:0] bist_fail);
    if (unknown({result_valid, hit, cached, credit, done, bist_fail})) begin
      fail($sformatf("unknown output of u_bank%0d: lkp_result_valid %b lkp_hit %b lkp_cached %b ntc_credit %b init_done %b bist_fail %b",
                     bank, result_valid, hit, cached, credit, done, bist_fail));
    end
  endtask

  always @(negedge clk) begin
    if (check_banks) begin
      check_bank(0, dut.u_bank0.lkp_result_valid, dut.u_bank0.lkp_hit, dut.u_bank0.lkp_cached, dut.u_bank0.ntc_credit,
                 dut.u_bank0.init_done, dut.u_bank0.bist_fail);
      check_bank(1, dut.u_bank1.lkp_result_valid, dut.u_bank1.lkp_hit, dut.u_bank1.lkp_cached, dut.u_bank1.ntc_credit,
                 dut.u_bank1.init_done, dut.u_bank1.bist_fail);
      check_bank(2, dut.u_bank2.lkp_result_valid, dut.u_bank2.lkp_hit, dut.u_bank2.lkp_cached, dut.u_bank2.ntc_credit,
                 dut.u_bank2.init_done, dut.u_bank2.bist_fail);
      check_bank(3, dut.u_bank3.lkp_result_valid, dut.u_bank3.lkp_hit, dut.u_bank3.lkp_cached, dut.u_bank3.ntc_credit,
                 dut.u_bank3.init_done, dut.u_bank3.bist_fail);
    end
  end

  // tdo is sampled where a TAP controller reads it
  always @(posedge tck) begin
    if (check_tck && unknown(tdo)) begin
      fail($sformatf("unknown tdo %b", tdo));
    end
  end

  // outcomes owed to issued early reads, by due cycle
  int outcome_due[64];
  logic [15:0] outcome_word[64];
  int outcome_head = 0;
  int outcome_tail = 0;
  int responses = 0;
  int early_reads = 0;
  int cancels = 0;
  logic [15:0] txn = 16'h0100;
  logic [39:0] regions[REGIONS];

  always @(posedge clk) begin
    if (rsp_valid === 1'b1 && rsp_ready) begin
      responses++;
      if (rsp_data[15] == 1'b0 && rsp_data[12] && outcome_tail - outcome_head < 64) begin
        outcome_due[outcome_tail % 64] = cycle + OUTCOME_DELAY;
        outcome_word[outcome_tail % 64] = {outcome_tail[0] ? 2'b10 : 2'b01, 8'd0, rsp_data[5:0]};
        outcome_tail++;
      end
    end
    if (erd_valid === 1'b1 && erd_ready) begin
      early_reads++;
    end
    if (erc_valid === 1'b1 && erc_ready) begin
      cancels++;
    end
  end

  // inputs change at the falling edge, each offer held until it is taken
  always @(negedge clk) begin
    if (traffic) begin
      if (!req_valid || req_ready) begin
        req_valid = 1'b0;
        case (random_below(8))
          0: begin
            req_valid = 1'b1;
            req_data = {OP_CFG_READ, 6'd0, 16'hF000, 38'd0, random_below(2) ? 8'h0f : 8'h01};
          end
          1: begin
            req_valid = 1'b1;
            req_data = {OP_CFG_WRITE, 6'd0, 16'hF000, 23'd0, 15'(1 + 2 * random_below(4)), 8'h00};
          end
          2, 3, 4, 5: begin
            req_valid = 1'b1;
            req_data = {OP_LOOKUP, 6'd0, txn, regions[random_below(REGIONS)], 6'(random_below(64))};
            txn++;
          end
          default: ;
        endcase
      end
      if (!ntc_valid || ntc_ready) begin
        ntc_valid = random_below(3) == 0;
        ntc_data = {random_below(4) == 0 ? 2'b10 : 2'b01, regions[random_below(REGIONS)], 6'(random_below(64))};
      end
      if (!snp_valid || snp_ready) begin
        snp_valid = 1'b0;
        if (outcome_head != outcome_tail && outcome_due[outcome_head % 64] <= cycle) begin
          snp_valid = 1'b1;
          snp_data = outcome_word[outcome_head % 64];
          outcome_head++;
        end
      end
      rsp_ready = random_below(8) != 0;
      erd_ready = random_below(4) != 0;
      erc_ready = random_below(3) != 0;
    end
  end

  // IDCODE shifted out once, so that tdo moves
  task automatic tap_step(bit tms_value);
    @(negedge tck);
    tms = tms_value;
    tdi = 1'(random_below(2));
    @(posedge tck);
  endtask

  initial begin
    @(posedge trst_n);
    tap_step(1'b0);
    tap_step(1'b1);
    tap_step(1'b0);
    tap_step(1'b0);
    repeat (32) tap_step(1'b0);
    tap_step(1'b1);
    tap_step(1'b1);
    tap_step(1'b0);
  end

  initial begin
    int waited;
    skip_reset = $test$plusargs("skip_reset");
    traffic = 1'b0;
    for (int r = 0; r < REGIONS; r++) begin
      regions[r] = {30'(32'h0100_0000 + random_below(1 << 20)), 8'(random_below(4)), 2'(r % 4)};
    end
    // both resets assert between edges, as at power-up
    #1.0;
    if (!skip_reset) begin
      rst_n = 1'b0;
    end
    trst_n = 1'b0;
    check_tck = 1'b1;
    @(posedge clk);
    check_clk = 1'b1;

    repeat (RESET_CYCLES) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    trst_n = 1'b1;
    check_banks = 1'b1;

    waited = 0;
    while (req_ready !== 1'b1 || ntc_ready !== 1'b1 || snp_ready !== 1'b1) begin
      @(posedge clk);
      waited++;
      if (waited > READY_LIMIT) begin
        fail($sformatf("readies not high %0d cycles after rst_n", READY_LIMIT));
        break;
      end
    end

    traffic = 1'b1;
    repeat (TRAFFIC_CYCLES) @(posedge clk);
    traffic = 1'b0;
    @(negedge clk);
    req_valid = 1'b0;
    ntc_valid = 1'b0;
    snp_valid = 1'b0;
    rsp_ready = 1'b1;
    erd_ready = 1'b1;
    erc_ready = 1'b1;
    repeat (100) @(posedge clk);

    $display("xcheck: %0d edges checked, %0d responses, %0d early reads, %0d cancels", checked, responses,
             early_reads, cancels);
    if (responses == 0 || early_reads == 0) begin
      fail("the traffic gave no responses or no early reads");
    end
    if (errors == 0) begin
      $display("XCHECK PASS");
    end else begin
      $display("XCHECK FAIL %0d errors", errors);
    end
    $finish;
  end

endmodule
