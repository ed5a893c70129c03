..
   ----------------------------------------------------------------------
   r12_reports.rst
   Hold buffers by class and clock trees of the final layouts
   ----------------------------------------------------------------------

###################################################
r12: hold buffers by class and clock tree figures
###################################################

``make report-hold-buffers report-clock-trees BUILD=build/r06`` sorted the
hold buffers of both routed levels of run r06 by the endpoints that they
protect, and measured the clock trees at the slice, at the top and flat,
at SS, TT and FF in the func and shift modes. Each level was timed alone
in its four modes at SS and FF on the flow's own extraction, one session
at a time. The layouts were not changed.

Hold buffers
============

A buffer is followed forward through buffers to the pins that it feeds,
and counted in the first class that it reaches, in the order SRAM inputs,
scan inputs (SI, SE, lockup latches and the slices' scan pins), ports,
slice pins (top only) and register to register. "Not needed" counts the
buffers whose endpoints all meet hold at 0 ps in every mode and corner
when every hold buffer is given zero delay, an estimate that keeps the
buffers' wires. "Beyond target" counts those that meet even the flow's
own target (10 ps, SRAM inputs 22 ps) in that estimate.

==========  ======================  =======  =====  ========  ==========  ======
Level       Class                   Buffers  Share  Area um2  Not needed  Beyond
                                                                          target
==========  ======================  =======  =====  ========  ==========  ======
dpi_slice   SRAM inputs             2,119    52.9%  174.3     1,765       331
dpi_slice   scan inputs             1,124    28.0%  92.2      779         241
dpi_slice   ports                   641      16.0%  57.6      15          4
dpi_slice   register to register    125      3.1%   9.5       122         120
dpi_slice   all                     4,009    100%   333.6     2,681       696
dpi_top     SRAM inputs             663      24.2%  51.8      643         526
dpi_top     scan inputs             401      14.6%  29.5      398         85
dpi_top     ports                   189      6.9%   16.6      0           0
dpi_top     slice pins              9        0.3%   0.9       9           9
dpi_top     register to register    1,476    53.9%  124.9     1,276       426
dpi_top     all                     2,738    100%   223.7     2,326       1,046
==========  ======================  =======  =====  ========  ==========  ======

With four slices the block holds 18,774 hold buffers among its 118,618
placed instances (standard cells, taps and SRAMs, without fill and decap),
which explains most of the distance from the plan's estimate of about
95,000. Without them the block has 99,844.

The classes were read for a flow error, which alone would justify a new
layout now. None was found:

- SRAM inputs take half of the slice's hold buffers, because the flow
  repairs them with 20 ps of clock uncertainty where the constraints give
  8 ps. That margin is set on purpose for the typical-only SRAM view, and
  sign-off needs only part of it (1,765 of 2,119 not needed by the
  estimate).
- Scan inputs are needed (140 slice endpoints fail without them), but most
  buffers serve the flow's 10 ps margin.
- Port buffers are needed: each level closes alone against a minimum
  input delay of 0 ps, and 177 of the slice's 191 boundary endpoints fail
  without them.
- The top's register-to-register class comes from repair after the clock
  tree on estimated parasitics, which read a hold WNS of -64.9 ps at FF
  and repaired to +10.0 ps. The routed parasitics give far more slack, so
  1,276 of 1,476 are not needed. The repair did what it was set to do on
  the data that it had, so this is margin, not an error.

Recovering that margin (a lower hold target after the clock tree and a
smaller SRAM margin, with the routed ECO stage left to mend what remains)
is work for after the release.

Clock trees
===========

The insertion delay and skew of each clock are listed below for the flat
hierarchy (the top with its four slices), as the mean of early and late
arrival at every flip-flop, latch and SRAM clock pin, in ps. func and shift
give the same figures.

======  ======  ======  =======  ========  =======  =====
Clock   Corner  Sinks   Least    Greatest  Mean     Skew
======  ======  ======  =======  ========  =======  =====
clk     SS      16,357  355.5    544.7     529.1    189.2
clk     TT      16,357  277.3    411.1     396.6    133.8
clk     FF      16,357  233.7    335.4     320.9    101.7
hclk    SS      279     544.8    547.3     546.2    2.5
hclk    TT      279     405.7    408.2     407.0    2.5
hclk    FF      279     323.1    326.1     324.7    3.0
tck     SS      766     457.7    485.6     462.1    27.9
tck     TT      766     344.7    356.0     348.0    11.3
tck     FF      766     275.4    286.1     282.6    10.7
======  ======  ======  =======  ========  =======  =====

At each level alone, at SS: the slice's ``clk`` reaches its 3,780 sinks at
231.8 to 266.5 ps (mean 254.1, skew 34.7) from its pin, and the top's own
1,237 ``clk`` sinks lie at 355.5 to 520.3 ps (mean 510.3). The flat slice
sinks lie within 38.0 ps (506.7 to 544.7 ps).

The depth of the top's ``clk`` tree comes from the slices. The breakdown
at SS in func mode is listed below, as means over the sinks.

==========================================  ======  ======  ======  =======
Segment                                     Sinks   Levels  Cells   Wires
                                                            (ps)    (ps)
==========================================  ======  ======  ======  =======
``clk`` port to the slice clock pins        4       7.0     234.7   59.3
slice ``clk`` pin to its sinks (alone)      3,780   6.3     218.9   35.2
``clk`` port to the slice sinks (flat)      15,120  13.3    448.6   82.1
``clk`` port to the top's own sinks         1,237   13.6    437.6   72.8
==========================================  ======  ======  ======  =======

Seven buffer levels take ``clk`` up the spine to the slice pins in 294 ps,
the slice's tree adds about 237 ps in the flat hierarchy, and the top
balances its own registers to the slices' 530.6 ps. Cells carry 86% of the
delay, about 32 ps a level. The 551 ps of the top's stage report is the
late arrival with the 5% derate. The action macros ``u_act1`` and
``u_act3`` and the context macro ``u_ctx`` are clocked 125 to 155 ps ahead
of the top's registers, where the clock tree stage had placed them 25 to
50 ps ahead. Sign-off times every path to and from them, and they set the
flat worst related-pair skew of 210.6 ps at SS.

Not run: the hold buffer report at TT and in the flat hierarchy, and the
clock tree report in the mbist and capture modes. Both reports refuse bad
inputs (``make selftest-reports``: renamed hold buffers, a clock without
sinks, missing parasitics and two cut records).
