// =============================================================================
// tap_controller.sv
// IEEE 1149.1 TAP with MBIST control and result registers
// =============================================================================

module tap_controller (
  input  logic         tck,
  input  logic         trst_n,
  input  logic         tms,
  input  logic         tdi,
  output logic         tdo,
  input  logic         scan_en,

  // MBIST
  output logic         mbist_start,
  output logic [4:0]   mbist_select,
  input  logic [4:0]   mbist_done,
  input  logic [692:0] mbist_results
);

  localparam logic [3:0]  INSTRUCTION_IDCODE       = 4'b0001;
  localparam logic [3:0]  INSTRUCTION_MBIST_CTRL   = 4'b1000;
  localparam logic [3:0]  INSTRUCTION_MBIST_RESULT = 4'b1001;
  localparam logic [3:0]  INSTRUCTION_CAPTURE      = 4'b0101;
  localparam logic [31:0] IDCODE_VALUE             = 32'h4D91_5001;
  localparam int          RESULT_BITS              = 698;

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
  } tap_state_t;

  tap_state_t state;
  tap_state_t state_next;

  logic [3:0]             instruction;
  logic [3:0]             instruction_shift;
  logic                   bypass_shift;
  logic [31:0]            idcode_shift;
  logic [3:0]             idcode_version;
  logic [5:0]             control_shift;
  logic [5:0]             control;
  logic [RESULT_BITS-1:0] result_shift;
  logic                   result_enable;
  logic                   result_clk;
  logic                   select_idcode;
  logic                   select_control;
  logic                   select_result;
  logic                   data_out;

  // ---------------------------------------------------------------------------
  // State machine
  // ---------------------------------------------------------------------------

  always_comb begin
    case (state)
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
      default:          state_next = tms ? SELECT_DR_SCAN : RUN_TEST_IDLE;
    endcase
  end

  // trst_n acts directly on the TAP registers with no release synchronizer,
  // to reset the TAP with tck stopped. tms must be 1 around the release.
  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      state <= TEST_LOGIC_RESET;
    end else begin
      state <= state_next;
    end
  end

  // ---------------------------------------------------------------------------
  // Instruction register
  // ---------------------------------------------------------------------------

  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      instruction_shift <= INSTRUCTION_CAPTURE;
    end else if (state == CAPTURE_IR) begin
      instruction_shift <= INSTRUCTION_CAPTURE;
    end else if (state == SHIFT_IR) begin
      instruction_shift <= {tdi, instruction_shift[3:1]};
    end
  end

  // As IEEE 1149.1 asks, the instruction is updated on the falling tck edge
  // in Update-IR and Test-Logic-Reset, and holds while tck is stopped low.
  always_ff @(negedge tck or negedge trst_n) begin
    if (!trst_n) begin
      instruction <= INSTRUCTION_IDCODE;
    end else if (state == TEST_LOGIC_RESET) begin
      instruction <= INSTRUCTION_IDCODE;
    end else if (state == UPDATE_IR) begin
      instruction <= instruction_shift;
    end
  end

  assign select_idcode  = instruction == INSTRUCTION_IDCODE;
  assign select_control = instruction == INSTRUCTION_MBIST_CTRL;
  assign select_result  = instruction == INSTRUCTION_MBIST_RESULT;

  // ---------------------------------------------------------------------------
  // BYPASS and IDCODE
  // ---------------------------------------------------------------------------

  // The version field is the metal revision that the tester reads.
  for (genvar index = 0; index < 4; index++) begin : g_idcode_version
    revision_bit #(.VALUE (IDCODE_VALUE[28 + index])) u_revision (.value (idcode_version[index]));
  end

  always_ff @(posedge tck) begin
    if (state == CAPTURE_DR) begin
      bypass_shift <= 1'b0;
      idcode_shift <= {idcode_version, IDCODE_VALUE[27:0]};
    end else if (state == SHIFT_DR) begin
      bypass_shift <= tdi;
      idcode_shift <= {tdi, idcode_shift[31:1]};
    end
  end

  // ---------------------------------------------------------------------------
  // MBIST_CTRL
  // ---------------------------------------------------------------------------

  always_ff @(posedge tck) begin
    if (state == CAPTURE_DR) begin
      control_shift <= control;
    end else if (state == SHIFT_DR) begin
      control_shift <= {tdi, control_shift[5:1]};
    end
  end

  // The parallel output loads on the falling tck edge in Update-DR, so the
  // Update-DR that sets start begins the run even with tck stopped low after
  // that edge.
  always_ff @(negedge tck or negedge trst_n) begin
    if (!trst_n) begin
      control <= 6'd0;
    end else if (state == TEST_LOGIC_RESET) begin
      control <= 6'd0;
    end else if (state == UPDATE_DR && select_control) begin
      control <= control_shift;
    end
  end

  assign mbist_start  = control[0];
  assign mbist_select = control[5:1];

  // ---------------------------------------------------------------------------
  // MBIST_RESULT
  // ---------------------------------------------------------------------------

  // The results are held by the core once done is set. Capture-DR takes them
  // without a synchronizer.
  assign result_enable = select_result & ((state == CAPTURE_DR) | (state == SHIFT_DR));

  clock_gate u_result_gate (
    .clk       (tck),
    .enable    (result_enable),
    .scan_en   (scan_en),
    .gated_clk (result_clk)
  );

  always_ff @(posedge result_clk) begin
    if (state == CAPTURE_DR) begin
      result_shift <= {mbist_results, mbist_done};
    end else begin
      result_shift <= {tdi, result_shift[RESULT_BITS-1:1]};
    end
  end

  // ---------------------------------------------------------------------------
  // Test data out
  // ---------------------------------------------------------------------------

  always_comb begin
    if (select_result) begin
      data_out = result_shift[0];
    end else if (select_control) begin
      data_out = control_shift[0];
    end else if (select_idcode) begin
      data_out = idcode_shift[0];
    end else begin
      data_out = bypass_shift;
    end
  end

  always_ff @(negedge tck or negedge trst_n) begin
    if (!trst_n) begin
      tdo <= 1'b0;
    end else if (state == SHIFT_IR) begin
      tdo <= instruction_shift[0];
    end else if (state == SHIFT_DR) begin
      tdo <= data_out;
    end else begin
      tdo <= 1'b0;
    end
  end

endmodule
