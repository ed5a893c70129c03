// =============================================================================
// event_counters_proof.sv
// Saturation and wrap properties of event_counters
// =============================================================================

module event_counters_proof (
  input logic clk,
  input logic reset_n,
  input logic window_counted,
  input logic window_malformed,
  input logic window_repeated,
  input logic record_written,
  input logic record_evicted
);

  localparam int COUNTERS = 5;

  // CNT_MALFORMED, CNT_REPEATED and CNT_EVICTIONS
  localparam logic [COUNTERS-1:0] HOLD_AT_FULL = 5'b10110;

  logic [COUNTERS-1:0][31:0] count;
  logic [COUNTERS-1:0]       event_seen;

  event_counters u_counters (
    .clk,
    .reset_n,
    .window_counted,
    .window_malformed,
    .window_repeated,
    .record_written,
    .record_evicted,
    .count_windows   (count[0]),
    .count_malformed (count[1]),
    .count_repeated  (count[2]),
    .count_records   (count[3]),
    .count_evictions (count[4])
  );

  assign event_seen = {record_evicted, record_written, window_repeated, window_malformed, window_counted};

  // ---------------------------------------------------------------------------
  // Previous cycle
  // ---------------------------------------------------------------------------

  logic                      first_cycle = 1'b1;
  logic [COUNTERS-1:0][31:0] count_before;
  logic [COUNTERS-1:0]       event_before;
  logic                      reset_before;

  always_ff @(posedge clk) begin
    first_cycle  <= 1'b0;
    count_before <= count;
    event_before <= event_seen;
    reset_before <= !reset_n;
  end

  // ---------------------------------------------------------------------------
  // Properties
  // ---------------------------------------------------------------------------

  // The first cycle is any state in which low_full matches the low half,
  // not the reset state, so that every count of all ones is covered in one
  // step. The invariant is then asserted in every later cycle, which
  // induction proves.
  for (genvar index = 0; index < COUNTERS; index++) begin : g_counter
    logic low_full_matches;
    logic full_before;

    assign low_full_matches = u_counters.low_full[index] == (u_counters.count_low[index] == 16'hFFFF);
    assign full_before      = count_before[index] == 32'hFFFF_FFFF;

    always_comb begin
      if (first_cycle) begin
        start_in_invariant: assume (low_full_matches);
      end else begin
        low_full_invariant: assert (low_full_matches);

        if (reset_before) begin
          reset_clears: assert (count[index] == '0 && !u_counters.low_full[index]);
        end else if (!full_before || !HOLD_AT_FULL[index]) begin
          counts_events: assert (count[index] == count_before[index] + 32'(event_before[index]));
        end

        if (!reset_before && full_before && event_before[index] && !HOLD_AT_FULL[index]) begin
          wraps_at_full: assert (count[index] == '0);
        end

        if (!reset_before && full_before && HOLD_AT_FULL[index]) begin
          holds_at_full: assert (count[index] == 32'hFFFF_FFFF);
          never_wraps:   assert (count[index] != '0);
        end
      end
    end
  end

endmodule
