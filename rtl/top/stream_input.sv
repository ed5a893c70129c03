// =============================================================================
// stream_input.sv
// Stream framing, input register and ready control
// =============================================================================

module stream_input (
  input  logic        clk,
  input  logic        reset_n,

  // AXI4-Stream
  input  logic        s_axis_tvalid,
  output logic        s_axis_tready,
  input  logic [31:0] s_axis_tdata,
  input  logic        s_axis_tlast,
  input  logic [20:0] s_axis_tuser,

  // Ready and write slots from the core control
  input  logic        ready_next,
  input  logic        slot_take,
  input  logic        slot_action_next,
  input  logic        slot_first_next,
  input  logic        slot_final_next,
  input  logic [7:0]  slot_address_next,

  // Stream register (e0)
  output logic        word_valid,
  output logic [31:0] word_data,
  output logic [2:0]  word_index,
  output logic        word_last,
  output logic [19:0] word_flow,
  output logic        word_direction,
  output logic [7:0]  word_flow_slot,
  output logic        word_malformed,

  // Write slot beside the stream register
  output logic        slot_valid,
  output logic        slot_action,
  output logic        slot_first,
  output logic        slot_final,
  output logic [7:0]  slot_address
);

  logic       accept;
  logic       use_word;
  logic       window_accept;
  logic       index_seven;
  logic       window_bad;
  logic       first_word;
  logic       discard;
  logic [2:0] index;
  logic       slot_held;
  logic       action_held;
  logic       first_held;
  logic       final_held;
  logic [7:0] address_held;

  // ---------------------------------------------------------------------------
  // Framing
  // ---------------------------------------------------------------------------

  assign accept        = s_axis_tvalid & s_axis_tready;
  assign use_word      = accept & ~discard;
  assign index_seven   = index == 3'd7;
  assign first_word    = use_word & (index == 3'd0);
  assign window_accept = use_word & index_seven & s_axis_tlast;
  assign window_bad    = use_word & (index_seven ^ s_axis_tlast);

  // A word 7 without tlast starts a discard that ends with the next tlast.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      index   <= 3'd0;
      discard <= 1'b0;
    end else if (accept && discard) begin
      discard <= ~s_axis_tlast;
    end else if (use_word) begin
      index   <= (index_seven | s_axis_tlast) ? 3'd0 : index + 3'd1;
      discard <= index_seven & ~s_axis_tlast;
    end
  end

  // ---------------------------------------------------------------------------
  // Ready and write slots
  // ---------------------------------------------------------------------------

  // A write slot lowers tready for one cycle and travels beside the stream
  // register in place of one word.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      s_axis_tready <= 1'b0;
      slot_held     <= 1'b0;
      slot_valid    <= 1'b0;
    end else begin
      s_axis_tready <= ready_next & ~slot_take;
      slot_held     <= slot_take;
      slot_valid    <= slot_held;
    end
  end

  always_ff @(posedge clk) begin
    action_held  <= slot_action_next;
    first_held   <= slot_first_next;
    final_held   <= slot_final_next;
    address_held <= slot_address_next;
    slot_action  <= action_held;
    slot_first   <= first_held;
    slot_final   <= final_held;
    slot_address <= address_held;
  end

  // ---------------------------------------------------------------------------
  // Stream register
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      word_valid     <= 1'b0;
      word_last      <= 1'b0;
      word_malformed <= 1'b0;
    end else begin
      word_valid     <= use_word;
      word_last      <= window_accept;
      word_malformed <= window_bad;
    end
  end

  always_ff @(posedge clk) begin
    word_data  <= s_axis_tdata;
    word_index <= index;
  end

  // Flow ID and direction are taken from word 0 and held for the window.
  always_ff @(posedge clk) begin
    if (first_word) begin
      word_flow      <= s_axis_tuser[19:0];
      word_direction <= s_axis_tuser[20];
    end
  end

  assign word_flow_slot = word_flow[7:0] ^ word_flow[15:8] ^ {4'b0000, word_flow[19:16]};

endmodule
