  // traffic knobs
  bit gen_enable = 1'b0;
  int req_rate = 0;
  int ntc_rate = 0;
  int cfg_percent = 0;
  int bad_op_permille = 0;
  int bad_ntc_permille = 0;
  int bad_snp_permille = 0;
  int hot_percent = 0;
  int fill_percent = 70;
  int cancel_percent = 50;
  int outcome_delay_min = 4;
  int outcome_delay_max = 40;
  int reuse_percent = 0;
  int disable_percent = 0;
  int lookup_bank = -1;
  int notice_bank = -1;
  bit notice_fresh_regions = 1'b0;
  bit auto_outcomes = 1'b1;
  int rsp_ready_pct = 100;
  int erd_ready_pct = 100;
  int erc_ready_pct = 100;
  int burst_permille = 0;
  bit force_rsp = 1'b0;
  bit force_erd = 1'b0;
  bit force_erc = 1'b0;
  bit forced_rsp_ready, forced_erd_ready, forced_erc_ready;
  int rsp_burst, erd_burst, erc_burst;

  logic [39:0] regions[$];
  logic [45:0] hot_lines[$];
  int region_use[4][256];
  int fresh_region;

  typedef struct {
    longint due;
    logic [15:0] data;
    int lookup;
    int epoch;
  } scheduled_outcome_t;

  logic [71:0] req_q[$];
  logic [47:0] ntc_q[$];
  logic [15:0] snp_q[$];
  scheduled_outcome_t outcome_sched[$];
  bit txn_live[65536];
  logic [15:0] reuse_txn[$];
  int rsp_current;
  int last_outcome_lookup;
  longint responses_seen;
  longint responding_accepted;

  function automatic void traffic_reset();
    req_q.delete();
    ntc_q.delete();
    snp_q.delete();
    outcome_sched.delete();
    reuse_txn.delete();
    foreach (txn_live[i]) begin
      txn_live[i] = 1'b0;
    end
    foreach (region_use[b, s]) begin
      region_use[b][s] = 0;
    end
    // the request on offer survives the reset and keeps its txn_id
    if (req_valid && req_data[71:68] == OP_LOOKUP) begin
      txn_live[req_data[61:46]] = 1'b1;
    end
    rsp_current = -1;
    last_outcome_lookup = -1;
    responses_seen = 0;
    responding_accepted = 0;
  endfunction

  // working set with at most four regions in any set, so no region is ever replaced
  function automatic void build_regions(int count, int banks_mask, int set_span);
    regions.delete();
    while (regions.size() < count) begin
      int bank = rnd(4);
      int set_index = rnd(set_span) * (256 / set_span) + rnd(256 / set_span);
      if (((banks_mask >> bank) & 1) == 0 || region_use[bank][set_index] >= NUM_WAYS) begin
        continue;
      end
      region_use[bank][set_index]++;
      regions.push_back({30'(rnd(1 << 30)), 8'(set_index), 2'(bank)});
    end
  endfunction

  function automatic void build_hot_lines(int count);
    hot_lines.delete();
    for (int i = 0; i < count; i++) begin
      hot_lines.push_back({regions[rnd(regions.size())], 6'(rnd(64))});
    end
  endfunction

  function automatic logic [15:0] new_txn();
    logic [15:0] txn;
    if (reuse_txn.size() > 0) begin
      return reuse_txn.pop_front();
    end
    do begin
      txn = 16'(rnd(4096));
    end while (txn_live[txn]);
    txn_live[txn] = 1'b1;
    return txn;
  endfunction

  function automatic logic [45:0] random_lookup_line();
    logic [39:0] region;
    if (hot_lines.size() > 0 && chance(hot_percent)) begin
      return hot_lines[rnd(hot_lines.size())];
    end
    do begin
      region = regions[rnd(regions.size())];
    end while (lookup_bank >= 0 && int'(region[1:0]) != lookup_bank);
    return {region, 6'(rnd(64))};
  endfunction

  function automatic logic [71:0] random_request();
    int pick;
    logic [3:0] opcode;
    if (chance(cfg_percent)) begin
      pick = rnd(100);
      if (pick < 55) begin
        logic [7:0] address;
        case (rnd(8))
          0: address = CFG_CTRL;
          1, 2: address = CFG_STATUS;
          3: address = CFG_LOOKUPS;
          4: address = CFG_EARLY_READS;
          5: address = CFG_CANCELS;
          6: address = CFG_ID;
          default: address = 8'(rnd(256));
        endcase
        return make_request(OP_CFG_READ, 16'hF000 | 16'(rnd(4096)), config_line(address, 15'(rnd(32768))));
      end
      if (pick < 80) begin
        logic [14:0] data = 15'(rnd(32768));
        data[0] = !chance(disable_percent);
        return make_request(OP_CFG_WRITE, 16'hF000, config_line(CFG_CTRL, data));
      end
      case (rnd(5))
        0: return make_request(OP_CFG_WRITE, 16'hF000, config_line(CFG_STATUS, 15'(rnd(32768))));
        1: return make_request(OP_CFG_WRITE, 16'hF000, config_line(CFG_LOOKUPS, 15'(rnd(32768))));
        2: return make_request(OP_CFG_WRITE, 16'hF000, config_line(CFG_EARLY_READS, 15'(rnd(32768))));
        3: return make_request(OP_CFG_WRITE, 16'hF000, config_line(CFG_CANCELS, 15'(rnd(32768))));
        default: return make_request(OP_CFG_WRITE, 16'hF000, config_line(8'h10 | 8'(rnd(240)), 15'(rnd(32768))));
      endcase
    end
    if (chance_permille(bad_op_permille)) begin
      do begin
        opcode = 4'(rnd(16));
      end while (opcode == OP_LOOKUP || opcode == OP_CFG_WRITE || opcode == OP_CFG_READ);
      return make_request(opcode, 16'hF000 | 16'(rnd(4096)), 46'(rnd64()));
    end
    return make_request(OP_LOOKUP, new_txn(), random_lookup_line());
  endfunction

  function automatic logic [47:0] random_notice();
    logic [39:0] region;
    logic [1:0] kind;
    logic [45:0] line;
    if (chance_permille(bad_ntc_permille)) begin
      return {chance(50) ? 2'b00 : 2'b11, 46'(rnd64())};
    end
    kind = chance(fill_percent) ? NTC_FILL : NTC_EVICT;
    if (notice_fresh_regions) begin
      int n;
      do begin
        n = fresh_region++;
      end while (region_use[notice_bank][n % 256] >= NUM_WAYS);
      region_use[notice_bank][n % 256]++;
      region = {30'(1000 + n / 256), 8'(n % 256), 2'(notice_bank)};
      return {NTC_FILL, region, 6'(rnd(64))};
    end
    if (hot_lines.size() > 0 && chance(hot_percent)) begin
      line = hot_lines[rnd(hot_lines.size())];
    end else begin
      do begin
        region = regions[rnd(regions.size())];
      end while (notice_bank >= 0 && int'(region[1:0]) != notice_bank);
      line = {region, 6'(rnd(64))};
    end
    return {kind, line};
  endfunction

  function automatic void schedule_outcome(int k);
    scheduled_outcome_t item;
    logic [1:0] op = chance(cancel_percent) ? SNP_CANCEL : SNP_MERGE;
    item.due = cycle + outcome_delay_min + rnd(outcome_delay_max - outcome_delay_min + 1);
    item.data = {op, 8'd0, 6'(lk[k].entry)};
    item.lookup = k;
    item.epoch = epoch;
    outcome_sched.push_back(item);
  endfunction

  function automatic void on_rsp_transfer_hook();
    int k = rsp_current;
    responses_seen++;
    rsp_current = -1;
    if (!sb_enable || k < 0) begin
      return;
    end
    if (lk[k].state == DEC_ISSUED) begin
      if (auto_outcomes) begin
        schedule_outcome(k);
      end
    end else begin
      txn_live[lk[k].txn] = 1'b0;
    end
  endfunction

  function automatic void on_snp_transfer_hook();
    int k = last_outcome_lookup;
    last_outcome_lookup = -1;
    if (k < 0) begin
      return;
    end
    txn_live[lk[k].txn] = 1'b0;
    if (chance(reuse_percent)) begin
      txn_live[lk[k].txn] = 1'b1;
      reuse_txn.push_back(lk[k].txn);
    end
  endfunction

  function automatic bit egress_ready(int percent, ref int burst, input bit forced, input bit forced_value);
    if (forced) begin
      return forced_value;
    end
    if (burst > 0) begin
      burst--;
      return 1'b0;
    end
    if (chance_permille(burst_permille)) begin
      burst = 10 + rnd(150);
      return 1'b0;
    end
    return chance(percent);
  endfunction

  // drivers change inputs at the falling edge
  always @(negedge clk) begin
    if (gen_enable) begin
      if (req_q.size() == 0 && chance(req_rate)) begin
        req_q.push_back(random_request());
      end
      if (ntc_q.size() == 0 && chance(ntc_rate)) begin
        ntc_q.push_back(random_notice());
      end
      if (snp_q.size() == 0 && chance_permille(bad_snp_permille)) begin
        snp_q.push_back({chance(50) ? 2'b00 : 2'b11, 8'd0, 6'(rnd(64))});
      end
    end

    if (!req_valid || req_taken || replace_offers) begin
      if (req_q.size() > 0) begin
        req_data = req_q.pop_front();
        req_valid = 1'b1;
      end else begin
        req_valid = 1'b0;
        req_data = {8'(rnd64()), 64'(rnd64())};
      end
    end
    req_taken = 1'b0;

    if (!ntc_valid || ntc_taken || replace_offers) begin
      if (ntc_q.size() > 0) begin
        ntc_data = ntc_q.pop_front();
        ntc_valid = 1'b1;
      end else begin
        ntc_valid = 1'b0;
        ntc_data = 48'(rnd64());
      end
    end
    ntc_taken = 1'b0;

    if (!snp_valid || snp_taken || replace_offers) begin
      int pick;
      pick = -1;
      if (snp_q.size() == 0) begin
        foreach (outcome_sched[i]) begin
          if (outcome_sched[i].epoch != epoch) begin
            continue;
          end
          if (outcome_sched[i].due <= cycle && (pick < 0 || outcome_sched[i].due < outcome_sched[pick].due)) begin
            pick = i;
          end
        end
        for (int i = outcome_sched.size() - 1; i >= 0; i--) begin
          if (outcome_sched[i].epoch != epoch) begin
            outcome_sched.delete(i);
            if (pick > i) begin
              pick--;
            end
          end
        end
        if (pick >= 0) begin
          snp_q.push_back(outcome_sched[pick].data);
          outcome_sched.delete(pick);
        end
      end
      if (snp_q.size() > 0) begin
        snp_data = snp_q.pop_front();
        snp_valid = 1'b1;
      end else begin
        snp_valid = 1'b0;
        snp_data = 16'(rnd64());
      end
    end
    snp_taken = 1'b0;
    replace_offers = 1'b0;

    rsp_ready = egress_ready(rsp_ready_pct, rsp_burst, force_rsp, forced_rsp_ready);
    erd_ready = egress_ready(erd_ready_pct, erd_burst, force_erd, forced_erd_ready);
    erc_ready = egress_ready(erc_ready_pct, erc_burst, force_erc, forced_erc_ready);
  end

  // directed stimulus
  task automatic wait_cycles(int n);
    repeat (n) @(posedge clk);
  endtask

  task automatic wait_ingress_idle();
    int guard = 0;
    while (req_q.size() > 0 || ntc_q.size() > 0 || snp_q.size() > 0 || (req_valid && !req_taken) ||
           (ntc_valid && !ntc_taken) || (snp_valid && !snp_taken)) begin
      @(posedge clk);
      guard++;
      if (guard > 20000) begin
        fail("ingress never drained");
        finish_run();
      end
    end
  endtask

  task automatic send_request(logic [71:0] data);
    longint accepted_before = req_accepted;
    req_q.push_back(data);
    while (req_accepted == accepted_before) begin
      @(posedge clk);
    end
  endtask

  task automatic send_lookup(logic [45:0] line, logic [15:0] txn);
    txn_live[txn] = 1'b1;
    send_request(make_request(OP_LOOKUP, txn, line));
  endtask

  task automatic send_outcome(logic [1:0] op, int entry);
    longint accepted_before = snp_accepted;
    snp_q.push_back({op, 8'd0, 6'(entry)});
    while (snp_accepted == accepted_before) begin
      @(posedge clk);
    end
  endtask

  task automatic send_config_read(logic [7:0] address);
    send_request(make_request(OP_CFG_READ, 16'hF000, config_line(address, 15'(rnd(32768)))));
  endtask

  task automatic send_config_write(logic [7:0] address, logic [14:0] data);
    send_request(make_request(OP_CFG_WRITE, 16'hF000, config_line(address, data)));
  endtask

  task automatic force_readies(bit rsp, bit erd, bit erc);
    forced_rsp_ready = rsp;
    forced_erd_ready = erd;
    forced_erc_ready = erc;
    force_rsp = 1'b1;
    force_erd = 1'b1;
    force_erc = 1'b1;
  endtask

  task automatic hold_erd_ready(bit value);
    forced_erd_ready = value;
    force_erd = 1'b1;
  endtask

  task automatic hold_erc_ready(bit value);
    forced_erc_ready = value;
    force_erc = 1'b1;
  endtask

  task automatic free_erd_ready();
    force_erd = 1'b0;
  endtask

  task automatic free_erc_ready();
    force_erc = 1'b0;
  endtask

  task automatic wait_responses();
    int guard = 0;
    while (responses_seen < responding_accepted || req_q.size() > 0 || req_valid) begin
      @(posedge clk);
      guard++;
      if (guard > 20000) begin
        fail($sformatf("responses missing: %0d of %0d seen", responses_seen, responding_accepted));
        finish_run();
      end
    end
  endtask

  task automatic wait_readies_high(int limit, string what);
    int n = 0;
    while (!(req_ready === 1'b1 && ntc_ready === 1'b1 && snp_ready === 1'b1)) begin
      @(posedge clk);
      n++;
      if (n > limit) begin
        fail($sformatf("readies did not rise within %0d cycles %s", limit, what));
        finish_run();
      end
    end
  endtask

  // lookup id of the last lookup accepted
  function automatic int last_lookup();
    return lk_count - 1;
  endfunction

  task automatic wait_lookup_response(int k);
    int guard = 0;
    while (!lk[k].rsp_seen) begin
      @(posedge clk);
      guard++;
      if (guard > 5000) begin
        fail($sformatf("no response for %s", lk_name(k)));
        finish_run();
      end
    end
  endtask

  // stops new traffic, lets every transaction end and reads back all registers
  bit audit_request = 1'b0;
  bit audit_settle;

  task automatic quiesce_and_audit(bit settle_notices);
    audit_settle = settle_notices;
    audit_request = 1'b1;
    wait (!audit_request);
  endtask

  initial begin
    forever begin
      int saved_rsp, saved_erd, saved_erc, saved_burst;
      bit saved_gen;
      int guard;
      wait (audit_request);
      saved_rsp = rsp_ready_pct;
      saved_erd = erd_ready_pct;
      saved_erc = erc_ready_pct;
      saved_burst = burst_permille;
      saved_gen = gen_enable;
      gen_enable = 1'b0;
      force_rsp = 1'b0;
      force_erd = 1'b0;
      force_erc = 1'b0;
      rsp_ready_pct = 100;
      erd_ready_pct = 100;
      erc_ready_pct = 100;
      burst_permille = 0;
      rsp_burst = 0;
      erd_burst = 0;
      erc_burst = 0;
      wait_ingress_idle();
      wait_responses();
      guard = 0;
      while (outcome_sched.size() > 0 || snp_q.size() > 0 || snp_valid) begin
        @(posedge clk);
        guard++;
        if (guard > 5000) begin
          fail("snoop outcomes never drained");
          break;
        end
      end
      wait_cycles(FATE_TIMEOUT + 40);
      resolve_idle_fates();
      for (int e = 0; e < DEPTH; e++) begin
        int k;
        k = owner[e];
        if (k >= 0 && !lk[k].freed) begin
          fail($sformatf("entry %0d never freed (outcome %0d, read %s, cancel %s), %s", e, lk[k].outcome,
                         lk[k].erd_accept >= 0 ? "sent" : "not sent", lk[k].cancel_accept >= 0 ? "sent" : "not sent",
                         lk_name(k)));
        end
      end
      foreach (erd_cands[i]) begin
        int k;
        k = erd_cands[i];
        if (lk[k].state == DEC_ISSUED && lk[k].fate != FATE_DROPPED) begin
          fail($sformatf("early read never appeared for %s", lk_name(k)));
        end
      end
      foreach (cancel_cands[i]) begin
        fail($sformatf("cancel never appeared for %s", lk_name(cancel_cands[i])));
      end
      wait_cycles(audit_settle ? SETTLE_CYCLES : 40);
      send_config_read(CFG_CTRL);
      send_config_read(CFG_STATUS);
      send_config_read(CFG_LOOKUPS);
      send_config_read(CFG_EARLY_READS);
      send_config_read(CFG_CANCELS);
      send_config_read(CFG_ID);
      wait_responses();
      rsp_ready_pct = saved_rsp;
      erd_ready_pct = saved_erd;
      erc_ready_pct = saved_erc;
      burst_permille = saved_burst;
      gen_enable = saved_gen;
      audit_request = 1'b0;
    end
  end
