// =============================================================================
// reset_x_tb.sv
// Control outputs known after resets from unknown state
// =============================================================================

`timescale 1ns/1ps

module reset_x_tb;

  localparam real        CLK_PERIOD  = 0.941;
  localparam real        HCLK_PERIOD = 1.876;
  localparam real        TCK_PERIOD  = 20.0;
  localparam real        TRST_LOW    = 20.0;
  localparam real        SAMPLE_STEP = 0.1;
  localparam logic [31:0] IDCODE     = 32'h4D91_5001;

  logic        clk           = 1'b0;
  logic        hclk          = 1'b0;
  logic        tck           = 1'b0;
  logic        tck_running   = 1'b0;
  logic        rst_n         = 1'b1;
  logic        hresetn       = 1'b1;
  logic        trst_n        = 1'b1;
  logic        tms           = 1'b1;
  logic        tdi           = 1'b0;
  wire         tdo;
  wire         s_axis_tready;
  wire         m_res_valid;
  wire  [63:0] m_res_data;
  wire         ahb_hreadyout;
  wire         ahb_hresp;
  wire  [31:0] ahb_hrdata;
  wire  [39:0] scan_out;

  string       scenario;
  bit          core_armed    = 1'b0;
  bit          bus_armed     = 1'b0;
  bit          tap_armed     = 1'b0;
  bit          bist_armed    = 1'b0;
  bit          tdo_quiet     = 1'b0;
  int          findings      = 0;

  // ---------------------------------------------------------------------------
  // Design
  // ---------------------------------------------------------------------------

  // The stream and the bus stay idle, with ahb_hready high, so that the
  // data-phase register sees an edge without a transfer during hresetn.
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

  // ---------------------------------------------------------------------------
  // Probes
  // ---------------------------------------------------------------------------

  // The TAP, the core's start lines and the top controller are read by
  // register name. The slices are always RTL here.
`ifdef RESET_X_NETLIST
  `include "reset_x_probes.svh"
`else
  `define PROBE_TAP_STATE   dut.u_tap.state
  `define PROBE_TAP_START   dut.u_tap.control[0]
  `define PROBE_CORE_START  dut.u_core.bist_start
  `define PROBE_TOP_RUNNING dut.u_mbist.running
`endif

  wire [3:0] tap_state   = `PROBE_TAP_STATE;
  wire       tap_start   = `PROBE_TAP_START;
  wire [4:0] core_start  = `PROBE_CORE_START;
  wire       top_running = `PROBE_TOP_RUNNING;
  wire [3:0] slice_start = {dut.u_slice3.bist_start_q, dut.u_slice2.bist_start_q,
                            dut.u_slice1.bist_start_q, dut.u_slice0.bist_start_q};
  wire [3:0] slice_running = {dut.u_slice3.u_mbist.running, dut.u_slice2.u_mbist.running,
                              dut.u_slice1.u_mbist.running, dut.u_slice0.u_mbist.running};

  // ---------------------------------------------------------------------------
  // Clocks
  // ---------------------------------------------------------------------------

  always #(CLK_PERIOD / 2) clk = ~clk;

  initial begin
    #(HCLK_PERIOD / 3);
    forever #(HCLK_PERIOD / 2) hclk = ~hclk;
  end

  // tck runs only while tck_running is set, and stops low.
  initial begin
    forever begin
      wait (tck_running);
      #(TCK_PERIOD / 2) tck = 1'b1;
      #(TCK_PERIOD / 2) tck = 1'b0;
    end
  end

  // ---------------------------------------------------------------------------
  // Resets at their minimum lengths
  // ---------------------------------------------------------------------------

  // A domain is checked from the fourth edge of its clock after its reset
  // falls, and the TAP at once. The start lines are checked from the eighth
  // clk edge, two edges after the slices' own reset.
  task automatic core_reset();
    rst_n = 1'b0;
    fork
      begin
        repeat (4) @(posedge clk);
        core_armed = 1'b1;
        repeat (4) @(posedge clk);
        bist_armed = 1'b1;
      end
    join_none
    #(4 * CLK_PERIOD);
    rst_n = 1'b1;
  endtask

  task automatic bus_reset();
    hresetn = 1'b0;
    fork
      begin
        repeat (4) @(posedge hclk);
        bus_armed = 1'b1;
      end
    join_none
    #(4 * HCLK_PERIOD);
    hresetn = 1'b1;
  endtask

  // Netlist registers answer 10 ps after their input, so the first check
  // waits 50 ps.
  task automatic tap_reset();
    trst_n = 1'b0;
    #0.05;
    tap_armed = 1'b1;
    tdo_quiet = 1'b1;
    check_tap_reset();
    #(TRST_LOW - 0.05);
    check_tap_reset();
    trst_n = 1'b1;
  endtask

  // ---------------------------------------------------------------------------
  // Scenarios
  // ---------------------------------------------------------------------------

  initial begin
    if (!$value$plusargs("scenario=%s", scenario)) begin
      scenario = "together";
    end

    // Some clock edges pass with every register unknown.
    #5.0;
    case (scenario)
      // All three resets fall together with tck running.
      "together": begin
        tck_running = 1'b1;
        fork
          core_reset();
          bus_reset();
          tap_reset();
        join
      end

      // tck stays low across the trst_n pulse and the rst_n release.
      "tck_stopped": begin
        fork
          core_reset();
          bus_reset();
          tap_reset();
        join
        #300.0;
        check_tap_reset();
        tck_running = 1'b1;
      end

      // One reset after the other, TAP first, tck stopped until the end.
      "staggered": begin
        tap_reset();
        #50.0;
        bus_reset();
        #50.0;
        core_reset();
        #300.0;
        check_tap_reset();
        tck_running = 1'b1;
      end

      default: begin
        $fatal(1, "unknown scenario %s", scenario);
      end
    endcase

    // Context initialization and some time beyond it
    repeat (400) @(posedge clk);
    read_idcode();
    repeat (20) @(posedge clk);

    if (!core_armed || !bus_armed || !tap_armed || !bist_armed) begin
      $display("RESET X a domain was never armed");
      findings++;
    end
    if (findings == 0) begin
      $display("RESET X PASS: scenario %s", scenario);
    end else begin
      $error("RESET X FAIL: scenario %s, %0d findings", scenario, findings);
    end
    $finish;
  end

  // ---------------------------------------------------------------------------
  // TAP
  // ---------------------------------------------------------------------------

  function automatic void check_tap_reset();
    if (tap_state !== 4'd0 || tap_start !== 1'b0 || tdo !== 1'b0) begin
      $display("RESET X at %0.2f ns: TAP state %b, MBIST_CTRL start %b, tdo %b after trst_n",
               $realtime, tap_state, tap_start, tdo);
      findings++;
    end
  endfunction

  task automatic step(input logic tms_value, output logic tdo_value);
    @(negedge tck);
    tms = tms_value;
    @(posedge tck);
    tdo_value = tdo;
  endtask

  // tms stays high for the first two edges after the release. The IDCODE
  // read then shows that the TAP left reset with IDCODE selected.
  task automatic read_idcode();
    logic        ignored;
    logic [31:0] value;
    step(1'b1, ignored);
    step(1'b1, ignored);
    step(1'b0, ignored);
    step(1'b1, ignored);
    step(1'b0, ignored);
    tdo_quiet = 1'b0;
    step(1'b0, ignored);
    for (int bit_index = 0; bit_index < 32; bit_index++) begin
      step(bit_index == 31, value[bit_index]);
    end
    step(1'b1, ignored);
    step(1'b0, ignored);
    if (value !== IDCODE) begin
      $display("RESET X IDCODE read %h, expected %h", value, IDCODE);
      findings++;
    end
  endtask

  // ---------------------------------------------------------------------------
  // Checks
  // ---------------------------------------------------------------------------

  // Outputs are sampled on a fine grid, away from the delta cycles of clock
  // edges, from the moment their domain is armed to the end.
  initial begin
    forever begin
      #(SAMPLE_STEP);
      if (core_armed && (s_axis_tready !== 1'b0 || m_res_valid !== 1'b0)) begin
        report("s_axis_tready", s_axis_tready, "m_res_valid", m_res_valid);
      end
      if (bus_armed && (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0)) begin
        report("ahb_hreadyout", ahb_hreadyout, "ahb_hresp", ahb_hresp);
      end
      if (tap_armed && ($isunknown(tdo) || (tdo_quiet && tdo !== 1'b0))) begin
        report("tdo", tdo, "trst_n", trst_n);
      end
      if (tap_armed && tap_start !== 1'b0) begin
        report("MBIST_CTRL start", tap_start, "tck", tck);
      end
      if (bist_armed && (core_start !== 5'd0 || slice_start !== 4'd0)) begin
        report("core start lines", |core_start, "slice start pins", |slice_start);
      end
      if (bist_armed && (top_running !== 1'b0 || slice_running !== 4'd0)) begin
        report("top controller running", top_running, "slice controllers running", |slice_running);
      end
    end
  end

  // Each kind of finding is printed for its first few samples only.
  int printed [string];

  function automatic void report(string first_name, logic first_value, string second_name,
                                 logic second_value);
    findings++;
    if (!printed.exists(first_name)) begin
      printed[first_name] = 0;
    end
    if (printed[first_name] < 3) begin
      $display("RESET X at %0.2f ns (%s): %s = %b, %s = %b", $realtime, scenario, first_name,
               first_value, second_name, second_value);
      printed[first_name]++;
    end
  endfunction

endmodule
