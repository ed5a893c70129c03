# ======================================================================
# bench_scan_out_functional.sed
# Top scan output high in the functional mode
# ======================================================================

s/^  assign scan_out\[7:0\] = 8'd0;$/  assign scan_out[7:0] = 8'd1;/
