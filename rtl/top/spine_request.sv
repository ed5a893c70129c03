// =============================================================================
// spine_request.sv
// Spine request register driving the four slices
// =============================================================================

module spine_request (
  input  logic         clk,
  input  logic         reset_n,
  input  logic         scan_en,

  // Stream register (e0)
  input  logic         word_valid,
  input  logic [31:0]  word_data,
  input  logic [2:0]   word_index,
  input  logic         word_last,
  input  logic         word_direction,
  input  logic [7:0]   word_flow_slot,

  // Write slot
  input  logic         slot_valid,
  input  logic         slot_action,
  input  logic         slot_first,
  input  logic         slot_final,
  input  logic [7:0]   slot_address,

  // Table staging, held by the AHB side
  input  logic [7:0]   table_target,
  input  logic [127:0] table_entry,

  // Slice request (e1)
  output logic         req_valid,
  output logic [31:0]  req_data,
  output logic         req_dir,
  output logic [2:0]   req_word,
  output logic         req_last,
  output logic [7:0]   req_slot,

  // Slice table write
  output logic [3:0]   tbl_valid,
  output logic [3:0]   tbl_sel,
  output logic [7:0]   tbl_addr,
  output logic         tbl_all,
  output logic [127:0] tbl_data,

  // Completion of write slots
  output logic         table_final_written,
  output logic         action_launch
);

  logic       table_slot;
  logic       table_first;
  logic [3:0] slice_select;
  logic [3:0] slice_held;
  logic       entry_clk;

  // ---------------------------------------------------------------------------
  // Request register
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      req_valid <= 1'b0;
      req_last  <= 1'b0;
    end else begin
      req_valid <= word_valid;
      req_last  <= word_last;
    end
  end

  always_ff @(posedge clk) begin
    req_data <= word_data;
    req_dir  <= word_direction;
    req_word <= word_index;
    req_slot <= word_flow_slot;
  end

  // ---------------------------------------------------------------------------
  // Table write register
  // ---------------------------------------------------------------------------

  // Target bits: [3:0] lane and half, [5:4] slice, [6] all lane macros,
  // [7] all four slices. Target and entry are copied on the first slot of a
  // commit or fill, and later staging writes never reach one in progress.
  assign table_slot  = slot_valid & ~slot_action;
  assign table_first = table_slot & slot_first;

  always_comb begin
    for (int slice = 0; slice < 4; slice++) begin
      slice_select[slice] = table_target[7] | (table_target[5:4] == slice[1:0]);
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      tbl_valid           <= 4'b0000;
      table_final_written <= 1'b0;
      action_launch       <= 1'b0;
    end else begin
      tbl_valid           <= {4{table_slot}} & (slot_first ? slice_select : slice_held);
      table_final_written <= table_slot & slot_final;
      action_launch       <= slot_valid & slot_action;
    end
  end

  always_ff @(posedge clk) begin
    if (table_first) begin
      slice_held <= slice_select;
      tbl_sel    <= table_target[3:0];
      tbl_all    <= table_target[6];
    end
    if (table_slot) begin
      tbl_addr <= slot_address;
    end
  end

  // Entry data
  clock_gate u_entry_gate (
    .clk       (clk),
    .enable    (table_first),
    .scan_en   (scan_en),
    .gated_clk (entry_clk)
  );

  always_ff @(posedge entry_clk) begin
    tbl_data <= table_entry;
  end

endmodule
