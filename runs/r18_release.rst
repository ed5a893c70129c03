..
   ----------------------------------------------------------------------
   r18_release.rst
   Release 1.2 rebuilt and signed off from a clean checkout
   ----------------------------------------------------------------------

###############################################
r18: release 1.2 from a clean checkout
###############################################

A fresh clone of commit 9ac42ca, the release 1.2 commit, was given an
empty build folder and ran ``make signoff`` with the Makefile's defaults
(4 threads for synthesis, sign-off and the checks, 8 for the layout). The
first clone, of commit 4e94d2f, was stopped when ``.ci/run`` failed at
``check-floorplan`` on that commit (the floorplan check had lost its
growth setting); 9ac42ca restores it and changes nothing that the layout
reads.

``make signoff`` synthesized both levels, took each to GDS, judged the
slice and built the hand-off. The disk then filled while the top's
sign-off started, and that sign-off and a release run of the slice
stopped with "No space left on device". Old scratch builds were deleted,
and the rest of ``make signoff`` was run by hand with the same commands
as its recipe, on the same build folder, while both levels were judged
under the release bars, each into its own folder::

   make signoff                          (up to the slice's sign-off and the hand-off)
   signoff run signoff/dpi_top.toml -j 5 -D build=build -D slice_views=build/dpi_slice/views --out build/signoff/dpi_top
   make checks check-final-layout check-flat-timing check-gds-blocks check-slice-budgets
   signoff run signoff/dpi_slice.toml -j 4 --release --out build/release/dpi_slice
   signoff run signoff/dpi_top.toml -j 5 -D slice_views=build/dpi_slice/views --release --out build/release/dpi_top

The routed DEFs of both levels came out identical to those of run r17,
so the figures of r17 stand for this build. The results are listed below.

==========================================  ====================================
Step                                        Result
==========================================  ====================================
slice, ``make signoff``                     SIGNOFF PASS, 29 passed; ``record``
                                            17 of 17
hand-off, ``make signoff``                  built; the top's ``rebuilt`` check
                                            21 of 21
top, sign-off by hand                       SIGNOFF PASS, 31 passed; ``rebuilt``
                                            21 of 21, ``levels``, ``goals`` 4 of
                                            4, ``record`` 18 of 18 (65 min, DRC
                                            65 min of it)
own checks of ``make signoff``              all pass: reset, scan shift and
                                            capture with every chip enable low,
                                            scan capture against the RTL (0 X
                                            flops, 0 mismatches), MBIST
                                            all-pass and planted, vector replay,
                                            final layout targets, flat timing,
                                            slice instances in the GDS, slice
                                            budgets (222 of 222)
slice, ``--release``                        SIGNOFF PASS, 29 passed (47 min)
top, ``--release``                          SIGNOFF PASS, 31 passed (65 min)
==========================================  ====================================

A fresh clone of the same commit also ran ``.ci/run`` with an empty HOME:
7 CI steps passed and none failed, in 12 min 25 s.

Report excerpts (build/signoff and build/release of the clean clone)::

   SIGNOFF PASS dpi_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   PASS  rebuilt      21 of 21 items passed, 2 s
   PASS  drc          3 of 3 items passed, 3922 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS dpi_top: 31 passed; not applicable: frozen, antenna, faults
   SCAN EXPECT PASS: dpi_top: 32 captures (16 clk, 16 hclk), 16555 flops compared per capture, 0 X flops (none allowed), 0 mismatches, 0 unmapped
   pass  mbist faults netlist: MBIST FAULTS PASS: 8 macros fail as planted, 69 macros pass, 5 controllers done, 17856 core cycles
   pass  mbist vectors netlist: MBIST VECTORS PASS: 754 tdo bits compared on 798 tck cycles (44 marked X, not compared), 0 mismatches
   FLAT TIMING PASS: 8 sessions
   GDS BLOCKS PASS: 4 instances of dpi_slice where the DEF places them
   SLICE BUDGETS PASS: 222 pins at or above their budgets in 4 modes, least headroom +5.3 ps at tbl_data[21] (capture, u_slice0)
   release: SIGNOFF PASS dpi_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   release: SIGNOFF PASS dpi_top: 31 passed; not applicable: frozen, antenna, faults

The one open item of ``signoff/pending``, ``dpi:scan_unobserved``, is a
row of the project's own that no check of the sign-off command judges;
the release bars passed with it listed.
