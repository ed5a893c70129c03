..
   ----------------------------------------------------------------------
   r09_fault_module.rst
   Both levels judged after the fault logic moved
   ----------------------------------------------------------------------

##############################################
r09: both levels signed off, one fault module
##############################################

Commit e45178a ("Keep the macro models' cell faults in one module") moved
the cell-fault logic that run r08 added to the three SRAM models into one
module, ``mbist_fault_column``, which each model instantiates and both
sign-off configurations name with each macro's model. The layouts of run
r06 did not change, and both levels were judged again with ``signoff run
signoff/NAME.toml -j 8 -D build=build/r06 --record``, the slice first.

The results are listed below.

==========================================  ============  ============
Figure                                      r08           r09
==========================================  ============  ============
slice verdict                               PASS          PASS
top verdict                                 PASS          PASS
slice mutants, all / control                28 / 19       28 / 19
slice lines / branches covered              98.6% / 98.4% 98.6% / 98.4%
recorded figures of both levels             as r06        as r06
==========================================  ============  ============

Report excerpts (build/r06/signoff/dpi_slice and dpi_top)::

   SIGNOFF PASS dpi_slice: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
   PASS  levels       1 of 1 items passed
   figures: ... setup_slack_ns=0.066746 hold_slack_ns=0.010041 ...
   SIGNOFF PASS dpi_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

CI passed in a fresh clone with an empty HOME at commit e45178a (7 steps
passed, 0 failed).
