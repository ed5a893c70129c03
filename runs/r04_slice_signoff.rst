..
   ----------------------------------------------------------------------
   r04_slice_signoff.rst
   Routed slice and its whole sign-off
   ----------------------------------------------------------------------

####################################
r04: routed slice, whole sign-off
####################################

The slice was taken from synthesis to GDS with ``make BUILD=build/r04
route-slice`` (4 threads) at the floorplan of commit "Bring the testbench to
the settled orderings and add a run for every rule", and judged with
``signoff run signoff/dpi_slice.toml -D build=build/r04 --record``. The
verdict is SIGNOFF PASS, and runs/signoff.csv holds its figures.

Two earlier routings of the same flow decided the settings of this one.

==================================  ==============  ==============
Figure                              first routing   r04
==================================  ==============  ==============
core (um)                           192.6 x 289.4   193.4 x 291.6
routed utilization                  50.2%           49.7%
setup WNS at SS (ps, sign-off)      +103.5          +86.4
hold WNS at FF (ps, sign-off)       -0.6 (shift)    +7.9
static IR drop VDD / VSS            0.51% / 0.49%   0.22% / 0.22%
router violations, DRC, LVS         0, 0, clean     0, 0, clean
power at TT on the workload (mW)    112.1           112.2
==================================  ==============  ==============

The first routing failed three items. Shift hold missed by 0.6 ps at
``scan_in[3]`` because the repair saw only the functional mode: the repair
now loads all four modes at SS and FF. The static drop was 0.51% against
the slice's 0.4% share, at clock leaf buffers that stood 3.5 to 4.5 um from
the nearest strap via at row ends beside the macros: clock buffers are now
moved onto the nearest M5 strap after the tree. The routed slice stood at
50.2%, over the 50% target, because the outline allowed 15% growth from the
scan-inserted cells where 19% was measured: the floorplan now allows 25%.
The router also reported 6 spacing markers on M4 between back-to-back macro
columns 0.020 um apart; the columns now stand one site apart.

Sign-off report excerpt (build/signoff/slice_final)::

   PASS  slack        72 of 72 items passed
   PASS  ir           2 of 2 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          7 of 7 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  mutants      2 of 2 items passed
   slack | setup/func/SS | 0.08642 ns (at least 0), tbl_data[116] to tbl_data_q[116]$_DFF_P_/D
   slack | hold/func/SS  | 0.014884 ns (at least 0), u_mbist.bist_expect[5]$_SDFF_PP0_/QN to u_east.lane_bits[326]$_DFF_P_/SI
   ir | drop/VDD | 0.21586 % (at most 0.4), 1.51 mV at hold6807 (155.547, 125.55)
   clocks | slew/func/TT | 25.16 ps (at most 60); 0 of 3762 pins over
   coverage | lines 97.235 %, branches 96.774 %
   mutants | all 27 of 30 caught, control 15 of 20 caught
   SIGNOFF PASS dpi_slice: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

Left unchecked or open. The DRC deck ran on 120 of the die's 600 windows,
as the command does by default for a die of this size; 33,973 markers lie in
11 rules that stock blocks also break and are not judged. The SRAMs have no
layout in the kit and stand in the GDS as black boxes. Eight mutants
survive, all in MBIST fail-bit and fail-address logic (which acts only on a
failing read, and the macro models never fail), in the unused bist_fail
pin and in a decision term that the top never drives; the bars are met.
About 3,500 of the 4,953 buffers are hold buffers from a 10 ps hold margin
plus 20 ps at the SRAM inputs, which could be trimmed.
