module rmp_mbist
  import rmp_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic result_rst_n,
  input  logic start_tck,
  input  logic [1:0] algorithm_tck,
  output logic func_hold,
  input  logic [NUM_BANKS-1:0] init_done,
  output logic bist_active,
  output logic bist_read,
  output logic bist_write,
  output logic [BIST_ADDR_W-1:0] bist_addr,
  output logic [BIST_BG_W-1:0] bist_background,
  output logic bist_invert,
  output logic bist_checkerboard,
  output logic bist_clear,
  output logic done
);

  localparam logic [BIST_ADDR_W-1:0] ADDR_FIRST = '0;
  localparam logic [BIST_ADDR_W-1:0] ADDR_LAST = '1;
  localparam logic [BIST_BG_W-1:0] BACKGROUND_LAST = '1;
  localparam logic [1:0] DRAIN_CYCLES = 2'd3;

  typedef enum logic [2:0] {
    IDLE,
    SETUP,
    RUN,
    DRAIN,
    RELEASE,
    SWEEP
  } state_t;

  state_t state;
  logic start_sync;
  logic start_last;
  logic start_edge;
  logic [1:0] algorithm;
  logic [2:0] element;
  logic [2:0] element_next;
  logic [1:0] drain_count;
  logic sweep_cleared;
  logic pair;
  logic descending;
  logic descending_next;
  logic address_last;
  logic op_last;
  logic element_last;
  logic pass_last;
  logic sequence_end;
  logic drain_end;
  logic test_start;
  logic test_end;

  // first operation of an element as {read, write, invert}
  function automatic logic [2:0] first_op(input logic checkerboard, input logic [2:0] index);
    if (checkerboard) begin
      first_op = {index[0], !index[0], index[1]};
    end else begin
      first_op = {index != 3'd0, index == 3'd0, index == 3'd2 || index == 3'd4};
    end
  endfunction

  // start crossing
  // the synchronizer has no reset because a cleared stage would read as a rising start once rst_n
  // is released with start still at 1.
  rmp_sync #(
    .WIDTH(1)
  ) u_start_sync (
    .clk(clk),
    .rst_n(1'b1),
    .d(start_tck),
    .q(start_sync)
  );

  assign start_edge = start_sync && !start_last;

  // march c- elements 0 to 5, checkerboard elements 0 to 3
  assign pair = !bist_checkerboard && element >= 3'd1 && element <= 3'd4;
  assign descending = !bist_checkerboard && (element == 3'd3 || element == 3'd4);
  assign element_next = element + 3'd1;
  assign descending_next = !bist_checkerboard && (element_next == 3'd3 || element_next == 3'd4);
  assign address_last = descending ? bist_addr == ADDR_FIRST : bist_addr == ADDR_LAST;
  assign op_last = !pair || bist_write;
  assign element_last = bist_checkerboard ? element == 3'd3 : element == 3'd5;
  assign pass_last = bist_checkerboard || (bist_background == BACKGROUND_LAST && algorithm == 2'd1);
  assign sequence_end = op_last && address_last && element_last && pass_last;
  assign drain_end = state == DRAIN && drain_count == DRAIN_CYCLES - 2'd1;
  assign test_start = state == IDLE && start_edge;
  assign test_end = state == SWEEP && sweep_cleared && init_done == '1;

  // test control
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      start_last <= 1'b1;
      algorithm <= '0;
      func_hold <= 1'b0;
      drain_count <= '0;
      sweep_cleared <= 1'b0;
    end else begin
      start_last <= start_sync;

      if (state != IDLE && init_done == '0) begin
        sweep_cleared <= 1'b1;
      end

      unique case (state)
        IDLE: begin
          if (test_start) begin
            state <= SETUP;
            algorithm <= algorithm_tck;
            func_hold <= 1'b1;
            sweep_cleared <= 1'b0;
          end
        end
        SETUP: begin
          state <= RUN;
        end
        RUN: begin
          drain_count <= '0;
          if (sequence_end) begin
            state <= DRAIN;
          end
        end
        DRAIN: begin
          drain_count <= drain_count + 2'd1;
          if (drain_end) begin
            state <= RELEASE;
          end
        end
        RELEASE: begin
          state <= SWEEP;
          func_hold <= 1'b0;
        end
        SWEEP: begin
          if (test_end) begin
            state <= IDLE;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // test result, kept through rst_n while the TAP is out of reset
  always_ff @(posedge clk) begin
    if (!result_rst_n) begin
      done <= 1'b0;
    end else if (rst_n && test_start) begin
      done <= 1'b0;
    end else if (rst_n && test_end) begin
      done <= 1'b1;
    end
  end

  // command sequencer
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bist_active <= 1'b0;
      bist_read <= 1'b0;
      bist_write <= 1'b0;
      bist_addr <= '0;
      bist_background <= '0;
      bist_invert <= 1'b0;
      bist_checkerboard <= 1'b0;
      bist_clear <= 1'b0;
      element <= '0;
    end else begin
      bist_clear <= 1'b0;

      if (state == SETUP) begin
        bist_active <= 1'b1;
        bist_clear <= 1'b1;
        bist_read <= 1'b0;
        bist_write <= 1'b1;
        bist_addr <= ADDR_FIRST;
        bist_background <= '0;
        bist_invert <= 1'b0;
        bist_checkerboard <= algorithm == 2'd2;
        element <= '0;
      end else if (state == RUN) begin
        if (!op_last) begin
          bist_read <= 1'b0;
          bist_write <= 1'b1;
          bist_invert <= !bist_invert;
        end else if (!address_last) begin
          bist_addr <= descending ? bist_addr - 1'b1 : bist_addr + 1'b1;
          {bist_read, bist_write, bist_invert} <= first_op(bist_checkerboard, element);
        end else if (!element_last) begin
          element <= element_next;
          bist_addr <= descending_next ? ADDR_LAST : ADDR_FIRST;
          {bist_read, bist_write, bist_invert} <= first_op(bist_checkerboard, element_next);
        end else if (!pass_last) begin
          element <= '0;
          bist_addr <= ADDR_FIRST;
          bist_read <= 1'b0;
          bist_write <= 1'b1;
          bist_invert <= 1'b0;
          if (bist_background == BACKGROUND_LAST) begin
            bist_background <= '0;
            bist_checkerboard <= 1'b1;
          end else begin
            bist_background <= bist_background + 1'b1;
          end
        end else begin
          bist_read <= 1'b0;
          bist_write <= 1'b0;
        end
      end else if (drain_end) begin
        bist_active <= 1'b0;
      end
    end
  end

  // command checks
  a_one_op: assert property (@(posedge clk) disable iff (!rst_n) !(bist_read && bist_write));
  a_op_active: assert property (@(posedge clk) disable iff (!rst_n) bist_active || !(bist_read || bist_write));
  a_active_held: assert property (@(posedge clk) disable iff (!rst_n) func_hold || !bist_active);
  a_done_free: assert property (@(posedge clk) disable iff (!rst_n) !(done && func_hold));

endmodule
