..
   ----------------------------------------------------------------------
   r26_release.rst
   Release 1.6: MBIST start mend, top laid out again and signed off
   ----------------------------------------------------------------------

###############################################
r26: release 1.6 from a clean checkout
###############################################

Release 1.6 mends one fault of the core's MBIST start handling that
release 1.5 still had. ``bist_active`` in ``core_control`` was set by
every start edge and cleared when the run ended, with the set first. When
start was written 0 and then 1 during a run and the core saw the new edge
in the run's last cycle, ``bist_active`` stayed 1 while the core went back
to the context initialization. The done bits, masked by ``bist_active``,
read 0, and ``bist_pending`` and ``bist_select``, which take an edge only
while no run is active, took no later start, so MBIST stayed dead until
``rst_n``. A start edge now sets ``bist_active`` only while no run is
active (commit d954d2b), which makes an edge in the last cycle one of
those ignored during a run.

The other registers of the core's MBIST and command control were read for
a set and a clear that meet in one cycle: ``bist_pending`` (set only while
no run is active, cleared only while one is pending), ``bist_start``
(set at the drain's end, cleared in the MBIST state), ``bist_select``, the
command state, the slot counters, the record count, and the controllers'
``running``, ``drain`` and ``done``, whose start comes from ``bist_start``
and cannot rise during their own run. None other has the fault.

The top gets a new netlist, so ``ID`` reads 0x4450_0103 and ``IDCODE``
0x4D91_5001. The change is one gate in front of a flip-flop; the top was
laid out again from its floorplan with the flow of release 1.5 rather than
patched in the metal layers, and the slice is that of release 1.3.

Bench runs on releases 1.5 and 1.6
==================================

The ``mbist`` run gained the phase ``mbist_restart`` (commit bffefa4),
written from the interface: start written 0 and then 1 during a run, with
the Update-DR of the second start placed in quarter core cycles across the
run's last core cycle. A search on runs of the top controller finds the
last core edge of a run at which a start is ignored; 48 settings then
cover 12 core cycles around it, with the top, the top and slice 0, or
slices 0 and 1 selected, and each must end with done and passing results
for every selected controller and a later run begun by start written 0
and then 1. The phase takes 305,677 core cycles.

Run with the simulator on the release 1.5 RTL (commit fdd3357, with that
release's ``ID`` values in the bench package) the phase fails; on release
1.6 it passes, as does the whole ``mbist`` run::

   release 1.5  test=mbist_restart   46 failed, BENCH FAIL
   release 1.6  test=mbist,mbist_faults  0 failed, BENCH PASS

   [36594752] CHECK FAILED: restart setting 5, Update-DR seen at core edge 2582 of the run, select 00001: done bits 00000 3295 core cycles after the Update-DR, expected 00001
   [326206383] CHECK FAILED: run after restart setting 49, select 00001: done bits 00000 2975 core cycles after the start, expected 00001
   [189867181] MBIST start ignored up to core edge 2582 of the run
   [435242931] MBIST restart: 50 settings, 36 edges ignored, 14 began a run, 305677 core cycles

On release 1.5 the first setting whose edge falls in the run's last cycle
(core edge 2,582) reads done 0, and every later setting and the closing
run fail, because no start begins a run any more. The 12 bench runs take
49 s in the sign-off's own simulator (under 40 s before); the sign-off
notes that this slows its gate-level simulation and mutants.

Working layout
==============

A clone of commit d954d2b laid both levels out into an empty folder with
one make call (``make route-top handoff``), with the Makefile's defaults.
The slice came out with the routed DEF and GDS of release 1.3, and the
top in about 10 minutes (7,562 cells at synthesis by the synthesis
estimate, 7,553 in the sign-off's count). Its hand-off views are the
ones committed with the release (commit 74080c4). On that layout::

   signoff run signoff/dpi_top.toml -j 8 ... --only size,placement,routing,power,slack,constrained,exceptions,electrical,clocks --record
   figures: synth_cells=7553 ... cell_area_um2=1664.4 wire_length_um=2.5165e+05 setup_slack_ns=0.1207 hold_slack_ns=0.008633 timed_endpoints=21394 exceptions=35 excepted_endpoints=8092
   figures: power_mw=473.99

The first try of ``power`` failed because the folder held no slice
sign-off report; the slice's report of run r25 (same slice) was put there
for the renewal of ``power_mw``, and the release-bar runs below replaced
it with this run's own. The spares report found every top register
within 30 um of a cluster (farthest 26.68 um), so the waiver of
``u_tap.result_shift`` and the pending row ``dpi:spare_reach`` were
removed (commit 42ae3fe). CI on the commit before it had failed the
spares self-test, whose revision case swapped a tie pair that version
4'h4 no longer builds; both that case and the waiver case were rewritten
so that they hold for every revision and layout.

Clean checkout
==============

A fresh clone of commit 74080c4, the release 1.6 commit, was given an
empty build folder and ran ``make signoff`` with the Makefile's defaults
(4 threads for synthesis, sign-off and the checks, 8 for the layout).
The release bars were run in the working folder, whose slice and top
DEF equal the clean build's::

   make signoff
   signoff run signoff/dpi_slice.toml -j 3 -D build=WORKING --release --out WORKING/signoff/dpi_slice
   signoff run signoff/dpi_top.toml -j 4 -D build=WORKING -D slice_views=WORKING/dpi_slice/views --release --out ...

The routed DEF and GDS (SHA-256, 8 layout threads)::

   553106cc92e0dcea48a74df4ec2d6a8f36c2439353a0bf3d887a3d8afb39cac2  dpi_slice/layout/6_final.def
   f60014aee8c4b54d1066a1454128f17b1dcaf7ff614ce667afb8eaed4d391e74  dpi_slice/layout/6_final.gds
   d5aacb17cde7998addc13e1196d6c357e461f2d836ba0626c063b4e3759b87af  dpi_top/layout/6_final.def
   94b158ed9cfe526dd4a1059914a138518708976cc9f61d11bf34c724077d6415  dpi_top/layout/6_final_top.gds
   38ccb2936ea67dafa2be609721fa6b71d82e8d84bbbb25d255d33a309147cc9b  dpi_top/layout/6_final.gds

The top's DEF is that of the working layout, from which the committed
hand-off views and the renewed record came.

The slice's sums are those of release 1.3 (``eco/release_1_3.sha256``).

Results
=======

The results are listed below.

==========================================  ====================================
Step                                        Result
==========================================  ====================================
slice, ``make signoff``                     SIGNOFF PASS, 29 passed; ``record``
                                            17 of 17
top, ``make signoff``                       SIGNOFF PASS, 31 passed; ``record``
                                            18 of 18
own checks                                  all pass
slice, ``--release``                        SIGNOFF PASS, 29 passed
top, ``--release``                          SIGNOFF PASS, 31 passed
==========================================  ====================================

``make signoff`` ended with rc 0 after 199 minutes. Report excerpts
(build/signoff of the clean clone, and the release-bar runs)::

   SIGNOFF PASS dpi_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   PASS  mutants      2 of 2 items passed, 4092 s
   figures: ... synth_cells=14317 ... setup_slack_ns=0.12349 hold_slack_ns=0.007491 timed_endpoints=44508
   PASS  drc          3 of 3 items passed, 5776 s
   PASS  mutants      2 of 2 items passed, 3703 s
   PASS  record       18 of 18 items passed, 0 s
   figures: ... synth_cells=7553 ... cell_area_um2=1664.4 wire_length_um=2.5165e+05 power_mw=473.99 period_ns=0.941 setup_slack_ns=0.1207 hold_slack_ns=0.008633 ...
   SIGNOFF PASS dpi_top: 31 passed; not applicable: frozen, antenna, faults
   mutants: all 96.667 % (at least 85), 29 of 30 caught; control 100 % (at least 70), 20 of 20 caught
   ir: drop/VDD 0.77714 % (at most 2), drop/VSS 0.95643 % (at most 2)
   release: SIGNOFF PASS dpi_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   release: SIGNOFF PASS dpi_top: 31 passed; not applicable: frozen, antenna, faults

The top's hold at FF is +8.6 ps in func, shift and capture (+3.8 ps in
release 1.5). The one surviving mutant at the top is the lane macro chip
enable stuck on in the functional mode, which only adds idle reads, as
in earlier releases.

Own checks
==========

The checks that ``make signoff`` runs after the top's sign-off::

   pass  reset_x netlist together / tck_stopped / staggered: RESET X PASS
   SCAN SHIFT PASS: 40 chains of 188 to 471 flip-flops, 974 shift cycles
   SCAN EXPECT PASS: dpi_slice: 16 captures (16 clk), 3762 flops compared per capture, 0 X flops (none allowed), 0 mismatches, 0 unmapped
   SCAN EXPECT PASS: dpi_top: 32 captures (16 clk, 16 hclk), 16556 flops compared per capture, 0 X flops (none allowed), 0 mismatches, 0 unmapped
   pass  mbist netlist: MBIST PASS: 77 macros pass, 5 controllers done
   pass  mbist faults netlist: MBIST FAULTS PASS: 8 macros fail as planted, 69 macros pass, 5 controllers done, 17856 core cycles
   tap_registers: 4 instructions, IDCODE 0x4D915001, MBIST_RESULT 698 bits for 77 macros, 11 netlist widths match
   pass  mbist vectors netlist: MBIST VECTORS PASS: 754 tdo bits compared on 798 tck cycles (44 marked X, not compared), 0 mismatches
   floorplan check: pass (SLVT 3.4% slice, 6.0% top)
   pass  flat timing func SS: setup WNS 119.9 ps, TNS 0.0 ps, 0 failing endpoints
   pass  flat timing func FF: hold WNS 8.3 ps, TNS 0.0 ps, 0 failing endpoints
   FLAT TIMING PASS: 8 sessions
   GDS BLOCKS PASS: 4 instances of dpi_slice where the DEF places them
   SLICE BUDGETS PASS: 222 pins at or above their budgets in 4 modes, least headroom +8.2 ps at tbl_data[3] (capture, u_slice2)
   pass  counters-proof: successful proof by k-induction.
   registers 2274, farthest from its nearest cluster: 26.68 um, u_tap.result_shift\[212\]$_DFF_P_ (DFFHQNx1_ASAP7_75t_L) to spare_14_7
   SPARES PASS: 48 clusters in dpi_slice, 57 clusters in dpi_top, 9 by the counters, ID[7:0] = 0x03  IDCODE[31:28] = 0x4

``make report-block-totals`` on the clean build: 129,529 placed
instances, of which 8,378 hold buffers (1,618 a slice, 1,906 at the top),
12,437.7 um2 of standard cells, 10.071 mW leakage and 474.0 mW in all.
``make report-clock-trees`` and ``make report-scan-unobserved`` ran on the
working folder, whose layouts equal the clean build's: clk at SS across
the flat block 538.7 ps mean and 56.6 ps skew (79.3 ps in release 1.5),
and 9,200 cells that end only at macro inputs, 5,702 besides the 3,498
spare cells and open revision ties, 5,617 of them outside the macro clock
pins (5,681 in release 1.3).

The four pictures of the top in ``doc/images`` were drawn with the
picture scripts of ``make doc-pictures`` from the working folder, whose
placed and routed top DEFs equal the clean build's.

A fresh clone of commit 74080c4 ran ``.ci/run`` with an empty HOME: 9 CI
steps passed and none failed, in 20 min 53 s (13 min 38 s in release 1.5;
the ``mbist`` run is longer). The CI run of commit bffefa4, before the
spares self-test was mended, had failed that self-test alone.

Not checked or known weak
=========================

- The DRC deck judged its sampled windows only, as in earlier releases.
- The power check of the working folder's record renewal read the slice
  report of run r25; the clean build's own sign-off then passed
  ``record`` with every figure within its bound.
- No metal patch of release 1.5 was made or tried; release 1.6 needs new
  base layers for the top.
- The phase ``mbist_restart`` sweeps the start with no traffic and no
  planted faults; a restart under traffic or with failing macros is not
  simulated.
- Hold buffers grew from 7,875 to 8,378 with the new top layout; the
  cause was not looked into.
- Saturation of the error counters is not exercised by simulation; it
  rests on the property proof and on equivalence.
- The later make calls on the working folder (the spares, clock-tree and
  unobserved reports) laid nothing out again; the cause of the layouts
  redone in run r25 was not found.
