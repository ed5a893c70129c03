// =============================================================================
// mbist_tb.sv
// MBIST run of every controller through the TAP
// =============================================================================

`timescale 1ns/1ps

module mbist_tb;

  localparam real CLK_PERIOD  = 0.941;
  localparam real HCLK_PERIOD = 1.876;
  localparam real TCK_PERIOD  = 20.0;

  localparam logic [3:0] INSTRUCTION_MBIST_CTRL   = 4'b1000;
  localparam logic [3:0] INSTRUCTION_MBIST_RESULT = 4'b1001;
  localparam int         RESULT_BITS              = 698;
  localparam int         MACROS                   = 77;
  localparam int         CYCLE_LIMIT              = 40000;

  // A run ends within 2,640 core cycles (125 tck) and done reaches the TAP
  // within 3 tck more.
  localparam int RUN_TCK = 128;

  logic        clk     = 1'b0;
  logic        hclk    = 1'b0;
  logic        tck     = 1'b0;
  logic        rst_n   = 1'b0;
  logic        hresetn = 1'b0;
  logic        trst_n  = 1'b0;
  logic        tms     = 1'b1;
  logic        tdi     = 1'b0;
  wire         tdo;
  wire         s_axis_tready;
  wire         m_res_valid;
  wire  [63:0] m_res_data;
  wire         ahb_hreadyout;
  wire         ahb_hresp;
  wire  [31:0] ahb_hrdata;
  wire  [39:0] scan_out;

  logic                   counting    = 1'b0;
  int                     core_cycles = 0;
  logic [RESULT_BITS-1:0] result;
  string                  fault_plan;

  // ---------------------------------------------------------------------------
  // Design
  // ---------------------------------------------------------------------------

  dpi_top dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .hclk          (hclk),
    .hresetn       (hresetn),
    .tck           (tck),
    .trst_n        (trst_n),
    .tms           (tms),
    .tdi           (tdi),
    .tdo           (tdo),
    .s_axis_tvalid (1'b0),
    .s_axis_tready (s_axis_tready),
    .s_axis_tdata  (32'd0),
    .s_axis_tlast  (1'b0),
    .s_axis_tuser  (21'd0),
    .m_res_valid   (m_res_valid),
    .m_res_ready   (1'b1),
    .m_res_data    (m_res_data),
    .ahb_hsel      (1'b0),
    .ahb_haddr     (16'd0),
    .ahb_htrans    (2'd0),
    .ahb_hwrite    (1'b0),
    .ahb_hsize     (3'd2),
    .ahb_hburst    (3'd0),
    .ahb_hprot     (4'd0),
    .ahb_hwdata    (32'd0),
    .ahb_hready    (1'b1),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .ahb_hrdata    (ahb_hrdata),
    .scan_en       (1'b0),
    .test_mode     (1'b0),
    .scan_in       (40'd0),
    .scan_out      (scan_out)
  );

  always #(CLK_PERIOD / 2)  clk  = ~clk;
  always #(HCLK_PERIOD / 2) hclk = ~hclk;

  // tck starts a quarter period late to stay off the other edges.
  initial begin
    #(TCK_PERIOD / 4);
    forever #(TCK_PERIOD / 2) tck = ~tck;
  end

  always @(posedge clk) begin
    if (counting) begin
      core_cycles++;
    end
  end

  // ---------------------------------------------------------------------------
  // TAP access
  // ---------------------------------------------------------------------------

  // tms and tdi change on the falling edge, tdo is read on the rising edge.
  task automatic step(input logic tms_value, input logic tdi_value, output logic tdo_value);
    @(negedge tck);
    tms = tms_value;
    tdi = tdi_value;
    @(posedge tck);
    tdo_value = tdo;
  endtask

  task automatic walk(input logic tms_value);
    logic ignored;
    step(tms_value, 1'b0, ignored);
  endtask

  // From Run-Test/Idle to Run-Test/Idle through Shift-IR
  task automatic scan_ir(input logic [3:0] value);
    logic ignored;
    walk(1'b1);
    walk(1'b1);
    walk(1'b0);
    walk(1'b0);
    for (int bit_index = 0; bit_index < 4; bit_index++) begin
      step(bit_index == 3, value[bit_index], ignored);
    end
    walk(1'b1);
    walk(1'b0);
  endtask

  // From Run-Test/Idle to Run-Test/Idle through Shift-DR. The rising edge
  // that leaves Update-DR is the one at which the TAP updates.
  task automatic scan_dr(input int length, input logic [RESULT_BITS-1:0] value,
                         output logic [RESULT_BITS-1:0] captured, input bit count_edge);
    captured = '0;
    walk(1'b1);
    walk(1'b0);
    walk(1'b0);
    for (int bit_index = 0; bit_index < length; bit_index++) begin
      step(bit_index == length - 1, value[bit_index], captured[bit_index]);
    end
    walk(1'b1);
    @(negedge tck);
    tms = 1'b0;
    @(posedge tck);
    counting = count_edge;
  endtask

  // ---------------------------------------------------------------------------
  // Run
  // ---------------------------------------------------------------------------

  initial begin
    logic [RESULT_BITS-1:0] ignored;

    #(10 * HCLK_PERIOD);
    rst_n   = 1'b1;
    hresetn = 1'b1;
    trst_n  = 1'b1;

    // Two edges with tms high after the release, then Run-Test/Idle and a
    // wait for context initialization.
    walk(1'b1);
    walk(1'b1);
    walk(1'b0);
    repeat (20) walk(1'b0);

    scan_ir(INSTRUCTION_MBIST_CTRL);
    scan_dr(6, {{(RESULT_BITS - 6){1'b0}}, 5'b11111, 1'b1}, ignored, 1'b1);
    repeat (RUN_TCK) walk(1'b0);
    scan_ir(INSTRUCTION_MBIST_RESULT);
    scan_dr(RESULT_BITS, '0, result, 1'b0);

    if ($value$plusargs("mbist_fault_plan=%s", fault_plan)) begin
      report_planted();
    end else begin
      report();
    end
    $finish;
  end

  // ---------------------------------------------------------------------------
  // Results
  // ---------------------------------------------------------------------------

  function automatic string macro_name(int macro);
    int slice;
    int index;
    if (macro < 5) begin
      return (macro == 0) ? "u_ctx" : $sformatf("u_act%0d", macro - 1);
    end
    slice = (macro - 5) / 18;
    index = (macro - 5) % 18;
    if (index < 16) begin
      return $sformatf("u_slice%0d/u_lane%0d_%s", slice, index / 2, index[0] ? "hi" : "lo");
    end
    return $sformatf("u_slice%0d/u_vec_%s", slice, (index == 16) ? "lo" : "hi");
  endfunction

  function automatic void report();
    int failures;
    failures = 0;

    if (result[4:0] !== 5'b11111) begin
      $display("MBIST done bits %b, expected 11111", result[4:0]);
      failures++;
    end

    for (int macro = 0; macro < MACROS; macro++) begin
      logic       fail;
      logic [7:0] address;
      fail    = result[5 + 9 * macro];
      address = result[6 + 9 * macro +: 8];
      if (fail !== 1'b0 || $isunknown(address)) begin
        $display("MBIST macro %0d %s fails, first failing address 0x%h", macro, macro_name(macro), address);
        failures++;
      end
    end

    $display("MBIST core cycles %0d from the start update to the end of the result scan (limit %0d)",
             core_cycles, CYCLE_LIMIT);
    if (core_cycles > CYCLE_LIMIT) begin
      failures++;
    end

    if (failures == 0) begin
      $display("MBIST PASS: %0d macros pass, 5 controllers done", MACROS);
    end else begin
      $error("MBIST FAIL: %0d findings", failures);
    end
  endfunction

  // ---------------------------------------------------------------------------
  // Planted faults
  // ---------------------------------------------------------------------------

  // With +mbist_fault_plan=FILE the macro models plant the stuck cells of
  // FILE, and exactly the listed macros must fail, each at the address
  // where March C- first reads a planted cell. The second element (up, r0)
  // meets cells stuck at 1 and the third (up, r1) cells stuck at 0, so the
  // lowest cell stuck at 1 comes first, else the lowest stuck at 0.

  int         planted_cells [MACROS];
  logic       planted_high  [MACROS];
  logic [7:0] lowest_high   [MACROS];
  logic [7:0] lowest_low    [MACROS];

  function automatic int macro_width(int macro);
    if (macro == 0) begin
      return 64;
    end
    return (macro < 5) ? 32 : 128;
  endfunction

  // Decimal or hex field up to limit, or -1 for any other text
  function automatic int plan_number(string text, int radix, int limit);
    int value;
    int digit;
    if (text.len() == 0 || text.len() > 3) begin
      return -1;
    end
    value = 0;
    for (int index = 0; index < text.len(); index++) begin
      if (text[index] >= "0" && text[index] <= "9") begin
        digit = text[index] - "0";
      end else if (radix == 16 && text[index] >= "a" && text[index] <= "f") begin
        digit = text[index] - "a" + 10;
      end else if (radix == 16 && text[index] >= "A" && text[index] <= "F") begin
        digit = text[index] - "A" + 10;
      end else begin
        return -1;
      end
      value = value * radix + digit;
    end
    return (value > limit) ? -1 : value;
  endfunction

  // Reads the plan and returns the number of lines refused
  function automatic int read_plan(output int cells, output int macros);
    int    channel;
    int    line_number;
    int    refused;
    int    fields;
    int    macro;
    int    data_bit;
    int    address;
    int    value;
    int    sites [$];
    string line;
    string name;
    string bit_text;
    string address_text;
    string value_text;
    string extra;

    cells   = 0;
    macros  = 0;
    refused = 0;
    for (int index = 0; index < MACROS; index++) begin
      planted_cells[index] = 0;
      planted_high[index]  = 1'b0;
      lowest_high[index]   = 8'hff;
      lowest_low[index]    = 8'hff;
    end

    channel = $fopen(fault_plan, "r");
    if (channel == 0) begin
      $display("MBIST plan %s cannot be read", fault_plan);
      return 1;
    end
    line_number = 0;
    while ($fgets(line, channel) > 0) begin
      line_number++;
      name = "";
      if ($sscanf(line, "%s", name) != 1 || name[0] == "#") begin
        continue;
      end

      fields = $sscanf(line, "%s %s %s %s", name, bit_text, address_text, value_text);
      if ($sscanf(line, "%s %s %s %s %s", extra, extra, extra, extra, extra) == 5) begin
        fields = 5;
      end
      macro  = -1;
      for (int index = 0; index < MACROS; index++) begin
        if (macro_name(index) == name) begin
          macro = index;
        end
      end
      data_bit = (macro < 0) ? -1 : plan_number(bit_text, 10, macro_width(macro) - 1);
      address  = plan_number(address_text, 16, 255);
      value    = plan_number(value_text, 10, 1);
      if (fields != 4 || macro < 0 || data_bit < 0 || address < 0 || value < 0 || address_text.len() != 2) begin
        $display("MBIST plan %s line %0d not parsed", fault_plan, line_number);
        refused++;
        continue;
      end
      if ((macro * 256 + address) * 128 + data_bit inside {sites}) begin
        $display("MBIST plan %s line %0d repeats a cell", fault_plan, line_number);
        refused++;
        continue;
      end
      sites.push_back((macro * 256 + address) * 128 + data_bit);

      if (planted_cells[macro] == 0) begin
        macros++;
      end
      planted_cells[macro]++;
      cells++;
      if (value == 1) begin
        planted_high[macro] = 1'b1;
        lowest_high[macro]  = (8'(address) < lowest_high[macro]) ? 8'(address) : lowest_high[macro];
      end else begin
        lowest_low[macro]   = (8'(address) < lowest_low[macro]) ? 8'(address) : lowest_low[macro];
      end
    end
    $fclose(channel);

    if (cells == 0) begin
      $display("MBIST plan %s lists no cell", fault_plan);
      refused++;
    end
    return refused;
  endfunction

  function automatic void report_planted();
    int failures;
    int cells;
    int macros;
    int passing;

    failures = read_plan(cells, macros);
    $display("MBIST plan %s: %0d stuck cells in %0d macros", fault_plan, cells, macros);

    if (result[4:0] !== 5'b11111) begin
      $display("MBIST done bits %b, expected 11111", result[4:0]);
      failures++;
    end

    passing = 0;
    for (int macro = 0; macro < MACROS; macro++) begin
      logic       fail;
      logic [7:0] address;
      logic [7:0] expected;
      fail     = result[5 + 9 * macro];
      address  = result[6 + 9 * macro +: 8];
      expected = planted_high[macro] ? lowest_high[macro] : lowest_low[macro];
      if (planted_cells[macro] == 0) begin
        if (fail !== 1'b0 || address !== 8'h00) begin
          $display("MBIST macro %0d %s reports fail %b, address 0x%h, with no cell planted",
                   macro, macro_name(macro), fail, address);
          failures++;
        end else begin
          passing++;
        end
      end else if (fail !== 1'b1) begin
        $display("MBIST macro %0d %s passes, planted first failing address 0x%h", macro, macro_name(macro), expected);
        failures++;
      end else if (address !== expected) begin
        $display("MBIST macro %0d %s fails, first failing address 0x%h, planted 0x%h",
                 macro, macro_name(macro), address, expected);
        failures++;
      end else begin
        $display("MBIST macro %0d %s fails, first failing address 0x%h as planted", macro, macro_name(macro), address);
      end
    end

    $display("MBIST core cycles %0d from the start update to the end of the result scan (limit %0d)",
             core_cycles, CYCLE_LIMIT);
    if (core_cycles > CYCLE_LIMIT) begin
      failures++;
    end

    if (failures == 0) begin
      $display("MBIST FAULTS PASS: %0d macros fail as planted, %0d macros pass, 5 controllers done, %0d core cycles",
               macros, passing, core_cycles);
    end else begin
      $error("MBIST FAULTS FAIL: %0d findings", failures);
    end
  endfunction

endmodule
