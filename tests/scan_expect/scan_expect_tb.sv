// =============================================================================
// scan_expect_tb.sv
// Scan capture of the RTL from loaded register values
// =============================================================================

`timescale 1ns/1ps

module scan_expect_tb;

  localparam real PERIOD = 10.0;

  logic clk  = 1'b0;
  logic hclk = 1'b0;

  // ---------------------------------------------------------------------------
  // Design
  // ---------------------------------------------------------------------------

  // The inputs are those of the scan bench of the netlists in capture:
  // trst_n low, the other resets high, scan_en low and test_mode high.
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
    .scan_en       (1'b0),
    .test_mode     (1'b1),
    .scan_in       ('0),
    .scan_out      ()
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
    .scan_en      (1'b0),
    .test_mode    (1'b1),
    .scan_in      ('0),
    .scan_out     ()
  );
`endif

  // ---------------------------------------------------------------------------
  // Register access
  // ---------------------------------------------------------------------------

  // The included files are generated from the register list of this
  // design and the chain map of the netlist. They set FLOPS and the tasks
  // deposit and sample, which copy between the arrays and the registers.
`ifdef SCAN_EXPECT_ACCESS
  `include "scan_expect_size.svh"
`else
  localparam int FLOPS = 1;
`endif

  logic state  [FLOPS];
  logic result [FLOPS];

`ifdef SCAN_EXPECT_ACCESS
  `include "scan_expect_access.svh"
`else
  task automatic deposit();
  endtask
  task automatic sample();
  endtask
`endif

  // ---------------------------------------------------------------------------
  // Captures
  // ---------------------------------------------------------------------------

  // Each capture in the pattern file is a line "capture INDEX CLOCK" and a
  // line of FLOPS characters 0 or 1, the loaded values in access order.
  // Lines that start with # are comments.
  // The registers get them with both clocks low, the clock gates settle,
  // and the named clock gives one rising edge, as in the netlist bench.
  initial begin
    string list_path;
    string pattern_path;
    string result_path;
    string line;
    string clock;
    int    index;
    int    patterns;
    int    results;
    int    captures;

    if ($value$plusargs("register_list=%s", list_path)) begin
      $dumpfile(list_path);
      $dumpvars(0, dut);
      #(PERIOD / 4);
      $display("SCAN EXPECT register list written to %s", list_path);
      $finish;
    end

    if (!$value$plusargs("patterns=%s", pattern_path) || !$value$plusargs("results=%s", result_path)) begin
      $error("SCAN EXPECT FAIL: +patterns and +results are needed");
      $finish;
    end
    patterns = $fopen(pattern_path, "r");
    results  = $fopen(result_path, "w");
    if (patterns == 0 || results == 0) begin
      $error("SCAN EXPECT FAIL: %s not readable or %s not writable", pattern_path, result_path);
      $finish;
    end

    $fdisplay(results, "# Written by tests/scan_expect/scan_expect_tb.sv: captured values in access order");
    captures = 0;
    #(PERIOD / 4);
    while ($fgets(line, patterns) > 0) begin
      if (line.len() > 0 && line[0] == "#") begin
        continue;
      end
      if ($sscanf(line, "capture %d %s", index, clock) != 2 || (clock != "clk" && clock != "hclk")) begin
        $error("SCAN EXPECT FAIL: pattern line not understood: %s", line);
        $finish;
      end
      if ($fgets(line, patterns) <= 0 || line.len() < FLOPS) begin
        $error("SCAN EXPECT FAIL: capture %0d has no line of %0d values", index, FLOPS);
        $finish;
      end
      for (int flop = 0; flop < FLOPS; flop++) begin
        if (line[flop] == "1") begin
          state[flop] = 1'b1;
        end else if (line[flop] == "0") begin
          state[flop] = 1'b0;
        end else begin
          $error("SCAN EXPECT FAIL: capture %0d value %0d is '%s'", index, flop, line.substr(flop, flop));
          $finish;
        end
      end

      deposit();
      #(PERIOD / 4);
      clk  = (clock == "clk");
      hclk = (clock == "hclk");
      #(PERIOD / 2);
      clk  = 1'b0;
      hclk = 1'b0;
      #(PERIOD / 4);
      sample();

      $fdisplay(results, "capture %0d %s", index, clock);
      for (int flop = 0; flop < FLOPS; flop++) begin
        $fwrite(results, "%b", result[flop]);
      end
      $fwrite(results, "\n");
      captures++;
    end
    $fclose(patterns);
    $fclose(results);
    $display("SCAN EXPECT RTL: %0d captures of %0d register bits written to %s", captures, FLOPS, result_path);
    $finish;
  end

endmodule
