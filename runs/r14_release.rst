..
   ----------------------------------------------------------------------
   r14_release.rst
   Release 1.0 rebuilt and signed off from a clean checkout
   ----------------------------------------------------------------------

###############################################
r14: release 1.0 from a clean checkout
###############################################

A fresh clone of commit b59605f ("Count the DRC windows that sign-off runs
have seen"), the release commit, was given an empty build folder and ran
``make signoff`` with the Makefile's defaults (4 threads for synthesis,
sign-off and the checks, 8 for the layout). It synthesized both levels,
took each to GDS, built the hand-off, judged the slice and then the top
with the sign-off command, and ran the project's own checks on the same
layouts. Both levels were then judged under the release bars, and each
once more with ``--record``, since a release run does not write the
record::

   make signoff
   signoff run signoff/dpi_slice.toml -j 6 --release --out build/release/dpi_slice
   signoff run signoff/dpi_top.toml -j 8 -D slice_views=build/dpi_slice/views --release --out build/release/dpi_top
   signoff run signoff/dpi_slice.toml -j 4 --record --out build/record/dpi_slice
   signoff run signoff/dpi_top.toml -j 6 -D slice_views=build/dpi_slice/views --record --out build/record/dpi_top

The routed DEFs of both levels came out identical to those of run r06, so
runs r10 to r13 stand for these layouts too. The results are listed below.

==========================================  ====================================
Step                                        Result
==========================================  ====================================
slice, ``make signoff``                     SIGNOFF PASS, 29 passed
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
``--record`` of both levels                 SIGNOFF PASS, 28 and 30 passed;
                                            runs/signoff.csv rewritten with
                                            figures equal to those it held
==========================================  ====================================

Report excerpts (build/signoff and build/release of the clean clone)::

   SIGNOFF PASS dpi_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   PASS  rebuilt      21 of 21 items passed, 2 s
   PASS  drc          3 of 3 items passed, 3780 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS dpi_top: 31 passed; not applicable: frozen, antenna, faults
   SCAN EXPECT PASS: dpi_top: 32 captures (16 clk, 16 hclk), 16555 flops compared per capture, 9660 X flops allowed, 0 mismatches, 0 unmapped
   pass  mbist faults netlist: MBIST FAULTS PASS: 8 macros fail as planted, 69 macros pass, 5 controllers done, 17856 core cycles
   FLAT TIMING PASS: 8 sessions
   GDS BLOCKS PASS: 4 instances of dpi_slice where the DEF places them
   SIGNOFF PASS dpi_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults   (--release)
   SIGNOFF PASS dpi_top: 31 passed; not applicable: frozen, antenna, faults   (--release)

The figures are those of r06: slice setup +86.4 ps at SS and hold +7.9 ps
at FF, top +66.7 ps and +10.0 ps, flat +59.8 ps and +7.4 ps, slice die
56,913 um2 and top die 265,174 um2 against their goals, IR drop 0.22%
(slice) and 0.95% (top), 473.9 mW at TT. ``faults`` is not applicable,
because no planted fault is listed for the command; the project's bad
inputs run in ``make selftest-*``. ``antenna`` is not applicable on ASAP7.

``make report-hold-buffers report-clock-trees report-scan-unobserved`` on
the release build then gave the tables of runs r12 and r13 again, line for
line but for the build folder's name.

CI (``.ci/run``) passed in a fresh clone with an empty HOME at commit
a010df2 and at ba83d32, which differ from the release commit in documents
and run records only: 7 passed, 0 failed each. An earlier CI run at the release commit, started while
three sign-off runs and a DRC draw loaded the machine (load about 30),
failed one step: the equivalence self-test ended INCONCLUSIVE (exit 2)
instead of finding the changed gate. Run again on a quieter machine, it
found it.
