// =============================================================================
// mbist_ctrl.sv
// March C- controller for 256-word macros
// =============================================================================

module mbist_ctrl #(
  parameter int EXPECT_COPIES = 1
) (
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     test_mode,
  input  logic                     start,
  output logic                     done,

  // MBIST bus to every collar
  output logic                     bist_active,
  output logic                     bist_enable,
  output logic                     bist_write,
  output logic [7:0]               bist_address,
  output logic                     bist_pattern,
  output logic                     bist_compare,
  output logic [EXPECT_COPIES-1:0] bist_expect,
  output logic [7:0]               bist_compare_address,
  output logic                     bist_clear
);

  // Elements: 0 up w0, 1 up r0 w1, 2 up r1 w0, 3 down r0 w1, 4 down r1 w0,
  // 5 down r0
  localparam logic [2:0] FIRST_DOWN   = 3'd3;
  localparam logic [2:0] LAST_ELEMENT = 3'd5;

  logic       start_previous;
  logic       start_edge;
  logic       sequence_start;
  logic       running;
  logic [1:0] drain;
  logic [2:0] element;
  logic       phase;
  logic [7:0] address;
  logic       descending;
  logic       paired;
  logic       read;
  logic       last_address;
  logic       element_end;
  logic       run_end;
  logic [7:0] next_start_address;

  // ---------------------------------------------------------------------------
  // Current operation
  // ---------------------------------------------------------------------------

  assign sequence_start     = start & ~start_previous;
  assign start_edge         = sequence_start & ~test_mode;
  assign descending         = element >= FIRST_DOWN;
  assign paired             = (element != 3'd0) && (element != LAST_ELEMENT);
  assign read               = (element != 3'd0) && !phase;
  assign last_address       = descending ? (address == 8'd0) : (address == 8'd255);
  assign element_end        = last_address && (!paired || phase);
  assign run_end            = element_end && (element == LAST_ELEMENT);
  assign next_start_address = (element >= FIRST_DOWN - 3'd1) ? 8'd255 : 8'd0;

  // ---------------------------------------------------------------------------
  // Run control
  // ---------------------------------------------------------------------------

  // The drain keeps done low until the last compare has reached every fail
  // bit and the result registers of the level above.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      start_previous <= 1'b1;
      running        <= 1'b0;
      drain          <= 2'd0;
      done           <= 1'b0;
      bist_clear     <= 1'b0;
    end else begin
      start_previous <= start;
      bist_clear     <= start_edge;
      if (test_mode) begin
        running <= 1'b0;
        drain   <= 2'd0;
      end else if (start_edge) begin
        running <= 1'b1;
        drain   <= 2'd0;
        done    <= 1'b0;
      end else if (running && run_end) begin
        running <= 1'b0;
        drain   <= 2'd3;
      end else if (drain != 2'd0) begin
        drain <= drain - 2'd1;
        if (drain == 2'd1) begin
          done <= 1'b1;
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Address sequencer
  // ---------------------------------------------------------------------------

  // The sequencer ignores test_mode to keep that input off the counter paths,
  // since running alone decides whether any operation is issued.
  always_ff @(posedge clk) begin
    if (!rst_n || sequence_start) begin
      element <= 3'd0;
      phase   <= 1'b0;
      address <= 8'd0;
    end else if (running) begin
      if (element_end) begin
        element <= element + 3'd1;
        phase   <= 1'b0;
        address <= next_start_address;
      end else if (paired && !phase) begin
        phase <= 1'b1;
      end else begin
        phase   <= 1'b0;
        address <= descending ? address - 8'd1 : address + 8'd1;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // MBIST bus registers
  // ---------------------------------------------------------------------------

  // Writes store the odd-element background and reads expect its complement.
  // The expected value reaches every read data bit of a collar, so each
  // collar can have its own copy of that register.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bist_active          <= 1'b0;
      bist_enable          <= 1'b0;
      bist_write           <= 1'b0;
      bist_address         <= 8'd0;
      bist_pattern         <= 1'b0;
      bist_compare         <= 1'b0;
      bist_expect          <= '0;
      bist_compare_address <= 8'd0;
    end else begin
      bist_active          <= running | (drain != 2'd0);
      bist_enable          <= running & ~test_mode;
      bist_write           <= running & ~read;
      bist_address         <= address;
      bist_pattern         <= read ? ~element[0] : element[0];
      bist_compare         <= bist_enable & ~bist_write;
      bist_expect          <= {EXPECT_COPIES{bist_pattern}};
      bist_compare_address <= bist_address;
    end
  end

endmodule
