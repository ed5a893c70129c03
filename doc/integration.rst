..
   ----------------------------------------------------------------------
   integration.rst
   Notes for integrating dpi_top into the SoC
   ----------------------------------------------------------------------

#############################
dpi Integration Notes
#############################

1. Hand-off
===========

``dpi_top`` is delivered as a hardened block that contains four placed
copies of ``dpi_slice``. The repository's Makefile builds the views below
from a clean checkout, and ``make handoff`` collects them in one folder
(``build/handoff``) with the SHA-256 of each file. The small views are also
committed in the repository's ``handoff`` folder, and the sign-off of the
top holds them equal to the ones that the flow builds.

.. list-table::
   :header-rows: 1
   :widths: 22 58 20

   * - View
     - Contents
     - Committed
   * - GDS
     - ``dpi_top`` merged with the slice; the SRAMs are black boxes that
       the SoC's GDS merge fills with the macro layouts
     - no
   * - LEF
     - abstract of ``dpi_top``, signal pins on the south edge on M5 and M7,
       supply pins on M9
     - yes
   * - Liberty
     - one timing view per corner (SS 0.63 V 100 C, TT, FF), each written
       with only that corner loaded, from constraints without a driving
       cell, derate or case analysis on the test ports, so that one view
       serves every mode; the chip applies its own drivers and derates
     - yes
   * - netlists
     - final Verilog netlists of ``dpi_top`` and ``dpi_slice``
     - no
   * - SPEF
     - extracted parasitics of each level at SS, TT and FF; one set of
       extraction rules serves every corner, so the three files of a level
       hold the same values
     - no
   * - SDC
     - one file per mode (func, mbist, shift, capture) and corner (SS,
       TT, FF) that stands alone: the port budgets are numbers resolved
       from the routed clock arrivals at that corner (section 5)
     - yes
   * - pin order
     - the top's pin-order file
     - yes
   * - test files
     - scan chains of each level, the TAP registers and the MBIST tester
       vectors (section 6)
     - yes

Paths through the SRAM macros rest on their typical-only Liberty with a
10% derate, so their timing figures are estimates.

From release 1.3 the GDS is written without date records in its library
and structure headers, so a rebuild of the same database gives the same
bytes, and the SHA-256 of the GDS identifies its layout.

2. Pins
=======

All ports sit on the south edge in the order below, from west to east, so
that the stream pins face the packet buffer and the result pins the
forwarding engine.

=====  =================================================
Group  Ports
=====  =================================================
1      ``scan_in[39:0]``, ``scan_en``, ``test_mode``
2      ``tck``, ``trst_n``, ``tms``, ``tdi``, ``tdo``
3      ``s_axis_*``
4      ``clk``, ``rst_n``, ``hclk``, ``hresetn``
5      ``m_res_*``
6      ``ahb_*``
7      ``scan_out[39:0]``
=====  =================================================

The bit order within each group is given by the pin-order file.

3. Clocks and resets
====================

3.1 Clocks
----------

The SoC must supply the clocks below. They are asynchronous to each other.

=======  ==========  ==============  =====================================
Clock    func        shift, capture  Requirement
=======  ==========  ==============  =====================================
clk      1.06 GHz    100 MHz         common waveform with ``hclk`` in shift
hclk     533 MHz     100 MHz         common waveform with ``clk`` in shift
tck      50 MHz      50 MHz          asynchronous in every mode
=======  ==========  ==============  =====================================

A capture cycle must pulse either ``clk`` or ``hclk``, never both. The
constraints of capture still time both clocks together in the one
waveform of shift.

The insertion delay of each clock from its port to the clock pins of the
flip-flops, latches and SRAMs, and the skew between them, are listed below
for the routed block with its four slices (run r15, ``make
report-clock-trees``). Each arrival is the mean of the early
and the late arrival, in which the 5% derates cancel. The func and shift
modes give the same figures.

======  ======  ======  =========  ==========  =========  ========
Clock   Corner  Sinks   Least      Greatest    Mean       Skew
                        (ps)       (ps)        (ps)       (ps)
======  ======  ======  =========  ==========  =========  ========
clk     SS      16,358  474.6      534.8       511.1      60.2
clk     TT      16,358  360.8      405.5       382.9      44.7
clk     FF      16,358  290.8      331.0       309.6      40.2
hclk    SS      279     516.4      519.0       517.6      2.6
hclk    TT      279     382.0      385.0       383.5      3.0
hclk    FF      279     302.6      306.1       304.6      3.5
tck     SS      766     479.0      515.0       485.3      36.0
tck     TT      766     362.2      374.4       365.9      12.2
tck     FF      766     295.0      302.9       297.4      7.9
======  ======  ======  =========  ==========  =========  ========

The slice registers of ``clk`` lie within 54.8 ps at SS, and the top's
own sinks, its SRAMs included, within 33.6 ps. The least arrival of
``clk`` is the clock pin of the action macro ``u_act1``, 21.3 ps ahead of
the mean of the top's own sinks. The other action macros lie within 3.4 ps
of that mean and the context macro ``u_ctx`` 12.3 ps after it. The depth of the ``clk`` tree comes from the
slices. It takes ``clk`` from the south port up the spine to the four
slice pins in seven buffer levels and 275 ps at SS, and the slice's own
tree adds about 6 levels and 237 ps, so that the slice registers sit at a
mean of 512.3 ps. The top balances its own registers to that, at about 14
levels and a mean of 495.9 ps. Cells carry 85% of the delay. ``hclk``
passes 11 delay buffers at its root, so that its arrival meets that of ``clk`` in shift and capture.

3.2 Resets
----------

The resets may be applied in any order, alone or together. Their
requirements are listed below.

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - Reset
     - Requirement
   * - ``rst_n``
     - Low for at least 4 ``clk`` cycles with ``clk`` running.
   * - ``hresetn``
     - Low for at least 4 ``hclk`` cycles with ``hclk`` running. At power-up
       at least one rising ``hclk`` edge with ``ahb_hready`` = 1 and no
       transfer to this slave must occur while it is low.
   * - ``trst_n``
     - Low for at least 20 ns, ``tck`` may be stopped. ``tms`` must be 1 at
       any rising ``tck`` edge within 10 ns after the release.
       ``trst_n`` must be low at power-up, because the TAP has no
       power-on reset of its own.

``rst_n`` and ``hresetn`` are asynchronous at the pins and each is
synchronized to its own clock, so their release needs no timing from the
SoC. Each is bounded to one period of its clock in the constraints.
``trst_n`` sets and clears the TAP registers directly and is bounded to
half a ``tck`` period.

4. Supplies and power grid
==========================

The block has one supply, ``VDD``, and one ground, ``VSS``. Both are
brought in by bumps over the whole die. The grid is listed below, from the
bumps down.

=========  ========  ===========  =========  ====================================
Layer      Width     Pitch        Level      Use
           (um)      (um)
=========  ========  ===========  =========  ====================================
M9         1.6       12.5         top        supply pins, bump landing
M8         1.6       12.5         top        straps
M7         0.544     5.4          top        straps, joined to the slices' M6
M6         0.288     5.4          both       straps; the slice's supply pins
M5         0.12      5.4 (2.7)    both       straps (over the macros, joining
                                             their M4 pins)
M1, M2     0.018     row pitch    both       rails
=========  ========  ===========  =========  ====================================

The vias between M6 and M7 are placed at a cut pitch of 0.34 um by
0.08 um, and those between M8 and M9 at 0.114 um, to meet the deck's via
spacing.

The IR figures rest on a bump model: bumps at a 50 um pitch for each rail
over the whole die, ``VDD`` and ``VSS`` columns and rows half a pitch
apart, each bump a 16 um pad on M9 fed at points 1 um apart along the M9
straps under it (3,672 points for ``VDD`` and 3,264 for ``VSS``). The
points are written from the routed DEF by ``scripts/bump_sources.py``.

The figures are listed below (run r15, static drop on the workload run at
TT).

============================  =============  =====================
Item                          Value          Limit
============================  =============  =====================
power, whole block            473.6 mW       estimate
power, one slice              112.2 mW       estimate
IR drop at the top, VDD       0.77%          2.0%
IR drop at the top, VSS       0.96%          2.0%
IR drop in a slice            0.23%          0.4%
============================  =============  =====================

The specification's limit of 3% per rail at 1.25 times full-rate power is
2.4% at the simulated power, and it is shared between the levels, whose
drops add: 2.0% at the top and 0.4% in a slice. The macros' power is taken
from their views and is an estimate.

5. Interfaces and port budgets
==============================

The stream input and the result output follow AXI4-Stream valid and ready
rules on ``clk``. The AHB-Lite slave decodes ``ahb_haddr[15:0]`` and takes
``ahb_hsel`` from the SoC's address decoder. It accepts only word
transfers, and every other access gets an ERROR response. The behaviour of
every port is defined in the dpi Classifier Interface.

The SoC's side of each boundary path gets the budgets of the requirements,
counted from the clock edge at the block's registers. The budget B of each
port group is listed below for each mode, in ps; every minimum budget is 0.

=========================================  ======  ===========  ===============
Ports                                      Clock   func, mbist  shift, capture
=========================================  ======  ===========  ===============
stream (``s_axis_*``)                      clk     376          4,000
result (``m_res_*``)                       clk     424          4,000
scan (``scan_in``, ``scan_out``,           clk     held by      4,000
``scan_en``, ``test_mode``)                        case
AHB-Lite (``ahb_*``)                       hclk    938          4,000
TAP (``tms``, ``tdi``, ``tdo``)            tck     8,000        8,000
=========================================  ======  ===========  ===============

The hand-off SDC of each mode and corner gives these budgets as numbers
against the clock at the port: an input's maximum delay is B plus the late
arrival of the clock at the reference register, its minimum delay the
early arrival, an output's maximum delay B minus the late arrival and its
minimum delay minus the early arrival. The reference register is the one
nearest the clock's mean arrival in the routed tree. The arrivals used are
listed below (make handoff on the layouts of run r15), in ps.

=======  ======================  ======  ===========  ===========
Clock    Modes                   Corner  Early        Late
=======  ======================  ======  ===========  ===========
clk      all                     SS      464.4-466.1  526.0-528.1
clk      all                     TT      346.1-347.1  394.1-395.3
clk      all                     FF      280.2-280.7  318.4-319.0
hclk     all                     SS      485.6        548.8-549.6
hclk     all                     TT      359.4-360.1  405.4-406.9
hclk     all                     FF      285.1-286.3  321.0-322.9
tck      func, mbist, capture    SS      454.6        516.3
tck      shift                   SS      467.0        527.1
tck      func, mbist, capture    TT      343.1        388.7
tck      shift                   TT      350.9        395.8
tck      func, mbist, capture    FF      279.2        315.7
tck      shift                   FF      284.2        320.1
=======  ======================  ======  ===========  ===========

Each hand-off file is meant for its own corner. Loaded on the routed top,
every port's setup and hold slack agrees with that of the mode constraints
within 0.1 ps at each corner (``make check-handoff-sdc``, 12 files). The
asynchronous resets and the clock crossings are constrained as in the mode
constraints (section 3.2).

Inside the block, each slice is closed alone against minimum delays at its
pins that the top provides. They were read off the first routed top of
release 1.2 at FF in every mode, with the top's hold buffers at zero
delay, and each pin takes its least figure over the four slices, less
10 ps. The dpi Classifier Specification, section 11.5, derives them and
lists them by port. They are 25 to 91 ps on most inputs, -4 to 52 ps on
``tbl_data`` and ``tbl_valid``, 4 to 18 ps on ``scan_in`` and 28 to
58 ps on the outputs. The scan outputs carry no budget. The top's hold
repair aims at every budget, and ``make check-slice-budgets`` compares every
pin with the routed top at FF in every mode. Flat timing of the block at
SS and FF in every mode also times the real paths (``make
check-flat-timing``).

6. Test
=======

6.1 Scan
--------

``scan_in`` and ``scan_out`` bits 7:0 carry the top's 8 chains, and bits
8+8k to 15+8k carry the 8 chains of slice k. Every chain end is gated with
``test_mode``, so ``scan_out`` is 0 in func and mbist. A chain inverts its
data when it holds an odd number of inverting elements, and the chain file
gives each chain's polarity.

During shift and capture the tester holds ``test_mode`` = 1, ``trst_n`` low,
``rst_n`` and ``hresetn`` high. ``scan_en`` is 1 in shift and may switch in
capture within its 0 to 4 ns input budget. ``clk`` and ``hclk`` share one
100 MHz waveform in shift. A capture cycle pulses ``clk`` alone or ``hclk``
alone: the 279 ``hclk`` flops hold while ``clk`` captures, and the other way
round. The top's chains 4 to 7 each change from ``clk`` to ``hclk`` once,
through a lockup latch that is transparent while ``clk`` is low.

``test_mode`` holds the chip enable of every SRAM macro at 0, so no shift
or capture cycle writes or reads a memory. From release 1.2 each SRAM
wrapper gives, while ``test_mode`` is 1, a fold of its macro's own input
pins in place of the read data. A capture pulse of ``clk`` therefore loads
every register that reads a macro, and the fail flip-flops of every MBIST
collar, with a known value computed from the address, write enable, write
data and chip enable that the loaded registers drive. The dpi Classifier
Interface, section 11, lists these registers and their pins. No flip-flop
depends on a macro output in test mode, so pattern generation may treat
the macros as black boxes. A pulse of ``hclk`` alone loads none of these
registers. MBIST runs with ``test_mode`` = 0 as before (section 6.2).

The scan chains of each level are listed in ``dpi_slice_scan_chains.txt``
and ``dpi_top_scan_chains.txt``, which ``make test-handoff`` writes from the
routed netlists with the same trace as the scan shift simulation. A file is
written only when the trace finds no fault. Each chain starts with a
``chain`` line that gives its ports, its length in flip-flops, the lockup
latches at that level and its polarity. A chain is ``inverting`` when
``scan_out`` gives the complement of the bit shifted in at ``scan_in``. The
lines below it list the elements from ``scan_in`` to ``scan_out`` with the
fields below.

==========  ==========================================================
Field       Meaning
==========  ==========================================================
position    0 for the flip-flop next to ``scan_in``, ``-`` for a lockup
            latch, which holds no shift position
kind        ``flop``, ``lockup`` or ``block``
clock       clock port of the level that clocks the element
edge        ``rising`` for a flip-flop, ``low`` for a lockup latch that
            is transparent while its clock is low
cell        library cell
instance    instance name of the netlist, without the Verilog escape
==========  ==========================================================

At the top, the 32 chains on ``scan_in[39:8]`` pass through the slices. Each
is given as one ``block`` line with its positions, the slice instance, the
pins where it enters and leaves (``u_slice``\ k ``scan_in[j]`` to
``scan_out[j]`` for top chain 8 + 8k + j) and the slice chain that it runs
through. The elements inside are those of that chain in the slice file. The
chains of release 1.6 (run r26) are summarized below.

=====  ======  ==========  ==========  ==============  =================
Level  Chains  Flip-flops  Length      Lockup latches  Clocks
=====  ======  ==========  ==========  ==============  =================
slice  8       3,762       470, 471    0               ``clk``
top    40      16,556      188 to 471  5               ``clk``, ``hclk``
=====  ======  ==========  ==========  ==============  =================

6.2 TAP and MBIST
-----------------

The TAP follows IEEE 1149.1 in its state machine, its instruction and data
register scans with their capture and update, and its ``tdo`` timing. It has
no boundary-scan register and none of the standard's boundary-scan
instructions, and every code it does not list selects BYPASS. IDCODE is
0x4D91_5001. Its version, bits 31:28, is a metal revision field (section 10). Its manufacturer code, bits
11:1, is delivered as 0 and must be set by chip integration. It is one
constant in the top's TAP unit, so setting it needs a rebuild of the top or a
metal change there.

The TAP file ``dpi_top_tap.txt`` gives the instruction register length
(4), the value captured in Capture-IR (4'b0101), the instruction loaded in
Test-Logic-Reset (IDCODE), the IDCODE value and the instructions below. The
values are read from the RTL, and the flip-flops of each TAP register, the
macros and the width of the slice's result port are counted in the routed
netlists, where any difference stops the generator.

=======  ============  ===================  ======
Opcode   Instruction   Data register (RTL)  Length
=======  ============  ===================  ======
0001     IDCODE        ``idcode_shift``     32
1000     MBIST_CTRL    ``control_shift``    6
1001     MBIST_RESULT  ``result_shift``     698
others   BYPASS        ``bypass_shift``     1
=======  ============  ===================  ======

``MBIST_CTRL`` bit 0 is start, and bits 1 to 5 select the controllers
``u_mbist`` and ``u_slice0/u_mbist`` to ``u_slice3/u_mbist``. The file lists
every field of ``MBIST_RESULT``: the done bit of each controller in bits 4:0,
then for each of the 77 macros its fail bit and its 8-bit first failing
address, by instance name. The register map is specified in the dpi
Classifier Interface, section 9.

An MBIST run is started by an Update-DR of ``MBIST_CTRL`` with start and the
select bits set, in func mode (``test_mode`` = 0) with ``rst_n`` and
``hresetn`` high and ``clk`` at its functional frequency. Every controller
runs March C- on its macros and reports done within 2,640 ``clk`` cycles.
``MBIST_RESULT`` is then read, and start and select are cleared. A run
destroys the contents of the selected macros (section 7).

``dpi_top_mbist_vectors.txt`` holds that run as tester vectors, one line per
``tck`` period of 20 ns with the cycle number, ``tck``, ``tms``, ``tdi``, the
expected ``tdo`` and a wait, followed by a comment that names the TAP state
and the register bit on ``tdo``. ``tms`` and ``tdi`` are applied at the start
of the period with ``tck`` low, and ``tck`` rises at half the period (``P``,
a return-to-zero pulse). ``tdo`` is compared just before that edge, or not
at all where the file gives ``X``. After the period ``tck`` stays low for the
number of ``clk`` cycles in the wait column. Header lines give the periods
of ``clk`` (941 ps), ``hclk`` (1,876 ps) and ``tck`` (20,000 ps) and the reset
time (20,000 ps). ``rst_n``, ``hresetn`` and ``trst_n`` are low from time 0
with ``tms`` = 1, ``tck`` stopped and ``clk`` and ``hclk`` running, and are
released together when cycle 1 begins. The last line, ``end``, gives the
number of cycles and of compared bits. The sequence is listed below.

==========  ==========================================================
Cycles      Step
==========  ==========================================================
1 to 6      Test-Logic-Reset with ``tms`` = 1, then Run-Test/Idle
7 to 43     IDCODE read, 32 bits compared
44 to 53    IR loaded with MBIST_CTRL, the captured 0101 compared
54 to 64    ``MBIST_CTRL`` shifted with start and all 5 select bits set.
            The Update-DR in cycle 64 starts the run, and 3,000 ``clk``
            cycles follow.
65 to 74    IR loaded with MBIST_RESULT
75 to 777   ``MBIST_RESULT`` read, all 698 bits compared: done 1 for all
            5 controllers, fail 0 and address 0 for all 77 macros
778 to 798  IR loaded with MBIST_CTRL, start and select cleared
==========  ==========================================================

The wait of 3,000 ``clk`` cycles covers the 2,640 cycles from the Update-DR
to done with about 14% to spare. The start of the run and the end of the
result scan are 18,165 core cycles apart, against the limit of 40,000.
``make check-mbist-vectors`` replays the file on the routed netlists of both
levels and compares ``tdo`` on every line that gives a value: in run r13,
754 bits on 798 cycles, with no mismatch.

7. Software
===========

After reset, software waits until ``STATUS.core_ready`` reads 1, loads the
lane tables (``TBL_FILL`` clears a macro in one access), the actions and
``DEFAULT_ACTION``, and then sets ``CTRL.enable``. The lane and action tables
cannot be read back.

Each table or action write costs the stream one word slot and a fill costs
256, so the throughput of one window every 8 core cycles holds only while no
tables are written.

An MBIST run destroys the tables, actions and contexts of the selected
controllers. The core initializes the contexts again by itself, but software
must reload the tables and actions before it sets ``CTRL.enable`` again. It
should clear ``CTRL.enable`` between windows before the run.

A completed flow keeps its context entry, so later windows of the same flow
ID are dropped. Software must write ``FLUSH`` before flow IDs are reused.

8. Figures
==========

The key figures of the signed-off block are listed below.

==============================  ===============================  ==========
Item                            Value                            Run
==============================  ===============================  ==========
die                             430.0 x 616.7 um (0.265 mm2)     r06
placed instances, taps and      124,791, of them 7,791 hold      r17
SRAMs included                  buffers
SRAM macros                     77                               r06
power at TT on the workload     473.7 mW                         r17
latency                         11 core cycles                   r06
throughput                      1 window per 8 core cycles       r06
MBIST start to result           17,856 core cycles               r17
setup / hold, flat              +98.2 ps at SS / +8.2 ps at FF   r17
==============================  ===============================  ==========

9. Known limits
===============

The limits below are known at hand-off.

- Paths through the SRAM macros rest on their typical-only timing views
  with a 10% derate, so their slack and the macros' power are estimates.
- Up to release 1.1 scan did not observe the logic that ends only at SRAM
  inputs (11,977 cells in the block, run r15), and 9,661 flops that load
  SRAM outputs captured an unknown value, because ``test_mode`` keeps the
  macros disabled. Release 1.2 folds the macro inputs into the read data
  in test mode (section 6.1), at the cost of a multiplexer on each 941 ps
  read path, and no flop captures an unknown value.
- Scan still leaves 6,073 cells of the block unobserved outside the macro
  clock pins (run r17). 5,996 of them are buffers and inverters that
  synthesis and the layout's repairs placed between the fold's tap at the
  collar outputs and the macro pins, and the other 77 are ``test_mode``
  gates of the chip enables and the cells behind them. A fault in one of
  these buffers or inverters reaches only its macro pin. MBIST drives
  through them on every macro access, but no MBIST fault coverage was
  measured.
- The sign-off DRC deck runs on sampled windows of the die. The README
  gives the share of each die that the deck has seen.
- Hold repair leaves 1,520 hold buffers in each slice and 1,711 at the
  top, 7,791 in the block, most of them for the derived margins and the
  SRAMs' typical-only view (run r17).
- The routed top of release 1.2 gives all 222 slice pins at least their
  budgets of section 5, the least by 5.3 ps at ``tbl_data[21]`` in
  capture (``make check-slice-budgets``, run r17). Two earlier tops of
  the same release, laid out without hold targets, left 36 and 16 pins
  short, so the top's hold repair aims at the budget at every budgeted
  slice pin.
  Those targets are written from an earlier top of the same slice. A
  top laid out again must pass ``make check-slice-budgets``, which ``make
  signoff`` runs and which fails on any pin below its budget.
- The IDCODE manufacturer code is 0 (section 6.2).

10. Spare cells and metal revisions
===================================

From release 1.3 both levels carry spare cells in their base layers, so
that a later change can be made in the metal and via layers alone. A
cluster holds 14 fixed cells side by side in one row: three NAND2, three
NOR2, two inverters, an AOI22, an OAI22, an XOR2, a BUFx4, a tie-low and a
tie-high cell. Every spare input is tied low by the cluster's own tie-low
cell, and every output is open (dpi Classifier Specification, section
9.4). The clusters stand as listed below.

=====  ====================================================  ========
Level  Place                                                 Clusters
=====  ====================================================  ========
slice  one column down the middle of each logic channel      48
       (west, centre and east) and one down the east strip,
       and two clusters in each channel across the slice
top    two columns down the spine, one row along the south   57
       strip, and a short column beside the event counters
=====  ====================================================  ========

Every register lies within 30 um of a cluster, measured as x plus y, and
at the top at least eight clusters lie within 50 um of the event
counters. The four slices hold the same clusters, since the slice is
hardened once. ``make report-spares`` gives the exact list from the routed
layouts: every cluster with its place and its cells by type, the largest
distance from a register to its nearest cluster, the clusters near the
event counters, every spare pin that is not tied or whose output is
connected, and the 12 revision bits.

A metal revision changes only the metal and via layers of its base
release. It may connect spare cells, change the connections between cells
of the design, move a revision bit's net to the tie cell of the other
value, and reroute. It may not add, remove, move or resize any cell in
the base layers, fill included, and it keeps the pins, the pin order, the
outline and the clock tree of its base. Each metal revision sets
``ID[7:0]`` and ``IDCODE[31:28]`` to values of its own (dpi Classifier
Interface, section 14). A metal change can change what a scan capture
loads, so the scan chain files and the test expectations belong to one
revision, and the tester chooses its pattern set by ``IDCODE[31:28]``.
A change that needs new state gets a base-layer release and a full mask
set.

Release 1.4 is the first metal revision. Its hand-off was built by ``make
handoff-eco`` at its release commit, with the same files as that of
release 1.3, and its small views are kept in ``handoff/dpi_top_eco``. The
notes there list the masks that change (V1 to V6 and M2 to M7), the 38
spare cells used and the nets rerouted.

Release 1.5 needs new state and a new clock edge in the TAP, so it is a
base-layer release of the top, laid out again from its floorplan with the
spare clusters placed anew. The slice keeps the masks of release 1.3.

Release 1.6 changes one gate of the core control unit. It is a base-layer
release of the top as well, laid out again from its floorplan with the
flow of release 1.5, and the slice keeps the masks of release 1.3. Its
hand-off is that of ``make handoff`` in ``handoff/``, and the hand-off of
release 1.5 stays buildable from its commit.
