// =============================================================================
// sram_256x128.sv
// fakeram_256x128 with its MBIST collar
// =============================================================================

module sram_256x128 (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_mode,

  // Functional port
  input  logic         chip_enable,
  input  logic         write_enable,
  input  logic [7:0]   address,
  input  logic [127:0] write_data,
  output logic [127:0] read_data,

  // MBIST bus
  input  logic         bist_active,
  input  logic         bist_enable,
  input  logic         bist_write,
  input  logic [7:0]   bist_address,
  input  logic         bist_pattern,
  input  logic         bist_compare,
  input  logic         bist_expect,
  input  logic [7:0]   bist_compare_address,
  input  logic         bist_clear,
  output logic         bist_fail,
  output logic [7:0]   bist_fail_address
);

  logic         ram_enable;
  logic         ram_write;
  logic [7:0]   ram_address;
  logic [127:0] ram_data;
  logic [127:0] ram_fold;
  logic [127:0] macro_data;

  mbist_collar #(
    .WIDTH (128)
  ) u_collar (
    .clk                  (clk),
    .rst_n                (rst_n),
    .test_mode            (test_mode),
    .chip_enable          (chip_enable),
    .write_enable         (write_enable),
    .address              (address),
    .write_data           (write_data),
    .bist_active          (bist_active),
    .bist_enable          (bist_enable),
    .bist_write           (bist_write),
    .bist_address         (bist_address),
    .bist_pattern         (bist_pattern),
    .bist_compare         (bist_compare),
    .bist_expect          (bist_expect),
    .bist_compare_address (bist_compare_address),
    .bist_clear           (bist_clear),
    .bist_fail            (bist_fail),
    .bist_fail_address    (bist_fail_address),
    .ram_enable           (ram_enable),
    .ram_write            (ram_write),
    .ram_address          (ram_address),
    .ram_data             (ram_data),
    .ram_read_data        (read_data),
    .ram_fold             (ram_fold)
  );

  fakeram_256x128 u_ram (
    .clk     (clk),
    .ce_in   (ram_enable),
    .we_in   (ram_write),
    .addr_in (ram_address),
    .wd_in   (ram_data),
    .rd_out  (macro_data)
  );

  // In test_mode the disabled macro's read data is replaced by the fold of
  // its input pins, which the read registers and the collar's compare load.
  assign read_data = test_mode ? ram_fold : macro_data;

endmodule
