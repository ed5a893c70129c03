..
   ----------------------------------------------------------------------
   r01_synthesis.rst
   First synthesis of both levels at full size
   ----------------------------------------------------------------------

####################################
r01: first synthesis at full size
####################################

Both levels were synthesized from the first complete RTL (commit b37b6bd
with the later slice assertion fix) with ``make synth-slice synth-top``,
at SS with LVT cells, registers kept by name and the slice as a black box
at the top. The cell counts below decide RULES.

=================  ==========  ==========
Figure             dpi_slice   dpi_top
=================  ==========  ==========
cells              10,588      6,946
flip-flops         3,745       2,267
clock gates        13          15
macros             18          5
cell area (um2)    1,684       1,065
worst slack (ps)   -7          +49
SLVT share         0%          0%
=================  ==========  ==========

The slice report gives::

   cells 10588
   registers 3745
   worst slack -7.0873
   Endpoint u_lane0_lo.u_ram/wd_in[127], slack -7.0873, from u_mbist.bist_active$_SDFF_PP0_/CLK

Decision. The slice comes to 10,588 cells at RULES = 256, about half the
planned 20,000, and RULES cannot rise above 256 without a third macro in
every lane. RULES therefore stays at 256, and the specification's size
estimate is corrected to the measured count; no logic was added. The
planned figure of about 20,000 instances is met once the slice is placed,
with its 8,377 tap cells (run r02).

The worst synthesis paths are the MBIST controller's broadcast registers
(bist_active and bist_expect drive about 2,300 and 330 loads), which
synthesis may not duplicate because registers keep their names. The top's
worst path is the 32-bit event counters. Neither level was placed in this
run.
