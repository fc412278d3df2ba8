module rmp_ingress #(
  parameter int WIDTH = 72
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             port_enable,
  input  logic             ready_enable,
  input  logic             port_valid,
  input  logic [WIDTH-1:0] port_data,
  output logic             port_ready,
  output logic             head_valid,
  output logic [WIDTH-1:0] head_data,
  input  logic             pop
);

  logic             ready_q;
  logic             spare_valid_q;
  logic [WIDTH-1:0] spare_q;
  logic             push;
  logic             head_free;
  logic             head_load;
  logic             spare_load;
  logic             head_valid_next;
  logic             spare_valid_next;

  assign port_ready = ready_q & port_enable;
  assign push = port_valid & port_ready;

  // The data registers load whenever they are the write target, so port_valid only reaches the valid flops.
  assign head_free = ~head_valid | pop;
  assign head_load = head_free;
  assign spare_load = spare_valid_q ~^ head_free;
  assign head_valid_next = ~head_free | spare_valid_q | push;
  assign spare_valid_next = head_free ? (spare_valid_q & push) : (spare_valid_q | push);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
      spare_valid_q <= 1'b0;
      ready_q <= 1'b0;
    end else begin
      head_valid <= head_valid_next;
      spare_valid_q <= spare_valid_next;
      ready_q <= ready_enable & ~spare_valid_next;
    end
  end

  always_ff @(posedge clk) begin
    if (head_load) begin
      head_data <= spare_valid_q ? spare_q : port_data;
    end
  end

  always_ff @(posedge clk) begin
    if (spare_load) begin
      spare_q <= port_data;
    end
  end

  no_overflow: assert property (@(posedge clk) disable iff (!rst_n) !push || !(head_valid && spare_valid_q && !pop));
  no_empty_pop: assert property (@(posedge clk) disable iff (!rst_n) !pop || head_valid);

endmodule
