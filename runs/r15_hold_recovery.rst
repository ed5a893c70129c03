..
   ----------------------------------------------------------------------
   r15_hold_recovery.rst
   Hold-buffer recovery of both levels at its causes
   ----------------------------------------------------------------------

###############################################
r15: hold-buffer recovery
###############################################

Release 1.0 carried 18,774 hold buffers among its 118,618 placed
instances (run r12). This run found the cause of each class, changed the
flow and the constraints where a cause allowed, and laid out both levels
again from the frozen RTL in ``build/r15``. Every layout experiment below
was judged at global route or after the ECO stage in a scratch build,
each in seconds to a few minutes. The final layouts were signed off at
both levels, and every test of the routed netlists was run on them.

Margins measured on release 1.0
===============================

``make report-hold-margins BUILD=build/r06 MARGIN_COMMIT=b59605f`` timed
every hold endpoint of the release 1.0 layouts at FF in the four modes
under each parasitics source of the flow and against sign-off's own
extraction. The session on sign-off's extraction gives the same hold WNS
as sign-off's tables (7.95 ps slice, 10.04 ps top). Where the flow's
figure is under 30 ps, the estimates read above sign-off as follows (ps).

==================  =====  =====  =====  ====  =====
Parasitics          Level  Ends   Mean   p99   Max
==================  =====  =====  =====  ====  =====
placement estimate  slice  4,339  -2.3   5.2   12.3
global routes       slice  3,921  0.2    6.8   18.9
flow extraction     slice  3,906  0.4    2.1   3.2
placement estimate  top    2,492  -3.5   2.9   13.9
global routes       top    2,294  0.3    3.7   9.3
flow extraction     top    2,316  0.4    1.4   3.4
==================  =====  =====  =====  ====  =====

Where sign-off reads under 50 ps, the flow's extraction reads at most
5.0 ps (slice) and 7.4 ps (top) above it, and the placement estimate up to
66 ps. The SRAM views give a flat 50 ps hold constraint, and the kit's
cells run at 0.744 to 0.780 of their TT delay at FF. The specification
(section 11.4) derives the margins from these figures: 7 ps on global
routes, 8 ps in the ECO stage on the flow's extraction, and a hold
uncertainty of 21 ps at the SRAM clock pins (8 + 13 ps), where release
1.0 used 10 ps and 20 ps after the clock tree on placement estimates.

Causes and fixes
================

Hold repair on placement estimates. Release 1.0 repaired hold after the
clock tree, where the placement estimate reads up to 66 ps below
sign-off, and then again on global routes. The repair after the tree is
gone; hold is repaired on global routes and finished in the ECO stage on
the flow's extraction.

The router's own padding. With a margin of 0 ps the repair still left
3,122 hold buffers in the slice (scratch run x1), and a path at
``tbl_data[5]`` ended 51 ps above its target after five buffers. The
router's repair pads endpoints that already meet its margin and aims past
it at those that miss; told to do neither, the same run placed 1,457 at
global route (x2). That run also lost 22 ps of setup (88.1 to 65.9 ps),
because three hold buffers went on the output of ``u_centre.vector[5]``,
which feeds both a hold-critical branch and the slice's worst setup path.
The hold repair now may not lower the worst setup slack that it finds;
the same run then ended at 95.4 ps (x3).

Slice port budgets. Each slice closed alone against 0 ps of minimum delay
at its pins. ``make slice-budgets`` read the early arrivals and hold slacks
at every pin of the four slice instances on the signed-off top of release
1.0 and gave each pin its least figure less 5 ps. Sign-off held every
slice pin's minimum delay to at most 0 ps, so the slice's sign-off
configuration now includes the budgets as port budgets (its ``sdc`` group
passed 38 of 38 in a partial run, ``so_sdc3``).

Scan shift. On the release layouts 1,761 of the slice's 3,754 chain
neighbour pairs sat on different clock leaves, and 1,103 of the 1,119
hold buffers on scan inputs were on such pairs; no pair on one leaf had
a hold buffer. The chains are now reordered after the tree within their
own members, which leaves 303 pairs on different leaves in the slice (the
least possible without moving flops between chains) and 228 of 1,494 at
the top. Balance stays within 0.16% (slice) and 0.33% (top), with the same
five lockup latches. This alone took the scan class from 1,203 to 221
buffers in the slice and from 425 to 109 at the top in a scratch run on
the release placement.

Top SRAM clocks. The tree stage hung ``u_act1``, ``u_act3`` and ``u_ctx``
on the branch level chosen by placement estimates, which priced their
long clock wires (about 189 um, routed on M7) with the signal wire values,
199 ps against 80 ps once extracted. Judged so they were 25 to 50 ps
ahead of the registers' mean; routed they were 125 to 155 ps ahead. The
level is now chosen on global routes, and after routing the three lie
21.3 ps ahead, 0.3 ps after and 12.3 ps after the mean of the top's own
sinks at SS. Flat ``clk`` skew at SS fell from 189.2 to 60.2 ps. Clocking
them on time costs hold buffers at their inputs, which were before covered
by their early clock: about 170 more at the top in a scratch run.

Port buffers and a congested gcell. Without hold buffers in front of
them, setup repair took seven of the slice's port buffers out, which
sign-off's ``electrical`` group failed (``so_slice_quick``); the slice now
keeps the nets between its ports and their buffers, as the top did. One
gcell edge beside the slice's ``u_lane1_hi`` column then went one track
over the global-route cut of 0.15 on M5, where the read data of the hi
lanes runs up the channel; the same spot read 115% at placement in
release 1.0. M5 now keeps a cut of 0.10, which routed with no overflow
and no detailed-route violation.

Two further attempts were not kept. Margins of 15 ps on global routes
(the 99.9th percentile of the sign-off-under-50 ps set) gave 2,324 hold
buffers at the slice's global route and three overflowing gcell edges
(x4). Leaving the SRAM uncertainty out of the global-route repair, so that
the ECO stage alone would pay it on extraction, gave 1,353 at global
route but one overflowing edge beside the same column at cuts of 0.10 and
0.05 on M5 (x7), and was dropped.

CI equivalence. The self-test's changed gate shows at a RAM pin 2,670
frames after reset, and the checker finds it by a search that runs one
worker a thread and counts its rounds in CPU time. With one worker it
never found it and ended without an answer, with the message of the CI
run at a load of about 30. The job now fixes 2 threads and 900 s; pinned
to 2 cores the self-test took 92 s idle and 263 s with four busy loops on
the same cores, and decided every time. How the CI run with 4 threads
ended without an answer was not reproduced.

Results
=======

The hold buffers of both routed levels are listed below by class
(``make report-hold-buffers``). "Not needed" counts buffers whose
endpoints meet hold at 0 ps in every mode and corner with every hold
buffer at zero delay; "beyond" those that meet even the flow's final
target (8 ps, SRAM inputs 21 ps) so.

==========  ==========================  =====  ======  ==========  ======
Level       Class                       1.0    r15     Not needed  Beyond
==========  ==========================  =====  ======  ==========  ======
dpi_slice   SRAM inputs                 2,119  1,435   1,250       130
dpi_slice   scan inputs                 1,124  108     67          18
dpi_slice   ports                       641    305     43          27
dpi_slice   register to register        125    5       5           5
dpi_slice   all                         4,009  1,853   1,365       180
dpi_top     SRAM inputs                 663    627     523         270
dpi_top     scan inputs                 401    35      32          1
dpi_top     ports                       189    144     0           0
dpi_top     slice pins                  9      0       0           0
dpi_top     register to register        1,476  762     146         89
dpi_top     all                         2,738  1,568   701         360
==========  ==========================  =====  ======  ==========  ======

With four slices the block holds 8,980 hold buffers (target 9,000), down
from 18,774. The classes that remain are explained as follows.

- Slice SRAM inputs (1,435 on 922 endpoints). 43 endpoints fail at 0 ps
  without buffers, and the rest stand below the 21 ps that the SRAMs'
  typical-only view asks for. 130 go beyond it, because the global-route
  estimate reads hold at the SRAM inputs 10.4 ps below the extraction on
  average near the target, and because write data fans out to all 16
  lane macros, so a buffer before the fan-out serves the least slack of
  the 16.
- Slice scan inputs (108). 25 endpoints fail at 0 ps without them; these
  pairs sit on different leaves that the reorder could not join.
- Slice ports (305 on 131 endpoints). 101 endpoints fail at 0 ps without
  them even with the budgets, mostly ``tbl_data`` bits whose budget is
  small (-1.4 to 44.8 ps), since the top's table data leaves registers
  close to the slices.
- Top SRAM inputs (627). Needed for the 21 ps target; 270 go beyond it, as
  in the slice. The context and action macros are now clocked with the
  registers, not 125 to 155 ps early.
- Top register to register (762 on 271 endpoints). 200 endpoints fail at
  0 ps without them: ``u_spine.tbl_data`` (101), ``u_core.default_action``
  (63) and ``u_ahb.core_result`` (32), and four synchronizer first
  stages. These are the registers between the ``hclk`` and ``clk``
  domains, which the capture and shift modes time as one clock, and 164
  of them fail in the capture mode at FF.

The block totals are listed below (``make report-block-totals``; area
and power at TT on the workload from sign-off).

==================================  ==========  ==========
Figure                              1.0 (r06)   1.1 (r15)
==================================  ==========  ==========
placed instances, taps and SRAMs    118,618     109,053
hold buffers                        18,774      8,980
placed instances without them       99,844      100,073
standard-cell area, um2             11,583.5    10,774.6
leakage power, mW                   10.024      10.019
total power, mW                     473.9       473.6
==================================  ==========  ==========

Sign-off and timing are listed below. Setup is at SS, hold at FF against
the constraints' 8 ps.

==============================  =====================  =====================
Figure                          1.0                    r15
==============================  =====================  =====================
slice setup / hold              +86.4 / +7.9 ps        +117.6 / +7.8 ps
top setup / hold                +66.7 / +10.0 ps       +92.5 / +7.5 ps
flat setup / hold               +59.8 / +7.4 ps        +58.7 / +8.3 ps
flat ``clk`` skew at SS         189.2 ps               60.2 ps
slice sign-off                  PASS                   PASS, 28 passed (record)
top sign-off                    PASS                   PASS, 30 passed (record)
==============================  =====================  =====================

The sign-off runs of both levels were made with ``--record``, each into
its own folder, and rewrote ``runs/signoff.csv`` with their figures::

   signoff run signoff/dpi_slice.toml -j 8 -D build=build/r15 --record --out build/r15/signoff/dpi_slice
   signoff run signoff/dpi_top.toml -j 12 -D build=build/r15 -D slice_views=build/r15/dpi_slice/views \
     --record --out build/r15/signoff/dpi_top

Report excerpts::

   PASS  slack        72 of 72 items passed, 302 s
   PASS  sdc          38 of 38 items passed, 473 s
   PASS  drc          3 of 3 items passed, 644 s
   SIGNOFF PASS dpi_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   PASS  rebuilt      21 of 21 items passed, 2 s
   PASS  slack        84 of 84 items passed, 83 s
   PASS  ir           2 of 2 items passed, 561 s
   PASS  drc          3 of 3 items passed, 1285 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        4 of 4 items passed, 0 s
   SIGNOFF PASS dpi_top: 30 passed; not applicable: frozen, antenna, faults, record
   FLAT TIMING PASS: 8 sessions
   GDS BLOCKS PASS: 4 instances of dpi_slice where the DEF places them

An earlier full run of the slice (before its port budgets reached
sign-off's configuration) failed ``sdc`` on those budgets and ``record``
on the figures of release 1.0, and passed every other group.

Every test of the routed netlists passed on the new layouts (``make
checks check-final-layout check-gds-blocks check-flat-timing``): four-state
reset in three scenarios, scan shift and capture on every chain (slice 8
chains of 470 to 471 flops, top 40 chains with 5 lockup latches), scan
capture against the RTL with 0 mismatches and 0 unmapped flops at both
levels (the top's X flops, fed only by disabled SRAM outputs, are 9,661
against 9,660 in 1.0), MBIST with every macro passing and with the 9
planted cells (the 8 macros fail at their planted addresses, 17,856 core
cycles), the replay of the tester vectors (754 ``tdo`` bits, no mismatch),
the final floorplan, scan and SLVT targets (SLVT 0.2% slice, 2.8% top),
and the slice instances of the merged GDS. The hand-off was rebuilt
(``make handoff-update``): 17 of the 21 committed small views changed
(both scan chain files, the top's Liberty views and all 12 constraint
files), and every port's slack under the hand-off constraints agrees with
the mode constraints within 0.1 ps at each corner.

What did not hold
=================

The slice budgets were read off the release 1.0 top. Read again off the
new top (``make slice-budgets BUILD=build/r15`` into a scratch file), 30
of the 222 pins get less than their constraint value even with the top's
hold buffers, by up to 83.5 ps at ``scan_out[3]`` in the capture mode,
35.1 ps at ``win_complete`` and 41.5 ps at ``res_rule[2]``. The 5 ps margin
did not cover the change of the top's tree between the two layouts. The
boundary itself holds: flat timing of the block, which times the real
paths, leaves at least 43.1 ps of hold slack on every path from the top
into a slice and 68.4 ps on every path out of one at FF, because the
derivation credits none of the clock reconvergence and the slices keep
slack beyond their budgets at those pins. The budgets were not iterated.

Not run: the hold buffer report at TT and in the flat scope, and the clock
tree report in the mbist and capture modes.
