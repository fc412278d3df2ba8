module rmp_egress #(
  parameter int WIDTH = 16
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             port_enable,
  input  logic             push,
  input  logic [WIDTH-1:0] push_data,
  output logic             room,
  output logic             port_valid,
  output logic [WIDTH-1:0] port_data,
  input  logic             port_ready,
  output logic             sent
);

  logic             out_valid;
  logic [WIDTH-1:0] out_data;
  logic [1:0]       slot_valid;
  logic [WIDTH-1:0] slot_data [2];
  logic             head;
  logic             tail;
  logic             room_q;
  logic             sent_q;

  logic             head_valid;
  logic [WIDTH-1:0] head_data;
  logic             transfer;
  logic             load;
  logic             take;
  logic [1:0]       slot_valid_next;
  logic             head_next;
  logic             tail_next;

  // staged head, from flops only
  assign head_valid = slot_valid[head];
  assign head_data = slot_data[head];

  // port_ready reaches the hold mux and the control flops alone
  assign transfer = out_valid & port_enable & port_ready;
  assign load = ~out_valid | transfer;
  assign take = load & head_valid;

  // staging slots
  always_comb begin
    slot_valid_next = slot_valid;
    if (take) begin
      slot_valid_next[head] = 1'b0;
    end
    if (push) begin
      slot_valid_next[tail] = 1'b1;
    end
  end

  assign head_next = head ^ take;
  assign tail_next = tail ^ push;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_valid <= '0;
      head <= 1'b0;
      tail <= 1'b0;
      room_q <= 1'b1;
    end else begin
      slot_valid <= slot_valid_next;
      head <= head_next;
      tail <= tail_next;
      room_q <= ~slot_valid_next[tail_next];
    end
  end

  // the free tail slot loads every cycle, so push stays off the data enables
  always_ff @(posedge clk) begin
    if (room_q && !tail) begin
      slot_data[0] <= push_data;
    end
    if (room_q && tail) begin
      slot_data[1] <= push_data;
    end
  end

  // output register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      sent_q <= 1'b0;
    end else begin
      if (load) begin
        out_valid <= head_valid;
      end
      sent_q <= transfer;
    end
  end

  always_ff @(posedge clk) begin
    if (take) begin
      out_data <= head_data;
    end
  end

  assign room = room_q;
  assign port_valid = out_valid & port_enable;
  assign port_data = out_data;
  assign sent = sent_q;

  // push only into a free slot
  push_into_room: assert property (@(posedge clk) disable iff (!rst_n) !push || room_q);

  // room mirrors the tail slot
  room_matches_slots: assert property (@(posedge clk) disable iff (!rst_n) room_q == !slot_valid[tail]);

endmodule
