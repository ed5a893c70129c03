..
   ----------------------------------------------------------------------
   README.rst
   Table of the implementation runs
   ----------------------------------------------------------------------

####
Runs
####

Each row below is one run that decided something. Slack is setup at SS
(0.63 V, 100 C) with 5% OCV and 3% uncertainty, in ps, from the stage's
own report with ideal clocks until the clock tree is built. Hold is at FF.
Area is standard-cell area in um2 without macros. The record of each run
gives its report lines, the cause of what failed and the fix that followed.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage reached
     - Cells
     - WNS
     - TNS
     - Hold WNS
     - Overflow
     - DRC
     - Area
     - Record
   * - r01
     - dpi_slice
     - synthesis
     - 10,588
     - -7
     - -14,515
     - n/a
     - n/a
     - n/a
     - 1,684
     - `r01 <r01_synthesis.rst>`_
   * - r01
     - dpi_top
     - synthesis
     - 6,946
     - +49
     - 0
     - n/a
     - n/a
     - n/a
     - 1,065
     - `r01 <r01_synthesis.rst>`_
   * - r02
     - dpi_slice
     - placement
     - 20,815
     - -45.4
     - -110.8
     - not run
     - 0
     - not run
     - 2,332
     - `r02 <r02_placement.rst>`_
   * - r02
     - dpi_top
     - placement
     - 15,129
     - -55.4
     - -142.7
     - not run
     - 0
     - not run
     - 1,534
     - `r02 <r02_placement.rst>`_
   * - r03
     - dpi_slice
     - placement
     - 20,781
     - +75.0
     - 0
     - not run
     - 0
     - not run
     - 2,331
     - `r03 <r03_rtl_timing.rst>`_
   * - r03
     - dpi_top
     - placement
     - 15,165
     - +59.2
     - 0
     - not run
     - 0
     - not run
     - 1,550
     - `r03 <r03_rtl_timing.rst>`_
   * - r04
     - dpi_slice
     - sign-off
     - 25,074
     - +86.4
     - 0
     - +7.9
     - 0
     - 0
     - 2,485
     - `r04 <r04_slice_signoff.rst>`_
   * - r05
     - dpi_top
     - sign-off
     - 18,758
     - +74.8
     - 0
     - +7.9
     - 0
     - 0
     - 1,698
     - `r05 <r05_top_signoff.rst>`_
   * - r06
     - dpi_slice
     - sign-off
     - 25,074
     - +86.4
     - 0
     - +7.9
     - 0
     - 0
     - 2,485
     - `r06 <r06_final_signoff.rst>`_
   * - r06
     - dpi_top
     - sign-off
     - 18,245
     - +66.7
     - 0
     - +10.0
     - 0
     - 0
     - 1,643
     - `r06 <r06_final_signoff.rst>`_
   * - r07
     - both
     - sign-off from a clean checkout
     - as r06
     - as r06
     - 0
     - as r06
     - 0
     - 0
     - as r06
     - `r07 <r07_clean_rebuild.rst>`_
   * - r08
     - both
     - sign-off, final testbench
     - as r06
     - as r06
     - 0
     - as r06
     - 0
     - 0
     - as r06
     - `r08 <r08_final_bench.rst>`_
   * - r09
     - both
     - sign-off, one fault module
     - as r06
     - as r06
     - 0
     - as r06
     - 0
     - 0
     - as r06
     - `r09 <r09_fault_module.rst>`_
   * - r10
     - both
     - sign-off with release bars and outline goals
     - as r06
     - as r06
     - 0
     - as r06
     - 0
     - 0
     - as r06
     - `r10 <r10_release_bars.rst>`_
   * - r11
     - both
     - DRC on four further window draws
     - as r06
     - n/a
     - n/a
     - n/a
     - n/a
     - 0
     - as r06
     - `r11 <r11_drc_seeds.rst>`_
   * - r12
     - both
     - hold buffer and clock tree reports
     - as r06
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - as r06
     - `r12 <r12_reports.rst>`_
   * - r13
     - both
     - production test on the routed netlists
     - as r06
     - +59.8 (flat)
     - 0
     - +7.4 (flat)
     - n/a
     - n/a
     - as r06
     - `r13 <r13_production_test.rst>`_
   * - r14
     - both
     - release 1.0 from a clean checkout, release bars
     - as r06
     - +66.7 (top), +86.4 (slice)
     - 0
     - +10.0 (top), +7.9 (slice)
     - 0
     - 0
     - as r06
     - `r14 <r14_release.rst>`_
   * - r15
     - both
     - hold-buffer recovery, routed and signed off
     - 8,980 hold buffers in the block
     - +92.5 (top), +117.6 (slice)
     - 0
     - +7.5 (top), +7.8 (slice)
     - 0
     - 0
     - 2,306 (slice), 1,550 (top)
     - `r15 <r15_hold_recovery.rst>`_
   * - r16
     - both
     - release 1.1 from a clean checkout, release bars
     - as r15
     - +92.5 (top), +117.6 (slice)
     - 0
     - +7.5 (top), +7.8 (slice)
     - 0
     - 0
     - as r15
     - `r16 <r16_release.rst>`_
   * - r17
     - both
     - release 1.2 layouts: SRAM wrappers' test-mode read data, slice budgets met by the top
     - 0 flops capturing X in scan capture, 222 of 222 slice pins at their budgets, 7,791 hold buffers in the block
     - +118.3 (top), +117.4 (slice)
     - 0
     - +7.8 (top), +3.0 (slice)
     - 0
     - 0
     - 2,627 (slice), 1,589 (top)
     - `r17 <r17_scan_bypass.rst>`_
   * - r17 DRC
     - both
     - DRC on four further window draws of each level
     - as r17
     - n/a
     - n/a
     - n/a
     - n/a
     - 0
     - as r17
     - `r17 DRC draws <r17_drc_seeds.rst>`_
   * - r18
     - both
     - release 1.2 from a clean checkout, release bars
     - as r17
     - +118.3 (top), +117.4 (slice)
     - 0
     - +7.8 (top), +3.0 (slice)
     - 0
     - 0
     - as r17
     - `r18 <r18_release.rst>`_
   * - r19
     - both
     - route and ECO stages of the current scripts on the r17 databases
     - as r17
     - as r17
     - 0
     - as r17
     - 0
     - n/a
     - as r17
     - `r19 <r19_flow_cleanup.rst>`_
   * - r20
     - both
     - release 1.3 layouts: spare clusters and metal revision bits, budgets and hold targets derived again, the top's ECO stage changed (final top: build r23)
     - 48 clusters a slice and 57 at the top, every register within 27.0 um of one, 7,915 hold buffers in the block
     - +116.1 (top), +123.5 (slice)
     - 0
     - +8.1 (top), +7.5 (slice)
     - 0
     - 0
     - 2,693 (slice), 1,638 (top)
     - `r20 <r20_spares.rst>`_
   * - r21
     - both
     - release 1.3 from a clean checkout of ab8842a: make signoff and the release bars
     - as r20 (build r23), routed DEF and GDS of both levels identical
     - +116.1 (top), +123.5 (slice)
     - 0
     - +8.1 (top), +7.5 (slice)
     - 0
     - 0
     - as r20
     - `r21 <r21_release.rst>`_
   * - r22
     - dpi_top
     - release 1.4 metal patch on the rebuilt release 1.3 top, its sign-off and own checks
     - as r21, 38 spare cells used, 82 nets rerouted
     - +115.9
     - 0
     - +8.1
     - 0
     - 0
     - 1,638
     - `r22 <r22_metal_patch.rst>`_
   * - r24
     - both
     - release 1.4 from a clean checkout of 74acfb2: make signoff (release 1.3 levels, the patch and its sign-off) and the release bars
     - as r21 and r22, routed DEF and GDS of both release 1.3 levels and the patched top identical
     - +115.9 (patched top), +123.5 (slice)
     - 0
     - +8.1 (patched top), +7.5 (slice)
     - 0
     - 0
     - as r22
     - `r24 <r24_release.rst>`_
   * - r25
     - both
     - release 1.5 (three RTL faults mended, top laid out again) from a clean checkout of fdd3357: make signoff, the top's record renewed, and the release bars
     - top 7,560 at synthesis, 128,936 placed in the block; slice DEF and GDS identical to release 1.3
     - +119.8 (top), +123.5 (slice)
     - 0
     - +3.8 (top), +7.5 (slice)
     - 0
     - 0
     - 1,633 (top)
     - `r25 <r25_release.rst>`_
   * - r26
     - both
     - release 1.6 (MBIST start in a run's last cycle mended, top laid out again) from a clean checkout of 74080c4: make signoff and the release bars
     - top 7,553 at synthesis, 129,529 placed in the block; slice DEF and GDS identical to release 1.3
     - +120.7 (top), +123.5 (slice)
     - 0
     - +8.6 (top), +7.5 (slice)
     - 0
     - 0
     - 1,664 (top)
     - `r26 <r26_release.rst>`_
