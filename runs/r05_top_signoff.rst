..
   ----------------------------------------------------------------------
   r05_top_signoff.rst
   Routed top and its whole sign-off
   ----------------------------------------------------------------------

#################################
r05: routed top, whole sign-off
#################################

The top was taken from placement to a merged GDS with ``make route-top``
(8 threads, 2.5 minutes) on views of the slice's first routing, each corner
written in a session of its own from the routed slice and its parasitics,
and judged with ``signoff run signoff/dpi_top.toml``. The verdict is SIGNOFF
FAIL with 27 checks passed: ``levels`` and ``record`` fail and
``crossings`` is on the pending list. Every layout, timing, power and deck
check passes.

=======================================  ==========  ==========  ==========
Figure                                   4_1_cts     4_2 repair  sign-off
=======================================  ==========  ==========  ==========
placed instances (taps, no fill)         15,497      17,775      18,758
setup WNS at SS (ps)                     -69.9       +14.9       +74.8
hold WNS at FF (ps)                      -110.1      +10.0       +7.9
global route overflow                    n/a         0           n/a
router violations, DRC, LVS              n/a         n/a         0, 0, clean
=======================================  ==========  ==========  ==========

The first trees gave -306 ps of hold in shift and capture between the clk
and hclk segments of the chains, because hclk arrived earlier than clk:
12 to 14 delay buffers at the hclk root now bring it in step, and shift
hold through the lockup latches is at least +20.7 ps at FF (R2). The top's
registers are balanced to the slices' insertion delay from their views
(about 600 ps at SS against 300 ps to the slice pins). With the plan's
straps the static drop under the bump model of R13 read 2.46% and 2.80%
against the top's 2.0% share; M7 at 5.4 um and M8 and M9 at 12.5 um
brought it to 0.88% (VDD) and 1.05% (VSS). The sign-off run itself fed the
grid over every M9 strap (0.79% and 0.64%), because the bump sources were
not yet included in its configuration; the bump-model figures come from a
run of the ir check alone (build/signoff/top_layout3).

Sign-off report excerpt (build/signoff/top_full)::

   PASS  slack        84 of 84 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          7 of 7 items passed
   PASS  ir           2 of 2 items passed
   PASS  clocks       44 of 44 items passed
   crossings | synchroniser/u_core.acknowledge* | u_core.core_ready to u_ahb.u_status_sync.first_stage[0]: stage 1 of 2 must feed one flip-flop of its own clock and nothing else, and feeds scan_lockup_4_0
   levels | dpi_slice | build/signoff/slice_fix/report.json says PARTIAL
   figures: setup_slack_ns=0.074775 hold_slack_ns=0.007861 power_mw=474.64 die_area_um2=2.6239e+05
   SIGNOFF FAIL dpi_top (not signed off): 27 passed; failed: levels, record; open: crossings

Open. The top must be routed again on the slice of run r04, which signed
off, so that ``levels`` finds a passing slice run on the same GDS, then
judged once more with ``--record``. The scan stitching must follow each
synchronizer's first stage with its own second stage. The DRC deck ran on
534 of the die's 2,666 windows; 370,344 markers lie in rules that stock
blocks break and are not judged. The clk tree is about 600 ps deep, which
costs power and about 3,300 hold buffers.
