..
   ----------------------------------------------------------------------
   r17_drc_seeds.rst
   DRC of the release 1.2 layouts on further window draws
   ----------------------------------------------------------------------

###############################################
r17 DRC draws: further windows of release 1.2
###############################################

The sign-off command runs the DRC deck on a sample of each die's 10 um
windows, 120 of 600 at the slice and 546 of 2,728 at the top, drawn the
same way in every run unless ``--seed`` asks for another draw. The
default draw of the release 1.2 layouts is part of their sign-off runs
(run r17). Both levels were also judged on seeds 1 to 4, as release 1.0
was in run r11, each draw with its own output folder, on the routed
layouts of run r17 (the GDS and DEF of both levels checked against their
SHA-256 sums before the top's draws)::

   signoff run signoff/dpi_slice.toml -j 3 -D build=build/r17 --only drc --seed N --out build/drc17/slice_seedN
   signoff run signoff/dpi_top.toml -j 4 -D build=build/r17 -D slice_views=build/r17/dpi_slice/views --only drc --seed N --out build/drc17/top_seedN

``scripts/drc_windows.py`` (``make report-drc-windows``) joined the
windows of the default draw and the four seeds by the content of each
clipped window.

Slice
=====

The windows of each draw and the share of the die seen so far are listed
below. No draw gave a judged marker, and every draw passed.

=========  =======  ====  =====  ======  =======
Draw       Windows  New   Seen   Share   Judged
=========  =======  ====  =====  ======  =======
default    120      120   120    20.0%   0
seed 1     120      68    188    31.3%   0
seed 2     120      43    231    38.5%   0
seed 3     120      30    261    43.5%   0
seed 4     120      26    287    47.8%   0
=========  =======  ====  =====  ======  =======

Five draws saw 287 of the slice's 600 windows (47.8%), against 292 in
release 1.0. Each draw also gave the markers of the 11 rules that stock
blocks break too, which the command lists and does not judge (38,455 in
the default draw, 37,848 to 40,404 in the seeds).

Top
===

The top's default draw is part of its sign-off run (run r17). Its four
further draws ran two at a time on 4 threads each with the command's
version 1.6d, 2,947 to 3,307 s a draw. Every draw passed all three items
of the drc check, with no judged marker.

=========  =======  ====  =====  ======  =======  ==========
Draw       Windows  New   Seen   Share   Judged   Unjudged
=========  =======  ====  =====  ======  =======  ==========
default    546      546   546    20.0%   0        375,867
seed 1     546      386   932    34.2%   0        378,218
seed 2     546      292   1,224  44.9%   0        384,781
seed 3     546      265   1,489  54.6%   0        385,586
seed 4     546      214   1,703  62.4%   0        384,347
=========  =======  ====  =====  ======  =======  ==========

Five draws saw 1,703 of the top's 2,728 windows (62.4%), against 1,702
in release 1.0 (run r11); ``make report-drc-windows`` joined them. The
rest of the die, about 38% of it with the slice copies in it, has not been
checked by the deck in release 1.2.

In release 1.0 the draw of seed 1 failed the command's check of the GDS
against the database on the two mirrored slices (run r11), which the
project took as a fault of the command. Tried again here on the release
1.2 layouts, that item (``gds/cells``) passed in all five draws, seed 1
included: 0 cells differ. The project's own ``make check-gds-blocks``
stays in ``make signoff``.

Unjudged markers
================

Unjudged markers rose against release 1.0 (run r11) in the default draws:
at the slice from 33,973 to 38,455, mainly in M4.S.5 (936 to 1,596),
M5.S.5 (218 to 409) and V5.M6.AUX.2 (6,738 to 10,358), and at the top
from 371,829 to 375,867, with GATE.S.1 from 0 to 77 and one marker in
GATE.ACTIVE.S.4. Where the metal and via markers lie was not analysed.

The gate markers were placed on the cells under them with
``make report-drc-marker-cells`` (``scripts/drc_marker_cells.py``, which
follows a marker into the slice copy that holds it, mirrored as placed)
for each of the top's five draws, and with the script on the slice's DEF
for the slice's default draw. Every GATE.S.1 marker of those six runs
(33 to 77 a run) lies on a ``FILLERxp5`` fill cell, or on the edge between
one and its neighbour: 11 markers at each of three to seven such fillers
a run. One of them belongs to the top's own fill, the others lie in the
slice copies. The one GATE.ACTIVE.S.4 marker, in every draw of the top,
lies in the top's cell ``remap2440`` (``AO211x2``). The command counts
both rules among those that stock blocks break too and does not judge
them. Why these few fillers, of the 6,680 in a slice, give markers was not
analysed, and the fill was not changed.
