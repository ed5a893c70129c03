..
   ----------------------------------------------------------------------
   r06_final_signoff.rst
   Both levels routed and signed off, with own checks
   ----------------------------------------------------------------------

##########################################
r06: both levels signed off, own checks
##########################################

Both levels were taken to GDS in one build folder with ``make
BUILD=build/r06 route-slice`` and ``make BUILD=build/r06 route-top`` (8
threads), after the stitching change of commit "Follow each synchronizer's
first stage by its own second stage in the chains". The slice came out
identical to that of run r04 (same routed DEF), and the top was placed,
routed and merged on the views of that signed-off slice. Each level was
judged with ``signoff run signoff/NAME.toml -D build=build/r06 --record``,
the slice first, and both verdicts are SIGNOFF PASS. runs/signoff.csv holds
the figures of both.

The figures of both levels are listed below.

==================================  ==============  ==============
Figure                              dpi_slice       dpi_top
==================================  ==============  ==============
die (um)                            194.5 x 292.7   430.0 x 616.7
cells at synthesis                  10,558          6,944
standard-cell area (um2)            2,485           1,643
setup WNS at SS (ps)                +86.4           +66.7
hold WNS at FF (ps)                 +7.9            +10.0
static IR drop VDD / VSS            0.22% / 0.22%   0.77% / 0.95%
router violations, DRC, LVS         0, 0, clean     0, 0, clean
power at TT on the workload (mW)    112.2           473.9
==================================  ==============  ==============

The top's drop is that of its own grid fed at the bump points of the plan's
model (3,672 VDD and 3,264 VSS points on the M9 straps under 16 um pads),
with each slice drawn as its abstract; the slice's own 0.22% comes on top,
1.17% in all against the 2.4% of the plan. Power counts each slice with
the 112.2 mW of its own run.

Three faults were found and fixed on the way, each with its own commit.

- The top's stitching had put a lockup latch after the first stage of the
  status synchronizer (``crossings`` in run r05). Second stages now follow
  their first stage in the chain, and the final layout check refuses a
  chain where they do not.
- The GDS merge kept the top's copy of every cell that both files name. One
  via array of the slice, ``VIA_VIA56_3_2_66_58``, has the name of a top
  via drawn at another size, so LVS found the slice inside the top drawn
  differently from its own GDS (``gds/cells``). The top's copy is now
  renamed where the two differ, and LVS passes 7 of 7.
- The top's configuration now names the slice's report below the same
  build folder, so ``levels`` judges the slice run of this layout.

Sign-off report excerpts (build/r06/signoff/dpi_slice and dpi_top)::

   dpi_slice
   figures: ... setup_slack_ns=0.08642 hold_slack_ns=0.007945 ...
   SIGNOFF PASS dpi_slice: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

   dpi_top
   PASS  slack        84 of 84 items passed
   PASS  crossings    16 of 16 items passed
   PASS  lvs          7 of 7 items passed
   PASS  ir           2 of 2 items passed
   PASS  drc          3 of 3 items passed
           note: the deck ran on 546 of the die's 2728 windows; --seed draws others
           note: 371829 markers lie in 15 rules that stock blocks break too, and are not judged
   PASS  levels       1 of 1 items passed
   figures: ... die_area_um2=2.6517e+05 ... power_mw=473.86 ... setup_slack_ns=0.066746 hold_slack_ns=0.010041 ...
   SIGNOFF PASS dpi_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The project's own checks ran on the same routed layouts with ``make
BUILD=build/r06 checks check-final-layout check-flat-timing`` and the
self-tests ``selftest-checks selftest-flat-timing selftest-floorplan``; all
passed, and every bad input was refused.

==========================================  ===============================
Check                                       Result
==========================================  ===============================
scan shift, slice / top                     8 chains of 470 to 471 / 40
                                            chains of 188 to 471 flops
scan capture, ``clk`` alone                 16,276 flops captured, 279
                                            ``hclk`` flops held
scan capture, ``hclk`` alone                279 captured, 16,276 held
four-state reset, RTL and routed top        3 scenarios each
MBIST on the routed netlists                77 macros, 17,856 core cycles
flat timing, 4 modes                        setup +59.8 ps (SS), hold
                                            +7.4 ps (FF)
slice utilization, routed without fill      49.7% (target 50%)
SLVT share, slice / top                     0.7% / 3.0% (limit 32%)
chain balance, slice / top                  0.16% / 0.33% (limit 2%)
channels between slices                     10.1 um (limit 12 um)
==========================================  ===============================

Still open, and listed here rather than hidden: the DRC deck ran on a
subset of the top's windows (546 of 2,728); hold repair, the only step
that may take RVT cells, left 4,098 of them in the slice and 2,585 at the
top; the top's clk tree is
about 550 ps deep at SS because the top's registers are balanced to the
slices' insertion delay; paths through the SRAMs rest on their typical-only
views with a 10% derate and are estimates; captured values in the scan
simulation are checked for being known, not against expected values.
