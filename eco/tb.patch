--- a/tb/dpi_tb_pkg.sv
+++ b/tb/dpi_tb_pkg.sv
@@ -31,8 +31,8 @@
   localparam logic [15:0] REG_CNT_RECORDS    = 16'h008C;
   localparam logic [15:0] REG_CNT_EVICTIONS  = 16'h0090;
 
-  localparam logic [31:0] ID_VALUE     = 32'h4450_0100;
-  localparam logic [31:0] IDCODE_VALUE = 32'h1D91_5001;
+  localparam logic [31:0] ID_VALUE     = 32'h4450_0101;
+  localparam logic [31:0] IDCODE_VALUE = 32'h2D91_5001;
 
   localparam logic [1:0] HTRANS_IDLE   = 2'b00;
   localparam logic [1:0] HTRANS_BUSY   = 2'b01;
--- a/tests/reset_x/reset_x_tb.sv
+++ b/tests/reset_x/reset_x_tb.sv
@@ -12,7 +12,7 @@
   localparam real        TCK_PERIOD  = 20.0;
   localparam real        TRST_LOW    = 20.0;
   localparam real        SAMPLE_STEP = 0.1;
-  localparam logic [31:0] IDCODE     = 32'h1D91_5001;
+  localparam logic [31:0] IDCODE     = 32'h2D91_5001;
 
   logic        clk           = 1'b0;
   logic        hclk          = 1'b0;
