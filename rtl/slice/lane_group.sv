// =============================================================================
// lane_group.sv
// Lane read registers and their partial AND
// =============================================================================

module lane_group #(
  parameter int LANES = 6,
  parameter int WIDTH = 128
) (
  input  logic                        clk,
  input  logic                        scan_en,
  input  logic                        read_valid,
  input  logic                        lane_valid,
  input  logic [LANES-1:0][WIDTH-1:0] read_data,
  output logic [WIDTH-1:0]            partial
);

  logic                        read_clk;
  logic                        partial_clk;
  logic [LANES-1:0][WIDTH-1:0] lane_bits;
  logic [WIDTH-1:0]            lane_and;

  // ---------------------------------------------------------------------------
  // Read registers
  // ---------------------------------------------------------------------------

  clock_gate u_read_gate (
    .clk       (clk),
    .enable    (read_valid),
    .scan_en   (scan_en),
    .gated_clk (read_clk)
  );

  always_ff @(posedge read_clk) begin
    lane_bits <= read_data;
  end

  // ---------------------------------------------------------------------------
  // Partial AND
  // ---------------------------------------------------------------------------

  always_comb begin
    lane_and = '1;
    for (int lane = 0; lane < LANES; lane++) begin
      lane_and = lane_and & lane_bits[lane];
    end
  end

  clock_gate u_partial_gate (
    .clk       (clk),
    .enable    (lane_valid),
    .scan_en   (scan_en),
    .gated_clk (partial_clk)
  );

  always_ff @(posedge partial_clk) begin
    partial <= lane_and;
  end

endmodule
