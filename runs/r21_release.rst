..
   ----------------------------------------------------------------------
   r21_release.rst
   Release 1.3 rebuilt and signed off from a clean checkout
   ----------------------------------------------------------------------

###############################################
r21: release 1.3 from a clean checkout
###############################################

A fresh clone of commit ab8842a, the release 1.3 commit, was given an
empty build folder and ran ``make signoff`` with the Makefile's defaults
(4 threads for synthesis, sign-off and the checks, 8 for the layout).
Once the top's sign-off had started, the slice was judged under the
release bars from the same build, and the top after ``make signoff`` had
ended (rc 0), each into its own folder::

   make signoff
   signoff run signoff/dpi_slice.toml -j 4 --release --out build/release/dpi_slice
   signoff run signoff/dpi_top.toml -j 6 -D slice_views=build/dpi_slice/views --release --out build/release/dpi_top

Rebuilt layouts
===============

The routed DEF and GDS of both levels came out identical to those of
build r23, the final layouts of run r20 (SHA-256 at 8 layout threads)::

   553106cc92e0dcea48a74df4ec2d6a8f36c2439353a0bf3d887a3d8afb39cac2  dpi_slice/layout/6_final.def
   f60014aee8c4b54d1066a1454128f17b1dcaf7ff614ce667afb8eaed4d391e74  dpi_slice/layout/6_final.gds
   1bcc7b301354327f7221355bcb9fb0453509d29901ce448e5a4113db2de37b32  dpi_top/layout/6_final.def
   218bac821b0855ba8c08194be03efcdafdc11f394f80b96faa16339b1714459e  dpi_top/layout/6_final_top.gds
   00f7d312dfee51266d1736d7e9b26bf77811604c77897bb259ba352f85683309  dpi_top/layout/6_final.gds

Build r23 had been made in a copy of build r20's folder, with the top
laid out again from its floorplan; this run is the first build of the
release 1.3 sources into an empty folder, and it confirms the sums that
``eco/release_1_3.sha256`` holds for release 1.4. The figures of run r20
(build r23) therefore stand for this build.

Results
=======

The results are listed below.

==========================================  ====================================
Step                                        Result
==========================================  ====================================
slice, ``make signoff``                     SIGNOFF PASS, 28 passed; ``record``
                                            17 of 17
hand-off, ``make signoff``                  32 files; the top's ``rebuilt``
                                            check 21 of 21
top, ``make signoff``                       SIGNOFF PASS, 31 passed; ``rebuilt``
                                            21 of 21, ``levels``, ``goals`` 4 of
                                            4, ``record`` 18 of 18
own checks of ``make signoff``              all pass (excerpts below)
slice, ``--release``                        SIGNOFF PASS, 29 passed
top, ``--release``                          SIGNOFF PASS, 31 passed
==========================================  ====================================

The clone stood in a folder whose parent held no copy of the locked
files when the slice's sign-off of ``make signoff`` ran, so its ``lock``
check had nothing to compare and was not applicable. The locked files
were made reachable from the clone's parent before the top's sign-off
started, and the top's run and both release runs passed ``lock``.

Report excerpts (build/signoff and build/release of the clean clone)::

   SIGNOFF PASS dpi_slice: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   PASS  drc          3 of 3 items passed, 2026 s
   PASS  record       17 of 17 items passed, 0 s
   PASS  lock         3 of 3 items passed, 0 s
   PASS  rebuilt      21 of 21 items passed, 2 s
   PASS  drc          3 of 3 items passed, 4545 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS dpi_top: 31 passed; not applicable: frozen, antenna, faults
   SCAN EXPECT PASS: dpi_slice: 16 captures (16 clk), 3762 flops compared per capture, 0 X flops (none allowed), 0 mismatches, 0 unmapped
   SCAN EXPECT PASS: dpi_top: 32 captures (16 clk, 16 hclk), 16555 flops compared per capture, 0 X flops (none allowed), 0 mismatches, 0 unmapped
   pass  mbist faults netlist: MBIST FAULTS PASS: 8 macros fail as planted, 69 macros pass, 5 controllers done, 17856 core cycles
   pass  mbist vectors netlist: MBIST VECTORS PASS: 754 tdo bits compared on 798 tck cycles (44 marked X, not compared), 0 mismatches
   slice: utilization 50.0% routed without fill, target 50%
   floorplan check: pass
   FLAT TIMING PASS: 8 sessions
   GDS BLOCKS PASS: 4 instances of dpi_slice where the DEF places them
   SLICE BUDGETS PASS: 222 pins at or above their budgets in 4 modes, least headroom +7.5 ps at tbl_data[4] (capture, u_slice0)
   SPARES PASS: 48 clusters in dpi_slice, 57 clusters in dpi_top, 9 by the counters, ID[7:0] = 0x00  IDCODE[31:28] = 0x1
   release: SIGNOFF PASS dpi_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   release: SIGNOFF PASS dpi_top: 31 passed; not applicable: frozen, antenna, faults

Every layout stage appears in the log of ``make signoff`` once for each
level, so no stage was laid out twice. Flat timing read +99.0 ps of setup at SS and +8.3 ps of hold at FF, as in
run r20. A fresh clone of the same commit ran ``.ci/run`` with an empty
HOME: 8 CI steps passed and none failed, in 10 min 51 s.

The one open item of ``signoff/pending``, ``dpi:scan_unobserved``, is a
row of the project's own that no check of the sign-off command judges;
the release bars passed with it listed.

Not checked
===========

- The DRC deck judged its sampled windows only, as in earlier releases.
