// =============================================================================
// event_counters.sv
// Window, drop, record and eviction counters
// =============================================================================

module event_counters (
  input  logic        clk,
  input  logic        reset_n,

  input  logic        window_counted,
  input  logic        window_malformed,
  input  logic        window_repeated,
  input  logic        record_written,
  input  logic        record_evicted,

  output logic [31:0] count_windows,
  output logic [31:0] count_malformed,
  output logic [31:0] count_repeated,
  output logic [31:0] count_records,
  output logic [31:0] count_evictions
);

  localparam int COUNTERS = 5;

  // Error counters stop at all ones, the others wrap
  localparam logic [COUNTERS-1:0] HOLD_AT_FULL = 5'b10110;

  logic [COUNTERS-1:0]       event_seen;
  logic [COUNTERS-1:0][15:0] count_low;
  logic [COUNTERS-1:0][15:0] count_high;
  logic [COUNTERS-1:0]       low_full;
  logic [COUNTERS-1:0]       count_full;
  logic [COUNTERS-1:0]       count_step;

  assign event_seen = {record_evicted, record_written, window_repeated, window_malformed, window_counted};

  // The count is all ones exactly when low_full is set and the high half is
  // all ones. The gate reads low_full and not the low half, because a 32-bit
  // compare differs where low_full is set and the low half is not all ones,
  // a state never reached but one that equivalence still compares.
  for (genvar index = 0; index < COUNTERS; index++) begin : g_count_full
    assign count_full[index] = low_full[index] & (&count_high[index]);
  end

  assign count_step = event_seen & ~(count_full & HOLD_AT_FULL);

  // Each counter steps its high half on a registered flag that the low half
  // is all ones, so no carry runs through all 32 bits in one cycle. The flag
  // moves with the low half, and the count is exact in every cycle.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      count_low  <= '0;
      count_high <= '0;
      low_full   <= '0;
    end else begin
      for (int index = 0; index < COUNTERS; index++) begin
        if (count_step[index]) begin
          count_low[index] <= count_low[index] + 16'd1;
          low_full[index]  <= count_low[index] == 16'hFFFE;
          if (low_full[index]) begin
            count_high[index] <= count_high[index] + 16'd1;
          end
        end
      end
    end
  end

  assign count_windows   = {count_high[0], count_low[0]};
  assign count_malformed = {count_high[1], count_low[1]};
  assign count_repeated  = {count_high[2], count_low[2]};
  assign count_records   = {count_high[3], count_low[3]};
  assign count_evictions = {count_high[4], count_low[4]};

endmodule
