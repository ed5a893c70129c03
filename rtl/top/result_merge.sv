// =============================================================================
// result_merge.sv
// Slice result merge, action read and record register
// =============================================================================

module result_merge (
  input  logic                 clk,
  input  logic                 reset_n,
  input  logic                 scan_en,

  // Slice results (valid in slice cycle 7)
  input  logic [3:0]           res_valid,
  input  logic [3:0]           res_hit,
  input  logic [3:0][7:0]      res_rule,

  // Eviction tag and record fields
  input  logic                 evict_tag,
  input  logic [19:0]          record_flow,
  input  logic [31:0]          default_action,

  // Action write, staging held by the AHB side
  input  logic                 action_launch,
  input  logic [9:0]           action_address,
  input  logic [31:0]          action_data,
  output logic                 action_written,

  // Action macros
  output logic [3:0]           act_enable,
  output logic [3:0]           act_write,
  output logic [3:0][7:0]      act_address,
  output logic [31:0]          act_write_data,
  input  logic [3:0][31:0]     act_read_data,

  // Record register (e10)
  output logic                 record_valid,
  output logic [63:0]          record_data,
  output logic                 record_evicted
);

  logic            result_valid;
  logic [3:0]      result_hit;
  logic [3:0][7:0] result_rule;
  logic            action_pending;
  logic [3:0]      write_now;
  logic [1:0]      winner;
  logic            matched;
  logic [63:0]     record_next;
  logic            record_load;
  logic            record_clk;

  // ---------------------------------------------------------------------------
  // Action macro access (e9)
  // ---------------------------------------------------------------------------

  // A staged action write waits for a cycle in which its macro is not read.
  always_comb begin
    for (int slice = 0; slice < 4; slice++) begin
      write_now[slice]   = action_pending & (action_address[9:8] == slice[1:0]) & ~res_valid[slice];
      act_enable[slice]  = res_valid[slice] | write_now[slice];
      act_write[slice]   = write_now[slice];
      act_address[slice] = write_now[slice] ? action_address[7:0] : res_rule[slice];
    end
  end

  assign act_write_data = action_data;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      action_pending <= 1'b0;
      action_written <= 1'b0;
    end else begin
      action_pending <= action_launch | (action_pending & ~|write_now);
      action_written <= |write_now;
    end
  end

  // ---------------------------------------------------------------------------
  // Slice result registers (e9)
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      result_valid <= 1'b0;
    end else begin
      result_valid <= |res_valid;
    end
  end

  always_ff @(posedge clk) begin
    result_hit  <= res_hit;
    result_rule <= res_rule;
  end

  // ---------------------------------------------------------------------------
  // Merge and record (e10)
  // ---------------------------------------------------------------------------

  always_comb begin
    winner = 2'd3;
    for (int slice = 2; slice >= 0; slice--) begin
      if (result_hit[slice]) begin
        winner = slice[1:0];
      end
    end
  end

  assign matched = |result_hit;

  // Status: 01 matched, 10 no match, 11 evicted
  always_comb begin
    if (evict_tag) begin
      record_next = {2'b11, 10'd0, record_flow, default_action};
    end else if (matched) begin
      record_next = {2'b01, winner, result_rule[winner], record_flow, act_read_data[winner]};
    end else begin
      record_next = {2'b10, 10'd0, record_flow, default_action};
    end
  end

  assign record_load = evict_tag | result_valid;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      record_valid   <= 1'b0;
      record_evicted <= 1'b0;
    end else begin
      record_valid   <= record_load;
      record_evicted <= evict_tag;
    end
  end

  clock_gate u_record_gate (
    .clk       (clk),
    .enable    (record_load),
    .scan_en   (scan_en),
    .gated_clk (record_clk)
  );

  always_ff @(posedge record_clk) begin
    record_data <= record_next;
  end

  // ---------------------------------------------------------------------------
  // Assertions
  // ---------------------------------------------------------------------------

  one_record_source : assert property (
    @(posedge clk) disable iff (reset_n !== 1'b1)
    !(evict_tag && result_valid));

  action_one_access : assert property (
    @(posedge clk) disable iff (reset_n !== 1'b1)
    !(action_launch && action_pending));

endmodule
