module linosa_rmp
  import rmp_pkg::*;
#(
  parameter int TRACKER_DEPTH = 35
) (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              req_valid,
  output logic              req_ready,
  input  logic [REQ_W-1:0]  req_data,
  output logic              rsp_valid,
  input  logic              rsp_ready,
  output logic [RSP_W-1:0]  rsp_data,
  input  logic              ntc_valid,
  output logic              ntc_ready,
  input  logic [NTC_W-1:0]  ntc_data,
  input  logic              snp_valid,
  output logic              snp_ready,
  input  logic [SNP_W-1:0]  snp_data,
  output logic              erd_valid,
  input  logic              erd_ready,
  output logic [ERD_W-1:0]  erd_data,
  output logic              erc_valid,
  input  logic              erc_ready,
  output logic [ERC_W-1:0]  erc_data,
  input  logic              tck,
  input  logic              tms,
  input  logic              tdi,
  output logic              tdo,
  input  logic              trst_n,
  input  logic              scan_en,
  input  logic              scan_mode,
  input  logic [15:0]       scan_in,
  output logic [15:0]       scan_out
);

  localparam int REQ_KEEP_W = 4 + TXN_W + LINE_W;
  localparam int SNP_KEEP_W = 2 + ENTRY_W;

  logic                        rst_sync_n;
  logic                        tap_released;
  logic                        result_rst_n;
  logic                        func_hold;
  logic                        port_enable;
  logic                        func_rst_n;
  logic [NUM_BANKS-1:0]        init_done;
  logic [NUM_BANKS-1:0]        sweep_seen_q;
  logic                        ready_enable;

  logic                        req_head_valid;
  logic [REQ_KEEP_W-1:0]       req_head;
  logic                        req_pop;
  logic                        ntc_head_valid;
  logic [NTC_W-1:0]            ntc_head;
  logic                        ntc_pop;
  logic                        snp_head_valid;
  logic [SNP_KEEP_W-1:0]       snp_head;

  logic                        slot_free;
  logic                        slot_reserve;
  logic [NUM_BANKS-1:0]        bank_blocked;
  logic                        erd_enable;
  logic [1:0]                  erd_class;
  logic                        ctrl_write;
  logic [2:0]                  ctrl_data;
  logic [NUM_BANKS-1:0]        lkp_valid;
  logic [TAG_W-1:0]            lkp_tag;
  logic [SET_W-1:0]            lkp_set;
  logic [INDEX_W-1:0]          lkp_index;
  logic                        s2_lookup;
  logic [LINE_W-1:0]           s2_line;
  logic [TXN_W-1:0]            s2_txn_id;
  logic                        s2_erd_enable;
  logic [1:0]                  s2_class;
  logic                        s4_lookup;
  logic                        s4_read;
  logic                        s4_write;
  logic                        s4_bad_opcode;
  logic [BANK_W-1:0]           s4_bank;
  logic [7:0]                  s4_addr;

  logic [NUM_BANKS-1:0]        lkp_result_valid;
  logic [NUM_BANKS-1:0]        lkp_hit;
  logic [NUM_BANKS-1:0]        lkp_cached;
  logic                        result_hit;
  logic                        result_miss;
  logic                        dec_issued;
  logic [1:0]                  dec_reason;
  logic [ENTRY_W-1:0]          dec_entry;
  logic [CFG_DATA_W-1:0]       cfg_read_data;
  logic [ENTRY_W-1:0]          live_count;
  logic                        bad_outcome;
  logic                        bad_notice;
  logic                        cancel_sent;

  logic [NUM_BANKS-1:0]        bank_ntc_valid;
  logic                        bank_ntc_fill;
  logic [TAG_W-1:0]            bank_ntc_tag;
  logic [SET_W-1:0]            bank_ntc_set;
  logic [INDEX_W-1:0]          bank_ntc_index;
  logic [NUM_BANKS-1:0][1:0]   ntc_credit;
  logic                        backlog_wen;
  logic [6:0]                  backlog_waddr;
  logic [63:0]                 backlog_wdata;
  logic                        backlog_ren;
  logic [6:0]                  backlog_raddr;
  logic [63:0]                 backlog_rdata;
  logic                        pay_wen;
  logic [ENTRY_W-1:0]          pay_waddr;
  logic [63:0]                 pay_wdata;
  logic                        pay_ren;
  logic [ENTRY_W-1:0]          pay_raddr;
  logic [63:0]                 pay_rdata;

  logic                        mbist_start;
  logic [1:0]                  mbist_algorithm;
  logic                        mbist_done;
  logic [NUM_MACROS-1:0]       mbist_fail;
  logic                        bist_active;
  logic                        bist_read;
  logic                        bist_write;
  logic [BIST_ADDR_W-1:0]      bist_addr;
  logic [BIST_BG_W-1:0]        bist_background;
  logic                        bist_invert;
  logic                        bist_checkerboard;
  logic                        bist_clear;
  logic [NUM_BANKS-1:0][4:0]   bank_fail;
  logic [NUM_BANKS-1:0][3:0]   bank_scan_out;

  // reset and test hold
  rmp_reset_sync u_reset_sync (
    .clk(clk),
    .rst_n(rst_n),
    .rst_sync_n(rst_sync_n)
  );

  // The TAP loads its copy of done and the fail flags up to three tck edges after done rises, so while trst_n is high
  // rst_n leaves them and the collars' command registers alone. With trst_n low, as at power-up, rst_n clears them.
  rmp_sync #(
    .WIDTH(1)
  ) u_trst_sync (
    .clk(clk),
    .rst_n(1'b1),
    .d(trst_n),
    .q(tap_released)
  );

  assign result_rst_n = rst_sync_n | tap_released;

  // Readies and egress valids fall with rst_n itself. The test hold reaches them through the register that resets
  // the logic behind them, which keeps the controller off the port paths.
  assign port_enable = rst_sync_n & func_rst_n;

  always_ff @(posedge clk) begin
    func_rst_n <= rst_sync_n & ~func_hold;
  end

  // A short reset can leave init_done high for a few cycles, so the readies wait until each sweep is seen running.
  always_ff @(posedge clk) begin
    if (!func_rst_n) begin
      sweep_seen_q <= '0;
    end else begin
      sweep_seen_q <= sweep_seen_q | ~init_done;
    end
  end

  assign ready_enable = &(sweep_seen_q & init_done);

  // ingress
  rmp_ingress #(
    .WIDTH(REQ_KEEP_W)
  ) u_req_ingress (
    .clk(clk),
    .rst_n(func_rst_n),
    .port_enable(port_enable),
    .ready_enable(ready_enable),
    .port_valid(req_valid),
    .port_data({req_data[71:68], req_data[61:0]}),
    .port_ready(req_ready),
    .head_valid(req_head_valid),
    .head_data(req_head),
    .pop(req_pop)
  );

  rmp_ingress #(
    .WIDTH(NTC_W)
  ) u_ntc_ingress (
    .clk(clk),
    .rst_n(func_rst_n),
    .port_enable(port_enable),
    .ready_enable(ready_enable),
    .port_valid(ntc_valid),
    .port_data(ntc_data),
    .port_ready(ntc_ready),
    .head_valid(ntc_head_valid),
    .head_data(ntc_head),
    .pop(ntc_pop)
  );

  rmp_ingress #(
    .WIDTH(SNP_KEEP_W)
  ) u_snp_ingress (
    .clk(clk),
    .rst_n(func_rst_n),
    .port_enable(port_enable),
    .ready_enable(ready_enable),
    .port_valid(snp_valid),
    .port_data({snp_data[15:14], snp_data[5:0]}),
    .port_ready(snp_ready),
    .head_valid(snp_head_valid),
    .head_data(snp_head),
    .pop(snp_head_valid)
  );

  // request pipeline
  rmp_router u_router (
    .clk(clk),
    .rst_n(func_rst_n),
    .head_valid(req_head_valid),
    .head_opcode(req_head[REQ_KEEP_W-1 -: 4]),
    .head_txn_id(req_head[LINE_W +: TXN_W]),
    .head_line(req_head[LINE_W-1:0]),
    .head_pop(req_pop),
    .slot_free(slot_free),
    .slot_reserve(slot_reserve),
    .bank_blocked(bank_blocked),
    .erd_enable(erd_enable),
    .erd_class(erd_class),
    .ctrl_write(ctrl_write),
    .ctrl_data(ctrl_data),
    .lkp_valid(lkp_valid),
    .lkp_tag(lkp_tag),
    .lkp_set(lkp_set),
    .lkp_index(lkp_index),
    .s2_lookup(s2_lookup),
    .s2_line(s2_line),
    .s2_txn_id(s2_txn_id),
    .s2_erd_enable(s2_erd_enable),
    .s2_class(s2_class),
    .s4_lookup(s4_lookup),
    .s4_read(s4_read),
    .s4_write(s4_write),
    .s4_bad_opcode(s4_bad_opcode),
    .s4_bank(s4_bank),
    .s4_addr(s4_addr)
  );

  rmp_config u_config (
    .clk(clk),
    .rst_n(func_rst_n),
    .ctrl_write(ctrl_write),
    .ctrl_data(ctrl_data),
    .erd_enable(erd_enable),
    .erd_class(erd_class),
    .s4_lookup(s4_lookup),
    .s4_write(s4_write),
    .s4_bad_opcode(s4_bad_opcode),
    .s4_addr(s4_addr),
    .s4_issued(dec_issued),
    .live_count(live_count),
    .bad_outcome(bad_outcome),
    .bad_notice(bad_notice),
    .cancel_sent(cancel_sent),
    .read_data(cfg_read_data)
  );

  // bank result, cycle 4
  assign result_hit = lkp_hit[s4_bank];
  assign result_miss = ~lkp_cached[s4_bank];

  rmp_rsp_queue u_rsp_queue (
    .clk(clk),
    .rst_n(func_rst_n),
    .port_enable(port_enable),
    .reserve(slot_reserve),
    .slot_free(slot_free),
    .s4_lookup(s4_lookup),
    .s4_read(s4_read),
    .miss(result_miss),
    .hit(result_hit),
    .issued(dec_issued),
    .reason(dec_reason),
    .entry(dec_entry),
    .read_data(cfg_read_data),
    .rsp_valid(rsp_valid),
    .rsp_data(rsp_data),
    .rsp_ready(rsp_ready)
  );

  rmp_tracker #(
    .DEPTH(TRACKER_DEPTH)
  ) u_tracker (
    .clk(clk),
    .rst_n(func_rst_n),
    .port_enable(port_enable),
    .req_valid(s2_lookup),
    .req_line(s2_line),
    .req_txn_id(s2_txn_id),
    .req_erd_enable(s2_erd_enable),
    .req_class(s2_class),
    .res_miss(result_miss),
    .dec_issued(dec_issued),
    .dec_reason(dec_reason),
    .dec_entry(dec_entry),
    .out_valid(snp_head_valid),
    .out_op(snp_head[ENTRY_W +: 2]),
    .out_entry(snp_head[ENTRY_W-1:0]),
    .pay_wen(pay_wen),
    .pay_waddr(pay_waddr),
    .pay_wdata(pay_wdata),
    .pay_ren(pay_ren),
    .pay_raddr(pay_raddr),
    .pay_rdata(pay_rdata),
    .erd_valid(erd_valid),
    .erd_data(erd_data),
    .erd_ready(erd_ready),
    .erc_valid(erc_valid),
    .erc_data(erc_data),
    .erc_ready(erc_ready),
    .live_count(live_count),
    .bad_outcome(bad_outcome),
    .cancel_sent(cancel_sent)
  );

  rmp_regfile_payload u_payload (
    .clk(clk),
    .bist_rst_n(result_rst_n),
    .wen(pay_wen),
    .waddr(pay_waddr),
    .wdata(pay_wdata),
    .ren(pay_ren),
    .raddr(pay_raddr),
    .rdata(pay_rdata),
    .bist_active(bist_active),
    .bist_read(bist_read),
    .bist_write(bist_write),
    .bist_addr(bist_addr),
    .bist_background(bist_background),
    .bist_invert(bist_invert),
    .bist_checkerboard(bist_checkerboard),
    .bist_clear(bist_clear),
    .fail(mbist_fail[FAIL_PAYLOAD])
  );

  // notices
  rmp_backlog u_backlog (
    .clk(clk),
    .rst_n(func_rst_n),
    .in_valid(ntc_head_valid),
    .in_data(ntc_head),
    .in_pop(ntc_pop),
    .bad_notice(bad_notice),
    .mem_wen(backlog_wen),
    .mem_waddr(backlog_waddr),
    .mem_wdata(backlog_wdata),
    .mem_ren(backlog_ren),
    .mem_raddr(backlog_raddr),
    .mem_rdata(backlog_rdata),
    .ntc_valid(bank_ntc_valid),
    .ntc_fill(bank_ntc_fill),
    .ntc_tag(bank_ntc_tag),
    .ntc_set(bank_ntc_set),
    .ntc_index(bank_ntc_index),
    .ntc_credit(ntc_credit),
    .bank_blocked(bank_blocked)
  );

  rmp_regfile_backlog u_backlog_memory (
    .clk(clk),
    .bist_rst_n(result_rst_n),
    .wen(backlog_wen),
    .waddr(backlog_waddr),
    .wdata(backlog_wdata),
    .ren(backlog_ren),
    .raddr(backlog_raddr),
    .rdata(backlog_rdata),
    .bist_active(bist_active),
    .bist_read(bist_read),
    .bist_write(bist_write),
    .bist_addr(bist_addr),
    .bist_background(bist_background),
    .bist_invert(bist_invert),
    .bist_checkerboard(bist_checkerboard),
    .bist_clear(bist_clear),
    .fail(mbist_fail[FAIL_BACKLOG])
  );

  // banks
  rmp_bank u_bank0 (
    .clk(clk),
    .rst_n(func_rst_n),
    .bist_rst_n(result_rst_n),
    .lkp_valid(lkp_valid[0]),
    .lkp_tag(lkp_tag),
    .lkp_set(lkp_set),
    .lkp_index(lkp_index),
    .lkp_result_valid(lkp_result_valid[0]),
    .lkp_hit(lkp_hit[0]),
    .lkp_cached(lkp_cached[0]),
    .ntc_valid(bank_ntc_valid[0]),
    .ntc_fill(bank_ntc_fill),
    .ntc_tag(bank_ntc_tag),
    .ntc_set(bank_ntc_set),
    .ntc_index(bank_ntc_index),
    .ntc_credit(ntc_credit[0]),
    .init_done(init_done[0]),
    .bist_active(bist_active),
    .bist_read(bist_read),
    .bist_write(bist_write),
    .bist_addr(bist_addr),
    .bist_background(bist_background),
    .bist_invert(bist_invert),
    .bist_checkerboard(bist_checkerboard),
    .bist_clear(bist_clear),
    .bist_fail(bank_fail[0]),
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .scan_in(scan_in[3:0]),
    .scan_out(bank_scan_out[0])
  );

  rmp_bank u_bank1 (
    .clk(clk),
    .rst_n(func_rst_n),
    .bist_rst_n(result_rst_n),
    .lkp_valid(lkp_valid[1]),
    .lkp_tag(lkp_tag),
    .lkp_set(lkp_set),
    .lkp_index(lkp_index),
    .lkp_result_valid(lkp_result_valid[1]),
    .lkp_hit(lkp_hit[1]),
    .lkp_cached(lkp_cached[1]),
    .ntc_valid(bank_ntc_valid[1]),
    .ntc_fill(bank_ntc_fill),
    .ntc_tag(bank_ntc_tag),
    .ntc_set(bank_ntc_set),
    .ntc_index(bank_ntc_index),
    .ntc_credit(ntc_credit[1]),
    .init_done(init_done[1]),
    .bist_active(bist_active),
    .bist_read(bist_read),
    .bist_write(bist_write),
    .bist_addr(bist_addr),
    .bist_background(bist_background),
    .bist_invert(bist_invert),
    .bist_checkerboard(bist_checkerboard),
    .bist_clear(bist_clear),
    .bist_fail(bank_fail[1]),
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .scan_in(scan_in[7:4]),
    .scan_out(bank_scan_out[1])
  );

  rmp_bank u_bank2 (
    .clk(clk),
    .rst_n(func_rst_n),
    .bist_rst_n(result_rst_n),
    .lkp_valid(lkp_valid[2]),
    .lkp_tag(lkp_tag),
    .lkp_set(lkp_set),
    .lkp_index(lkp_index),
    .lkp_result_valid(lkp_result_valid[2]),
    .lkp_hit(lkp_hit[2]),
    .lkp_cached(lkp_cached[2]),
    .ntc_valid(bank_ntc_valid[2]),
    .ntc_fill(bank_ntc_fill),
    .ntc_tag(bank_ntc_tag),
    .ntc_set(bank_ntc_set),
    .ntc_index(bank_ntc_index),
    .ntc_credit(ntc_credit[2]),
    .init_done(init_done[2]),
    .bist_active(bist_active),
    .bist_read(bist_read),
    .bist_write(bist_write),
    .bist_addr(bist_addr),
    .bist_background(bist_background),
    .bist_invert(bist_invert),
    .bist_checkerboard(bist_checkerboard),
    .bist_clear(bist_clear),
    .bist_fail(bank_fail[2]),
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .scan_in(scan_in[11:8]),
    .scan_out(bank_scan_out[2])
  );

  rmp_bank u_bank3 (
    .clk(clk),
    .rst_n(func_rst_n),
    .bist_rst_n(result_rst_n),
    .lkp_valid(lkp_valid[3]),
    .lkp_tag(lkp_tag),
    .lkp_set(lkp_set),
    .lkp_index(lkp_index),
    .lkp_result_valid(lkp_result_valid[3]),
    .lkp_hit(lkp_hit[3]),
    .lkp_cached(lkp_cached[3]),
    .ntc_valid(bank_ntc_valid[3]),
    .ntc_fill(bank_ntc_fill),
    .ntc_tag(bank_ntc_tag),
    .ntc_set(bank_ntc_set),
    .ntc_index(bank_ntc_index),
    .ntc_credit(ntc_credit[3]),
    .init_done(init_done[3]),
    .bist_active(bist_active),
    .bist_read(bist_read),
    .bist_write(bist_write),
    .bist_addr(bist_addr),
    .bist_background(bist_background),
    .bist_invert(bist_invert),
    .bist_checkerboard(bist_checkerboard),
    .bist_clear(bist_clear),
    .bist_fail(bank_fail[3]),
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .scan_in(scan_in[15:12]),
    .scan_out(bank_scan_out[3])
  );

  for (genvar b = 0; b < NUM_BANKS; b++) begin : g_fail_map
    assign mbist_fail[MACROS_PER_BANK*b +: MACROS_PER_BANK] = bank_fail[b];
  end

  // test access and memory test
  rmp_tap u_tap (
    .tck(tck),
    .trst_n(trst_n),
    .tms(tms),
    .tdi(tdi),
    .tdo(tdo),
    .mbist_start(mbist_start),
    .mbist_algorithm(mbist_algorithm),
    .mbist_done(mbist_done),
    .mbist_fail(mbist_fail)
  );

  rmp_mbist u_mbist (
    .clk(clk),
    .rst_n(rst_sync_n),
    .result_rst_n(result_rst_n),
    .start_tck(mbist_start),
    .algorithm_tck(mbist_algorithm),
    .func_hold(func_hold),
    .init_done(init_done),
    .bist_active(bist_active),
    .bist_read(bist_read),
    .bist_write(bist_write),
    .bist_addr(bist_addr),
    .bist_background(bist_background),
    .bist_invert(bist_invert),
    .bist_checkerboard(bist_checkerboard),
    .bist_clear(bist_clear),
    .done(mbist_done)
  );

  // scan chains are stitched after placement
  assign scan_out = '0;

  one_result: assert property (@(posedge clk) disable iff (!func_rst_n) s4_lookup == lkp_result_valid[s4_bank]);
  single_result: assert property (@(posedge clk) disable iff (!func_rst_n)
    3'(lkp_result_valid[0]) + 3'(lkp_result_valid[1]) + 3'(lkp_result_valid[2]) + 3'(lkp_result_valid[3]) <= 3'd1);
  no_accept_in_reset: assert property (@(posedge clk)
    rst_sync_n || !(req_ready || ntc_ready || snp_ready || rsp_valid || erd_valid || erc_valid));

endmodule
