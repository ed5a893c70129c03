..
   ----------------------------------------------------------------------
   r20_spares.rst
   Release 1.3 layouts: spare cells and metal revision bits
   ----------------------------------------------------------------------

###############################################
r20: release 1.3 layouts
###############################################

The RTL of commit 7637f05 drives ``ID[7:0]`` and ``IDCODE[31:28]`` from
kept tie cells, each with a tie cell of the other value beside it (dpi
Classifier Specification, section 9.5), and both levels carry clusters of
14 spare cells placed after the scan chains are stitched and before
legalization (section 9.4). Function is unchanged: the testbench passes
its twelve runs on the new RTL and on the routed netlists. The first
layouts of this run, build ``r20``, were made twice from the committed
files into empty folders at 8 layout threads, and both gave the same
routed DEF and GDS of both levels byte for byte. The slice signed off
there with ``--record``. The top failed sign-off's slew limit and kept
less setup than release 1.2 allows, and its ECO stage was changed (builds
r21 to r23). The slice of r23 is that of r20, byte for byte, and r23 is
the layout of this release.

Builds of this release
======================

Each build was judged with sign-off's ``parasitics,slack`` checks (setup
at SS and hold at FF, ps) and ``make report-spares``.

=====  ===============================================  ==========  ==========
Build  Change                                           Slice       Top
=====  ===============================================  ==========  ==========
s13    spares, 1.2 budgets and hold targets             +125.2 /    +112.6 /
                                                        +7.6        +7.7
s13nf  third spine column by the counters, top without  (s13)       +127.4 /
       hold targets, for the budgets                                +6.8
s13b   slice against the new budgets, top without       +123.5 /    +116.1 /
       hold targets, for the targets                    +7.5        +7.6
r20    top with the new hold targets                    +123.5 /    +102.8 /
                                                        +7.5        +8.1,
                                                                    slew over
r21    ECO stage's slew margin 20% at the top           (r20)       as r20
r22    ECO stage's repair with the case ports           (r20)       as r20
r23    ECO stage frees the test ports for its           (r20)       +116.1 /
       electrical repair, setup repair to 125 ps                    +8.1
=====  ===============================================  ==========  ==========

Spares. The first placement put 48 clusters in the slice and 54 at the
top. Registers also stand in the 10 um channels across the slice, between
the macro rows, up to 29 um from the channel columns, so those channels
got clusters beneath the macro pairs; the worst register is then 25.3 um
from its nearest cluster. At the top ``make report-spares`` found only six
clusters within 50 um of the centroid of the event counters' registers,
since the two spine columns stand 20 um apart at a 30 um pitch and the
action macros push one cluster aside. A short third column of three
clusters between them gives nine (s13nf). The landing limit of the
placement step was raised from 10 to 20 um after the cluster at (205,
322) had to stand beside the context macro, 12.7 um from its grid point.
The clock-tree stage stopped on the spare BUFx4, whose output has no net;
it now passes over buffers without one.

``make report-spares`` reads both routed DEFs. On the release 1.2 layouts
(r17) it fails with 14 faults (no cluster at either level, and every
revision bit without its cells), and ``make selftest-spares`` refuses 14
bad layouts derived from r20's. On r20::

   registers 3762, farthest from its nearest cluster: 25.30 um, u_west.partial\[80\]$_DFF_P_ (SDFHx1_ASAP7_75t_L) to spare_3_0
   registers 2273, farthest from its nearest cluster: 27.00 um, u_tap.result_shift\[212\]$_DFF_P_ (DFFHQNx1_ASAP7_75t_L) to spare_14_7
   165 registers of u_counters, centroid (213.66, 225.04); 9 clusters within 50 um:
   ID[7:0] = 0x00   IDCODE[31:28] = 0x1
   SPARES PASS: 48 clusters in dpi_slice, 57 clusters in dpi_top, 9 by the counters, ID[7:0] = 0x00  IDCODE[31:28] = 0x1

The unobserved-logic report lists 672 spare cells a slice and 810 at the
top (57 clusters and the 12 open revision ties) under their own reason;
5,766 cells of the block remain unobserved besides them, 5,681 outside
the macro clock pins (6,073 in release 1.2).

Slice pin budgets. ``make slice-budgets`` on a top laid out over the new
slice without hold targets (s13nf) lowered the median budget by 10 ps:
the slice's reference register is now clocked 10.5 ps later at FF (150.0
against 139.5 ps early), and 106 of 214 budgeted pins moved down by more
than 10 ps, 13 up. A budget taken from a top that already aims at the old
budgets would step down by the margin each time, so the top for the
budgets was laid out without its targets, as in release 1.2. The slice
closed against the new budgets (s13b). The top laid out on it without
targets left 13 of 222 pins below their budgets, worst -18.4 ps at
``req_data[15]`` in capture; ``make slice-budget-floor BUILD=build/s13b``
wrote the targets, and with them ``make check-slice-budgets`` passed on
r20: all 222 pins at or above their budgets in the four modes, the least
headroom +7.5 ps at ``tbl_data[4]`` in capture (+5.3 ps in release 1.2).
The same check passes on the final top of build r23, with the same least
headroom.

The top of r20
==============

The top of r20 failed sign-off's ``electrical`` check in all four modes
at SS: 36 pins over the slew limit, worst ``_10325_/B1`` at 0.3223 ns
against 0.32::

   fail slew/func/SS: 36 pins over; worst _10325_/B1 0.3223 ns (at most 0.32), _10288_/B1 0.3223 ns (at most 0.32)

All 36 pins are inputs of the SRAM wrappers' test-mode multiplexers by
the action and context macros, on a net that the route stage's setup
repair drives from the inverted ``test_mode`` through four BUFx2 to 57
loads. The flow's own timer read 63.5 ps there, because ``test_mode``
is held at 0 by case analysis; freed of it, the same session read 324 ps
at the worst pin. Sign-off reads the slew without the case analysis. The
ECO stage's electrical repair runs with the constraints' case analysis,
so it never saw the net. A wider slew margin (r21) and the repair's
option for case ports (r22) left the layout unchanged, since neither
frees the cone behind the port. The top's ECO stage now frees the test
ports in the functional mode while it repairs slew and capacitance, as
the placement repair does (r23): one buffer and one resize on that net.

The same top kept +102.8 ps of setup at SS, 15.5 ps below release 1.2.
Its worst path runs from ``u_slice1/res_valid`` through the top's logic
to ``u_act1.u_ram/addr_in[4]``, behind three hold buffers (167 ps) that
the SRAM inputs' hold margin asks for, and the flow read it 7.6 ps better
than sign-off. The ECO stage's setup repair now works up to 125 ps at the
top; in r23 it resized five cells, the flow's figure rose from 110.4 to
126.7 ps, and sign-off reads +116.1 ps, 2.2 ps below release 1.2. The
slice keeps its ECO stage as it was, and its layout is unchanged.

Results
=======

The figures of release 1.2 (run r17) and of this release are listed
below. Setup is at SS and hold at FF, on sign-off's extraction; area and
power at TT on the workload.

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

Hold buffers
============

``make report-hold-buffers`` sorts the 7,915 hold buffers of the block
(7,791 in release 1.2) as below.

====================================  ======  ======  ======  ======
Class                                 Slice   Slice   Top     Top
                                      1.2     1.3     1.2     1.3
====================================  ======  ======  ======  ======
SRAM inputs                           1,153   1,025   246     170
scan inputs and lockup latches        87      112     252     249
test-mode bypass                      0       0       0       0
ports                                 239     475     202     236
slice pins                                            74      49
register to register                  41      6       937     739
all                                   1,520   1,618   1,711   1,443
====================================  ======  ======  ======  ======

The slice's port class doubled because its input budgets fell by 10 ps
in the median with the later slice clock: 111 of its 151 port endpoints
miss 0 ps without their buffers (-31.3 ps worst at FF). The other classes
fell or stayed, and the block stays within 8,000 buffers. The SRAM inputs
serve the 21 ps of hold uncertainty at the SRAM clock pins, the scan
class the shift paths, the slice-pin class the budgets, and the top's
register-to-register class 162 endpoints that miss 0 ps without their
buffers (-23.2 ps worst, in shift). No buffer serves the test-mode bypass
paths.

Tests of the routed netlists
============================

The project's own checks ran on a copy of build r23; on the second
build of r20 they had passed with the same lines, flat setup +92.9 ps
aside (report lines of r23)::

   SCAN SHIFT PASS: 8 chains of 470 to 471 flip-flops, 974 shift cycles
   SCAN CHIP ENABLE PASS: ce_in of 18 macros low at 298350 macro clock edges of shift and capture
   SCAN SHIFT PASS: 40 chains of 187 to 471 flip-flops, 974 shift cycles
   SCAN CHIP ENABLE PASS: ce_in of 77 macros low at 2476243 macro clock edges of shift and capture
   SCAN EXPECT PASS: dpi_slice: 16 captures (16 clk), 3762 flops compared per capture, 0 X flops (none allowed), 0 mismatches, 0 unmapped
   SCAN EXPECT PASS: dpi_top: 32 captures (16 clk, 16 hclk), 16555 flops compared per capture, 0 X flops (none allowed), 0 mismatches, 0 unmapped
   pass  mbist faults netlist: MBIST FAULTS PASS: 8 macros fail as planted, 69 macros pass, 5 controllers done, 17856 core cycles
   pass  mbist vectors netlist: MBIST VECTORS PASS: 754 tdo bits compared on 798 tck cycles (44 marked X, not compared), 0 mismatches
   tap_registers: 4 instructions, IDCODE 0x1D915001, MBIST_RESULT 698 bits for 77 macros, 11 netlist widths match
   pass  flat timing func SS: setup WNS 99.0 ps, TNS 0.0 ps, 0 failing endpoints
   pass  flat timing func FF: hold WNS 8.3 ps, TNS 0.0 ps, 0 failing endpoints
   FLAT TIMING PASS: 8 sessions
   GDS BLOCKS PASS: 4 instances of dpi_slice where the DEF places them
   SPARES PASS: 48 clusters in dpi_slice, 57 clusters in dpi_top, 9 by the counters, ID[7:0] = 0x00  IDCODE[31:28] = 0x1
   SLICE BUDGETS PASS: 222 pins at or above their budgets in 4 modes, least headroom +7.5 ps at tbl_data[4] (capture, u_slice0)

The chains keep their lockup latches (four at the top) and lie within
0.16% (slice) and 0.73% (top) of their level's mean. The bench reads
``ID`` 0x4450_0100 and ``IDCODE`` 0x1D91_5001 on the routed netlists in
sign-off's gate-level runs, and the MBIST vector replay compares the
IDCODE shifted out of the routed top.

Trial of the release 1.4 patch
==============================

The netlist patch in ``eco/`` was ported to the r20 top and run with
``make patch-top`` and ``make selftest-eco`` in the scratch build
``trial20``, on copies of the r20 top database and slice views. The
top's synthesis netlist is byte-identical to that of build s13, where the
patch was first tried, and every net of the table was found in the r20
routed netlist. The layout renamed two of them: the QN of
``word_malformed`` at its loads (``net2300``, behind ``rebuffer2300``)
and ``remap2316`` (now ``remap2341``). The carry nets and the reused
partial products keep their names.

Ported as it stood, onto the r20 clusters at the places that s13 used,
the patch left the evictions counter at +54.2 ps, the top's worst path.
That path ran from ``count_high[67]`` through five spare levels to
``_09559_`` B, the carry into the high half, with a NAND2xp5 driving
about 30 um between two clusters and an OAI22xp5 driving six loads. The
table now reduces the low byte in ``spare_9_8``, which stands among the
high bits in the new short column, and both signals that cross to
``spare_10_7`` leave on an INVx2. The carry pin takes enable_n from an
OAI21 that drives nothing else, and the other seven loads are driven from
two NOR2s beside it. This costs four cells and a fifth cluster.

The figures are listed below (ps, setup at SS and hold at FF, worst
path through each counter's new nets).

=========================  ============  ==============  ============
Item                       s13 trial     r20, as ported  r20 patch
=========================  ============  ==============  ============
spare cells / clusters     34 / 4        34 / 4          38 / 5
route violations           0             0               0
malformed setup / hold     292.9 / 73.6  287.1 / 82.8    272.9 / 88.8
evictions setup / hold     47.5 / 71.3   54.2 / 70.6     134.2 / 71.5
repeated setup / hold      146.7 / 74.4  160.3 / 79.9    156.7 / 79.1
whole top setup / hold     47.5 / 8.0    54.2 / 7.9      110.4 / 7.9
=========================  ============  ==============  ============

Before the patch the r20 top reads +110.4 ps setup (``u_act1.u_ram``
address) and +7.9 ps hold, so the patch leaves both unchanged. Both come
from the same session, which extracts the routed database with the
platform's rules as the finish stage does and times the four modes with
the ECO stage's SRAM and port hold margins (the finish report's 8.5 ps
hold lacks them). Sign-off's extraction was not run.

The COMPONENTS section of ``7_patch.def`` is byte-identical to that of
r20's ``6_final.def``, as are its header, VIAS, PINS and SPECIALNETS.
NETS gains the 38 spare output nets and loses the open nets of the three
revision cells that now drive. Wires changed on M2 to M7 (740 um more)
and vias on V1 to V6, with M1 only in pin vias::

   patch: 138 connections checked
   nets routed again: 81
   detailed route: 0 violations
   placement: 114548 cells as before
   patch: 38 spare cells, 0 route violations, patched paths setup 134.2 ps at SS and hold 71.5 ps at FF
   top: setup WNS 110.4 ps, hold WNS 7.9 ps
   pass  eco-proof: PASS  1310720 checks over every input value, no fault

On the final top (r23), whose ECO stage added one buffer and five
resized cells, the same table applied unchanged with ``make patch-top``
on a copy of the build::

   patch: 138 connections checked
   detailed route: 0 violations
   placement: 114547 cells as before
   patch: 38 spare cells, 0 route violations, patched paths setup 134.3 ps at SS and hold 71.5 ps at FF
   top: setup WNS 126.5 ps, hold WNS 7.9 ps

``make selftest-eco`` refused all 19 bad tables, and
``make selftest-eco-proof`` failed its mutant. Equivalence with the
patched RTL, the DRC deck and the 1.4 sign-off were not run. Early
self-test runs, whose base copy still depended on the routed top, laid
out the slice of the first r20 build again in place (its DEF came out
identical to the one its sign-off recorded); the copy now names no
prerequisite.

Date-free GDS
=============

The GDS writers no longer stamp the date. Written again from the same
DEF, the slice's GDS gave the same bytes, and both fresh builds of r20
gave the same routed DEF and GDS at both levels. The sums of the release
1.3 layouts (build r23), at 8 layout threads (``LAYOUT_THREADS=8``, the
Makefile's default), are the base that release 1.4 starts from::

   553106cc92e0dcea48a74df4ec2d6a8f36c2439353a0bf3d887a3d8afb39cac2  dpi_slice/layout/6_final.def
   f60014aee8c4b54d1066a1454128f17b1dcaf7ff614ce667afb8eaed4d391e74  dpi_slice/layout/6_final.gds
   1bcc7b301354327f7221355bcb9fb0453509d29901ce448e5a4113db2de37b32  dpi_top/layout/6_final.def
   218bac821b0855ba8c08194be03efcdafdc11f394f80b96faa16339b1714459e  dpi_top/layout/6_final_top.gds
   00f7d312dfee51266d1736d7e9b26bf77811604c77897bb259ba352f85683309  dpi_top/layout/6_final.gds

Build r23 took build r20's folder and laid the top out again from its
floorplan, since the top's settings changed; a build of r23's commit
into an empty folder, which the release run makes, was not run yet.
``6_final_top.gds`` is the top's own GDS, and ``6_final.gds`` the merged
one with the four slices.

Sign-off
========

Both levels were judged with ``--record``, which renewed
``runs/signoff.csv``: the slice on build r20, the top on build r23 (whose
slice is r20's byte for byte, so the top's ``levels`` check read the
slice's report of r20). Report excerpts::

   SIGNOFF PASS dpi_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   PASS  mutants      2 of 2 items passed, 1707 s
   PASS  drc          3 of 3 items passed, 1482 s
   SIGNOFF FAIL dpi_top (not signed off): 29 passed; failed: electrical; not applicable: frozen, antenna, faults, record   (r20)
   SIGNOFF PASS dpi_top: 30 passed; not applicable: frozen, antenna, faults, record   (r23)
   PASS  rebuilt      21 of 21 items passed, 2 s
   PASS  electrical   25 of 25 items passed, 290 s
   PASS  gatesim      24 of 24 items passed, 565 s
   PASS  drc          3 of 3 items passed, 2191 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        4 of 4 items passed, 0 s

The mutants check caught 28 of the 30 mutants of the slice's draw and
19 of 20 in control logic, and 29 of 30 and 20 of 20 at the top. ``make report-block-totals`` on r23 gives
128,936 placed instances (124,791 in release 1.2), 7,915 hold buffers,
12,410.8 um2 of standard cells (12,098.6), 10.074 mW of leakage (10.109)
and 474.0 mW in all (473.7). The spares add 249 clusters, about 240 um2,
and the rest of the growth is the slice's port hold buffers.

Not checked or known weak
=========================

- A make call that builds the hand-off after the layouts may lay out the
  top's stages again, with "unknown reasons" in make's trace; the routed
  DEF and GDS came out identical each time (SHA-256 checked), at a cost
  of about five minutes. The cause was not found. A rebuild forced with
  ``-o`` on the top's first stage laid the top out on the slice's placed
  views, which a concurrent rebuild of the slice had written over the
  routed ones; that top differed and was discarded with its folder, and
  the top's sign-off, the hand-off and the checks were taken from the
  second fresh build.
- The DRC deck judged its sampled windows only, as in earlier releases.
