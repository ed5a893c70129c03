..
   ----------------------------------------------------------------------
   r22_metal_patch.rst
   Release 1.4 metal patch on the rebuilt release 1.3 top
   ----------------------------------------------------------------------

###############################################
r22: release 1.4 metal patch
###############################################

Release 1.4 makes the error counters hold at all ones and sets the metal
revision fields to ``ID[7:0]`` = 0x01 and ``IDCODE[31:28]`` = 4'h2, in the
metal and via layers of the release 1.3 top alone (dpi Classifier
Specification, section 9.7). Build r22 took the layouts of the clean
release 1.3 build of run r21 (commit ab8842a, an empty folder, 8 layout
threads), whose routed DEF and GDS of both levels equal the records in
``eco/release_1_3.sha256``. On that base the patch stage of commit
d263d27 applied ``eco/netlist_patch.txt`` to the routed top, and the
patched top was judged with its own sign-off configuration
(``signoff/dpi_top_eco.toml``) and the project's own checks.

Patch
=====

The stage checked the five sums (``pass  eco-base: 5 files equal to
release 1.3``), copied the routed top, checked and applied the 138
connections of the table and routed 81 touched nets again. It refuses to
write a database in which any cell was added, removed, moved or resized,
and it wrote one::

   patch: 138 connections checked
   placement: 114547 cells as before
   patch: 38 spare cells, 0 route violations, patched paths setup 134.3 ps at SS and hold 71.5 ps at FF
   top: setup WNS 126.5 ps, hold WNS 7.9 ps

Those slacks are the flow's own extraction. On the sign-off command's
extraction of the patched top, ``make report-eco-paths`` (commit 9c2d64e,
run on build r22) gives the worst path through the 34 logic nets of the
patch +144.1 ps of setup at SS and +69.7 ps of hold at FF (the four
tie-high nets carry no timed path)::

   patch paths setup SS: worst 144.1 ps through 38 nets
   patch paths hold FF: worst 69.7 ps through 38 nets

The spare cells used lie in the five clusters nearest the event
counters: 10 NAND2, 14 NOR2, 4 inverters, 3 AOI22, 3 OAI22 and the
tie-high cells of four clusters. The carry into the top bit of each high half holds the event and
``low_full``, so it could not be reused (as the release 1.3 trial found);
the patch reuses event-free partial products of the high halves. The
same stage on the top of build r23 (a copy of r20's folder) gave the same
DEF, netlist and GDS byte for byte::

   e4730d98e7aa76a8649deffffd7990ff538ea6448f2812af15e0557a2346eda0  dpi_top_eco/layout/7_patch.def
   c2a4ea5377abbb9dd80a7c8672917863b44da415cdb3ae1de6e1d53adce7f8c9  dpi_top_eco/layout/7_patch.v
   24b9db0f1390e87dca531a5dd830d6c88d7f59a3c8ad6eaad1c32967528b5c57  dpi_top_eco/layout/7_patch_top.gds
   23904d0ca10e6a7bb83b67e0b70acc7737e4053b3a60b44828a5fdc7fa4f4646  dpi_top_eco/layout/7_patch.gds

Masks
=====

``make eco-masks`` compares the merged GDS of both releases layer by
layer, flattened. Only metal and via layers differ::

   MASK LAYERS PASS: 12 metal and via layers differ (M2 drawing, V1 drawing, V2 drawing, M3 drawing, V3 drawing, M4 drawing, V4 drawing, M5 drawing, V5 drawing, M6 drawing, V6 drawing, M7 drawing), no base layer

V0, M1, V7, M8, V8 and M9 are unchanged, and the slice's 158 cells are
alike in both files. The new vias on M1 pins lie inside the cells' own M1
shapes, so M1 keeps its geometry although the router placed V1 vias on
it. The hand-off notes of the patched top list the shapes of each layer.

Sign-off
========

The patched top was judged with ``--record``, which added its rows to
``runs/signoff.csv``. Report excerpts::

   SIGNOFF PASS dpi_top_eco: 31 passed; not applicable: antenna, faults, record
   PASS  lock         2 of 2 items passed, 0 s
   PASS  rebuilt      21 of 21 items passed, 2 s
   PASS  frozen       9 of 9 items passed, 79 s
   PASS  equiv        6 of 6 items passed, 302 s
   PASS  gatesim      24 of 24 items passed, 1174 s
   PASS  mutants      2 of 2 items passed, 2595 s
   PASS  drc          3 of 3 items passed, 4350 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        4 of 4 items passed, 0 s

``frozen`` compares the patched DEF with the release 1.3 top and finds
no change in the base layers, pins, pin order, outline, clock tree, or
on V7, M8, V8 and M9. Its figures give 82 nets rerouted, no cell resized
or moved, and 4 cells added and 3 removed. The instance lists of both
DEFs and of both netlists that it writes are identical, and the GDS
comparison finds no placement of a cell with base-layer shapes changed,
so the 4 and 3 count connections, not cells. The netlists that ``frozen``
writes (``frozen/start.v`` and ``frozen/final.v`` of the run folder,
read after run r22) account for both figures: the 4 added are the spare
tie-high cells ``spare_10_7_tiehi``, ``spare_10_9_tiehi``,
``spare_8_9_tiehi`` and ``spare_9_8_tiehi``, which have no connected pin
in release 1.3 and drive patch inputs in release 1.4, and the 3 removed
are the revision tie cells of ``ID[0]``, ``IDCODE[28]`` and ``IDCODE[29]``
whose bits moved to the tie cell of the other value, so that they now
have no connected pin. A cell with no connected pin thus counts as absent
there, while its placement is unchanged. ``equiv`` proves the patched top
against a fresh synthesis of the patched RTL (2,274 registers, 101
outputs, 1,067 macro inputs), and the bench and gate-level runs of the
patched bench read ``ID`` 0x4450_0101 and ``IDCODE`` 0x2D91_5001.

The figures of the patched top beside those of the release 1.3 top (run
r20, build r23) are listed below; the slices are those of release 1.3.

=========================================  =================  =================
Figure                                     Release 1.3 (r23)  Release 1.4 (r22)
=========================================  =================  =================
top setup at SS / hold at FF               +116.1 / +8.1 ps   +115.9 / +8.1 ps
flat setup at SS / hold at FF              +99.0 / +8.3 ps    +99.3 / +8.3 ps
worst patched path, flow extraction        n/a                +134.3 / +71.5 ps
worst patched path, sign-off extraction    n/a                +144.1 / +69.7 ps
spare cells used                           0                  38 in 5 clusters
nets rerouted                              n/a                82
mask layers changed                        n/a                V1 to V6, M2 to M7
total power of the block, top run          474.0 mW           474.0 mW
=========================================  =================  =================

Own checks
==========

Every check of the patch passed on build r22::

   pass  eco-property: successful proof by k-induction.
   pass  selftest-eco-property release_1_3: failed assertion event_counters_proof.\g_counter[4].holds_at_full step 1
   pass  selftest-eco-property gate_mutant: failed assertion event_counters_proof.\g_counter[2].counts_events step 1
   12 of 12 bench runs passed on the patched sources
   pass  selftest-eco-base: dpi_top/layout/6_final.def: FAILED
   SCAN SHIFT PASS: 40 chains of 187 to 471 flip-flops, 974 shift cycles
   SCAN EXPECT PASS: dpi_top: 32 captures (16 clk, 16 hclk), 16555 flops compared per capture, 0 X flops (none allowed), 0 mismatches, 0 unmapped
   pass  mbist faults netlist: MBIST FAULTS PASS: 8 macros fail as planted, 69 macros pass, 5 controllers done, 17856 core cycles
   pass  mbist vectors netlist: MBIST VECTORS PASS: 754 tdo bits compared on 798 tck cycles (44 marked X, not compared), 0 mismatches
   pass  eco-test-handoff: ECO IDCODE PASS: 0x2D915001 in build/r22/eco_test_handoff/dpi_top_tap.txt, as build/r22/eco_rtl/tb/dpi_tb_pkg.sv expects
   FLAT TIMING PASS: 8 sessions

The reset check passed its three scenarios on the patched top, MBIST
passed with every macro and with the eight planted cells, and the
self-tests refused what they must: 19 bad patch tables
(``selftest-eco``), the release 1.3 top and the release bench's IDCODE
(``selftest-eco-checks``), the release bench on the patched sources for
``ID`` and ``IDCODE`` (``selftest-eco-sim``), and six bad GDS files
(``selftest-eco-masks``).

Of the test files of the hand-off, both chain files are unchanged, the
TAP file gives IDCODE 0x2D91_5001, and two ``tdo`` bits of the MBIST
vectors change (IDCODE bits 28 and 29). The clock arrivals that the
hand-off constraints resolve moved by up to 0.2 ps on the patched top's
extraction, although ``frozen`` finds the clock tree unchanged; the cause
was not looked into. The Liberty views changed with the new wires. All 21
small views were committed in ``handoff/dpi_top_eco``.

Rehearsal from an empty folder
==============================

A fresh clone of commit 56e5524, which has the whole flow of release 1.4
but not yet its records, ran ``make signoff`` into an empty folder. It
rebuilt both release 1.3 levels and signed them off (slice SIGNOFF PASS,
29 passed; top SIGNOFF PASS, 31 passed, ``rebuilt`` 21 of 21, ``record``
18 of 18), with every own check passing and every layout stage run once
per level. It then checked the five sums of ``eco/release_1_3.sha256``
(all OK), ran the patch stage, and built the patched top's hand-off,
whose 21 small views the sign-off of the patched top found equal to the
committed ones (``rebuilt`` 21 of 21, ``frozen`` 9 of 9). The patched
top's DEF, netlist, own GDS and merged GDS came out byte for byte equal
to those of build r22. That sign-off was still running when this record
was written, and its verdict is not known; its ``record`` check has no
rows to compare with on that commit.

Not checked or known weak
=========================

- The release from a clean checkout of the release 1.4 commit (``make
  signoff``, then ``--release`` of dpi_slice and the patched top) had not
  been run when this record was written; run r24 ran it afterwards.
- A sub-make that walks the release 1.3 layout rules again, on a build
  copied from another folder, laid out stages whose prerequisites were
  all older (make's "unknown reasons"; seen on the slice's placement and
  floorplan and on the top's floorplan, stopped each time before it wrote
  a database). The sub-makes of the patch now hold every stage database
  with ``-o``. The cause in make was not found.
- Random scan patterns and the bench runs do not bring an error counter
  to all ones, so the saturation rests on the property proof and on
  equivalence with the patched RTL.
- The DRC deck judged its sampled windows only.
