// =============================================================================
// dpi_slice.sv
// Signature slice of 256 rules with its MBIST
// =============================================================================

module dpi_slice #(
  parameter int RULES = 256
) (
  input  logic         clk,
  input  logic         rst_n,

  // Request word
  input  logic         req_valid,
  input  logic [31:0]  req_data,
  input  logic         req_dir,
  input  logic [2:0]   req_word,
  input  logic         req_last,
  input  logic [7:0]   req_slot,

  // Window decision
  input  logic         win_valid,
  input  logic         win_new,
  input  logic         win_complete,
  input  logic         win_drop,

  // Table write
  input  logic         tbl_valid,
  input  logic [3:0]   tbl_sel,
  input  logic [7:0]   tbl_addr,
  input  logic         tbl_all,
  input  logic [127:0] tbl_data,

  // Result
  output logic         res_valid,
  output logic         res_hit,
  output logic [7:0]   res_rule,

  // MBIST
  input  logic         bist_start,
  output logic         bist_done,
  output logic         bist_fail,
  output logic [161:0] bist_result,

  // Scan
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out
);

  localparam int HI = RULES - 128;

  // Pin registers
  logic                   rst_n_q;
  logic                   req_valid_q;
  logic [31:0]            req_data_q;
  logic                   req_dir_q;
  logic [2:0]             req_word_q;
  logic                   req_last_q;
  logic [7:0]             req_slot_q;
  logic                   win_valid_q;
  logic                   win_new_q;
  logic                   win_complete_q;
  logic                   win_drop_q;
  logic                   tbl_valid_q;
  logic [3:0]             tbl_sel_q;
  logic [7:0]             tbl_addr_q;
  logic                   tbl_all_q;
  logic [127:0]           tbl_data_q;
  logic                   table_clk;
  logic                   bist_start_q;

  // Word pipeline
  logic                   read_valid;
  logic                   read_first;
  logic                   read_final;
  logic                   stored_valid;
  logic                   lane_valid;
  logic                   lane_first;
  logic                   lane_final;
  logic                   partial_valid;
  logic                   partial_first;
  logic                   partial_final;

  // Window pipeline
  logic                   decision_valid;
  logic                   decision_new;
  logic                   decision_writeback;
  logic                   decision_complete;
  logic                   writeback;
  logic                   encode_enable;
  logic                   encode_valid;

  // Lane macros
  logic [15:0]            lane_enable;
  logic [15:0]            lane_write;
  logic [7:0][7:0]        lane_address;
  logic [15:0][127:0]     lane_data;
  logic [5:0][127:0]      west_data;
  logic [5:0][HI-1:0]     east_data;
  logic [1:0][127:0]      centre_lo_data;
  logic [1:0][HI-1:0]     centre_hi_data;
  logic [127:0]           west_partial;
  logic [HI-1:0]          east_partial;

  // Vector macros
  logic                   vector_read;
  logic [7:0]             vector_slot;
  logic                   vector_enable;
  logic                   vector_write;
  logic [7:0]             vector_address;
  logic [RULES-1:0]       vector;
  logic [127:0]           vector_lo;
  logic [127:0]           vector_hi;
  logic [127:0]           stored_lo;
  logic [127:0]           stored_hi;

  // Encoder
  logic                   encoder_hit;
  logic [7:0]             encoder_rule;

  // MBIST
  logic                   mbist_done;
  logic                   result_enable;
  logic                   result_clk;
  logic                   bist_active;
  logic                   bist_enable;
  logic                   bist_write;
  logic [7:0]             bist_address;
  logic                   bist_pattern;
  logic                   bist_compare;
  logic [17:0]            bist_expect;
  logic [7:0]             bist_compare_address;
  logic                   bist_clear;
  logic [17:0]            macro_fail;
  logic [17:0][7:0]       macro_fail_address;

  // ---------------------------------------------------------------------------
  // Pin registers
  // ---------------------------------------------------------------------------

  // Every input but scan_en, test_mode and scan_in is registered here. A
  // registered test_mode would shift with the chains and could enable the
  // macros during shift.
  always_ff @(posedge clk) begin
    rst_n_q <= rst_n;
  end

  always_ff @(posedge clk) begin
    if (!rst_n_q) begin
      req_valid_q <= 1'b0;
      win_valid_q <= 1'b0;
      tbl_valid_q <= 1'b0;
    end else begin
      req_valid_q <= req_valid;
      win_valid_q <= win_valid;
      tbl_valid_q <= tbl_valid;
    end
  end

  always_ff @(posedge clk) begin
    req_data_q     <= req_data;
    req_dir_q      <= req_dir;
    req_word_q     <= req_word;
    req_last_q     <= req_last;
    req_slot_q     <= req_slot;
    win_new_q      <= win_new;
    win_complete_q <= win_complete;
    win_drop_q     <= win_drop;
    tbl_sel_q      <= tbl_sel;
    tbl_addr_q     <= tbl_addr;
    tbl_all_q      <= tbl_all;
  end

  // The start register has no reset, so a start level held through reset
  // gives no edge after it.
  always_ff @(posedge clk) begin
    bist_start_q <= bist_start;
  end

  clock_gate u_table_gate (
    .clk       (clk),
    .enable    (tbl_valid),
    .scan_en   (scan_en),
    .gated_clk (table_clk)
  );

  always_ff @(posedge table_clk) begin
    tbl_data_q <= tbl_data;
  end

  // ---------------------------------------------------------------------------
  // Word pipeline
  // ---------------------------------------------------------------------------

  assign stored_valid = read_valid & read_final;

  always_ff @(posedge clk) begin
    if (!rst_n_q) begin
      read_valid    <= 1'b0;
      lane_valid    <= 1'b0;
      partial_valid <= 1'b0;
    end else begin
      read_valid    <= req_valid_q;
      lane_valid    <= read_valid;
      partial_valid <= lane_valid;
    end
  end

  always_ff @(posedge clk) begin
    read_first    <= req_word_q == 3'd0;
    read_final    <= req_word_q == 3'd7 && req_last_q;
    lane_first    <= read_first;
    lane_final    <= read_final;
    partial_first <= lane_first;
    partial_final <= lane_final;
  end

  // ---------------------------------------------------------------------------
  // Window pipeline
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n_q) begin
      decision_valid     <= 1'b0;
      decision_writeback <= 1'b0;
      decision_complete  <= 1'b0;
      writeback          <= 1'b0;
      encode_enable      <= 1'b0;
      encode_valid       <= 1'b0;
    end else begin
      decision_valid     <= win_valid_q;
      decision_writeback <= win_valid_q & ~win_drop_q & ~win_complete_q;
      decision_complete  <= win_valid_q & ~win_drop_q & win_complete_q;
      writeback          <= decision_writeback;
      encode_enable      <= decision_complete;
      encode_valid       <= encode_enable;
    end
  end

  always_ff @(posedge clk) begin
    decision_new <= win_new_q;
  end

  // ---------------------------------------------------------------------------
  // Lane macro requests
  // ---------------------------------------------------------------------------

  // Macro m is lane m/2, hi when m is odd, which matches tbl_sel.
  always_comb begin
    for (int m = 0; m < 16; m++) begin
      lane_write[m]  = tbl_valid_q & (tbl_all_q | (tbl_sel_q == 4'(m)));
      lane_enable[m] = req_valid_q | lane_write[m];
    end
    for (int lane = 0; lane < 8; lane++) begin
      lane_address[lane] = tbl_valid_q ? tbl_addr_q : {req_dir_q, req_word_q, req_data_q[4*lane +: 4]};
    end
  end

  // ---------------------------------------------------------------------------
  // Lane macros
  // ---------------------------------------------------------------------------

  sram_256x128 u_lane0_lo (
    .clk                  (clk),
    .rst_n                (rst_n_q),
    .test_mode            (test_mode),
    .chip_enable          (lane_enable[0]),
    .write_enable         (lane_write[0]),
    .address              (lane_address[0]),
    .write_data           (tbl_data_q),
    .read_data            (lane_data[0]),
    .bist_active          (bist_active),
    .bist_enable          (bist_enable),
    .bist_write           (bist_write),
    .bist_address         (bist_address),
    .bist_pattern         (bist_pattern),
    .bist_compare         (bist_compare),
    .bist_expect          (bist_expect[0]),
    .bist_compare_address (bist_compare_address),
    .bist_clear           (bist_clear),
    .bist_fail            (macro_fail[0]),
    .bist_fail_address    (macro_fail_address[0])
  );

  sram_256x128 u_lane0_hi (
    .clk                  (clk),
    .rst_n                (rst_n_q),
    .test_mode            (test_mode),
    .chip_enable          (lane_enable[1]),
    .write_enable         (lane_write[1]),
    .address              (lane_address[0]),
    .write_data           (tbl_data_q),
    .read_data            (lane_data[1]),
    .bist_active          (bist_active),
    .bist_enable          (bist_enable),
    .bist_write           (bist_write),
    .bist_address         (bist_address),
    .bist_pattern         (bist_pattern),
    .bist_compare         (bist_compare),
    .bist_expect          (bist_expect[1]),
    .bist_compare_address (bist_compare_address),
    .bist_clear           (bist_clear),
    .bist_fail            (macro_fail[1]),
    .bist_fail_address    (macro_fail_address[1])
  );

  sram_256x128 u_lane1_lo (
    .clk                  (clk),
    .rst_n                (rst_n_q),
    .test_mode            (test_mode),
    .chip_enable          (lane_enable[2]),
    .write_enable         (lane_write[2]),
    .address              (lane_address[1]),
    .write_data           (tbl_data_q),
    .read_data            (lane_data[2]),
    .bist_active          (bist_active),
    .bist_enable          (bist_enable),
    .bist_write           (bist_write),
    .bist_address         (bist_address),
    .bist_pattern         (bist_pattern),
    .bist_compare         (bist_compare),
    .bist_expect          (bist_expect[2]),
    .bist_compare_address (bist_compare_address),
    .bist_clear           (bist_clear),
    .bist_fail            (macro_fail[2]),
    .bist_fail_address    (macro_fail_address[2])
  );

  sram_256x128 u_lane1_hi (
    .clk                  (clk),
    .rst_n                (rst_n_q),
    .test_mode            (test_mode),
    .chip_enable          (lane_enable[3]),
    .write_enable         (lane_write[3]),
    .address              (lane_address[1]),
    .write_data           (tbl_data_q),
    .read_data            (lane_data[3]),
    .bist_active          (bist_active),
    .bist_enable          (bist_enable),
    .bist_write           (bist_write),
    .bist_address         (bist_address),
    .bist_pattern         (bist_pattern),
    .bist_compare         (bist_compare),
    .bist_expect          (bist_expect[3]),
    .bist_compare_address (bist_compare_address),
    .bist_clear           (bist_clear),
    .bist_fail            (macro_fail[3]),
    .bist_fail_address    (macro_fail_address[3])
  );

  sram_256x128 u_lane2_lo (
    .clk                  (clk),
    .rst_n                (rst_n_q),
    .test_mode            (test_mode),
    .chip_enable          (lane_enable[4]),
    .write_enable         (lane_write[4]),
    .address              (lane_address[2]),
    .write_data           (tbl_data_q),
    .read_data            (lane_data[4]),
    .bist_active          (bist_active),
    .bist_enable          (bist_enable),
    .bist_write           (bist_write),
    .bist_address         (bist_address),
    .bist_pattern         (bist_pattern),
    .bist_compare         (bist_compare),
    .bist_expect          (bist_expect[4]),
    .bist_compare_address (bist_compare_address),
    .bist_clear           (bist_clear),
    .bist_fail            (macro_fail[4]),
    .bist_fail_address    (macro_fail_address[4])
  );

  sram_256x128 u_lane2_hi (
    .clk                  (clk),
    .rst_n                (rst_n_q),
    .test_mode            (test_mode),
    .chip_enable          (lane_enable[5]),
    .write_enable         (lane_write[5]),
    .address              (lane_address[2]),
    .write_data           (tbl_data_q),
    .read_data            (lane_data[5]),
    .bist_active          (bist_active),
    .bist_enable          (bist_enable),
    .bist_write           (bist_write),
    .bist_address         (bist_address),
    .bist_pattern         (bist_pattern),
    .bist_compare         (bist_compare),
    .bist_expect          (bist_expect[5]),
    .bist_compare_address (bist_compare_address),
    .bist_clear           (bist_clear),
    .bist_fail            (macro_fail[5]),
    .bist_fail_address    (macro_fail_address[5])
  );

  sram_256x128 u_lane3_lo (
    .clk                  (clk),
    .rst_n                (rst_n_q),
    .test_mode            (test_mode),
    .chip_enable          (lane_enable[6]),
    .write_enable         (lane_write[6]),
    .address              (lane_address[3]),
    .write_data           (tbl_data_q),
    .read_data            (lane_data[6]),
    .bist_active          (bist_active),
    .bist_enable          (bist_enable),
    .bist_write           (bist_write),
    .bist_address         (bist_address),
    .bist_pattern         (bist_pattern),
    .bist_compare         (bist_compare),
    .bist_expect          (bist_expect[6]),
    .bist_compare_address (bist_compare_address),
    .bist_clear           (bist_clear),
    .bist_fail            (macro_fail[6]),
    .bist_fail_address    (macro_fail_address[6])
  );

  sram_256x128 u_lane3_hi (
    .clk                  (clk),
    .rst_n                (rst_n_q),
    .test_mode            (test_mode),
    .chip_enable          (lane_enable[7]),
    .write_enable         (lane_write[7]),
    .address              (lane_address[3]),
    .write_data           (tbl_data_q),
    .read_data            (lane_data[7]),
    .bist_active          (bist_active),
    .bist_enable          (bist_enable),
    .bist_write           (bist_write),
    .bist_address         (bist_address),
    .bist_pattern         (bist_pattern),
    .bist_compare         (bist_compare),
    .bist_expect          (bist_expect[7]),
    .bist_compare_address (bist_compare_address),
    .bist_clear           (bist_clear),
    .bist_fail            (macro_fail[7]),
    .bist_fail_address    (macro_fail_address[7])
  );

  sram_256x128 u_lane4_lo (
    .clk                  (clk),
    .rst_n                (rst_n_q),
    .test_mode            (test_mode),
    .chip_enable          (lane_enable[8]),
    .write_enable         (lane_write[8]),
    .address              (lane_address[4]),
    .write_data           (tbl_data_q),
    .read_data            (lane_data[8]),
    .bist_active          (bist_active),
    .bist_enable          (bist_enable),
    .bist_write           (bist_write),
    .bist_address         (bist_address),
    .bist_pattern         (bist_pattern),
    .bist_compare         (bist_compare),
    .bist_expect          (bist_expect[8]),
    .bist_compare_address (bist_compare_address),
    .bist_clear           (bist_clear),
    .bist_fail            (macro_fail[8]),
    .bist_fail_address    (macro_fail_address[8])
  );

  sram_256x128 u_lane4_hi (
    .clk                  (clk),
    .rst_n                (rst_n_q),
    .test_mode            (test_mode),
    .chip_enable          (lane_enable[9]),
    .write_enable         (lane_write[9]),
    .address              (lane_address[4]),
    .write_data           (tbl_data_q),
    .read_data            (lane_data[9]),
    .bist_active          (bist_active),
    .bist_enable          (bist_enable),
    .bist_write           (bist_write),
    .bist_address         (bist_address),
    .bist_pattern         (bist_pattern),
    .bist_compare         (bist_compare),
    .bist_expect          (bist_expect[9]),
    .bist_compare_address (bist_compare_address),
    .bist_clear           (bist_clear),
    .bist_fail            (macro_fail[9]),
    .bist_fail_address    (macro_fail_address[9])
  );

  sram_256x128 u_lane5_lo (
    .clk                  (clk),
    .rst_n                (rst_n_q),
    .test_mode            (test_mode),
    .chip_enable          (lane_enable[10]),
    .write_enable         (lane_write[10]),
    .address              (lane_address[5]),
    .write_data           (tbl_data_q),
    .read_data            (lane_data[10]),
    .bist_active          (bist_active),
    .bist_enable          (bist_enable),
    .bist_write           (bist_write),
    .bist_address         (bist_address),
    .bist_pattern         (bist_pattern),
    .bist_compare         (bist_compare),
    .bist_expect          (bist_expect[10]),
    .bist_compare_address (bist_compare_address),
    .bist_clear           (bist_clear),
    .bist_fail            (macro_fail[10]),
    .bist_fail_address    (macro_fail_address[10])
  );

  sram_256x128 u_lane5_hi (
    .clk                  (clk),
    .rst_n                (rst_n_q),
    .test_mode            (test_mode),
    .chip_enable          (lane_enable[11]),
    .write_enable         (lane_write[11]),
    .address              (lane_address[5]),
    .write_data           (tbl_data_q),
    .read_data            (lane_data[11]),
    .bist_active          (bist_active),
    .bist_enable          (bist_enable),
    .bist_write           (bist_write),
    .bist_address         (bist_address),
    .bist_pattern         (bist_pattern),
    .bist_compare         (bist_compare),
    .bist_expect          (bist_expect[11]),
    .bist_compare_address (bist_compare_address),
    .bist_clear           (bist_clear),
    .bist_fail            (macro_fail[11]),
    .bist_fail_address    (macro_fail_address[11])
  );

  sram_256x128 u_lane6_lo (
    .clk                  (clk),
    .rst_n                (rst_n_q),
    .test_mode            (test_mode),
    .chip_enable          (lane_enable[12]),
    .write_enable         (lane_write[12]),
    .address              (lane_address[6]),
    .write_data           (tbl_data_q),
    .read_data            (lane_data[12]),
    .bist_active          (bist_active),
    .bist_enable          (bist_enable),
    .bist_write           (bist_write),
    .bist_address         (bist_address),
    .bist_pattern         (bist_pattern),
    .bist_compare         (bist_compare),
    .bist_expect          (bist_expect[12]),
    .bist_compare_address (bist_compare_address),
    .bist_clear           (bist_clear),
    .bist_fail            (macro_fail[12]),
    .bist_fail_address    (macro_fail_address[12])
  );

  sram_256x128 u_lane6_hi (
    .clk                  (clk),
    .rst_n                (rst_n_q),
    .test_mode            (test_mode),
    .chip_enable          (lane_enable[13]),
    .write_enable         (lane_write[13]),
    .address              (lane_address[6]),
    .write_data           (tbl_data_q),
    .read_data            (lane_data[13]),
    .bist_active          (bist_active),
    .bist_enable          (bist_enable),
    .bist_write           (bist_write),
    .bist_address         (bist_address),
    .bist_pattern         (bist_pattern),
    .bist_compare         (bist_compare),
    .bist_expect          (bist_expect[13]),
    .bist_compare_address (bist_compare_address),
    .bist_clear           (bist_clear),
    .bist_fail            (macro_fail[13]),
    .bist_fail_address    (macro_fail_address[13])
  );

  sram_256x128 u_lane7_lo (
    .clk                  (clk),
    .rst_n                (rst_n_q),
    .test_mode            (test_mode),
    .chip_enable          (lane_enable[14]),
    .write_enable         (lane_write[14]),
    .address              (lane_address[7]),
    .write_data           (tbl_data_q),
    .read_data            (lane_data[14]),
    .bist_active          (bist_active),
    .bist_enable          (bist_enable),
    .bist_write           (bist_write),
    .bist_address         (bist_address),
    .bist_pattern         (bist_pattern),
    .bist_compare         (bist_compare),
    .bist_expect          (bist_expect[14]),
    .bist_compare_address (bist_compare_address),
    .bist_clear           (bist_clear),
    .bist_fail            (macro_fail[14]),
    .bist_fail_address    (macro_fail_address[14])
  );

  sram_256x128 u_lane7_hi (
    .clk                  (clk),
    .rst_n                (rst_n_q),
    .test_mode            (test_mode),
    .chip_enable          (lane_enable[15]),
    .write_enable         (lane_write[15]),
    .address              (lane_address[7]),
    .write_data           (tbl_data_q),
    .read_data            (lane_data[15]),
    .bist_active          (bist_active),
    .bist_enable          (bist_enable),
    .bist_write           (bist_write),
    .bist_address         (bist_address),
    .bist_pattern         (bist_pattern),
    .bist_compare         (bist_compare),
    .bist_expect          (bist_expect[15]),
    .bist_compare_address (bist_compare_address),
    .bist_clear           (bist_clear),
    .bist_fail            (macro_fail[15]),
    .bist_fail_address    (macro_fail_address[15])
  );

  // ---------------------------------------------------------------------------
  // Vector macros
  // ---------------------------------------------------------------------------

  // Read at word 7 of a framed window, written back four cycles later at the
  // same slot. Windows end at least 8 cycles apart, so the two never meet.
  assign vector_read    = req_valid_q & (req_word_q == 3'd7) & req_last_q;
  assign vector_enable  = vector_read | writeback;
  assign vector_write   = writeback;
  assign vector_address = writeback ? vector_slot : req_slot_q;

  always_ff @(posedge clk) begin
    if (vector_read) begin
      vector_slot <= req_slot_q;
    end
  end

  always_comb begin
    vector_lo         = vector[127:0];
    vector_hi         = '0;
    vector_hi[HI-1:0] = vector[RULES-1:128];
  end

  sram_256x128 u_vec_lo (
    .clk                  (clk),
    .rst_n                (rst_n_q),
    .test_mode            (test_mode),
    .chip_enable          (vector_enable),
    .write_enable         (vector_write),
    .address              (vector_address),
    .write_data           (vector_lo),
    .read_data            (stored_lo),
    .bist_active          (bist_active),
    .bist_enable          (bist_enable),
    .bist_write           (bist_write),
    .bist_address         (bist_address),
    .bist_pattern         (bist_pattern),
    .bist_compare         (bist_compare),
    .bist_expect          (bist_expect[16]),
    .bist_compare_address (bist_compare_address),
    .bist_clear           (bist_clear),
    .bist_fail            (macro_fail[16]),
    .bist_fail_address    (macro_fail_address[16])
  );

  sram_256x128 u_vec_hi (
    .clk                  (clk),
    .rst_n                (rst_n_q),
    .test_mode            (test_mode),
    .chip_enable          (vector_enable),
    .write_enable         (vector_write),
    .address              (vector_address),
    .write_data           (vector_hi),
    .read_data            (stored_hi),
    .bist_active          (bist_active),
    .bist_enable          (bist_enable),
    .bist_write           (bist_write),
    .bist_address         (bist_address),
    .bist_pattern         (bist_pattern),
    .bist_compare         (bist_compare),
    .bist_expect          (bist_expect[17]),
    .bist_compare_address (bist_compare_address),
    .bist_clear           (bist_clear),
    .bist_fail            (macro_fail[17]),
    .bist_fail_address    (macro_fail_address[17])
  );

  // ---------------------------------------------------------------------------
  // Channels
  // ---------------------------------------------------------------------------

  always_comb begin
    for (int lane = 0; lane < 6; lane++) begin
      west_data[lane] = lane_data[2*lane];
      east_data[lane] = lane_data[2*lane+1][HI-1:0];
    end
    for (int lane = 0; lane < 2; lane++) begin
      centre_lo_data[lane] = lane_data[2*lane+12];
      centre_hi_data[lane] = lane_data[2*lane+13][HI-1:0];
    end
  end

  lane_group #(
    .LANES (6),
    .WIDTH (128)
  ) u_west (
    .clk        (clk),
    .scan_en    (scan_en),
    .read_valid (read_valid),
    .lane_valid (lane_valid),
    .read_data  (west_data),
    .partial    (west_partial)
  );

  lane_group #(
    .LANES (6),
    .WIDTH (HI)
  ) u_east (
    .clk        (clk),
    .scan_en    (scan_en),
    .read_valid (read_valid),
    .lane_valid (lane_valid),
    .read_data  (east_data),
    .partial    (east_partial)
  );

  slice_centre #(
    .RULES (RULES)
  ) u_centre (
    .clk           (clk),
    .scan_en       (scan_en),
    .read_valid    (read_valid),
    .stored_valid  (stored_valid),
    .lane_valid    (lane_valid),
    .partial_valid (partial_valid),
    .partial_first (partial_first),
    .partial_final (partial_final),
    .window_new    (decision_new),
    .encode_enable (encode_enable),
    .lo_read_data  (centre_lo_data),
    .hi_read_data  (centre_hi_data),
    .stored_lo     (stored_lo),
    .stored_hi     (stored_hi[HI-1:0]),
    .west_partial  (west_partial),
    .east_partial  (east_partial),
    .vector        (vector),
    .hit           (encoder_hit),
    .rule          (encoder_rule)
  );

  // ---------------------------------------------------------------------------
  // Result registers
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n_q) begin
      res_valid <= 1'b0;
      res_hit   <= 1'b0;
      res_rule  <= 8'd0;
    end else begin
      res_valid <= encode_valid;
      if (encode_valid) begin
        res_hit  <= encoder_hit;
        res_rule <= encoder_rule;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // MBIST
  // ---------------------------------------------------------------------------

  mbist_ctrl #(
    .EXPECT_COPIES (18)
  ) u_mbist (
    .clk                  (clk),
    .rst_n                (rst_n_q),
    .test_mode            (test_mode),
    .start                (bist_start_q),
    .done                 (mbist_done),
    .bist_active          (bist_active),
    .bist_enable          (bist_enable),
    .bist_write           (bist_write),
    .bist_address         (bist_address),
    .bist_pattern         (bist_pattern),
    .bist_compare         (bist_compare),
    .bist_expect          (bist_expect),
    .bist_compare_address (bist_compare_address),
    .bist_clear           (bist_clear)
  );

  // The fail bits sit beside their macros, so results, fail and done are
  // registered again at the pins. The drain in the controller lets the last
  // compare reach these registers before done rises.
  assign result_enable = bist_active | ~rst_n_q;

  clock_gate u_result_gate (
    .clk       (clk),
    .enable    (result_enable),
    .scan_en   (scan_en),
    .gated_clk (result_clk)
  );

  always_ff @(posedge result_clk) begin
    if (!rst_n_q) begin
      bist_result <= '0;
    end else begin
      for (int m = 0; m < 18; m++) begin
        bist_result[9*m +: 9] <= {macro_fail_address[m], macro_fail[m]};
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n_q) begin
      bist_done <= 1'b0;
      bist_fail <= 1'b0;
    end else begin
      bist_done <= mbist_done;
      bist_fail <= |macro_fail;
    end
  end

  // ---------------------------------------------------------------------------
  // Scan
  // ---------------------------------------------------------------------------

  // The layout flow stitches the chains and drives scan_out.
  assign scan_out = 8'd0;

  // ---------------------------------------------------------------------------
  // Checks
  // ---------------------------------------------------------------------------

  request_table_exclusive : assert property (
    @(posedge clk) disable iff (rst_n_q !== 1'b1) !(req_valid && tbl_valid)
  );

  vector_single_access : assert property (
    @(posedge clk) disable iff (rst_n_q !== 1'b1) !(vector_read && writeback)
  );

  decision_single : assert property (
    @(posedge clk) disable iff (rst_n_q !== 1'b1) win_valid_q |-> $onehot0({win_new_q, win_complete_q, win_drop_q})
  );

  decision_on_word_7 : assert property (
    @(posedge clk) disable iff (rst_n_q !== 1'b1) decision_valid |-> partial_valid && partial_final
  );

  bist_quiet : assert property (
    @(posedge clk) disable iff (rst_n_q !== 1'b1) bist_active |-> !(req_valid_q || tbl_valid_q || writeback)
  );

endmodule
