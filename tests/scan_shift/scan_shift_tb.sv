// =============================================================================
// scan_shift_tb.sv
// Shift through every scan chain of a stitched netlist
// =============================================================================

`timescale 1ns/1ps

module scan_shift_tb;

`ifdef SCAN_LEVEL_TOP
  localparam int CHAINS = 40;
`else
  localparam int CHAINS = 8;
`endif
  localparam real PERIOD = 10.0;
  localparam int  MARGIN = 32;

  logic              clk       = 1'b0;
  logic [CHAINS-1:0] scan_in   = '0;
  wire  [CHAINS-1:0] scan_out;

  int                length    [CHAINS];
  int                invert    [CHAINS];
  int                measured  [CHAINS];
  int                errors    [CHAINS];
  bit                pattern   [CHAINS][$];
  logic              observed  [CHAINS][$];
  int                cycles;
  int                failures;

  // ---------------------------------------------------------------------------
  // Design
  // ---------------------------------------------------------------------------

  // Shift mode: clk and hclk share one waveform, trst_n is held low and the
  // other resets high.
`ifdef SCAN_LEVEL_TOP
  dpi_top dut (
    .clk           (clk),
    .rst_n         (1'b1),
    .hclk          (clk),
    .hresetn       (1'b1),
    .tck           (1'b0),
    .trst_n        (1'b0),
    .tms           (1'b1),
    .tdi           (1'b0),
    .tdo           (),
    .s_axis_tvalid (1'b0),
    .s_axis_tready (),
    .s_axis_tdata  (32'd0),
    .s_axis_tlast  (1'b0),
    .s_axis_tuser  (21'd0),
    .m_res_valid   (),
    .m_res_ready   (1'b0),
    .m_res_data    (),
    .ahb_hsel      (1'b0),
    .ahb_haddr     (16'd0),
    .ahb_htrans    (2'd0),
    .ahb_hwrite    (1'b0),
    .ahb_hsize     (3'd2),
    .ahb_hburst    (3'd0),
    .ahb_hprot     (4'd0),
    .ahb_hwdata    (32'd0),
    .ahb_hready    (1'b1),
    .ahb_hreadyout (),
    .ahb_hresp     (),
    .ahb_hrdata    (),
    .scan_en       (1'b1),
    .test_mode     (1'b1),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );
`else
  dpi_slice dut (
    .clk          (clk),
    .rst_n        (1'b1),
    .req_valid    (1'b0),
    .req_data     (32'd0),
    .req_dir      (1'b0),
    .req_word     (3'd0),
    .req_last     (1'b0),
    .req_slot     (8'd0),
    .win_valid    (1'b0),
    .win_new      (1'b0),
    .win_complete (1'b0),
    .win_drop     (1'b0),
    .tbl_valid    (1'b0),
    .tbl_sel      (4'd0),
    .tbl_addr     (8'd0),
    .tbl_all      (1'b0),
    .tbl_data     (128'd0),
    .res_valid    (),
    .res_hit      (),
    .res_rule     (),
    .bist_start   (1'b0),
    .bist_done    (),
    .bist_fail    (),
    .bist_result  (),
    .scan_en      (1'b1),
    .test_mode    (1'b1),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );
`endif

  always #(PERIOD / 2) clk = ~clk;

  // ---------------------------------------------------------------------------
  // Expected chains
  // ---------------------------------------------------------------------------

  // Length and polarity of each chain come from the netlist trace.
  initial begin
    int longest;
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("chain_length_%0d=%%d", chain), length[chain])) begin
        length[chain] = -1;
      end
      if (!$value$plusargs($sformatf("chain_invert_%0d=%%d", chain), invert[chain])) begin
        invert[chain] = 0;
      end
      longest = (length[chain] > longest) ? length[chain] : longest;
    end
    cycles = 2 * longest + MARGIN;
  end

  // ---------------------------------------------------------------------------
  // Shift
  // ---------------------------------------------------------------------------

  // Sample k of scan_out is read after k rising edges, and bit k goes in
  // for edge k, so a chain of L flip-flops shows input bit k - L in sample
  // k. The samples before k = L are unknown in a four-state run.
  initial begin
    #(PERIOD / 4);
    for (int cycle = 0; cycle <= cycles; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        bit value;
        observed[chain].push_back(scan_out[chain]);
        value = 1'($urandom);
        pattern[chain].push_back(value);
        scan_in[chain] = value;
      end
      @(negedge clk);
    end
    report();
    $finish;
  end

  // ---------------------------------------------------------------------------
  // Results
  // ---------------------------------------------------------------------------

  // Counts the samples from DELAY on that differ from the input pattern
  // delayed by DELAY edges, up to LIMIT.
  function automatic int mismatches(int chain, int delay, int limit);
    int count;
    count = 0;
    for (int sample = delay; sample < observed[chain].size() && count < limit; sample++) begin
      if (observed[chain][sample] !== (pattern[chain][sample - delay] ^ invert[chain][0])) begin
        count++;
      end
    end
    return count;
  endfunction

  // The measured length is the shortest delay at which the whole tail of
  // scan_out repeats the input, at least MARGIN samples of it.
  function automatic int measured_length(int chain);
    for (int delay = 0; delay + MARGIN <= observed[chain].size(); delay++) begin
      if (mismatches(chain, delay, 1) == 0) begin
        return delay;
      end
    end
    return -1;
  endfunction

  function automatic void report();
    failures = 0;
    $display("chain  traced  measured  compared  errors  polarity");
    for (int chain = 0; chain < CHAINS; chain++) begin
      int compared;
      measured[chain] = measured_length(chain);
      errors[chain]   = 0;
      compared        = 0;
      if (length[chain] >= 0) begin
        compared      = observed[chain].size() - length[chain];
        errors[chain] = mismatches(chain, length[chain], compared);
      end

      $display("%5d  %6d  %8d  %8d  %6d  %s", chain, length[chain], measured[chain], compared,
               errors[chain], invert[chain] ? "inverting" : "true");
      if (length[chain] < 0 || measured[chain] != length[chain] || errors[chain] > 0) begin
        failures++;
      end
    end

    if (failures == 0) begin
      $display("SCAN SHIFT PASS: %0d chains of %0d to %0d flip-flops, %0d shift cycles", CHAINS,
               length.min()[0], length.max()[0], cycles);
    end else begin
      $error("SCAN SHIFT FAIL: %0d of %0d chains", failures, CHAINS);
    end
  endfunction

endmodule
