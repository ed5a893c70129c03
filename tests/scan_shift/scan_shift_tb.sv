// =============================================================================
// scan_shift_tb.sv
// Shift and capture through every scan chain of a netlist
// =============================================================================

`timescale 1ns/1ps

module scan_shift_tb;

`ifdef SCAN_LEVEL_TOP
  localparam int CHAINS = 40;
  localparam int CLOCKS = 2;
  localparam int MACROS = 77;
`else
  localparam int CHAINS = 8;
  localparam int CLOCKS = 1;
  localparam int MACROS = 18;
`endif
  localparam real PERIOD = 10.0;
  localparam int  MARGIN = 32;

  logic              clk         = 1'b0;
  logic              hclk        = 1'b0;
  logic              scan_enable = 1'b1;
  logic [CHAINS-1:0] scan_in     = '0;
  wire  [CHAINS-1:0] scan_out;

  int                length    [CHAINS];
  int                invert    [CHAINS];
  int                measured  [CHAINS];
  int                errors    [CHAINS];
  bit                pattern   [CHAINS][$];
  logic              observed  [CHAINS][$];
  int                cycles;
  int                failures;

  // Chain map and capture results
  typedef enum int {CLOCK_CLK, CLOCK_HCLK} clock_type;

  string             member_domain [CHAINS][$];
  string             member_source [CHAINS][$];
  string             member_name   [CHAINS][$];
  int                lockups       [CHAINS];
  bit                map_read;
  bit                load_bits     [CHAINS][$];
  bit                unload_bits   [CHAINS][$];
  logic              unloaded      [CHAINS][$];
  int                captured      [2];
  int                known         [2];
  int                macro_x       [2];
  int                x_positions   [2];
  bit                x_seen        [CHAINS][$];
  int                held          [2];
  int                changed       [2];
  int                unexplained   [2];
  int                shift_errors  [2];
  int                map_errors    [2];
  int                patterns;

  // Per-flop capture record for the expected-value check
  int                dump_file;
  int                dump_count;

  // Chip enables, counted by the monitors
  int                enable_macros;
  int                enable_edges;
  int                enable_faults;

  // ---------------------------------------------------------------------------
  // Design
  // ---------------------------------------------------------------------------

  // Scan modes: trst_n is held low and the other resets high. The bench
  // drives clk and hclk itself, together in shift and alone in capture.
`ifdef SCAN_LEVEL_TOP
  dpi_top dut (
    .clk           (clk),
    .rst_n         (1'b1),
    .hclk          (hclk),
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
    .scan_en       (scan_enable),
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
    .scan_en      (scan_enable),
    .test_mode    (1'b1),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );
`endif

  // Every macro gets a monitor of its chip enable.
  bind fakeram_256x128 chip_enable_monitor u_enable_monitor (.clk(clk), .ce_in(ce_in));
  bind fakeram_256x64  chip_enable_monitor u_enable_monitor (.clk(clk), .ce_in(ce_in));
  bind fakeram7_256x32 chip_enable_monitor u_enable_monitor (.clk(clk), .ce_in(ce_in));

  // One test cycle, entered and left with both clocks low. The inputs
  // change and the outputs are read in the low phase.
  task automatic test_cycle(input bit pulse_clk, input bit pulse_hclk);
    #(PERIOD / 4);
    clk  = pulse_clk;
    hclk = pulse_hclk;
    #(PERIOD / 2);
    clk  = 1'b0;
    hclk = 1'b0;
    #(PERIOD / 4);
  endtask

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
    read_map();
    for (int cycle = 0; cycle <= cycles; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        bit value;
        observed[chain].push_back(scan_out[chain]);
        value = 1'($urandom);
        pattern[chain].push_back(value);
        scan_in[chain] = value;
      end
      test_cycle(1'b1, 1'b1);
    end
    report();

    if (!$value$plusargs("capture_patterns=%d", patterns)) begin
      patterns = 1;
    end
    open_dump();
    for (int pattern_index = 0; pattern_index < patterns; pattern_index++) begin
      capture(CLOCK_CLK);
`ifdef SCAN_LEVEL_TOP
      capture(CLOCK_HCLK);
`endif
    end
    capture_report();
    enable_report();
    if (dump_file != 0) begin
      $fclose(dump_file);
    end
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

  // ---------------------------------------------------------------------------
  // Capture
  // ---------------------------------------------------------------------------

  // Reads the chain map of the netlist trace: one line per chain member,
  // flip-flops in shift order from scan_in, lockup latches at position -1.
  task automatic read_map();
    string path;
    string line;
    string kind;
    string domain;
    string source;
    string name;
    int    file;
    int    chain;
    int    position;
    map_read = 1'b0;
    if (!$value$plusargs("chain_map=%s", path)) begin
      $display("no chain map given");
      return;
    end
    file = $fopen(path, "r");
    if (file == 0) begin
      $display("chain map %s not readable", path);
      return;
    end
    while ($fgets(line, file) > 0) begin
      if ($sscanf(line, "%d %d %s %s %s %s", chain, position, kind, domain, source, name) != 6
          || chain < 0 || chain >= CHAINS) begin
        continue;
      end
      if (kind == "lockup") begin
        lockups[chain]++;
      end else if (position != member_name[chain].size()) begin
        $display("chain map: chain %0d position %0d out of order", chain, position);
        $fclose(file);
        return;
      end else begin
        member_domain[chain].push_back(domain);
        member_source[chain].push_back(source);
        member_name[chain].push_back(name);
        x_seen[chain].push_back(1'b0);
      end
    end
    $fclose(file);
    map_read = 1'b1;
  endtask

  // With +capture_dump=FILE each capture writes a line per flip-flop:
  // chain, position, value loaded and value unloaded, both as seen at
  // scan_out, under a line naming the capture and its clock.
  task automatic open_dump();
    string path;
    dump_file  = 0;
    dump_count = 0;
    if ($value$plusargs("capture_dump=%s", path)) begin
      dump_file = $fopen(path, "w");
      if (dump_file == 0) begin
        $error("SCAN CAPTURE FAIL: capture dump %s not writable", path);
        $finish;
      end
      $fdisplay(dump_file, "# Written by tests/scan_shift/scan_shift_tb.sv: chain, position, loaded, unloaded");
    end
  endtask

  function automatic string clock_name(clock_type clock);
    return (clock == CLOCK_CLK) ? "clk" : "hclk";
  endfunction

  // Loads every chain, drops scan_en for one cycle that pulses only the
  // given clock, and unloads while a new pattern shifts in. With
  // SCAN_CAPTURE_BOTH the capture cycle pulses both clocks instead, which
  // the specification forbids; it is kept as a bad input of the check.
  task automatic capture(clock_type clock);
    int longest;
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      load_bits[chain].delete();
      unload_bits[chain].delete();
      unloaded[chain].delete();
      longest = (length[chain] > longest) ? length[chain] : longest;
    end

    for (int cycle = 0; cycle < longest; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        bit value;
        value = 1'($urandom);
        load_bits[chain].push_back(value);
        scan_in[chain] = value;
      end
      test_cycle(1'b1, 1'b1);
    end

    scan_enable = 1'b0;
`ifdef SCAN_CAPTURE_BOTH
    test_cycle(1'b1, 1'b1);
`else
    test_cycle(clock == CLOCK_CLK, clock == CLOCK_HCLK);
`endif
    scan_enable = 1'b1;

    for (int cycle = 0; cycle < longest + MARGIN; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        bit value;
        unloaded[chain].push_back(scan_out[chain]);
        value = 1'($urandom);
        unload_bits[chain].push_back(value);
        scan_in[chain] = value;
      end
      test_cycle(1'b1, 1'b1);
    end

    judge(clock);
  endtask

  // Unload sample k shows the flop at position length - 1 - k, which held
  // the load bit that entered length - k edges before the capture. From
  // sample length on, the new pattern must come out as in shift.
  function automatic void judge(clock_type clock);
    int load_count;
    if (dump_file != 0) begin
      $fdisplay(dump_file, "capture %0d %s", dump_count, clock_name(clock));
      dump_count++;
    end
    for (int chain = 0; chain < CHAINS; chain++) begin
      int   chain_length;
      logic invert_bit;
      chain_length = length[chain];
      invert_bit   = invert[chain][0];
      load_count   = load_bits[chain].size();
      if (chain_length < 0 || member_name[chain].size() != chain_length) begin
        map_errors[clock]++;
        $display("SCAN CAPTURE %s: chain %0d has %0d flip-flops in the map and %0d traced",
                 clock_name(clock), chain, member_name[chain].size(), chain_length);
        continue;
      end
      for (int sample = 0; sample < chain_length; sample++) begin
        int   position;
        logic value;
        logic loaded;
        position = chain_length - 1 - sample;
        value    = unloaded[chain][sample];
        loaded   = load_bits[chain][load_count - chain_length + sample] ^ invert_bit;
        if (dump_file != 0) begin
          $fdisplay(dump_file, "%0d %0d %b %b", chain, position, loaded, value);
        end
        // Only a macro output, never read in test_mode, may leave X in a
        // capturing flop, and each such flop is listed by name.
        if (member_domain[chain][position] == clock_name(clock)) begin
          captured[clock]++;
          if (!$isunknown(value)) begin
            known[clock]++;
          end else if (member_source[chain][position] == "macro") begin
            macro_x[clock]++;
            if (!x_seen[chain][position]) begin
              x_seen[chain][position] = 1'b1;
              x_positions[clock]++;
              $display("SCAN CAPTURE X %s: chain %0d position %0d %s (macro output)",
                       clock_name(clock), chain, position, member_name[chain][position]);
            end
          end else begin
            unexplained[clock]++;
            $display("SCAN CAPTURE X %s: chain %0d position %0d %s (input logic: %s)", clock_name(clock), chain,
                     position, member_name[chain][position], member_source[chain][position]);
          end
        end else if (member_domain[chain][position] == "clk" || member_domain[chain][position] == "hclk") begin
          if (value === loaded) begin
            held[clock]++;
          end else begin
            changed[clock]++;
            $display("SCAN CAPTURE CHANGED %s alone: chain %0d position %0d %s (%s) loaded %b, unloaded %b",
                     clock_name(clock), chain, position, member_name[chain][position],
                     member_domain[chain][position], loaded, value);
          end
        end else begin
          map_errors[clock]++;
          $display("SCAN CAPTURE %s: chain %0d position %0d %s has clock '%s'", clock_name(clock), chain,
                   position, member_name[chain][position], member_domain[chain][position]);
        end
      end
      for (int sample = chain_length; sample < unloaded[chain].size(); sample++) begin
        if (unloaded[chain][sample] !== (unload_bits[chain][sample - chain_length] ^ invert_bit)) begin
          shift_errors[clock]++;
        end
      end
    end
  endfunction

  function automatic void capture_report();
    int    problems;
    string figures;
    string faults;
    problems = map_read ? 0 : 1;
    figures  = "";
    faults   = "";
    for (int clock = 0; clock < CLOCKS; clock++) begin
      string name;
      name = clock_name(clock_type'(clock));
      $display("capture %-4s alone, all patterns: %0d captures (%0d known, %0d X from macro outputs, %0d X unexplained), %0d holds, %0d changed, %0d shift errors after capture, %0d map errors",
               name, captured[clock], known[clock], macro_x[clock], unexplained[clock], held[clock],
               changed[clock], shift_errors[clock], map_errors[clock]);
      problems += unexplained[clock] + changed[clock] + shift_errors[clock] + map_errors[clock];
      if (captured[clock] == 0) begin
        $display("SCAN CAPTURE %s: no chain position is on this clock", name);
        problems++;
      end
      figures = {figures, $sformatf("%s alone %0d flops captured (%0d of them X from macro outputs), %0d held; ",
                                    name, captured[clock] / patterns, x_positions[clock], held[clock] / patterns)};
      faults  = {faults, $sformatf("%s alone %0d changed, %0d X unexplained, %0d shift errors, %0d map errors; ",
                                   name, changed[clock], unexplained[clock], shift_errors[clock],
                                   map_errors[clock])};
    end

    if (problems == 0) begin
      $display("SCAN CAPTURE PASS: %0d pattern%s, %s%0d lockup latches, shift after capture on %0d chains",
               patterns, (patterns == 1) ? "" : "s per clock", figures, lockups.sum(), CHAINS);
    end else begin
      $error("SCAN CAPTURE FAIL: %s%s", faults, map_read ? "see the lines above" : "no chain map");
    end
  endfunction

  // ---------------------------------------------------------------------------
  // Chip enables
  // ---------------------------------------------------------------------------

  function automatic void enable_report();
    if (enable_macros == MACROS && enable_faults == 0 && enable_edges > 0) begin
      $display("SCAN CHIP ENABLE PASS: ce_in of %0d macros low at %0d macro clock edges of shift and capture",
               enable_macros, enable_edges);
    end else begin
      $error("SCAN CHIP ENABLE FAIL: %0d of %0d macros monitored, %0d with ce_in off 0, %0d macro clock edges",
             enable_macros, MACROS, enable_faults, enable_edges);
    end
  endfunction

endmodule
