// =============================================================================
// priority_encoder.sv
// Lowest surviving rule, two stages of 16
// =============================================================================

module priority_encoder #(
  parameter int RULES = 256
) (
  input  logic             clk,
  input  logic             scan_en,
  input  logic             enable,
  input  logic [RULES-1:0] vector,
  output logic             hit,
  output logic [7:0]       rule
);

  localparam int GROUPS = (RULES + 15) / 16;

  logic [GROUPS*16-1:0]     padded;
  logic [GROUPS-1:0]        group_any;
  logic [GROUPS-1:0]        group_first;
  logic [GROUPS-1:0][3:0]   group_index;
  logic                     earlier_hit;
  logic [GROUPS-1:0]        group_hit;
  logic [GROUPS-1:0][3:0]   group_rule;
  logic [3:0]               group;
  logic [3:0]               index;
  logic                     stage_clk;

  // ---------------------------------------------------------------------------
  // Stage 1: lowest group and index within each group
  // ---------------------------------------------------------------------------

  // Only the lowest group with a hit keeps its flag and index, so the
  // second stage is a plain OR on its way to the result registers.
  always_comb begin
    padded            = '0;
    padded[RULES-1:0] = vector;
    earlier_hit       = 1'b0;
    for (int g = 0; g < GROUPS; g++) begin
      group_any[g]   = |padded[g*16 +: 16];
      group_first[g] = group_any[g] & ~earlier_hit;
      earlier_hit    = earlier_hit | group_any[g];
      group_index[g] = 4'd0;
      for (int bit_index = 15; bit_index >= 0; bit_index--) begin
        if (padded[g*16 + bit_index]) begin
          group_index[g] = 4'(bit_index);
        end
      end
      if (!group_first[g]) begin
        group_index[g] = 4'd0;
      end
    end
  end

  clock_gate u_stage_gate (
    .clk       (clk),
    .enable    (enable),
    .scan_en   (scan_en),
    .gated_clk (stage_clk)
  );

  always_ff @(posedge stage_clk) begin
    group_hit  <= group_first;
    group_rule <= group_index;
  end

  // ---------------------------------------------------------------------------
  // Stage 2: across groups
  // ---------------------------------------------------------------------------

  always_comb begin
    group = 4'd0;
    index = 4'd0;
    for (int g = 0; g < GROUPS; g++) begin
      group = group | (group_hit[g] ? 4'(g) : 4'd0);
      index = index | group_rule[g];
    end
  end

  assign hit  = |group_hit;
  assign rule = {group, index};

endmodule
