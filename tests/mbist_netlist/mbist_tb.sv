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

    report();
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

endmodule
