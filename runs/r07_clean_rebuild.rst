..
   ----------------------------------------------------------------------
   r07_clean_rebuild.rst
   Whole sign-off rebuilt from a clean checkout
   ----------------------------------------------------------------------

##########################################
r07: make signoff from a clean checkout
##########################################

A fresh clone of commit 99ce443 ("Declare RTL freeze and give the review
rows their final runs") ran ``make signoff`` with the Makefile's defaults
(4 threads for synthesis and sign-off, 8 for the layout) and an empty
build folder. It synthesized both levels, took each to GDS, judged the
slice and then the top with the sign-off command, and ran the project's own
checks on the same layouts, in 72 minutes. Every step passed.

The results are listed below.

==========================================  ===============================
Step                                        Result
==========================================  ===============================
slice layout                                routed DEF identical to r06
slice sign-off                              SIGNOFF PASS, 28 passed
top sign-off                                SIGNOFF PASS, 30 passed;
                                            ``record`` 18 of 18 figures
                                            equal to runs/signoff.csv
four-state reset, RTL and routed top        3 scenarios each
scan shift and capture, both levels         pass, figures as in r06
MBIST on the routed netlists                77 macros, 17,856 core cycles
final floorplan, scan and SLVT targets      pass
flat timing, 4 modes                        setup +59.8 ps (SS), hold
                                            +7.4 ps (FF)
==========================================  ===============================

Report excerpt (the clean clone's build/signoff)::

   SIGNOFF PASS dpi_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults
   PASS  levels       1 of 1 items passed
   PASS  record       18 of 18 items passed
   figures: ... setup_slack_ns=0.066746 hold_slack_ns=0.010041 ...
   SIGNOFF PASS dpi_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   FLAT TIMING PASS: 8 sessions

The run shows that the committed files alone rebuild the signed-off layouts
and their figures. It used the Makefile's thread counts; another count may
give another placement.
