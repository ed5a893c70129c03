// =============================================================================
// dpi_top.sv
// Signature classifier top level
// =============================================================================

module dpi_top (
  // Clocks and resets
  input  logic        clk,
  input  logic        rst_n,
  input  logic        hclk,
  input  logic        hresetn,

  // TAP
  input  logic        tck,
  input  logic        trst_n,
  input  logic        tms,
  input  logic        tdi,
  output logic        tdo,

  // Stream
  input  logic        s_axis_tvalid,
  output logic        s_axis_tready,
  input  logic [31:0] s_axis_tdata,
  input  logic        s_axis_tlast,
  input  logic [20:0] s_axis_tuser,

  // Result
  output logic        m_res_valid,
  input  logic        m_res_ready,
  output logic [63:0] m_res_data,

  // AHB-Lite
  input  logic        ahb_hsel,
  input  logic [15:0] ahb_haddr,
  input  logic [1:0]  ahb_htrans,
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  input  logic [2:0]  ahb_hburst,
  input  logic [3:0]  ahb_hprot,
  input  logic [31:0] ahb_hwdata,
  input  logic        ahb_hready,
  output logic        ahb_hreadyout,
  output logic        ahb_hresp,
  output logic [31:0] ahb_hrdata,

  // Scan
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [39:0] scan_in,
  output logic [39:0] scan_out
);

  // Resets
  logic                core_reset_n;
  logic                bus_reset_n;
  logic                slice_reset_n;

  // Stream register (e0)
  logic                ready_next;
  logic                word_valid;
  logic [31:0]         word_data;
  logic [2:0]          word_index;
  logic                word_last;
  logic [19:0]         word_flow;
  logic                word_direction;
  logic [7:0]          word_flow_slot;
  logic                word_malformed;

  // Write slots
  logic                slot_take;
  logic                slot_action_next;
  logic                slot_first_next;
  logic                slot_final_next;
  logic [7:0]          slot_address_next;
  logic                slot_valid;
  logic                slot_action;
  logic                slot_first;
  logic                slot_final;
  logic [7:0]          slot_address;
  logic                table_final_written;
  logic                action_launch;
  logic                action_written;

  // Slice request and table write (e1)
  logic                req_valid;
  logic [31:0]         req_data;
  logic                req_dir;
  logic [2:0]          req_word;
  logic                req_last;
  logic [7:0]          req_slot;
  logic [3:0]          tbl_valid;
  logic [3:0]          tbl_sel;
  logic [7:0]          tbl_addr;
  logic                tbl_all;
  logic [127:0]        tbl_data;

  // Context
  logic                init_active;
  logic [7:0]          init_address;
  logic                ctx_enable;
  logic                ctx_write;
  logic [7:0]          ctx_address;
  logic [63:0]         ctx_write_data;
  logic [63:0]         ctx_read_data;
  logic                win_valid;
  logic                win_new;
  logic                win_complete;
  logic                win_drop;
  logic                window_release;
  logic                window_repeated;
  logic                evict_tag;
  logic [19:0]         record_flow;

  // Results and actions
  logic [3:0]          res_valid;
  logic [3:0]          res_hit;
  logic [3:0][7:0]     res_rule;
  logic [3:0]          act_enable;
  logic [3:0]          act_write;
  logic [3:0][7:0]     act_address;
  logic [31:0]         act_write_data;
  logic [3:0][31:0]    act_read_data;
  logic                record_valid;
  logic [63:0]         record_data;
  logic                record_evicted;
  logic                result_pop;

  // Registers and counters
  logic                core_ready;
  logic                core_serving;
  logic                enable;
  logic [31:0]         default_action;
  logic [31:0]         count_windows;
  logic [31:0]         count_malformed;
  logic [31:0]         count_repeated;
  logic [31:0]         count_records;
  logic [31:0]         count_evictions;

  // Command channel and staging
  logic                request;
  logic                command_write;
  logic [5:0]          command_register;
  logic [31:0]         command_data;
  logic                acknowledge;
  logic [31:0]         read_data;
  logic [15:0]         table_address;
  logic [127:0]        table_entry;
  logic [9:0]          action_address;
  logic [31:0]         action_data;

  // MBIST
  logic                mbist_start;
  logic [4:0]          mbist_select;
  logic [4:0]          bist_start;
  logic [4:0]          bist_done;
  logic [4:0]          done_report;
  logic [4:0]          done_seen;
  logic                bist_active;
  logic                bist_enable;
  logic                bist_write;
  logic [7:0]          bist_address;
  logic                bist_pattern;
  logic                bist_compare;
  logic                bist_expect;
  logic [7:0]          bist_compare_address;
  logic                bist_clear;
  logic [4:0]          top_fail;
  logic [4:0][7:0]     top_fail_address;
  logic [44:0]         top_result;
  logic [3:0][161:0]   slice_result;

  // ---------------------------------------------------------------------------
  // Reset synchronizers
  // ---------------------------------------------------------------------------

  sync_2ff u_core_reset_sync (
    .clk      (clk),
    .data_in  (rst_n),
    .data_out (core_reset_n)
  );

  sync_2ff u_bus_reset_sync (
    .clk      (hclk),
    .data_in  (hresetn),
    .data_out (bus_reset_n)
  );

  // Slices take the core reset through this register and one at their pins.
  always_ff @(posedge clk) begin
    slice_reset_n <= core_reset_n;
  end

  // ---------------------------------------------------------------------------
  // Stream input and spine
  // ---------------------------------------------------------------------------

  stream_input u_stream (
    .clk               (clk),
    .reset_n           (core_reset_n),
    .s_axis_tvalid     (s_axis_tvalid),
    .s_axis_tready     (s_axis_tready),
    .s_axis_tdata      (s_axis_tdata),
    .s_axis_tlast      (s_axis_tlast),
    .s_axis_tuser      (s_axis_tuser),
    .ready_next        (ready_next),
    .slot_take         (slot_take),
    .slot_action_next  (slot_action_next),
    .slot_first_next   (slot_first_next),
    .slot_final_next   (slot_final_next),
    .slot_address_next (slot_address_next),
    .word_valid        (word_valid),
    .word_data         (word_data),
    .word_index        (word_index),
    .word_last         (word_last),
    .word_flow         (word_flow),
    .word_direction    (word_direction),
    .word_flow_slot    (word_flow_slot),
    .word_malformed    (word_malformed),
    .slot_valid        (slot_valid),
    .slot_action       (slot_action),
    .slot_first        (slot_first),
    .slot_final        (slot_final),
    .slot_address      (slot_address)
  );

  spine_request u_spine (
    .clk                 (clk),
    .reset_n             (core_reset_n),
    .scan_en             (scan_en),
    .word_valid          (word_valid),
    .word_data           (word_data),
    .word_index          (word_index),
    .word_last           (word_last),
    .word_direction      (word_direction),
    .word_flow_slot      (word_flow_slot),
    .slot_valid          (slot_valid),
    .slot_action         (slot_action),
    .slot_first          (slot_first),
    .slot_final          (slot_final),
    .slot_address        (slot_address),
    .table_target        (table_address[15:8]),
    .table_entry         (table_entry),
    .req_valid           (req_valid),
    .req_data            (req_data),
    .req_dir             (req_dir),
    .req_word            (req_word),
    .req_last            (req_last),
    .req_slot            (req_slot),
    .tbl_valid           (tbl_valid),
    .tbl_sel             (tbl_sel),
    .tbl_addr            (tbl_addr),
    .tbl_all             (tbl_all),
    .tbl_data            (tbl_data),
    .table_final_written (table_final_written),
    .action_launch       (action_launch)
  );

  // ---------------------------------------------------------------------------
  // Flow context
  // ---------------------------------------------------------------------------

  context_pipeline u_context (
    .clk             (clk),
    .reset_n         (core_reset_n),
    .word_last       (word_last),
    .word_flow       (word_flow),
    .word_direction  (word_direction),
    .word_flow_slot  (word_flow_slot),
    .init_active     (init_active),
    .init_address    (init_address),
    .ctx_enable      (ctx_enable),
    .ctx_write       (ctx_write),
    .ctx_address     (ctx_address),
    .ctx_write_data  (ctx_write_data),
    .ctx_read_data   (ctx_read_data),
    .win_valid       (win_valid),
    .win_new         (win_new),
    .win_complete    (win_complete),
    .win_drop        (win_drop),
    .window_release  (window_release),
    .window_repeated (window_repeated),
    .evict_tag       (evict_tag),
    .record_flow     (record_flow)
  );

  sram_256x64 u_ctx (
    .clk                  (clk),
    .rst_n                (core_reset_n),
    .test_mode            (test_mode),
    .chip_enable          (ctx_enable),
    .write_enable         (ctx_write),
    .address              (ctx_address),
    .write_data           (ctx_write_data),
    .read_data            (ctx_read_data),
    .bist_active          (bist_active),
    .bist_enable          (bist_enable),
    .bist_write           (bist_write),
    .bist_address         (bist_address),
    .bist_pattern         (bist_pattern),
    .bist_compare         (bist_compare),
    .bist_expect          (bist_expect),
    .bist_compare_address (bist_compare_address),
    .bist_clear           (bist_clear),
    .bist_fail            (top_fail[0]),
    .bist_fail_address    (top_fail_address[0])
  );

  // ---------------------------------------------------------------------------
  // Slices
  // ---------------------------------------------------------------------------

  dpi_slice u_slice0 (
    .clk          (clk),
    .rst_n        (slice_reset_n),
    .req_valid    (req_valid),
    .req_data     (req_data),
    .req_dir      (req_dir),
    .req_word     (req_word),
    .req_last     (req_last),
    .req_slot     (req_slot),
    .win_valid    (win_valid),
    .win_new      (win_new),
    .win_complete (win_complete),
    .win_drop     (win_drop),
    .tbl_valid    (tbl_valid[0]),
    .tbl_sel      (tbl_sel),
    .tbl_addr     (tbl_addr),
    .tbl_all      (tbl_all),
    .tbl_data     (tbl_data),
    .res_valid    (res_valid[0]),
    .res_hit      (res_hit[0]),
    .res_rule     (res_rule[0]),
    .bist_start   (bist_start[1]),
    .bist_done    (bist_done[1]),
    .bist_fail    (),
    .bist_result  (slice_result[0]),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .scan_in      (scan_in[15:8] & {8{test_mode}}),
    .scan_out     (scan_out[15:8])
  );

  dpi_slice u_slice1 (
    .clk          (clk),
    .rst_n        (slice_reset_n),
    .req_valid    (req_valid),
    .req_data     (req_data),
    .req_dir      (req_dir),
    .req_word     (req_word),
    .req_last     (req_last),
    .req_slot     (req_slot),
    .win_valid    (win_valid),
    .win_new      (win_new),
    .win_complete (win_complete),
    .win_drop     (win_drop),
    .tbl_valid    (tbl_valid[1]),
    .tbl_sel      (tbl_sel),
    .tbl_addr     (tbl_addr),
    .tbl_all      (tbl_all),
    .tbl_data     (tbl_data),
    .res_valid    (res_valid[1]),
    .res_hit      (res_hit[1]),
    .res_rule     (res_rule[1]),
    .bist_start   (bist_start[2]),
    .bist_done    (bist_done[2]),
    .bist_fail    (),
    .bist_result  (slice_result[1]),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .scan_in      (scan_in[23:16] & {8{test_mode}}),
    .scan_out     (scan_out[23:16])
  );

  dpi_slice u_slice2 (
    .clk          (clk),
    .rst_n        (slice_reset_n),
    .req_valid    (req_valid),
    .req_data     (req_data),
    .req_dir      (req_dir),
    .req_word     (req_word),
    .req_last     (req_last),
    .req_slot     (req_slot),
    .win_valid    (win_valid),
    .win_new      (win_new),
    .win_complete (win_complete),
    .win_drop     (win_drop),
    .tbl_valid    (tbl_valid[2]),
    .tbl_sel      (tbl_sel),
    .tbl_addr     (tbl_addr),
    .tbl_all      (tbl_all),
    .tbl_data     (tbl_data),
    .res_valid    (res_valid[2]),
    .res_hit      (res_hit[2]),
    .res_rule     (res_rule[2]),
    .bist_start   (bist_start[3]),
    .bist_done    (bist_done[3]),
    .bist_fail    (),
    .bist_result  (slice_result[2]),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .scan_in      (scan_in[31:24] & {8{test_mode}}),
    .scan_out     (scan_out[31:24])
  );

  dpi_slice u_slice3 (
    .clk          (clk),
    .rst_n        (slice_reset_n),
    .req_valid    (req_valid),
    .req_data     (req_data),
    .req_dir      (req_dir),
    .req_word     (req_word),
    .req_last     (req_last),
    .req_slot     (req_slot),
    .win_valid    (win_valid),
    .win_new      (win_new),
    .win_complete (win_complete),
    .win_drop     (win_drop),
    .tbl_valid    (tbl_valid[3]),
    .tbl_sel      (tbl_sel),
    .tbl_addr     (tbl_addr),
    .tbl_all      (tbl_all),
    .tbl_data     (tbl_data),
    .res_valid    (res_valid[3]),
    .res_hit      (res_hit[3]),
    .res_rule     (res_rule[3]),
    .bist_start   (bist_start[4]),
    .bist_done    (bist_done[4]),
    .bist_fail    (),
    .bist_result  (slice_result[3]),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .scan_in      (scan_in[39:32] & {8{test_mode}}),
    .scan_out     (scan_out[39:32])
  );
  assign scan_out[7:0] = 8'd0;

  // ---------------------------------------------------------------------------
  // Merge, actions and result
  // ---------------------------------------------------------------------------

  result_merge u_merge (
    .clk            (clk),
    .reset_n        (core_reset_n),
    .scan_en        (scan_en),
    .res_valid      (res_valid),
    .res_hit        (res_hit),
    .res_rule       (res_rule),
    .evict_tag      (evict_tag),
    .record_flow    (record_flow),
    .default_action (default_action),
    .action_launch  (action_launch),
    .action_address (action_address),
    .action_data    (action_data),
    .action_written (action_written),
    .act_enable     (act_enable),
    .act_write      (act_write),
    .act_address    (act_address),
    .act_write_data (act_write_data),
    .act_read_data  (act_read_data),
    .record_valid   (record_valid),
    .record_data    (record_data),
    .record_evicted (record_evicted)
  );

  sram_256x32 u_act0 (
    .clk                  (clk),
    .rst_n                (core_reset_n),
    .test_mode            (test_mode),
    .chip_enable          (act_enable[0]),
    .write_enable         (act_write[0]),
    .address              (act_address[0]),
    .write_data           (act_write_data),
    .read_data            (act_read_data[0]),
    .bist_active          (bist_active),
    .bist_enable          (bist_enable),
    .bist_write           (bist_write),
    .bist_address         (bist_address),
    .bist_pattern         (bist_pattern),
    .bist_compare         (bist_compare),
    .bist_expect          (bist_expect),
    .bist_compare_address (bist_compare_address),
    .bist_clear           (bist_clear),
    .bist_fail            (top_fail[1]),
    .bist_fail_address    (top_fail_address[1])
  );

  sram_256x32 u_act1 (
    .clk                  (clk),
    .rst_n                (core_reset_n),
    .test_mode            (test_mode),
    .chip_enable          (act_enable[1]),
    .write_enable         (act_write[1]),
    .address              (act_address[1]),
    .write_data           (act_write_data),
    .read_data            (act_read_data[1]),
    .bist_active          (bist_active),
    .bist_enable          (bist_enable),
    .bist_write           (bist_write),
    .bist_address         (bist_address),
    .bist_pattern         (bist_pattern),
    .bist_compare         (bist_compare),
    .bist_expect          (bist_expect),
    .bist_compare_address (bist_compare_address),
    .bist_clear           (bist_clear),
    .bist_fail            (top_fail[2]),
    .bist_fail_address    (top_fail_address[2])
  );

  sram_256x32 u_act2 (
    .clk                  (clk),
    .rst_n                (core_reset_n),
    .test_mode            (test_mode),
    .chip_enable          (act_enable[2]),
    .write_enable         (act_write[2]),
    .address              (act_address[2]),
    .write_data           (act_write_data),
    .read_data            (act_read_data[2]),
    .bist_active          (bist_active),
    .bist_enable          (bist_enable),
    .bist_write           (bist_write),
    .bist_address         (bist_address),
    .bist_pattern         (bist_pattern),
    .bist_compare         (bist_compare),
    .bist_expect          (bist_expect),
    .bist_compare_address (bist_compare_address),
    .bist_clear           (bist_clear),
    .bist_fail            (top_fail[3]),
    .bist_fail_address    (top_fail_address[3])
  );

  sram_256x32 u_act3 (
    .clk                  (clk),
    .rst_n                (core_reset_n),
    .test_mode            (test_mode),
    .chip_enable          (act_enable[3]),
    .write_enable         (act_write[3]),
    .address              (act_address[3]),
    .write_data           (act_write_data),
    .read_data            (act_read_data[3]),
    .bist_active          (bist_active),
    .bist_enable          (bist_enable),
    .bist_write           (bist_write),
    .bist_address         (bist_address),
    .bist_pattern         (bist_pattern),
    .bist_compare         (bist_compare),
    .bist_expect          (bist_expect),
    .bist_compare_address (bist_compare_address),
    .bist_clear           (bist_clear),
    .bist_fail            (top_fail[4]),
    .bist_fail_address    (top_fail_address[4])
  );
  result_fifo u_result_fifo (
    .clk          (clk),
    .reset_n      (core_reset_n),
    .scan_en      (scan_en),
    .record_valid (record_valid),
    .record_data  (record_data),
    .m_res_valid  (m_res_valid),
    .m_res_ready  (m_res_ready),
    .m_res_data   (m_res_data),
    .result_pop   (result_pop)
  );

  // ---------------------------------------------------------------------------
  // Core control and counters
  // ---------------------------------------------------------------------------

  event_counters u_counters (
    .clk              (clk),
    .reset_n          (core_reset_n),
    .window_counted   (word_last),
    .window_malformed (word_malformed),
    .window_repeated  (window_repeated),
    .record_written   (record_valid),
    .record_evicted   (record_evicted),
    .count_windows    (count_windows),
    .count_malformed  (count_malformed),
    .count_repeated   (count_repeated),
    .count_records    (count_records),
    .count_evictions  (count_evictions)
  );

  core_control u_core (
    .clk                 (clk),
    .reset_n             (core_reset_n),
    .request             (request),
    .command_write       (command_write),
    .command_register    (command_register),
    .command_data        (command_data),
    .table_address       (table_address[7:0]),
    .acknowledge         (acknowledge),
    .read_data           (read_data),
    .core_ready          (core_ready),
    .core_serving        (core_serving),
    .enable              (enable),
    .default_action      (default_action),
    .word_last           (word_last),
    .window_release      (window_release),
    .result_pop          (result_pop),
    .ready_next          (ready_next),
    .slot_take           (slot_take),
    .slot_action_next    (slot_action_next),
    .slot_first_next     (slot_first_next),
    .slot_final_next     (slot_final_next),
    .slot_address_next   (slot_address_next),
    .table_final_written (table_final_written),
    .action_written      (action_written),
    .init_active         (init_active),
    .init_address        (init_address),
    .mbist_start         (mbist_start),
    .mbist_select        (mbist_select),
    .bist_done           (bist_done),
    .bist_start          (bist_start),
    .done_report         (done_report),
    .count_windows       (count_windows),
    .count_malformed     (count_malformed),
    .count_repeated      (count_repeated),
    .count_records       (count_records),
    .count_evictions     (count_evictions)
  );

  // ---------------------------------------------------------------------------
  // AHB-Lite slave
  // ---------------------------------------------------------------------------

  ahb_slave u_ahb (
    .hclk             (hclk),
    .reset_n          (bus_reset_n),
    .scan_en          (scan_en),
    .ahb_hsel         (ahb_hsel),
    .ahb_haddr        (ahb_haddr),
    .ahb_htrans       (ahb_htrans),
    .ahb_hwrite       (ahb_hwrite),
    .ahb_hsize        (ahb_hsize),
    .ahb_hwdata       (ahb_hwdata),
    .ahb_hready       (ahb_hready),
    .ahb_hreadyout    (ahb_hreadyout),
    .ahb_hresp        (ahb_hresp),
    .ahb_hrdata       (ahb_hrdata),
    .request          (request),
    .command_write    (command_write),
    .command_register (command_register),
    .command_data     (command_data),
    .acknowledge      (acknowledge),
    .core_read_data   (read_data),
    .core_ready       (core_ready),
    .core_serving     (core_serving),
    .core_enable      (enable),
    .table_address    (table_address),
    .table_entry      (table_entry),
    .action_address   (action_address),
    .action_data      (action_data)
  );

  // ---------------------------------------------------------------------------
  // MBIST
  // ---------------------------------------------------------------------------

  mbist_ctrl u_mbist (
    .clk                  (clk),
    .rst_n                (core_reset_n),
    .test_mode            (test_mode),
    .start                (bist_start[0]),
    .done                 (bist_done[0]),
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

  // Macro order: ctx, act0 to act3
  always_comb begin
    for (int macro = 0; macro < 5; macro++) begin
      top_result[9*macro +: 9] = {top_fail_address[macro], top_fail[macro]};
    end
  end

  sync_2ff #(
    .WIDTH (5)
  ) u_done_sync (
    .clk      (tck),
    .data_in  (done_report),
    .data_out (done_seen)
  );

  // ---------------------------------------------------------------------------
  // TAP
  // ---------------------------------------------------------------------------

  tap_controller u_tap (
    .tck           (tck),
    .trst_n        (trst_n),
    .tms           (tms),
    .tdi           (tdi),
    .tdo           (tdo),
    .scan_en       (scan_en),
    .mbist_start   (mbist_start),
    .mbist_select  (mbist_select),
    .mbist_done    (done_seen),
    .mbist_results ({slice_result[3], slice_result[2], slice_result[1], slice_result[0], top_result})
  );

endmodule
