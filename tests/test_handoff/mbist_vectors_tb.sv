// =============================================================================
// mbist_vectors_tb.sv
// Replay of the MBIST tester vectors with tdo compared
// =============================================================================

`timescale 1ns/1ps

module mbist_vectors_tb;

  localparam int MAX_CYCLES   = 100000;
  localparam int MAX_REPORTED = 10;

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

  real clk_half  = 0.0;
  real hclk_half = 0.0;
  real tck_half  = 0.0;
  real reset_ns  = 0.0;

  // Vectors: tms, tdi, expected tdo (0, 1, or 2 for X) and wait
  logic vector_tms    [MAX_CYCLES];
  logic vector_tdi    [MAX_CYCLES];
  int   vector_tdo    [MAX_CYCLES];
  int   vector_wait   [MAX_CYCLES];
  int   cycles        = 0;
  int   declared      = -1;
  int   declared_bits = -1;
  int   expected_bits = 0;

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

  // ---------------------------------------------------------------------------
  // Vector file
  // ---------------------------------------------------------------------------

  function automatic void refuse(string message);
    $error("MBIST VECTORS FAIL: %s", message);
    $finish;
  endfunction

  function automatic void read_vectors(string path);
    int    file;
    int    fields;
    int    line_number;
    int    number;
    int    cycle;
    int    wait_cycles;
    int    tms_value;
    int    tdi_value;
    string line;
    string keyword;
    string name;
    string tck_code;
    string tdo_code;
    bit    ended;

    file = $fopen(path, "r");
    if (file == 0) begin
      refuse($sformatf("cannot open %s", path));
      return;
    end
    line_number = 0;
    ended       = 1'b0;
    while ($fgets(line, file) != 0) begin
      line_number++;
      keyword = "";
      void'($sscanf(line, "%s", keyword));
      if (keyword == "" || keyword.substr(0, 0) == "#") begin
        continue;
      end
      if (ended) begin
        refuse($sformatf("line %0d follows the end line", line_number));
        return;
      end
      if (keyword == "clock") begin
        fields = $sscanf(line, "%s %s %d", keyword, name, number);
        if (fields != 3 || number <= 0) begin
          refuse($sformatf("cannot parse line %0d: %s", line_number, line));
          return;
        end
        case (name)
          "clk":   clk_half  = number / 2000.0;
          "hclk":  hclk_half = number / 2000.0;
          "tck":   tck_half  = number / 2000.0;
          default: begin
            refuse($sformatf("line %0d names an unknown clock %s", line_number, name));
            return;
          end
        endcase
      end else if (keyword == "reset") begin
        if ($sscanf(line, "%s %d", keyword, number) != 2 || number <= 0) begin
          refuse($sformatf("cannot parse line %0d: %s", line_number, line));
          return;
        end
        reset_ns = number / 1000.0;
      end else if (keyword == "end") begin
        if ($sscanf(line, "%s %d %d", keyword, declared, declared_bits) != 3) begin
          refuse($sformatf("cannot parse line %0d: %s", line_number, line));
          return;
        end
        ended = 1'b1;
      end else begin
        fields = $sscanf(line, "%d %s %d %d %s %d", cycle, tck_code, tms_value, tdi_value, tdo_code, wait_cycles);
        if (fields != 6 || tck_code != "P" || !(tms_value inside {0, 1}) || !(tdi_value inside {0, 1})
            || !(tdo_code inside {"0", "1", "X"}) || wait_cycles < 0) begin
          refuse($sformatf("cannot parse line %0d: %s", line_number, line));
          return;
        end
        if (cycle != cycles + 1 || cycles == MAX_CYCLES) begin
          refuse($sformatf("line %0d holds cycle %0d where %0d was due", line_number, cycle, cycles + 1));
          return;
        end
        vector_tms[cycles]  = tms_value[0];
        vector_tdi[cycles]  = tdi_value[0];
        vector_tdo[cycles]  = (tdo_code == "X") ? 2 : tdo_code.atoi();
        vector_wait[cycles] = wait_cycles;
        if (tdo_code != "X") begin
          expected_bits++;
        end
        cycles++;
      end
    end
    $fclose(file);

    if (!ended) begin
      refuse($sformatf("the file ends after cycle %0d without its end line", cycles));
    end else if (declared != cycles || declared_bits != expected_bits) begin
      refuse($sformatf("the end line gives %0d cycles and %0d compared bits, the file holds %0d and %0d",
                       declared, declared_bits, cycles, expected_bits));
    end else if (clk_half == 0.0 || hclk_half == 0.0 || tck_half == 0.0 || reset_ns == 0.0) begin
      refuse("the file does not give every clock and the reset");
    end else if (expected_bits == 0) begin
      refuse("the file compares no tdo bit");
    end
  endfunction

  // ---------------------------------------------------------------------------
  // Replay
  // ---------------------------------------------------------------------------

  initial begin
    string path;
    int    compared;
    int    mismatches;

    if (!$value$plusargs("vectors=%s", path)) begin
      refuse("no +vectors=FILE given");
    end
    read_vectors(path);
    $display("MBIST VECTORS read %0d tck cycles from %s", cycles, path);

    fork
      forever #(clk_half) clk = ~clk;
      forever #(hclk_half) hclk = ~hclk;
    join_none

    #(reset_ns);
    rst_n   = 1'b1;
    hresetn = 1'b1;
    trst_n  = 1'b1;

    compared   = 0;
    mismatches = 0;
    for (int cycle = 0; cycle < cycles; cycle++) begin
      tms = vector_tms[cycle];
      tdi = vector_tdi[cycle];
      #(tck_half);
      if (vector_tdo[cycle] != 2) begin
        compared++;
        if (tdo !== vector_tdo[cycle][0]) begin
          mismatches++;
          if (mismatches <= MAX_REPORTED) begin
            $display("MBIST VECTORS MISMATCH cycle %0d: tdo %b, expected %0d", cycle + 1, tdo, vector_tdo[cycle]);
          end
        end
      end
      tck = 1'b1;
      #(tck_half);
      tck = 1'b0;
      repeat (vector_wait[cycle]) @(posedge clk);
    end

    if (mismatches == 0 && compared == declared_bits) begin
      $display("MBIST VECTORS PASS: %0d tdo bits compared on %0d tck cycles (%0d marked X, not compared), 0 mismatches",
               compared, cycles, cycles - compared);
    end else begin
      refuse($sformatf("%0d of %0d compared tdo bits mismatch", mismatches, compared));
    end
    $finish;
  end

endmodule
