..
   ----------------------------------------------------------------------
   r11_drc_seeds.rst
   DRC of both levels on four further window draws
   ----------------------------------------------------------------------

############################################
r11: DRC on four further draws of windows
############################################

The sign-off command runs the DRC deck on a sample of each die's 10 um
windows: 120 of 600 at the slice and 546 of 2,728 at the top, drawn the
same way in every run unless ``--seed`` asks for another draw. The drc
check of both levels was run on the routed layouts of run r06 with four
further seeds, each with its own output folder::

   signoff run signoff/dpi_slice.toml -j 4 -D build=build/r06 --only drc --seed N --out build/s10/drc_slice_seedN
   signoff run signoff/dpi_top.toml -j 6 -D build=build/r06 -D slice_views=build/r06/dpi_slice/views \
     --only drc --seed N --out build/s10/drc_top_seedN

``make report-drc-windows`` (``scripts/drc_windows.py``) then joined the
windows of the default draw (run r06, whose draw r10 repeated exactly) and
the four seeds by the content of each clipped window.

Windows and judged markers
==========================

The windows of each draw and the share of the die seen so far are listed
below, with the markers that the deck judged.

=====  =======  ========  ======  ======  ======  ==========  ========
Level  Draw     Windows   New     Seen    Share   Judged      Verdict
                                                  markers
=====  =======  ========  ======  ======  ======  ==========  ========
slice  default  120       120     120     20.0%   0           pass
slice  seed 1   120       68      188     31.3%   0           pass
slice  seed 2   120       41      229     38.2%   0           pass
slice  seed 3   120       33      262     43.7%   0           pass
slice  seed 4   120       30      292     48.7%   0           pass
top    default  546       546     546     20.0%   0           pass
top    seed 1   546       383     929     34.1%   0           fail (1)
top    seed 2   546       291     1,220   44.7%   0           pass
top    seed 3   546       268     1,488   54.5%   0           pass
top    seed 4   546       214     1,702   62.4%   0           pass
=====  =======  ========  ======  ======  ======  ==========  ========

(1) The deck passed in that draw too. The check that holds the GDS to the
database failed, as described below.

The draws are not uniform: later seeds repeat many windows, so five draws
saw 292 of the slice's 600 windows (48.7%) and 1,702 of the top's 2,728
(62.4%). The top's windows cover the slices' placed copies as well, so
the slice's layout is seen in both counts.

No draw gave a judged marker, so nothing was fixed and no layout was
rebuilt. Every draw gave markers in the rules that stock blocks break too,
which the command lists and does not judge. Their counts are listed below
for each draw.

The columns S d to S 4 are the slice's default draw and seeds 1 to 4, and T d
to T 4 the top's.

==============  =======  =======  =======  =======  =======  =======  =======  =======  =======  =======
Rule            S d      S 1      S 2      S 3      S 4      T d      T 1      T 2      T 3      T 4
==============  =======  =======  =======  =======  =======  =======  =======  =======  =======  =======
GATE.S.1        44       11       33       22       33       0        22       0        55       44
LIG.LISD.S.7    0        0        0        0        0        76       76       76       76       76
LIG.S.4-5       3,039    3,048    3,257    3,154    3,246    3,949    4,640    4,469    4,216    4,652
LIG.SDT.S.8     0        0        0        0        0        19       19       19       19       19
M1.S.2          3,033    3,042    3,260    3,148    3,248    3,242    3,977    3,772    3,564    3,938
M4.S.3          13       15       15       19       11       30       26       26       36       38
M4.S.4          3        3        1        3        1        6        2        6        6        4
M4.S.5          936      956      1,006    982      1,056    1,168    1,360    1,234    1,127    1,192
M5.S.5          218      204      254      212      252      362      402      444      364      386
V0.S.1          13       12       11       12       11       59       64       61       60       65
V1.S.4          0        0        0        0        0        708      691      707      666      715
V2.M3.AUX.2     4,739    4,511    5,150    4,739    4,952    19,835   19,562   17,941   20,269   19,758
V4.M5.AUX.2     15,197   14,961   14,681   14,877   15,088   69,776   69,591   71,346   70,557   70,349
V5.M6.AUX.2     6,738    6,726    7,081    6,974    7,298    19,908   20,942   21,313   20,031   20,184
V6.M7.AUX.2     0        0        0        0        0        20,222   20,312   20,770   20,646   20,406
V7.M8.AUX.2     0        0        0        0        0        232,469  234,676  238,580  240,112  238,094
all             33,973   33,489   34,749   34,142   35,196   371,829  376,362  380,764  381,804  379,920
==============  =======  =======  =======  =======  =======  =======  =======  =======  =======  =======

The command counts these rules as ones that the flow's stock blocks break
too. Their places were not analysed here.

The check of the GDS against the database in draw 1
====================================================

With seed 1 the drc check of the top failed on one item, although its deck
found no marker::

   FAIL  drc          2 of 3 items passed, 2408 s
           fail gds/cells: 4 cells differ between the GDS and the database: u_slice2 (dpi_slice) is not at its place in the GDS, u_slice3 (dpi_slice) is not at its place in the GDS, only the GDS has a dpi_slice at 429.462 20.544 um, only the GDS has a dpi_slice at 429.462 323.328 um

``u_slice2`` and ``u_slice3`` are the two east slices, placed mirrored
(DEF orientation FN) with their lower left corners at x = 235.008 um. In
the GDS each is an instance of ``dpi_slice`` mirrored about the y axis
with its origin at x = 429.462 um, which is 235.008 um plus the slice's
width of 194.454 um. The instance therefore spans exactly the box that the
DEF gives it, and LVS, which traces the top's wires to the slice pins,
passes on the same GDS. The same GDS passed this item in the default draw
and in draws 2 to 4. The item appears to compare a sample of the
instances, and for a mirrored block it expects the GDS origin at the DEF
location, which is where the DEF places the box's corner, not the
origin of a mirrored cell. The fault is the command's, not the layout's,
so nothing in the flow was changed.

The project's own check ``make check-gds-blocks``
(``scripts/check_gds_blocks.py``) stands in for that item: it holds every
``dpi_slice`` instance of the merged GDS to its DEF placement, bounding box,
rotation and mirroring, and is seen to refuse a slice moved by 0.1 um and a
slice left unmirrored (``make selftest-gds-blocks``). It passes on the
layouts of r06 and r14 and runs in ``make signoff``.
