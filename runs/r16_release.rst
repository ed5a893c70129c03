..
   ----------------------------------------------------------------------
   r16_release.rst
   Release 1.1 rebuilt and signed off from a clean checkout
   ----------------------------------------------------------------------

###############################################
r16: release 1.1 from a clean checkout
###############################################

A fresh clone of commit 35ff576 ("Release 1.1: hand-off, records and
documents of run r15"), the release commit, was given an empty build
folder and ran ``make signoff`` with the Makefile's defaults (4 threads
for synthesis, sign-off and the checks, 8 for the layout). It synthesized
both levels, took each to GDS, built the hand-off, judged the slice and
then the top with the sign-off command, and ran the project's own checks
on the same layouts. Each level was also judged under the release bars,
each into its own folder, while ``make signoff`` went on::

   make signoff
   signoff run signoff/dpi_slice.toml -j 4 --release --out build/release/dpi_slice
   signoff run signoff/dpi_top.toml -j 6 -D slice_views=build/dpi_slice/views --release --out build/release/dpi_top

The routed DEFs of both levels came out identical to those of run r15, so
the figures of r15 stand for this build. The results are listed below.

==========================================  ====================================
Step                                        Result
==========================================  ====================================
slice, ``make signoff``                     SIGNOFF PASS, 29 passed; ``record``
                                            17 of 17
top, ``make signoff``                       SIGNOFF PASS, 31 passed; ``rebuilt``
                                            21 of 21, ``levels``, ``goals`` 4 of
                                            4, ``record`` 18 of 18
own checks of ``make signoff``              all pass: reset, scan shift and
                                            capture, scan capture against the
                                            RTL, MBIST all-pass and planted,
                                            vector replay, final layout targets,
                                            flat timing, slice instances in the
                                            GDS
slice, ``--release``                        SIGNOFF PASS, 29 passed
top, ``--release``                          SIGNOFF PASS, 31 passed
``make signoff`` wall time                  100 min, the top's DRC 58 min of it
==========================================  ====================================

A fresh clone of the same commit also ran ``.ci/run`` with an empty HOME
while the runs above went on: 7 CI steps passed and none failed, in 7 min
36 s, with the equivalence self-test finding its changed gate.

Report excerpts (build/signoff and build/release of the clean clone)::

   SIGNOFF PASS dpi_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   PASS  rebuilt      21 of 21 items passed, 1 s
   PASS  drc          3 of 3 items passed, 3486 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS dpi_top: 31 passed; not applicable: frozen, antenna, faults
   SCAN EXPECT PASS: dpi_top: 32 captures (16 clk, 16 hclk), 16555 flops compared per capture, 9661 X flops allowed, 0 mismatches, 0 unmapped
   pass  mbist faults netlist: MBIST FAULTS PASS: 8 macros fail as planted, 69 macros pass, 5 controllers done, 17856 core cycles
   pass  mbist vectors netlist: MBIST VECTORS PASS: 754 tdo bits compared on 798 tck cycles (44 marked X, not compared), 0 mismatches
   FLAT TIMING PASS: 8 sessions
   GDS BLOCKS PASS: 4 instances of dpi_slice where the DEF places them
   release: SIGNOFF PASS dpi_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   release: SIGNOFF PASS dpi_top: 31 passed; not applicable: frozen, antenna, faults
