module rmp_config
  import rmp_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  ctrl_write,
  input  logic [2:0]            ctrl_data,
  output logic                  erd_enable,
  output logic [1:0]            erd_class,
  input  logic                  s4_lookup,
  input  logic                  s4_write,
  input  logic                  s4_bad_opcode,
  input  logic [7:0]            s4_addr,
  input  logic                  s4_issued,
  input  logic [ENTRY_W-1:0]    live_count,
  input  logic                  bad_outcome,
  input  logic                  bad_notice,
  input  logic                  cancel_sent,
  output logic [CFG_DATA_W-1:0] read_data
);

  logic                  bad_outcome_q;
  logic                  bad_notice_q;
  logic                  bad_opcode_q;
  logic [CFG_DATA_W-1:0] lookups_q;
  logic [CFG_DATA_W-1:0] early_reads_q;
  logic [CFG_DATA_W-1:0] cancels_q;
  logic                  clear_status;
  logic                  clear_lookups;
  logic                  clear_early_reads;
  logic                  clear_cancels;
  logic [CFG_DATA_W-1:0] status;

  // ctrl, written in cycle 1
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      erd_enable <= 1'b1;
      erd_class <= 2'd0;
    end else if (ctrl_write) begin
      erd_enable <= ctrl_data[0];
      erd_class <= ctrl_data[2:1];
    end
  end

  // Counters and sticky bits change in cycle 4, in request order with the reads.
  assign clear_status = s4_write & (s4_addr == CFG_STATUS);
  assign clear_lookups = s4_write & (s4_addr == CFG_LOOKUPS);
  assign clear_early_reads = s4_write & (s4_addr == CFG_EARLY_READS);
  assign clear_cancels = s4_write & (s4_addr == CFG_CANCELS);

  // sticky status
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bad_outcome_q <= 1'b0;
      bad_notice_q <= 1'b0;
      bad_opcode_q <= 1'b0;
    end else begin
      bad_outcome_q <= bad_outcome | (bad_outcome_q & ~clear_status);
      bad_notice_q <= bad_notice | (bad_notice_q & ~clear_status);
      bad_opcode_q <= s4_bad_opcode | (bad_opcode_q & ~clear_status);
    end
  end

  // event counters
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lookups_q <= '0;
    end else if (clear_lookups) begin
      lookups_q <= '0;
    end else if (s4_lookup) begin
      lookups_q <= lookups_q + 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      early_reads_q <= '0;
    end else if (clear_early_reads) begin
      early_reads_q <= '0;
    end else if (s4_lookup & s4_issued) begin
      early_reads_q <= early_reads_q + 1'b1;
    end
  end

  // a cancel in the cycle of a clear counts after it
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cancels_q <= '0;
    end else if (clear_cancels) begin
      cancels_q <= CFG_DATA_W'(cancel_sent);
    end else if (cancel_sent) begin
      cancels_q <= cancels_q + 1'b1;
    end
  end

  // read, cycle 4
  assign status = {6'd0, bad_opcode_q, bad_notice_q, bad_outcome_q, live_count};

  always_comb begin
    case (s4_addr)
      CFG_CTRL: read_data = {12'd0, erd_class, erd_enable};
      CFG_STATUS: read_data = status;
      CFG_LOOKUPS: read_data = lookups_q;
      CFG_EARLY_READS: read_data = early_reads_q;
      CFG_CANCELS: read_data = cancels_q;
      CFG_ID: read_data = BLOCK_ID;
      default: read_data = '0;
    endcase
  end

endmodule
