..
   ----------------------------------------------------------------------
   verification.rst
   Test plan of the dpi classifier
   ----------------------------------------------------------------------

#############################
dpi Verification Plan
#############################

1. Reference model
==================

The reference model is a SystemVerilog class in a package, written from the
dpi Classifier Interface without DPI. It holds its own copy of every state
that software can reach or that decides a record: the four slices' lane
tables, the vector of each slot in each slice, the 256 context entries, the
action table, ``DEFAULT_ACTION``, ``CTRL.enable`` and the five counters.

The bench hands the model every accepted word, every AHB transfer with its
response, and every reset. The model frames windows, decides each well-framed
window by the four context cases, forms the expected records in order and
counts. The expected record list is compared with the records seen on
``m_res_data``, one by one in order.

Where the interface leaves the order free, the model keeps both outcomes.

* A window that overlaps a commit to an entry it reads may mix old and new
  entries word by word. The model marks its flow, and the flow's record is
  checked for flow ID and position only.
* A record formed between the address phase and the OKAY of a write to
  ``ACT_COMMIT`` may carry the old or the new action. For ``DEFAULT_ACTION``
  the window opens 12 core cycles before the write's address phase, because
  the value is read when the record is formed.
* A commit cut off by ``hresetn`` may have written its entry with or without
  stepping its address. The bench reads the address and the entry back and
  fails only on a stepped address with an unwritten entry.
* A core-domain access that ends with ERROR because the core stopped being
  ready may or may not have taken effect. The model keeps both states until
  traffic or a read-back decides between them.

2. Testbench
============

The top-level testbench is self-checking and written from the interface
alone, independently of the RTL. It drives ``clk``, ``hclk`` and
``tck`` at their nominal periods (941 ps, 1.876 ns, 20 ns) with fixed
first edges. The periods are not multiples of each other, so the phase
between ``hclk`` and ``clk`` drifts by 3 ps every ``hclk`` cycle and the
crossings see every phase over a run. It contains a stream driver with
random gaps, a result sink with random or held-off ``m_res_ready``, an AHB-Lite master and a TAP driver. It
uses the project's overwrite models of the three macros.

The bench is built for the simulator with timing support, runs without DPI,
writes no files, never reaches inside the design and overrides no parameter.
It selects one run by the plusarg ``+test=NAME``, prints the figures of that
run as ``FIGURE name value``, and ends with ``BENCH PASS`` or
``BENCH FAIL``. The runs below together take less than 40 s.

Faulty memory cells are placed by the macro models themselves, not by the
bench. With the plusarg ``+mbist_faults`` each model derives a faulty bit
column from its own instance name (``u_slice2/u_lane5_hi/u_ram``, found
in the same way in the RTL and in a flattened netlist): a stuck cell, and a
word whose writes also land on a second word. The faults are present in two
fixed windows of simulation time, listed below. The reference model computes
the same sites from the macro names of the specification with the same
function, and the bench starts one MBIST run in each window. Without the
plusarg the models behave as plain overwrite memories.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Simulation time
     - Faults in the macro models
   * - before 70 us
     - none
   * - 70 us to 100 us
     - set 1, every macro
   * - 100 us to 130 us
     - set 2, 18 macros of the top and of slices 0 and 2, other sites
   * - from 130 us
     - none

3. Bench runs
=============

The bench runs and what each checks are listed below.

.. list-table::
   :header-rows: 1
   :widths: 14 64 22

   * - Run
     - Checks
     - Covers
   * - ``workload``
     - Sustained full rate with ``s_axis_tvalid`` always high and
       ``m_res_ready`` high, completing flows on spread slots, checked
       against the model. Prints the throughput and latency figures and
       gives the activity for power analysis. A second phase reloads one
       lane table under traffic and prints its cycles per window as an
       information line.
     - R10
   * - ``random``
     - Random traffic with random gaps and back-pressure, table, action and
       ``DEFAULT_ACTION`` writes under traffic, malformed windows, repeated
       directions and evictions, checked against the model. Counters are read
       and compared at the end.
     - R1, R8
   * - ``eviction``
     - Windows F0, F1, G0, G1 on one slot (flows 0x00001 and 0x00100) with
       ``m_res_ready`` high and again held low for 200 cycles, one record per
       flow. A third and fourth window of a completed flow are dropped and
       counted without a record. A new flow on a completed slot gives no
       evicted record. Two different direction-0 windows before direction 1
       keep the first. An evicted flow's vector never leaks into the next.
     - R1, R7, R8, S1
   * - ``framing``
     - Two 4-word windows of one flow, a 9-word window, a word 7 without
       ``s_axis_tlast`` followed by discarded words, then a good pair,
       against the model and ``CNT_MALFORMED``, with the RTL assertion that
       no macro gets two requests in one cycle.
     - R4
   * - ``flush``
     - ``FLUSH`` written at each offset 0 to 7 core cycles after a window's
       word 7 edge. Afterwards every slot used before behaves as invalid:
       a first direction seen before the flush gives no completion, and a
       flow ID used again is classified anew.
     - R9
   * - ``core_reset``
     - ``rst_n`` alone for 4 cycles in mid-traffic, at each of 0 to 12 cycles
       after an evicting window's word 7. An AHB counter read and a
       commit during the reset and during initialization end with ERROR. The
       first access after ``STATUS.core_ready`` reads 1 ends with OKAY.
       Counters, ``CTRL`` and ``DEFAULT_ACTION`` read 0, and traffic then
       matches with the tables loaded before the reset.
     - R11
   * - ``fabric_reset``
     - ``hresetn`` asserted in each ``hclk`` cycle of a ``TBL_COMMIT`` and of
       an ``ACT_COMMIT``, then the tables and actions checked through traffic
       (old or new entry, never corrupt). A transfer addressed during the
       reset is held with ``ahb_hreadyout`` = 0 and ends with ERROR.
       Staging registers read back unchanged.
     - R6, S3
   * - ``resets``
     - All resets together, and each alone, at its minimum length from a
       random start state, and in each cycle of a request and of an
       acknowledge crossing between ``hclk`` and ``clk``. No access hangs,
       every response is legal, and traffic afterwards matches the model.
     - R6, R11, S3
   * - ``mbist``
     - Start through the TAP with all five controllers selected, wait for
       done, read the 698-bit result (every fail bit 0, every done bit 1),
       then reload tables and check traffic. Done bits must read 0 before
       2,560 core cycles and 1 within 2,640 cycles and 3 ``tck`` periods, in
       the run of all five controllers and in a run of one slice alone. A
       start bit left at 1 across a core reset starts no run. A start under
       traffic stops the stream while the FIFO still delivers. Prints the
       MBIST figure. The run ends with three more runs of all five
       controllers, one in each fault window of the macro models (section
       2): every one of the 77 macros faulty, a subset of 18 with other
       sites (slices 1 and 3 clean), then none. Each macro's fail bit and
       first failing address in ``MBIST_RESULT`` must equal those of March
       C- on the faulty column, and each start must clear what the run
       before left. With ``+skip_mbist_faults`` added the run must fail.
     - R14
   * - ``tap``
     - IDCODE after ``trst_n`` and after five ``tck`` cycles with ``tms`` = 1,
       IR capture 4'b0101, BYPASS as a one-bit delay for every other code.
       Releases 1 and 9 ns before a ``tck`` edge with ``tms`` = 1, and clean
       releases 10.5 and 19 ns before an edge followed by ``tms`` = 0, 1, 0, 0,
       which must reach Shift-DR of IDCODE at once. Pause and Exit2 states,
       and ``MBIST_CTRL`` cleared by Test-Logic-Reset through ``tms``.
     - S2
   * - ``ahb``
     - Every ERROR case (size, alignment, unmapped, read-only write,
       write-only read), IDLE and BUSY with zero-wait OKAY, ``ahb_hsel`` = 0,
       a burst to ``TBL_DATA0`` to ``TBL_DATA3``, and no effect of any ERROR
       access on register read-back.
     - R11
   * - ``rules``
     - Each of the 1,024 rules matched alone, so every rule index and every
       slice's encoder is seen, then 400 flows with random rule sets under
       back-pressure, against the model.
     - R1, R8

4. Figures
==========

The bench prints the figures below. Sign-off reads them against their
limits.

=====================  ==========  ===========  =========================
Figure                 Run         Limit        Expected
=====================  ==========  ===========  =========================
window_cycles          workload    8.0          8 (planned)
latency_cycles         workload    14           11 (planned)
mbist_cycles           mbist       40,000       about 17,830 (planned)
=====================  ==========  ===========  =========================

``window_cycles`` is the number of core cycles between the word 7 edges of
the first and the last window of the sustained phase, divided by the number
of windows less one. ``latency_cycles`` is the largest count of rising
``clk`` edges from a word 7 edge to the edge after which ``m_res_valid``
shows its record, over the records that meet an empty FIFO. ``mbist_cycles``
counts core cycles from the Update-DR that sets start to the end of the
result scan.

5. Assertions
=============

The RTL carries the assertions below. They are active in every bench run.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Place
     - Property
   * - slice
     - ``tbl_valid`` and ``req_valid`` are never high in the same cycle.
   * - slice
     - ``win_valid`` comes exactly 2 cycles after word 7 with ``req_last``,
       with exactly one of ``win_new``, ``win_complete``, ``win_drop``.
   * - every SRAM wrapper
     - the macro never gets two requests in one cycle.
   * - top
     - the context and action macros are never read and written in one
       cycle.
   * - top
     - the result FIFO is never written while full.
   * - top
     - the staging registers do not change while a core request is open,
       which covers the data held across the handshake.
   * - top
     - the MBIST select lines do not change while a run is busy.

The bench checks the port protocols itself: ``m_res_data`` stable while
``m_res_valid`` waits for ``m_res_ready``, the two-cycle ERROR shape,
``ahb_hresp`` = 0 in wait states, and ``tdo`` changing only on the falling
edge of ``tck``.

6. Project scripts
==================

The project's own scripts cover what the sign-off command does not measure.
Each has a bad input in the test cases on which it is seen to fail.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Script
     - Checks
   * - scan shift and capture simulation
     - On the final netlist of each level, with ``test_mode`` = 1 and one
       common waveform on ``clk`` and ``hclk``, a pattern is shifted through
       every one of the 40 chains and compared at ``scan_out`` after the
       chain's length, with its inversion parity. Then, 16 times for each
       clock, every chain is loaded, ``scan_en`` falls, ``clk`` alone or
       ``hclk`` alone is pulsed once, and the chains are unloaded: every
       flop of the other clock must hold its loaded value, every flop of
       the pulsed clock must unload a known value, and shifting after the
       capture must still work. The chain trace gives each member's clock,
       traced through the tree to its port. Covers R2 and S4.
   * - four-state reset simulation
     - All state starts unknown. ``tck`` is held at 0 across the ``trst_n``
       pulse and the release of ``rst_n``. After the resets no control
       output (``s_axis_tready``, ``m_res_valid``, ``ahb_hreadyout``,
       ``ahb_hresp``, ``tdo``, ``scan_out``) is unknown, the TAP is in
       Test-Logic-Reset and no MBIST run starts. It runs on the RTL and on
       the routed top netlist with the slice as RTL. Covers R5 and S2.
   * - flat timing
     - The routed top netlist and the routed slice netlist are linked flat,
       each slice copy with the slice's parasitics under its instance path,
       and timed with the top's constraints of each mode, one session for
       each mode and corner, for setup and hold at SS and at FF. Any
       negative slack, a net without parasitics, an unclocked register or
       a warning on the inputs fails it.
   * - final-netlist MBIST simulation
     - The routed netlists of both levels with the project's macro models
       run the TAP procedure, read all 77 results, and report the core
       cycles against 40,000. A model with one stuck bit must be reported
       at its macro and address, and at no other. Covers R7 and R14.
   * - floorplan and scan target check
     - On the placed design and the flow's settings, and again on the
       routed DEFs of both levels: utilization (routed, without fill),
       keep-outs, pin sides and order, macro orientation, channel widths,
       routing layers, 8 chains per level within 2% of the mean, a lockup
       latch at every ``clk`` to ``hclk`` change, each synchronizer's first
       stage followed by its own second stage, and the SLVT share against
       32% of the standard cells. Covers R15.

The results of run r06 on the routed levels are listed below
(``make checks check-final-layout check-flat-timing`` and the matching
self-tests).

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Check
     - Result (run r06)
   * - scan shift
     - slice 8 chains of 470 to 471 flops, top 40 chains of 188 to 471
       flops, 974 shift cycles, no error
   * - scan capture
     - top: ``clk`` alone captures 16,276 flops and 279 ``hclk`` flops hold;
       ``hclk`` alone captures 279 and 16,276 hold; 4 lockup latches; no
       flop of the other clock changed in 16 patterns each
   * - four-state reset
     - 3 scenarios pass on RTL and on the routed top netlist
   * - MBIST on the routed netlists
     - 77 macros pass, 17,856 core cycles from the start update to the end
       of the result scan (limit 40,000)
   * - flat timing
     - all 4 modes: setup +59.8 ps at SS, hold +7.4 ps at FF, no failing
       endpoint
   * - routed floorplan and scan targets
     - slice utilization 49.7% (target 50%), SLVT 0.7% of the slice's and
       3.0% of the top's standard cells, chains within 0.16% and 0.33% of
       their means
   * - bad inputs
     - every self-test case is refused: 3 reset, 2 shift, 2 capture, 1
       MBIST, 3 flat timing, 3 floorplan

The known limits of these scripts are listed below.

- In capture, a flop whose input logic is fed only by macro outputs may
  unload an unknown value and is counted, not failed: ``test_mode`` holds
  every macro's chip enable off, so the macros are never read in test and
  their outputs stay unknown. In r06 this is 9,660 of the top's 16,276
  ``clk`` flops. Captured values are checked for being known, not against
  expected values, since the block has no pattern generator.
- The capture simulation has no cell delays, so the 0 to 4 ns window of
  ``scan_en`` is covered by timing sign-off in capture only.
- Flat timing reads the flow's own extraction for both corners; the
  sign-off command's per-corner files may be named instead.
  Hold inside a slice read the same flat as alone (+7.4 ps at FF).
- Flat timing applies the slice's SRAM derates itself, with values taken
  from the slice's environment constraints, because the top's constraints
  cannot name those macros.
- The four-state reset simulation keeps the slice as RTL, because its
  bench reads slice registers by their RTL names.
- The chain trace's faults for a falling-edge flop and for a clock that
  reaches no port have no bad input of their own.
- No constraint file sets a transition limit on clock pins, so the
  clock-pin slew target has nothing to check; clock slew is held by the
  library limits that timing sign-off judges.

7. Continuous integration
=========================

Every landing runs the sign-off command for the lock, the design and the
bench groups. Mutants are run from the first landing whose bench passes, and
surviving mutants are answered with better tests. Coverage is collected and
held to the targets below on every landing. The CI flow runs synthesis and the layout through global placement
of the slice, fails on an unconstrained endpoint, a constraint that matches
nothing, an illegal macro or an unconnected supply, and then proves the last
netlist equal to the RTL with the equivalence checker. The early sign-off
check runs on every level, and the floorplan and scan target check runs on
the placed design. Tool commands are in the project's tools folder.

The coverage and mutant targets are listed below.

=============================  ==========================
Measure                        Target
=============================  ==========================
lines                          90% or more
branches                       90% or more
toggles                        85% or more
mutants, all modules           85% of 30 or more
mutants, control logic         70% of 20 further or more
=============================  ==========================

8. Not covered by simulation
============================

Table contents cannot be read back, so they are checked only through
traffic. Failing macros are simulated in the ``mbist`` run, with the cell
faults of the macro models, and in the MBIST self-test with its stuck-bit
model. The slice's ``bist_fail`` output is left open by the top, so it is
not checked. A collar that writes in every MBIST step is not detected
either, because on a read step it stores the value that the read expects,
which changes neither the memory nor a result. Sign-off timing, IR drop,
DRC and LVS are the sign-off command's and are not repeated here.
