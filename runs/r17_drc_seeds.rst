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
(20.0%), with no judged marker (run r17). Its four further draws were
started and did not finish. The first attempts stopped when the disk
filled, and the second were stopped so that the release 1.2 runs from a
clean checkout could use the machine. A top draw took over 45 minutes on
four threads while other runs shared the machine. The top's windows that
the default draw did not reach, and the slice's copies within them, have
not been checked by the deck in release 1.2.
