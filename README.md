<!--
  ----------------------------------------------------------------------
  README.md
  Signature classifier block with production test
  ----------------------------------------------------------------------
-->

# dpi: signature classifier with scan, MBIST and JTAG

dpi tags each flow of a mobile gateway with the first of 1,024 masked,
fixed-offset byte signatures that match the first 32 payload bytes of both
flow directions. Payload arrives as 8-word windows on a 32-bit AXI4-Stream
port, one 64-bit record per classified flow leaves on a valid/ready port,
and software loads rules and actions over AHB-Lite. The block runs at
1.06 GHz (941 ps) in ASAP7 and carries full scan, March C- MBIST on all 77
SRAMs and an IEEE 1149.1 TAP. The top level `dpi_top` holds four copies of
the hardened partition `dpi_slice`, 256 rules each.

<img src="doc/images/dpi_top_placed_small.png" width="240" alt="dpi_top placed, run r03">

*dpi_top after placement (run r03): four slices around the spine, the context
and action macros at its centre, every port on the south edge. Both placed
levels are in `doc/images/`.*

## Status

**Release 1.1** is commit 35ff576. It recovers the hold-buffer
margin of release 1.0 at its causes, with the RTL, the testbench and the
limits unchanged: hold is repaired on global routes and in the ECO stage
with margins derived from measured parasitics, the slice pins carry
minimum delays read off the routed top, the scan chains follow the clock
tree's leaves, and the top's SRAMs are clocked with its registers. The
block holds 8,980 hold buffers, against 18,774 in release 1.0 (run r15).
Both levels gave SIGNOFF PASS on the new layouts, with every test of the
routed netlists passing and the rebuilt hand-off views committed (run r15).
From a clean checkout of the release commit, `make signoff` rebuilt both
levels to routed DEFs identical to those of r15 and gave SIGNOFF PASS at
both levels with the project's own checks passing, and the release bars
(`signoff run --release`) passed at both levels (run r16).

**Release 1.0** is commit b59605f. From a clean checkout of that commit,
`make signoff` gave SIGNOFF PASS at both levels and the release bars
passed (run r14). It stays buildable from its own commit.

The figures before and after are listed below (`make report-block-totals`
and the sign-off runs; area and power at TT on the workload).

| Figure | Release 1.0 (r06, r14) | Release 1.1 (r15) |
|---|---|---|
| Placed instances, taps and SRAMs included | 118,618 | 109,053 |
| Hold buffers | 18,774 | 8,980 |
| Placed instances without hold buffers | 99,844 | 100,073 |
| Standard-cell area, block | 11,583.5 um2 | 10,774.6 um2 |
| Leakage power, block | 10.024 mW | 10.019 mW |
| Total power, block | 473.9 mW | 473.6 mW |
| Slice setup at SS / hold at FF | +86.4 / +7.9 ps | +117.6 / +7.8 ps |
| Top setup at SS / hold at FF | +66.7 / +10.0 ps | +92.5 / +7.5 ps |
| Flat setup at SS / hold at FF | +59.8 / +7.4 ps | +58.7 / +8.3 ps |
| Flat clk skew at SS | 189.2 ps | 60.2 ps |

**RTL freeze** is declared at commit 80a9f57, the last change to `rtl/`.
The macro simulation models gained test-only cell faults at commit bbaf22f
and planted cells at commit e20f9d2; without their plusargs they behave as
before. A later RTL change needs a reason from a report, a review or a
failing test. The slice core (193.4 x 291.6 um) and the top die
(430.0 x 616.7 um) are fixed from that RTL's placed netlist, and the
specification's limits hold both outlines as goals.

Open items: none in `signoff/pending`. The known limits are listed in the
integration notes: SRAM timing on typical-only views, logic that scan does
not observe behind the disabled SRAMs, DRC on sampled windows (below), and
slice pin budgets that the release 1.1 top gives at only 192 of the 222
pins, although flat timing passes (run r15).

Each target is listed below with its measured figure, the commit and the
run that produced it; the records are in `runs/`.

| Target | Limit | Measured | Commit | Run |
|---|---|---|---|---|
| Throughput at full rate | 8 cycles per window | 8 | 4f0c53b | r06, bench `test=workload` |
| Latency, last word to record | 14 cycles | 11 | 4f0c53b | r06, bench `test=workload` |
| MBIST through the TAP, 77 macros | 40,000 core cycles | 18,045 (bench), 17,856 (routed netlists) | 4f0c53b, 2c8fe04 | r06 |
| RULES per slice | 192 to 320 accepted | 256, the rule bits of one lane's macro pair | b37b6bd | r01 |
| Slice cells at synthesis | planned 20,000 | 10,558 | 80a9f57 | r06 |
| Top cells at synthesis, own logic | planned 15,000 | 6,944 | 80a9f57 | r06 |
| Slice placed instances, taps included | | 20,781 | 80a9f57 | r03 |
| Top placed instances, own, taps included | | 15,165 | 80a9f57 | r03 |
| Routed instances, taps and SRAMs included | about 95,000 planned | 109,053, of them 8,980 hold buffers (table below); 118,618 in release 1.0 | ee25eca | r15 |
| Slice setup / hold, signed off | 0 ps | +117.6 ps at SS / +7.8 ps at FF | ee25eca | r15 |
| Top setup / hold, signed off | 0 ps | +92.5 ps at SS / +7.5 ps at FF | ee25eca | r15 |
| Flat timing, both levels, 4 modes | 0 ps | +58.7 ps at SS / +8.3 ps at FF | ee25eca | r15 |
| Slice utilization, routed without fill | 50% | 49.4% | ee25eca | r15 |
| Slice placed, scan-inserted cell area | | 2,331 um2 | 80a9f57 | r03 |
| Slice core outline | 3:2 | 193.4 x 291.6 um | 866ff5f | r06 |
| Slice die area, goal | 57,000 um2 | 56,913 um2 | 866ff5f | r10, r14 |
| Top die | | 430.0 x 616.7 um (0.265 mm2) | 866ff5f | r06 |
| Top die area, goal | 265,500 um2 | 265,174 um2 | 866ff5f | r10, r14 |
| Channel between slices | 12 um | 10.1 um | 1a4dde5 | r06 |
| Scan chains, each within 2% of the mean | 8 per level | slice 8 x 470-471, top 8 x 188-189, ordered by clock leaf | ee25eca | r15 |
| Scan shift and capture, routed netlists | every chain | 40 chains; each clock captures alone | ee25eca | r13, r15 |
| Scan capture against the RTL, routed netlists | no mismatch | 0 mismatches at both levels | ee25eca | r13, r15 |
| MBIST with planted cells, routed netlists | planted macros fail at their address | 8 of 8, the other 69 pass | ee25eca | r13, r15 |
| MBIST tester vectors replayed, routed netlists | every compared bit | 754 tdo bits, no mismatch | ee25eca | r13, r15 |
| Clock insertion and skew, flat, clk at SS | | mean 511.1 ps, skew 60.2 ps; 189.2 ps in release 1.0 | ee25eca | r15 |
| Static IR drop, slice | 0.4% | 0.23% | ee25eca | r15 |
| Static IR drop, top, bump model | 2.0% | 0.77% VDD, 0.96% VSS | ee25eca | r15 |
| SLVT share of standard cells | 32% | 0.2% slice, 2.8% top | ee25eca | r15 |
| DRC and LVS | clean | clean at both levels | ee25eca | r15 |
| DRC windows seen over five draws, release 1.0 | | slice 292 of 600 (48.7%), top 1,702 of 2,728 (62.4%), no judged marker; release 1.1 was checked in the default draw only | 866ff5f | r11 |
| Slice sign-off | SIGNOFF PASS | PASS | b59605f (1.0), 35ff576 | r14, r15, r16 |
| Top sign-off | SIGNOFF PASS | PASS | b59605f (1.0), 35ff576 | r14, r15, r16 |
| Release bars, both levels | SIGNOFF PASS under --release | PASS | b59605f (1.0), 35ff576 | r14, r16 |
| Committed hand-off views equal to the rebuilt ones | every view | 21 of 21 | 35ff576 | r15, r16 |

Power at TT on the workload is 112.2 mW for a slice and 473.6 mW for
the whole block (r15). Figures through the SRAMs rest on their
typical-only timing view and are estimates.

The hold buffers of the routed levels are sorted below by the endpoints
that they protect, in release 1.0 (run r12) and release 1.1 (run r15).
"Not needed" is an estimate of the release 1.1 buffers whose endpoints
meet hold at 0 ps without any hold buffer; most of them serve the
derived margins, and run r15 explains each class.

| Class | Slice 1.0 | Slice 1.1 | Not needed | Top 1.0 | Top 1.1 | Not needed |
|---|---|---|---|---|---|---|
| SRAM inputs | 2,119 | 1,435 | 1,250 | 663 | 627 | 523 |
| scan inputs and lockup latches | 1,124 | 108 | 67 | 401 | 35 | 32 |
| ports | 641 | 305 | 43 | 189 | 144 | 0 |
| slice pins | | | | 9 | 0 | 0 |
| register to register | 125 | 5 | 5 | 1,476 | 762 | 146 |
| all | 4,009 | 1,853 | 1,365 | 2,738 | 1,568 | 701 |

The clock trees of the flat block (run r15) are listed below, as the mean
of early and late arrival at every flip-flop, latch and SRAM clock pin.

| Clock | Corner | Least (ps) | Greatest (ps) | Mean (ps) | Skew (ps) |
|---|---|---|---|---|---|
| clk | SS | 474.6 | 534.8 | 511.1 | 60.2 |
| clk | TT | 360.8 | 405.5 | 382.9 | 44.7 |
| clk | FF | 290.8 | 331.0 | 309.6 | 40.2 |
| hclk | SS / TT / FF | 516.4 / 382.0 / 302.6 | 519.0 / 385.0 / 306.1 | 517.6 / 383.5 / 304.6 | 2.6 / 3.0 / 3.5 |
| tck | SS / TT / FF | 479.0 / 362.2 / 295.0 | 515.0 / 374.4 / 302.9 | 485.3 / 365.9 / 297.4 | 36.0 / 12.2 / 7.9 |

The least arrival of clk belongs to the action macro `u_act1`, 21.3 ps
ahead of the top's own mean; in release 1.0 the action and context macros
were clocked 125 to 155 ps early. The top's clk tree is deep because it is
balanced to the slices: seven levels and 275 ps to the slice pins, then
the slice's own tree of about 237 ps.

The sign-off DRC deck checks a sample of each die's 10 um windows in a run:
120 of the slice's 600 and 546 of the top's 2,728. Over the default draw
and four further seeds (run r11) it has seen 292 of the slice's windows
(48.7% of that die) and 1,702 of the top's (62.4%), with no judged marker
in any draw; the rest of each die has not been checked by the deck. In one
top draw the command's check of the GDS against the database reported the
two mirrored slices as misplaced, although the GDS places them exactly as
the DEF does. That is taken as a fault of the command (a 'tool:' finding,
described in run r11), and the project's own `make check-gds-blocks`
stands in for it; the default draw, which the release runs use, passes.

<img src="doc/images/dpi_top_routed.png" width="240" alt="dpi_top routed, run r15">
<img src="doc/images/dpi_slice_routed.png" width="160" alt="dpi_slice routed, run r15">

*The routed top and slice of release 1.1 (run r15).*

## Using the repository

The project needs the installed tools named in `tools/README.rst`, the
OpenROAD flow scripts' ASAP7 platform at `$FLOW_HOME`, and the sign-off
command `signoff`, whose verdict SIGNOFF PASS alone counts as signed off.
`build/` holds every result and is never committed.

| Command | What it does |
|---|---|
| `make ci` | The test command: lock, design and bench checks of both levels, the slice flow through placement, equivalence of its netlist, the early sign-off of both levels and the floorplan check. `.ci/run` calls it. |
| `make sim` | The testbench runs with the simulator. |
| `make synth-slice synth-top` | Synthesis of both levels. |
| `make layout-slice layout-top` | Floorplan, power grid, scan, placement. |
| `make route-slice route-top` | Clock tree, routing, ECO, fill, DEF and GDS of each level. |
| `make checks` | The project's own simulation checks on the routed netlists: four-state reset, scan shift and capture through every chain, scan capture against the RTL, MBIST through the TAP with all macros passing and with planted cells, and the replay of the MBIST tester vectors. |
| `make check-flat-timing` | Flat timing of the routed top with its four slices, every mode at SS and FF. |
| `make check-final-layout` | Floorplan, scan and SLVT targets on both routed levels. |
| `make check-gds-blocks` | The slice instances of the merged GDS against the top's DEF. |
| `make check-slice-budgets` | Every slice pin's committed minimum delay against what the routed top gives it, every mode at FF. |
| `make report-hold-buffers report-clock-trees report-scan-unobserved` | Hold buffers by class, clock insertion and skew, and the logic that scan leaves unobserved. |
| `make report-hold-margins report-block-totals` | The flow's hold estimates against sign-off's extraction by class, and the block's instances, area and power. |
| `make slice-budgets` | The slice pins' minimum delays, read off a signed-off top into the slice's constraints and sign-off configuration. |
| `make report-drc-windows DRC_RUNS=...` | The share of the die that sign-off DRC runs have seen together. |
| `make selftest-checks selftest-flat-timing selftest-floorplan selftest-reports selftest-drc-windows` | Bad inputs that the project's own checks and reports must refuse. |
| `make handoff` | GDS, LEF, Liberty and SPEF per corner, netlists, stand-alone constraints per mode and corner, pin order and test files for chip integration; the small views are committed in `handoff/`. |
| `make signoff` | Both levels from a clean checkout to GDS, the whole sign-off of each, then the project's own checks. |

## Documents

The specification is in `doc/specification.rst`, what is seen at the ports
and registers in `doc/interface.rst`, the review table in
`doc/design_review.rst`, the test plan in `doc/verification.rst`, the
notes for chip integration in `doc/integration.rst` and the release in
`doc/release.rst`. `runs/README.rst`
lists every run that decided something, with a record of each.
