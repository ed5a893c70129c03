..
   ----------------------------------------------------------------------
   release.rst
   Release 1.0 of the dpi classifier block
   ----------------------------------------------------------------------

#############################
dpi Release 1.0
#############################

1. Release
==========

Release 1.0 of ``dpi_top``, the signature classifier with four placed
copies of the partition ``dpi_slice``, is commit b59605f. Run r14
checked out that commit into an empty folder, ran ``make signoff``, which
rebuilt both levels from the RTL to GDS, judged each with the sign-off
command and ran the project's own checks, and then judged both levels
again under the release bars (``signoff run --release``). Every step
passed, and ``signoff/pending`` is empty.

2. Hand-off contents
====================

``make handoff`` collects the files below in ``build/handoff`` with the
SHA-256 of each in ``SHA256SUMS``. The small views are committed in the
repository's ``handoff`` folder, and the top's sign-off holds them equal to
the ones built (the ``rebuilt`` check).

.. list-table::
   :header-rows: 1
   :widths: 34 46 20

   * - File
     - Contents
     - Committed
   * - ``dpi_top.gds``
     - top merged with the routed slice; the SRAMs are black boxes
     - no
   * - ``dpi_top.lef``
     - abstract of the top
     - yes
   * - ``dpi_top_ss.lib``, ``dpi_top_tt.lib``, ``dpi_top_ff.lib``
     - timing views, one corner a session
     - yes
   * - ``dpi_top.v``, ``dpi_slice.v``
     - routed netlists
     - no
   * - ``dpi_top_{ss,tt,ff}.spef``, ``dpi_slice_{ss,tt,ff}.spef``
     - parasitics of each level at each corner (one set of extraction
       rules)
     - no
   * - ``dpi_top_MODE_CORNER.sdc``, 12 files
     - constraints of func, mbist, shift and capture at SS, TT and FF,
       standing alone, with the port budgets resolved from the routed
       clock arrivals
     - yes
   * - ``dpi_top_pins.txt``
     - port order along the south edge
     - yes
   * - ``dpi_top_scan_chains.txt``, ``dpi_slice_scan_chains.txt``
     - every chain element in shift order, with clock, edge and lockup
       latches
     - yes
   * - ``dpi_top_tap.txt``
     - TAP instructions, data register lengths, IDCODE and the
       ``MBIST_RESULT`` bit map
     - yes
   * - ``dpi_top_mbist_vectors.txt``
     - the MBIST run through the TAP as tester vectors
     - yes

The dpi Integration Notes describe each view, the clocks, resets,
supplies, port budgets and test procedures.

3. Figures
==========

The figures of the release are listed below with the run that gave each.
Runs r10 to r13 used the layouts of run r06, which run r14 rebuilt from
the release commit.

==========================================  =================================  =====
Item                                        Value                              Run
==========================================  =================================  =====
sign-off, ``make signoff``                  SIGNOFF PASS at both levels        r14
release bars (``--release``)                SIGNOFF PASS at both levels        r14
committed small views against the build     21 of 21 equal                     r14
throughput                                  1 window per 8 core cycles         r14
latency, last word to record                11 core cycles (limit 14)          r14
setup / hold, slice                         +86.4 ps at SS / +7.9 ps at FF     r14
setup / hold, top                           +66.7 ps at SS / +10.0 ps at FF    r14
setup / hold, flat hierarchy                +59.8 ps at SS / +7.4 ps at FF     r14
die area, slice (goal 57,000 um2)           56,913 um2                         r14
die area, top (goal 265,500 um2)            265,174 um2, 430.0 x 616.7 um      r14
static IR drop, slice / top                 0.22% / 0.95% (limits 0.4 / 2.0)   r14
power at TT on the workload                 473.9 mW (estimate)                r14
SLVT share, slice / top                     0.7% / 3.0% (limit 32%)            r14
placed instances, taps and SRAMs            118,618, of them 18,774 hold       r12
                                            buffers
clk insertion, flat, SS mean / skew         529.1 ps / 189.2 ps                r12
MBIST, routed netlists                      77 macros pass in 17,856 core      r14
                                            cycles (limit 40,000)
MBIST with 8 planted failing macros         each at its first failing address  r14
scan capture against the RTL                0 mismatches at both levels        r14
DRC windows seen, slice / top               48.7% / 62.4%, no judged marker    r11
==========================================  =================================  =====

4. Open items and known limits
==============================

No sign-off item is open. The known limits at release are listed below.

- Paths through the SRAM macros rest on their typical-only timing views
  with a 10% derate, so their slack and the macros' power are estimates.
- Scan does not observe the 14,158 cells that end only at SRAM inputs, and
  9,660 flops that load SRAM outputs capture an unknown value, because
  ``test_mode`` keeps the macros disabled (dpi Verification Plan, section
  6.3, with the design change that would cover them).
- The MBIST run with planted cells sees the result bits of 8 macros at 1;
  the other 69 are seen at 0 only.
- The sign-off DRC deck checks sampled windows of each die. Five draws
  saw 292 of the slice's 600 windows and 1,702 of the top's 2,728, with no
  judged marker (run r11). In one draw the command's check of the GDS
  against the database misread the mirrored slices; the project's own
  check of the slice instances stands in for it.
- Hold repair leaves 4,009 buffers in each slice and 2,738 at the top, of
  which about two thirds are margin by an estimate (run r12). Recovering
  them is left for a later release.
- The action and context macros ``u_act1``, ``u_act3`` and ``u_ctx`` are
  clocked 125 to 155 ps ahead of the top's registers.
- The IDCODE manufacturer code is delivered as 0.
- The simulations of the routed netlists run without cell delays.
