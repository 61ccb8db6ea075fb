// Test access port

module mrg_tap
  import mrg_pkg::*;
(
  input  logic        tck,
  input  logic        trst_n,
  input  logic        tms,
  input  logic        tdi,
  output logic        tdo,

  // MBIST control and status, tck domain
  output logic        mbist_request,
  input  logic        mbist_acknowledge,
  input  logic [7:0]  mbist_done,
  input  logic [31:0] mbist_fail
);

  typedef enum logic [3:0] {
    TEST_LOGIC_RESET = 4'd0,
    RUN_TEST_IDLE    = 4'd1,
    SELECT_DR        = 4'd2,
    CAPTURE_DR       = 4'd3,
    SHIFT_DR         = 4'd4,
    EXIT1_DR         = 4'd5,
    PAUSE_DR         = 4'd6,
    EXIT2_DR         = 4'd7,
    UPDATE_DR        = 4'd8,
    SELECT_IR        = 4'd9,
    CAPTURE_IR       = 4'd10,
    SHIFT_IR         = 4'd11,
    EXIT1_IR         = 4'd12,
    PAUSE_IR         = 4'd13,
    EXIT2_IR         = 4'd14,
    UPDATE_IR        = 4'd15
  } tap_state_t;

  tap_state_t  state_q;
  tap_state_t  state_next;
  logic [3:0]  ir_q;
  logic [3:0]  ir_shift_q;
  logic [39:0] dr_shift_q;
  logic        tdo_q;
  logic        select_idcode;
  logic        select_control;
  logic        select_status;
  logic        mbist_command;
  logic        mbist_request_q;
  logic        mbist_busy;

  // state machine
  always_comb begin
    case (state_q)
      TEST_LOGIC_RESET: state_next = tms ? TEST_LOGIC_RESET : RUN_TEST_IDLE;
      RUN_TEST_IDLE:    state_next = tms ? SELECT_DR : RUN_TEST_IDLE;
      SELECT_DR:        state_next = tms ? SELECT_IR : CAPTURE_DR;
      CAPTURE_DR:       state_next = tms ? EXIT1_DR : SHIFT_DR;
      SHIFT_DR:         state_next = tms ? EXIT1_DR : SHIFT_DR;
      EXIT1_DR:         state_next = tms ? UPDATE_DR : PAUSE_DR;
      PAUSE_DR:         state_next = tms ? EXIT2_DR : PAUSE_DR;
      EXIT2_DR:         state_next = tms ? UPDATE_DR : SHIFT_DR;
      UPDATE_DR:        state_next = tms ? SELECT_DR : RUN_TEST_IDLE;
      SELECT_IR:        state_next = tms ? TEST_LOGIC_RESET : CAPTURE_IR;
      CAPTURE_IR:       state_next = tms ? EXIT1_IR : SHIFT_IR;
      SHIFT_IR:         state_next = tms ? EXIT1_IR : SHIFT_IR;
      EXIT1_IR:         state_next = tms ? UPDATE_IR : PAUSE_IR;
      PAUSE_IR:         state_next = tms ? EXIT2_IR : PAUSE_IR;
      EXIT2_IR:         state_next = tms ? UPDATE_IR : SHIFT_IR;
      default:          state_next = tms ? SELECT_DR : RUN_TEST_IDLE;
    endcase
  end

  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      state_q <= TEST_LOGIC_RESET;
    end else begin
      state_q <= state_next;
    end
  end

  // instruction register
  always_ff @(posedge tck) begin
    if (state_q == CAPTURE_IR) begin
      ir_shift_q <= 4'b0001;
    end else if (state_q == SHIFT_IR) begin
      ir_shift_q <= {tdi, ir_shift_q[3:1]};
    end
  end

  // The instruction takes effect on the falling edge of tck in Update-IR,
  // and Test-Logic-Reset selects IDCODE on the falling edge, as IEEE 1149.1
  // updates a register's parallel output
  always_ff @(negedge tck or negedge trst_n) begin
    if (!trst_n) begin
      ir_q <= IR_IDCODE;
    end else if (state_q == TEST_LOGIC_RESET) begin
      ir_q <= IR_IDCODE;
    end else if (state_q == UPDATE_IR) begin
      ir_q <= ir_shift_q;
    end
  end

  // data register select, every other code is BYPASS
  assign select_idcode = ir_q == IR_IDCODE;
  assign select_control = ir_q == IR_MBIST_CTRL;
  assign select_status = ir_q == IR_MBIST_STATUS;

  // One shift register serves every data register. Its length follows the
  // instruction: 32 for IDCODE, 40 for MBIST_STATUS and 1 otherwise.
  always_ff @(posedge tck) begin
    if (state_q == CAPTURE_DR) begin
      if (select_idcode) begin
        dr_shift_q <= {8'd0, IDCODE};
      end else if (select_status) begin
        dr_shift_q <= {mbist_fail, mbist_done};
      end else if (select_control) begin
        dr_shift_q <= {39'd0, mbist_busy};
      end else begin
        dr_shift_q <= 40'd0;
      end
    end else if (state_q == SHIFT_DR) begin
      if (select_idcode) begin
        dr_shift_q <= {8'd0, tdi, dr_shift_q[31:1]};
      end else if (select_status) begin
        dr_shift_q <= {tdi, dr_shift_q[39:1]};
      end else begin
        dr_shift_q <= {39'd0, tdi};
      end
    end
  end

  // MBIST start command on Update-DR
  assign mbist_command = (state_q == UPDATE_DR) & select_control & dr_shift_q[0];

  // The command is taken on the falling edge of tck in Update-DR, where
  // IEEE 1149.1 updates a data register. The request is held until the clk
  // side acknowledges it. A command given while the previous one is still
  // crossing is ignored, and MBIST_CTRL reads busy meanwhile.
  always_ff @(negedge tck or negedge trst_n) begin
    if (!trst_n) begin
      mbist_request_q <= 1'b0;
    end else if (mbist_acknowledge) begin
      mbist_request_q <= 1'b0;
    end else if (mbist_command) begin
      mbist_request_q <= 1'b1;
    end
  end

  assign mbist_busy = mbist_request_q | mbist_acknowledge;
  assign mbist_request = mbist_request_q;

  // test data out on the falling edge
  always_ff @(negedge tck or negedge trst_n) begin
    if (!trst_n) begin
      tdo_q <= 1'b0;
    end else if (state_q == SHIFT_IR) begin
      tdo_q <= ir_shift_q[0];
    end else if (state_q == SHIFT_DR) begin
      tdo_q <= dr_shift_q[0];
    end else begin
      tdo_q <= 1'b0;
    end
  end

  assign tdo = tdo_q;

endmodule
