// =============================================================================
// result_fifo.sv
// Four-entry result FIFO and output register
// =============================================================================

module result_fifo (
  input  logic        clk,
  input  logic        reset_n,
  input  logic        scan_en,

  // Record register (e10)
  input  logic        record_valid,
  input  logic [63:0] record_data,

  // Result port (e11)
  output logic        m_res_valid,
  input  logic        m_res_ready,
  output logic [63:0] m_res_data,
  output logic        result_pop
);

  localparam int DEPTH = 4;

  logic [DEPTH-1:0][63:0] entry;
  logic [DEPTH-1:0]       entry_clk;
  logic [DEPTH-1:0]       entry_load;
  logic [1:0]             write_pointer;
  logic [1:0]             read_pointer;
  logic [2:0]             count;
  logic                   empty;
  logic                   output_free;
  logic                   bypass;
  logic                   refill;
  logic                   push;
  logic                   output_load;
  logic                   output_clk;

  // ---------------------------------------------------------------------------
  // Control
  // ---------------------------------------------------------------------------

  assign result_pop  = m_res_valid & m_res_ready;
  assign empty       = count == 3'd0;
  assign output_free = ~m_res_valid | result_pop;
  assign refill      = output_free & ~empty;
  assign bypass      = output_free & empty & record_valid;
  assign push        = record_valid & ~bypass;
  assign output_load = refill | bypass;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      write_pointer <= 2'd0;
      read_pointer  <= 2'd0;
      count         <= 3'd0;
      m_res_valid   <= 1'b0;
    end else begin
      write_pointer <= write_pointer + {1'b0, push};
      read_pointer  <= read_pointer + {1'b0, refill};
      count         <= count + {2'b00, push} - {2'b00, refill};
      m_res_valid   <= output_load | ~output_free;
    end
  end

  // ---------------------------------------------------------------------------
  // Entries
  // ---------------------------------------------------------------------------

  for (genvar index = 0; index < DEPTH; index++) begin : g_entry
    assign entry_load[index] = push & (write_pointer == index[1:0]);

    clock_gate u_entry_gate (
      .clk       (clk),
      .enable    (entry_load[index]),
      .scan_en   (scan_en),
      .gated_clk (entry_clk[index])
    );

    logic [63:0] stored;

    always_ff @(posedge entry_clk[index]) begin
      stored <= record_data;
    end

    assign entry[index] = stored;
  end

  // ---------------------------------------------------------------------------
  // Output register
  // ---------------------------------------------------------------------------

  clock_gate u_output_gate (
    .clk       (clk),
    .enable    (output_load),
    .scan_en   (scan_en),
    .gated_clk (output_clk)
  );

  always_ff @(posedge output_clk) begin
    m_res_data <= empty ? record_data : entry[read_pointer];
  end

  // ---------------------------------------------------------------------------
  // Assertions
  // ---------------------------------------------------------------------------

  fifo_never_overflows : assert property (
    @(posedge clk) disable iff (reset_n !== 1'b1)
    push |-> count < 3'(DEPTH));

endmodule
