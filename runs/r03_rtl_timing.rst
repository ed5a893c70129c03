..
   ----------------------------------------------------------------------
   r03_rtl_timing.rst
   Placement after the RTL timing fixes
   ----------------------------------------------------------------------

#########################################
r03: placement after the RTL timing fixes
#########################################

The two failing path classes of run r02 were fixed in the RTL (commit
"Shorten the paths that placement found over the period"), and both levels
were synthesized and placed again with ``make synth-slice layout-slice``
and ``make synth-top layout-top`` (4 threads). Slack is at SS with ideal
clocks, 5% OCV, 3% uncertainty and the scan flip-flops and clock gates in.

========================  ==========  ==========  ==========  ==========
Figure                    slice r02   slice r03   top r02     top r03
========================  ==========  ==========  ==========  ==========
setup WNS (ps)            -45.4       +75.0       -55.4       +59.2
setup TNS (ps)            -110.8      0           -142.7      0
placed instances          20,815      20,781      15,129      15,165
synthesis cells           10,588      10,576      6,946       6,953
global route overflow     0           0           0           0
========================  ==========  ==========  ==========  ==========

The changes, path by path (slack in ps):

=========================================  ========  ========
Path                                       Before    After
=========================================  ========  ========
encoder stage 2 to res_rule                -45.4     +374.2
s_axis_tvalid to the stream register       +32.5     +70.0
stream handshake to tready and credits     -55.4     none left
m_res_ready to the FIFO count              +35.6     +59.2
event counters                             +66       +261
paths through bist_expect (slice)          +87.8     +75.0
macro read data to fail registers (slice)  +77.0     +105.3
=========================================  ========  ========

The priority encoder now finds the lowest hitting group in its first stage
and registers it one-hot, so the second stage is a plain OR. The top counts
its record credits from the registered stream handshake, one cycle later,
which the capacity of five records still covers. The counters step in two
16-bit halves, and each slice wrapper has its own copy of the MBIST
expected value.

Equivalence of the slice's synthesized and placed netlists with the RTL
passed after the change. Both levels are now within the target of 5% of
the period at placement with margin: the slice's worst path is an MBIST
compare into a fail register (+75 ps) and the top's the result handshake
into the FIFO count (+59 ps).

Not run here: clock tree, hold, routing. The top was placed with views of
the placed slice, not of a routed one.
