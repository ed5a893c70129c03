..
   ----------------------------------------------------------------------
   r10_release_bars.rst
   Release bars and outline goals on the final layouts
   ----------------------------------------------------------------------

###############################################
r10: release bars with the outline goals in
###############################################

The locked limits gained each level's outline as a goal on
``die_area_um2``: at most 57,000 um2 for the partition (core 193.4 x
291.6 um at 50% utilization) and 265,500 um2 for the top (die 430.0 x
616.7 um). Commit 39e0491 copied them into ``signoff/``. Both levels were
then judged on the routed layouts of run r06 with the release bars, each
with its own output folder::

   signoff run signoff/dpi_slice.toml -j 8 -D build=build/r06 --release --out build/s10/slice_release
   signoff run signoff/dpi_top.toml -j 6 -D build=build/r06 \
     -D slice_views=build/r06/dpi_slice/views --release --out build/s10/top_release

Both passed, with every goal met and the record check within its 2% on
every figure. Nothing was fixed, because nothing failed.

==========================================  ==============  ==============
Figure                                      dpi_slice       dpi_top
==========================================  ==============  ==============
verdict under --release                     PASS            PASS
checks passed                               29              30
die area (goal)                             56,913 um2      265,174 um2
                                            (57,000)        (265,500)
setup slack at SS                           +86.4 ps        +66.7 ps
hold slack at FF                            +7.9 ps         +10.0 ps
DRC windows, judged markers                 120 of 600, 0   546 of 2,728, 0
record                                      17 of 17        18 of 18
==========================================  ==============  ==============

Report excerpts (build/s10/slice_release and build/s10/top_release)::

   PASS  goals        1 of 1 items passed
   SIGNOFF PASS dpi_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   PASS  goals        4 of 4 items passed
   PASS  drc          3 of 3 items passed, 2589 s
   SIGNOFF PASS dpi_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

``rebuilt`` was not applicable because the top's configuration listed no
committed view at the time; the release run of r14 judges it. ``faults``
is not applicable at either level, because no planted fault is listed for
the command; the project's own bad inputs are run by make (the dpi
Verification Plan, section 6).
