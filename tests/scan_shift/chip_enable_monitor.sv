// =============================================================================
// chip_enable_monitor.sv
// Chip enable of one macro held low in scan
// =============================================================================

`timescale 1ns/1ps

module chip_enable_monitor (
  input logic clk,
  input logic ce_in
);

  bit    reported = 1'b0;
  string macro_name;

  initial begin
    macro_name = $sformatf("%m");
    scan_shift_tb.enable_macros++;
  end

  // Hold at the other macro inputs is not timed in shift and capture, so
  // ce_in must be 0 at every clock edge and never leave 0 after time 0.
  always @(posedge clk) begin
    scan_shift_tb.enable_edges++;
    if (ce_in !== 1'b0) begin
      report_enable("clock edge");
    end
  end

  always @(ce_in) begin
    if ($time > 0 && ce_in !== 1'b0) begin
      report_enable("change");
    end
  end

  function automatic void report_enable(string event_name);
    if (!reported) begin
      reported = 1'b1;
      scan_shift_tb.enable_faults++;
      $display("SCAN CHIP ENABLE HIGH: %s ce_in = %b at %0.2f ns (%s)", macro_name, ce_in, $realtime,
               event_name);
    end
  endfunction

endmodule
