# Chip enable of u_lane3_lo.u_ram tied high
/^ *fakeram_256x128 \\u_lane3_lo\.u_ram /,/;[[:space:]]*$/s/\.ce_in([^)]*)/.ce_in(1'b1)/
