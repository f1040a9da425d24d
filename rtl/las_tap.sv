module las_tap (
  input  logic        jtag_tck,
  input  logic        jtag_trst_n,
  input  logic        jtag_tms,
  input  logic        jtag_tdi,
  output logic        jtag_tdo,

  output logic        mbist_select,
  output logic        mbist_run,
  output logic        mbist_all,
  input  logic [35:0] mbist_status
);

  typedef enum logic [3:0] {
    TEST_LOGIC_RESET,
    RUN_TEST_IDLE,
    SELECT_DR,
    CAPTURE_DR,
    SHIFT_DR,
    EXIT1_DR,
    PAUSE_DR,
    EXIT2_DR,
    UPDATE_DR,
    SELECT_IR,
    CAPTURE_IR,
    SHIFT_IR,
    EXIT1_IR,
    PAUSE_IR,
    EXIT2_IR,
    UPDATE_IR
  } tap_state_t;

  localparam logic [3:0] IDCODE_INSTRUCTION  = 4'b0001;
  localparam logic [3:0] CONTROL_INSTRUCTION = 4'b1000;
  localparam logic [3:0] STATUS_INSTRUCTION  = 4'b1001;
  localparam logic [3:0] IR_CAPTURE_VALUE    = 4'b0101;
  localparam logic [31:0] IDCODE_VALUE       = 32'h24C4_1001;

  tap_state_t  state;
  tap_state_t  next_state;
  logic [3:0]  instruction;
  logic [3:0]  instruction_shift;
  logic [35:0] data_shift;
  logic [35:0] data_shifted;
  logic [35:0] data_captured;
  logic [2:0]  control;
  logic        select_idcode;
  logic        select_control;
  logic        select_status;
  logic        select_bypass;
  logic        status_done;
  logic        status_running;

  // state machine
  always_comb begin
    case (state)
      TEST_LOGIC_RESET: next_state = jtag_tms ? TEST_LOGIC_RESET : RUN_TEST_IDLE;
      RUN_TEST_IDLE:    next_state = jtag_tms ? SELECT_DR : RUN_TEST_IDLE;
      SELECT_DR:        next_state = jtag_tms ? SELECT_IR : CAPTURE_DR;
      CAPTURE_DR:       next_state = jtag_tms ? EXIT1_DR : SHIFT_DR;
      SHIFT_DR:         next_state = jtag_tms ? EXIT1_DR : SHIFT_DR;
      EXIT1_DR:         next_state = jtag_tms ? UPDATE_DR : PAUSE_DR;
      PAUSE_DR:         next_state = jtag_tms ? EXIT2_DR : PAUSE_DR;
      EXIT2_DR:         next_state = jtag_tms ? UPDATE_DR : SHIFT_DR;
      UPDATE_DR:        next_state = jtag_tms ? SELECT_DR : RUN_TEST_IDLE;
      SELECT_IR:        next_state = jtag_tms ? TEST_LOGIC_RESET : CAPTURE_IR;
      CAPTURE_IR:       next_state = jtag_tms ? EXIT1_IR : SHIFT_IR;
      SHIFT_IR:         next_state = jtag_tms ? EXIT1_IR : SHIFT_IR;
      EXIT1_IR:         next_state = jtag_tms ? UPDATE_IR : PAUSE_IR;
      PAUSE_IR:         next_state = jtag_tms ? EXIT2_IR : PAUSE_IR;
      EXIT2_IR:         next_state = jtag_tms ? UPDATE_IR : SHIFT_IR;
      default:          next_state = jtag_tms ? SELECT_DR : RUN_TEST_IDLE;
    endcase
  end

  always_ff @(posedge jtag_tck or negedge jtag_trst_n) begin
    if (!jtag_trst_n)
      state <= TEST_LOGIC_RESET;
    else
      state <= next_state;
  end

  // instruction register
  always_ff @(posedge jtag_tck or negedge jtag_trst_n) begin
    if (!jtag_trst_n) begin
      instruction_shift <= IDCODE_INSTRUCTION;
      instruction <= IDCODE_INSTRUCTION;
    end else if (next_state == TEST_LOGIC_RESET) begin
      instruction_shift <= IDCODE_INSTRUCTION;
      instruction <= IDCODE_INSTRUCTION;
    end else begin
      case (state)
        CAPTURE_IR:       instruction_shift <= IR_CAPTURE_VALUE;
        SHIFT_IR:         instruction_shift <= {jtag_tdi, instruction_shift[3:1]};
        UPDATE_IR:        instruction <= instruction_shift;
        default:          instruction <= instruction;
      endcase
    end
  end

  assign select_idcode = instruction == IDCODE_INSTRUCTION;
  assign select_control = instruction == CONTROL_INSTRUCTION;
  assign select_status = instruction == STATUS_INSTRUCTION;
  assign select_bypass = !select_idcode && !select_control && !select_status;

  // Done and running pass synchronizers. The fail bits are taken only while the
  // synchronized done is high, because the core holds them stable then.
  las_sync #(.WIDTH(2)) u_status_sync (
    .clk(jtag_tck),
    .rst_n(1'b1),
    .data_in(mbist_status[35:34]),
    .data_out({status_running, status_done})
  );

  // data registers share one shift register, and tdi enters at the length of the
  // selected register
  always_comb begin
    data_captured = '0;
    if (select_idcode)
      data_captured[31:0] = IDCODE_VALUE;
    if (select_control)
      data_captured[2:0] = control;
    if (select_status)
      data_captured = {status_running, status_done, status_done ? mbist_status[33:0] : 34'b0};
  end

  always_comb begin
    data_shifted = {jtag_tdi, data_shift[35:1]};
    if (select_idcode)
      data_shifted[31] = jtag_tdi;
    if (select_control)
      data_shifted[2] = jtag_tdi;
    if (select_bypass)
      data_shifted[0] = jtag_tdi;
  end

  always_ff @(posedge jtag_tck or negedge jtag_trst_n) begin
    if (!jtag_trst_n) begin
      data_shift <= '0;
    end else if (next_state == TEST_LOGIC_RESET) begin
      data_shift <= '0;
    end else begin
      case (state)
        CAPTURE_DR: data_shift <= data_captured;
        SHIFT_DR:   data_shift <= data_shifted;
        default:    data_shift <= data_shift;
      endcase
    end
  end

  // memory test control; the edge that enters Test-Logic-Reset through TMS clears
  // it, as it clears every register that the TAP reset clears
  always_ff @(posedge jtag_tck or negedge jtag_trst_n) begin
    if (!jtag_trst_n)
      control <= '0;
    else if (next_state == TEST_LOGIC_RESET)
      control <= '0;
    else if (state == UPDATE_DR && select_control)
      control <= data_shift[2:0];
  end

  assign mbist_select = control[0];
  assign mbist_run = control[1];
  assign mbist_all = control[2];

  // test data out on the falling edge
  always_ff @(negedge jtag_tck or negedge jtag_trst_n) begin
    if (!jtag_trst_n)
      jtag_tdo <= 1'b0;
    else if (state == SHIFT_IR)
      jtag_tdo <= instruction_shift[0];
    else if (state == SHIFT_DR)
      jtag_tdo <= data_shift[0];
    else
      jtag_tdo <= 1'b0;
  end

endmodule
