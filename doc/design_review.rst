..
   ----------------------------------------------------------------------
   design_review.rst
   Findings against the plan, fixes and covering runs
   ----------------------------------------------------------------------

#############################
dpi Design Review
#############################

1. Findings
===========

The design plan was worked through with concrete failing cases before
design work began, and it was fixed where a case failed. Rows R1 to R15 are
the findings of that review. Rows S1 to S5 come from a second reading of the
fixed plan. The scan bypass of release 1.2 changed the architecture, so its
plan was worked through in the same way, against the requirements, the
plan and the design of release 1.1, and fixed where a case failed. Rows R16
to R20 are the findings of that review. The spare cells and revision fields
of release 1.3, and the metal-only change of release 1.4 that they prepare,
were worked through in the same way, against the requirements, the plan
and the design of release 1.2. Rows R21 to R25 are the findings of that
review. Rows R26 to R28 are faults of release 1.4 that directed
simulation showed at the ports of ``dpi_top``, mended in release 1.5, and
row R29 is one of release 1.5, mended in release 1.6. The
fixes are part of the dpi
Specification and the dpi Classifier Interface. Bench runs are named by their ``+test=`` plusarg, and
flow runs by their check.

Every finding is listed below with its failing case, severity, fix and
covering test or run.

.. list-table::
   :header-rows: 1
   :widths: 5 27 7 29 22 10

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - R1
     - Flows F and G share a slot, and G's window reads the context while
       F's record waits under back-pressure, so F is evicted after completing
       and the late free then erases G.
     - high
     - The completing window's own context write closes the entry. Nothing
       touches the context when a record leaves.
     - ``eviction``, ``random``
     - passed: ``eviction``, ``random``, ``rules`` (r04). Final run: r14, release 1.0 from a clean checkout.
   * - R2
     - With ``clk`` and ``hclk`` asynchronous in shift and capture, hold
       across the lockup latches is never timed and a late ``hclk`` edge
       loses a bit.
     - high
     - Both clocks use one tester waveform in shift and are timed together.
       Only ``tck`` stays asynchronous.
     - timing sign-off in shift (hold at FF), scan shift simulation
     - passed: shift hold at FF +7.9 ps in the slice and +10.0 ps at the top, lockup latches included (r06); scan shift and capture simulation of the routed chains (r06). Final run: r14, release 1.0 from a clean checkout.
   * - R3
     - Slice views written under one mode's case analysis lose the arcs of
       the other modes, and a top mbist SDC naming slice registers matches
       nothing.
     - high
     - Slice views come from an SDC without case analysis on scan ports.
       Each level's mbist SDC names only its own controller.
     - timing sign-off of the top in shift and mbist
     - passed: the top times every mode on the signed-off slice's views, written one corner a session (r06); flat timing of both levels agrees, setup +59.8 ps at SS and hold +7.4 ps at FF (r06). Final run: r14, release 1.0 from a clean checkout.
   * - R4
     - Two 4-word windows end 4 cycles apart and the second reads a vector
       in the cycle the first writes it, and a 9-word window wraps the word
       index.
     - high
     - Framing by ``s_axis_tlast`` and by count. A malformed window is
       dropped whole with no context or vector access, so accepted windows
       end at least 8 cycles apart.
     - ``framing`` with the no-double-request assertion
     - passed: ``framing`` with the slice assertions (r04). Final run: r14, release 1.0 from a clean checkout.
   * - R5
     - With ``tck`` stopped during ``trst_n``, a synchronous TAP reset never
       acts, and an unknown start bit of 1 runs March C- in the field.
     - high
     - ``trst_n`` sets the TAP registers asynchronously (released as in S2).
       The core starts MBIST only on a start edge seen after its own reset.
     - four-state reset simulation
     - passed: four-state reset check, three scenarios (r03). Final run: r14, release 1.0 from a clean checkout.
   * - R6
     - ``hresetn`` during a table commit clears the staging data while the
       core still samples it, so a corrupt entry is written.
     - medium
     - ``hresetn`` clears the request only, never the staging data.
     - ``fabric_reset``
     - passed: ``fabric_reset`` (r04). Final run: r14, release 1.0 from a clean checkout.
   * - R7
     - The kit's SRAM models OR each write into the old word, so March C-
       w0 clears nothing and an evicted flow's vector leaks into the next.
     - medium
     - The project's own overwrite models of the three macros are used in
       every simulation and named as the macros' models for sign-off.
     - final-netlist MBIST simulation, ``eviction``
     - passed: own models in every simulation; netlist MBIST simulation of the placed netlists (r03). Final run: r14, release 1.0 from a clean checkout.
   * - R8
     - A second direction-0 window after the first clears rule bits and
       turns a match into no match.
     - medium
     - A window of a direction already seen is dropped and counted.
     - ``eviction``, ``random``
     - passed: ``eviction``, ``random`` (r04). Final run: r14, release 1.0 from a clean checkout.
   * - R9
     - A window reads its slot, the flush clears it, and the window writes
       its entry back, so the flow survives the flush.
     - medium
     - A flush stops the stream, drains the pipeline and then writes all 256
       entries.
     - ``flush`` (offsets 0 to 7)
     - passed: ``flush`` (r04). Final run: r14, release 1.0 from a clean checkout.
   * - R10
     - Every table write costs the stream a word slot, so a rule reload
       slows the stream below one window per 8 cycles.
     - medium
     - The throughput target holds without table writes, and each write
       costs exactly one slot, a fill 256.
     - ``workload`` (without and with a reload)
     - passed: 8 cycles per window; 8.28 with a reload (r04). Final run: r14, release 1.0 from a clean checkout.
   * - R11
     - With ``rst_n`` low and ``hresetn`` high, a counter read waits for an
       acknowledge that never comes and stalls the bus through the reset and
       initialization.
     - medium
     - Every core-domain access while the core is not ready ends at once
       with a two-cycle ERROR and no effect.
     - ``core_reset``
     - passed: ``core_reset`` (r04). Final run: r14, release 1.0 from a clean checkout.
   * - R12
     - A false path on ``scan_out`` removes its hold check, and ``scan_in``
       bits into a slice reach arcs that no case analysis blocks.
     - medium
     - Each level gates its ``scan_out`` with ``test_mode``, and the top also
       gates the ``scan_in`` bits to the slices, so no exception is needed.
     - timing sign-off of both levels in func and mbist
     - passed: func and mbist constrained at both levels, no exception on the scan ports (r06). Final run: r14, release 1.0 from a clean checkout.
   * - R13
     - With one source point per bump, ASAP7's thin M9 reads about 2.7% and
       a 1.6% top share fails.
     - high
     - Each bump is a 16 um pad fed at points along the M9 straps. The 2.4%
       at simulated power is split 0.4% slice and 2.0% top.
     - static IR at both levels
     - passed: slice 0.22% against 0.4%, top 0.77% (VDD) and 0.95% (VSS) against 2.0% with the sign-off run fed at the bump points (r06). Final run: r14, release 1.0 from a clean checkout.
   * - R14
     - Reading the 77 results one macro at a time takes about 73,600 core
       cycles against the limit of 40,000.
     - medium
     - One 698-bit ``MBIST_RESULT`` register captures all results and the
       done bits at once.
     - final-netlist MBIST simulation, ``mbist``
     - passed: 18,045 core cycles in the bench, 17,856 on the placed netlists (r03, r04); on the routed netlists with 8 planted failing macros, each reported at its first failing address (r13). Final run: r14, release 1.0 from a clean checkout.
   * - R15
     - A slice core sized from the synthesized cell area ends at 51 to 53%
       utilization after scan swap, taps and routing growth.
     - medium
     - The core is sized from the scan-inserted area with taps plus 15% and
       fixed at RTL freeze from the placed netlist.
     - floorplan check of the flow
     - passed: routed slice at 49.7% without fill, by the sign-off run and the final layout check (r06). Final run: r14, release 1.0 from a clean checkout.
   * - S1
     - A later window of a completed flow finds the entry closed, starts the
       flow again, and its new result replaces the one already sent.
     - high
     - A completed entry stays valid with both seen bits and done set, so
       later windows are dropped. Another flow replaces a completed entry
       without an evicted record, and software flushes before reusing flow
       IDs.
     - ``eviction``
     - passed: ``eviction`` (r04). Final run: r14, release 1.0 from a clean checkout.
   * - S2
     - A release synchronizer on ``trst_n`` makes the TAP miss the first two
       ``tck`` edges after the release, against IEEE 1149.1.
     - medium
     - The TAP's asynchronous resets come straight from ``trst_n``, and
       ``tms`` = 1 is required around the release.
     - ``tap``, four-state reset simulation
     - passed: ``tap`` (r04). Final run: r14, release 1.0 from a clean checkout.
   * - S3
     - An AHB write addressed during ``hresetn`` is lost but answered with
       OKAY after the reset.
     - medium
     - A data-phase register that ``hresetn`` does not clear holds
       ``ahb_hreadyout`` low in reset and gives the ERROR response after it.
     - ``fabric_reset``
     - passed: ``fabric_reset`` (r04). Final run: r14, release 1.0 from a clean checkout.
   * - S4
     - Capture relies on the tester's ``clk`` and ``hclk`` edges being
       aligned within picoseconds.
     - medium
     - Each capture cycle pulses only one of ``clk`` and ``hclk``.
     - scan shift simulation, timing sign-off in capture
     - passed: scan capture simulation on the routed netlists, ``clk`` alone and ``hclk`` alone, 16 patterns each, no flop of the other clock changed (r06); captured values equal the RTL's, bit by bit, at both levels (r13). Final run: r14, release 1.0 from a clean checkout.
   * - S5
     - ``scan_en`` is held constant in both scan modes, so its switching
       before the capture pulse is never timed.
     - medium
     - ``scan_en`` is left free in capture with its 0 to 4 ns input delay.
     - timing sign-off in capture
     - passed: capture setup and hold with scan_en free at both levels (r06). Final run: r14, release 1.0 from a clean checkout.
   * - R16
     - The slice floorplan derives its core from the synthesized netlist.
       The bypass adds about 326 um2 of cells there, so the core grows by
       2 x 1.25 x 326 = 815 um2, its height rounds up to 293.76 um and the
       slice die becomes about 57,750 um2 against its goal of 57,000 um2.
       The top die, built from the slice outline, becomes about 268,700 um2
       against 265,500 um2.
     - high
     - The slice floorplan takes the frozen core of 193.4 x 291.6 um as
       fixed figures, and the utilization check judges the added cells.
     - floorplan log, die area goals of both levels, routed slice within 2
       points of 50% (``make check-final-layout``)
     - passed: the slice floorplan log gives the core as fixed figures,
       193.374 x 291.600 um. The die areas stay at 56,913 um2 (slice) and
       265,174 um2 (top), and both sign-offs pass their area goals of
       57,000 and 265,500 um2. The routed slice is at 49.9% without fill
       (r17)
   * - R17
     - A first draft declared ``clk`` and ``hclk`` exclusive in capture.
       With ``test_mode`` = 1 the ``hclk`` staging registers of the action
       table (``u_ahb.action_data``, ``action_address``) reach
       ``u_merge.record_data`` and the action collars' fail flip-flops on
       ``clk`` through the collars and the fold. No synchronizer qualifies
       those paths, so the crossings check fails in capture once the two
       clocks are unrelated.
     - high
     - Dropped from the plan. Shift and capture keep both clocks in one
       waveform and time them together (R2).
     - crossings check of the top in capture on the release 1.2 netlist
     - passed: the crossings check of the top's sign-off on the release
       1.2 netlist, capture included, with ``clk`` and ``hclk`` related
       and left to timing (r17)
   * - R18
     - Exclusive capture clocks would free no hold buffer, because the scan
       flip-flop's D pin keeps its hold arc with ``scan_en`` = 1 and shift
       times the same ``hclk`` to ``clk`` D pins in the same waveform. They
       would also leave ``scan_en``, whose input delay is on ``clk``,
       untimed to the 279 ``hclk`` flops and the five staging clock gates
       around an ``hclk`` capture pulse, which the capture simulation
       without cell delays does not cover either.
     - medium
     - As R17.
     - hold buffer report of the top by class, capture timing from
       ``scan_en`` to the ``hclk`` clock gates
     - passed: the test-mode bypass class holds 0 hold buffers at both
       levels, and its 191 slice and 101 top endpoints keep at least
       33.2 ps and 25.3 ps of hold slack at FF with every hold buffer at
       zero delay. The top's sign-off times ``scan_en`` in capture to the
       seven ``hclk`` clock gates of ``u_ahb``, the five staging gates
       included, with at least +4,778 ps of setup slack at SS and
       +201 ps of hold slack at FF (r17)
   * - R19
     - The top's hold repair closes a slice pin only to the requirement of
       the slice's timing view, which lies below the budget where the
       slice keeps slack. A re-laid top gave 30 pins less than their
       budgets (83.5 ps at ``scan_out[3]`` in capture) while flat timing
       kept 43.1 ps into every slice. Lowering every budget by a margin
       that large costs at least one buffer on each of the 101 slice port
       endpoints that already fail at 0 ps.
     - medium
     - The budgets are derived again per pin from the routed top, less a
       margin for the measured change between top layouts. Where a pin
       still falls short, the top's repair aims at the budget there, or the
       budget is lowered and the slice closed again. A project check
       compares every pin with the top at FF in every mode.
     - ``make check-slice-budgets`` in ``make signoff``, hold buffer report
       by class
     - check fails on the layouts of release 1.1 (30 pins short, r15
       records). Passed: all 222 pins at or above their budgets on the
       top of run r17 with its hold targets, the least by 5.3 ps at
       ``tbl_data[21]`` in capture. Tops laid out without the targets left
       36 and 16 pins short (builds r17b and r17d), so the top's hold
       repair now aims at the budget at every budgeted pin. The scan
       outputs carry no budget. 74 hold buffers serve the slice pins at
       the top (r17)
   * - R20
     - A mutant that inverts bit 0 of a lane address at every access is set
       aside, because writes and reads share the inverted address. With the
       fold, ``test_mode`` = 1 carries that bit into read bit 0 and on to the
       result pins, and the bench, which holds ``test_mode`` at 0, catches
       neither it nor a mutant in the 2,304 multiplexers and 180 XOR2 cells
       of a slice. The slice has two survivors to spare.
     - medium
     - A bench run with ``test_mode`` = 1 and ``scan_en`` = 0 whose checker
       computes each macro's fold from the dpi Classifier Interface.
     - mutants check of both levels, all-module and control draws, at the
       release bars
     - passed: the mutants check of both sign-offs, slice 28 of 30 (all
       modules) and 19 of 20 (control), top 29 of 30 and 20 of 20, against
       bars of 85% and 70% (r17)
   * - R21
     - A first draft put two SDFHx1 with clock, D, SE and SI tied low in
       each cluster. The chain stitching takes every SDFHx1 and stops on
       one whose clock root is not a scan clock. Placed after stitching,
       the flops are unclocked registers, with D and SE endpoints without
       a clock, in every later timing session (clock tree, slice views,
       flat timing), and the floorplan check in CI counts SDFHx1 cells
       against chain members. A spare flop on the clock tree would change
       the tree and the chains, and a metal change may not join the tree
       later.
     - high
     - The clusters hold no flip-flop. The change planned for release 1.4
       needs no state, and a change that does gets a base-layer release.
     - floorplan check in CI and timing sessions of both levels on the
       release 1.3 layouts
     - passed: the floorplan and scan target check on both routed levels,
       every SDFHx1 a chain member, and the timing sessions of both levels
       and of the flat block with no unclocked register (r20)
   * - R22
     - The counters are read-only over AHB and the bench drives only
       ports. An error counter reaches 0xFFFF_FFFF after 2^32 events,
       4.3e9 cycles with one-word malformed windows and 3.4e10 with
       8-cycle windows, against a bench run of seconds. The saturation of
       release 1.4 and the wraps are never simulated, and mutants in the
       new gate survive unseen.
     - high
     - A property proof of ``event_counters``, run by make, that the three
       error counters reach all ones and hold and the other two wrap, with
       ``low_full`` equal to the low half being all ones as its invariant.
       The proof must fail on the release 1.3 RTL.
     - the proof on the patched RTL and on the release 1.3 RTL
     - planned for release 1.4, not yet run
   * - R23
     - A 17-input AND of two-input gates takes 16 gates, so with the event
       gate and the QN-only flops the patch takes about 18 cells a counter
       and 54 in all, against the draft's 21. A cluster offers about seven
       usable two-input gates, so the three counters need at least eight
       clusters, and one cluster every 40 um down the middle of the 40 um
       spine leaves a register at its edge 40 um away. The draft's timing
       argument, one gate and a 30 um wire, does not cover five gate
       levels driving 33 enables.
     - medium
     - Three NAND2 and three NOR2 a cluster, two columns down the spine at
       a pitch of about 30 um, at least eight clusters within 50 um of the
       counters, the high half's carry net reused where the netlist has
       one, and a trial of the patch on the release 1.3 layout, timed at
       SS and FF, before the base is frozen.
     - ``make report-spares``, trial patch timed at SS and FF
     - passed: ``make report-spares``, nine clusters within 50 um of the
       counters after a third spine column was added (six before); the
       trial patch took 38 spare cells of five clusters, routed clean, the
       worst patched path +134.2 ps at SS and +71.5 ps at FF; no carry net
       could be reused, since synthesis folded the event into it (r20)
   * - R24
     - The GDS writers stamp the current date into the library and
       structure records, so a rebuild of the same database gives new GDS
       bytes, and the planned proof that the release 1.4 build starts from
       the release 1.3 base fails every time. Earlier rebuilds compared
       only the DEFs.
     - medium
     - From release 1.3 the GDS is written without dates. The routed DEF
       and GDS of the rebuilt base are compared by SHA-256 with the
       release 1.3 records, and the layout's thread count is recorded.
     - SHA-256 of the date-free GDS and the routed DEF of both levels, and
       the base comparison of the release 1.4 build
     - the date-free GDS written twice from one DEF gave the same bytes,
       and two fresh builds gave the same routed DEF and GDS at both levels;
       their SHA-256 sums at 8 layout threads are recorded (r20). The base
       comparison of the release 1.4 build found all five sums equal, on
       a copied build folder (r22) and from a clean checkout of the
       release 1.4 commit into an empty folder (r24).
   * - R25
     - The draft made only ``ID[7:0]`` programmable, which is read over
       AHB. ``IDCODE`` reads 0x1D91_5001 in both releases, yet a capture
       that loads an error counter at all ones with its event high wraps
       on release 1.3 and holds on release 1.4. Each release needs its own
       scan expectations, and a good release 1.4 part fails the release
       1.3 patterns. Once the release 1.3 masks exist, ``IDCODE`` can no
       longer be made programmable in metal.
     - medium
     - ``IDCODE[31:28]`` gets tie-cell pairs in release 1.3 like
       ``ID[7:0]`` and is to read 4'h2 in release 1.4. The scan
       expectations and chain hand-off of release 1.4 come from the ECO
       netlist.
     - ``ID`` and ``IDCODE`` read on the routed netlists of both releases
       (``ahb``, ``resets``, ``tap``, MBIST vector replay), ``make
       report-spares``, scan capture against the patched RTL on the ECO
       netlist
     - passed for release 1.3: ``ID`` 0x4450_0100 and ``IDCODE``
       0x1D91_5001 read by the bench on the routed netlists, the MBIST
       vector replay and ``make report-spares`` (r20). The ``IDCODE``
       change and the capture on the ECO netlist belong to release 1.4
       and are not yet run.
   * - R26
     - ``tck`` stopped low after its falling edge in the Update-DR that
       sets start: ``MBIST_CTRL`` loaded only on the rising edge that
       leaves Update-DR, so the run began when ``tck`` restarted and the
       done bits read 0 after 3,000 core cycles. The instruction register
       had the same fault in Update-IR.
     - medium
     - ``MBIST_CTRL`` and the instruction load on the falling ``tck`` edge
       in Update-DR, Update-IR and Test-Logic-Reset (IEEE 1149.1).
     - ``tap`` (phase ``tap_update_edge``)
     - fails on release 1.4, passes on release 1.5 (r25)
   * - R27
     - ``trst_n`` or Test-Logic-Reset between the start and the end of the
       drain: the core loaded select from the live synchronizer at the end
       of the drain, so the cleared ``MBIST_CTRL`` gave a run with nothing
       selected, or with some controllers dropped.
     - high
     - The core takes its copy of select on the start edge, one flop after
       start is synchronized, and holds it until the run ends.
     - ``tap`` (phase ``mbist_tap_reset``)
     - fails on release 1.4, passes on release 1.5 (r25)
   * - R28
     - A transfer addressed at the last ``hclk`` edge of the synchronized
       fabric reset got a zero-wait OKAY with no effect, read data 0, and
       OKAY for an unmapped or misaligned address.
     - high
     - The reset branch of the data phase takes the transfer addressed at
       its own edge, which then ends with the two-cycle ERROR response and
       no effect.
     - ``ahb`` (phase ``fabric_release``)
     - fails on release 1.4, passes on release 1.5 (r25)
   * - R29
     - Start written 0 and then 1 during an MBIST run, with the second
       start edge seen in the core cycle in which the run ends: the edge
       kept the run active while the core returned to initialization, so
       the done bits read 0 and every later start was ignored until
       ``rst_n``.
     - high
     - A start edge sets the run active only while no run is active, so
       an edge in the run's last cycle is ignored like any other during
       the run.
     - ``mbist`` (phase ``mbist_restart``)
     - fails on release 1.5, passes on release 1.6 (r26)

2. Runs
=======

The status column names the run of the runs table in which the covering
test or check passed on the current design, and the final run in which it
passed again: r14, which rebuilt the release from a clean checkout and
ran every bench run, the whole sign-off of both levels, the release bars
and the project's own checks.
Runs r03, r04, r05 and r06 are the placement after the RTL timing fixes,
the slice's whole sign-off, which ran every bench run, the top's first
whole sign-off, and the whole sign-off of both levels on the final layouts
with the project's own checks.

Rows R16 to R20 name run r17, the layouts and sign-off of release 1.2.
Builds r17a to r17e are the successive layouts that led to it. The
final build of r17 gives the same slice as build r17d and the same top as
build r17e.

Rows R21 to R25 name run r20, the layouts and sign-off of release 1.3,
with the trial of the release 1.4 patch on a copy of its top. What they
plan for release 1.4 (the property proof, the base comparison, the
``IDCODE`` change and the capture on the ECO netlist) has not been run.
