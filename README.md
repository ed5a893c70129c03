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

**Signed off at both levels.** The partition `dpi_slice` and the top
`dpi_top` each give SIGNOFF PASS on the same routed layouts (run r06, both
recorded in `runs/signoff.csv`, and again with the final testbench in runs
r08 and r09), with every mode judged at every corner and `signoff/pending`
empty. `make signoff` from a clean checkout rebuilt both levels and
reproduced both verdicts and every recorded figure (run r07). The
project's own checks pass on those layouts: scan shift and capture through
every chain, the four-state reset, MBIST through the TAP on the routed
netlists, flat timing of the whole hierarchy, and the final floorplan,
scan and SLVT targets.

**RTL freeze** is declared at commit 80a9f57, the last change to `rtl/`;
the runs of the first full pass called for no further RTL change. The
macro simulation models gained test-only cell faults at commit bbaf22f,
because run r06 left MBIST mutants alive; without their plusarg they
behave as before. A later RTL change needs a reason from a report, a review or a
failing test. The slice core (193.4 x 291.6 um) and the top die
(430.0 x 616.7 um) are fixed from that RTL's placed netlist.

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
| Slice setup / hold, signed off | 0 ps | +86.4 ps at SS / +7.9 ps at FF | 866ff5f | r06 |
| Top setup / hold, signed off | 0 ps | +66.7 ps at SS / +10.0 ps at FF | 0f534ec | r06 |
| Flat timing, both levels, 4 modes | 0 ps | +59.8 ps at SS / +7.4 ps at FF | 009a044 | r06 |
| Slice utilization, routed without fill | 50% | 49.7% | 1a4dde5 | r06 |
| Slice placed, scan-inserted cell area | | 2,331 um2 | 80a9f57 | r03 |
| Slice core outline | 3:2 | 193.4 x 291.6 um | 866ff5f | r06 |
| Top die | | 430.0 x 616.7 um (0.265 mm2) | 866ff5f | r06 |
| Channel between slices | 12 um | 10.1 um | 1a4dde5 | r06 |
| Scan chains, each within 2% of the mean | 8 per level | slice 8 x 470-471, top 8 x 188-189 | 866ff5f | r06 |
| Scan shift and capture, routed netlists | every chain | 40 chains; each clock captures alone | 009a044 | r06 |
| Static IR drop, slice | 0.4% | 0.22% | 866ff5f | r06 |
| Static IR drop, top, bump model | 2.0% | 0.77% VDD, 0.95% VSS | 969e70c | r06 |
| SLVT share of standard cells | 32% | 0.7% slice, 3.0% top | 1a4dde5 | r06 |
| DRC and LVS | clean | clean at both levels | 0f534ec | r06 |
| Slice sign-off | SIGNOFF PASS | PASS | 866ff5f, e45178a | r06, r09 |
| Top sign-off | SIGNOFF PASS | PASS | 0f534ec, e45178a | r06, r09 |

Power at TT on the workload is 112.2 mW for a slice and 473.9 mW for the
whole block (r06). Figures through the SRAMs rest on their typical-only
timing view and are estimates. The DRC deck of the sign-off command runs on
a subset of the die's windows (546 of 2,728 at the top).

<img src="doc/images/dpi_top_routed.png" width="240" alt="dpi_top routed, run r06">
<img src="doc/images/dpi_slice_routed.png" width="160" alt="dpi_slice routed, run r06">

*The routed top and slice (run r06).*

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
| `make checks` | The project's own simulation checks on the routed netlists: four-state reset, scan shift and capture through every chain, MBIST through the TAP. |
| `make check-flat-timing` | Flat timing of the routed top with its four slices, every mode at SS and FF. |
| `make check-final-layout` | Floorplan, scan and SLVT targets on both routed levels. |
| `make selftest-checks selftest-flat-timing selftest-floorplan` | Bad inputs that the project's own checks must refuse. |
| `make handoff` | GDS, LEF, Liberty per corner, netlists, parasitics and constraints for chip integration. |
| `make signoff` | Both levels from a clean checkout to GDS, the whole sign-off of each, then the project's own checks. |

## Documents

The specification is in `doc/specification.rst`, what is seen at the ports
and registers in `doc/interface.rst`, the review table in
`doc/design_review.rst`, the test plan in `doc/verification.rst` and the
notes for chip integration in `doc/integration.rst`. `runs/README.rst`
lists every run that decided something, with a record of each.
