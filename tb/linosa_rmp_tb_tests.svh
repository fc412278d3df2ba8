  // resets
  task automatic assert_reset_between_edges();
    @(posedge clk);
    #(period_ns * 0.3);
    rst_n = 1'b0;
    sb_reset();
  endtask

  task automatic release_reset(int hold_cycles);
    longint released;
    repeat (hold_cycles) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    released = cycle;
    wait_readies_high(READY_RISE_LIMIT + 2, "after rst_n");
    if (cycle - released > READY_RISE_LIMIT) begin
      fail($sformatf("readies rose %0d cycles after rst_n, the limit is %0d", cycle - released, READY_RISE_LIMIT));
    end else if (cycle - released != READY_RISE_CYCLES) begin
      fail($sformatf("readies rose %0d cycles after rst_n, the reset path and tag sweep take %0d", cycle - released,
                     READY_RISE_CYCLES));
    end
  endtask

  // The design's assertions are held off until the reset has reached every register, since from a random
  // power-up state they would judge values that no reset has set yet.
  task automatic power_on_reset();
    $assertoff;
    #1.0;
    rst_n = 1'b0;
    trst_n = 1'b0;
    repeat (4) @(posedge tck);
    $asserton;
    trst_n = 1'b1;
    sb_reset();
    release_reset(20);
    tap_reset();
  endtask

  function automatic logic [45:0] fresh_line(int bank);
    // regions whose tag nothing else uses, so they are never in the table
    return {30'h3000_0000 | 30'(rnd(1 << 24)), 8'(rnd(256)), 2'(bank), 6'(rnd(64))};
  endfunction

  // a line in a new region of the bank, counted against the four ways of its set
  function automatic logic [45:0] claimed_line(int bank);
    logic [45:0] line;
    do begin
      line = fresh_line(bank);
    end while (region_use[bank][line[15:8]] >= NUM_WAYS);
    region_use[bank][line[15:8]]++;
    return line;
  endfunction

  function automatic logic [15:0] directed_txn();
    logic [15:0] txn;
    do begin
      txn = 16'h2000 | 16'(rnd(4096));
    end while (txn_live[txn]);
    txn_live[txn] = 1'b1;
    return txn;
  endfunction

  task automatic set_traffic(int requests, int notices, int config_share);
    req_rate = requests;
    ntc_rate = notices;
    cfg_percent = config_share;
  endtask

  task automatic wait_entries_free(int limit);
    int n = 0;
    bit busy = 1'b1;
    while (busy) begin
      busy = 1'b0;
      for (int e = 0; e < DEPTH; e++) begin
        if (owner[e] >= 0 && !lk[owner[e]].freed) begin
          busy = 1'b1;
        end
      end
      @(posedge clk);
      n++;
      if (n > limit) begin
        fail("tracker entries still live after the drain");
        return;
      end
    end
  endtask

  // workload
  task automatic test_workload();
    longint requests_before, notices_before, start, requests, notices;
    int window = 3000;
    build_regions(512, 4'hF, 256);
    set_traffic(100, 100, 0);
    outcome_delay_min = 8;
    outcome_delay_max = 40;
    cancel_percent = 50;
    gen_enable = 1'b1;
    wait_cycles(500);
    requests_before = req_accepted;
    notices_before = ntc_accepted;
    start = cycle;
    $display("FIGURE workload_start_ns %0d", longint'($realtime));
    wait_cycles(window);
    $display("FIGURE workload_end_ns %0d", longint'($realtime));
    requests = (req_accepted - requests_before) * 1000 / (cycle - start);
    notices = (ntc_accepted - notices_before) * 1000 / (cycle - start);
    $display("FIGURE requests_per_kcycle %0d", requests);
    $display("FIGURE notices_per_kcycle %0d", notices);
    // one request and one notice per cycle, with a little room for bursts on one bank
    if (requests < 990 || notices < 990) begin
      fail($sformatf("the workload was accepted at %0d requests and %0d notices per 1000 cycles", requests, notices));
    end
    quiesce_and_audit(1'b0);
  endtask

  // latency of an uncontended early read
  task automatic test_latency();
    longint worst = 0;
    set_traffic(0, 0, 0);
    for (int bank = 0; bank < 4; bank++) begin
      int k;
      longint edges;
      wait_cycles(20);
      send_lookup(fresh_line(bank), directed_txn());
      k = last_lookup();
      wait_lookup_response(k);
      while (!lk[k].erd_seen) begin
        @(posedge clk);
        if (cycle - lk[k].t > 50) begin
          fail("no early read within 50 cycles of an uncontended lookup");
          break;
        end
      end
      edges = lk[k].erd_visible - lk[k].t;
      $display("early read of bank %0d valid %0d edges after the request", bank, edges);
      if (edges > worst) begin
        worst = edges;
      end
    end
    $display("FIGURE early_read_cycles %0d", worst);
    if (worst > 7) begin
      fail($sformatf("early read took %0d cycles, the limit is 7", worst));
    end
    quiesce_and_audit(1'b0);
  endtask

  // vectors from the reference model
  task automatic send_notice_word(logic [47:0] data);
    longint accepted_before = ntc_accepted;
    ntc_q.push_back(data);
    while (ntc_accepted == accepted_before) begin
      @(posedge clk);
    end
  endtask

  task automatic send_outcome_word(logic [15:0] data);
    longint accepted_before = snp_accepted;
    snp_q.push_back(data);
    while (snp_accepted == accepted_before) begin
      @(posedge clk);
    end
  endtask

  task automatic test_vectors();
    int fd;
    string text, command;
    logic [71:0] word;
    int a, b, c, count = 0;
    fd = $fopen("tests/cases/vectors.txt", "r");
    if (fd == 0) begin
      fail("cannot open tests/cases/vectors.txt");
      return;
    end
    sb_enable = 1'b0;
    expect_vectors = 1'b1;
    auto_outcomes = 1'b0;
    force_readies(1'b1, 1'b1, 1'b1);
    wait_cycles(4);
    while ($fgets(text, fd) != 0) begin
      vector_line++;
      if (text.len() == 0 || text[0] == "#") begin
        continue;
      end
      void'($sscanf(text, "%s", command));
      case (command)
        "req": begin
          void'($sscanf(text, "req %h", word));
          send_request(word);
        end
        "ntc": begin
          void'($sscanf(text, "ntc %h", word));
          send_notice_word(word[47:0]);
        end
        "snp": begin
          void'($sscanf(text, "snp %h", word));
          send_outcome_word(word[15:0]);
        end
        "rsp": begin
          void'($sscanf(text, "rsp %h", word));
          exp_rsp.push_back(64'(word[15:0]));
        end
        "erd": begin
          void'($sscanf(text, "erd %h", word));
          exp_erd.push_back(word[63:0]);
        end
        "erc": begin
          void'($sscanf(text, "erc %h", word));
          exp_erc.push_back(64'(word[15:0]));
        end
        "ready": begin
          void'($sscanf(text, "ready %d %d %d", a, b, c));
          @(negedge clk);
          force_readies(a != 0, b != 0, c != 0);
        end
        "idle": begin
          void'($sscanf(text, "idle %d", a));
          wait_ingress_idle();
          wait_cycles(a);
        end
        "end": break;
        default: fail($sformatf("unknown vector command: %s", text));
      endcase
      count++;
    end
    $fclose(fd);
    wait_cycles(200);
    if (exp_rsp.size() != 0 || exp_erd.size() != 0 || exp_erc.size() != 0) begin
      fail($sformatf("vectors left %0d responses, %0d early reads and %0d cancels unseen", exp_rsp.size(),
                     exp_erd.size(), exp_erc.size()));
    end
    if (count < 100) begin
      fail($sformatf("only %0d vector commands read", count));
    end
    $display("vectors: %0d commands replayed", count);
    expect_vectors = 1'b0;
  endtask

  // mbist through the tap
  task automatic mbist_start(logic [2:0] control);
    logic [63:0] out;
    mbist_algorithm = control[2:1];
    tap_instruction(IR_MBIST_CTRL);
    arm_on_update = 1'b1;
    tap_dr(3, 64'(control), out);
    if (out[2:0] !== 3'b000) begin
      fail($sformatf("MBIST_CTRL captured %b before the start, expected 000", out[2:0]));
    end
  endtask

  task automatic mbist_finish(string what, output longint cycles, input logic [21:0] expected_fail = '0);
    bit done;
    longint capture;
    logic [22:0] status;
    tap_instruction(IR_MBIST_STATUS);
    tap_poll_done(MBIST_LIMIT + 2000, tap_update_cycle_start, done, capture);
    cycles = capture - tap_update_cycle_start;
    if (!done) begin
      fail($sformatf("%s: MBIST not done %0d cycles after the start", what, cycles));
      finish_run();
    end
    tap_read_status(status);
    if (status !== {expected_fail, 1'b1}) begin
      fail($sformatf("%s: MBIST_STATUS reads %h, expected done with fail bits %h", what, status, expected_fail));
    end
    if (mbist_hold || mbist_armed) begin
      fail($sformatf("%s: readies still low after MBIST done", what));
    end else if (ready_rise_cycle > capture) begin
      fail($sformatf("%s: readies rose after the capture that showed done", what));
    end
    mbist_check_counts(what, mbist_algorithm, expected_fail == '0);
  endtask

  // macro geometry by fail bit
  function automatic int macro_depth(int id);
    return id == linosa_rmp_tb_pkg::PAYLOAD_MACRO ? 64 : id == linosa_rmp_tb_pkg::BACKLOG_MACRO ? 128 : 256;
  endfunction

  function automatic int macro_width(int id);
    return id < linosa_rmp_tb_pkg::PAYLOAD_MACRO && id % 5 == 0 ? 128 : 64;
  endfunction

  function automatic bit is_tag(int id);
    return id < linosa_rmp_tb_pkg::PAYLOAD_MACRO && id % 5 == 0;
  endfunction

  // test word of a march background or of the checkerboard
  function automatic logic [127:0] mbist_word(int width, bit checkerboard, int background, int address, bit invert);
    logic [127:0] word = '0;
    for (int j = 0; j < width; j++) begin
      if (checkerboard) begin
        word[j] = j[0] ^ address[0] ^ invert;
      end else begin
        word[j] = (background != 0 && j[background - 1]) ^ invert;
      end
    end
    return word;
  endfunction

  // mbist elements as {order, operations}, with each operation as {write, invert}
  localparam int ORDER_ANY = 0;
  localparam int ORDER_UP = 1;
  localparam int ORDER_DOWN = 2;

  function automatic void mbist_element(bit checkerboard, int element, output int order, output int count,
                                        output bit [1:0] ops[2]);
    ops[1] = 2'b00;
    if (checkerboard) begin
      order = ORDER_UP;
      count = 1;
      ops[0] = {!element[0], element[1]};
      return;
    end
    case (element)
      0: begin order = ORDER_ANY; count = 1; ops[0] = 2'b10; end
      1: begin order = ORDER_UP; count = 2; ops[0] = 2'b00; ops[1] = 2'b11; end
      2: begin order = ORDER_UP; count = 2; ops[0] = 2'b01; ops[1] = 2'b10; end
      3: begin order = ORDER_DOWN; count = 2; ops[0] = 2'b00; ops[1] = 2'b11; end
      4: begin order = ORDER_DOWN; count = 2; ops[0] = 2'b01; ops[1] = 2'b10; end
      default: begin order = ORDER_ANY; count = 1; ops[0] = 2'b00; end
    endcase
  endfunction

  // The whole operation stream of one macro against the specification. Elements in any order may
  // visit the addresses in any order within their own cycles, the others run at one operation per cycle.
  function automatic void mbist_check_trace(string what, int id, logic [1:0] algorithm, longint drain_gap);
    int depth = macro_depth(id);
    int width = macro_width(id);
    int n = 0;
    linosa_rmp_tb_pkg::access_t stream[$] = linosa_rmp_tb_pkg::trace.find(item) with (item.id == id);
    int size = stream.size();
    int passes = algorithm == 2'd2 ? 1 : algorithm == 2'd1 ? 8 : 9;
    int expected = depth * (passes == 1 ? 4 : 10 * 8 + (passes == 9 ? 4 : 0)) + (is_tag(id) ? 256 : 0);
    longint slot = 0;
    longint period_ps = longint'(period_ns * 1000.0);
    longint t0 = -1;
    longint last_t = 0;
    string who = $sformatf("%s, macro %0d", what, id);
    if (trace) begin
      $display("%s: %0d operations, %0d expected, test held from cycle %0d", who, size, expected, mbist_hold_cycle);
      for (int i = 0; i < size; i++) begin
        if (i < 6 || i >= size - 4) begin
          $display("  %0d: %s %0d %h at %0d ps", i, stream[i].write ? "write" : "read",
                   stream[i].address, stream[i].data,
                   stream[i].t);
        end
      end
    end
    for (int pass = 0; pass < passes; pass++) begin
      bit checkerboard = algorithm == 2'd2 || pass == 8;
      int elements = checkerboard ? 4 : 6;
      for (int element = 0; element < elements; element++) begin
        int order, count;
        bit [1:0] ops[2];
        bit seen[256];
        longint first_slot = slot;
        mbist_element(checkerboard, element, order, count, ops);
        foreach (seen[a]) begin
          seen[a] = 1'b0;
        end
        for (int step = 0; step < 256; step++) begin
          int address = order == ORDER_DOWN ? 255 - step : step;
          if (address >= depth) begin
            slot += count;
            continue;
          end
          for (int o = 0; o < count; o++) begin
            linosa_rmp_tb_pkg::access_t item;
            logic [127:0] word;
            if (n >= size) begin
              fail($sformatf("%s: the operation stream ends after %0d operations", who, n));
              return;
            end
            item = stream[n];
            if (order == ORDER_ANY) begin
              address = item.address;
              if (address < 0 || address >= depth || seen[address]) begin
                fail($sformatf("%s: operation %0d at address %0d, visited twice or out of range", who, n, address));
                return;
              end
              seen[address] = 1'b1;
            end
            word = mbist_word(width, checkerboard, pass, address, ops[o][0]);
            if (item.write != ops[o][1] || item.address != address || item.data !== word) begin
              fail($sformatf("%s: operation %0d is %s %0d data %h, expected %s %0d data %h (pass %0d element %0d)",
                             who, n, item.write ? "write" : "read", item.address, item.data,
                             ops[o][1] ? "write" : "read", address, word, pass, element));
              return;
            end
            if (order != ORDER_ANY) begin
              if (t0 < 0) begin
                t0 = item.t - slot * period_ps;
              end else if (item.t != t0 + slot * period_ps) begin
                fail($sformatf("%s: operation %0d came at %0d ps, one operation per cycle puts it at %0d ps",
                               who, n, item.t, t0 + slot * period_ps));
                return;
              end
            end else if (t0 >= 0 && (item.t < t0 + first_slot * period_ps ||
                                      item.t >= t0 + (first_slot + 256 * count) * period_ps)) begin
              fail($sformatf("%s: operation %0d of an element in any order came outside its cycles", who, n));
              return;
            end
            last_t = item.t;
            n++;
            slot++;
          end
        end
      end
    end

    // tag sweep, one word per cycle after the drain
    if (is_tag(id)) begin
      for (int address = 0; address < 256; address++) begin
        linosa_rmp_tb_pkg::access_t item;
        if (n >= size) begin
          fail($sformatf("%s: the tag sweep ends at word %0d", who, address));
          return;
        end
        item = stream[n];
        if (!item.write || item.address != address || item.data !== 128'd0) begin
          fail($sformatf("%s: sweep operation %0d is %s %0d data %h, expected a write of 0 to %0d", who, address,
                         item.write ? "write" : "read", item.address, item.data, address));
          return;
        end
        if (address == 0 && item.t != last_t + drain_gap * period_ps) begin
          fail($sformatf("%s: the tag sweep began %0d ps after the last test operation, expected %0d cycles", who,
                         item.t - last_t, drain_gap));
        end else if (address > 0 && item.t != last_t + period_ps) begin
          fail($sformatf("%s: sweep word %0d came %0d ps after the one before", who, address, item.t - last_t));
          return;
        end
        last_t = item.t;
        n++;
      end
    end
    if (n != size) begin
      fail($sformatf("%s: %0d operations after the end of the test", who, size - n));
    end
  endfunction

  // counts of every macro, and the same signature for every macro of a kind
  function automatic void mbist_check_counts(string what, logic [1:0] algorithm, bit streams);
    int per_address = algorithm == 2'd2 ? 2 : algorithm == 2'd1 ? 40 : 42;
    for (int id = 0; id < linosa_rmp_tb_pkg::MACROS; id++) begin
      longint reads = longint'(per_address * macro_depth(id));
      longint writes = reads + (is_tag(id) ? 256 : 0);
      int model = is_tag(id) ? 5 : id < linosa_rmp_tb_pkg::PAYLOAD_MACRO ? 18 : id;
      if (!linosa_rmp_tb_pkg::registered[id]) begin
        fail($sformatf("%s: no macro model took fail bit %0d", what, id));
        continue;
      end
      if (linosa_rmp_tb_pkg::reads[id] != reads || linosa_rmp_tb_pkg::writes[id] != writes) begin
        fail($sformatf("%s: macro %0d saw %0d reads and %0d writes, expected %0d and %0d", what, id,
                       linosa_rmp_tb_pkg::reads[id], linosa_rmp_tb_pkg::writes[id], reads, writes));
      end
      if (streams && linosa_rmp_tb_pkg::signature[id] != linosa_rmp_tb_pkg::signature[model]) begin
        fail($sformatf("%s: macro %0d saw another operation stream than macro %0d", what, id, model));
      end
    end
    if (streams) begin
      foreach (MBIST_TRACED[i]) begin
        mbist_check_trace(what, MBIST_TRACED[i], algorithm, MBIST_DRAIN_GAP);
      end
    end
  endfunction

  // Accesses that the functional logic still makes at the edge where the readies fall come ahead of the
  // test, so the record starts after that edge.
  function automatic void mbist_record_start();
    linosa_rmp_tb_pkg::clear_record();
    linosa_rmp_tb_pkg::trace_mask = '0;
    foreach (MBIST_TRACED[i]) begin
      linosa_rmp_tb_pkg::trace_mask[MBIST_TRACED[i]] = 1'b1;
    end
    linosa_rmp_tb_pkg::recording = 1'b1;
  endfunction

  // a quiet test of one algorithm with its whole operation stream checked
  task automatic mbist_sequence_run(logic [1:0] algorithm);
    logic [63:0] out;
    longint cycles;
    string what = $sformatf("algorithm %0d", algorithm);
    tap_instruction(IR_MBIST_CTRL);
    tap_dr(3, 64'h0, out);
    mbist_start({algorithm, 1'b1});
    mbist_finish(what, cycles);
    $display("%s took %0d cycles", what, cycles);
  endtask

  // stuck-at cells in the macros of a mask, found by the checkerboard alone
  task automatic mbist_fault_run(logic [21:0] mask);
    logic [63:0] out;
    longint cycles;
    string what = $sformatf("stuck-at cells in macros %h", mask);
    for (int id = 0; id < linosa_rmp_tb_pkg::MACROS; id++) begin
      linosa_rmp_tb_pkg::fault_address[id] = (29 * id + 7 + rnd(64)) % macro_depth(id);
      linosa_rmp_tb_pkg::fault_bit[id] = (37 * id + 5 + rnd(64)) % macro_width(id);
      linosa_rmp_tb_pkg::fault_value[id] = rnd(2);
    end
    linosa_rmp_tb_pkg::fault_mask = mask;
    tap_instruction(IR_MBIST_CTRL);
    tap_dr(3, 64'h0, out);
    mbist_start(3'b101);
    mbist_finish(what, cycles, mask);
    linosa_rmp_tb_pkg::fault_mask = '0;
  endtask

  task automatic test_mbist();
    logic [22:0] status;
    logic [63:0] out;
    longint cycles;
    watchdog_cycles = 200000;

    tap_check_idcode();
    tap_instruction(IR_IDCODE);
    tap_check_idcode();
    tap_check_bypass();
    tap_state_walk();
    tap_instruction(IR_MBIST_STATUS);
    tap_read_status(status);
    if (status !== 23'h0) begin
      fail($sformatf("MBIST_STATUS reads %h after trst_n, expected 0", status));
    end
    tap_instruction(IR_MBIST_CTRL);
    tap_dr(3, 64'h0, out);
    if (out[2:0] !== 3'b000) begin
      fail($sformatf("MBIST_CTRL reads %b after trst_n", out[2:0]));
    end
    tap_dr(3, 64'h6, out);
    tap_dr(3, 64'h0, out);
    if (out[2:0] !== 3'b110) begin
      fail($sformatf("MBIST_CTRL captured %b, expected the 110 written", out[2:0]));
    end

    // traffic with queued work everywhere
    send_config_write(CFG_CTRL, 15'h0005);
    build_regions(256, 4'hF, 256);
    set_traffic(80, 80, 0);
    rsp_ready_pct = 60;
    erd_ready_pct = 25;
    erc_ready_pct = 40;
    gen_enable = 1'b1;
    wait_cycles(400);

    // full test, started in mid-traffic, with a trst_n pulse while it runs
    mbist_start(3'b001);
    gen_enable = 1'b0;
    wait_cycles(3000);
    if (!mbist_hold) begin
      fail("functional logic not held during the MBIST test");
    end
    tap_trst_pulse();
    tap_check_idcode();
    tap_instruction(IR_MBIST_STATUS);
    tap_read_status(status);
    if (status !== 23'h0) begin
      fail($sformatf("MBIST_STATUS reads %h after trst_n in a running test, expected 0", status));
    end
    mbist_finish("full test", cycles);
    $display("FIGURE mbist_cycles %0d", cycles);
    if (cycles > MBIST_LIMIT) begin
      fail($sformatf("MBIST took %0d cycles, the limit is %0d", cycles, MBIST_LIMIT));
    end
    // one cycle per operation: March C- on eight backgrounds, the checkerboard and the tag sweep
    if (cycles < 10 * 256 * 8 + 4 * 256 + 256) begin
      fail($sformatf("MBIST done after %0d cycles, fewer than its operations take", cycles));
    end

    // traffic after the test, which has cleared the table, tracker and registers
    rsp_ready_pct = 100;
    erd_ready_pct = 100;
    erc_ready_pct = 100;
    for (int i = 0; i < 8; i++) begin
      send_lookup({regions[i], 6'(rnd(64))}, directed_txn());
    end
    gen_enable = 1'b1;
    wait_cycles(600);
    quiesce_and_audit(1'b0);

    // short test, then rst_n with start left at 1
    tap_instruction(IR_MBIST_CTRL);
    tap_dr(3, 64'h0, out);
    mbist_start(3'b101);
    tap_instruction(IR_MBIST_STATUS);
    tap_read_status(status);
    if (status !== 23'h0) begin
      fail($sformatf("MBIST_STATUS reads %h while a new test runs, the start should clear it", status));
    end
    mbist_finish("checkerboard test", cycles);
    $display("checkerboard test took %0d cycles", cycles);
    if (cycles < 4 * 256 + 256 || cycles > 4000) begin
      fail($sformatf("the checkerboard test took %0d cycles", cycles));
    end

    // start written as 1 again is no rising edge
    tap_instruction(IR_MBIST_CTRL);
    tap_dr(3, 64'h5, out);
    if (out[2:0] !== 3'b101) begin
      fail($sformatf("MBIST_CTRL captured %b, expected the 101 written", out[2:0]));
    end
    for (int i = 0; i < 600; i++) begin
      @(posedge clk);
      if (!(req_ready && ntc_ready && snp_ready)) begin
        fail("a second write of start=1 launched a test");
        break;
      end
    end
    assert_reset_between_edges();
    release_reset(6);
    for (int i = 0; i < 2000; i++) begin
      @(posedge clk);
      if (!(req_ready && ntc_ready && snp_ready)) begin
        fail("readies fell after rst_n with start left at 1, so the test ran again");
        break;
      end
    end
    tap_instruction(IR_MBIST_STATUS);
    tap_read_status(status);
    if (status !== 23'h000001) begin
      fail($sformatf("MBIST_STATUS reads %h after rst_n, the copy should survive", status));
    end
    gen_enable = 1'b1;
    wait_cycles(500);
    quiesce_and_audit(1'b0);

    // March C- alone and the full test, without traffic
    gen_enable = 1'b0;
    mbist_sequence_run(2'd1);
    mbist_sequence_run(2'd3);

    // One stuck-at cell in a tag, a bitmap and each two-port macro, then in every macro. No traffic runs
    // between these tests, since an update would copy the bad bit into the table.
    mbist_fault_run(22'(1) << (5 * rnd(4)));
    mbist_fault_run(22'(1) << (5 * rnd(4) + 1 + rnd(4)));
    mbist_fault_run(22'(1) << linosa_rmp_tb_pkg::PAYLOAD_MACRO);
    mbist_fault_run(22'(1) << linosa_rmp_tb_pkg::BACKLOG_MACRO);
    mbist_fault_run(22'h15_5555);
    mbist_fault_run(22'h2A_AAAA);

    // traffic on the macros as the last test left them
    gen_enable = 1'b1;
    wait_cycles(500);
    quiesce_and_audit(1'b0);
  endtask

  // rst_n and trst_n in mid-traffic
  task automatic test_reset();
    logic [45:0] first_fill_line;
    logic [15:0] first_txn;
    int k;
    build_regions(256, 4'hF, 256);
    set_traffic(100, 100, 3);
    erd_ready_pct = 80;
    gen_enable = 1'b1;
    wait_cycles(700);

    // wait for an edge with valid and ready high on every ingress, then fall between edges
    snp_q.push_back({2'b00, 8'd0, 6'd3});
    forever begin
      @(posedge clk);
      if (req_valid && req_ready && ntc_valid && ntc_ready && snp_valid && snp_ready) begin
        break;
      end
      if (snp_q.size() == 0 && !snp_valid) begin
        snp_q.push_back({2'b00, 8'd0, 6'd3});
      end
    end
    #(period_ns * 0.3);
    rst_n = 1'b0;
    sb_reset();
    gen_enable = 1'b0;

    // offers for the first cycle in which ready is high
    first_fill_line = claimed_line(2);
    first_txn = directed_txn();
    req_q.push_back(make_request(OP_LOOKUP, first_txn, fresh_line(1)));
    ntc_q.push_back({NTC_FILL, first_fill_line});
    snp_q.push_back({SNP_CANCEL, 8'd0, 6'd0});
    replace_offers = 1'b1;
    release_reset(8);
    @(posedge clk);
    if (req_accepted == 0 || ntc_accepted == 0 || snp_accepted == 0) begin
      fail("an access offered in the first ready cycle after rst_n was not taken");
    end
    if (lk_count != 1 || lk[0].t != req_ready_rise_cycle) begin
      fail("the first lookup after rst_n was not taken at the first edge with req_ready high");
    end
    wait_lookup_response(0);
    if (lk[0].state != DEC_ISSUED || lk[0].entry != 0) begin
      fail("the first lookup after rst_n did not take entry 0");
    end
    wait_cycles(NOTICE_REFLECT + 20);
    send_lookup(first_fill_line, directed_txn());
    k = last_lookup();
    wait_lookup_response(k);
    quiesce_and_audit(1'b0);
    reset_after_done();

    // trst_n alone leaves traffic running
    set_traffic(90, 90, 5);
    erd_ready_pct = 70;
    gen_enable = 1'b1;
    wait_cycles(300);
    begin
      longint requests_before = req_accepted;
      tap_trst_pulse();
      if (req_accepted - requests_before < 20) begin
        fail("requests stopped during a trst_n pulse");
      end
    end
    tap_check_idcode();
    wait_cycles(300);
    quiesce_and_audit(1'b0);
  endtask

  function automatic string macro_name(int id);
    if (id == linosa_rmp_tb_pkg::PAYLOAD_MACRO) begin
      return "tracker payload";
    end else if (id == linosa_rmp_tb_pkg::BACKLOG_MACRO) begin
      return "notice backlog";
    end else if (is_tag(id)) begin
      return $sformatf("bank %0d tag", id / 5);
    end
    return $sformatf("bank %0d bitmap %0d", id / 5, id % 5 - 1);
  endfunction

  // The TAP loads its status copy up to three tck edges after done, so rst_n is asserted at each of 0 to
  // 70 cycles after the readies rise with done. Done comes a fixed number of clk cycles after the start's
  // Update-DR, which is a tck edge, so once trial k runs one low phase of tck is lengthened by
  // (3k + k div 20) mod 20 ns. Every 20 trials then put done in each of the 20 clk cycles of the tck
  // period, and every 40 put rst_n in each of them.
  localparam int RESET_DELAYS = 71;

  task automatic reset_after_done_sweep(bit with_fault);
    string kind = "no stuck-at cell";
    string failed = "";
    int failures = 0;
    bit done_phases[int];
    bit reset_phases[int];
    watchdog_cycles = cycle + RESET_DELAYS * 4000;
    if (with_fault) begin
      kind = "a stuck-at cell in one macro";
    end
    for (int delay = 0; delay < RESET_DELAYS; delay++) begin
      int trial = with_fault ? delay : RESET_DELAYS + delay;
      int macro = delay % linosa_rmp_tb_pkg::MACROS;
      string target = "no stuck-at cell";
      logic [22:0] expected = 23'h000001;
      logic [22:0] status;
      logic [63:0] out;
      realtime done_phase, reset_phase;

      // one stuck-at cell
      if (with_fault) begin
        target = macro_name(macro);
        expected = {22'(1) << macro, 1'b1};
        linosa_rmp_tb_pkg::fault_address[macro] = rnd(macro_depth(macro));
        linosa_rmp_tb_pkg::fault_bit[macro] = rnd(macro_width(macro));
        linosa_rmp_tb_pkg::fault_value[macro] = rnd(2);
        linosa_rmp_tb_pkg::fault_mask = 22'(1) << macro;
      end

      // checkerboard alone, with the status instruction loaded while it runs
      tap_instruction(IR_MBIST_CTRL);
      tap_dr(3, 64'h0, out);
      mbist_algorithm = 2'd2;
      arm_on_update = 1'b1;
      tap_dr(3, 64'h5, out);
      tap_instruction(IR_MBIST_STATUS);
      tck_stretch_ns = real'((3 * trial + trial / 20) % 20);
      wait (!mbist_armed && !mbist_hold);
      done_phase = $realtime - tck_rise_ns;
      done_phases[int'($floor(done_phase))] = 1'b1;

      // rst_n between edges
      repeat (delay) @(posedge clk);
      #(period_ns * 0.3);
      rst_n = 1'b0;
      reset_phase = $realtime - tck_rise_ns;
      reset_phases[int'($floor(reset_phase))] = 1'b1;
      sb_reset();
      release_reset(2 + delay % 3);

      tap_read_status(status);
      linosa_rmp_tb_pkg::fault_mask = '0;
      if (status !== expected) begin
        failures++;
        failed = $sformatf("%s %0d", failed, delay);
        fail({$sformatf("rst_n %0d cycles after the readies rose with done (done %.2f ns and rst_n %.2f ns after a ",
                        delay, done_phase, reset_phase),
              $sformatf("rising tck edge, %s): MBIST_STATUS reads %h, expected %h", target, status, expected)});
      end
    end
    if (failures > 0) begin
      failed = {", failing delays", failed};
    end
    $display("rst_n after done, %s: %0d of %0d delays read a wrong MBIST_STATUS, %s", kind, failures, RESET_DELAYS,
             $sformatf("done in %0d and rst_n in %0d of the 20 clk cycles of tck%s", done_phases.num(),
                       reset_phases.num(), failed));
  endtask

  // No traffic runs between these tests, since an update would copy a bad bit into the table.
  task automatic reset_after_done();
    gen_enable = 1'b0;
    reset_after_done_sweep(1'b1);
    reset_after_done_sweep(1'b0);
  endtask

  // egress ready toggling
  task automatic test_egress();
    build_regions(64, 4'hF, 256);
    build_hot_lines(16);
    hot_percent = 20;
    set_traffic(90, 60, 15);
    cancel_percent = 60;
    outcome_delay_min = 0;
    outcome_delay_max = 30;
    rsp_ready_pct = 50;
    erd_ready_pct = 50;
    erc_ready_pct = 50;
    burst_permille = 4;
    gen_enable = 1'b1;
    wait_cycles(2000);
    quiesce_and_audit(1'b0);
    rsp_ready_pct = 30;
    erd_ready_pct = 70;
    erc_ready_pct = 20;
    gen_enable = 1'b1;
    wait_cycles(2000);
    quiesce_and_audit(1'b0);
  endtask

  // outcomes around the early-read handshake
  task automatic test_outcomes();
    auto_outcomes = 1'b0;
    set_traffic(0, 0, 0);
    for (int iteration = 0; iteration < 144; iteration++) begin
      logic [1:0] op = iteration % 2 ? SNP_CANCEL : SNP_MERGE;
      int target = (iteration / 2) % 6;
      int offset = (iteration / 12) % 12 - 8;
      int count = 6;
      int ids[6];
      longint rise;
      hold_erd_ready(1'b0);
      erc_ready_pct = 50;
      for (int i = 0; i < count; i++) begin
        send_lookup(fresh_line(rnd(4)), directed_txn());
        ids[i] = last_lookup();
      end
      for (int i = 0; i < count; i++) begin
        wait_lookup_response(ids[i]);
        if (lk[ids[i]].state != DEC_ISSUED) begin
          fail($sformatf("directed lookup did not issue, %s", lk_name(ids[i])));
        end
      end
      wait_cycles(12 + rnd(4));
      rise = cycle + 6;
      fork
        begin
          while (cycle < rise - 1) @(posedge clk);
          hold_erd_ready(1'b1);
        end
        begin
          while (cycle < rise + offset + target - 1) @(posedge clk);
          send_outcome(op, lk[ids[target]].entry);
          // the txn_id comes back at once, while a cancel is held on erc
          if (op == SNP_CANCEL) begin
            hold_erc_ready(1'b0);
          end
          send_lookup(fresh_line(rnd(4)), lk[ids[target]].txn);
          wait_cycles(8);
          free_erc_ready();
        end
      join
      wait_cycles(rnd(6));
      for (int i = 0; i < count; i++) begin
        if (i != target) begin
          send_outcome(rnd(2) ? SNP_CANCEL : SNP_MERGE, lk[ids[i]].entry);
          wait_cycles(rnd(3));
        end
      end
      wait_responses();
      for (int k = ids[0]; k < lk_count; k++) begin
        if (k > ids[count - 1] && lk[k].state == DEC_ISSUED && lk[k].outcome == OUT_NONE) begin
          send_outcome(SNP_MERGE, lk[k].entry);
        end
      end
      wait_entries_free(400);
    end
    free_erd_ready();
    quiesce_and_audit(1'b0);
    test_stale_issue_slot();
    test_direct_path_race();
    test_reuse_at_cancel();
  endtask

  // A txn_id reused in the cycle of its cancel outcome, and in each of the cycles after, while the cancel
  // is owed or held on erc. The read has either transferred already or waits in the erd register. The
  // compare is one per entry, so the cycle of the outcome is then tried in every entry.
  task automatic test_reuse_at_cancel();
    for (int round = 0; round < 12; round++) begin
      int offset = round % 6;
      bit transferred = round < 6;
      int k, r;
      int guard = 0;
      hold_erc_ready(1'b0);
      hold_erd_ready(transferred);
      send_lookup(fresh_line(rnd(4)), directed_txn());
      k = last_lookup();
      wait_lookup_response(k);
      if (lk[k].state != DEC_ISSUED) begin
        fail($sformatf("directed lookup did not issue, %s", lk_name(k)));
        continue;
      end
      while (!lk[k].erd_seen || (transferred && lk[k].erd_accept < 0)) begin
        @(posedge clk);
        guard++;
        if (guard > 100) begin
          fail($sformatf("the early read never showed, %s", lk_name(k)));
          break;
        end
      end
      wait_cycles(2);
      fork
        send_outcome(SNP_CANCEL, lk[k].entry);
        begin
          wait_cycles(offset);
          send_lookup(fresh_line(rnd(4)), lk[k].txn);
        end
      join
      r = last_lookup();
      wait_lookup_response(r);
      if (lk[r].state == DEC_ISSUED) begin
        fail($sformatf("a txn_id reused %0d cycles after its cancel outcome issued while the cancel was held, %s",
                       offset, lk_name(r)));
        send_outcome(SNP_MERGE, lk[r].entry);
      end
      txn_live[lk[r].txn] = 1'b0;
      wait_cycles(rnd(4));
      free_erd_ready();
      free_erc_ready();
      wait_entries_free(400);
    end

    // the same in the cycle of the outcome for every entry, with the entries below it live
    for (int target = 0; target < DEPTH; target++) begin
      int ids[$];
      int k, r;
      int guard = 0;
      hold_erc_ready(1'b0);
      hold_erd_ready(1'b1);
      for (int i = 0; i <= target; i++) begin
        send_lookup(fresh_line(rnd(4)), directed_txn());
        ids.push_back(last_lookup());
      end
      foreach (ids[i]) begin
        wait_lookup_response(ids[i]);
      end
      k = ids[target];
      if (lk[k].state != DEC_ISSUED || lk[k].entry != target) begin
        fail($sformatf("directed lookup did not take entry %0d, %s", target, lk_name(k)));
      end
      while (lk[k].state == DEC_ISSUED && lk[k].erd_accept < 0) begin
        @(posedge clk);
        guard++;
        if (guard > 200) begin
          fail($sformatf("the early read never transferred, %s", lk_name(k)));
          break;
        end
      end
      wait_cycles(2);
      fork
        send_outcome(SNP_CANCEL, lk[k].entry);
        send_lookup(fresh_line(rnd(4)), lk[k].txn);
      join
      r = last_lookup();
      wait_lookup_response(r);
      if (lk[r].state == DEC_ISSUED) begin
        fail($sformatf("a txn_id reused with the cancel outcome of entry %0d issued while the cancel was held, %s",
                       lk[k].entry, lk_name(r)));
        send_outcome(SNP_MERGE, lk[r].entry);
      end
      txn_live[lk[r].txn] = 1'b0;
      free_erc_ready();
      for (int i = 0; i < target; i++) begin
        send_outcome(SNP_MERGE, lk[ids[i]].entry);
      end
      free_erd_ready();
      wait_entries_free(400);
    end
    quiesce_and_audit(1'b0);
  endtask

  // a queued read dropped by its cancel, and its entry taken again and again while erd is stalled
  task automatic test_stale_issue_slot();
    int ids[$];
    int last;
    int reused = 0;
    hold_erd_ready(1'b0);
    erc_ready_pct = 100;
    for (int i = 0; i < 5; i++) begin
      send_lookup(fresh_line(rnd(4)), directed_txn());
      ids.push_back(last_lookup());
    end
    foreach (ids[i]) begin
      wait_lookup_response(ids[i]);
    end
    wait_cycles(10);
    last = ids[3];
    for (int round = 0; round < 40; round++) begin
      int entry = lk[last].entry;
      send_outcome(SNP_CANCEL, entry);
      wait_cycles(8);
      send_lookup(fresh_line(rnd(4)), directed_txn());
      last = last_lookup();
      wait_lookup_response(last);
      reused += int'(lk[last].state == DEC_ISSUED && lk[last].entry == entry);
      wait_cycles(2);
    end
    $display("stale issue slot: %0d of 40 lookups took the entry of the read just dropped", reused);
    wait_cycles(10);
    free_erd_ready();
    wait_cycles(60);
    for (int k = ids[0]; k < lk_count; k++) begin
      if (lk[k].state == DEC_ISSUED && lk[k].outcome == OUT_NONE) begin
        send_outcome(SNP_MERGE, lk[k].entry);
      end
    end
    quiesce_and_audit(1'b0);
  endtask

  // a lookup that reaches the tracker in each cycle around the payload read of the oldest queued read
  task automatic test_direct_path_race();
    for (int offset = -4; offset <= 8; offset++) begin
      int ids[$];
      longint pulse;
      hold_erd_ready(1'b0);
      for (int i = 0; i < 3; i++) begin
        send_lookup(fresh_line(rnd(4)), directed_txn());
        ids.push_back(last_lookup());
      end
      foreach (ids[i]) begin
        wait_lookup_response(ids[i]);
      end
      send_outcome(SNP_MERGE, lk[ids[0]].entry);
      wait_cycles(10);
      pulse = cycle + 8;
      fork
        begin
          while (cycle < pulse - 1) @(posedge clk);
          hold_erd_ready(1'b1);
          @(posedge clk);
          hold_erd_ready(1'b0);
        end
        begin
          // the lookup reaches the tracker four cycles after its transfer
          while (cycle < pulse + offset - 5) @(posedge clk);
          send_lookup(fresh_line(rnd(4)), directed_txn());
          ids.push_back(last_lookup());
        end
      join
      wait_cycles(20);
      free_erd_ready();
      wait_lookup_response(ids[3]);
      for (int i = 1; i < 4; i++) begin
        if (lk[ids[i]].state == DEC_ISSUED && lk[ids[i]].outcome == OUT_NONE) begin
          send_outcome(SNP_MERGE, lk[ids[i]].entry);
        end
      end
      wait_entries_free(400);
    end
    quiesce_and_audit(1'b0);
  endtask

  // The last fill of a burst that ran a bank out of credits, looked up once every notice has had time to
  // reach the table. Its region must be found and its line predicted cached, and a later early read of the
  // bank takes the uncontended six cycles.
  task automatic test_burst_tail();
    for (int bank = 0; bank < 4; bank++) begin
      logic [45:0] tail = claimed_line(bank);
      int k;
      for (int i = 0; i < 40; i++) begin
        ntc_q.push_back({NTC_FILL, claimed_line(bank)});
      end
      ntc_q.push_back({NTC_FILL, tail});
      wait_ingress_idle();
      wait_cycles(NOTICE_REFLECT + 20);
      send_lookup(tail, directed_txn());
      k = last_lookup();
      wait_lookup_response(k);
      if (lk[k].miss || !lk[k].hit) begin
        fail($sformatf("the last fill of a burst to bank %0d gave miss=%0d hit=%0d %0d cycles later, %s", bank,
                       lk[k].miss, lk[k].hit, NOTICE_REFLECT, lk_name(k)));
      end

      // the backlog is empty by now, so an early read of this bank meets no contention
      send_lookup(fresh_line(bank), directed_txn());
      k = last_lookup();
      wait_lookup_response(k);
      wait_cycles(10);
      if (lk[k].state != DEC_ISSUED || !lk[k].erd_seen || lk[k].erd_visible - lk[k].t != 6) begin
        fail($sformatf("after a burst of notices the early read of bank %0d came %0d edges after its request, %s",
                       bank, lk[k].erd_seen ? lk[k].erd_visible - lk[k].t : -1, lk_name(k)));
      end
      quiesce_and_audit(1'b0);
    end
  endtask

  // a new region in a given set of a bank
  function automatic logic [45:0] line_in_set(int bank, int set_index);
    region_use[bank][set_index]++;
    return {30'h3000_0000 | 30'(rnd(1 << 24)), 8'(set_index), 2'(bank), 6'(rnd(64))};
  endfunction

  function automatic int empty_set(int bank);
    int set_index = rnd(256);
    while (region_use[bank][set_index] != 0) begin
      set_index = (set_index + 1) % 256;
    end
    return set_index;
  endfunction

  task automatic push_lookups(logic [45:0] line, int count);
    repeat (count) begin
      req_q.push_back(make_request(OP_LOOKUP, new_txn(), line));
    end
  endtask

  task automatic wait_requests(longint count);
    while (req_accepted < count) begin
      @(posedge clk);
    end
  endtask

  // Lookups to a bank in every cycle keep its update engine off the port, and a lookup to another bank
  // between two of them gives the engine exactly one port cycle. An update with a write takes two such
  // cycles, so the buffer can be drained by a counted number of entries.
  task automatic pub_age_order(int bank, logic [45:0] anchor, logic [45:0] elsewhere);
    longint start = req_accepted;
    push_lookups(anchor, 60);
    wait_requests(start + 10);
    repeat (15) begin
      ntc_q.push_back({NTC_FILL, claimed_line(bank)});
    end
    repeat (24) begin
      push_lookups(elsewhere, 1);
      push_lookups(anchor, 1);
    end
    push_lookups(anchor, 60);
    wait_requests(start + 60 + 48 + 10);
    repeat (12) begin
      ntc_q.push_back({NTC_FILL, claimed_line(bank)});
    end
    wait_requests(start + 60 + 48 + 30);
    ntc_q.push_back({NTC_FILL, claimed_line(bank)});
    wait_ingress_idle();
    wait_cycles(100);
  endtask

  // Two notices in consecutive cycles put the second update in the engine's second slot while the first
  // is checked. The second goes to way 3 of a full set: as the region that fills it, then as a hit.
  task automatic second_slot_way(input int bank, output logic [39:0] full_region);
    int full_set = empty_set(bank);
    logic [45:0] line;
    for (int way = 0; way < NUM_WAYS; way++) begin
      line = line_in_set(bank, full_set);
      if (way < NUM_WAYS - 1) begin
        ntc_q.push_back({NTC_FILL, line});
        wait_ingress_idle();
        wait_cycles(20);
      end
    end
    full_region = line[45:6];
    for (int round = 0; round < 4; round++) begin
      ntc_q.push_back({NTC_FILL, claimed_line(bank)});
      if (round < 3) begin
        line[5:0] = 6'(rnd(64));
        ntc_q.push_back({NTC_FILL, line});
      end else begin
        ntc_q.push_back({NTC_EVICT, line});
      end
      wait_ingress_idle();
      wait_cycles(20);
    end
  endtask

  // A step k > 0 of the plan sends k notices to new regions in sets of their own while lookups hold the port,
  // and k < 0 gives the engine the port for the k oldest updates, one at a time. The buffer takes the lowest free
  // entry, so the entry numbers are followed here: a plan such as {12, -5, 6} leaves entry 4 next to entry 12 in
  // age, which no order of notices to an empty buffer reaches. The plan ends with the port free, so the engine
  // drains the rest oldest first.
  task automatic pub_plan(int bank, logic [45:0] anchor, logic [45:0] elsewhere, int plan[$]);
    int order[$];
    logic [45:0] entry_line[16];
    bit occupied[16];
    bit set_taken[256];
    longint start = req_accepted;
    longint pushed = 16;
    push_lookups(anchor, 16);
    foreach (plan[step]) begin
      wait_requests(start + pushed - 4);
      if (plan[step] > 0) begin
        repeat (plan[step]) begin
          int entry = 0;
          logic [45:0] line;
          while (occupied[entry]) begin
            entry++;
          end
          do begin
            line = fresh_line(bank);
          end while (region_use[bank][line[15:8]] >= NUM_WAYS || set_taken[line[15:8]]);
          region_use[bank][line[15:8]]++;
          set_taken[line[15:8]] = 1'b1;
          occupied[entry] = 1'b1;
          entry_line[entry] = line;
          order.push_back(entry);
          ntc_q.push_back({NTC_FILL, line});
        end
        push_lookups(anchor, plan[step] + 24);
        pushed += plan[step] + 24;
      end else begin
        // The line of the update is looked up just before its read and twice before its write, so it must be
        // forwarded from the entry while waiting and while active.
        repeat (-plan[step]) begin
          int entry = order.pop_front();
          push_lookups(entry_line[entry], 1);
          push_lookups(elsewhere, 1);
          push_lookups(entry_line[entry], 2);
          push_lookups(elsewhere, 1);
          push_lookups(anchor, 1);
          pushed += 6;
          occupied[entry] = 1'b0;
        end
        push_lookups(anchor, 8);
        pushed += 8;
      end
    end
    wait_ingress_idle();
    wait_cycles(80);
  endtask

  // Each plan puts two entries next to each other in age, the older one first, where the younger one was
  // taken with every lower entry occupied: 4 and 12, 10 and 12, 10 and 14, 1 and 11, 0 and 6, and 11 and 1.
  // The second plan also updates entry 11 with its line looked up around the read.
  task automatic pub_age_plans(int bank, logic [45:0] anchor, logic [45:0] elsewhere);
    pub_plan(bank, anchor, elsewhere, '{12, -5, 6});
    pub_plan(bank, anchor, elsewhere, '{12, -11, 12, -1});
    pub_plan(bank, anchor, elsewhere, '{14, -11, 12});
    pub_plan(bank, anchor, elsewhere, '{11, -2, 3});
    pub_plan(bank, anchor, elsewhere, '{6, -1, 2});
    pub_plan(bank, anchor, elsewhere, '{2, -1, 11, -1, 1});
  endtask

  // A fill and then an eviction of one line reach the bank while lookups to that line enter it in every cycle,
  // so for each notice one lookup is in B1, the next at the B0/B1 edge and the later ones find the buffer entry.
  // The lookup in B1 reflects the notice, so every later one must too.
  task automatic test_notice_edge();
    for (int round = 0; round < 8; round++) begin
      int bank = round % 4;
      logic [45:0] line = claimed_line(bank);
      longint start = req_accepted;
      push_lookups(line, 24);
      wait_requests(start + 1 + round / 4);
      ntc_q.push_back({NTC_FILL, line});
      wait_cycles(6);
      ntc_q.push_back({NTC_EVICT, line});
      wait_ingress_idle();
      wait_responses();
      wait_cycles(20);
    end
    quiesce_and_audit(1'b0);
  endtask

  // buffer entries in a constructed age order and updates in the engine's second slot, then every line looked up
  task automatic test_update_order();
    logic [45:0] anchors[4];
    logic [39:0] full_regions[4];
    noticed_lines.delete();
    record_notices = 1'b1;
    force_readies(1'b1, 1'b1, 1'b1);
    for (int bank = 0; bank < 4; bank++) begin
      anchors[bank] = claimed_line(bank);
      ntc_q.push_back({NTC_FILL, anchors[bank]});
    end
    wait_ingress_idle();
    wait_cycles(NOTICE_REFLECT + 20);
    for (int bank = 0; bank < 4; bank++) begin
      pub_age_order(bank, anchors[bank], anchors[(bank + 1) % 4]);
      second_slot_way(bank, full_regions[bank]);
      pub_age_plans(bank, anchors[bank], anchors[(bank + 1) % 4]);
    end
    record_notices = 1'b0;
    quiesce_and_audit(1'b1);

    settled_lookups = 1'b1;
    begin
      bit looked_up[logic [45:0]];
      foreach (noticed_lines[j]) begin
        if (!looked_up.exists(noticed_lines[j])) begin
          looked_up[noticed_lines[j]] = 1'b1;
          req_q.push_back(make_request(OP_LOOKUP, new_txn(), noticed_lines[j]));
        end
      end
    end
    foreach (full_regions[bank]) begin
      for (int index = 0; index < 64; index++) begin
        req_q.push_back(make_request(OP_LOOKUP, new_txn(), {full_regions[bank], 6'(index)}));
      end
    end
    wait_ingress_idle();
    wait_responses();
    settled_lookups = 1'b0;
    quiesce_and_audit(1'b0);
  endtask

  // The backlog has waited for credits many times by now, and must still take one notice in every cycle.
  task automatic notice_rate_after_stalls();
    longint notices_before, start, rate;
    build_regions(256, 4'hF, 256);
    set_traffic(100, 100, 0);
    gen_enable = 1'b1;
    wait_cycles(300);
    notices_before = ntc_accepted;
    start = cycle;
    wait_cycles(1500);
    rate = (ntc_accepted - notices_before) * 1000 / (cycle - start);
    $display("notices after the credit stalls: %0d per 1000 cycles", rate);
    if (rate < 990) begin
      fail($sformatf("after credit stalls the backlog took %0d notices per 1000 cycles", rate));
    end
    gen_enable = 1'b0;
    quiesce_and_audit(1'b0);
  endtask

  // notice credits on one bank
  task automatic test_credits();
    longint low_run, worst_low, saw_low;
    longint requests_before, notices_before, start;
    int ids[$];
    logic [45:0] evicted, filled[$];
    watchdog_cycles = 80000;
    noticed_lines.delete();
    record_notices = 1'b1;

    for (int bank = 0; bank < 4; bank++) begin
      // every notice to one bank in a new region while lookups keep its port busy
      build_regions(48, 1 << bank, 256);
      lookup_bank = bank;
      notice_bank = bank;
      notice_fresh_regions = 1'b1;
      set_traffic(100, 100, 0);
      gen_enable = 1'b1;
      requests_before = req_accepted;
      notices_before = ntc_accepted;
      start = cycle;
      low_run = 0;
      worst_low = 0;
      saw_low = 0;
      while (cycle - start < 1500 && ntc_accepted - notices_before < 200) begin
        @(posedge clk);
        if (!ntc_ready) begin
          low_run++;
          saw_low++;
          if (low_run > worst_low) begin
            worst_low = low_run;
          end
        end else begin
          low_run = 0;
        end
      end
      $display("credits, bank %0d: %0d requests and %0d notices in %0d cycles, ntc_ready low %0d cycles, longest %0d",
               bank, req_accepted - requests_before, ntc_accepted - notices_before, cycle - start, saw_low,
               worst_low);
      if (saw_low == 0) begin
        fail($sformatf("ntc_ready never fell although every notice went to busy bank %0d", bank));
      end
      if (worst_low > 1000) begin
        fail($sformatf("ntc_ready stayed low for %0d cycles", worst_low));
      end
      if ((req_accepted - requests_before) * 4 < cycle - start) begin
        fail($sformatf("lookups to bank %0d starved while its notices waited for credits", bank));
      end
      notice_fresh_regions = 1'b0;
      gen_enable = 1'b0;
      quiesce_and_audit(1'b0);

      // notices that wait behind a port held by lookups reach them by forwarding alone
      evicted = claimed_line(bank);
      filled.delete();
      ntc_q.push_back({NTC_FILL, evicted});
      wait_cycles(NOTICE_REFLECT + 20);
      ntc_q.push_back({NTC_EVICT, evicted});
      for (int i = 0; i < 6; i++) begin
        filled.push_back(claimed_line(bank));
        ntc_q.push_back({NTC_FILL, filled[i]});
      end
      set_traffic(100, 0, 0);
      gen_enable = 1'b1;
      wait_cycles(NOTICE_REFLECT + 20);
      req_q.push_back(make_request(OP_LOOKUP, new_txn(), evicted));
      foreach (filled[i]) begin
        req_q.push_back(make_request(OP_LOOKUP, new_txn(), filled[i]));
      end
      wait_cycles(40);
      gen_enable = 1'b0;
      quiesce_and_audit(1'b0);

      // merges and retirements together over a long stretch
      build_regions(6, 1 << bank, 256);
      set_traffic(100, 100, 0);
      gen_enable = 1'b1;
      low_run = 0;
      worst_low = 0;
      notices_before = ntc_accepted;
      start = cycle;
      while (cycle - start < 800) begin
        @(posedge clk);
        low_run = ntc_ready ? 0 : low_run + 1;
        if (low_run > worst_low) begin
          worst_low = low_run;
        end
      end
      $display("merges, bank %0d: %0d notices in %0d cycles, longest ntc_ready low %0d", bank,
               ntc_accepted - notices_before, cycle - start, worst_low);
      if (worst_low > 400) begin
        fail($sformatf("ntc_ready stayed low for %0d cycles while notices merged", worst_low));
      end
      if ((ntc_accepted - notices_before) * 10 < cycle - start) begin
        fail("notices to merging regions hardly moved");
      end
      gen_enable = 1'b0;
    end
    lookup_bank = -1;
    notice_bank = -1;
    record_notices = 1'b0;

    // no notice lost: every line looked up once the backlog has drained
    quiesce_and_audit(1'b1);
    settled_lookups = 1'b1;
    for (int r = 0; r < 6; r++) begin
      for (int index = 0; index < 64; index++) begin
        req_q.push_back(make_request(OP_LOOKUP, new_txn(), {regions[r], 6'(index)}));
      end
    end
    begin
      bit looked_up[logic [45:0]];
      foreach (noticed_lines[j]) begin
        if (!looked_up.exists(noticed_lines[j])) begin
          looked_up[noticed_lines[j]] = 1'b1;
          req_q.push_back(make_request(OP_LOOKUP, new_txn(), noticed_lines[j]));
        end
      end
      $display("credits: %0d noticed lines looked up after the backlog drained", looked_up.num());
    end
    wait_ingress_idle();
    wait_responses();
    settled_lookups = 1'b0;
    quiesce_and_audit(1'b0);

    // two lookups to one line in consecutive cycles
    for (int i = 0; i < 8; i++) begin
      logic [45:0] line = fresh_line(rnd(4));
      req_q.push_back(make_request(OP_LOOKUP, directed_txn(), line));
      req_q.push_back(make_request(OP_LOOKUP, directed_txn(), line));
      wait_ingress_idle();
      wait_cycles(20);
    end
    quiesce_and_audit(1'b0);

    // a full tracker for the first of two lookups to one line
    auto_outcomes = 1'b0;
    for (int offset = -2; offset <= 6; offset++) begin
      logic [45:0] line = fresh_line(rnd(4));
      int first;
      int victim;
      hold_erd_ready(1'b0);
      ids.delete();
      for (int i = 0; i < DEPTH; i++) begin
        req_q.push_back(make_request(OP_LOOKUP, directed_txn(), fresh_line(rnd(4))));
      end
      wait_ingress_idle();
      wait_responses();
      for (int k = 0; k < lk_count; k++) begin
        if (lk[k].state == DEC_ISSUED && !lk[k].freed && lk[k].outcome == OUT_NONE) begin
          ids.push_back(k);
        end
      end
      if (ids.size() != DEPTH) begin
        fail($sformatf("expected a full tracker, %0d entries live", ids.size()));
      end
      victim = ids[ids.size() - 1 - rnd(8)];
      fork
        begin
          send_lookup(line, directed_txn());
          first = last_lookup();
          send_lookup(line, directed_txn());
        end
        begin
          wait_cycles(offset + 2);
          send_outcome(SNP_CANCEL, lk[victim].entry);
        end
      join
      wait_responses();
      $display("full tracker, outcome %0d cycles after the first lookup: first %s, second %s",
               lk[victim].outcome_t - lk[first].t, lk[first].state == DEC_ISSUED ? "allocated" : "not allocated",
               lk[first + 1].state == DEC_ISSUED ? "allocated" : "not allocated");
      free_erd_ready();
      foreach (ids[i]) begin
        if (lk[ids[i]].outcome == OUT_NONE) begin
          send_outcome(SNP_MERGE, lk[ids[i]].entry);
        end
      end
      for (int k = first; k < lk_count; k++) begin
        if (lk[k].state == DEC_ISSUED && lk[k].outcome == OUT_NONE) begin
          send_outcome(SNP_MERGE, lk[k].entry);
        end
      end
      wait_entries_free(400);
    end
    auto_outcomes = 1'b1;
    quiesce_and_audit(1'b0);
    test_burst_tail();
    test_update_order();
    test_notice_edge();
    notice_rate_after_stalls();
  endtask

  // seeded random mixes
  task automatic test_random();
    int flavour = int'(seed % 4);
    int phases = 4;
    build_regions(flavour == 2 ? 24 : 160, 4'hF, flavour == 2 ? 32 : 256);
    build_hot_lines(flavour == 2 ? 6 : 16);
    hot_percent = flavour == 2 ? 40 : 20;
    set_traffic(85, 70, 8);
    bad_op_permille = 5;
    bad_ntc_permille = 5;
    bad_snp_permille = 3;
    reuse_percent = 30;
    outcome_delay_min = 0;
    outcome_delay_max = 40;
    rsp_ready_pct = 80;
    erd_ready_pct = 70;
    erc_ready_pct = 70;
    burst_permille = 3;
    case (flavour)
      2: begin
        rsp_ready_pct = 60;
        erd_ready_pct = 40;
        erc_ready_pct = 40;
        burst_permille = 10;
        cancel_percent = 80;
        reuse_percent = 60;
      end
      3: begin
        cfg_percent = 25;
        disable_percent = 20;
        bad_op_permille = 30;
        bad_ntc_permille = 30;
        bad_snp_permille = 15;
      end
      default: ;
    endcase
    gen_enable = 1'b1;
    for (int phase = 0; phase < phases; phase++) begin
      wait_cycles(1000 + rnd(500));
      if (flavour == 3 || phase == 1) begin
        tap_trst_pulse();
      end
      if (flavour == 0 && phase == 2) begin
        // rst_n at a random point between edges
        @(posedge clk);
        #(period_ns * (0.1 + 0.8 * real'(rnd(100)) / 100.0));
        rst_n = 1'b0;
        sb_reset();
        release_reset(3 + rnd(10));
      end
      quiesce_and_audit(1'b0);
    end
  endtask

  initial begin
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "random";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    trace = $test$plusargs("trace");
    vector_line = 1;
    rng_state = 64'h9E37_79B9_7F4A_7C15 ^ (64'(seed) * 64'hBF58_476D_1CE4_E5B9);
    epoch = 0;
    sb_enable = 1'b1;
    sb_prediction = 1'b1;
    settled_lookups = 1'b0;
    record_notices = 1'b0;
    expect_vectors = 1'b0;
    rsp_burst = 0;
    erd_burst = 0;
    erc_burst = 0;
    arm_on_update = 1'b0;
    replace_offers = 1'b0;
    mbist_armed_cycle = 0;
    req_ready_rise_cycle = 0;
    foreach (reason_count[i]) begin
      reason_count[i] = 0;
    end
    issued_count = 0;
    dropped_count = 0;
    txn_busy_count = 0;
    req_accepted = 0;
    ntc_accepted = 0;
    snp_accepted = 0;
    rsp_transfers = 0;
    erd_transfers = 0;
    erc_transfers = 0;
    protocol_exempt = 1'b1;
    reset_acted = 1'b0;
    rst_seen_low = 1'b0;
    mbist_armed = 1'b0;
    mbist_hold = 1'b0;
    ready_rise_cycle = 0;
    readies_up = 1'b0;
    req_taken = 1'b0;
    ntc_taken = 1'b0;
    snp_taken = 1'b0;
    rsp_prev = '{default: 0};
    erd_prev = '{default: 0};
    erc_prev = '{default: 0};
    fresh_region = 0;
    sb_reset();

    power_on_reset();
    case (test_name)
      "workload": test_workload();
      "latency": test_latency();
      "mbist": test_mbist();
      "reset": test_reset();
      "egress": test_egress();
      "outcomes": test_outcomes();
      "credits": test_credits();
      "vectors": test_vectors();
      "random": test_random();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end
