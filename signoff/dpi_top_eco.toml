# ----------------------------------------------------------------------
# dpi_top_eco.toml
# Sign-off configuration of the metal-patched top
# ----------------------------------------------------------------------

include = ["signoff/dpi_top.limits.toml", "signoff/dpi_top_power.toml", "signoff/dpi_top_common.toml"]
name    = "dpi_top_eco"
design  = "$build/eco_rtl/design.json"

# A trial build folder is judged with -D build=FOLDER and
# -D slice_views=FOLDER/dpi_slice/views.
[vars]
build       = "build"
slice_views = "build/dpi_slice/views"

# Equivalence is proved against a fresh synthesis of the patched sources.
[files]
synth = "$build/dpi_top_eco/synth/synth.v"
def   = "$build/dpi_top_eco/layout/7_patch.def"
gds   = "$build/dpi_top_eco/layout/7_patch.gds"

# ----------------------------------------------------------------------
# Metal-only change
# ----------------------------------------------------------------------

# The patch rewires spare cells and revision tie cells and routes the
# touched nets again, with wires of some neighbouring nets, on M1 to M7
# and the vias V1 to V6 between them. The layers above M7, which carry
# the supply grid, are held.
[frozen]
start  = "$build/dpi_top/layout/6_final.def"
keep   = ["base_layers", "pins", "pin_order", "outline", "clock_tree"]
layers = ["V7", "M8", "V8", "M9"]
reason = "release 1.4 changes only the metal and via layers M1 to M7 and V1 to V6 of the release 1.3 top"

# ----------------------------------------------------------------------
# Hand-off
# ----------------------------------------------------------------------

# The small views committed in handoff/dpi_top_eco/ must equal those that
# make handoff-eco has just built from this checkout.
[[rebuilt]]
committed = "handoff/dpi_top_eco/dpi_top.lef"
built     = "$build/handoff_eco/dpi_top.lef"

[[rebuilt]]
committed = "handoff/dpi_top_eco/dpi_top_ss.lib"
built     = "$build/handoff_eco/dpi_top_ss.lib"

[[rebuilt]]
committed = "handoff/dpi_top_eco/dpi_top_tt.lib"
built     = "$build/handoff_eco/dpi_top_tt.lib"

[[rebuilt]]
committed = "handoff/dpi_top_eco/dpi_top_ff.lib"
built     = "$build/handoff_eco/dpi_top_ff.lib"

[[rebuilt]]
committed = "handoff/dpi_top_eco/dpi_top_func_ss.sdc"
built     = "$build/handoff_eco/dpi_top_func_ss.sdc"

[[rebuilt]]
committed = "handoff/dpi_top_eco/dpi_top_func_tt.sdc"
built     = "$build/handoff_eco/dpi_top_func_tt.sdc"

[[rebuilt]]
committed = "handoff/dpi_top_eco/dpi_top_func_ff.sdc"
built     = "$build/handoff_eco/dpi_top_func_ff.sdc"

[[rebuilt]]
committed = "handoff/dpi_top_eco/dpi_top_mbist_ss.sdc"
built     = "$build/handoff_eco/dpi_top_mbist_ss.sdc"

[[rebuilt]]
committed = "handoff/dpi_top_eco/dpi_top_mbist_tt.sdc"
built     = "$build/handoff_eco/dpi_top_mbist_tt.sdc"

[[rebuilt]]
committed = "handoff/dpi_top_eco/dpi_top_mbist_ff.sdc"
built     = "$build/handoff_eco/dpi_top_mbist_ff.sdc"

[[rebuilt]]
committed = "handoff/dpi_top_eco/dpi_top_shift_ss.sdc"
built     = "$build/handoff_eco/dpi_top_shift_ss.sdc"

[[rebuilt]]
committed = "handoff/dpi_top_eco/dpi_top_shift_tt.sdc"
built     = "$build/handoff_eco/dpi_top_shift_tt.sdc"

[[rebuilt]]
committed = "handoff/dpi_top_eco/dpi_top_shift_ff.sdc"
built     = "$build/handoff_eco/dpi_top_shift_ff.sdc"

[[rebuilt]]
committed = "handoff/dpi_top_eco/dpi_top_capture_ss.sdc"
built     = "$build/handoff_eco/dpi_top_capture_ss.sdc"

[[rebuilt]]
committed = "handoff/dpi_top_eco/dpi_top_capture_tt.sdc"
built     = "$build/handoff_eco/dpi_top_capture_tt.sdc"

[[rebuilt]]
committed = "handoff/dpi_top_eco/dpi_top_capture_ff.sdc"
built     = "$build/handoff_eco/dpi_top_capture_ff.sdc"

[[rebuilt]]
committed = "handoff/dpi_top_eco/dpi_top_pins.txt"
built     = "$build/handoff_eco/dpi_top_pins.txt"

[[rebuilt]]
committed = "handoff/dpi_top_eco/dpi_top_scan_chains.txt"
built     = "$build/handoff_eco/dpi_top_scan_chains.txt"

[[rebuilt]]
committed = "handoff/dpi_top_eco/dpi_slice_scan_chains.txt"
built     = "$build/handoff_eco/dpi_slice_scan_chains.txt"

[[rebuilt]]
committed = "handoff/dpi_top_eco/dpi_top_tap.txt"
built     = "$build/handoff_eco/dpi_top_tap.txt"

[[rebuilt]]
committed = "handoff/dpi_top_eco/dpi_top_mbist_vectors.txt"
built     = "$build/handoff_eco/dpi_top_mbist_vectors.txt"
