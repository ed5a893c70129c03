..
   ----------------------------------------------------------------------
   r24_release.rst
   Release 1.4 rebuilt and signed off from a clean checkout
   ----------------------------------------------------------------------

###############################################
r24: release 1.4 from a clean checkout
###############################################

A fresh clone of commit 74acfb2, the release 1.4 commit, was given an
empty build folder and ran ``make signoff`` with the Makefile's defaults
(4 threads for synthesis, sign-off and the checks, 8 for the layout). That
target builds and signs off both release 1.3 levels, runs the project's
own checks on them, then checks the release 1.3 sums, applies the metal
patch to the routed top, signs the patched top off under its own
configuration and runs the patch's own checks. Once the top's sign-off
had started, the slice was judged under the release bars from the same
build, and the patched top once its sign-off inside ``make signoff`` had
started, each into its own folder::

   make signoff
   signoff run signoff/dpi_slice.toml -j 4 --release --out build/release/dpi_slice
   signoff run signoff/dpi_top_eco.toml -j 6 -D slice_views=build/dpi_slice/views --release --out build/release/dpi_top_eco

``make signoff`` ended with rc 0 after 230 minutes; both release runs
ended with rc 0.

Rebuilt layouts
===============

The routed DEF and GDS of both release 1.3 levels came out identical to
the records in ``eco/release_1_3.sha256`` (``pass  eco-base: 5 files equal
to release 1.3``), as in runs r21 and r22::

   553106cc92e0dcea48a74df4ec2d6a8f36c2439353a0bf3d887a3d8afb39cac2  dpi_slice/layout/6_final.def
   f60014aee8c4b54d1066a1454128f17b1dcaf7ff614ce667afb8eaed4d391e74  dpi_slice/layout/6_final.gds
   1bcc7b301354327f7221355bcb9fb0453509d29901ce448e5a4113db2de37b32  dpi_top/layout/6_final.def
   218bac821b0855ba8c08194be03efcdafdc11f394f80b96faa16339b1714459e  dpi_top/layout/6_final_top.gds
   00f7d312dfee51266d1736d7e9b26bf77811604c77897bb259ba352f85683309  dpi_top/layout/6_final.gds

The patched top's DEF, netlist, own GDS and merged GDS came out identical
to those of build r22, so the figures of run r22 stand for this build::

   e4730d98e7aa76a8649deffffd7990ff538ea6448f2812af15e0557a2346eda0  dpi_top_eco/layout/7_patch.def
   c2a4ea5377abbb9dd80a7c8672917863b44da415cdb3ae1de6e1d53adce7f8c9  dpi_top_eco/layout/7_patch.v
   24b9db0f1390e87dca531a5dd830d6c88d7f59a3c8ad6eaad1c32967528b5c57  dpi_top_eco/layout/7_patch_top.gds
   23904d0ca10e6a7bb83b67e0b70acc7737e4053b3a60b44828a5fdc7fa4f4646  dpi_top_eco/layout/7_patch.gds

Every layout stage appears once in the log of ``make signoff``: the ten
stages and the GDS of each release 1.3 level, the slice's views, the
hand-off views of both tops, and the patch stage ``7_patch`` with its two
GDS files. Build r22 had been made in a copy of run r21's folder; this run
is the first build of the whole release 1.4 flow into an empty folder
that ran to its end.

Results
=======

The results are listed below.

==========================================  ====================================
Step                                        Result
==========================================  ====================================
slice, ``make signoff``                     SIGNOFF PASS, 29 passed; ``lock``
                                            3 of 3, ``record`` 17 of 17
release 1.3 top, ``make signoff``           SIGNOFF PASS, 31 passed; ``rebuilt``
                                            21 of 21, ``levels``, ``goals`` 4 of
                                            4, ``record`` 18 of 18
own checks of the release 1.3 levels        all pass (as in run r21)
patched top, ``make signoff``               SIGNOFF PASS, 32 passed; ``frozen``
                                            9 of 9, ``rebuilt`` 21 of 21,
                                            ``equiv`` 6 of 6, ``record`` 18 of 18
own checks of the patch                     all pass (excerpts below)
slice, ``--release``                        SIGNOFF PASS, 29 passed
patched top, ``--release``                  SIGNOFF PASS, 32 passed
==========================================  ====================================

The patched top's ``lock`` has two items (locked files and pending rows)
where the other levels' have three: the third asks that a locked limits
file of the configuration's own name be included, and there is none named
dpi_top_eco; its configuration includes the locked limits of dpi_top,
whose file the first item found unchanged.

The patched top passed 32 checks here against 31 in run r22, because its
``record`` check now has the rows that run r22 wrote to compare with.
Its figures equal run r22's: setup +115.9 ps at SS, hold +8.1 ps at FF,
474.0 mW, and ``frozen`` with 82 nets rerouted, no cell resized or moved,
and the 4 added and 3 removed tie cells that run r22's record explains
(cells whose pins were connected or left open; every placement
unchanged).

Report excerpts (build/signoff and build/release of the clean clone)::

   SIGNOFF PASS dpi_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS dpi_top: 31 passed; not applicable: frozen, antenna, faults
   pass  eco-base: 5 files equal to release 1.3
   hand-off in build/handoff_eco: 32 files
   signoff 1.6d: dpi_top_eco (block, asap7); logs in build/signoff/dpi_top_eco
   PASS  lock         2 of 2 items passed, 1 s
   PASS  rebuilt      21 of 21 items passed, 2 s
   PASS  frozen       9 of 9 items passed, 75 s
   PASS  equiv        6 of 6 items passed, 547 s
   PASS  gatesim      24 of 24 items passed, 1082 s
   PASS  mutants      2 of 2 items passed, 2666 s
   PASS  drc          3 of 3 items passed, 4170 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   figures: ... power_mw=473.97 period_ns=0.941 setup_slack_ns=0.11594 hold_slack_ns=0.008082 ...
   SIGNOFF PASS dpi_top_eco: 32 passed; not applicable: antenna, faults
   release: SIGNOFF PASS dpi_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   release: SIGNOFF PASS dpi_top_eco: 32 passed; not applicable: antenna, faults

Own checks of the patch
=======================

The checks that ``make signoff`` runs after the patched top's sign-off
all passed::

   pass  eco-property: successful proof by k-induction.
   pass  reset_x netlist together: RESET X PASS: scenario together
   SCAN SHIFT PASS: 40 chains of 187 to 471 flip-flops, 974 shift cycles
   SCAN EXPECT PASS: dpi_slice: 16 captures (16 clk), 3762 flops compared per capture, 0 X flops (none allowed), 0 mismatches, 0 unmapped
   SCAN EXPECT PASS: dpi_top: 32 captures (16 clk, 16 hclk), 16555 flops compared per capture, 0 X flops (none allowed), 0 mismatches, 0 unmapped
   pass  mbist netlist: MBIST PASS: 77 macros pass, 5 controllers done
   pass  mbist faults netlist: MBIST FAULTS PASS: 8 macros fail as planted, 69 macros pass, 5 controllers done, 17856 core cycles
   tap_registers: 4 instructions, IDCODE 0x2D915001, MBIST_RESULT 698 bits for 77 macros, 11 netlist widths match
   pass  mbist vectors netlist: MBIST VECTORS PASS: 754 tdo bits compared on 798 tck cycles (44 marked X, not compared), 0 mismatches
   pass  eco-test-handoff: ECO IDCODE PASS: 0x2D915001 in build/eco_test_handoff/dpi_top_tap.txt, as build/eco_rtl/tb/dpi_tb_pkg.sv expects
   MASK LAYERS PASS: 12 metal and via layers differ (M2 drawing, V1 drawing, V2 drawing, M3 drawing, V3 drawing, M4 drawing, V4 drawing, M5 drawing, V5 drawing, M6 drawing, V6 drawing, M7 drawing), no base layer
   pass  flat timing func SS: setup WNS 99.3 ps, TNS 0.0 ps, 0 failing endpoints
   pass  flat timing func FF: hold WNS 8.3 ps, TNS 0.0 ps, 0 failing endpoints
   FLAT TIMING PASS: 8 sessions
   patch paths setup SS: worst 144.1 ps through 38 nets
   patch paths hold FF: worst 69.7 ps through 38 nets

The reset check passed its three scenarios. The own checks of the release
1.3 levels gave the lines of run r21 (scan capture 0 mismatches and 0 X
flops at both levels, MBIST all-pass and planted in 17,856 cycles, vector
replay 0 mismatches, flat timing +99.0 / +8.3 ps, 222 of 222 slice pins at
their budgets, floorplan check, GDS blocks, spares report).

A fresh clone of the same commit ran ``.ci/run`` with an empty HOME while
the slice's sign-off of this run was going on: 9 CI steps passed and none
failed, in 11 min 20 s.

The one open item of ``signoff/pending``, ``dpi:scan_unobserved``, is a
row of the project's own that no check of the sign-off command judges;
the release bars passed with it listed.

Not checked or known weak
=========================

- The DRC deck judged its sampled windows only, as in earlier releases.
- Random scan patterns and the bench runs do not bring an error counter
  to all ones, so the saturation rests on the property proof and on
  equivalence with the patched RTL.
- The clock arrivals that the hand-off constraints resolve moved by up to
  0.2 ps on the patched top's extraction, although ``frozen`` finds the
  clock tree unchanged (run r22); the cause was not looked into.
- The sub-makes of the patch hold every stage database with ``-o``,
  because a sub-make on a copied build folder had laid stages out again
  (run r22); the cause in make was not found. In this run, from an empty
  folder, no stage was laid out twice.
