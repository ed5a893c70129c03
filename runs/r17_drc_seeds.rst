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
(run r17). The slice was also judged on seeds 1 to 4, as release 1.0 was
in run r11, each with its own output folder::

   signoff run signoff/dpi_slice.toml -j 3 -D build=build/r17 --only drc --seed N --out build/drc17/slice_seedN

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

The top was judged in its default draw only: 546 of 2,728 windows
(20.0%), with no judged marker (run r17). Of its four further draws only
seed 1 reached its windows. It stopped at window 355 when the disk filled,
seeds 2 to 4 then ended at once for the same reason, and a later attempt
at seed 1 was stopped with 225 windows done so that the release 1.2 runs
from a clean checkout could use the machine. No further draw of the top
has a verdict. About 80% of the top die, with the slice copies in it,
has not been checked by the deck in release 1.2.

Unjudged markers rose against release 1.0 (run r11) in the default draws:
at the slice from 33,973 to 38,455, mainly in M4.S.5 (936 to 1,596),
M5.S.5 (218 to 409) and V5.M6.AUX.2 (6,738 to 10,358), and at the top
from 371,829 to 375,867, with GATE.S.1 from 0 to 77 and one marker in
GATE.ACTIVE.S.4. Where these markers lie was not analysed.
