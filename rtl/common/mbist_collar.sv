// =============================================================================
// mbist_collar.sv
// MBIST input multiplexers and read compare for one macro
// =============================================================================

module mbist_collar #(
  parameter int WIDTH = 128
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             test_mode,

  // Functional side
  input  logic             chip_enable,
  input  logic             write_enable,
  input  logic [7:0]       address,
  input  logic [WIDTH-1:0] write_data,

  // MBIST side
  input  logic             bist_active,
  input  logic             bist_enable,
  input  logic             bist_write,
  input  logic [7:0]       bist_address,
  input  logic             bist_pattern,
  input  logic             bist_compare,
  input  logic             bist_expect,
  input  logic [7:0]       bist_compare_address,
  input  logic             bist_clear,
  output logic             bist_fail,
  output logic [7:0]       bist_fail_address,

  // Macro pins
  output logic             ram_enable,
  output logic             ram_write,
  output logic [7:0]       ram_address,
  output logic [WIDTH-1:0] ram_data,
  input  logic [WIDTH-1:0] ram_read_data,

  // Test-mode read data
  output logic [WIDTH-1:0] ram_fold
);

  logic ram_select;
  logic mismatch;

  // ---------------------------------------------------------------------------
  // Input multiplexers
  // ---------------------------------------------------------------------------

  // Chip enable is held off in test_mode so that scan shift and capture never
  // touch the array.
  assign ram_select  = bist_active ? bist_enable : chip_enable;
  assign ram_enable  = ~test_mode & ram_select;
  assign ram_write   = bist_active ? bist_write : write_enable;
  assign ram_address = bist_active ? bist_address : address;
  assign ram_data    = bist_active ? {WIDTH{bist_pattern}} : write_data;

  // ---------------------------------------------------------------------------
  // Test-mode read data
  // ---------------------------------------------------------------------------

  // The macro's own input pins folded onto its read data width: bit i is the
  // write data bit i, and bits 0 to 9 also take the eight address bits, the
  // write enable and the chip enable before the test_mode gate. The wrapper
  // selects it in place of the macro's read data while test_mode is 1, so that
  // scan observes the pins that the disabled macro ignores.
  assign ram_fold = ram_data ^ WIDTH'({ram_select, ram_write, ram_address});

  // ---------------------------------------------------------------------------
  // Read compare
  // ---------------------------------------------------------------------------

  // The compare takes the wrapper's read data, the fold in test_mode.
  assign mismatch = |(ram_read_data ^ {WIDTH{bist_expect}});

  always_ff @(posedge clk) begin
    if (!rst_n || bist_clear) begin
      bist_fail         <= 1'b0;
      bist_fail_address <= 8'd0;
    end else if (bist_compare && mismatch && !bist_fail) begin
      bist_fail         <= 1'b1;
      bist_fail_address <= bist_compare_address;
    end
  end

endmodule
