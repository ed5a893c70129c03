// =============================================================================
// fakeram_256x128_stuck.v
// SRAM model with one stuck bit in one instance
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

  // Bit 77 of word 0xA7 reads 1 in u_slice2/u_lane5_hi only.
  localparam [7:0]   STUCK_ADDRESS = 8'hA7;
  localparam [127:0] STUCK_MASK    = 128'd1 << 77;

  reg [127:0]   array [0:255];
  reg [8*256:1] path;
  reg           stuck;

  // The instance is found by name, so that RTL and netlists (escaped
  // hierarchical names) select the same macro.
  function automatic contains;
    input [8*256:1] text;
    input [8*32:1]  word;
    input integer   word_length;
    integer         start;
    integer         offset;
    reg             same;
    begin
      contains = 1'b0;
      for (start = 0; start + word_length <= 256; start = start + 1) begin
        same = 1'b1;
        for (offset = 0; offset < word_length; offset = offset + 1) begin
          if (text[8 * (start + offset) +: 8] != word[8 * offset +: 8]) begin
            same = 1'b0;
          end
        end
        if (same) begin
          contains = 1'b1;
        end
      end
    end
  endfunction

  initial begin
    $sformat(path, "%m");
    stuck = contains(path, "u_slice2", 8) && contains(path, "u_lane5_hi", 10);
  end

  always @(posedge clk) begin
    if (ce_in) begin
      if (we_in) begin
        array[addr_in] <= wd_in;
      end
      rd_out <= (stuck && addr_in == STUCK_ADDRESS) ? (array[addr_in] | STUCK_MASK) : array[addr_in];
    end
  end

endmodule
