  // one process drives the tap, so each scan sequence is elaborated once
  localparam int TAP_NONE = 0;
  localparam int TAP_RESET = 1;
  localparam int TAP_TRST = 2;
  localparam int TAP_IR = 3;
  localparam int TAP_DR = 4;
  localparam int TAP_POLL = 5;

  int tap_command = TAP_NONE;
  int tap_length;
  logic [63:0] tap_in;
  logic [63:0] tap_out;
  longint tap_update_cycle;
  longint tap_capture_cycle;
  longint tap_poll_limit;
  int tap_pause_at = -1;

  // tms and tdi change at the falling edge of tck, tdo is sampled at the rising edge
  task automatic tap_step(bit tms_value, bit tdi_value, output bit tdo_value);
    @(negedge tck);
    tms = tms_value;
    tdi = tdi_value;
    @(posedge tck);
    tdo_value = tdo;
  endtask

  initial begin
    bit bit_out;
    forever begin
      wait (tap_command != TAP_NONE);
      tap_out = '0;
      case (tap_command)
        TAP_RESET: begin
          for (int i = 0; i < 7; i++) begin
            tap_step(i < 6, 1'b0, bit_out);
          end
        end
        TAP_TRST: begin
          @(negedge tck);
          #3.1;
          trst_n = 1'b0;
          tms = 1'b1;
          repeat (2) @(negedge tck);
          #2.3;
          trst_n = 1'b1;
          tap_step(1'b1, 1'b0, bit_out);
          tap_step(1'b0, 1'b0, bit_out);
        end
        TAP_IR, TAP_DR: begin
          // from Run-Test/Idle through Capture, Shift and Update back to Run-Test/Idle, with an
          // optional Pause after bit tap_pause_at, or no Shift at all for a length of 0
          tap_step(1'b1, 1'b0, bit_out);
          if (tap_command == TAP_IR) begin
            tap_step(1'b1, 1'b0, bit_out);
          end
          tap_step(1'b0, 1'b0, bit_out);
          tap_step(tap_length == 0, 1'b0, bit_out);
          tap_capture_cycle = cycle;
          for (int i = 0; i < tap_length; i++) begin
            tap_step(i == tap_length - 1 || i == tap_pause_at, tap_in[i], bit_out);
            tap_out[i] = bit_out;
            if (i == tap_pause_at) begin
              tap_step(1'b0, 1'b0, bit_out);
              tap_step(1'b0, 1'b0, bit_out);
              tap_step(1'b1, 1'b0, bit_out);
              if (i != tap_length - 1) begin
                tap_step(1'b0, 1'b0, bit_out);
              end
            end
          end
          tap_pause_at = -1;
          tap_step(1'b1, 1'b0, bit_out);
          @(negedge tck);
          tap_update_cycle = cycle;
          if (arm_on_update && tap_command == TAP_DR) begin
            mbist_armed = 1'b1;
            mbist_armed_cycle = cycle;
            tap_update_cycle_start = cycle;
            arm_on_update = 1'b0;
          end
          tms = 1'b0;
          @(posedge tck);
        end
        TAP_POLL: begin
          // a one-bit scan of the register selected, repeated until bit 0 reads 1
          while (1'b1) begin
            tap_step(1'b1, 1'b0, bit_out);
            tap_step(1'b0, 1'b0, bit_out);
            tap_step(1'b0, 1'b0, bit_out);
            tap_capture_cycle = cycle;
            tap_step(1'b1, 1'b0, bit_out);
            tap_out[0] = bit_out;
            tap_step(1'b1, 1'b0, bit_out);
            tap_step(1'b0, 1'b0, bit_out);
            if (tap_out[0] || cycle > tap_poll_limit) begin
              break;
            end
          end
        end
        default: ;
      endcase
      tap_command = TAP_NONE;
    end
  end

  task automatic tap_run(int command, int length, logic [63:0] data_in, output logic [63:0] data_out);
    tap_length = length;
    tap_in = data_in;
    tap_command = command;
    wait (tap_command == TAP_NONE);
    data_out = tap_out;
  endtask

  task automatic tap_reset();
    logic [63:0] out;
    tap_run(TAP_RESET, 0, '0, out);
  endtask

  task automatic tap_trst_pulse();
    logic [63:0] out;
    tap_run(TAP_TRST, 0, '0, out);
  endtask

  task automatic tap_dr(int length, logic [63:0] data_in, output logic [63:0] data_out);
    tap_run(TAP_DR, length, data_in, data_out);
  endtask

  task automatic tap_instruction(logic [IR_W-1:0] instruction);
    logic [63:0] out;
    tap_run(TAP_IR, IR_W, 64'(instruction), out);
    if (out[IR_W-1:0] !== 4'b0001) begin
      fail($sformatf("instruction register captured %b, expected 0001", out[IR_W-1:0]));
    end
  endtask

  task automatic tap_check_idcode();
    logic [63:0] out;
    tap_dr(32, 64'h0, out);
    if (out[31:0] !== IDCODE) begin
      fail($sformatf("IDCODE reads %h, expected %h", out[31:0], IDCODE));
    end
  endtask

  task automatic tap_check_bypass();
    logic [63:0] out;
    tap_instruction(IR_BYPASS);
    tap_dr(9, 64'h0000_0000_0000_01A5, out);
    if (out[8:0] !== 9'h14A) begin
      fail($sformatf("BYPASS returned %h for %h, expected a one-bit delay", out[8:0], 9'h1A5));
    end
    for (int code = 0; code < 16; code++) begin
      if (code == IR_IDCODE || code == IR_MBIST_CTRL || code == IR_MBIST_STATUS || code == IR_BYPASS) begin
        continue;
      end
      tap_instruction(4'(code));
      tap_dr(9, 64'h0000_0000_0000_00F3, out);
      if (out[8:0] !== 9'h1E6) begin
        fail($sformatf("unused instruction %b returned %h, expected the bypass register", 4'(code), out[8:0]));
      end
    end
  endtask

  task automatic tap_read_status(output logic [22:0] status);
    logic [63:0] out;
    tap_dr(23, 64'h0, out);
    status = out[22:0];
  endtask

  task automatic tap_poll_done(longint limit_cycles, longint start_cycle, output bit done,
                               output longint capture_cycle);
    logic [63:0] out;
    tap_poll_limit = start_cycle + limit_cycles;
    tap_run(TAP_POLL, 1, '0, out);
    done = out[0];
    capture_cycle = tap_capture_cycle;
  endtask

  // pause and exit states, and a capture that goes straight to update
  task automatic tap_state_walk();
    logic [63:0] out;
    tap_instruction(IR_IDCODE);
    tap_pause_at = 9;
    tap_dr(32, 64'h0, out);
    if (out[31:0] !== IDCODE) begin
      fail($sformatf("IDCODE reads %h across Pause-DR", out[31:0]));
    end
    tap_pause_at = 1;
    tap_run(TAP_IR, IR_W, 64'(IR_MBIST_CTRL), out);
    if (out[IR_W-1:0] !== 4'b0001) begin
      fail($sformatf("instruction register captured %b across Pause-IR", out[IR_W-1:0]));
    end
    tap_pause_at = 2;
    tap_dr(3, 64'h6, out);
    tap_dr(0, 64'h0, out);
    tap_dr(3, 64'h0, out);
    if (out[2:0] !== 3'b110) begin
      fail($sformatf("MBIST_CTRL reads %b after a pause at its last bit and an empty scan, expected 110", out[2:0]));
    end
    tap_pause_at = 3;
    tap_run(TAP_IR, IR_W, 64'(IR_IDCODE), out);
    tap_check_idcode();
    // an empty instruction scan loads the captured 0001, which selects the bypass register
    tap_run(TAP_IR, 0, 64'h0, out);
    tap_dr(9, 64'h0000_0000_0000_01A5, out);
    if (out[8:0] !== 9'h14A) begin
      fail($sformatf("an empty instruction scan left %h, expected the bypass register", out[8:0]));
    end
  endtask
