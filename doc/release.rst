..
   ----------------------------------------------------------------------
   release.rst
   Releases 1.0 to 1.5 of the dpi classifier block
   ----------------------------------------------------------------------

#############################
dpi Releases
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

5. Release 1.1
==============

Release 1.1 is commit 35ff576. It keeps the RTL, the testbench, the
limits and the die outlines of release 1.0 and lays out both levels again
to recover hold-buffer margin. Both levels gave SIGNOFF PASS on the new
layouts, with every test of the routed netlists passing (run r15). Run
r16 checked out the release commit into an empty folder and ran ``make
signoff``, which rebuilt both levels to routed DEFs identical to those of
r15, judged each with the sign-off command and ran the project's own
checks, and judged both levels under the release bars. Every step passed.

5.1 Changes
-----------

- Hold is repaired on global routes with a margin of 7 ps and finished in
  the ECO stage on the flow's extraction with 8 ps, no longer after the
  clock tree on placement estimates. The SRAM clock pins are timed with
  21 ps of hold uncertainty in both. The dpi Classifier Specification,
  section 11.4, derives each margin from measured parasitics.
- The router's hold repair pads only the endpoints that miss its margin,
  and may not lower the worst setup slack.
- Each slice pin has a minimum input or output delay read off the routed
  top (dpi Classifier Specification, section 11.5), where it had 0 ps.
- The scan chains are reordered after the clock tree so that the flops of
  one clock leaf follow each other.
- The top's SRAM clock pins are hung on the branch level chosen on global
  routes, so that the action and context macros are clocked with the
  top's registers.
- The equivalence proof runs at a fixed 2 threads with a 900 s limit.

The committed small views of the hand-off were rebuilt: both scan chain
files, the top's Liberty views and the 12 constraint files changed.

5.2 Figures
-----------

The figures of both releases are listed below. Setup is at SS and hold at
FF against the constraints' 8 ps; area and power are at TT on the
workload.

==========================================  =================  =================
Item                                        Release 1.0        Release 1.1 (r15)
==========================================  =================  =================
hold buffers, block                         18,774             8,980
placed instances, taps and SRAMs            118,618            109,053
standard-cell area, block                   11,583.5 um2       10,774.6 um2
leakage power, block                        10.024 mW          10.019 mW
total power, block                          473.9 mW           473.6 mW
setup / hold, slice                         +86.4 / +7.9 ps    +117.6 / +7.8 ps
setup / hold, top                           +66.7 / +10.0 ps   +92.5 / +7.5 ps
setup / hold, flat hierarchy                +59.8 / +7.4 ps    +58.7 / +8.3 ps
clk insertion, flat, SS mean / skew         529.1 / 189.2 ps   511.1 / 60.2 ps
static IR drop, slice / top                 0.22% / 0.95%      0.23% / 0.96%
SLVT share, slice / top                     0.7% / 3.0%        0.2% / 2.8%
die area, slice / top                       56,913 / 265,174   56,913 / 265,174
                                            um2                um2
MBIST, routed netlists                      17,856 cycles      17,856 cycles
scan capture against the RTL                0 mismatches       0 mismatches
==========================================  =================  =================

5.3 Open items and known limits
-------------------------------

No sign-off item is open. The limits of release 1.0 in section 4 still
hold, but for the hold buffers and the early SRAM clocks, which this
release recovers. The following are new.

- The slice pin budgets were read off the top of release 1.0. Read again
  off the top of release 1.1, 30 of the 222 pins get less than their
  budget, by up to 83.5 ps at ``scan_out[3]``. Flat timing, which times the
  real paths, passes in every mode at SS and FF, with at least 43.1 ps of
  hold slack on every path into a slice and 68.4 ps on every path out of
  one (run r15).
- 8,980 hold buffers remain. Most serve the derived margins, and the SRAM
  inputs take 1,435 a slice and 627 at the top for the 21 ps that their
  typical-only view asks for (run r15).
- The equivalence self-test decided in every loaded trial at 2 threads.
  How one CI run at 4 threads ended without an answer was not reproduced.

6. Release 1.2
==============

Release 1.2 lets scan capture observe the logic in front of the SRAMs and
makes the top give every slice pin its budget. It is commit 9ac42ca,
whose layouts are those of run r17, signed off at both levels with every
test of the routed netlists passing. Run r18 checked out that commit into
an empty folder, ran ``make signoff`` and judged both levels under the
release bars; every step passed, with the one open item below. The RTL
freeze is declared again at commit 1653976.

6.1 Changes
-----------

- With ``test_mode`` at 1, each SRAM wrapper returns a fold of its macro's
  input pins as read data (dpi Classifier Specification, section 8.4), and
  the collars' compare reads it. No flip-flop was added; with
  ``test_mode`` at 0 function, latency, throughput and MBIST are
  unchanged.
- The testbench's tap run takes ``+sram_fold``, a phase at the functional
  clocks with ``test_mode`` at 1 whose checker predicts every record from
  the folds. The scan output check moved into the bench module, where it
  runs at every functional clock.
- The slice floorplan takes the frozen core as fixed figures.
- The slice's timing views are written with the bypass deselected, so
  that their minimum period is that of the functional modes.
- The slice pin budgets were derived again from the first top of this
  release, less 10 ps, with the scan outputs left at 0 ps, and the top's
  hold repair aims at every budget through generated hold targets. ``make
  check-slice-budgets`` in ``make signoff`` fails on any pin below its
  budget.
- The shift and capture constraints of the top no longer time hold at the
  macros' address, write enable and write data pins, which the chip
  enable, held low there, makes the macros ignore; the scan simulations
  fail if any chip enable leaves 0.
- The setup repair aims at 80 ps, past the read-path multiplexer, and the
  registers that capture input ports take 17 ps of hold uncertainty in the
  flow (dpi Classifier Specification, section 11.4).

The committed small views of the hand-off were rebuilt: both scan chain
files, the top's Liberty views and the 12 constraint files changed.

6.2 Figures
-----------

The figures of releases 1.1 and 1.2 are listed below. Setup is at SS and
hold at FF; area and power are at TT on the workload.

==========================================  =================  =================
Item                                        Release 1.1 (r15)  Release 1.2 (r17)
==========================================  =================  =================
flops capturing X in scan capture, block    9,661              0
cells that scan leaves unobserved, block    11,977             6,154
slice pins below their budget on the top    30 of 222          0 of 222
hold buffers, block                         8,980              7,791
placed instances, taps and SRAMs            109,053            124,791
standard-cell area, block                   10,774.6 um2       12,098.6 um2
leakage power, block                        10.019 mW          10.109 mW
total power, block                          473.6 mW           473.7 mW
setup / hold, slice                         +117.6 / +7.8 ps   +117.4 / +3.0 ps
setup / hold, top                           +92.5 / +7.5 ps    +118.3 / +7.8 ps
setup / hold, flat hierarchy                +58.7 / +8.3 ps    +98.2 / +8.2 ps
clk insertion, flat, SS mean / skew         511.1 / 60.2 ps    519.5 / 66.1 ps
SLVT share, slice / top                     0.2% / 2.8%        9.3% / 7.0%
die area, slice / top                       56,913 / 265,174   56,913 / 265,174
                                            um2                um2
MBIST, routed netlists                      17,856 cycles      17,856 cycles
scan capture against the RTL                0 mismatches       0 mismatches
==========================================  =================  =================

6.3 Open items and known limits
-------------------------------

- Scan leaves 6,154 cells of the block unobserved, 6,073 of them outside
  the macro clock pins: the buffers and inverters that synthesis and the
  layout's repairs put between the fold's tap and the macro pins, and the
  ``test_mode`` gates, which scan holds constant. MBIST drives the macro
  pins through them, but its coverage of them was not measured. The item
  is open in ``signoff/pending`` under ``dpi:scan_unobserved`` (run r17).
- The top's hold targets at the slice pins were generated from a top laid
  out around the same slice but without them (build r17d). A new slice
  layout needs them generated again; ``make check-slice-budgets`` fails
  where they no longer hold.
- The DRC deck saw 287 of the slice's 600 windows and 1,703 of the top's
  2,728 over five draws each, with no judged marker (r17 DRC draws, the
  top's four further draws run after the release commit). The rest of
  each die has not been checked by the deck.
- The limits of section 4 on typical-only SRAM views, sampled DRC windows
  and simulations without cell delays still hold.

7. Release 1.3
==============

Release 1.3 puts spare cells and metal-programmable revision fields into
the base layers of both levels, so that a later change can be made in the
metal and via layers alone. Function, latency, throughput, MBIST, the
testbench and every expected value are those of release 1.2. Its layouts
are those of run r20, with the top of build r23, signed off at both
levels with every test of the routed netlists passing. Release 1.3 is
commit ab8842a. Run r21 checked out that commit into an empty folder and
ran ``make signoff``, which rebuilt both levels with routed DEF and GDS
identical to build r23's, judged each with the sign-off command and ran
the project's own checks, and then judged both levels again under the
release bars. Every step passed. The RTL freeze is declared again at
commit 7637f05.

7.1 Changes
-----------

- Each bit of ``ID[7:0]`` and ``IDCODE[31:28]`` is driven by its own tie
  cell, which synthesis and layout keep, with a tie cell of the other
  value placed beside it (dpi Classifier Specification, section 9.5).
  The bits keep their values, so ``ID`` reads 0x4450_0100 and ``IDCODE``
  0x1D91_5001 as before. The TAP file of the hand-off reads the version
  from the revision bits.
- Both levels hold clusters of 14 spare cells, placed after the scan
  chains are stitched and before legalization, and fixed there: 48 in the
  slice, down the middle of each logic channel and of the east strip and
  in the channels across the slice beneath the macro pairs, and 57 at the
  top, two columns down the spine, a row along the south strip and a short
  third column beside the event counters (dpi Classifier Specification,
  section 9.4). Every spare input is tied low and every output is open.
  The clusters hold no flip-flop.
- The GDS is written without date records, so a rebuild of the same
  database gives the same bytes.
- ``make report-spares`` lists the clusters, the distance from every
  register to its nearest cluster, the clusters near the event counters,
  any spare pin that is not tied or whose output is connected, and the
  revision bits; CI runs it on the placed levels and ``make signoff`` on
  the routed ones. The unobserved-logic report lists the spare cells under
  a reason of their own.
- The slice pin budgets and the top's hold targets were derived again for
  the new slice, from tops laid out without targets, as in release 1.2.
- The top's ECO stage frees the test ports in the functional mode while
  it repairs slew and capacitance, and its setup repair works up to
  125 ps (run r20 gives the cause of each).
- ``make patch-top`` tries the release 1.4 metal patch on a copy of the
  routed top. It is not part of the release.

The committed small views of the hand-off were rebuilt: both scan chain
files, the top's Liberty views and the 12 constraint files changed.

7.2 Figures
-----------

The figures of releases 1.2 and 1.3 are listed below. Setup is at SS and
hold at FF; area and power are at TT on the workload.

========================================  =================  ======================
Item                                      Release 1.2 (r17)  Release 1.3 (r23)
========================================  =================  ======================
setup / hold, slice                       +117.4 / +3.0 ps   +123.5 / +7.5 ps
setup / hold, top                         +118.3 / +7.8 ps   +116.1 / +8.1 ps
setup / hold, flat hierarchy              +98.2 / +8.2 ps    +99.0 / +8.3 ps
clk insertion, flat, SS mean / skew       519.5 / 66.1 ps    533.9 / 65.5 ps
hold buffers, block                       7,791              7,915
placed instances, taps and SRAMs          124,791            128,936
standard-cell area, block                 12,098.6 um2       12,410.8 um2
leakage power, block                      10.109 mW          10.074 mW
total power, block                        473.7 mW           474.0 mW
slice utilization, routed                 49.9%              50.0%
SLVT share, slice / top                   9.3% / 7.0%        3.4% / 6.4%
spare clusters, slice / top               0 / 0              48 / 57
farthest register from a cluster                             25.3 / 27.0 um
clusters within 50 um of the counters                        9
cells that scan leaves unobserved         6,154              5,766 and 3,498 spares
slice pins below their budget on the top  0 of 222           0 of 222
MBIST, routed netlists                    17,856 cycles      17,856 cycles
scan capture against the RTL              0 mismatches       0 mismatches
========================================  =================  ======================

7.3 Open items and known limits
-------------------------------

- Scan leaves 5,766 cells of the block unobserved besides the spares,
  5,681 of them outside the macro clock pins; the item stays open in
  ``signoff/pending`` under ``dpi:scan_unobserved`` (run r20, build r23).
- The trial patch was timed on the flow's own extraction; sign-off's
  extraction, the DRC deck and equivalence with the patched RTL belong to
  release 1.4.
- The limits of section 4 on typical-only SRAM views, sampled DRC windows
  and simulations without cell delays still hold.

8. Release 1.4
==============

Release 1.4 is a metal revision of release 1.3: it changes the metal and
via layers V1 to V6 and M2 to M7 of the release 1.3 top, and nothing
else. The slices, the pins, the outline, the clock tree and every cell in
the base layers are those of release 1.3. Its patched top signed off
under its own configuration with every check of the patch passing (run
r22). Release 1.4 is commit 74acfb2, with the patch of run r22. From a
clean checkout of that commit, ``make signoff`` rebuilt the release 1.3
layouts equal to their records and the patched top equal to run r22's,
every level gave SIGNOFF PASS with the project's own checks passing, and
the release bars passed for dpi_slice and the patched top (run r24).

8.1 What software and the tester see
------------------------------------

- ``CNT_MALFORMED``, ``CNT_REPEATED`` and ``CNT_EVICTIONS`` stop at
  0xFFFF_FFFF and hold there until the core reset, so that an overflowed
  count is never read as a small one. ``CNT_WINDOWS`` and ``CNT_RECORDS``
  wrap as before.
- ``ID`` reads 0x4450_0101 (``ID[7:0]`` = 0x01), so that software can
  tell the saturating counters from the wrapping ones of releases 1.0 to
  1.3.
- ``IDCODE`` reads 0x2D91_5001 (version 4'h2). The tester applies the scan
  chains, TAP file and MBIST vectors of ``handoff/dpi_top_eco``. The chain
  files are those of release 1.3; the TAP file and two ``tdo`` bits of the
  MBIST vectors (``IDCODE`` bits 28 and 29) change.

8.2 Changes
-----------

- The frozen sources, bench and scripts of release 1.3 are unchanged. The
  RTL (event counters and revision values) and the bench's expected
  ``ID`` and ``IDCODE`` are patches in ``eco/``, applied by make to a copy.
  A property proof by k-induction shows the error counters holding at all
  ones and the other two wrapping, and fails on the release 1.3 counters.
- ``make patch-top`` rebuilds the release 1.3 layouts, requires the SHA-256
  of the routed DEF and GDS of both levels to equal
  ``eco/release_1_3.sha256``, and applies ``eco/netlist_patch.txt`` to the
  routed top: 38 spare cells in five clusters beside the event counters
  and three revision nets moved to their other tie cell. The router
  rerouted 82 nets.
- ``signoff/dpi_top_eco.toml`` judges the patched top with the locked
  limits of the top and holds its base layers, pins, pin order, outline,
  clock tree and the layers V7 to M9 against release 1.3 (``[frozen]``).
  Equivalence is proved against a fresh synthesis of the patched RTL.
- ``make signoff`` now ends with the patch, its sign-off and its own
  checks: the routed-netlist checks on the patched top, the mask layers,
  and flat timing with the release 1.3 slices.

8.3 Figures
-----------

The figures of the patched top are listed below beside those of the
release 1.3 top. Setup is at SS and hold at FF.

========================================  =================  ======================
Item                                      Release 1.3 (r23)  Release 1.4 (r22)
========================================  =================  ======================
setup / hold, top                         +116.1 / +8.1 ps   +115.9 / +8.1 ps
setup / hold, flat hierarchy              +99.0 / +8.3 ps    +99.3 / +8.3 ps
worst patched path, flow extraction                          +134.3 / +71.5 ps
worst patched path, sign-off extraction                      +144.1 / +69.7 ps
spare cells used                          0                  38 in 5 clusters
nets rerouted                                                82
mask layers changed                                          V1 to V6, M2 to M7
scan capture against the RTL              0 mismatches       0 mismatches
MBIST, routed netlists                    17,856 cycles      17,856 cycles
========================================  =================  ======================

8.4 Open items and known limits
-------------------------------

- Random scan patterns and the bench do not bring an error counter to all
  ones, so the saturation rests on the property proof and on equivalence
  with the patched RTL.
- The open item and limits of release 1.3 still hold.


9. Release 1.5
==============

Release 1.5 mends three faults of release 1.4 at the reset and TAP edges
and lays the top out again from its floorplan; the slice, its layout and
its masks are those of release 1.3. Release 1.5 is commit fdd3357. Run
r25 checked out that commit into an empty folder and ran ``make
signoff``, which rebuilt both levels, judged each with the sign-off
command and ran the project's own checks. The slice gave SIGNOFF PASS
with the routed DEF and GDS of release 1.3. The top passed every check
but ``record``, whose excepted-path count had moved from release 1.3's
8,108 to 8,092; a run with ``--record`` on the same layout gave SIGNOFF
PASS and renewed the top's rows of ``runs/signoff.csv`` (commit 50f86b8).
The project's own checks passed except the spares report (section 9.4).
The slice passed the release bars; the top passed every release bar but
``record``, before the renewal.

9.1 What software and the tester see
------------------------------------

- A transfer addressed at one of the last ``hclk`` edges of the
  synchronized fabric reset ends with the two-cycle ERROR response and
  no effect. In release 1.4 one addressed at the second edge after
  ``hresetn`` rose got a zero-wait OKAY and was lost, and a read there
  returned 0 (dpi Classifier Interface, section 7.6).
- The core takes its own copy of the MBIST select bits on the start edge.
  A TAP reset through ``trst_n`` or ``tms`` that begins 5 core cycles or
  more after the Update-DR that sets start leaves the run unchanged
  (sections 9.3 and 9.6).
- ``MBIST_CTRL`` and the instruction register load on the falling ``tck``
  edge in Update-DR and Update-IR, so a run begins even when ``tck`` stops
  low after that edge (section 9.1).
- ``ID`` reads 0x4450_0102 and ``IDCODE`` 0x3D91_5001. The tester applies
  the scan chains, TAP file and MBIST vectors of ``handoff/``, which come
  from the release 1.5 netlist.

9.2 Changes
-----------

- The release 1.4 counters and revision values now stand in ``rtl/`` and
  in the bench, and the property proof of the counters runs on
  ``rtl/top/event_counters.sv`` (``make counters-proof``, in CI and in
  ``make signoff``). The metal patch flow of release 1.4 stays in
  ``eco/`` outside the build and CI and runs at commit 74acfb2.
- The ``ahb`` bench run ends with the fabric reset's first six edges, and
  the ``tap`` run with ``tck`` stopped in Update-DR and with TAP resets
  after the MBIST start. Both fail on release 1.4.
- The hand-off's TAP file follows select through the core's copy and
  requires the falling-edge update; its self-test refuses a TAP updated
  on the rising edge.
- The top was laid out again with the flow and settings of release 1.3.
  The committed small views of the hand-off were rebuilt: the top's
  Liberty views, the 12 constraint files, the top's scan chain file, the
  TAP file and one ``tdo`` bit of the MBIST vectors.

9.3 Figures
-----------

The figures of releases 1.3 and 1.5 are listed below. Setup is at SS and
hold at FF; area and power are at TT on the workload.

========================================  =================  ======================
Item                                      Release 1.3 (r23)  Release 1.5 (r25)
========================================  =================  ======================
setup / hold, slice                       +123.5 / +7.5 ps   +123.5 / +7.5 ps
setup / hold, top                         +116.1 / +8.1 ps   +119.8 / +3.8 ps
setup / hold, flat hierarchy              +99.0 / +8.3 ps    +104.7 / +8.2 ps
clk insertion, flat, SS mean / skew       533.9 / 65.5 ps    545.7 / 79.3 ps
hold buffers, block                       7,915              7,875
placed instances, taps and SRAMs          128,936            128,936
standard-cell area, block                 12,410.8 um2       12,406.5 um2
leakage power, block                      10.074 mW          10.073 mW
total power, block                        474.0 mW           474.0 mW
top cells at synthesis                    7,445              7,560
SLVT share, slice / top                   3.4% / 6.4%        3.4% / 5.8%
static IR drop, top, VDD / VSS                               0.77% / 0.96%
farthest register from a cluster          25.3 / 27.0 um     25.3 / 32.1 um
slice pins below their budget on the top  0 of 222           0 of 222
mutants caught at the top, all / control                     29 of 30 / 20 of 20
MBIST, routed netlists                    17,856 cycles      17,856 cycles
scan capture against the RTL              0 mismatches       0 mismatches
========================================  =================  ======================

The top's hold at FF is +3.8 ps in shift and capture, on a path from
``u_ahb.table_address`` to ``u_spine.slice_held``, and +8.3 ps in func.

9.4 Open items and known limits
-------------------------------

- Two registers of the top, the farthest ``u_tap.result_shift[211]`` at
  32.1 um, lie farther than 30 um from every spare cluster. The item is
  listed in ``signoff/pending`` under ``dpi:spare_reach``, and ``make
  report-spares`` passes with ``u_tap.result_shift`` waived up to 35 um
  (``flow/spare_reach_waivers.txt``). Another layout of the top would be
  needed to meet the target.
- Scan still leaves cells unobserved (``dpi:scan_unobserved``); the
  report was not run on the release 1.5 layouts.
- A second make call on a built folder can lay stages out again, with
  make giving "unknown reasons"; with ``-o`` on the floorplans such a
  call rebuilt the top on the placed slice's views (run r25). Release
  builds are made by one ``make signoff`` call into an empty folder.
- The limits of section 4 on typical-only SRAM views, sampled DRC windows
  and simulations without cell delays still hold.

10. Release 1.6
===============

Release 1.6 ignores a start edge that the core sees in the last cycle of
an MBIST run and lays the top out again from its floorplan; the slice,
its layout and its masks are those of release 1.3. Release 1.6 is commit
74080c4. Run r26 checked out that commit into an empty folder and ran
``make signoff``, which rebuilt both levels, judged each with the
sign-off command and ran the project's own checks.
Both levels gave SIGNOFF PASS, the slice with the routed DEF and GDS of
release 1.3, and every own check passed. Both levels passed the release
bars on the same layouts.

10.1 What software and the tester see
-------------------------------------

- A start edge that the core sees in the last cycle of an MBIST run is
  ignored, as any other edge during a run. Every selected controller
  reports done with its results, and a later start written 0 and then 1
  begins a run. In release 1.5 such an edge left the done bits at 0 and
  MBIST dead until ``rst_n`` (dpi Classifier Interface, section 9.3).
- ``ID`` reads 0x4450_0103 and ``IDCODE`` 0x4D91_5001. The tester applies
  the scan chains, TAP file and MBIST vectors of ``handoff/``, which come
  from the release 1.6 netlist.

10.2 Changes
------------

- ``core_control`` sets its run active on a start edge only while no run
  is active. The other registers of the core's MBIST and command control
  were read for the same fault and have none.
- The ``mbist`` bench run ends with a start written 0 and then 1 during a
  run, its Update-DR swept in quarter core cycles across the run's last
  cycle (``+test=mbist_restart`` alone). It fails on release 1.5.
- The top was laid out again with the flow and settings of release 1.5.
  The committed small views of the hand-off were rebuilt: the top's
  Liberty views, the 12 constraint files, the top's scan chain file, the
  TAP file and three ``tdo`` bits of the MBIST vectors.
- Every register of the new top lies within 30 um of a spare cluster, so
  the spares report needs no waiver. Its self-test cases for a swapped
  revision pair and for a waiver now hold for every revision and layout.

10.3 Figures
------------

The figures of releases 1.5 and 1.6 are listed below. Setup is at SS and
hold at FF; area and power are at TT on the workload.

========================================  =================  ======================
Item                                      Release 1.5 (r25)  Release 1.6 (r26)
========================================  =================  ======================
setup / hold, slice                       +123.5 / +7.5 ps   +123.5 / +7.5 ps
setup / hold, top                         +119.8 / +3.8 ps   +120.7 / +8.6 ps
setup / hold, flat hierarchy              +104.7 / +8.2 ps   +119.9 / +8.3 ps
clk insertion, flat, SS mean / skew       545.7 / 79.3 ps    538.7 / 56.6 ps
hold buffers, block                       7,875              8,378
placed instances, taps and SRAMs          128,936            129,529
standard-cell area, block                 12,406.5 um2       12,437.7 um2
leakage power, block                      10.073 mW          10.071 mW
total power, block                        474.0 mW           474.0 mW
top cells at synthesis                    7,560              7,553
SLVT share, slice / top                   3.4% / 5.8%        3.4% / 6.0%
static IR drop, top, VDD / VSS            0.77% / 0.96%      0.78% / 0.96%
farthest register from a cluster          25.3 / 32.1 um     25.3 / 26.7 um
slice pins below their budget on the top  0 of 222           0 of 222
mutants caught at the top, all / control  29/30 and 20/20    29/30 and 20/20
MBIST, routed netlists                    17,856 cycles      17,856 cycles
scan capture against the RTL              0 mismatches       0 mismatches
========================================  =================  ======================

Top cells at synthesis are the sign-off's count.

10.4 Open items and known limits
--------------------------------

- Scan still leaves cells unobserved (``dpi:scan_unobserved``): 5,702
  besides the spare cells on the release 1.6 layouts, 5,617 of them
  outside the macro clock pins.
- The bench's 12 runs take 49 s in the sign-off's simulator, which the
  sign-off notes as slow for its gate-level simulation and mutants.
- The limits of section 4 on typical-only SRAM views, sampled DRC windows
  and simulations without cell delays still hold.
