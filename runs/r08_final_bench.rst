..
   ----------------------------------------------------------------------
   r08_final_bench.rst
   Both levels judged again with the final testbench
   ----------------------------------------------------------------------

###############################################
r08: both levels signed off, final testbench
###############################################

Run r06 left eight slice mutants alive, six of them in the MBIST fail logic,
because no bench run had a failing macro. Commit bbaf22f ("Let the macro
models inject cell faults so that MBIST failures are tested") made the
macro models inject cell faults under ``+mbist_faults`` and extended the
``mbist`` run with three MBIST runs through the TAP that check each macro's
fail bit and first failing address. The layouts of run r06 did not change;
both levels were judged again with ``signoff run signoff/NAME.toml -j 8 -D
build=build/r06 --record``, the slice first. Both verdicts are SIGNOFF PASS,
with the same recorded figures as r06.

The function figures of both runs are listed below.

==========================================  ============  ============
Figure                                      r06           r08
==========================================  ============  ============
slice mutants, all draw                     27 of 30      28 of 30
slice mutants, control draw                 15 of 20      19 of 20
top mutants, all / control                  30 / 20       30 / 20
slice lines / branches covered              97.2% / 96.8% 98.6% / 98.4%
top lines / branches covered                98.4% / 98.5% 98.8% / 98.8%
bench runs, slice configuration (s)         6.9           12.8
==========================================  ============  ============

The three survivors are listed in the test plan with their reasons: the
slice's ``bist_fail`` output, which the top leaves open (mutant 26); a
collar that writes in every MBIST step, which on a read step stores the
value that the read expects and so changes no memory word and no result
(mutant 98); and a window decision that only a ``win_complete`` without
``win_valid``, or with ``win_drop``, could show, which the top never drives
and the slice's own assertion forbids (mutant 16).

Report excerpts (build/r06/signoff/dpi_slice and dpi_top)::

   PASS  mutants      2 of 2 items passed
           note: survivor 16 (all): rtl/slice/dpi_slice.sv:234: 'win_valid_q & ~win_drop_q' stuck at 1 ...
   SIGNOFF PASS dpi_slice: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

   PASS  levels       1 of 1 items passed
   figures: ... setup_slack_ns=0.066746 hold_slack_ns=0.010041 ...
   SIGNOFF PASS dpi_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

CI passed in a fresh clone with an empty HOME at commit a094f05 (7 steps
passed, 0 failed) with the new bench. ``make BUILD=build/r06
selftest-bench`` refused all three bad inputs of the bench, among them the
``mbist`` run with the models' faults switched off.
