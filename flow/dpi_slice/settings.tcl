# ======================================================================
# settings.tcl
# Layout settings of the slice by stage
# ======================================================================

set design_name   dpi_slice
set macro_masters {fakeram_256x128}
set extra_layer_rc {}

# ----------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------

set target_utilization   0.50
set utilization_tolerance 0.02
set core_width           193.374
set core_height          291.600

# Growth of the cells and taps from placement to routing, with which the
# floorplan check judges a placed slice against the target utilization.
set repair_growth        1.25
set site_name            asap7sc7p5t
set core_margin          0.54

set macro_gap            10.0
set macro_halo           2.0
set channel_min_width    20.0
set port_strip_width     18.0
set macro_orientations   {R0 MY}

set tap_master           TAPCELL_ASAP7_75t_R
set tap_distance         25.0
set tap_row_min_width    14.0

set pin_layers           {M4 M6}
set pin_order_file       slice_pins.txt
set pin_edge_margin      4.0

# ----------------------------------------------------------------------
# Routing layers
# ----------------------------------------------------------------------

set signal_layers        M2-M6
set clock_layers         M2-M6
set top_routing_layer    M6

# ----------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------

set rail_layers          {M1 M2}
set rail_width           0.018

#                        layer  width  spacing  pitch  offset
set core_straps         {M5     0.12   0.072    5.4    0.300
                         M6     0.288  0.096    5.4    0.513}
set macro_straps        {M5     0.12   0.072    2.7    1.000}
set macro_grid_halo      1.0

#                        layers  cut pitch
set core_connections    {{M1 M2} 0
                         {M2 M5} 0
                         {M5 M6} 0}
set macro_connections   {{M4 M5} 0
                         {M5 M6} 0}
set supply_pin_layers   {M6}

# ----------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------

set place_density        0.60
set dont_use_cells       {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* *_ASAP7_75t_SL *_ASAP7_75t_R}

# ----------------------------------------------------------------------
# Spare clusters
# ----------------------------------------------------------------------

# Columns {x first_y last_y count} down the three logic channels and the
# east strip, and rows {y first_x last_x count} in the channels between
# the macro rows, beneath the macro pairs, where registers stand too.
set spare_columns {{29.70  5.20 287.50 10}
                   {88.10  5.20 287.50 10}
                   {146.60 5.20 287.50 10}
                   {184.80 5.20 287.50 10}}
set spare_rows    {{5.20   58.90 117.40 2}
                   {99.30  58.90 117.40 2}
                   {193.40 58.90 117.40 2}
                   {287.50 58.90 117.40 2}}

# ----------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------

set scan_chain_count     8
set scan_chain_offset    0
set scan_flop_master     SDFHx1_ASAP7_75t_L
set scan_gate_master     AND2x2_ASAP7_75t_L
set lockup_master        DLLx1_ASAP7_75t_L
set scan_clocks          {clk}
set scan_band_height     4.32
set scan_route           north
set chain_balance        0.02
