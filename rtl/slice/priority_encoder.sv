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
  logic [GROUPS-1:0][3:0]   group_index;
  logic [GROUPS-1:0]        group_hit;
  logic [GROUPS-1:0][3:0]   group_rule;
  logic [3:0]               group;
  logic                     stage_clk;

  // ---------------------------------------------------------------------------
  // Stage 1: within each group
  // ---------------------------------------------------------------------------

  always_comb begin
    padded            = '0;
    padded[RULES-1:0] = vector;
    for (int g = 0; g < GROUPS; g++) begin
      group_any[g]   = |padded[g*16 +: 16];
      group_index[g] = 4'd0;
      for (int bit_index = 15; bit_index >= 0; bit_index--) begin
        if (padded[g*16 + bit_index]) begin
          group_index[g] = 4'(bit_index);
        end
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
    group_hit  <= group_any;
    group_rule <= group_index;
  end

  // ---------------------------------------------------------------------------
  // Stage 2: across groups
  // ---------------------------------------------------------------------------

  always_comb begin
    group = 4'd0;
    for (int g = GROUPS - 1; g >= 0; g--) begin
      if (group_hit[g]) begin
        group = 4'(g);
      end
    end
  end

  assign hit  = |group_hit;
  assign rule = {group, group_rule[group]};

endmodule
