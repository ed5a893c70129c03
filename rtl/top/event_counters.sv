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

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      count_windows   <= 32'd0;
      count_malformed <= 32'd0;
      count_repeated  <= 32'd0;
      count_records   <= 32'd0;
      count_evictions <= 32'd0;
    end else begin
      count_windows   <= count_windows + {31'd0, window_counted};
      count_malformed <= count_malformed + {31'd0, window_malformed};
      count_repeated  <= count_repeated + {31'd0, window_repeated};
      count_records   <= count_records + {31'd0, record_written};
      count_evictions <= count_evictions + {31'd0, record_evicted};
    end
  end

endmodule
