// =============================================================================
// context_pipeline.sv
// Flow context read, compare, decision and write
// =============================================================================

module context_pipeline (
  input  logic        clk,
  input  logic        reset_n,

  // Stream register (e0)
  input  logic        word_last,
  input  logic [19:0] word_flow,
  input  logic        word_direction,
  input  logic [7:0]  word_flow_slot,

  // Initialization and flush
  input  logic        init_active,
  input  logic [7:0]  init_address,

  // Context macro
  output logic        ctx_enable,
  output logic        ctx_write,
  output logic [7:0]  ctx_address,
  output logic [63:0] ctx_write_data,
  input  logic [63:0] ctx_read_data,

  // Window decision (e3)
  output logic        win_valid,
  output logic        win_new,
  output logic        win_complete,
  output logic        win_drop,

  // Events and record tag
  output logic        window_release,
  output logic        window_repeated,
  output logic        evict_tag,
  output logic [19:0] record_flow
);

  logic        read_valid;
  logic [19:0] read_flow;
  logic        read_direction;
  logic [7:0]  read_slot;

  logic        entry_valid;
  logic        entry_done;
  logic [1:0]  entry_seen;
  logic [19:0] entry_flow;
  logic        flow_match;
  logic        seen_this;

  logic        decide_valid;
  logic        decide_new;
  logic        decide_evict;
  logic        decide_repeat;
  logic        decide_complete;
  logic [19:0] decide_flow;
  logic        decide_direction;
  logic [7:0]  decide_slot;
  logic [19:0] evicted_flow;

  logic        write_now;
  logic [63:0] new_entry;
  logic [6:0]  evict_shift;

  // ---------------------------------------------------------------------------
  // Read (e1)
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      read_valid <= 1'b0;
    end else begin
      read_valid <= word_last;
    end
  end

  always_ff @(posedge clk) begin
    read_flow      <= word_flow;
    read_direction <= word_direction;
    read_slot      <= word_flow_slot;
  end

  // ---------------------------------------------------------------------------
  // Compare (e2)
  // ---------------------------------------------------------------------------

  assign entry_valid = ctx_read_data[0];
  assign entry_done  = ctx_read_data[1];
  assign entry_seen  = ctx_read_data[3:2];
  assign entry_flow  = ctx_read_data[23:4];
  assign flow_match  = entry_flow == read_flow;
  assign seen_this   = entry_seen[read_direction];

  // A valid, open entry of this flow always has one direction seen. The
  // completion case checks only the bit of this direction.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      decide_valid <= 1'b0;
    end else begin
      decide_valid <= read_valid;
    end
  end

  always_ff @(posedge clk) begin
    decide_new       <= ~entry_valid | (entry_done & ~flow_match);
    decide_evict     <= entry_valid & ~entry_done & ~flow_match;
    decide_repeat    <= entry_valid & flow_match & (entry_done | seen_this);
    decide_complete  <= entry_valid & flow_match & ~entry_done & ~seen_this;
    decide_flow      <= read_flow;
    decide_direction <= read_direction;
    decide_slot      <= read_slot;
    evicted_flow     <= entry_flow;
  end

  // ---------------------------------------------------------------------------
  // Decision and context write (e3)
  // ---------------------------------------------------------------------------

  assign write_now = decide_valid & ~decide_repeat;

  always_comb begin
    new_entry        = 64'd0;
    new_entry[0]     = 1'b1;
    new_entry[1]     = decide_complete;
    new_entry[2]     = decide_complete | ~decide_direction;
    new_entry[3]     = decide_complete | decide_direction;
    new_entry[23:4]  = decide_flow;
  end

  assign ctx_enable     = init_active | write_now | word_last;
  assign ctx_write      = init_active | write_now;
  assign ctx_address    = init_active ? init_address : (write_now ? decide_slot : word_flow_slot);
  assign ctx_write_data = init_active ? 64'd0 : new_entry;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      win_valid    <= 1'b0;
      win_new      <= 1'b0;
      win_complete <= 1'b0;
      win_drop     <= 1'b0;
    end else begin
      win_valid    <= decide_valid;
      win_new      <= decide_valid & (decide_new | decide_evict);
      win_complete <= decide_valid & decide_complete;
      win_drop     <= decide_valid & decide_repeat;
    end
  end

  assign window_release  = decide_valid & (decide_new | decide_repeat);
  assign window_repeated = decide_valid & decide_repeat;

  // ---------------------------------------------------------------------------
  // Record tag
  // ---------------------------------------------------------------------------

  // The eviction marker is delayed to e9 to reach the record register at e10
  // in the same place as a completion record from the slices.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      evict_shift <= 7'd0;
    end else begin
      evict_shift <= {evict_shift[5:0], decide_valid & decide_evict};
    end
  end

  assign evict_tag = evict_shift[6];

  always_ff @(posedge clk) begin
    if (decide_valid) begin
      record_flow <= decide_evict ? evicted_flow : decide_flow;
    end
  end

  // ---------------------------------------------------------------------------
  // Assertions
  // ---------------------------------------------------------------------------

  context_one_access : assert property (
    @(posedge clk) disable iff (reset_n !== 1'b1)
    !(word_last && (write_now || init_active)));

  context_idle_in_init : assert property (
    @(posedge clk) disable iff (reset_n !== 1'b1)
    init_active |-> !(read_valid || decide_valid));

endmodule
