# ======================================================================
# settings.tcl
# Layout settings of the top by stage
# ======================================================================

set design_name    dpi_top
set slice_master   dpi_slice
set macro_masters  {fakeram_256x64 fakeram7_256x32}

# The kit gives M8 and M9 no resistance, which the grid analysis needs.
set extra_layer_rc {M8 8.4e-3 M9 8.9e-3}

# ----------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------

set site_name            asap7sc7p5t
set core_margin          0.54
set spine_width          40.0
set slice_gap            10.0
set slice_channel_limit  12.0
set south_strip_height   20.0
set macro_gap            10.0
set macro_halo           2.0
set macro_orientations   {R0 MY}

set tap_master           TAPCELL_ASAP7_75t_R
set tap_distance         25.0
set tap_row_min_width    14.0

set pin_layers           {M5 M7}
set pin_order_file       top_pins.txt
set slice_pin_order_file slice_pins.txt
set pin_edge_margin      4.0

# ----------------------------------------------------------------------
# Routing layers
# ----------------------------------------------------------------------

set signal_layers        M2-M7
set clock_layers         M2-M7
set top_routing_layer    M7

# ----------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------

set rail_layers          {M1 M2}
set rail_width           0.018

#                        layer  width  spacing  pitch  offset
set core_straps         {M5     0.12   0.072    5.4    0.300
                         M6     0.288  0.096    5.4    0.513
                         M7     0.544  0.128    5.4    1.000
                         M8     1.6    1.0      12.5   2.000
                         M9     1.6    1.0      12.5   2.000}
set macro_straps        {M5     0.12   0.072    2.7    1.000}
set macro_grid_halo      1.0

#                        layers  cut pitch
set core_connections    {{M1 M2} 0
                         {M2 M5} 0
                         {M5 M6} 0
                         {M6 M7} {0.34 0.08}
                         {M7 M8} 0
                         {M8 M9} 0.114}
set macro_connections   {{M4 M5} 0
                         {M5 M6} 0}
set slice_connections   {{M6 M7} {0.34 0.08}}
set supply_pin_layers   {M9}

# ----------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------

set place_density        0.60
set dont_use_cells       {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* *_ASAP7_75t_SL *_ASAP7_75t_R}

# ----------------------------------------------------------------------
# Spare clusters
# ----------------------------------------------------------------------

# Columns {x first_y last_y count} in the spine and rows {y first_x
# last_x count} in the south strip. A short third column stands beside
# the event counters, so that at least eight clusters lie within 50 um
# of them for a change of their next-state logic.
set spare_columns {{205.00 22.00 592.00 20}
                   {225.00 22.00 592.00 20}
                   {215.00 187.00 247.00 3}}
set spare_rows    {{10.00  15.00 405.00 14}}

# ----------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------

set scan_chain_count     8
set scan_chain_offset    0
set scan_flop_master     SDFHx1_ASAP7_75t_L
set scan_gate_master     AND2x2_ASAP7_75t_L
set lockup_master        DLLx1_ASAP7_75t_L
set scan_clocks          {clk hclk}
set scan_band_height     4.32
set scan_route           loop
set chain_balance        0.02

# ----------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------

# Hold targets at the slice pins, generated from the slice budgets by
# make slice-budget-floor, so that the hold repair gives every slice pin
# at least its budget and not only what the slice view asks for.
set hold_floor_sdc       slice_budget_floor.sdc

# Sign-off reads the slew of the test_mode tree without its case analysis.
# A repair buffer of the inverted test_mode drove 57 multiplexer inputs at
# 0.322 ns against the limit of 0.32 (run r20), which the ECO stage's
# repair did not see while test_mode was held, so it frees the test ports
# there as the placement repair does.
set eco_free_test_ports  1

# The hold buffers at the SRAM inputs took the top's worst path to +102.8
# ps at sign-off (run r20, +118.3 ps in release 1.2), 7.6 ps below the
# flow's own figure, so the ECO stage's setup repair works up to 125 ps.
set eco_setup_margin     125.0
