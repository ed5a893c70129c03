// =============================================================================
// slice_centre.sv
// Centre lanes, window accumulator, vector update, rule encoder
// =============================================================================

module slice_centre #(
  parameter int RULES = 256
) (
  input  logic                     clk,
  input  logic                     scan_en,

  // Pipeline control
  input  logic                     read_valid,
  input  logic                     stored_valid,
  input  logic                     lane_valid,
  input  logic                     partial_valid,
  input  logic                     partial_first,
  input  logic                     partial_final,
  input  logic                     window_new,
  input  logic                     encode_enable,

  // Macro read data
  input  logic [1:0][127:0]        lo_read_data,
  input  logic [1:0][RULES-129:0]  hi_read_data,
  input  logic [127:0]             stored_lo,
  input  logic [RULES-129:0]       stored_hi,

  // Outer channel partials
  input  logic [127:0]             west_partial,
  input  logic [RULES-129:0]       east_partial,

  // Results
  output logic [RULES-1:0]         vector,
  output logic                     hit,
  output logic [7:0]               rule
);

  logic [127:0]       lo_partial;
  logic [RULES-129:0] hi_partial;
  logic               stored_clk;
  logic [RULES-1:0]   stored;
  logic [RULES-1:0]   word_vector;
  logic [RULES-1:0]   next_vector;
  logic               vector_clk;

  // ---------------------------------------------------------------------------
  // Lanes 6 and 7
  // ---------------------------------------------------------------------------

  lane_group #(
    .LANES (2),
    .WIDTH (128)
  ) u_lo (
    .clk        (clk),
    .scan_en    (scan_en),
    .read_valid (read_valid),
    .lane_valid (lane_valid),
    .read_data  (lo_read_data),
    .partial    (lo_partial)
  );

  lane_group #(
    .LANES (2),
    .WIDTH (RULES - 128)
  ) u_hi (
    .clk        (clk),
    .scan_en    (scan_en),
    .read_valid (read_valid),
    .lane_valid (lane_valid),
    .read_data  (hi_read_data),
    .partial    (hi_partial)
  );

  // ---------------------------------------------------------------------------
  // Stored vector
  // ---------------------------------------------------------------------------

  clock_gate u_stored_gate (
    .clk       (clk),
    .enable    (stored_valid),
    .scan_en   (scan_en),
    .gated_clk (stored_clk)
  );

  always_ff @(posedge stored_clk) begin
    stored <= {stored_hi, stored_lo};
  end

  // ---------------------------------------------------------------------------
  // Window accumulator and vector update
  // ---------------------------------------------------------------------------

  // Word 7 also folds in the stored vector, or all ones for a new flow, so the
  // accumulator holds the updated vector for one cycle after it.
  always_comb begin
    word_vector = {east_partial & hi_partial, west_partial & lo_partial};
    next_vector = partial_first ? word_vector : vector & word_vector;
    if (partial_final) begin
      next_vector = next_vector & (stored | {RULES{window_new}});
    end
  end

  clock_gate u_vector_gate (
    .clk       (clk),
    .enable    (partial_valid),
    .scan_en   (scan_en),
    .gated_clk (vector_clk)
  );

  always_ff @(posedge vector_clk) begin
    vector <= next_vector;
  end

  // ---------------------------------------------------------------------------
  // Rule encoder
  // ---------------------------------------------------------------------------

  priority_encoder #(
    .RULES (RULES)
  ) u_encoder (
    .clk     (clk),
    .scan_en (scan_en),
    .enable  (encode_enable),
    .vector  (vector),
    .hit     (hit),
    .rule    (rule)
  );

endmodule
