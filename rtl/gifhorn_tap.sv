// IEEE 1149.1 test access port. The controller is the standard sixteen-state
// machine on tck, with a 4-bit instruction register that resets to IDCODE.
// All data registers share one 32-bit shift register, whose length follows
// the instruction (32 for IDCODE, 9 for BIST_STATUS, 1 otherwise). As the
// standard asks, the instruction and a BIST_CONTROL command take effect on
// the falling edge of tck in Update-IR and Update-DR, so a tester may stop
// tck low after either state.

module gifhorn_tap
  import gifhorn_pkg::*;
(
  input  logic       tck,
  input  logic       trst_n,
  input  logic       tms,
  input  logic       tdi,
  output logic       tdo,

  output logic       command_valid,
  output logic       command_data,
  input  logic [8:0] bist_status
);

  typedef enum logic [3:0] {
    TEST_LOGIC_RESET,
    RUN_TEST_IDLE,
    SELECT_DR_SCAN,
    CAPTURE_DR,
    SHIFT_DR,
    EXIT1_DR,
    PAUSE_DR,
    EXIT2_DR,
    UPDATE_DR,
    SELECT_IR_SCAN,
    CAPTURE_IR,
    SHIFT_IR,
    EXIT1_IR,
    PAUSE_IR,
    EXIT2_IR,
    UPDATE_IR
  } state_t;

  localparam logic [3:0] IR_IDCODE = 4'b0001;
  localparam logic [3:0] IR_BIST_CONTROL = 4'b0010;
  localparam logic [3:0] IR_BIST_STATUS = 4'b0011;

  state_t      state_q;
  state_t      state_next;
  logic [3:0]  instruction_q;
  logic [3:0]  ir_shift_q;
  logic [31:0] dr_shift_q;
  logic [31:0] dr_shifted;
  logic [31:0] dr_captured;
  logic        tdo_q;

  // controller
  always_comb begin
    case (state_q)
      TEST_LOGIC_RESET: state_next = tms ? TEST_LOGIC_RESET : RUN_TEST_IDLE;
      RUN_TEST_IDLE:    state_next = tms ? SELECT_DR_SCAN : RUN_TEST_IDLE;
      SELECT_DR_SCAN:   state_next = tms ? SELECT_IR_SCAN : CAPTURE_DR;
      CAPTURE_DR:       state_next = tms ? EXIT1_DR : SHIFT_DR;
      SHIFT_DR:         state_next = tms ? EXIT1_DR : SHIFT_DR;
      EXIT1_DR:         state_next = tms ? UPDATE_DR : PAUSE_DR;
      PAUSE_DR:         state_next = tms ? EXIT2_DR : PAUSE_DR;
      EXIT2_DR:         state_next = tms ? UPDATE_DR : SHIFT_DR;
      UPDATE_DR:        state_next = tms ? SELECT_DR_SCAN : RUN_TEST_IDLE;
      SELECT_IR_SCAN:   state_next = tms ? TEST_LOGIC_RESET : CAPTURE_IR;
      CAPTURE_IR:       state_next = tms ? EXIT1_IR : SHIFT_IR;
      SHIFT_IR:         state_next = tms ? EXIT1_IR : SHIFT_IR;
      EXIT1_IR:         state_next = tms ? UPDATE_IR : PAUSE_IR;
      PAUSE_IR:         state_next = tms ? EXIT2_IR : PAUSE_IR;
      EXIT2_IR:         state_next = tms ? UPDATE_IR : SHIFT_IR;
      UPDATE_IR:        state_next = tms ? SELECT_DR_SCAN : RUN_TEST_IDLE;
      default:          state_next = TEST_LOGIC_RESET;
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
  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      ir_shift_q <= IR_IDCODE;
    end else if (state_q == CAPTURE_IR) begin
      ir_shift_q <= 4'b0001;
    end else if (state_q == SHIFT_IR) begin
      ir_shift_q <= {tdi, ir_shift_q[3:1]};
    end
  end

  always_ff @(negedge tck or negedge trst_n) begin
    if (!trst_n) begin
      instruction_q <= IR_IDCODE;
    end else if (state_q == TEST_LOGIC_RESET) begin
      instruction_q <= IR_IDCODE;
    end else if (state_q == UPDATE_IR) begin
      instruction_q <= ir_shift_q;
    end
  end

  // data registers
  always_comb begin
    case (instruction_q)
      IR_IDCODE:      dr_captured = IDCODE;
      IR_BIST_STATUS: dr_captured = {23'd0, bist_status};
      default:        dr_captured = 32'd0;
    endcase
  end

  always_comb begin
    dr_shifted = {tdi, dr_shift_q[31:1]};
    if (instruction_q == IR_BIST_STATUS) begin
      dr_shifted[8] = tdi;
    end else if (instruction_q != IR_IDCODE) begin
      dr_shifted[0] = tdi;
    end
  end

  always_ff @(posedge tck) begin
    if (state_q == CAPTURE_DR) begin
      dr_shift_q <= dr_captured;
    end else if (state_q == SHIFT_DR) begin
      dr_shift_q <= dr_shifted;
    end
  end

  // tdo on the falling edge
  always_ff @(negedge tck or negedge trst_n) begin
    if (!trst_n) begin
      tdo_q <= 1'b0;
    end else if (state_q == SHIFT_IR) begin
      tdo_q <= ir_shift_q[0];
    end else if (state_q == SHIFT_DR) begin
      tdo_q <= dr_shift_q[0];
    end
  end

  assign tdo = tdo_q;
  assign command_valid = state_q == UPDATE_DR && instruction_q == IR_BIST_CONTROL;
  assign command_data = dr_shift_q[0];

endmodule
