module rmp_rsp_queue
  import rmp_pkg::*;
#(
  parameter int DEPTH = 8
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  port_enable,
  input  logic                  reserve,
  output logic                  slot_free,
  input  logic                  s4_lookup,
  input  logic                  s4_read,
  input  logic                  miss,
  input  logic                  hit,
  input  logic                  issued,
  input  logic [1:0]            reason,
  input  logic [ENTRY_W-1:0]    entry,
  input  logic [CFG_DATA_W-1:0] read_data,
  output logic                  rsp_valid,
  output logic [RSP_W-1:0]      rsp_data,
  input  logic                  rsp_ready
);

  localparam int PTR_W = $clog2(DEPTH);
  localparam int COUNT_W = PTR_W + 1;

  logic [RSP_W-1:0]   slots_q [DEPTH];
  logic [PTR_W-1:0]   write_ptr_q;
  logic [PTR_W-1:0]   read_ptr_q;
  logic [COUNT_W-1:0] count_q;
  logic [COUNT_W-1:0] reserved_q;
  logic [COUNT_W-1:0] reserved_next;
  logic               push;
  logic [RSP_W-1:0]   push_data;
  logic               empty;
  logic               bypass;
  logic               write;
  logic               room;
  logic               pop;
  logic               stage;
  logic [RSP_W-1:0]   stage_data;
  logic               sent;

  // response word, cycle 4
  assign push = s4_lookup | s4_read;
  assign push_data = s4_read ? {1'b1, read_data} : {1'b0, miss, hit, issued, reason, 4'd0, entry};

  // An empty queue hands the word straight to the egress registers, so it leaves in cycle 6.
  assign empty = count_q == '0;
  assign bypass = push & empty & room;
  assign write = push & ~bypass;
  assign pop = ~empty & room;
  assign stage = pop | bypass;
  assign stage_data = empty ? push_data : slots_q[read_ptr_q];

  always_ff @(posedge clk) begin
    if (write) begin
      slots_q[write_ptr_q] <= push_data;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_ptr_q <= '0;
      read_ptr_q <= '0;
      count_q <= '0;
    end else begin
      write_ptr_q <= write_ptr_q + PTR_W'(write);
      read_ptr_q <= read_ptr_q + PTR_W'(pop);
      count_q <= count_q + COUNT_W'(write) - COUNT_W'(pop);
    end
  end

  // A slot is held from admission until its word moves to the egress registers.
  assign reserved_next = reserved_q + COUNT_W'(reserve) - COUNT_W'(stage);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reserved_q <= '0;
      slot_free <= 1'b0;
    end else begin
      reserved_q <= reserved_next;
      slot_free <= reserved_next < COUNT_W'(DEPTH);
    end
  end

  rmp_egress #(
    .WIDTH(RSP_W)
  ) u_egress (
    .clk(clk),
    .rst_n(rst_n),
    .port_enable(port_enable),
    .push(stage),
    .push_data(stage_data),
    .room(room),
    .port_valid(rsp_valid),
    .port_data(rsp_data),
    .port_ready(rsp_ready),
    .sent(sent)
  );

  no_overflow: assert property (@(posedge clk) disable iff (!rst_n) !write || count_q < COUNT_W'(DEPTH));
  reserved_slot: assert property (@(posedge clk) disable iff (!rst_n) !reserve || slot_free);
  reserved_bound: assert property (@(posedge clk) disable iff (!rst_n) count_q <= reserved_q);

endmodule
