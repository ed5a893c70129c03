// =============================================================================
// core_control.sv
// Core sequencing, register commands and MBIST runs
// =============================================================================

module core_control (
  input  logic        clk,
  input  logic        reset_n,

  // Command channel from the AHB side
  input  logic        request,
  input  logic        command_write,
  input  logic [5:0]  command_register,
  input  logic [31:0] command_data,
  input  logic [7:0]  table_address,
  output logic        acknowledge,
  output logic [31:0] read_data,

  // Status and registers
  output logic        core_ready,
  output logic        core_serving,
  output logic        enable,
  output logic [31:0] default_action,

  // Stream and write slots
  input  logic        word_last,
  input  logic        window_release,
  input  logic        result_pop,
  output logic        ready_next,
  output logic        slot_take,
  output logic        slot_action_next,
  output logic        slot_first_next,
  output logic        slot_final_next,
  output logic [7:0]  slot_address_next,
  input  logic        table_final_written,
  input  logic        action_written,

  // Context initialization
  output logic        init_active,
  output logic [7:0]  init_address,

  // MBIST
  input  logic        mbist_start,
  input  logic [4:0]  mbist_select,
  input  logic [4:0]  bist_done,
  output logic [4:0]  bist_start,
  output logic [4:0]  done_report,

  // Counters
  input  logic [31:0] count_windows,
  input  logic [31:0] count_malformed,
  input  logic [31:0] count_repeated,
  input  logic [31:0] count_records,
  input  logic [31:0] count_evictions
);

  // Register word offsets (byte offset / 4)
  localparam logic [5:0] REGISTER_CTRL           = 6'h02;
  localparam logic [5:0] REGISTER_DEFAULT_ACTION = 6'h03;
  localparam logic [5:0] REGISTER_FLUSH          = 6'h04;
  localparam logic [5:0] REGISTER_TBL_COMMIT     = 6'h0D;
  localparam logic [5:0] REGISTER_TBL_FILL       = 6'h0E;
  localparam logic [5:0] REGISTER_ACT_COMMIT     = 6'h12;
  localparam logic [5:0] REGISTER_CNT_WINDOWS    = 6'h20;
  localparam logic [5:0] REGISTER_CNT_MALFORMED  = 6'h21;
  localparam logic [5:0] REGISTER_CNT_REPEATED   = 6'h22;
  localparam logic [5:0] REGISTER_CNT_RECORDS    = 6'h23;
  localparam logic [5:0] REGISTER_CNT_EVICTIONS  = 6'h24;

  // The four FIFO entries and the output register hold five records.
  localparam logic [2:0] RECORD_CAPACITY = 3'd5;

  typedef enum logic [1:0] {
    STATE_INIT,
    STATE_RUN,
    STATE_DRAIN,
    STATE_BIST
  } core_state_t;

  typedef enum logic [2:0] {
    COMMAND_IDLE,
    COMMAND_SLOTS,
    COMMAND_FLUSH,
    COMMAND_FINISH,
    COMMAND_ACKNOWLEDGE
  } command_state_t;

  core_state_t    state;
  core_state_t    state_next;
  command_state_t command;
  command_state_t command_next;

  logic       request_seen;
  logic       start_seen;
  logic       start_settled;
  logic [4:0] select_seen;
  logic       start_previous;
  logic       start_edge;
  logic       bist_pending;
  logic       bist_active;
  logic [4:0] bist_select;
  logic       drain_for_flush;
  logic [3:0] wait_count;
  logic       wait_over;
  logic       init_last;
  logic       bist_finished;

  logic       command_accept;
  logic       command_cancelled;
  logic       fill;
  logic       action;
  logic [8:0] slots_left;
  logic [7:0] fill_address;
  logic       flush_start;
  logic       bist_begin;

  logic       result_popped;
  logic [2:0] records_pending;
  logic [2:0] records_pending_next;

  // ---------------------------------------------------------------------------
  // Crossings into clk
  // ---------------------------------------------------------------------------

  sync_2ff u_request_sync (
    .clk      (clk),
    .data_in  (request),
    .data_out (request_seen)
  );

  // Start and select change on the same tck edge, and the crossing bounds
  // their skew to one core period, so each synchronized bit may settle one
  // cycle before or after another. Start takes one more stage, and select is
  // sampled on the start edge, when every bit set with start has settled.
  sync_2ff #(
    .WIDTH (6)
  ) u_mbist_sync (
    .clk      (clk),
    .data_in  ({mbist_select, mbist_start}),
    .data_out ({select_seen, start_seen})
  );

  always_ff @(posedge clk) begin
    start_settled <= start_seen;
  end

  // The edge detector resets to 1. A start bit left high across a core reset
  // never begins a run.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      start_previous <= 1'b1;
    end else begin
      start_previous <= start_settled;
    end
  end

  assign start_edge = start_settled & ~start_previous;

  // ---------------------------------------------------------------------------
  // Core state
  // ---------------------------------------------------------------------------

  assign wait_over     = wait_count == 4'd15;
  assign init_last     = init_address == 8'd255;
  assign bist_finished = wait_over & ((bist_done & bist_select) == bist_select);
  assign bist_begin    = (state == STATE_RUN) & bist_pending & (command == COMMAND_IDLE);
  assign init_active   = state == STATE_INIT;

  always_comb begin
    state_next = state;
    case (state)
      STATE_INIT: begin
        if (init_last) begin
          state_next = STATE_RUN;
        end
      end
      STATE_RUN: begin
        if (flush_start || bist_begin) begin
          state_next = STATE_DRAIN;
        end
      end
      STATE_DRAIN: begin
        if (wait_over) begin
          state_next = drain_for_flush ? STATE_INIT : STATE_BIST;
        end
      end
      default: begin
        if (bist_finished) begin
          state_next = STATE_INIT;
        end
      end
    endcase
  end

  // The drain covers the deepest access of a window accepted in the cycle
  // that tready falls (action read at e9, record at e10).
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      state           <= STATE_INIT;
      init_address    <= 8'd0;
      wait_count      <= 4'd0;
      drain_for_flush <= 1'b0;
    end else begin
      state <= state_next;
      if (state != state_next) begin
        wait_count <= 4'd0;
      end else if (!wait_over) begin
        wait_count <= wait_count + 4'd1;
      end
      if (state == STATE_INIT) begin
        init_address <= init_address + 8'd1;
      end
      if (state == STATE_RUN) begin
        drain_for_flush <= flush_start;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      core_ready   <= 1'b0;
      core_serving <= 1'b0;
    end else begin
      core_ready   <= state_next == STATE_RUN;
      core_serving <= (state_next == STATE_RUN) | (command_next == COMMAND_FLUSH);
    end
  end

  // ---------------------------------------------------------------------------
  // MBIST run
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      bist_pending <= 1'b0;
      bist_active  <= 1'b0;
      bist_select  <= 5'd0;
      bist_start   <= 5'd0;
      done_report  <= 5'd0;
    end else begin
      if (start_edge && !bist_active) begin
        bist_pending <= 1'b1;
      end else if (bist_begin) begin
        bist_pending <= 1'b0;
      end
      // A start edge while a run is active, in its last cycle too, is
      // ignored: it neither sets a run nor keeps this one from ending.
      if (start_edge && !bist_active) begin
        bist_active <= 1'b1;
      end else if (state == STATE_BIST && bist_finished) begin
        bist_active <= 1'b0;
      end
      // The core's own copy of select, taken on the start edge that begins a
      // run and held until the run ends, so that a TAP reset that clears
      // MBIST_CTRL afterwards changes nothing.
      if (start_edge && !bist_active) begin
        bist_select <= select_seen;
      end
      if (state == STATE_DRAIN && state_next == STATE_BIST) begin
        bist_start  <= bist_select;
      end else if (state == STATE_BIST && bist_finished) begin
        bist_start  <= 5'd0;
      end
      done_report <= bist_done & bist_select & {5{~bist_active}};
    end
  end

  // ---------------------------------------------------------------------------
  // Commands
  // ---------------------------------------------------------------------------

  assign command_accept = (command == COMMAND_IDLE) & request_seen & (state == STATE_RUN) & ~bist_pending;
  assign flush_start    = command_accept & command_write & (command_register == REGISTER_FLUSH);

  always_comb begin
    command_next = command;
    case (command)
      COMMAND_IDLE: begin
        if (command_accept) begin
          if (command_write && command_register == REGISTER_FLUSH) begin
            command_next = COMMAND_FLUSH;
          end else if (command_write && (command_register == REGISTER_TBL_COMMIT ||
                                         command_register == REGISTER_TBL_FILL ||
                                         command_register == REGISTER_ACT_COMMIT)) begin
            command_next = COMMAND_SLOTS;
          end else begin
            command_next = COMMAND_FINISH;
          end
        end
      end
      COMMAND_SLOTS: begin
        if (table_final_written || action_written) begin
          command_next = COMMAND_FINISH;
        end
      end
      COMMAND_FLUSH: begin
        if (state == STATE_INIT && init_last) begin
          command_next = COMMAND_FINISH;
        end
      end
      COMMAND_FINISH: begin
        command_next = (request_seen && !command_cancelled) ? COMMAND_ACKNOWLEDGE : COMMAND_IDLE;
      end
      default: begin
        if (!request_seen) begin
          command_next = COMMAND_IDLE;
        end
      end
    endcase
  end

  // A request that drops before its acknowledge was abandoned by the AHB
  // side (hresetn or an ERROR). It ends without an acknowledge.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      command           <= COMMAND_IDLE;
      command_cancelled <= 1'b0;
      acknowledge       <= 1'b0;
    end else begin
      command           <= command_next;
      command_cancelled <= (command != COMMAND_IDLE) & (command_cancelled | ~request_seen);
      acknowledge       <= command_next == COMMAND_ACKNOWLEDGE;
    end
  end

  // Register writes land one cycle before the acknowledge. The hclk copy of
  // enable is then never older than the completion of the CTRL write.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      enable         <= 1'b0;
      default_action <= 32'd0;
    end else if (command_accept && command_write) begin
      if (command_register == REGISTER_CTRL) begin
        enable <= command_data[0];
      end
      if (command_register == REGISTER_DEFAULT_ACTION) begin
        default_action <= command_data;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (command_accept) begin
      case (command_register)
        REGISTER_CTRL:           read_data <= {31'd0, enable};
        REGISTER_DEFAULT_ACTION: read_data <= default_action;
        REGISTER_CNT_WINDOWS:    read_data <= count_windows;
        REGISTER_CNT_MALFORMED:  read_data <= count_malformed;
        REGISTER_CNT_REPEATED:   read_data <= count_repeated;
        REGISTER_CNT_RECORDS:    read_data <= count_records;
        REGISTER_CNT_EVICTIONS:  read_data <= count_evictions;
        default:                 read_data <= 32'd0;
      endcase
    end
  end

  // ---------------------------------------------------------------------------
  // Write slots
  // ---------------------------------------------------------------------------

  // A commit takes one slot, a fill 256 slots at addresses 0 to 255.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      slots_left   <= 9'd0;
      fill         <= 1'b0;
      action       <= 1'b0;
      fill_address <= 8'd0;
    end else if (command_accept) begin
      fill         <= command_register == REGISTER_TBL_FILL;
      action       <= command_register == REGISTER_ACT_COMMIT;
      fill_address <= 8'd0;
      if (command_next == COMMAND_SLOTS) begin
        slots_left <= (command_register == REGISTER_TBL_FILL) ? 9'd256 : 9'd1;
      end
    end else if (slot_take) begin
      slots_left   <= slots_left - 9'd1;
      fill_address <= fill_address + 8'd1;
    end
  end

  assign slot_take         = (command == COMMAND_SLOTS) & (slots_left != 9'd0);
  assign slot_action_next  = action;
  assign slot_first_next   = ~fill | (fill_address == 8'd0);
  assign slot_final_next   = slots_left == 9'd1;
  assign slot_address_next = fill ? fill_address : table_address;

  // ---------------------------------------------------------------------------
  // Stream ready
  // ---------------------------------------------------------------------------

  // Every accepted well-framed window reserves a record place until its
  // decision frees it or its record leaves. A record never finds the FIFO and
  // output register full. Windows are counted from the stream register and
  // pops one cycle late, which keeps the stream and result ports off the
  // tready path. The late count can leave tready high only in the cycle after
  // a word 7, where at most a word 0 is accepted, and the late pop only holds
  // tready low one cycle longer.
  assign records_pending_next = records_pending
                              + {2'b00, word_last}
                              - {2'b00, window_release}
                              - {2'b00, result_popped};

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      result_popped   <= 1'b0;
      records_pending <= 3'd0;
    end else begin
      result_popped   <= result_pop;
      records_pending <= records_pending_next;
    end
  end

  assign ready_next = (state == STATE_RUN) & enable & (records_pending_next < RECORD_CAPACITY);

  // ---------------------------------------------------------------------------
  // Assertions
  // ---------------------------------------------------------------------------

  records_within_capacity : assert property (
    @(posedge clk) disable iff (reset_n !== 1'b1)
    records_pending <= RECORD_CAPACITY);

endmodule
