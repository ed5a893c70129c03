// =============================================================================
// fakeram_256x128.v
// Overwrite single-port SRAM model with test cell faults
// =============================================================================

module fakeram_256x128 (
  rd_out,
  addr_in,
  we_in,
  wd_in,
  clk,
  ce_in
);

  output reg [127:0] rd_out;
  input      [7:0]   addr_in;
  input              we_in;
  input      [127:0] wd_in;
  input              clk;
  input              ce_in;

  reg [127:0] array [0:255];

  // ===========================================================================
  // MBIST fault injection
  // ===========================================================================

  // Test-only cell faults under +mbist_faults; without it the read word
  // passes unchanged.
  wire [127:0] stored_word;
  wire [127:0] read_word;

  assign stored_word = array[addr_in];

  mbist_fault_column #(
    .WIDTH (128)
  ) u_fault (
    .clk         (clk),
    .ce_in       (ce_in),
    .we_in       (we_in),
    .addr_in     (addr_in),
    .wd_in       (wd_in),
    .stored_word (stored_word),
    .read_word   (read_word)
  );

  // Read data are registered and show the old word on a write.
  always @(posedge clk) begin
    if (ce_in) begin
      if (we_in) begin
        array[addr_in] <= wd_in;
      end
      rd_out <= read_word;
    end
  end

endmodule
