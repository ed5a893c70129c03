..
   ----------------------------------------------------------------------
   r19_flow_cleanup.rst
   Layout stages changed after release 1.2, run again on its databases
   ----------------------------------------------------------------------

###################################################
r19: route and ECO stages after release 1.2
###################################################

Two layout scripts changed after the release 1.2 commit 9ac42ca:

- The route stage (commit 9b3260c) calls two procedures for the steps
  that end a repair round and route the placement afresh, which its
  second hold repair had repeated line by line.
- The ECO stage (commit 7d62e63) reads sign-off's parasitics, when
  ``ECO_PARASITICS`` gives them, for the scene of every mode at each
  corner. Before, each file annotated only the functional scene of its
  corner, and the mbist, shift and capture scenes were timed without
  wires. No recorded run used that path; the default path extracts the
  routes itself and reads the result for every scene.

Each stage was run with the new script on copies of the r17 databases
that it starts from, at 8 threads as in r17, with the r17 views of the
slice for the top:

======================  ============================  ============================
Stage                   dpi_slice                     dpi_top
======================  ============================  ============================
route (from the tree)   5_1_grt.def, 5_2_route.def    5_1_grt.def, 5_2_route.def
                        identical to r17              identical to r17
ECO, default path       5_3_eco.def identical         5_3_eco.def identical
======================  ============================  ============================

The top took the second hold repair on the fresh global route (43 hold
buffers, as in r17); the slice did not need it. Global route printed the
same figures as in r17: overflow 0, setup WNS +91.7 ps and hold WNS
+2.3 ps at the slice, +93.7 and +4.6 ps at the top. The fill stage is
unchanged, so the routed layouts of release 1.2 follow from the current
scripts.

The fault in the ECO path was measured in a session that loads the r17
slice's routed database with both corners and every mode:

==================================  ================  ================
Parasitics read                     FF hold, func     FF hold, mbist,
                                                      shift, capture
==================================  ================  ================
one read for all scenes             +8.25 ps          +8.25 ps
one read a corner (before 7d62e63)  +8.25 ps          -31.55 ps
one read a scene (7d62e63)          +8.25 ps          +8.25 ps
==================================  ================  ================

Commit bfb0802 then moved the naming of a mode's scene at a corner into
one procedure beside the reading of the timing modes, which every layout
session from the clock tree on sources. The clock-tree, route and ECO
stages of both levels were run again with it from the r17 placed
databases at 8 threads: 4_1_cts.def, 4_2_cts_repair.def, 5_1_grt.def,
5_2_route.def and 5_3_eco.def are identical to r17's at both levels.

The ECO path with ``ECO_PARASITICS`` was then started on the slice with
sign-off's r17 SPEF files: every mode's scene at a corner read the same
figures. Those files describe the final routes, not the routes that the
ECO stage starts from, so that session's repair was stopped and is no
result.
