module linosa_rmp_tb;
  timeunit 1ns;
  timeprecision 1ps;

  // values from the interface document, kept apart from the RTL package on purpose
  localparam int REQ_W = 72;
  localparam int RSP_W = 16;
  localparam int NTC_W = 48;
  localparam int SNP_W = 16;
  localparam int ERD_W = 64;
  localparam int ERC_W = 16;
  localparam int NUM_WAYS = 4;
  localparam logic [3:0] OP_LOOKUP = 4'h1;
  localparam logic [3:0] OP_CFG_WRITE = 4'h4;
  localparam logic [3:0] OP_CFG_READ = 4'h5;
  localparam logic [1:0] NTC_FILL = 2'b01;
  localparam logic [1:0] NTC_EVICT = 2'b10;
  localparam logic [1:0] SNP_MERGE = 2'b01;
  localparam logic [1:0] SNP_CANCEL = 2'b10;
  localparam logic [1:0] REASON_NONE = 2'd0;
  localparam logic [1:0] REASON_BUSY = 2'd1;
  localparam logic [1:0] REASON_FULL = 2'd2;
  localparam logic [1:0] REASON_DISABLED = 2'd3;
  localparam logic [7:0] CFG_CTRL = 8'h00;
  localparam logic [7:0] CFG_STATUS = 8'h01;
  localparam logic [7:0] CFG_LOOKUPS = 8'h02;
  localparam logic [7:0] CFG_EARLY_READS = 8'h03;
  localparam logic [7:0] CFG_CANCELS = 8'h04;
  localparam logic [7:0] CFG_ID = 8'h0f;
  localparam logic [14:0] BLOCK_ID = 15'h5250;
  localparam int IR_W = 4;
  localparam logic [3:0] IR_IDCODE = 4'b0010;
  localparam logic [3:0] IR_MBIST_CTRL = 4'b1000;
  localparam logic [3:0] IR_MBIST_STATUS = 4'b1001;
  localparam logic [3:0] IR_BYPASS = 4'b1111;
  localparam logic [31:0] IDCODE = 32'h1525_0001;

  localparam int DEPTH = 35;
  localparam int MAX_LOOKUPS = 1 << 16;
  localparam int NOTICE_REFLECT = 1000;
  localparam int BUSY_WINDOW = 4;
  localparam int SETTLE_CYCLES = 1200;
  localparam int FATE_TIMEOUT = 64;
  localparam int MBIST_LIMIT = 25000;
  localparam int READY_RISE_LIMIT = 270;
  // Edges from the release of rst_n to the readies: the two synchronizer flops, the functional reset
  // register, the bank's input register, 256 sweep writes and the ready flop.
  localparam int READY_RISE_CYCLES = 261;
  localparam int MBIST_TRACED[4] = '{5, 18, 20, 21};
  // Cycles from the last test operation to the first tag sweep write. The specification gives no number
  // for the drain, so this is the controller's three drain cycles, its release and the bank boundary.
  localparam longint MBIST_DRAIN_GAP = 6;

  localparam logic [14:0] CTRL_RESET = 15'h0001;

  // decision, outcome and fate codes of the scoreboard
  localparam byte DEC_UNKNOWN = 0;
  localparam byte DEC_NONE = 1;
  localparam byte DEC_ISSUED = 2;
  localparam byte OUT_NONE = 0;
  localparam byte OUT_MERGE = 1;
  localparam byte OUT_CANCEL = 2;
  localparam byte FATE_ANY = 0;
  localparam byte FATE_UNKNOWN = 1;
  localparam byte FATE_PRESENTED = 2;
  localparam byte FATE_DROPPED = 3;

  // clocks and ports
  real period_ns;
  logic clk = 1'b0;
  logic tck = 1'b0;
  logic rst_n = 1'b1;
  logic trst_n = 1'b1;

  logic req_valid = 1'b0;
  logic req_ready;
  logic [REQ_W-1:0] req_data = '0;
  logic rsp_valid;
  logic rsp_ready = 1'b0;
  logic [RSP_W-1:0] rsp_data;
  logic ntc_valid = 1'b0;
  logic ntc_ready;
  logic [NTC_W-1:0] ntc_data = '0;
  logic snp_valid = 1'b0;
  logic snp_ready;
  logic [SNP_W-1:0] snp_data = '0;
  logic erd_valid;
  logic erd_ready = 1'b0;
  logic [ERD_W-1:0] erd_data;
  logic erc_valid;
  logic erc_ready = 1'b0;
  logic [ERC_W-1:0] erc_data;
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

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 1.0;
    end
    forever begin
      #(period_ns / 2.0);
      clk = ~clk;
    end
  end

  // tck is asynchronous to clk, so its phase is offset on purpose. A test can lengthen one low phase of
  // tck by tck_stretch_ns to move every later tck edge against clk.
  real tck_stretch_ns = 0.0;
  realtime tck_rise_ns = 0.0;

  initial begin
    #3.37;
    forever begin
      #10.0;
      tck = ~tck;
      if (tck) begin
        tck_rise_ns = $realtime;
      end else if (tck_stretch_ns > 0.0) begin
        #(tck_stretch_ns);
        tck_stretch_ns = 0.0;
      end
    end
  end

  // run control
  string test_name;
  int unsigned seed;
  longint cycle = 0;
  longint watchdog_cycles = 40000;
  int errors = 0;
  bit finished = 1'b0;

  function automatic void fail(string message);
    errors++;
    if (errors <= 25) begin
      $display("BENCH FAIL cycle %0d: %s", cycle, message);
    end
  endfunction

  task automatic finish_run();
    if (finished) begin
      return;
    end
    finished = 1'b1;
    $display("FIGURE cycles %0d", cycle);
    $display("summary: %0d requests, %0d notices, %0d outcomes; %0d early reads issued, %0d dropped, %0d sent, %0d cancels",
             req_accepted, ntc_accepted, snp_accepted, issued_count, dropped_count, erd_transfers, erc_transfers);
    $display("summary: no early read for reason none %0d, busy %0d (txn_id owing a cancel %0d), full %0d, disabled %0d",
             reason_count[0], reason_count[1], txn_busy_count, reason_count[2], reason_count[3]);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors in test %s", errors, test_name);
    end
    $finish(0);
  endtask

  // random numbers
  longint unsigned rng_state = 64'h9E37_79B9_7F4A_7C15;

  function automatic longint unsigned rnd64();
    rng_state ^= rng_state << 13;
    rng_state ^= rng_state >> 7;
    rng_state ^= rng_state << 17;
    return rng_state;
  endfunction

  function automatic int rnd(int range);
    if (range <= 1) begin
      return 0;
    end
    return int'(rnd64() % longint'(range));
  endfunction

  function automatic bit chance(int percent);
    return rnd(1000) < percent * 10;
  endfunction

  function automatic bit chance_permille(int permille);
    return rnd(1000) < permille;
  endfunction

  // field packing
  function automatic logic [45:0] make_line(logic [29:0] tag, logic [7:0] set_index, logic [1:0] bank,
                                            logic [5:0] index);
    return {tag, set_index, bank, index};
  endfunction

  function automatic logic [71:0] make_request(logic [3:0] opcode, logic [15:0] txn, logic [45:0] line);
    return {opcode, 6'(rnd(64)), txn, line};
  endfunction

  function automatic logic [45:0] config_line(logic [7:0] address, logic [14:0] data);
    return {23'd0, data, address};
  endfunction

  // scoreboard state

  typedef struct {
    logic [45:0] line;
    logic [15:0] txn;
    logic [1:0] erd_class;
    bit enable;
    longint t;
    longint ntc_low;
    bit settled;
    byte state;
    bit must_not_issue;
    int entry;
    longint t_lo;
    longint t_hi;
    bit rsp_seen;
    bit miss;
    bit hit;
    bit erd_seen;
    longint erd_visible;
    longint erd_accept;
    byte outcome;
    longint outcome_t;
    byte fate;
    byte fate_need;
    bit cancel_due;
    longint due_t;
    bit cancel_seen;
    longint cancel_visible;
    longint cancel_accept;
    bit freed;
    longint free_t;
    int epoch;
  } lookup_t;

  typedef struct {
    logic [3:0] opcode;
    logic [15:0] txn;
    logic [45:0] line;
    longint t;
    int lookup;
    logic [14:0] ctrl;
  } request_t;

  typedef struct {
    logic [45:0] line;
    bit fill;
    longint t;
  } notice_t;

  lookup_t lk[MAX_LOOKUPS];
  int lk_count;
  request_t pending_requests[$];
  int owner[DEPTH];
  int retired[$];
  int erd_cands[$];
  int cancel_cands[$];
  int erd_current;
  int erc_current;

  notice_t ntc_list[4][$];
  int ntc_base[4];
  int ntc_total[4];
  int pred_lo[4];
  bit line_bit[logic [45:0]];
  int first_fill[logic [39:0]];
  bit hit_seen[logic [39:0]];

  logic [14:0] ctrl_model;
  int lookups_count;
  int early_count;
  bit bad_opcode_flag;
  longint cancel_times[$];
  longint bad_outcome_times[$];
  longint bad_notice_times[$];
  longint cancels_clear_lo, cancels_clear_hi;
  longint status_clear_lo, status_clear_hi;
  longint last_ntc_low;
  longint erd_idle_cycles;
  int epoch;
  bit sb_enable;
  bit sb_prediction;
  bit settled_lookups;
  bit record_notices;
  logic [45:0] noticed_lines[$];

  // run summary
  int reason_count[4];
  int issued_count;
  int dropped_count;
  int txn_busy_count;

  // accepted transfer counts
  longint req_accepted, ntc_accepted, snp_accepted;
  longint rsp_transfers, erd_transfers, erc_transfers;

  function automatic void sb_reset();
    lk_count = 0;
    pending_requests.delete();
    for (int e = 0; e < DEPTH; e++) begin
      owner[e] = -1;
    end
    erd_cands.delete();
    cancel_cands.delete();
    retired.delete();
    erd_current = -1;
    erc_current = -1;
    for (int b = 0; b < 4; b++) begin
      ntc_list[b].delete();
      ntc_base[b] = 0;
      ntc_total[b] = 0;
      pred_lo[b] = 0;
    end
    line_bit.delete();
    first_fill.delete();
    hit_seen.delete();
    ctrl_model = CTRL_RESET;
    lookups_count = 0;
    early_count = 0;
    bad_opcode_flag = 1'b0;
    cancel_times.delete();
    bad_outcome_times.delete();
    bad_notice_times.delete();
    cancels_clear_lo = -1000000;
    cancels_clear_hi = -1000000;
    status_clear_lo = -1000000;
    status_clear_hi = -1000000;
    last_ntc_low = cycle;
    erd_idle_cycles = 0;
    epoch++;
    traffic_reset();
  endfunction

  function automatic string lk_name(int k);
    return $sformatf("lookup %0d (txn %h line %h accepted at %0d)", k, lk[k].txn, lk[k].line, lk[k].t);
  endfunction

  // entry state windows

  // a request whose tracker cycle ends at edge t in [t_lo, t_hi] must see a free at edge f when
  // f < t - BUSY_WINDOW, and cannot see it when f >= t
  function automatic void classify(longint f, longint t_lo, longint t_hi, output bit can_free, output bit can_busy);
    can_free = (f < t_hi);
    can_busy = (f > t_lo - BUSY_WINDOW - 1);
  endfunction

  function automatic void need_fate(int k, byte fate, string why);
    if (lk[k].fate == FATE_UNKNOWN) begin
      if (lk[k].fate_need != FATE_ANY && lk[k].fate_need != fate) begin
        fail($sformatf("%s: tracker decisions disagree on whether the cancelled read of entry %0d was dropped",
                       why, lk[k].entry));
      end
      lk[k].fate_need = fate;
    end else if (lk[k].fate != fate) begin
      fail($sformatf("%s: needs the read of entry %0d %s", why, lk[k].entry,
                     fate == FATE_DROPPED ? "dropped" : "sent"));
    end
  endfunction

  function automatic void free_instance(int k, longint f);
    if (!lk[k].freed) begin
      lk[k].freed = 1'b1;
      lk[k].free_t = f;
    end
  endfunction

  function automatic void make_cancel_due(int k, longint due);
    if (!lk[k].cancel_due) begin
      lk[k].cancel_due = 1'b1;
      lk[k].due_t = due;
      cancel_cands.push_back(k);
    end
  endfunction

  function automatic void resolve_fate(int k, byte fate);
    if (lk[k].fate != FATE_UNKNOWN) begin
      return;
    end
    if (lk[k].fate_need != FATE_ANY && lk[k].fate_need != fate) begin
      fail($sformatf("the read of entry %0d was %s, but an earlier tracker decision needed otherwise (%s)",
                     lk[k].entry, fate == FATE_DROPPED ? "dropped" : "sent", lk_name(k)));
    end
    lk[k].fate = fate;
    if (fate == FATE_DROPPED) begin
      dropped_count++;
      free_instance(k, lk[k].outcome_t);
    end
  endfunction

  // entry e as seen by a request in the tracker in [t_lo, t_hi]
  function automatic void entry_view(int e, longint t_lo, longint t_hi, output bit can_free, output bit can_busy,
                                     output bit free_needs_drop, output bit busy_needs_sent);
    int k = owner[e];
    bit f_free, f_busy;
    free_needs_drop = 1'b0;
    busy_needs_sent = 1'b0;
    if (k < 0) begin
      can_free = 1'b1;
      can_busy = 1'b0;
    end else if (lk[k].freed) begin
      classify(lk[k].free_t, t_lo, t_hi, can_free, can_busy);
    end else if (lk[k].fate == FATE_UNKNOWN) begin
      classify(lk[k].outcome_t, t_lo, t_hi, f_free, f_busy);
      can_free = f_free;
      can_busy = 1'b1;
      free_needs_drop = f_free;
      busy_needs_sent = !f_busy;
    end else begin
      can_free = 1'b0;
      can_busy = 1'b1;
    end
  endfunction

  // a transaction id stays busy from its cancel outcome until the cancel is accepted on erc
  function automatic void txn_view(int k, longint t_lo, longint t_hi, output bit can_busy, output bit must_busy);
    bit f_free, f_busy;
    can_busy = 1'b0;
    must_busy = 1'b0;
    if (lk[k].outcome != OUT_CANCEL) begin
      return;
    end
    if (lk[k].fate == FATE_DROPPED || (lk[k].fate == FATE_UNKNOWN)) begin
      classify(lk[k].outcome_t, t_lo, t_hi, f_free, f_busy);
      can_busy = f_busy || lk[k].fate == FATE_UNKNOWN;
      return;
    end
    if (lk[k].cancel_accept >= 0) begin
      classify(lk[k].cancel_accept, t_lo, t_hi, f_free, f_busy);
      can_busy = f_busy;
      must_busy = !f_free;
    end else begin
      can_busy = 1'b1;
      must_busy = 1'b1;
    end
  endfunction

  // prediction

  function automatic int guaranteed_notices(int bank, longint t, longint ntc_low, bit settled);
    int last = -1;
    if (settled) begin
      return ntc_total[bank];
    end
    for (int j = ntc_total[bank] - 1; j >= ntc_base[bank]; j--) begin
      if (ntc_list[bank][j - ntc_base[bank]].t <= t - NOTICE_REFLECT) begin
        last = j;
        break;
      end
    end
    if (last < 0 || ntc_list[bank][last - ntc_base[bank]].t <= ntc_low) begin
      return 0;
    end
    return last + 1;
  endfunction

  function automatic void commit_notices(int bank, int upto);
    while (ntc_base[bank] < upto) begin
      notice_t n = ntc_list[bank].pop_front();
      line_bit[n.line] = n.fill;
      ntc_base[bank]++;
    end
  endfunction

  function automatic void check_prediction(int k, bit miss, bit hit);
    int bank = int'(lk[k].line[7:6]);
    logic [39:0] region = lk[k].line[45:6];
    int lo, hi, chosen;
    bit value;
    // a lookup waiting in the ingress buffer may see notices up to its response
    hi = ntc_total[bank];
    lo = guaranteed_notices(bank, lk[k].t, lk[k].ntc_low, lk[k].settled);
    if (lo > hi) begin
      lo = hi;
    end
    if (pred_lo[bank] > lo) begin
      lo = pred_lo[bank];
    end
    if (hit) begin
      if (!first_fill.exists(region) || first_fill[region] >= hi) begin
        fail($sformatf("response hit=1 for a region with no fill accepted before the request, %s", lk_name(k)));
      end else begin
        if (first_fill[region] + 1 > lo) begin
          lo = first_fill[region] + 1;
        end
        hit_seen[region] = 1'b1;
      end
    end else if (hit_seen.exists(region)) begin
      fail($sformatf("response hit=0 for a region that an older lookup found in the table, %s", lk_name(k)));
    end
    if (lo > hi) begin
      fail($sformatf("prediction window empty for %s", lk_name(k)));
      return;
    end
    if (ntc_base[bank] > lo) begin
      lo = ntc_base[bank];
    end
    value = line_bit.exists(lk[k].line) ? line_bit[lk[k].line] : 1'b0;
    for (int j = ntc_base[bank]; j < lo; j++) begin
      if (ntc_list[bank][j - ntc_base[bank]].line == lk[k].line) begin
        value = ntc_list[bank][j - ntc_base[bank]].fill;
      end
    end
    chosen = -1;
    if (value == !miss) begin
      chosen = lo;
    end else begin
      for (int j = lo; j < hi; j++) begin
        if (ntc_list[bank][j - ntc_base[bank]].line == lk[k].line &&
            ntc_list[bank][j - ntc_base[bank]].fill == !miss) begin
          chosen = j + 1;
          break;
        end
      end
    end
    if (chosen < 0) begin
      fail($sformatf("prediction miss=%0d hit=%0d not reachable from notices %0d..%0d of bank %0d, %s", miss, hit,
                     lo, hi, bank, lk_name(k)));
      if (trace) begin
        $display("  committed bit %0d, bank lower bound %0d, first fill %0d, guaranteed %0d",
                 line_bit.exists(lk[k].line) ? line_bit[lk[k].line] : 1'b0, pred_lo[bank],
                 first_fill.exists(region) ? first_fill[region] : -1,
                 guaranteed_notices(bank, lk[k].t, lk[k].ntc_low, lk[k].settled));
        for (int j = ntc_base[bank]; j < ntc_total[bank]; j++) begin
          if (ntc_list[bank][j - ntc_base[bank]].line[45:6] == region) begin
            $display("  notice %0d at %0d: line %h fill %0d", j, ntc_list[bank][j - ntc_base[bank]].t,
                     ntc_list[bank][j - ntc_base[bank]].line, ntc_list[bank][j - ntc_base[bank]].fill);
          end
        end
      end
      chosen = lo;
    end
    pred_lo[bank] = chosen;
    commit_notices(bank, chosen);
  endfunction

  // lookup response

  function automatic void check_lookup_response(int k, logic [15:0] data, longint r);
    bit miss = data[14];
    bit hit = data[13];
    bit issued = data[12];
    logic [1:0] reason = data[11:10];
    int entry = int'(data[5:0]);
    longint t_lo, t_hi;
    bit line_can, line_must, txn_can, txn_must, any_free_certain;
    bit can_free[DEPTH], can_busy[DEPTH], free_drop[DEPTH], busy_sent[DEPTH];
    string who = lk_name(k);

    lk[k].rsp_seen = 1'b1;
    lk[k].miss = miss;
    lk[k].hit = hit;
    t_hi = r - 2;
    if (lk[k].erd_seen && lk[k].erd_visible - 2 < t_hi) begin
      t_hi = lk[k].erd_visible - 2;
    end
    t_lo = lk[k].t + 4;
    if (t_lo > t_hi) begin
      t_lo = t_hi;
    end
    lk[k].t_lo = t_lo;
    lk[k].t_hi = t_hi;

    if (data[15] != 1'b0 || data[9:6] != 4'd0) begin
      fail($sformatf("lookup response %h has kind or reserved bits set, %s", data, who));
    end
    if (sb_prediction) begin
      check_prediction(k, miss, hit);
    end
    lookups_count++;

    if (!issued && entry != 0) begin
      fail($sformatf("response %h gives an entry without an early read, %s", data, who));
    end
    if (issued && reason != REASON_NONE) begin
      fail($sformatf("response %h is issued with a reason, %s", data, who));
    end
    if (lk[k].erd_seen && !issued) begin
      fail($sformatf("response %h says not issued, but its early read was seen, %s", data, who));
    end
    if (lk[k].must_not_issue && issued) begin
      fail($sformatf("response %h says issued, but a younger early read left first, %s", data, who));
    end

    if (!miss) begin
      if (issued || reason != REASON_NONE) begin
        fail($sformatf("response %h predicts cached but issues or gives a reason, %s", data, who));
      end
      reason_count[REASON_NONE]++;
      lk[k].state = DEC_NONE;
      return;
    end
    if (!lk[k].enable) begin
      if (issued || reason != REASON_DISABLED) begin
        fail($sformatf("response %h: early reads were disabled, reason 3 expected, %s", data, who));
      end
      reason_count[REASON_DISABLED]++;
      lk[k].state = DEC_NONE;
      return;
    end
    if (reason == REASON_DISABLED) begin
      fail($sformatf("response %h gives reason disabled while CTRL.erd_enable was 1, %s", data, who));
    end

    line_can = 1'b0;
    line_must = 1'b0;
    txn_can = 1'b0;
    txn_must = 1'b0;
    any_free_certain = 1'b0;
    for (int e = 0; e < DEPTH; e++) begin
      int o = owner[e];
      entry_view(e, t_lo, t_hi, can_free[e], can_busy[e], free_drop[e], busy_sent[e]);
      if (can_free[e] && !can_busy[e]) begin
        any_free_certain = 1'b1;
      end
      if (o >= 0) begin
        bit tc, tm;
        if (lk[o].line == lk[k].line) begin
          line_can |= can_busy[e];
          line_must |= !can_free[e];
        end
        if (lk[o].txn == lk[k].txn) begin
          txn_view(o, t_lo, t_hi, tc, tm);
          txn_can |= tc;
          txn_must |= tm;
        end
      end
    end
    // an instance whose entry was taken again may still look busy to this request
    foreach (retired[i]) begin
      int o = retired[i];
      bit cf, cb, tc, tm;
      classify(lk[o].free_t, t_lo, t_hi, cf, cb);
      if (lk[o].line == lk[k].line) begin
        line_can |= cb;
      end
      if (lk[o].txn == lk[k].txn) begin
        txn_view(o, t_lo, t_hi, tc, tm);
        txn_can |= tc;
      end
    end

    if (issued) begin
      if (entry >= DEPTH) begin
        fail($sformatf("response %h names entry %0d beyond the tracker, %s", data, entry, who));
        lk[k].state = DEC_NONE;
        return;
      end
      if (line_must) begin
        fail($sformatf("response %h issues although a live entry holds the line, %s", data, who));
      end
      if (txn_must) begin
        fail($sformatf("response %h issues although a cancel is owed for its txn_id, %s", data, who));
      end
      if (!can_free[entry]) begin
        fail($sformatf("response %h allocates entry %0d, which is live, %s", data, entry, who));
      end else if (free_drop[entry]) begin
        need_fate(owner[entry], FATE_DROPPED, who);
      end
      for (int e = 0; e < entry; e++) begin
        if (!can_busy[e]) begin
          fail($sformatf("response %h allocates entry %0d, but entry %0d was free, %s", data, entry, e, who));
          break;
        end
        if (busy_sent[e]) begin
          need_fate(owner[e], FATE_PRESENTED, who);
        end
      end
      if (owner[entry] >= 0) begin
        int o = owner[entry];
        if (!lk[o].freed) begin
          if (lk[o].fate == FATE_UNKNOWN) begin
            resolve_fate(o, FATE_DROPPED);
          end else begin
            free_instance(o, t_hi);
          end
        end
      end
      if (owner[entry] >= 0) begin
        retired.push_back(owner[entry]);
        while (retired.size() > 0 && lk[retired[0]].free_t < r - 200) begin
          void'(retired.pop_front());
        end
      end
      owner[entry] = k;
      issued_count++;
      lk[k].state = DEC_ISSUED;
      lk[k].entry = entry;
      early_count++;
      return;
    end

    lk[k].state = DEC_NONE;
    reason_count[reason]++;
    if (reason == REASON_BUSY && txn_must) begin
      txn_busy_count++;
    end
    case (reason)
      REASON_BUSY: begin
        if (!line_can && !txn_can) begin
          fail($sformatf("response %h answers busy, but no live entry holds the line or owes a cancel for the txn_id, %s",
                         data, who));
        end
      end
      REASON_FULL: begin
        for (int e = 0; e < DEPTH; e++) begin
          if (!can_busy[e]) begin
            fail($sformatf("response %h answers full, but entry %0d was free, %s", data, e, who));
            break;
          end
          if (busy_sent[e]) begin
            need_fate(owner[e], FATE_PRESENTED, who);
          end
        end
      end
      default: begin
        fail($sformatf("response %h predicts a miss with early reads enabled, but neither issues nor gives a reason, %s",
                       data, who));
      end
    endcase
  endfunction

  // configuration reads

  function automatic int count_between(ref longint times[$], input longint from, input longint upto);
    int n = 0;
    foreach (times[i]) begin
      if (times[i] >= from && times[i] <= upto) begin
        n++;
      end
    end
    return n;
  endfunction

  function automatic void process_write(request_t q, longint t_hi);
    logic [7:0] address = q.line[7:0];
    case (address)
      CFG_STATUS: begin
        bad_opcode_flag = 1'b0;
        status_clear_lo = q.t + 2;
        status_clear_hi = t_hi;
      end
      CFG_LOOKUPS: lookups_count = 0;
      CFG_EARLY_READS: early_count = 0;
      CFG_CANCELS: begin
        cancels_clear_lo = q.t + 2;
        cancels_clear_hi = t_hi;
      end
      default: ;
    endcase
  endfunction

  function automatic void check_config_response(request_t q, logic [15:0] data, longint r);
    logic [7:0] address = q.line[7:0];
    logic [14:0] value = data[14:0];
    longint t_lo = q.t + 4;
    longint t_hi = r - 2;
    string who = $sformatf("CFG_READ of %h accepted at %0d", address, q.t);
    if (t_lo > t_hi) begin
      t_lo = t_hi;
    end
    if (data[15] != 1'b1) begin
      fail($sformatf("configuration response %h lacks its kind bit, %s", data, who));
    end
    case (address)
      CFG_CTRL: begin
        if (value != (q.ctrl & 15'h0007)) begin
          fail($sformatf("CTRL reads %h, expected %h, %s", value, q.ctrl & 15'h0007, who));
        end
      end
      CFG_STATUS: begin
        int live_min = 0, live_max = 0;
        bit must, may;
        for (int e = 0; e < DEPTH; e++) begin
          bit cf, cb, fd, bs;
          entry_view(e, t_lo, t_hi, cf, cb, fd, bs);
          // an allocation is an event too, so a recent one may be counted or not
          if (owner[e] >= 0 && lk[owner[e]].t_hi > t_lo - BUSY_WINDOW - 1) begin
            cf = 1'b1;
          end
          if (cb && !cf) begin
            live_min++;
          end
          if (cb) begin
            live_max++;
          end
        end
        if (int'(value[5:0]) < live_min || int'(value[5:0]) > live_max) begin
          fail($sformatf("STATUS live entries %0d outside %0d..%0d, %s", value[5:0], live_min, live_max, who));
        end
        must = count_between(bad_outcome_times, status_clear_hi + 1, t_lo - BUSY_WINDOW - 1) > 0;
        may = count_between(bad_outcome_times, status_clear_lo - BUSY_WINDOW - 1, t_hi) > 0;
        if ((value[6] && !may) || (!value[6] && must)) begin
          fail($sformatf("STATUS.bad_outcome reads %0d, %s", value[6], who));
        end
        must = count_between(bad_notice_times, status_clear_hi + 1, t_lo - NOTICE_REFLECT) > 0 &&
               last_ntc_low < t_lo - NOTICE_REFLECT;
        may = count_between(bad_notice_times, status_clear_lo - NOTICE_REFLECT, t_hi) > 0;
        if ((value[7] && !may) || (!value[7] && must)) begin
          fail($sformatf("STATUS.bad_notice reads %0d, %s", value[7], who));
        end
        if (value[8] != bad_opcode_flag) begin
          fail($sformatf("STATUS.bad_opcode reads %0d, expected %0d, %s", value[8], bad_opcode_flag, who));
        end
        if (value[14:9] != 6'd0) begin
          fail($sformatf("STATUS unused bits read %h, %s", value[14:9], who));
        end
      end
      CFG_LOOKUPS: begin
        if (value != 15'(lookups_count)) begin
          fail($sformatf("LOOKUPS reads %0d, expected %0d, %s", value, 15'(lookups_count), who));
        end
      end
      CFG_EARLY_READS: begin
        if (value != 15'(early_count)) begin
          fail($sformatf("EARLY_READS reads %0d, expected %0d, %s", value, 15'(early_count), who));
        end
      end
      CFG_CANCELS: begin
        int low = count_between(cancel_times, cancels_clear_hi + 1, t_lo - BUSY_WINDOW - 1);
        int high = count_between(cancel_times, cancels_clear_lo - BUSY_WINDOW - 1, t_hi);
        if (int'(value) < low || int'(value) > high) begin
          fail($sformatf("CANCELS reads %0d outside %0d..%0d, %s", value, low, high, who));
        end
      end
      CFG_ID: begin
        if (value != BLOCK_ID) begin
          fail($sformatf("ID reads %h, %s", value, who));
        end
      end
      default: begin
        if (value != 15'd0) begin
          fail($sformatf("unmapped register reads %h, %s", value, who));
        end
      end
    endcase
  endfunction

  function automatic void on_response(logic [15:0] data, longint r);
    request_t q;
    forever begin
      if (pending_requests.size() == 0) begin
        fail($sformatf("response %h with no request waiting for one", data));
        return;
      end
      q = pending_requests.pop_front();
      if (q.opcode == OP_LOOKUP || q.opcode == OP_CFG_READ) begin
        break;
      end
      if (q.opcode == OP_CFG_WRITE) begin
        process_write(q, r - 2);
      end else begin
        bad_opcode_flag = 1'b1;
      end
    end
    rsp_current = (q.opcode == OP_LOOKUP) ? q.lookup : -1;
    if (q.opcode == OP_LOOKUP) begin
      check_lookup_response(q.lookup, data, r);
      while (erd_cands.size() > 0 && (lk[erd_cands[0]].state == DEC_NONE || lk[erd_cands[0]].fate == FATE_DROPPED)) begin
        void'(erd_cands.pop_front());
      end
    end else begin
      check_config_response(q, data, r);
    end
  endfunction

  // early reads and cancels

  function automatic void on_erd_visible(logic [63:0] data, longint v);
    int found = -1;
    foreach (erd_cands[i]) begin
      int k = erd_cands[i];
      if (lk[k].state != DEC_NONE && !(lk[k].fate == FATE_DROPPED) &&
          data == {lk[k].erd_class, lk[k].txn, lk[k].line}) begin
        found = i;
        break;
      end
    end
    if (found < 0) begin
      fail($sformatf("early read %h matches no lookup that may have issued it", data));
      erd_current = -1;
      return;
    end
    for (int i = 0; i < found; i++) begin
      int k = erd_cands[i];
      if (lk[k].state == DEC_UNKNOWN) begin
        lk[k].must_not_issue = 1'b1;
      end else if (lk[k].state == DEC_ISSUED) begin
        if (lk[k].outcome == OUT_CANCEL && lk[k].fate == FATE_UNKNOWN) begin
          resolve_fate(k, FATE_DROPPED);
        end else if (lk[k].fate != FATE_DROPPED) begin
          fail($sformatf("early read %h left before the older read of %s", data, lk_name(k)));
        end
      end
    end
    for (int i = 0; i <= found; i++) begin
      erd_current = erd_cands.pop_front();
    end
    lk[erd_current].erd_seen = 1'b1;
    lk[erd_current].erd_visible = v;
    if (lk[erd_current].outcome == OUT_CANCEL) begin
      resolve_fate(erd_current, FATE_PRESENTED);
    end
  endfunction

  function automatic void on_erd_transfer(longint a);
    int k = erd_current;
    if (k < 0) begin
      return;
    end
    lk[k].erd_accept = a;
    if (lk[k].outcome == OUT_MERGE) begin
      free_instance(k, a);
    end else if (lk[k].outcome == OUT_CANCEL) begin
      make_cancel_due(k, a);
    end
    erd_current = -1;
  endfunction

  function automatic void on_erc_visible(logic [15:0] data, longint v);
    int found = -1;
    foreach (cancel_cands[i]) begin
      int k = cancel_cands[i];
      if (lk[k].txn == data) begin
        found = i;
        break;
      end
    end
    if (found < 0) begin
      fail($sformatf("cancel %h names no early read that was transferred and then cancelled", data));
      erc_current = -1;
      return;
    end
    erc_current = cancel_cands[found];
    if (!(lk[erc_current].erd_accept >= 0 && lk[erc_current].erd_accept < v)) begin
      fail($sformatf("cancel %h appeared before its early read transferred, %s", data, lk_name(erc_current)));
    end
    for (int i = 0; i < found; i++) begin
      int k = cancel_cands[i];
      if (lk[k].due_t + BUSY_WINDOW < lk[erc_current].due_t) begin
        fail($sformatf("cancel %h left before the older due cancel of %s", data, lk_name(k)));
      end
    end
    cancel_cands.delete(found);
    lk[erc_current].cancel_seen = 1'b1;
    lk[erc_current].cancel_visible = v;
  endfunction

  function automatic void on_erc_transfer(longint c);
    int k = erc_current;
    cancel_times.push_back(c);
    if (k < 0) begin
      return;
    end
    lk[k].cancel_accept = c;
    free_instance(k, c);
    erc_current = -1;
  endfunction

  // ingress

  function automatic void on_request(logic [71:0] data, longint t);
    request_t q;
    q.opcode = data[71:68];
    q.txn = data[61:46];
    q.line = data[45:0];
    q.t = t;
    q.lookup = -1;
    q.ctrl = ctrl_model;
    if (q.opcode == OP_LOOKUP || q.opcode == OP_CFG_READ) begin
      responding_accepted++;
    end
    if (q.opcode == OP_CFG_WRITE && q.line[7:0] == CFG_CTRL) begin
      ctrl_model = q.line[22:8] & 15'h0007;
    end
    if (q.opcode == OP_LOOKUP) begin
      int k = lk_count;
      int bank = int'(q.line[7:6]);
      if (lk_count >= MAX_LOOKUPS) begin
        fail("bench lookup table overflow");
        return;
      end
      lk_count++;
      lk[k] = '{default: 0};
      lk[k].line = q.line;
      lk[k].txn = q.txn;
      lk[k].erd_class = ctrl_model[2:1];
      lk[k].enable = ctrl_model[0];
      lk[k].t = t;
      lk[k].ntc_low = last_ntc_low;
      lk[k].settled = settled_lookups;
      lk[k].state = DEC_UNKNOWN;
      lk[k].erd_visible = -1;
      lk[k].erd_accept = -1;
      lk[k].outcome_t = -1;
      lk[k].cancel_visible = -1;
      lk[k].cancel_accept = -1;
      lk[k].free_t = -1;
      lk[k].epoch = epoch;
      q.lookup = k;
      if (ctrl_model[0]) begin
        erd_cands.push_back(k);
      end
    end
    if (sb_enable) begin
      pending_requests.push_back(q);
    end
  endfunction

  function automatic void on_notice(logic [47:0] data, longint t);
    logic [1:0] kind = data[47:46];
    logic [45:0] line = data[45:0];
    int bank = int'(line[7:6]);
    notice_t n;
    if (kind != NTC_FILL && kind != NTC_EVICT) begin
      bad_notice_times.push_back(t);
      return;
    end
    if (record_notices && noticed_lines.size() < 8192) begin
      noticed_lines.push_back(line);
    end
    n.line = line;
    n.fill = (kind == NTC_FILL);
    n.t = t;
    if (n.fill && !first_fill.exists(line[45:6])) begin
      first_fill[line[45:6]] = ntc_total[bank];
    end
    ntc_list[bank].push_back(n);
    ntc_total[bank]++;
  endfunction

  function automatic void on_outcome(logic [15:0] data, longint s);
    logic [1:0] op = data[15:14];
    int entry = int'(data[5:0]);
    int k;
    if (op != SNP_MERGE && op != SNP_CANCEL) begin
      bad_outcome_times.push_back(s);
      return;
    end
    k = entry < DEPTH ? owner[entry] : -1;
    if (k < 0 || lk[k].freed || lk[k].outcome != OUT_NONE) begin
      bad_outcome_times.push_back(s);
      return;
    end
    lk[k].outcome = (op == SNP_MERGE) ? OUT_MERGE : OUT_CANCEL;
    lk[k].outcome_t = s;
    last_outcome_lookup = k;
    if (op == SNP_MERGE) begin
      if (lk[k].erd_accept >= 0) begin
        free_instance(k, s);
      end
    end else if (lk[k].erd_accept >= 0) begin
      lk[k].fate = FATE_PRESENTED;
      make_cancel_due(k, s);
    end else if (lk[k].erd_seen) begin
      lk[k].fate = FATE_PRESENTED;
    end else begin
      lk[k].fate = FATE_UNKNOWN;
    end
  endfunction

  // cancelled reads that never showed up while erd sat idle and ready were dropped
  function automatic void resolve_idle_fates();
    for (int e = 0; e < DEPTH; e++) begin
      int k = owner[e];
      if (k >= 0 && lk[k].fate == FATE_UNKNOWN && lk[k].outcome_t < cycle - FATE_TIMEOUT) begin
        resolve_fate(k, FATE_DROPPED);
      end
    end
  endfunction

  // port monitor

  typedef struct {
    bit valid;
    bit ready;
    logic [63:0] data;
  } egress_sample_t;

  egress_sample_t rsp_prev, erd_prev, erc_prev;
  bit protocol_exempt;
  bit reset_acted;
  bit rst_seen_low;
  bit mbist_armed;
  longint mbist_armed_cycle;
  bit mbist_hold;
  longint mbist_hold_cycle;
  longint ready_rise_cycle;
  bit req_taken, ntc_taken, snp_taken;
  bit expect_vectors;
  logic [63:0] exp_rsp[$];
  logic [63:0] exp_erd[$];
  logic [63:0] exp_erc[$];
  bit req_ready_prev;
  bit trace;
  int vector_line;
  longint req_ready_rise_cycle;
  bit readies_up;
  bit replace_offers;
  bit arm_on_update;
  longint tap_update_cycle_start;
  logic [1:0] mbist_algorithm;

  function automatic void vector_check(string port, logic [63:0] data, ref logic [63:0] expected[$]);
    logic [63:0] item;
    if (expected.size() == 0) begin
      fail($sformatf("unexpected %s %h (vector line %0d)", port, data, vector_line));
      return;
    end
    item = expected.pop_front();
    if (data !== item) begin
      fail($sformatf("%s %h, expected %h (vector line %0d)", port, data, item, vector_line));
    end
  endfunction

  function automatic bit egress_new(egress_sample_t prev, bit valid);
    return valid && !(prev.valid && !prev.ready);
  endfunction

  function automatic void egress_protocol(string port, egress_sample_t prev, bit valid, logic [63:0] data);
    if (protocol_exempt || !prev.valid || prev.ready) begin
      return;
    end
    if (!valid) begin
      fail($sformatf("%s_valid fell without a transfer", port));
    end else if (data != prev.data) begin
      fail($sformatf("%s_data changed from %h to %h while %s_ready was low", port, prev.data, data, port));
    end
  endfunction

  always @(posedge clk) begin
    bit in_reset;
    bit rsp_new, erd_new, erc_new;
    cycle++;
    if (cycle > watchdog_cycles) begin
      fail($sformatf("watchdog expired in test %s", test_name));
      finish_run();
    end
    in_reset = (rst_n !== 1'b1);
    if (trace) begin
      $display("%0d rst %b req %b%b %h rsp %b%b %h ntc %b%b %h snp %b%b %h erd %b%b %h erc %b%b %h", cycle, rst_n,
               req_valid, req_ready, req_data, rsp_valid, rsp_ready, rsp_data, ntc_valid, ntc_ready, ntc_data,
               snp_valid, snp_ready, snp_data, erd_valid, erd_ready, erd_data, erc_valid, erc_ready, erc_data);
    end
    if (in_reset && !rst_seen_low) begin
      rst_seen_low = 1'b1;
    end else if (in_reset && rst_seen_low) begin
      reset_acted = 1'b1;
    end

    if (reset_acted && in_reset) begin
      if (req_ready !== 1'b0 || ntc_ready !== 1'b0 || snp_ready !== 1'b0) begin
        fail($sformatf("a ready is high while rst_n is low (req %b ntc %b snp %b)", req_ready, ntc_ready, snp_ready));
      end
      if (rsp_valid !== 1'b0 || erd_valid !== 1'b0 || erc_valid !== 1'b0) begin
        fail($sformatf("an egress valid is high while rst_n is low (rsp %b erd %b erc %b)", rsp_valid, erd_valid,
                       erc_valid));
      end
    end

    if (reset_acted && !in_reset) begin
      if ($isunknown({req_ready, ntc_ready, snp_ready, rsp_valid, erd_valid, erc_valid})) begin
        fail($sformatf("unknown ready or valid: req %b ntc %b snp %b rsp %b erd %b erc %b", req_ready, ntc_ready,
                       snp_ready, rsp_valid, erd_valid, erc_valid));
      end

      if (req_ready && !req_ready_prev) begin
        req_ready_rise_cycle = cycle;
      end

      // mbist start and hold
      if (mbist_armed) begin
        if (!req_ready && !ntc_ready && !snp_ready && !rsp_valid && !erd_valid && !erc_valid) begin
          mbist_armed = 1'b0;
          mbist_hold = 1'b1;
          mbist_hold_cycle = cycle;
          readies_up = 1'b0;
          sb_reset();
          mbist_record_start();
        end else if (cycle - mbist_armed_cycle > 64) begin
          fail("readies and valids did not fall within 64 cycles of the MBIST start");
          mbist_armed = 1'b0;
        end
      end else if (mbist_hold) begin
        if (req_ready || ntc_ready || snp_ready) begin
          if (!(req_ready && ntc_ready && snp_ready)) begin
            fail($sformatf("readies rose one by one after MBIST (req %b ntc %b snp %b)", req_ready, ntc_ready,
                           snp_ready));
          end
          mbist_hold = 1'b0;
          ready_rise_cycle = cycle;
          linosa_rmp_tb_pkg::recording = 1'b0;
        end
        if (rsp_valid || erd_valid || erc_valid) begin
          fail("an egress valid is high during an MBIST test");
        end
      end

      if (!readies_up && req_ready && ntc_ready && snp_ready) begin
        readies_up = 1'b1;
      end
      if (readies_up && !snp_ready && !mbist_armed && !mbist_hold) begin
        fail("snp_ready is low outside reset and MBIST, although outcomes are taken at one per cycle");
      end

      // egress
      egress_protocol("rsp", rsp_prev, rsp_valid, 64'(rsp_data));
      egress_protocol("erd", erd_prev, erd_valid, erd_data);
      egress_protocol("erc", erc_prev, erc_valid, 64'(erc_data));
      rsp_new = egress_new(rsp_prev, rsp_valid);
      erd_new = egress_new(erd_prev, erd_valid);
      erc_new = egress_new(erc_prev, erc_valid);
      if (rsp_new) begin
        if (sb_enable) begin
          on_response(rsp_data, cycle);
        end
      end
      if (rsp_valid && rsp_ready) begin
        rsp_transfers++;
        if (expect_vectors) begin
          vector_check("response", 64'(rsp_data), exp_rsp);
        end
        on_rsp_transfer_hook();
      end

      if (erd_new) begin
        if (sb_enable) begin
          on_erd_visible(erd_data, cycle);
        end
      end
      if (erd_valid && erd_ready) begin
        erd_transfers++;
        if (expect_vectors) begin
          vector_check("early read", erd_data, exp_erd);
        end
        if (sb_enable) begin
          on_erd_transfer(cycle);
        end
      end
      if (erd_valid || !erd_ready) begin
        erd_idle_cycles = 0;
      end else begin
        erd_idle_cycles++;
        if (erd_idle_cycles > FATE_TIMEOUT && sb_enable) begin
          resolve_idle_fates();
        end
      end

      if (erc_new) begin
        if (sb_enable) begin
          on_erc_visible(erc_data, cycle);
        end
      end
      if (erc_valid && erc_ready) begin
        erc_transfers++;
        if (expect_vectors) begin
          vector_check("cancel", 64'(erc_data), exp_erc);
        end
        if (sb_enable) begin
          on_erc_transfer(cycle);
        end
      end

      // ingress
      req_taken = req_valid && req_ready;
      ntc_taken = ntc_valid && ntc_ready;
      snp_taken = snp_valid && snp_ready;
      if (req_taken) begin
        req_accepted++;
        on_request(req_data, cycle);
      end
      if (ntc_taken) begin
        ntc_accepted++;
        on_notice(ntc_data, cycle);
      end
      if (snp_taken) begin
        snp_accepted++;
        on_outcome(snp_data, cycle);
        on_snp_transfer_hook();
      end
      if (!ntc_ready) begin
        last_ntc_low = cycle;
      end
      protocol_exempt = mbist_armed;
    end else begin
      req_taken = 1'b0;
      ntc_taken = 1'b0;
      snp_taken = 1'b0;
      protocol_exempt = 1'b1;
      readies_up = 1'b0;
      last_ntc_low = cycle;
    end

    req_ready_prev = (req_ready === 1'b1) && !in_reset;
    rsp_prev = '{rsp_valid === 1'b1, rsp_ready, 64'(rsp_data)};
    erd_prev = '{erd_valid === 1'b1, erd_ready, erd_data};
    erc_prev = '{erc_valid === 1'b1, erc_ready, 64'(erc_data)};
  end

  `include "linosa_rmp_tb_traffic.svh"
  `include "linosa_rmp_tb_tap.svh"
  `include "linosa_rmp_tb_tests.svh"

endmodule
