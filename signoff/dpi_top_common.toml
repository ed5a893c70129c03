# ----------------------------------------------------------------------
# dpi_top_common.toml
# Modes, macros, scan and crossings of the top level
# ----------------------------------------------------------------------

# clk and hclk come from one tester waveform in shift and capture.
related_clocks = [["clk", "hclk"]]

# ----------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/dpi_top/func.sdc"]

[[mode]]
name = "mbist"
sdc  = ["constraints/dpi_top/mbist.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/dpi_top/shift.sdc"]

[[mode]]
name = "capture"
sdc  = ["constraints/dpi_top/capture.sdc"]

# ----------------------------------------------------------------------
# Macros and the hardened slice
# ----------------------------------------------------------------------

# The kit's models OR every write into the old word.
[[macro]]
name  = "fakeram_256x128"
model = ["macros/fakeram_256x128.v", "macros/mbist_fault_column.v"]

[[macro]]
name  = "fakeram_256x64"
model = ["macros/fakeram_256x64.v", "macros/mbist_fault_column.v"]

[[macro]]
name  = "fakeram7_256x32"
model = ["macros/fakeram7_256x32.v", "macros/mbist_fault_column.v"]

# An early run of the top can take views of a placed slice from
# elsewhere with -D slice_views=FOLDER.
[[macro]]
name   = "dpi_slice"
lef    = "$slice_views/dpi_slice.lef"
gds    = "$build/dpi_slice/layout/6_final.gds"
report = "$build/signoff/dpi_slice/report.json"
lib    = { SS = "$slice_views/dpi_slice_ss.lib", TT = "$slice_views/dpi_slice_tt.lib", FF = "$slice_views/dpi_slice_ff.lib" }

# ----------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "the layout flow swaps in scan flip-flops, stitches the chains with lockup latches and gates each scan output with test_mode"

[[allow]]
what   = "latch"
names  = ["*lockup*"]
reason = "DLLx1 lockup latches join the clk and hclk segments of the top's scan chains"

# ----------------------------------------------------------------------
# Ports that the design ignores
# ----------------------------------------------------------------------

[[allow]]
what   = "unread_input"
names  = ["ahb_hburst", "ahb_hprot", "ahb_htrans[0]"]
reason = "the slave ignores burst and protection attributes, and answers IDLE like BUSY and SEQ like NONSEQ, so only htrans[1] is read"

# ----------------------------------------------------------------------
# Command channel, fabric to core
# ----------------------------------------------------------------------

[[crossing]]
scheme = "synchroniser"
from   = ["u_ahb.request*"]
reason = "four-phase request of the core command channel"

[[crossing]]
scheme = "qualified"
from   = ["u_ahb.command_*", "u_ahb.table_address*", "u_ahb.g_table_word*", "u_ahb.action_*"]
reason = "command, address and staged entry are held in hclk registers from the request until its acknowledge"

# ----------------------------------------------------------------------
# Command channel and status, core to fabric
# ----------------------------------------------------------------------

[[crossing]]
scheme = "synchroniser"
from   = ["u_core.acknowledge*", "u_core.core_ready*", "u_core.core_serving*", "u_core.enable*"]
reason = "four-phase acknowledge, and the core status that STATUS and the error responses read"

[[crossing]]
scheme = "qualified"
from   = ["u_core.read_data*"]
reason = "read data are held by the core from before its acknowledge rises until the request falls"

# ----------------------------------------------------------------------
# MBIST, TAP to core and back
# ----------------------------------------------------------------------

[[crossing]]
scheme = "synchroniser"
from   = ["u_tap.control*"]
reason = "MBIST start and select from the TAP's update register"

[[crossing]]
scheme = "synchroniser"
from   = ["u_core.done_report*"]
reason = "MBIST done of each controller into the TAP"

[[crossing]]
scheme = "other"
from   = ["u_ctx.u_collar.bist_fail*", "u_act*.u_collar.bist_fail*", "u_slice*"]
to     = ["u_tap.result_shift*"]
reason = "results are held from before done rises until the next start, and are captured with the synchronized done bits, which show when they are valid"

# ----------------------------------------------------------------------
# Resets
# ----------------------------------------------------------------------

[[crossing]]
scheme = "reset"
from   = ["rst_n"]
reason = "core reset into its own two-flop synchronizer"

[[crossing]]
scheme = "reset"
from   = ["hresetn"]
reason = "fabric reset into its own two-flop synchronizer"

[[crossing]]
scheme = "other"
from   = ["trst_n"]
reason = "IEEE 1149.1 reset, asynchronous on the TAP registers with no release synchronizer, released while tms is held at 1"

# ----------------------------------------------------------------------
# Power
# ----------------------------------------------------------------------

[power]
workload = "test=workload"
