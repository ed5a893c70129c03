// =============================================================================
// patch_gates.v
// Enable logic of the release 1.4 patch, gate for gate
// =============================================================================

`timescale 1ns / 1ps

module nand2_cell (output Y, input A, B);
  assign Y = ~(A & B);
endmodule

module nor2_cell (output Y, input A, B);
  assign Y = ~(A | B);
endmodule

module inv_cell (output Y, input A);
  assign Y = ~A;
endmodule

module aoi22_cell (output Y, input A1, A2, B1, B2);
  assign Y = ~((A1 & A2) | (B1 & B2));
endmodule

module oai22_cell (output Y, input A1, A2, B1, B2);
  assign Y = ~((A1 | A2) & (B1 | B2));
endmodule

// -----------------------------------------------------------------------------
// Malformed counter
// -----------------------------------------------------------------------------

// high_n is the QN of count_high[15:0] and event_n that of word_malformed.
module malformed_enable (
  input  [15:0] high_n,
  input         low_full_n,
  input         event_n,
  output        enable,
  output        enable_n
);
  // Existing nets of the routed top
  wire n_04662 = |high_n[8:0];
  wire n_04680 = |high_n[14:8];
  wire n_04582 = ~event_n;

  wire and_0_14, and_15_full, full_n;

  nor2_cell  spare_8_7_nor2_0  (.Y(and_0_14),    .A(n_04662),     .B(n_04680));
  nor2_cell  spare_8_7_nor2_1  (.Y(and_15_full), .A(high_n[15]),  .B(low_full_n));
  nand2_cell spare_8_7_nand2_0 (.Y(full_n),      .A(and_0_14),    .B(and_15_full));
  nand2_cell spare_8_7_nand2_1 (.Y(enable_n),    .A(full_n),      .B(n_04582));
  inv_cell   spare_8_7_inv_0   (.Y(enable),      .A(enable_n));
endmodule

// -----------------------------------------------------------------------------
// Evictions counter
// -----------------------------------------------------------------------------

// event_n is the QN of record_evicted. enable_n_carry drives only the
// carry into the high half.
module evictions_enable (
  input  [15:0] high_n,
  input         low_full_n,
  input         event_n,
  output        enable,
  output        enable_n,
  output        enable_n_carry
);
  wire n_04467 = |high_n[14:8];
  wire n_04363 = ~event_n;
  wire tie_hi  = 1'b1;
  wire tie_lo  = 1'b0;

  wire and_0_1, and_2_3, and_4_5, and_6_7, nand_0_3, nand_4_7, and_0_7, nand_0_7;
  wire and_8_14, and_15_full, nand_8_full, full;

  nor2_cell  spare_9_8_nor2_0   (.Y(and_0_1),        .A(high_n[0]),   .B(high_n[1]));
  nor2_cell  spare_9_8_nor2_1   (.Y(and_2_3),        .A(high_n[2]),   .B(high_n[3]));
  nor2_cell  spare_9_8_nor2_2   (.Y(and_4_5),        .A(high_n[4]),   .B(high_n[5]));
  aoi22_cell spare_9_8_aoi22    (.Y(and_6_7),        .A1(high_n[6]),  .A2(tie_hi), .B1(high_n[7]), .B2(tie_hi));
  nand2_cell spare_9_8_nand2_0  (.Y(nand_0_3),       .A(and_0_1),     .B(and_2_3));
  nand2_cell spare_9_8_nand2_1  (.Y(nand_4_7),       .A(and_4_5),     .B(and_6_7));
  oai22_cell spare_9_8_oai22    (.Y(and_0_7),        .A1(nand_0_3),   .A2(nand_4_7), .B1(tie_hi), .B2(tie_lo));
  inv_cell   spare_9_8_inv_0    (.Y(nand_0_7),       .A(and_0_7));
  inv_cell   spare_9_8_inv_1    (.Y(and_8_14),       .A(n_04467));

  nor2_cell  spare_10_7_nor2_0  (.Y(and_15_full),    .A(high_n[15]),  .B(low_full_n));
  nand2_cell spare_10_7_nand2_0 (.Y(nand_8_full),    .A(and_8_14),    .B(and_15_full));
  oai22_cell spare_10_7_oai22   (.Y(enable_n_carry), .A1(nand_0_7),   .A2(nand_8_full), .B1(n_04363), .B2(tie_lo));
  nor2_cell  spare_10_7_nor2_1  (.Y(full),           .A(nand_0_7),    .B(nand_8_full));
  nor2_cell  spare_10_7_nor2_2  (.Y(enable),         .A(event_n),     .B(full));
  nand2_cell spare_10_7_nand2_1 (.Y(enable_n),       .A(enable),      .B(tie_hi));
endmodule

// -----------------------------------------------------------------------------
// Repeated counter
// -----------------------------------------------------------------------------

// valid_n and repeat_n are the QN of decide_valid and decide_repeat.
module repeated_enable (
  input  [15:0] high_n,
  input         low_full_n,
  input         valid_n,
  input         repeat_n,
  output        enable,
  output        enable_n
);
  wire n_04766 = |high_n[3:0];
  wire n_04685 = valid_n | repeat_n;
  wire n_04686 = ~n_04685;
  wire tie_hi  = 1'b1;
  wire tie_lo  = 1'b0;

  wire and_4_5, and_6_7, and_8_9, and_10_11, and_12_13, and_14_15;
  wire nand_4_7, nand_8_11, nand_12_15, and_0_7, and_8_15, nand_0_15;

  nor2_cell  spare_10_9_nor2_0  (.Y(and_4_5),    .A(high_n[4]),  .B(high_n[5]));
  nor2_cell  spare_10_9_nor2_1  (.Y(and_6_7),    .A(high_n[6]),  .B(high_n[7]));
  nor2_cell  spare_8_9_nor2_0   (.Y(and_8_9),    .A(high_n[8]),  .B(high_n[9]));
  nor2_cell  spare_8_9_nor2_1   (.Y(and_10_11),  .A(high_n[10]), .B(high_n[11]));
  nor2_cell  spare_8_9_nor2_2   (.Y(and_12_13),  .A(high_n[12]), .B(high_n[13]));
  aoi22_cell spare_8_9_aoi22    (.Y(and_14_15),  .A1(high_n[14]), .A2(tie_hi), .B1(high_n[15]), .B2(tie_hi));

  nand2_cell spare_10_9_nand2_0 (.Y(nand_4_7),   .A(and_4_5),    .B(and_6_7));
  nand2_cell spare_8_9_nand2_0  (.Y(nand_8_11),  .A(and_8_9),    .B(and_10_11));
  nand2_cell spare_8_9_nand2_1  (.Y(nand_12_15), .A(and_12_13),  .B(and_14_15));

  nor2_cell  spare_10_9_nor2_2  (.Y(and_0_7),    .A(n_04766),    .B(nand_4_7));
  aoi22_cell spare_10_9_aoi22   (.Y(and_8_15),   .A1(nand_8_11), .A2(tie_hi), .B1(nand_12_15), .B2(tie_hi));
  nand2_cell spare_10_9_nand2_1 (.Y(nand_0_15),  .A(and_0_7),    .B(and_8_15));
  oai22_cell spare_10_9_oai22   (.Y(enable_n),   .A1(nand_0_15), .A2(low_full_n), .B1(n_04686), .B2(tie_lo));
  inv_cell   spare_10_9_inv_0   (.Y(enable),     .A(enable_n));
endmodule
