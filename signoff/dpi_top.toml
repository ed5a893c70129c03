# ----------------------------------------------------------------------
# dpi_top.toml
# Sign-off configuration of the top level
# ----------------------------------------------------------------------

include = ["signoff/dpi_top.limits.toml", "signoff/dpi_top_power.toml", "signoff/dpi_top_common.toml"]
design  = "design.json"

# A trial build folder is judged with -D build=FOLDER and
# -D slice_views=FOLDER/dpi_slice/views.
[vars]
build       = "build"
slice_views = "build/dpi_slice/views"

[files]
synth = "$build/dpi_top/synth/synth.v"
def   = "$build/dpi_top/layout/6_final.def"
gds   = "$build/dpi_top/layout/6_final.gds"

# ----------------------------------------------------------------------
# Hand-off
# ----------------------------------------------------------------------

# The small views committed in handoff/ must equal those that make
# handoff has just built from this checkout.
[[rebuilt]]
committed = "handoff/dpi_top.lef"
built     = "$build/handoff/dpi_top.lef"

[[rebuilt]]
committed = "handoff/dpi_top_ss.lib"
built     = "$build/handoff/dpi_top_ss.lib"

[[rebuilt]]
committed = "handoff/dpi_top_tt.lib"
built     = "$build/handoff/dpi_top_tt.lib"

[[rebuilt]]
committed = "handoff/dpi_top_ff.lib"
built     = "$build/handoff/dpi_top_ff.lib"

[[rebuilt]]
committed = "handoff/dpi_top_func_ss.sdc"
built     = "$build/handoff/dpi_top_func_ss.sdc"

[[rebuilt]]
committed = "handoff/dpi_top_func_tt.sdc"
built     = "$build/handoff/dpi_top_func_tt.sdc"

[[rebuilt]]
committed = "handoff/dpi_top_func_ff.sdc"
built     = "$build/handoff/dpi_top_func_ff.sdc"

[[rebuilt]]
committed = "handoff/dpi_top_mbist_ss.sdc"
built     = "$build/handoff/dpi_top_mbist_ss.sdc"

[[rebuilt]]
committed = "handoff/dpi_top_mbist_tt.sdc"
built     = "$build/handoff/dpi_top_mbist_tt.sdc"

[[rebuilt]]
committed = "handoff/dpi_top_mbist_ff.sdc"
built     = "$build/handoff/dpi_top_mbist_ff.sdc"

[[rebuilt]]
committed = "handoff/dpi_top_shift_ss.sdc"
built     = "$build/handoff/dpi_top_shift_ss.sdc"

[[rebuilt]]
committed = "handoff/dpi_top_shift_tt.sdc"
built     = "$build/handoff/dpi_top_shift_tt.sdc"

[[rebuilt]]
committed = "handoff/dpi_top_shift_ff.sdc"
built     = "$build/handoff/dpi_top_shift_ff.sdc"

[[rebuilt]]
committed = "handoff/dpi_top_capture_ss.sdc"
built     = "$build/handoff/dpi_top_capture_ss.sdc"

[[rebuilt]]
committed = "handoff/dpi_top_capture_tt.sdc"
built     = "$build/handoff/dpi_top_capture_tt.sdc"

[[rebuilt]]
committed = "handoff/dpi_top_capture_ff.sdc"
built     = "$build/handoff/dpi_top_capture_ff.sdc"

[[rebuilt]]
committed = "handoff/dpi_top_pins.txt"
built     = "$build/handoff/dpi_top_pins.txt"

[[rebuilt]]
committed = "handoff/dpi_top_scan_chains.txt"
built     = "$build/handoff/dpi_top_scan_chains.txt"

[[rebuilt]]
committed = "handoff/dpi_slice_scan_chains.txt"
built     = "$build/handoff/dpi_slice_scan_chains.txt"

[[rebuilt]]
committed = "handoff/dpi_top_tap.txt"
built     = "$build/handoff/dpi_top_tap.txt"

[[rebuilt]]
committed = "handoff/dpi_top_mbist_vectors.txt"
built     = "$build/handoff/dpi_top_mbist_vectors.txt"
