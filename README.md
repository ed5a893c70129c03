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

**Not signed off.** The partition `dpi_slice` gives SIGNOFF PASS (run r04).
The top `dpi_top` is routed and passes 27 sign-off checks, with setup, hold,
drop, DRC and LVS met, but the verdict is SIGNOFF FAIL (run r05): it was
routed on the slice's first routing rather than the signed-off one, so the
`levels` check fails, it has no recorded figures yet, and one crossing item
(a lockup latch after a synchronizer's first stage) stands in
`signoff/pending`. RTL freeze has not been declared. Each target is listed
below with its measured figure, the commit and the run that produced it;
the records are in `runs/`.

| Target | Limit | Measured | Commit | Run |
|---|---|---|---|---|
| Throughput at full rate | 8 cycles per window | 8 | 4f0c53b | r04, bench `test=workload` |
| Latency, last word to record | 14 cycles | 11 | 4f0c53b | r04, bench `test=workload` |
| MBIST through the TAP, 77 macros | 40,000 core cycles | 18,045 | 4f0c53b | r04, bench `test=mbist` |
| RULES per slice | 192 to 256 | 256 | b37b6bd | r01 |
| Slice cells at synthesis | planned 20,000 | 10,558 | 4f0c53b | r04 |
| Top cells at synthesis, own logic | planned 15,000 | 6,944 | f885bf6 | r05 |
| Slice placed instances, taps included | | 20,781 | 80a9f57 | r03 |
| Top placed instances, own, taps included | | 15,165 | 80a9f57 | r03 |
| Slice setup WNS at SS, placed | about -47 ps (5%) | +75.0 ps | 80a9f57 | r03 |
| Top setup WNS at SS, placed | about -47 ps (5%) | +59.2 ps | 80a9f57 | r03 |
| Slice setup / hold, signed off | 0 ps | +86.4 ps at SS / +7.9 ps at FF | 4f0c53b | r04 |
| Top setup / hold, signed off | 0 ps | +74.8 ps at SS / +7.9 ps at FF | f885bf6 | r05 |
| Slice utilization, routed | 50% | 49.7% | 4f0c53b | r04 |
| Slice placed, scan-inserted cell area | | 2,331 um2 | 80a9f57 | r03 |
| Slice core outline | 3:2 | 193.4 x 291.6 um | 4f0c53b | r04 |
| Top die | | 0.262 mm2 | f885bf6 | r05 |
| Channel between slices | 12 um | 10.15 um | 3bcf1e7 | r02 |
| Scan chains, each within 2% of the mean | 8 per level | slice 8 x 468-469, top 8 x 187-188 | 3bcf1e7 | r02 |
| Static IR drop, slice | 0.4% | 0.22% | 4f0c53b | r04 |
| Static IR drop, top, bump model | 2.0% | 1.05% | f885bf6 | r05 |
| SLVT share | 32% | 0.2% (38 slice cells), 0% top | 4f0c53b | r04 |
| DRC and LVS | clean | clean at both levels | 4f0c53b, f885bf6 | r04, r05 |
| Slice sign-off | SIGNOFF PASS | PASS | 4f0c53b | r04 |
| Top sign-off | SIGNOFF PASS | FAIL: levels, record; crossings pending | f885bf6 | r05 |

Power at TT on the workload is 112.2 mW for a slice (r04) and 474.6 mW for
the whole block (r05). Figures through the SRAMs rest on their typical-only
timing view and are estimates.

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
| `make checks` | The project's own simulation checks: four-state reset, scan shift through every chain, MBIST on the netlists. |
| `make signoff` | Both levels from a clean checkout to GDS, then the whole sign-off. |

## Documents

The specification is in `doc/specification.rst`, what is seen at the ports
and registers in `doc/interface.rst`, the review table in
`doc/design_review.rst`, the test plan in `doc/verification.rst` and the
notes for chip integration in `doc/integration.rst`. `runs/README.rst`
lists every run that decided something, with a record of each.
