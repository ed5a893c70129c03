..
   ----------------------------------------------------------------------
   r17_scan_bypass.rst
   Release 1.2 layouts: scan through the SRAM wrappers
   ----------------------------------------------------------------------

###############################################
r17: release 1.2 layouts
###############################################

The RTL of commit 1653976 selects, in each SRAM wrapper while
``test_mode`` is 1, a fold of the macro's own input pins in place of its
read data (dpi Classifier Specification, section 8.4). Both levels were
laid out again from it with the slice core fixed, the slice pin budgets
derived again from the first top of this release, and the top's hold
repair aimed at those budgets. The builds below were judged at global
route or with sign-off's ``parasitics,slack`` checks, each in a few
minutes. The final layouts, build ``r17``, are a fresh build of commit
530e990; their DEFs are identical to those of builds r17d (slice) and
r17e (top). Both levels were signed off with ``--record``, and every test
of the routed netlists was run on them.

Builds of this release
======================

Each build changed one cause, found in the paths, the congestion report
or the budget records of the build before it. The builds and what they
showed are listed below (slack in ps, sign-off's extraction).

=====  ==========================================  ========  ========  ==========
Build  Change                                      Slice     Slice     Budgets
                                                   setup     hold      short
=====  ==========================================  ========  ========  ==========
r17a   new RTL, fixed core, setup repair at 60 ps  +110.4    -0.3      (derived)
r17b   slice closed against the r17a budgets       +116.4    -0.1      36 of 222
r17c   port hold margin, budget margin 10 ps       +101.7    +3.9      25 of 222
r17d   setup repair at 80 ps                       +117.4    +3.0      16 of 222
r17e   top with hold targets at the slice pins     (r17d)    (r17d)    0 of 222
=====  ==========================================  ========  ========  ==========

Global route. With the multiplexer in every read path, the slice's worst
compare path read +53 ps on global routes against +92 ps in release 1.1,
and one M6 gcell at the pin edge of a hi-lane column went a track over.
The setup repair now aims at 80 ps instead of 10, and M6 keeps a cut of
0.15 instead of 0.25; every build then routed without overflow.

Views. The slice's view carried a minimum period of 1,309 ps at SS, set by
paths through the fold that only the test modes select at 10 ns, and the
top's sign-off failed ``min_period`` at every slice clock pin in func and
mbist (r17a). The view sessions now hold ``test_mode`` at 0 on its loads
outside the scan outputs' cone: 754.6 ps, against 771.4 ps in release 1.1.

Port hold. The input path ``tbl_data[25]`` missed hold by 0.3 and 0.1 ps
at sign-off in r17a and r17b although the ECO stage had aimed at 8 ps. The
port budgets count from the register nearest the mean clock arrival,
which the flow picked on its own extraction 8.7 ps later than sign-off
did. Registers that capture input ports now take 17 ps of hold
uncertainty in the flow.

Slice pin budgets
=================

``make slice-budgets BUILD=build/r17a`` read the budgets off the r17a top,
less 10 ps; between the r17a and r17b tops 24 of the 222 pins moved down
by more than 10 ps and 36 by more than 5 ps (bare figures, median +0.3 ps,
largest -55.1 ps at ``scan_out[0]``). The scan outputs keep 0 ps, because
their paths at the top end at its scan ports, where a minimum delay drops
the reference clock and the repair cannot aim at a budget; the slice
meets hold there without one.

The next tops still gave some pins less than their budgets: 36 in r17b
(worst -50.1 ps) and 16 in r17d (worst -28.1 ps at ``req_data[22]``).
The top's hold repair therefore aims at the budget at every pin: ``make
slice-budget-floor BUILD=build/r17d`` wrote
``constraints/dpi_top/slice_budget_floor.sdc``, a minimum delay on every
path into or out of each budgeted pin that the top's layout sessions read
in every mode. No budget but the scan outputs' was lowered. With it (r17e, r17) ``make
check-slice-budgets`` passes: all 222 pins at or above their budgets in
the four modes, the least headroom +5.3 ps at ``tbl_data[21]`` in capture.
On the 1.1 layouts the same check fails with 30 of 222 pins below their
budgets, worst -83.5 ps at ``scan_out[3]``. Once on global routes the
targets left one SRAM address path 15 ps under the margin, which a second
hold repair on the fresh route closed.

Results
=======

The figures of release 1.1 (run r15) and of this release are listed
below. Setup is at SS and hold at FF, on sign-off's extraction.

==========================================  =================  =================
Item                                        Release 1.1 (r15)  Release 1.2 (r17)
==========================================  =================  =================
setup / hold, slice                         +117.6 / +7.8 ps   +117.4 / +3.0 ps
setup / hold, top                           +92.5 / +7.5 ps    +118.3 / +7.8 ps
setup / hold, flat hierarchy                +58.7 / +8.3 ps    +98.2 / +8.2 ps
slice cells at synthesis                    10,558             14,317
placed instances, taps and SRAMs            109,053            124,791
hold buffers, block                         8,980              7,791
standard-cell area, block                   10,774.6 um2       12,098.6 um2
leakage power at TT, block                  10.019 mW          10.109 mW
total power at TT, block                    473.6 mW           473.7 mW
slice utilization, routed without fill      49.4%              49.9%
SLVT share, slice / top                     0.2% / 2.8%        9.3% / 7.0%
clk insertion, flat, SS mean / skew         511.1 / 60.2 ps    519.5 / 66.1 ps
static IR drop, slice / top                 0.23% / 0.96%      0.23% / 0.96%
die area, slice / top                       56,913 / 265,174   56,913 / 265,174
                                            um2                um2
==========================================  =================  =================

The setup repair at 80 ps takes more SLVT cells onto the read and compare
paths, within the specification's limit of 32%. The bypass adds 3,759
cells to a slice at synthesis (the multiplexers, the fold's XOR2 cells and
the buffering of ``test_mode``) and 1,324 um2 of standard cells to the
block.

The multiplexer is an AO21x1 on each read bit. On the slice's worst read
path, ``u_lane6_hi.u_ram`` through the compare to
``u_lane6_hi.u_collar.bist_fail_address[3]``, it takes 67.6 ps, and the
path keeps +155.6 ps. The slice's worst path is still the port budget
path from ``tbl_valid`` to the table clock gate's enable (+117.4 ps,
+117.6 ps in release 1.1).

Hold buffers
============

``make report-hold-buffers`` sorts the 7,791 hold buffers of the block
(8,980 in release 1.1) as below. No buffer serves the bypass paths in
capture: their endpoints (191 a slice, 101 at the top) keep at least
33.2 ps (slice) and 25.3 ps (top) of hold slack in shift and capture with
every hold buffer at zero delay.

====================================  ======  ======  ======  ======
Class                                 Slice   Slice   Top     Top
                                      1.1     1.2     1.1     1.2
====================================  ======  ======  ======  ======
SRAM inputs                           1,435   1,153   627     246
scan inputs and lockup latches        108     87      35      252
test-mode bypass                              0               0
ports                                 305     239     144     202
slice pins                                            0       74
register to register                  5       41      762     937
all                                   1,853   1,520   1,568   1,711
====================================  ======  ======  ======  ======

The SRAM inputs (1,153 a slice, 246 at the top) serve the 21 ps of hold
uncertainty at the SRAM clock pins: 623 of the slice's and all of the
top's meet 0 ps with every hold buffer at zero delay. The ports (239,
202) serve the input budgets with the flow's 17 ps port margin. The flow
gives that margin to every register that an input port reaches through
logic (314 at the top), not only to those that capture a port directly.
At the top, 225 of the 252 scan-input buffers go beyond the report's own
target of 8 ps at the mode constraints; 55 of them feed registers that
carry the port margin, and the cause of the rest was not traced. The
top's register-to-register class serves 186 endpoints that miss 0 ps
without their buffers, the worst in shift (-18.3 ps at FF).

At the top, the shift and capture constraints no longer time hold at the
macros' address, write enable and write data pins, which the chip
enable, held low there, makes the macros ignore. On the 1.1 top that
freed 178 SRAM-input buffers; the SRAM inputs of the 1.2 top take 246.
The 74 slice-pin buffers serve the budgets, which the slice views alone
do not ask for.

Scan through the SRAM wrappers
==============================

Scan capture against the RTL finds no flop that captures an unknown
value at either level (9,661 in the block in release 1.1) and no
mismatch. ``make report-scan-unobserved`` lists the cells whose logic
reaches only macro input pins; the target was that only the cells at
macro clock pins remain.

========================================  =====  =====  ======  ======
Reason                                    Slice  Top    Block   Block
                                                        1.2     1.1
========================================  =====  =====  ======  ======
macro clock pins alone                    19     5      81      89
test_mode gates and their buffers         17     9      77      105
buffers and inverters at macro pins       1,446  212    5,996   4,968
other logic                               0      0      0       6,815
all                                       1,482  226    6,154   11,977
========================================  =====  =====  ======  ======

The target is missed. The fold reads the collar outputs in the netlist,
and synthesis and the layout's repairs put buffers and inverters between
that tap and the macro pins, where only the macros read them. Three
attempts were made. The fold at the collar outputs, as built, leaves
6,154. Moving the fold's taps onto the pin nets after the repairs, tried
on a copy of the r17d slice, took its buffers and inverters at macro pins
from 1,446 to 911, about 3,989 in the block; the rest sit behind
inverters through which synthesis shares one collar output among several
macros, so that no tap of the same polarity exists. Synthesis holding
every macro pin net made the fold read none of the slice's 2,466 pin
nets, since each held net then reaches only its pin. The test_mode gates
cannot be observed by scan, which holds ``test_mode`` at 1. The item is
listed in ``signoff/pending`` and the README.

Tests of the routed netlists
============================

Every project check passed on the r17 layouts. They ran in ``build/r17x``,
a copy of the build whose routed DEFs are identical to r17's, while the
top's sign-off read ``build/r17`` (report excerpts)::

   SCAN SHIFT PASS: 8 chains of 470 to 471 flip-flops, 974 shift cycles
   SCAN CHIP ENABLE PASS: ce_in of 18 macros low at 298350 macro clock edges of shift and capture
   SCAN SHIFT PASS: 40 chains of 188 to 471 flip-flops, 974 shift cycles
   SCAN CHIP ENABLE PASS: ce_in of 77 macros low at 2476243 macro clock edges of shift and capture
   SCAN EXPECT PASS: dpi_slice: 16 captures (16 clk), 3762 flops compared per capture, 0 X flops (none allowed), 0 mismatches, 0 unmapped
   SCAN EXPECT PASS: dpi_top: 32 captures (16 clk, 16 hclk), 16555 flops compared per capture, 0 X flops (none allowed), 0 mismatches, 0 unmapped
   pass  mbist faults netlist: MBIST FAULTS PASS: 8 macros fail as planted, 69 macros pass, 5 controllers done, 17856 core cycles
   pass  mbist vectors netlist: MBIST VECTORS PASS: 754 tdo bits compared on 798 tck cycles (44 marked X, not compared), 0 mismatches
   FLAT TIMING PASS: 8 sessions
   GDS BLOCKS PASS: 4 instances of dpi_slice where the DEF places them
   SLICE BUDGETS PASS: 222 pins at or above their budgets in 4 modes, least headroom +5.3 ps at tbl_data[21] (capture, u_slice0)

Sign-off's gate-level runs first failed at time 0 in all twelve runs of
the routed slice: the bench's test-mode phase writes ``test_mode``
through the tests' interface handle, which also read ``scan_out``, and
with the stitched chains behind ``scan_out`` the simulator evaluated them
again and again in one time step. The scan output check now runs in the
bench module at every functional clock, and the routed runs pass.

The mutants check passed at both levels: the slice's benches caught 28 of
the 30 mutants drawn over all modules and 19 of the 20 in control logic,
the top's 29 of 30 and 20 of 20. The survivors are a window completion
without a valid window, which the top never drives, the slice's
``bist_fail`` output, which the top leaves open, an MBIST write at every
step, and, at the top, one lane macro's chip enable stuck on in the
functional mode, which only adds idle reads.

Sign-off (build/r17/signoff, ``--record``)::

   SIGNOFF PASS dpi_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   PASS  mutants      2 of 2 items passed, 997 s
   PASS  drc          3 of 3 items passed, 884 s
   SIGNOFF PASS dpi_top: 30 passed; not applicable: frozen, antenna, faults, record
   PASS  rebuilt      21 of 21 items passed, 2 s
   PASS  crossings    16 of 16 items passed, 116 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  drc          3 of 3 items passed, 1741 s

The DRC deck's further window draws on these layouts are recorded
separately (r17 DRC draws). The flat block's IR drop beyond each level's
own was not checked.
