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
       Last, start is written 0 and then 1 during a run, with the
       Update-DR of the second start placed in quarter core cycles across
       the run's last core cycle (48 settings over 12 core cycles, with the
       top alone, the top and slice 0, or slices 0 and 1 selected). Every
       selected controller must report done with passing results, whether
       the edge was ignored or began a run, a top-only edge must be ignored
       up to the run's last cycle and begin a run after it, and the next
       start written 0 and then 1 must begin a run.
     - R14, R29
   * - ``tap``
     - IDCODE after ``trst_n`` and after five ``tck`` cycles with ``tms`` = 1,
       IR capture 4'b0101, BYPASS as a one-bit delay for every other code.
       Releases 1 and 9 ns before a ``tck`` edge with ``tms`` = 1, and clean
       releases 10.5 and 19 ns before an edge followed by ``tms`` = 0, 1, 0, 0,
       which must reach Shift-DR of IDCODE at once. Pause and Exit2 states,
       and ``MBIST_CTRL`` cleared by Test-Logic-Reset through ``tms``.
       Then two MBIST starts with ``tck`` stopped low after its falling
       edge in Update-DR for 3,000 core cycles, each of which must set
       done for every selected controller. Then three starts followed by
       a TAP reset within the run's drain: ``trst_n`` 15 ns after the
       falling edge in Update-DR with the core idle, and ``trst_n`` 40 core
       cycles after it, or Test-Logic-Reset through ``tms``, with the start
       given during the context initialization. The whole ``MBIST_RESULT``
       is read 3,500 core cycles after the Update-DR, and every selected
       controller must be done with its expected results.
     - S2, R25, R26, R27
   * - ``tap`` with ``+sram_fold``
     - After the TAP checks the run raises ``test_mode`` before a core reset
       ends and works at the functional clocks with ``scan_en`` = 0. Between
       windows it commits the entry that stands on the lane macros' write
       data pins and writes ``ACT_DATA`` and ``DEFAULT_ACTION``. It sends 24
       random batches (slots of every outcome, words back to back or with
       gaps, idle data, ``m_res_ready`` high, random or in bursts), then one
       window for each entry bit that can survive, as the lowest rule of
       slice 0 and again of slice 1, 2 or 3, and bits 0 to 3, 7 and 9 in
       every slice. Each record is predicted from the folds of the lane,
       vector, context and action macros and compared in order, with a
       latency of 11 edges where ``m_res_ready`` is high. The counters and
       all 698 bits of ``MBIST_RESULT`` (0) are checked as well. The run
       then returns to func without a reset, with every lo half dead and
       every hi half open, and raises ``test_mode`` for the one edge at
       which a single word's lane registers load, in 293 flows that reach
       every hi entry bit in the same way. A fill of every lane macro and
       an action commit to each action macro made in test mode must show
       in neither part, and nor must the context writes of test mode. A
       fold with address bit 0 inverted, and a hi lane macro whose address
       bit 0 is inverted at every access, must each fail the run.
     - R20
   * - ``ahb``
     - Every ERROR case (size, alignment, unmapped, read-only write,
       write-only read), IDLE and BUSY with zero-wait OKAY, ``ahb_hsel`` = 0,
       a burst to ``TBL_DATA0`` to ``TBL_DATA3``, and no effect of any ERROR
       access on register read-back. Then eight kinds of transfer (writes of
       ``ACT_DATA``, ``TBL_DATA0``, ``DEFAULT_ACTION`` and ``CTRL``, reads of
       ``ID`` and ``CNT_WINDOWS``, an unmapped and a misaligned write), each
       addressed at each of the first six ``hclk`` edges after ``hresetn``
       rises from 4 to 8 cycles low. Each must end with ERROR and no effect
       (before the fourth or sixth edge only) or be served in full, and
       unmapped and misaligned ones with ERROR.
     - R11, R25, R28
   * - ``rules``
     - Each of the 1,024 rules matched alone, so every rule index and every
       slice's encoder is seen, then 400 flows with random rule sets under
       back-pressure, against the model.
     - R1, R8

The other runs hold ``test_mode`` at 0, so they cannot see the read data
bypass of the SRAM wrappers, and a mutant in its multiplexers or XOR cells
survives. So does a mutant that inverts a lane address bit at every access,
because writes and reads then share the inverted address. Release 1.2
therefore adds a phase with ``test_mode`` = 1 and ``scan_en`` = 0 at the
functional clocks (R20). The sign-off command takes at most twelve runs and
the bench already had twelve, so the phase is added to the ``tap`` run
behind its own plusarg, ``+sram_fold``, and the run is named
``test=tap,sram_fold``. The ``tap`` run was chosen because it is short,
loads no tables, and ends with ``MBIST_CTRL`` cleared, which test mode
requires. Its checker computes each macro's fold from the dpi Classifier
Interface, sections 11.2 to 11.6, and compares the records, counters and
``MBIST_RESULT`` that follow from it with those seen at the ports.
For the same reason the TAP edge and reset cases of release 1.5 are
phases of the ``tap`` run, and the fabric reset's edges a phase of the
``ahb`` run, and the MBIST restart of release 1.6 is a phase of the
``mbist`` run. Each phase can also run alone as ``+test=tap_update_edge``,
``+test=mbist_tap_reset``, ``+test=fabric_release`` or
``+test=mbist_restart``.

With ``test_mode`` held at 1 the hi lanes give the same vector as the lo
lanes, which the priority encoder prefers, so a fault in a hi lane macro
never reaches a port. The single edge in test mode reaches them. It goes
beyond the conditions of section 11.6 and rests on sections 11.2 to 11.4
alone, because no macro access falls on that edge and the lane registers
are the only read registers whose load there is used. No existing run, check or
assertion is removed or loosened.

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

6.1 Scripts
-----------

The scripts and what each checks are listed below.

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
       traced through the tree to its port. From release 1.2 the chip
       enable pin of every macro must also stay 0 at every clock edge and
       never leave 0 through shift and capture, because the constraints of
       these two modes rely on it at the macros' other input pins. Covers
       R2 and S4.
   * - scan capture against the RTL
     - The capture run above writes each flop's loaded and unloaded value.
       The RTL of the same level, with the project's macro models, gets the
       loaded values by register name (a netlist flop carries its RTL
       register's name), the same constant inputs with ``test_mode`` = 1 and
       ``scan_en`` = 0, and one edge of the same clock. Its registers are
       then compared with the unloaded values bit by bit. The inversions
       along each chain, flop outputs included, are traced from the
       netlist. Every chain flop must map to an RTL register bit. No flop
       may unload an unknown value, in the netlist or in the RTL, those fed
       by macro outputs included, and each flop that does is listed by
       name.
   * - unobserved logic report
     - Every logic cell of the routed netlists is followed forward to the
       flops, latches, clock gates, macros and output ports that it
       reaches. Cells that reach macro input pins and nothing else are
       counted for the slice and for the top's own logic, with the macro
       pins that they reach, together with the flops that capture an
       unknown value in the check above. Each such cell is listed with its
       reason (macro clock pins alone, a ``test_mode`` gate of a chip
       enable or a cell behind one, a buffer or inverter between the fold's
       tap and a macro pin, or none found), and the cells are counted by
       reason for the slice, the top and the block. From release 1.3 the
       spare cells, whose inputs are tied low and whose outputs are open,
       are listed under a reason of their own.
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
   * - MBIST with planted cells
     - The same TAP procedure runs on the RTL and on the routed netlists
       with stuck cells that the macro models plant from a plan
       (``+mbist_fault_plan``). Exactly the planted macros must report
       fail, each at the address where March C- first reads one of its
       planted cells. Every other macro must read fail 0 and address 0x00,
       all five done bits must be 1, and the run must end within 40,000
       core cycles. Each model must report every cell that the plan lists
       for it. Covers R14.
   * - test files and MBIST vector replay
     - The scan chain lists refuse a netlist whose trace finds a fault, and
       the top's list requires each slice run to match the slice's own
       chain. The TAP file refuses RTL that it cannot parse, an opcode
       given twice and a register length that differs in the routed
       netlist. The vector replay drives the routed netlists of both levels
       from the vector file alone and compares ``tdo`` on every line that
       gives a value.
   * - floorplan and scan target check
     - On the placed design and the flow's settings, and again on the
       routed DEFs of both levels: utilization (routed, without fill),
       keep-outs, pin sides and order, macro orientation, channel widths,
       routing layers, 8 chains per level within 2% of the mean, a lockup
       latch at every ``clk`` to ``hclk`` change, each synchronizer's first
       stage followed by its own second stage, and the SLVT share against
       32% of the standard cells. Covers R15.
   * - hold buffer and clock tree reports
     - Not checks, but reports of the routed levels that refuse bad inputs:
       the hold buffers sorted by the endpoints that they protect, and the
       insertion delay and skew of every clock at each level and flat
       (dpi Integration Notes, sections 3 and 8).
   * - slice pin budget check
     - The minimum delay of every slice pin in the slice's constraints, the
       budget against which the slice was closed, is compared with the
       early arrival that the routed top gives the pin at FF, as routed
       with its hold buffers, at each of the four slice instances in every
       mode. A pin below its budget, a budgeted pin without a figure, and
       a record of the top that is missing, cut or not parsed all fail. It
       runs in ``make signoff`` as ``make check-slice-budgets``. Covers
       R19.
   * - spares report
     - ``make report-spares`` reads the routed DEFs of both levels and
       lists the spare clusters and their cells by type, the largest
       distance from any register to its nearest cluster (limit 30 um,
       x plus y), the clusters within 50 um of the event counters at the
       top (at least 8), every spare pin that is not on its cluster's
       tie-low net or whose output is connected, and the 12 revision bits
       with the tie cell that drives each and the value that it gives.
       It fails on a limit missed, on such a pin, on a revision bit whose
       driving tie cell is not of the value that the bit was built with or
       whose other tie cell is not beside it, and on a DEF that is missing
       or a line that it cannot parse. Covers R23 and R25.

The planted cells are listed below. Every bit of the address is 1 in at
least one expected first failing address and 0 in another. March C- reads
cells stuck at 1 in its second element and cells stuck at 0 in its third,
so the expected first failing address of a macro is its lowest cell stuck
at 1, else its lowest cell stuck at 0. In ``u_slice1/u_vec_lo`` the cell
stuck at 1 is therefore read first, although the cell stuck at 0 sits at a
lower address.

=======================  ======  ========  =======  ========  =============
Macro                    Result  Data bit  Address  Stuck at  First failing
=======================  ======  ========  =======  ========  =============
``u_ctx``                0       41        0x5A     1         0x5A
``u_act2``               3       31        0xE7     0         0xE7
``u_slice0/u_lane2_hi``  10      127       0x81     1         0x81
``u_slice1/u_lane5_lo``  33      0         0x42     0         0x42
``u_slice1/u_vec_lo``    39      17        0x13     0         0xB6
``u_slice1/u_vec_lo``    39      90        0xB6     1         0xB6
``u_slice2/u_lane7_hi``  56      64        0x24     1         0x24
``u_slice2/u_vec_hi``    58      100       0xC3     0         0xC3
``u_slice3/u_lane0_lo``  59      63        0x18     1         0x18
=======================  ======  ========  =======  ========  =============

The result index is the macro's order in ``MBIST_RESULT`` (dpi Classifier
Interface, section 9.4).

6.2 Results
-----------

Run r13 ran the scripts on the routed layouts of run r06 (``make checks
check-final-layout check-flat-timing report-scan-unobserved`` and the
matching self-tests). The results are listed below.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Check
     - Result (run r13 on the layouts of r06)
   * - scan shift
     - slice 8 chains of 470 to 471 flops, top 40 chains of 188 to 471
       flops, 974 shift cycles, no error
   * - scan capture
     - top: ``clk`` alone captures 16,276 flops and 279 ``hclk`` flops hold;
       ``hclk`` alone captures 279 and 16,276 hold; 4 lockup latches; no
       flop of the other clock changed in 16 patterns each
   * - scan capture against the RTL, slice
     - 16 ``clk`` captures of 3,762 flops, 60,192 values compared, 45,344
       of them known in both, 7,460 changed by the capture, no mismatch,
       every flop mapped. 2,304 flops capture an unknown value from the
       macros (``u_west.lane_bits`` and ``u_east.lane_bits``, 768 each,
       ``u_centre.u_lo.lane_bits``, ``u_centre.u_hi.lane_bits`` and
       ``u_centre.stored``, 256 each).
   * - scan capture against the RTL, top
     - 16 ``clk`` and 16 ``hclk`` captures of 16,555 flops, 529,760 values
       compared, 453,427 of them known in both, 32,729 changed by the
       capture, no mismatch, every flop mapped. 9,660 flops capture an
       unknown value: the five registers above in each slice (9,216), 354
       ``bist_fail`` and ``bist_fail_address`` bits of the slice collars,
       and 90 of the top's own (``u_merge.record_data``, 32,
       ``u_context.evicted_flow``, 20, the four ``u_context.decide_*``
       flags and 34 collar bits of the action and context macros).
   * - four-state reset
     - 3 scenarios pass on RTL and on the routed top netlist
   * - MBIST on the routed netlists
     - 77 macros pass, 17,856 core cycles from the start update to the end
       of the result scan (limit 40,000)
   * - MBIST with planted cells
     - RTL and routed netlists: 9 cells planted in 8 macros, the 8 macros
       fail at their planted first failing addresses, 69 macros pass, 5
       controllers done, 17,856 core cycles (limit 40,000)
   * - MBIST vectors on the routed netlists
     - 754 ``tdo`` bits compared on 798 ``tck`` cycles, no mismatch
   * - flat timing
     - all 4 modes: setup +59.8 ps at SS, hold +7.4 ps at FF, no failing
       endpoint
   * - routed floorplan and scan targets
     - slice utilization 49.7% (target 50%), SLVT 0.7% of the slice's and
       3.0% of the top's standard cells, chains within 0.16% and 0.33% of
       their means
   * - bad inputs
     - every self-test case is refused: 3 reset, 2 shift, 2 capture, 2
       scan capture against the RTL, 2 unobserved logic report, 1 MBIST,
       3 MBIST with planted cells, 6 test files and vectors, 3 flat
       timing, 3 floorplan, 5 reports

The bad inputs of the newer scripts are these. The scan shift and capture
simulation is given a slice netlist with the chip enable of
``u_lane3_lo.u_ram`` tied high, which it must report at that macro alone
while shift and capture still pass. The scan capture against
the RTL is given a slice netlist with the NOR2 before
``u_centre.u_hi.partial[100]`` replaced by a NAND2 (6 mismatches, at that
flop alone), one with a renamed flop (reported unmapped) and one in which
the read register ``u_west.lane_bits[19]`` takes its macro output past the
test-mode multiplexer (an unknown value at that flop alone). The
unobserved logic report is given a missing netlist and a slice netlist
without macros. The MBIST run with planted cells is given two copies of
the routed top netlist, one with the fail bit of ``u_slice1/u_lane5_lo``
and one with address bit 7 of ``u_slice2/u_vec_hi`` held at 0 between
slice and TAP, on which the all-pass run still passes, and a plan with a
line that does not parse. The test files are given a slice netlist with
one scan input left open, an opcode written as an expression, two
instructions on one opcode, a top netlist with one ``MBIST_CTRL`` shift
bit renamed, a vector file with one expected ``tdo`` bit flipped and a
vector file cut after 500 lines.

Run r15 ran the same scripts and self-tests on the layouts of release
1.1, and each gave the result above, with two counts changed: the top's
scan capture allows 9,661 X flops, and scan leaves 2,780 of 10,771 slice
cells and 857 of 8,603 top cells unobserved, fewer hold buffers standing
in front of the macros. Every bad input was refused again (34 cases).

The slice pin budget check was run on the timing records of run r15 and
fails there, with 30 of 222 pins below their budgets, the worst at
``scan_out[3]`` in capture by 83.5 ps. On the records of run r06 it passes
with at least 5.0 ps to spare. Its bad inputs are a cut record, a pin
without a figure, a raised budget and a budget line that does not parse.

The scan shift and capture simulation with the chip enable assertion was
also run on the layouts of release 1.1 (run r15), where every macro's chip
enable stayed 0 throughout shift and capture.

Run r17 ran the scripts on the layouts of release 1.2. Scan shift passes
through 8 chains of 470 to 471 flops in the slice and 40 chains of 188 to
471 at the top, the four-state reset simulation passes in its three
scenarios, and all 77 macros pass MBIST on the routed netlists. With cells
planted, the 8 planted macros fail at their expected addresses within
17,856 core cycles. The vector replay compares 754 ``tdo`` bits with no
mismatch. Flat timing passes in all 8 sessions, with setup +98.2 ps at SS
and hold +8.2 ps at FF, and the routed slice is at 49.9% utilization
without fill. The checks added for release 1.2 are given in section 6.5.

6.3 What scan leaves unobserved
-------------------------------

Up to release 1.1 the macros were neither written nor read with
``test_mode`` = 1, so the logic that drives only macro inputs (address,
write data, write enable, chip enable and the MBIST multiplexers of the
collars) had no path to a scan flop. MBIST drives the macros through the
collars' own side, so the functional side of each collar multiplexer and
the logic in front of it were tested by neither, and the flops that load
macro outputs captured an unknown value. The counts are given in the
following table.

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - Count
     - Release 1.0 (r13)
     - Release 1.1 (r15)
   * - slice cells ending only at macro inputs
     - 3,341 of 12,879
     - 2,780 of 10,771
   * - top cells ending only at macro inputs
     - 794 of 9,737
     - 857 of 8,603
   * - block cells ending only at macro inputs
     - 14,158
     - 11,977
   * - flops capturing an unknown value, slice
     - 2,304
     - 2,304
   * - flops capturing an unknown value, block
     - 9,660
     - 9,661

In the slice of run r13, 2,903 of those cells reach only write data pins,
274 only address pins, 131 only enables, 21 only macro clock pins and 12
several kinds, and every macro input pin of both levels has at least one
such cell in front of it, a cone of 1 to 33 cells in the slice and 1 to 40
at the top. Release 1.1 counts fewer cells because fewer hold buffers stand
in front of the macros.

Release 1.2 adds the read data bypass of the dpi Specification, section
8.4. In test mode each wrapper gives the fold of its macro's input pins in
place of the read data, so the flops that load read data observe every cone
above and capture known values. Only the cells that reach the macro clock
pins alone stay unobserved. Observation flops alone, an exclusive OR tree
of each macro's inputs into a few new scan flops, would have covered the
input cones without touching the read path, but would have left every flop
that loads read data capturing an unknown value.

6.4 Known limits
----------------

The known limits of these scripts are listed below.

- Up to release 1.1 a flop whose input logic is fed only by macro outputs
  could unload an unknown value in capture and was listed, not failed, and
  the RTL held ``bist_fail`` and ``bist_fail_address`` of a collar where
  the netlist gave an unknown value (388 flops of the top, counted apart).
  With the bypass of release 1.2 every such flop loads a known value in
  test mode, and the check fails on any flop that unloads an unknown value.
- Scan leaves 6,073 cells of the block unobserved outside the macro clock
  pins on the layouts of release 1.2 (run r17, section 6.5): 5,996 buffers
  and inverters between the fold's tap and the macro pins, and 77
  ``test_mode`` gates with the cells behind them. MBIST drives through
  the buffers and inverters on every macro access, but its fault coverage
  was not measured.
- The top of run r17 gives every slice pin its budget. Its hold targets
  at the slice pins are written from an earlier top of the same slice
  (build r17d), so a top laid out again can fall short of a budget at a
  pin whose paths changed. ``make check-slice-budgets`` in ``make
  signoff`` fails on such a pin, and the targets can then be written again
  from the new top.
- The capture simulation has no cell delays, so the 0 to 4 ns window of
  ``scan_en`` is covered by timing sign-off in capture only. The MBIST
  vector replay has no cell delays either.
- The run with planted cells sees the fail and address bits of the 8
  planted macros at 1. The other 69 macros are seen at fail 0 and address
  0x00 only, so a result bit of theirs held at 0 is not found. Coupling
  faults and faults on the macro pins are not planted.
- The scan chain files give each chain's polarity, not the inversion of
  each element, and are read from the routed Verilog netlists, not the
  DEF files, since the flow writes both from the same database.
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

6.5 Release 1.2
---------------

The checks of release 1.2 and their targets are listed below. Run r17
gives the figures of release 1.2, and those of release 1.1 are from run
r15.

.. list-table::
   :header-rows: 1
   :widths: 22 24 24 30

   * - Check
     - Release 1.1 (r15)
     - Release 1.2 target
     - Release 1.2 (r17)
   * - scan capture against the RTL, both levels
     - no mismatch, 2,304 X flops in a slice and 9,661 in the block, and
       388 collar flops of the top counted apart
     - no mismatch and no X flop, the collar flops of the top included
     - met: no mismatch and no X flop, slice 16 captures of 3,762 flops,
       top 16 ``clk`` and 16 ``hclk`` captures of 16,555 flops
   * - unobserved logic report
     - 11,977 cells in the block
     - only cells that reach macro clock pins alone, each listed with its
       reason
     - missed: 6,154 cells in the block, 6,073 of them outside the macro
       clock pins (slice 1,482 of 14,583 cells, top 226 of 9,094), each
       listed with its reason
   * - macro chip enable in the scan shift and capture simulations
     - 0 at every macro: 18 macros at 298,350 clock edges (slice), 77 at
       2,476,243 (top)
     - 0 at every macro throughout shift and capture
     - met: 18 macros at 298,350 clock edges (slice), 77 at 2,476,243
       (top)
   * - slice pin budget check in ``make signoff``
     - 30 of 222 pins below their budget at FF
     - no pin of the 222 below its budget on the final top, in every mode
     - met: 222 pins at or above their budgets in 4 modes, the least by
       5.3 ps at ``tbl_data[21]`` (capture, ``u_slice0``)
   * - bench run with ``test_mode`` = 1 (section 3)
     - none
     - passes on the RTL and the routed netlists, and the mutants check of
       both levels, all-module and control draws, passes at the release
       bars
     - met: passes on the RTL and the routed netlists of both levels;
       mutants slice 28 of 30 and 19 of 20, top 29 of 30 and 20 of 20

The unobserved cells of run r17 are listed below by reason.

=====================================  ======  =====  =====
Reason                                 Slice   Top    Block
=====================================  ======  =====  =====
macro clock pins alone                 19      5      81
``test_mode`` gate or a cell behind    17      9      77
buffer or inverter at a macro pin      1,446   212    5,996
none found                             0       0      0
=====================================  ======  =====  =====

The block counts four slices and the top's own cells. The ``test_mode``
gates cannot be observed by scan, which holds ``test_mode`` at 1. The
buffers and inverters stand between the fold's tap and the macro pins:
the fold reads the collar outputs in the netlist, and synthesis and the
layout's repairs place these cells behind that point, where only the
macros read them.

The target was missed in three attempts. The fold at the collar outputs
gives the 6,154 cells above (run r17). Moving the fold's taps onto the
macro pin nets after the layout's repairs, tried on a copy of a slice
layout outside the flow, left 911 of the 1,446 buffers and inverters of
the slice (about 3,989 cells in the block). Those left are inverters that
synthesis put between collar outputs shared by several pins and pins of
the opposite polarity, which no move of a tap removes. With synthesis
keeping every macro data pin net, the fold read none of the 2,466 pin
nets of a slice, because each pin net then reached only its pin, which
is worse. The miss stays listed among the open sign-off items with its
figure and cause.

6.6 Release 1.3
---------------

Release 1.3 adds the spare clusters and the revision fields of the dpi
Classifier Specification, sections 9.4 and 9.5, with no change of
function. The bench is unchanged, and it still expects ``ID`` to read
0x4450_0100 and ``IDCODE`` 0x1D91_5001. The checks of release 1.3 and
their targets are listed below. Run r20, which lays out release 1.3, met
every one of them; its record gives the figures.

.. list-table::
   :header-rows: 1
   :widths: 34 50 16

   * - Check
     - Release 1.3 target
     - Covers
   * - floorplan and scan target check, in CI and on the routed DEFs
     - passes unchanged, with every SDFHx1 a chain member, since the
       clusters hold no flip-flop
     - R21
   * - timing sessions of both levels (clock tree, slice views, sign-off,
       flat timing)
     - no unclocked register and no endpoint without a clock
     - R21
   * - spares report (section 6.1)
     - every register within 30 um of a cluster, at least 8 clusters
       within 50 um of the event counters, no spare pin untied or with
       its output connected, and every revision bit at its value of
       release 1.3
     - R23, R25
   * - bench runs ``ahb``, ``resets`` and ``tap`` on the routed netlists,
       and the MBIST vector replay
     - ``ID`` reads 0x4450_0100 and ``IDCODE`` 0x1D91_5001, the replay
       comparing ``IDCODE`` in cycles 7 to 43
     - R25
   * - unobserved logic report
     - every spare cell listed under its own reason
     -
   * - trial of the release 1.4 patch on the release 1.3 layout
     - setup at SS and hold at FF met on every patched path
     - R23
   * - SHA-256 of the routed DEF and the date-free GDS of both levels
     - recorded with the layout's thread count, for the base comparison
       of release 1.4
     - R24

The bench checks the value of each revision bit, and the spares report
checks which tie cell drives it. CI runs the report and its self-test on
the placed levels. The self-test (``make selftest-spares``) gives the
report 14 bad layouts, each of which must be refused with its own fault:
no clusters, a column moved away from its registers, the clusters near
the event counters removed, a spare output connected, a spare input on
another cluster's tie-low net, a cell missing from a cluster, a revision
pair with its masters swapped, a revision bit driven by its other tie
cell, a component split over two lines, a connection that cannot be
parsed, a pin on two nets, a NETS section cut short, an unknown master
and a missing DEF.

The property proof of the event counters, the base comparison by SHA-256
and the scan capture on the ECO netlist belong to release 1.4 (dpi Design
Review, rows R22, R24 and R25).

6.7 Release 1.4
---------------

Release 1.4 is a metal revision of the release 1.3 top (dpi Classifier
Specification, section 9.7). The frozen sources, bench and scripts stay
as released in 1.3, and every change is a patch in ``eco/`` that make
applies to a copy (``make eco-rtl``): the RTL of the event counters and
the revision values, and the bench's expected ``ID`` and ``IDCODE``. The
patched top has a sign-off configuration of its own with the locked
limits of the top, which compares its layout with the release 1.3 top
(base layers, pins, pin order, outline and clock tree held), proves it
equivalent to a fresh synthesis of the patched RTL and runs the patched
bench on it. The checks of release 1.4 and their targets are listed
below.

.. list-table::
   :header-rows: 1
   :widths: 34 50 16

   * - Check
     - Release 1.4 target
     - Covers
   * - ``make eco-property``, by k-induction
     - the three error counters reach all ones and hold, the other two
       wrap, and ``low_full`` equals the low half being all ones in every
       reachable state; ``make selftest-eco-property`` shows the proof
       failing on the release 1.3 counters and on a gate mutant
     - R22
   * - ``make eco-sim`` and ``make selftest-eco-sim``
     - the twelve bench runs pass on the patched sources, and the
       release bench refuses them for ``ID`` and ``IDCODE`` alone
     - R25
   * - ``make eco-base`` and ``make selftest-eco-base``
     - the SHA-256 of the rebuilt routed DEF and GDS of both levels equal
       the release 1.3 records in ``eco/release_1_3.sha256``, and a
       record with one digit changed fails
     - R24
   * - the patch stage (``make patch-top``) and ``make selftest-eco``
     - no cell added, removed, moved or resized, every net of the patch
       routed, no route violation; 19 bad patch tables refused before
       the database changes
     - R23
   * - ``make eco-checks`` and ``make selftest-eco-checks``
     - reset X, scan shift and capture against the patched RTL (0
       mismatches, 0 X flops), MBIST all-pass and planted, and the vector
       replay on the patched top with the release 1.3 slice; the checks
       refuse the release 1.3 top for its ``IDCODE``
     - R25
   * - ``make eco-masks`` and ``make selftest-eco-masks``
     - only metal and via layers differ between the merged GDS of
       releases 1.3 and 1.4, and the slices are alike; bad GDS files are
       refused
     - R24
   * - ``make check-flat-timing-eco``
     - setup at SS and hold at FF met in every mode, with the release 1.3
       slices
     -
   * - ``make report-eco-paths``
     - setup at SS and hold at FF met through every new net of the patch,
       on the sign-off command's extraction
     - R23

Random scan patterns and the bench runs almost never bring an error
counter to all ones, so the saturation itself is covered by the property
proof and by equivalence with the patched RTL, not by simulation. The
scan capture comparison passes on the release 1.3 top as well, and tells
the two revisions apart only through the vector replay, which compares
``IDCODE``.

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
not checked. In the bench run with ``test_mode`` = 1 the controllers never
raise ``bist_compare``, so the collars' compare of the fold is tested by
scan capture alone. A collar that writes in every MBIST step is not detected
either, because on a read step it stores the value that the read expects,
which changes neither the memory nor a result. The spare cells drive
nothing, so no simulation reaches them, and the spares report alone checks
their connections. Sign-off timing, IR drop, DRC and LVS are the sign-off
command's and are not repeated here.
