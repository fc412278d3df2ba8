module rmp_tap
  import rmp_pkg::*;
(
  input  logic tck,
  input  logic trst_n,
  input  logic tms,
  input  logic tdi,
  output logic tdo,
  output logic mbist_start,
  output logic [1:0] mbist_algorithm,
  input  logic mbist_done,
  input  logic [NUM_MACROS-1:0] mbist_fail
);

  localparam int STATUS_W = NUM_MACROS + 1;

  // state codes as in IEEE 1149.1
  localparam logic [3:0] EXIT2_DR = 4'h0;
  localparam logic [3:0] EXIT1_DR = 4'h1;
  localparam logic [3:0] SHIFT_DR = 4'h2;
  localparam logic [3:0] PAUSE_DR = 4'h3;
  localparam logic [3:0] SELECT_IR = 4'h4;
  localparam logic [3:0] UPDATE_DR = 4'h5;
  localparam logic [3:0] CAPTURE_DR = 4'h6;
  localparam logic [3:0] SELECT_DR = 4'h7;
  localparam logic [3:0] EXIT2_IR = 4'h8;
  localparam logic [3:0] EXIT1_IR = 4'h9;
  localparam logic [3:0] SHIFT_IR = 4'ha;
  localparam logic [3:0] PAUSE_IR = 4'hb;
  localparam logic [3:0] RUN_IDLE = 4'hc;
  localparam logic [3:0] UPDATE_IR = 4'hd;
  localparam logic [3:0] CAPTURE_IR = 4'he;
  localparam logic [3:0] LOGIC_RESET = 4'hf;

  logic [3:0] state;
  logic [3:0] state_next;
  logic [IR_W-1:0] ir_shift;
  logic [IR_W-1:0] instruction;
  logic [31:0] dr_shift;
  logic [2:0] control;
  logic [STATUS_W-1:0] status_copy;
  logic done_sync;
  logic done_last;
  logic done_rise;
  logic [1:0] settle;
  logic start_seen;
  logic start_rise;

  // controller
  always_comb begin
    unique case (state)
      LOGIC_RESET: state_next = tms ? LOGIC_RESET : RUN_IDLE;
      RUN_IDLE: state_next = tms ? SELECT_DR : RUN_IDLE;
      SELECT_DR: state_next = tms ? SELECT_IR : CAPTURE_DR;
      CAPTURE_DR: state_next = tms ? EXIT1_DR : SHIFT_DR;
      SHIFT_DR: state_next = tms ? EXIT1_DR : SHIFT_DR;
      EXIT1_DR: state_next = tms ? UPDATE_DR : PAUSE_DR;
      PAUSE_DR: state_next = tms ? EXIT2_DR : PAUSE_DR;
      EXIT2_DR: state_next = tms ? UPDATE_DR : SHIFT_DR;
      UPDATE_DR: state_next = tms ? SELECT_DR : RUN_IDLE;
      SELECT_IR: state_next = tms ? LOGIC_RESET : CAPTURE_IR;
      CAPTURE_IR: state_next = tms ? EXIT1_IR : SHIFT_IR;
      SHIFT_IR: state_next = tms ? EXIT1_IR : SHIFT_IR;
      EXIT1_IR: state_next = tms ? UPDATE_IR : PAUSE_IR;
      PAUSE_IR: state_next = tms ? EXIT2_IR : PAUSE_IR;
      EXIT2_IR: state_next = tms ? UPDATE_IR : SHIFT_IR;
      UPDATE_IR: state_next = tms ? SELECT_DR : RUN_IDLE;
      default: state_next = LOGIC_RESET;
    endcase
  end

  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      state <= LOGIC_RESET;
    end else begin
      state <= state_next;
    end
  end

  // instruction register
  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      ir_shift <= '0;
    end else if (state == CAPTURE_IR) begin
      ir_shift <= 4'b0001;
    end else if (state == SHIFT_IR) begin
      ir_shift <= {tdi, ir_shift[IR_W-1:1]};
    end
  end

  always_ff @(negedge tck or negedge trst_n) begin
    if (!trst_n) begin
      instruction <= IR_IDCODE;
    end else if (state == LOGIC_RESET) begin
      instruction <= IR_IDCODE;
    end else if (state == UPDATE_IR) begin
      instruction <= ir_shift;
    end
  end

  // data registers share one shift path
  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      dr_shift <= '0;
    end else if (state == CAPTURE_DR) begin
      case (instruction)
        IR_IDCODE: dr_shift <= IDCODE;
        IR_MBIST_CTRL: dr_shift <= {29'd0, control};
        IR_MBIST_STATUS: dr_shift <= {{(32 - STATUS_W){1'b0}}, status_copy};
        default: dr_shift <= '0;
      endcase
    end else if (state == SHIFT_DR) begin
      case (instruction)
        IR_IDCODE: dr_shift <= {tdi, dr_shift[31:1]};
        IR_MBIST_CTRL: dr_shift <= {29'd0, tdi, dr_shift[2:1]};
        IR_MBIST_STATUS: dr_shift <= {{(32 - STATUS_W){1'b0}}, tdi, dr_shift[STATUS_W-1:1]};
        default: dr_shift <= {31'd0, tdi};
      endcase
    end
  end

  // mbist control
  always_ff @(negedge tck or negedge trst_n) begin
    if (!trst_n) begin
      control <= '0;
    end else if (state == LOGIC_RESET) begin
      control <= '0;
    end else if (state == UPDATE_DR && instruction == IR_MBIST_CTRL) begin
      control <= dr_shift[2:0];
    end
  end

  assign mbist_start = control[0];
  assign mbist_algorithm = control[2:1];

  // mbist status copy
  rmp_sync #(
    .WIDTH(1)
  ) u_done_sync (
    .clk(tck),
    .rst_n(1'b1),
    .d(mbist_done),
    .q(done_sync)
  );

  // the synchronizer has no reset, so the last-value flop is held at 1 for two edges after trst_n
  // until it holds a real sample. a done that is already high then reads as no new rising edge.
  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      settle <= '0;
      done_last <= 1'b1;
      start_seen <= 1'b0;
    end else begin
      settle <= {settle[0], 1'b1};
      done_last <= settle[1] ? done_sync : 1'b1;
      start_seen <= control[0];
    end
  end

  assign done_rise = done_sync && !done_last;
  assign start_rise = control[0] && !start_seen;

  // fail bits are stable while done is high
  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      status_copy <= '0;
    end else if (done_rise) begin
      status_copy <= {mbist_fail, 1'b1};
    end else if (start_rise) begin
      status_copy <= '0;
    end
  end

  // test data out
  always_ff @(negedge tck or negedge trst_n) begin
    if (!trst_n) begin
      tdo <= 1'b0;
    end else if (state == SHIFT_IR) begin
      tdo <= ir_shift[0];
    end else if (state == SHIFT_DR) begin
      tdo <= dr_shift[0];
    end else begin
      tdo <= 1'b0;
    end
  end

endmodule
