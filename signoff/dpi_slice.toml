# ----------------------------------------------------------------------
# dpi_slice.toml
# Sign-off configuration of the partition
# ----------------------------------------------------------------------

include = ["signoff/dpi_slice.limits.toml", "signoff/dpi_slice_budgets.toml"]
design  = "designs/dpi_slice.json"

# A trial build folder can be judged with -D build=FOLDER.
[vars]
build = "build"

[files]
synth = "$build/dpi_slice/synth/synth.v"
def   = "$build/dpi_slice/layout/6_final.def"
gds   = "$build/dpi_slice/layout/6_final.gds"

# ----------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/dpi_slice/func.sdc"]

[[mode]]
name = "mbist"
sdc  = ["constraints/dpi_slice/mbist.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/dpi_slice/shift.sdc"]

[[mode]]
name = "capture"
sdc  = ["constraints/dpi_slice/capture.sdc"]

# ----------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------

# The kit's models OR every write into the old word. The context and
# action macros belong to the top's RTL, which the bench builds around
# the slice.
[[macro]]
name  = "fakeram_256x128"
model = ["macros/fakeram_256x128.v", "macros/mbist_fault_column.v"]

[[macro]]
name  = "fakeram_256x64"
model = ["macros/fakeram_256x64.v", "macros/mbist_fault_column.v"]

[[macro]]
name  = "fakeram7_256x32"
model = ["macros/fakeram7_256x32.v", "macros/mbist_fault_column.v"]

# ----------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "the layout flow swaps in scan flip-flops, stitches the chains and gates each scan output with test_mode"

# ----------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------

# The top takes 60% of the period on its side of every boundary path.
# Its paths into and out of each slice take at least the minimum delays
# that the included budgets give every pin, read off the routed top, and
# which only tighten the bounds below.
[[timing.port]]
name       = ["*"]
input_pct  = [10.0, 60.0]
output_pct = [30.0, 60.0]
driver     = "BUFx4_ASAP7_75t_L"
load_ff    = 5.0

# ----------------------------------------------------------------------
# Power
# ----------------------------------------------------------------------

[power]
workload = "test=workload"
