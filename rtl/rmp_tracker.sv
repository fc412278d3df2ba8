module rmp_tracker
  import rmp_pkg::*;
#(
  parameter int DEPTH = 32
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               port_enable,
  input  logic               req_valid,
  input  logic [LINE_W-1:0]  req_line,
  input  logic [TXN_W-1:0]   req_txn_id,
  input  logic               req_erd_enable,
  input  logic [1:0]         req_class,
  input  logic               res_miss,
  output logic               dec_issued,
  output logic [1:0]         dec_reason,
  output logic [ENTRY_W-1:0] dec_entry,
  input  logic               out_valid,
  input  logic [1:0]         out_op,
  input  logic [ENTRY_W-1:0] out_entry,
  output logic               pay_wen,
  output logic [ENTRY_W-1:0] pay_waddr,
  output logic [ERD_W-1:0]   pay_wdata,
  output logic               pay_ren,
  output logic [ENTRY_W-1:0] pay_raddr,
  input  logic [ERD_W-1:0]   pay_rdata,
  output logic               erd_valid,
  output logic [ERD_W-1:0]   erd_data,
  input  logic               erd_ready,
  output logic               erc_valid,
  output logic [ERC_W-1:0]   erc_data,
  input  logic               erc_ready,
  output logic [ENTRY_W-1:0] live_count,
  output logic               bad_outcome,
  output logic               cancel_sent
);

  localparam int MIRROR_DEPTH = 4;
  localparam int GROUPS = (DEPTH + 7) / 8;

  // entry state
  logic [DEPTH-1:0]  live;
  logic [DEPTH-1:0]  presented;
  logic [DEPTH-1:0]  accepted;
  logic [DEPTH-1:0]  merged;
  logic [DEPTH-1:0]  cancelled;
  logic [LINE_W-1:0] entry_line [DEPTH];
  logic [TXN_W-1:0]  entry_txn [DEPTH];

  // lookup pipeline, cycles 3 and 4
  logic              valid3;
  logic [LINE_W-1:0] line3;
  logic [TXN_W-1:0]  txn3;
  logic              enable3;
  logic [1:0]        class3;
  logic              valid4;
  logic [LINE_W-1:0] line4;
  logic [TXN_W-1:0]  txn4;
  logic              enable4;
  logic [1:0]        class4;

  // busy compare
  logic [DEPTH-1:0]  line_match;
  logic [DEPTH-1:0]  txn_match;
  logic [DEPTH-1:0]  cancel_match;
  logic [DEPTH-1:0]  line_hit3;
  logic [DEPTH-1:0]  cancel_hit3;
  logic              ahead1_match;
  logic              ahead2_match;
  logic              ahead1_match_late;
  logic              busy_partial;
  logic              allocated_last;
  logic              busy;

  // allocation
  logic [DEPTH-1:0]   free_entries;
  logic [GROUPS*8-1:0] free_padded;
  logic [GROUPS-1:0]   group_free;
  logic [GROUPS-1:0]   group_below;
  logic [GROUPS*8-1:0] local_below;
  logic [GROUPS*8-1:0] lowest_padded;
  logic [DEPTH-1:0]   lowest_free;
  logic [ENTRY_W-1:0] alloc_index;
  logic               any_free;
  logic               wants_read;
  logic               alloc;
  logic [DEPTH-1:0]   alloc_select;
  logic               direct;
  logic               enqueue;

  // outcome decode
  logic [DEPTH-1:0] incoming_select;
  logic             incoming_cancel;
  logic             outcome_valid;
  logic [1:0]       outcome_op;
  logic [ENTRY_W-1:0] outcome_entry;
  logic [DEPTH-1:0] outcome_select;
  logic             outcome_merge;
  logic             outcome_cancel;
  logic             target_live;
  logic             target_open;
  logic             target_presented;
  logic             target_accepted;
  logic             merge_good;
  logic             cancel_good;
  logic             merge_free;
  logic             merge_mark;
  logic             cancel_drop;
  logic             cancel_owed;
  logic             cancel_now;
  logic             bad_q;

  // issue queue
  logic [DEPTH-1:0]   queue_valid;
  logic [ENTRY_W-1:0] queue_entry [DEPTH];
  logic [DEPTH+1:0]   grow_valid;
  logic [ENTRY_W-1:0] grow_entry [DEPTH+2];
  logic [DEPTH-1:0]   queue_match;
  logic [DEPTH-1:0]   incoming_match;
  logic               alloc_named;
  logic [DEPTH+1:0]   grow_match;
  logic [DEPTH-1:0]   queue_match_next;
  logic [DEPTH-1:0]   match_below;
  logic [DEPTH:0]     drop_below;
  logic [DEPTH-1:0]   drop_shift;
  logic [DEPTH-1:0]   queue_valid_next;
  logic [ENTRY_W-1:0] queue_entry_next [DEPTH];
  logic [DEPTH-1:0]   head_select;

  // payload read
  logic               read_pending;
  logic [ENTRY_W-1:0] read_entry;
  logic               stuck;
  logic [ENTRY_W-1:0] stuck_entry;
  logic               read_push;
  logic               read_fail;
  logic               replay_go;
  logic               head_go;

  // erd channel
  logic               erd_push;
  logic [ERD_W-1:0]   erd_push_data;
  logic               erd_room;
  logic               erd_sent;
  logic [ENTRY_W-1:0] mirror_entry [MIRROR_DEPTH];
  logic [1:0]         mirror_write;
  logic [1:0]         mirror_read;
  logic [ENTRY_W-1:0] mirror_head;
  logic [ENTRY_W-1:0] mirror_head_next;
  logic [ENTRY_W-1:0] mirror_push_entry;
  logic [1:0]         mirror_read_next;
  logic [DEPTH-1:0]   sent_select;
  logic               sent_cancelled;

  // cancel queue and erc channel
  logic [ENTRY_W-1:0] cancel_entry [DEPTH];
  logic [ENTRY_W-1:0] cancel_write;
  logic [ENTRY_W-1:0] cancel_write_next;
  logic [ENTRY_W-1:0] cancel_issue;
  logic [ENTRY_W-1:0] cancel_retire;
  logic [ENTRY_W-1:0] cancel_due;
  logic [ENTRY_W-1:0] cancel_held;
  logic               cancel_push_sent;
  logic               cancel_push_outcome;
  logic [ENTRY_W-1:0] cancel_issue_next;
  logic [ENTRY_W-1:0] issue_index;
  logic [ENTRY_W-1:0] issue_index_next;
  logic [DEPTH-1:0]   issue_select;
  logic [ENTRY_W-1:0] retire_index;
  logic [TXN_W-1:0]   issue_txn;
  logic               erc_push;
  logic               erc_room;
  logic               erc_sent;
  logic [DEPTH-1:0]   retire_select;

  // per-entry events
  logic [DEPTH-1:0] read_start;
  logic [DEPTH-1:0] erd_done;
  logic [DEPTH-1:0] erc_done;
  logic [DEPTH-1:0] release_entry;
  logic [DEPTH-1:0] merge_set;
  logic [DEPTH-1:0] cancel_set;

  logic               outcome_release;
  logic               sent_release;
  logic [ENTRY_W-1:0] live_total;

  function automatic logic [DEPTH-1:0] prefix_or(input logic [DEPTH-1:0] value);
    logic [DEPTH-1:0] result;
    result = value;
    for (int shift = 1; shift < DEPTH; shift = shift * 2) begin
      result = result | (result << shift);
    end
    return result;
  endfunction

  function automatic logic [ENTRY_W-1:0] cancel_at(input logic [ENTRY_W-1:0] pointer);
    logic [ENTRY_W-1:0] result;
    result = '0;
    for (int i = 0; i < DEPTH; i++) begin
      result = result | ({ENTRY_W{pointer == ENTRY_W'(i)}} & cancel_entry[i]);
    end
    return result;
  endfunction

  function automatic logic [ENTRY_W-1:0] wrap_add(input logic [ENTRY_W-1:0] pointer, input logic [1:0] step);
    logic [ENTRY_W:0] sum;
    sum = {1'b0, pointer} + {{(ENTRY_W-1){1'b0}}, step};
    if (sum >= (ENTRY_W+1)'(DEPTH)) begin
      sum = sum - (ENTRY_W+1)'(DEPTH);
    end
    return sum[ENTRY_W-1:0];
  endfunction

  // lookup pipeline
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid3 <= 1'b0;
      valid4 <= 1'b0;
    end else begin
      valid3 <= req_valid;
      valid4 <= valid3;
    end
  end

  always_ff @(posedge clk) begin
    line3 <= req_line;
    txn3 <= req_txn_id;
    enable3 <= req_erd_enable;
    class3 <= req_class;
    line4 <= line3;
    txn4 <= txn3;
    enable4 <= enable3;
    class4 <= class3;
  end

  // cycle 2 compare
  assign incoming_cancel = out_valid & (out_op == SNP_CANCEL);

  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      incoming_select[i] = out_entry == ENTRY_W'(i);
      line_match[i] = live[i] & (entry_line[i] == req_line);
      txn_match[i] = entry_txn[i] == req_txn_id;
      cancel_match[i] = live[i] & txn_match[i] & (cancelled[i]
                        | (incoming_cancel & incoming_select[i])
                        | (outcome_cancel & outcome_select[i]));
    end
  end

  always_ff @(posedge clk) begin
    line_hit3 <= line_match;
    cancel_hit3 <= cancel_match;
    ahead1_match <= valid3 & (line3 == req_line);
    ahead2_match <= valid4 & (line4 == req_line);
  end

  // cycle 3, an older lookup counts only if it allocated
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      allocated_last <= 1'b0;
    end else begin
      allocated_last <= alloc;
    end
  end

  always_ff @(posedge clk) begin
    busy_partial <= (|line_hit3) | (|cancel_hit3) | (ahead2_match & allocated_last);
    ahead1_match_late <= ahead1_match;
  end

  // cycle 4 decision
  assign busy = busy_partial | (ahead1_match_late & allocated_last);
  assign free_entries = ~live;
  assign any_free = live_total != ENTRY_W'(DEPTH);

  // lowest free entry, by groups of eight
  always_comb begin
    free_padded = '0;
    free_padded[DEPTH-1:0] = free_entries;
    for (int g = 0; g < GROUPS; g++) begin
      group_free[g] = |free_padded[g*8 +: 8];
    end
    group_below = '0;
    for (int g = 1; g < GROUPS; g++) begin
      for (int h = 0; h < g; h++) begin
        group_below[g] = group_below[g] | group_free[h];
      end
    end
    local_below = '0;
    for (int i = 0; i < GROUPS * 8; i++) begin
      for (int k = (i / 8) * 8; k < i; k++) begin
        local_below[i] = local_below[i] | free_padded[k];
      end
    end
    lowest_padded = free_padded & ~local_below;
    for (int i = 0; i < GROUPS * 8; i++) begin
      lowest_padded[i] = lowest_padded[i] & ~group_below[i / 8];
    end
  end

  assign lowest_free = lowest_padded[DEPTH-1:0];

  always_comb begin
    alloc_index = '0;
    for (int i = 0; i < DEPTH; i++) begin
      alloc_index = alloc_index | ({ENTRY_W{lowest_free[i]}} & ENTRY_W'(i));
    end
  end

  assign wants_read = valid4 & res_miss & enable4;
  assign alloc = wants_read & ~busy & any_free;
  assign alloc_select = {DEPTH{alloc}} & lowest_free;

  always_comb begin
    if (!valid4 || !res_miss) begin
      dec_reason = REASON_NONE;
    end else if (!enable4) begin
      dec_reason = REASON_DISABLED;
    end else if (busy) begin
      dec_reason = REASON_BUSY;
    end else if (!any_free) begin
      dec_reason = REASON_FULL;
    end else begin
      dec_reason = REASON_NONE;
    end
  end

  assign dec_issued = alloc;
  assign dec_entry = alloc ? alloc_index : '0;

  // straight to staging when nothing older waits
  assign direct = alloc & ~queue_valid[0] & ~read_pending & ~stuck & erd_room;
  assign enqueue = alloc & ~direct;

  // payload write
  assign pay_wen = alloc;
  assign pay_waddr = alloc_index;
  assign pay_wdata = {class4, txn4, line4};

  // outcomes are registered and applied one cycle later
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      outcome_valid <= 1'b0;
    end else begin
      outcome_valid <= out_valid;
    end
  end

  always_ff @(posedge clk) begin
    outcome_op <= out_op;
    outcome_entry <= out_entry;
    outcome_select <= incoming_select;
  end

  assign outcome_merge = outcome_valid & (outcome_op == SNP_MERGE);
  assign outcome_cancel = outcome_valid & (outcome_op == SNP_CANCEL);
  assign target_live = |(outcome_select & live);
  assign target_open = target_live & ~|(outcome_select & (merged | cancelled));
  assign target_presented = (|(outcome_select & presented)) | (head_go & |(outcome_select & head_select));
  assign target_accepted = (|(outcome_select & accepted)) | (erd_sent & |(outcome_select & sent_select));

  assign merge_good = outcome_merge & target_open;
  assign cancel_good = outcome_cancel & target_open;
  assign merge_free = merge_good & target_accepted;
  assign merge_mark = merge_good & ~target_accepted;
  assign cancel_drop = cancel_good & ~target_presented;
  assign cancel_owed = cancel_good & target_presented & ~target_accepted;
  assign cancel_now = cancel_good & target_accepted;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bad_q <= 1'b0;
    end else begin
      bad_q <= outcome_valid & ~merge_good & ~cancel_good;
    end
  end

  // issue queue, compacted on every pop and drop
  assign alloc_named = |(lowest_free & incoming_select);
  assign match_below = prefix_or(queue_match);
  assign drop_below = {match_below[DEPTH-1], match_below};

  always_comb begin
    for (int j = 0; j < DEPTH; j++) begin
      if (j == 0) begin
        grow_valid[j] = queue_valid[j] | enqueue;
      end else begin
        grow_valid[j] = queue_valid[j] | (enqueue & queue_valid[j-1]);
      end
      grow_entry[j] = queue_valid[j] ? queue_entry[j] : alloc_index;
      incoming_match[j] = queue_valid[j] & (queue_entry[j] == out_entry);
      grow_match[j] = queue_valid[j] ? incoming_match[j] : alloc_named;
    end
    grow_valid[DEPTH] = 1'b0;
    grow_valid[DEPTH+1] = 1'b0;
    grow_entry[DEPTH] = '0;
    grow_entry[DEPTH+1] = '0;
    grow_match[DEPTH] = 1'b0;
    grow_match[DEPTH+1] = 1'b0;

    for (int i = 0; i < DEPTH; i++) begin
      drop_shift[i] = cancel_drop & (head_go ? drop_below[i+1] : drop_below[i]);
      if (head_go && drop_shift[i]) begin
        queue_valid_next[i] = grow_valid[i+2];
        queue_entry_next[i] = grow_entry[i+2];
        queue_match_next[i] = grow_match[i+2];
      end else if (head_go || drop_shift[i]) begin
        queue_valid_next[i] = grow_valid[i+1];
        queue_entry_next[i] = grow_entry[i+1];
        queue_match_next[i] = grow_match[i+1];
      end else begin
        queue_valid_next[i] = grow_valid[i];
        queue_entry_next[i] = grow_entry[i];
        queue_match_next[i] = grow_match[i];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_valid <= '0;
    end else begin
      queue_valid <= queue_valid_next;
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < DEPTH; i++) begin
      queue_entry[i] <= queue_entry_next[i];
    end
    queue_match <= queue_match_next & queue_valid_next;
  end

  // payload read
  // a read starts on room alone, and if its data then finds both staging slots full the word is read
  // again once room returns
  assign read_push = read_pending & erd_room;
  assign read_fail = read_pending & ~erd_room;
  assign replay_go = stuck & erd_room;
  assign head_go = ~stuck & queue_valid[0] & erd_room;

  assign pay_ren = replay_go | head_go;
  assign pay_raddr = stuck ? stuck_entry : queue_entry[0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_pending <= 1'b0;
      stuck <= 1'b0;
    end else begin
      read_pending <= pay_ren;
      stuck <= read_fail | (stuck & ~replay_go);
    end
  end

  always_ff @(posedge clk) begin
    read_entry <= pay_raddr;
    if (read_fail) begin
      stuck_entry <= read_entry;
    end
  end

  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      head_select[i] = queue_entry[0] == ENTRY_W'(i);
    end
  end

  assign read_start = {DEPTH{head_go}} & head_select;

  // erd channel
  assign erd_push = direct | read_push;
  assign erd_push_data = read_pending ? pay_rdata : {class4, txn4, line4};

  rmp_egress #(
    .WIDTH(ERD_W)
  ) u_erd (
    .clk(clk),
    .rst_n(rst_n),
    .port_enable(port_enable),
    .push(erd_push),
    .push_data(erd_push_data),
    .room(erd_room),
    .port_valid(erd_valid),
    .port_data(erd_data),
    .port_ready(erd_ready),
    .sent(erd_sent)
  );

  // entries held by the erd channel, oldest first
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mirror_write <= '0;
      mirror_read <= '0;
    end else begin
      mirror_write <= mirror_write + {1'b0, erd_push};
      mirror_read <= mirror_read + {1'b0, erd_sent};
    end
  end

  assign mirror_push_entry = read_pending ? read_entry : alloc_index;

  always_ff @(posedge clk) begin
    if (erd_push) begin
      mirror_entry[mirror_write] <= mirror_push_entry;
    end
  end

  // the head is kept in a register, decoded a cycle early, to keep the entry decode off the handshake path
  assign mirror_read_next = mirror_read + {1'b0, erd_sent};
  assign mirror_head_next = (erd_push && mirror_write == mirror_read_next) ? mirror_push_entry : mirror_entry[mirror_read_next];

  always_ff @(posedge clk) begin
    mirror_head <= mirror_head_next;
    for (int i = 0; i < DEPTH; i++) begin
      sent_select[i] <= mirror_head_next == ENTRY_W'(i);
    end
  end

  assign erd_done = {DEPTH{erd_sent}} & sent_select;
  assign sent_cancelled = |(sent_select & cancelled);

  // cancel queue, due at the outcome or at the read's handshake
  assign cancel_push_sent = erd_sent & sent_cancelled;
  assign cancel_push_outcome = cancel_now;
  assign cancel_write_next = wrap_add(cancel_write, {1'b0, cancel_push_sent});

  always_ff @(posedge clk) begin
    for (int i = 0; i < DEPTH; i++) begin
      if (cancel_push_sent && cancel_write == ENTRY_W'(i)) begin
        cancel_entry[i] <= mirror_head;
      end
      if (cancel_push_outcome && cancel_write_next == ENTRY_W'(i)) begin
        cancel_entry[i] <= outcome_entry;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cancel_write <= '0;
      cancel_issue <= '0;
      cancel_retire <= '0;
      cancel_due <= '0;
      cancel_held <= '0;
    end else begin
      cancel_write <= wrap_add(cancel_write, 2'(cancel_push_sent) + 2'(cancel_push_outcome));
      cancel_issue <= cancel_issue_next;
      cancel_retire <= wrap_add(cancel_retire, {1'b0, erc_sent});
      cancel_due <= cancel_due + ENTRY_W'(cancel_push_sent) + ENTRY_W'(cancel_push_outcome) - ENTRY_W'(erc_push);
      cancel_held <= cancel_held + ENTRY_W'(cancel_push_sent) + ENTRY_W'(cancel_push_outcome) - ENTRY_W'(erc_sent);
    end
  end

  // the entry at the issue pointer is fetched a cycle ahead, with a bypass of this cycle's writes
  assign cancel_issue_next = wrap_add(cancel_issue, {1'b0, erc_push});

  always_comb begin
    retire_index = cancel_at(cancel_retire);
  end

  always_comb begin
    issue_index_next = cancel_at(cancel_issue_next);
    if (cancel_push_sent && cancel_write == cancel_issue_next) begin
      issue_index_next = mirror_head;
    end
    if (cancel_push_outcome && cancel_write_next == cancel_issue_next) begin
      issue_index_next = outcome_entry;
    end
  end

  always_ff @(posedge clk) begin
    issue_index <= issue_index_next;
  end

  always_comb begin
    issue_txn = '0;
    for (int i = 0; i < DEPTH; i++) begin
      issue_select[i] = issue_index == ENTRY_W'(i);
      issue_txn = issue_txn | ({TXN_W{issue_select[i]}} & entry_txn[i]);
      retire_select[i] = retire_index == ENTRY_W'(i);
    end
  end

  assign erc_push = (cancel_due != '0) & erc_room;

  rmp_egress #(
    .WIDTH(ERC_W)
  ) u_erc (
    .clk(clk),
    .rst_n(rst_n),
    .port_enable(port_enable),
    .push(erc_push),
    .push_data(issue_txn),
    .room(erc_room),
    .port_valid(erc_valid),
    .port_data(erc_data),
    .port_ready(erc_ready),
    .sent(erc_sent)
  );

  assign erc_done = {DEPTH{erc_sent}} & retire_select;

  // entry state
  assign release_entry = (outcome_select & {DEPTH{outcome_release}}) | (erd_done & merged) | erc_done;
  assign merge_set = outcome_select & {DEPTH{merge_mark}};
  assign cancel_set = outcome_select & {DEPTH{cancel_owed | cancel_now}};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      live <= '0;
      presented <= '0;
      accepted <= '0;
      merged <= '0;
      cancelled <= '0;
    end else begin
      live <= alloc_select | (live & ~release_entry);
      presented <= (alloc_select & {DEPTH{direct}}) | ((presented | read_start) & ~release_entry);
      accepted <= (accepted | erd_done) & ~release_entry;
      merged <= (merged | merge_set) & ~release_entry;
      cancelled <= (cancelled | cancel_set) & ~release_entry;
    end
  end

  // the lowest free entry is loaded whether or not it allocates, to keep alloc off this wide enable
  always_ff @(posedge clk) begin
    for (int i = 0; i < DEPTH; i++) begin
      if (valid4 && lowest_free[i]) begin
        entry_line[i] <= line4;
        entry_txn[i] <= txn4;
      end
    end
  end

  // live entry count
  assign outcome_release = merge_free | cancel_drop;
  assign sent_release = erd_sent & |(sent_select & merged);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      live_total <= '0;
    end else begin
      live_total <= live_total + ENTRY_W'(alloc) - ENTRY_W'(outcome_release) - ENTRY_W'(sent_release)
                    - ENTRY_W'(erc_sent);
    end
  end

  assign live_count = live_total;
  assign bad_outcome = bad_q;
  assign cancel_sent = erc_sent;

  // a lookup never reuses the txn_id of an entry still waiting for its outcome
  txn_id_unique: assert property (@(posedge clk) disable iff (!rst_n)
    !req_valid || (txn_match & live & ~merged & ~cancelled & ~({DEPTH{out_valid}} & incoming_select)
                   & ~({DEPTH{outcome_valid}} & outcome_select)) == '0);

  issue_index_current: assert property (@(posedge clk) disable iff (!rst_n)
    !erc_push || (issue_select & live & cancelled & accepted) != '0);

  // one cancel per entry, held from due until accepted on erc
  cancel_count: assert property (@(posedge clk) disable iff (!rst_n)
    $countones(live & cancelled & accepted) == int'(cancel_held));
  cancel_on_open_read: assert property (@(posedge clk) disable iff (!rst_n)
    !cancel_push_sent || (sent_select & accepted) == '0);
  cancel_retire_state: assert property (@(posedge clk) disable iff (!rst_n)
    !erc_sent || (retire_select & ~(live & cancelled & accepted)) == '0);

  // state invariants
  live_total_matches: assert property (@(posedge clk) disable iff (!rst_n)
    $countones(live) == int'(live_total));
  flags_need_live: assert property (@(posedge clk) disable iff (!rst_n)
    (~live & (presented | accepted | merged | cancelled)) == '0);
  accepted_was_presented: assert property (@(posedge clk) disable iff (!rst_n)
    (accepted & ~presented) == '0);
  single_outcome: assert property (@(posedge clk) disable iff (!rst_n)
    (merged & cancelled) == '0);
  queue_holds_queued: assert property (@(posedge clk) disable iff (!rst_n)
    $countones(live & ~presented) == $countones(queue_valid));
  queue_packed: assert property (@(posedge clk) disable iff (!rst_n)
    ((queue_valid >> 1) & ~queue_valid) == '0);
  sent_was_presented: assert property (@(posedge clk) disable iff (!rst_n)
    !erd_sent || (sent_select & ~(live & presented & ~accepted)) == '0);
  alloc_is_free: assert property (@(posedge clk) disable iff (!rst_n)
    (alloc_select & live) == '0);
  read_was_queued: assert property (@(posedge clk) disable iff (!rst_n)
    (read_start & ~(live & ~presented)) == '0);

endmodule
