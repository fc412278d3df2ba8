module mbist_joined_tb;
  timeunit 1ns;
  timeprecision 10ps;

  localparam int MACROS = linosa_rmp_tb_pkg::MACROS;
  localparam logic [3:0] IR_IDCODE = 4'b0010;
  localparam logic [3:0] IR_MBIST_CTRL = 4'b1000;
  localparam logic [3:0] IR_MBIST_STATUS = 4'b1001;
  localparam logic [31:0] IDCODE = 32'h1525_0001;
  localparam longint READY_TIMEOUT = 2000;
  localparam longint DONE_TIMEOUT = 27000;

  logic clk = 1'b0;
  logic tck = 1'b0;
  logic rst_n = 1'b0;
  logic trst_n = 1'b0;
  logic tms = 1'b1;
  logic tdi = 1'b0;
  logic tdo;
  logic req_ready;
  logic ntc_ready;
  logic snp_ready;

  // no traffic, no scan
  linosa_rmp dut (
    .clk(clk),
    .rst_n(rst_n),
    .req_valid(1'b0),
    .req_ready(req_ready),
    .req_data('0),
    .rsp_valid(),
    .rsp_ready(1'b0),
    .rsp_data(),
    .ntc_valid(1'b0),
    .ntc_ready(ntc_ready),
    .ntc_data('0),
    .snp_valid(1'b0),
    .snp_ready(snp_ready),
    .snp_data('0),
    .erd_valid(),
    .erd_ready(1'b0),
    .erd_data(),
    .erc_valid(),
    .erc_ready(1'b0),
    .erc_data(),
    .tck(tck),
    .tms(tms),
    .tdi(tdi),
    .tdo(tdo),
    .trst_n(trst_n),
    .scan_en(1'b0),
    .scan_mode(1'b0),
    .scan_in('0),
    .scan_out()
  );

  // clk at 1.0 GHz, tck at 50 MHz with its phase offset, since the two are asynchronous
  always #0.5 clk = ~clk;

  initial begin
    #3.37;
    forever begin
      #10.0;
      tck = ~tck;
    end
  end

  longint cycle = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // tms and tdi change at the falling edge of tck, tdo is sampled at the rising edge
  task automatic tap_step(bit tms_value, bit tdi_value, output bit tdo_value);
    @(negedge tck);
    tms = tms_value;
    tdi = tdi_value;
    @(posedge tck);
    tdo_value = tdo;
  endtask

  task automatic tap_reset();
    bit unused;
    repeat (5) begin
      tap_step(1'b1, 1'b0, unused);
    end
    tap_step(1'b0, 1'b0, unused);
  endtask

  // from Run-Test/Idle through Capture, Shift and Update back to Run-Test/Idle
  task automatic tap_scan(bit instruction, int length, logic [63:0] data_in, output logic [63:0] data_out,
                          output longint capture_cycle, output longint update_cycle);
    bit bit_out;
    data_out = '0;
    tap_step(1'b1, 1'b0, bit_out);
    if (instruction) begin
      tap_step(1'b1, 1'b0, bit_out);
    end
    tap_step(1'b0, 1'b0, bit_out);
    tap_step(1'b0, 1'b0, bit_out);
    capture_cycle = cycle;
    for (int i = 0; i < length; i++) begin
      tap_step(i == length - 1, data_in[i], bit_out);
      data_out[i] = bit_out;
    end
    tap_step(1'b1, 1'b0, bit_out);
    @(negedge tck);
    update_cycle = cycle;
    tms = 1'b0;
    @(posedge tck);
  endtask

  task automatic tap_instruction(logic [3:0] instruction);
    logic [63:0] out;
    longint capture;
    longint update;
    tap_scan(1'b1, 4, 64'(instruction), out, capture, update);
    if (out[3:0] !== 4'b0001) begin
      $display("instruction register captured %b, expected 0001", out[3:0]);
      $fatal(1);
    end
  endtask

  task automatic tap_dr(int length, logic [63:0] data_in, output logic [63:0] data_out,
                        output longint capture_cycle, output longint update_cycle);
    tap_scan(1'b0, length, data_in, data_out, capture_cycle, update_cycle);
  endtask

  // stuck-at cell from the plusargs
  initial begin
    int macro;
    int address;
    int data_bit;
    int value;
    if ($value$plusargs("fault_macro=%d", macro)) begin
      if (!$value$plusargs("fault_address=%d", address) || !$value$plusargs("fault_bit=%d", data_bit)
          || !$value$plusargs("fault_value=%d", value) || macro < 0 || macro >= MACROS) begin
        $fatal(1, "fault_macro needs fault_address, fault_bit and fault_value");
      end
      linosa_rmp_tb_pkg::fault_address[macro] = address;
      linosa_rmp_tb_pkg::fault_bit[macro] = data_bit;
      linosa_rmp_tb_pkg::fault_value[macro] = value[0];
      linosa_rmp_tb_pkg::fault_mask[macro] = 1'b1;
      $display("fault macro %0d address %0d bit %0d stuck at %0d", macro, address, data_bit, value);
    end
  end

  initial begin
    logic [63:0] out;
    longint capture;
    longint update;
    longint start;
    longint released;

    // resets
    repeat (8) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    released = cycle;
    @(negedge tck);
    #3.0;
    trst_n = 1'b1;
    wait (req_ready === 1'b1 && ntc_ready === 1'b1 && snp_ready === 1'b1 || cycle > released + READY_TIMEOUT);
    if (req_ready !== 1'b1) begin
      $fatal(1, "readies not high %0d cycles after rst_n", cycle - released);
    end
    $display("readies %0d cycles after rst_n", cycle - released);

    // tap
    tap_reset();
    tap_dr(32, 64'h0, out, capture, update);
    $display("idcode %h", out[31:0]);
    if (out[31:0] !== IDCODE) begin
      $fatal(1, "IDCODE reads %h, expected %h", out[31:0], IDCODE);
    end

    // full test from Update-DR
    tap_instruction(IR_MBIST_CTRL);
    linosa_rmp_tb_pkg::clear_record();
    linosa_rmp_tb_pkg::recording = 1'b1;
    tap_dr(3, 64'b001, out, capture, start);
    $display("mbist_ctrl before start %b", out[2:0]);

    // poll done with one-bit scans
    tap_instruction(IR_MBIST_STATUS);
    do begin
      tap_dr(1, 64'h0, out, capture, update);
    end while (out[0] !== 1'b1 && capture - start < DONE_TIMEOUT);
    linosa_rmp_tb_pkg::recording = 1'b0;
    if (out[0] !== 1'b1) begin
      $fatal(1, "done not read %0d cycles after the start", capture - start);
    end
    $display("mbist cycles %0d", capture - start);

    // status and fail map
    tap_dr(23, 64'h0, out, capture, update);
    $display("mbist status %h", out[22:0]);
    for (int id = 0; id < MACROS; id++) begin
      $display("macro %0d registered %0d reads %0d writes %0d fail %0d", id, linosa_rmp_tb_pkg::registered[id],
               linosa_rmp_tb_pkg::reads[id], linosa_rmp_tb_pkg::writes[id], out[id + 1]);
    end
    $display("cycles %0d", cycle);
    $finish;
  end

endmodule
