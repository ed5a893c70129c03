..
   ----------------------------------------------------------------------
   specification.rst
   Datasheet of the dpi signature classifier
   ----------------------------------------------------------------------

#############################
dpi Specification
#############################

1. Function
===========

The dpi block classifies network flows for a mobile gateway SoC. It matches
the first 32 payload bytes of each direction of a flow against 1,024 rules.
A rule holds a value byte and a mask byte for each of the 64 payload
positions, and byte b matches when (b AND mask) equals (value AND mask). The
first rule that matches both directions of a flow gives the flow its rule
number and a 32-bit action, which leave the block as a 64-bit result record.
A flow that no rule matches takes a default action, and a flow displaced
from its context slot by another flow is reported as evicted.

The block is built in ASAP7 for a core clock of 1.06 GHz (941 ps) and
contains full scan, memory BIST on all 77 SRAM macros and an IEEE 1149.1 TAP.
Everything seen at the ports and registers is defined in the dpi Classifier
Interface.

2. Block diagram
================

The design has two levels. The partition ``dpi_slice`` is hardened once and
placed four times as ``u_slice0`` to ``u_slice3``. Slice k holds rules 256k
to 256k + 255. The top level ``dpi_top`` contains the slices and the
following units, from the ports inwards:

* The stream unit registers each word, counts words, checks framing by
  ``s_axis_tlast`` and computes the flow slot from word 0.
* The context unit reads the 256-entry flow context at the slot, decides
  each window (new, evict, drop or complete) and writes the entry back.
* The request stage in the spine sends each word, its slot and the window
  decision to all four slices, and interleaves table writes with the words.
* Each slice has eight nibble lanes, each of two 256x128 table macros
  (rules 0 to 127 and 128 to 255 of the slice). Per word the 2,048 lane bits
  are ANDed into a word vector, the word vectors into a window vector, and the
  window vector with the running vector of the flow, which is kept between
  windows in two more 256x128 macros. A priority encoder gives the lowest
  surviving rule.
* The merge takes the lowest slice with a hit. Four 256x32 action macros,
  one per slice, give the action of the rule.
* A four-entry result FIFO feeds the result port.
* The AHB-Lite slave on ``hclk`` holds the staging registers and passes core
  accesses to ``clk`` through a four-phase handshake.
* The TAP on ``tck`` starts the five MBIST controllers (one in each slice,
  one at the top) and reads their results.

The slice parameter RULES sets how many rules each slice implements. The
requirements accept 192 to 320 after trial synthesis. The slice is built
with 256, the most that its macros hold. A lane entry is the pair of
256x128 macros of one nibble lane, 256 rule bits side by side, and the
running vector is the pair of vector macros, also 256 bits. A rule beyond
256 would need a third macro in each lane and a third vector macro, nine
more macros a slice and 113 in all, against the 77 that the design fixes.
Fewer rules than 256 would leave macro columns unused and save no macro.

=========  =======  ============================================
Parameter  Value    Range
=========  =======  ============================================
RULES      256      192 to 320 accepted; 256 fills the macro pairs
=========  =======  ============================================

3. Pipeline and latency
=======================

The pipeline accepts one word per core cycle, so one window takes 8 cycles.
Every per-window memory access has a fixed slot after the last word, and each
context and vector read-modify-write ends within 8 cycles. Accepted windows
end at least 8 cycles apart, so the next window of the same slot never sees a
stale entry and no bypass exists.

The stages are listed below in clock edges from e0, the edge that accepts
word 7.

=====  ======================================================  ==================
Edge   Stage                                                   Place
=====  ======================================================  ==================
e0     stream input register                                   top, south edge
e1     spine request register, ``req_*`` launched, context     spine centre
       macro read at the slot
e2     word 7 registered at the slice pins, context compare    slice east strip,
       registered                                              spine
e3     lane and vector macros read, window decision launched   slice, spine
       on ``win_*``, context write
e4     2,048 lane bits and stored vector registered            slice channels
e5     partial AND of the lanes in each channel                slice channels
e6     word vector, window vector and stored vector ANDed      slice centre
e7     vector write-back, priority encode first stage          slice centre
       (16 groups of 16)
e8     priority encode second stage, ``res_*`` registered      slice
e9     action macros read at each slice's rule, slice          spine centre
       results registered
e10    merge, action selected, record registered               spine centre
e11    result output register (FIFO bypass when empty)         top, south edge
=====  ======================================================  ==================

The latency is 11 cycles against the limit of 14, which leaves 3 cycles for
register stages that placement may show to be needed. A stage added on the
way to or from one slice is added for all four, because the merge expects
the four results in one cycle.

4. Memories
===========

All 77 SRAMs are the kit's single-port fakeram macros. Each sits behind a
wrapper (macro instance ``u_ram`` inside) that holds its MBIST multiplexers
for address, data, write and chip enable, its compare logic, and the
multiplexer that replaces its read data in test mode (section 8.4).

.. list-table::
   :header-rows: 1
   :widths: 30 20 8 16 26

   * - Instance
     - Macro
     - Count
     - Size (um)
     - Contents
   * - ``u_slice*/u_lane{0..7}_{lo,hi}``
     - fakeram_256x128
     - 64
     - 16.72 x 84
     - lane tables
   * - ``u_slice*/u_vec_{lo,hi}``
     - fakeram_256x128
     - 8
     - 16.72 x 84
     - running vectors at the flow slot
   * - ``u_ctx``
     - fakeram_256x64
     - 1
     - 16.72 x 42
     - flow contexts
   * - ``u_act{0..3}``
     - fakeram7_256x32
     - 4
     - 8.36 x 42
     - actions, ``u_act{k}`` for slice k

The macros have only a typical Liberty view. Every path through them is
derated by 10%, and every figure that rests on them is an estimate. Their
pins are on the west edge on M4, so they are placed R0 or MY only.

The kit's behavioural models OR each write into the old word and give
unknown read data while not enabled. The project therefore has its own
models of the three macros with the kit's pin names, in which a write
overwrites, and every simulation uses them. Read data are used only in the
cycle after a read. Contexts and vectors have no reset value, and context
initialization clears every entry after a core reset and after every MBIST
run. Lane and action tables cannot be read back.

5. Clocks
=========

The design has three clocks, asynchronous to each other in func and mbist.

=======  ========  ==========  =============  ==============================
Clock    Port      func/mbist  shift/capture  Domain
=======  ========  ==========  =============  ==============================
clk      ``clk``   941 ps      10 ns          core, slices, MBIST
hclk     ``hclk``  1.876 ns    10 ns          AHB slave, staging registers
tck      ``tck``   20 ns       20 ns          TAP
=======  ========  ==========  =============  ==============================

In shift the tester drives ``clk`` and ``hclk`` with one common waveform, so
hold across every lockup latch is timed. In capture each capture cycle pulses
either ``clk`` or ``hclk``, never both, so no capture relies on two tester
edges being aligned. The constraints of capture still give both clocks the
one waveform of shift and time them together, because with ``test_mode`` = 1
the ``hclk`` staging registers of the action table reach ``clk`` registers
through the action macros' wrappers (section 8.4), and no synchronizer
qualifies those paths. ``tck`` stays asynchronous in every mode.

Clock gates are ICGx1 cells behind the clock gate wrapper, with SE driven by
``scan_en``.

6. Resets
=========

Each clock has its own active-low reset. ``rst_n`` and ``hresetn`` are
asynchronous at the port, pass a two-flop synchronizer of their own domain
and are then used synchronously, so no scan flip-flop needs an asynchronous
pin. ``trst_n`` sets and releases the TAP registers directly, because IEEE
1149.1 requires the TAP to reset with ``tck`` stopped and a release
synchronizer would make the TAP miss its first ``tck`` edges. The TAP
registers are off the chains, so this costs scan nothing.

The minimum lengths and the scope of each reset follow.

.. list-table::
   :header-rows: 1
   :widths: 12 16 36 36

   * - Reset
     - Minimum low
     - Reason for the length
     - Scope when applied alone
   * - ``rst_n``
     - 4 ``clk`` cycles
     - two synchronizer stages, one cycle for a metastable first sample and
       one edge of the synchronous reset itself
     - core, slices (two registers later), counters, FIFO, MBIST, then
       context initialization
   * - ``hresetn``
     - 4 ``hclk`` cycles
     - as ``rst_n`` in ``hclk``
     - AHB data phase, request side of the handshake, ``hclk`` status copies
   * - ``trst_n``
     - 20 ns
     - one ``tck`` period, the reset acts asynchronously
     - TAP and ``MBIST_CTRL``

The effects at the ports are given in the dpi Classifier Interface, section
8. A domain in reset accepts no transfer at its ports. The core starts MBIST
only on a start edge seen after its own reset, so a start bit left at 1 by
the TAP never runs March C- in the field.

7. Clock-domain crossings
=========================

Every crossing follows one of the schemes below, and none relies on the phase
of two clocks. Every synchronizer is an instance of the two-flop synchronizer
wrapper, with an instance name ending in ``_sync``.

.. list-table::
   :header-rows: 1
   :widths: 12 12 38 38

   * - From
     - To
     - Signals
     - Scheme
   * - hclk
     - clk
     - core access request: opcode, address, data
     - four-phase request and acknowledge, data held in ``hclk`` registers
   * - clk
     - hclk
     - read data of core registers
     - same handshake, data held until the acknowledge is seen
   * - clk
     - hclk
     - core_ready, enable
     - two-flop synchronizer each (quasi-static levels)
   * - tck
     - clk
     - MBIST start and select
     - two-flop synchronizer on start, select sampled on the start edge
   * - clk
     - tck
     - MBIST done and results
     - two-flop synchronizer on done, results held after done
   * - ports
     - clk, hclk
     - ``rst_n``, ``hresetn``
     - two-flop reset synchronizer

A four-phase handshake, unlike a toggle, cannot raise a false request when
one side is reset while the other runs. ``hresetn`` clears the request but
never the staging data, because the core can still be sampling that data in
the cycle after the reset arrives. The core sends its ready state to
``hclk`` so that no AHB access waits for an acknowledge that will not come.

8. Test modes
=============

8.1 Modes
---------

Each mode has its own SDC at each level. Clocks and case analysis per mode
are listed below.

.. list-table::
   :header-rows: 1
   :widths: 12 40 48

   * - Mode
     - Clocks
     - Held by case analysis
   * - func
     - ``clk`` 941 ps, ``hclk`` 1.876 ns, ``tck`` 20 ns, asynchronous
     - ``scan_en`` = 0, ``test_mode`` = 0
   * - mbist
     - as func
     - ``scan_en`` = 0, ``test_mode`` = 0, the level's own MBIST controller
       active
   * - shift
     - ``clk`` and ``hclk`` 10 ns in one waveform, ``tck`` 20 ns
     - ``scan_en`` = 1, ``test_mode`` = 1
   * - capture
     - ``clk`` or ``hclk`` 10 ns, one pulsed per capture cycle, ``tck`` 20 ns
     - ``test_mode`` = 1 only

In capture ``scan_en`` is not held by case analysis. It has an input delay of
0 to 4 ns there, so its switching between the last shift and the capture
pulse is timed. Each level signs off its own mbist mode and names only its
own controller. The slice's timing views come from an SDC without case
analysis on ``scan_en``, ``test_mode`` or ``scan_in``, so the top sees every
arc of the slice in every mode.

8.2 Scan chains
---------------

Every flip-flop except the TAP's becomes a scan flip-flop (SDFHx1) in the
layout flow. The cell has only an inverting output, so a chain with an odd
number of flip-flops inverts its data. Each slice has 8 chains and the top
has 8, each within 2% of its level's mean length. Chains are ordered by
placement after the first global placement and start and end at the level's
pin edge. Once the clock tree is built, each chain is ordered again within
its own members so that the flip-flops of one clock leaf follow each
other, because a shift path between two leaves carries their skew as a
hold requirement. The ends, the lockup latches and the synchronizer pairs
stay in place. A DLLx1 lockup latch sits at every change between ``clk`` and
``hclk`` on a top chain. The slices have ``clk`` only.

The chains map to the scan ports as follows.

=================  =====================================
``scan_in/out``    Chains
=================  =====================================
7:0                top chains 0 to 7
15+8k : 8+8k       slice k chains 0 to 7 (k = 0 to 3)
=================  =====================================

Each level ANDs every chain end with ``test_mode`` before its ``scan_out``
pin, and the top also ANDs the ``scan_in`` bits that go to a slice. In func
and mbist both ends of every chain are therefore constant at each level, and
no timing exception is needed. In RTL the slice and top ``scan_out`` pins of
their own chains are tied to 0, and the layout flow stitches the chains and
inserts the gates at the chain ends.

With ``test_mode`` = 1 every macro chip enable is held off and every MBIST
controller is idle, so shift and capture never write or read a memory.

8.3 MBIST and TAP
-----------------

Each slice has one controller for its 18 macros and the top has one for its
5. A controller runs March C- (10N = 2,560 operations) on its macros in
parallel and keeps a fail bit and the first failing address of each. The TAP
starts the run through ``MBIST_CTRL`` and reads all 77 results and the five
done bits in one 698-bit ``MBIST_RESULT`` scan. The register layouts and the
run procedure are in the dpi Classifier Interface, section 9.

The time from the start to the end of the result scan is planned at about
18,000 core cycles against the limit of 40,000. At the nominal clocks one
``tck`` period is 21.25 core cycles. The run takes at most 2,640 core cycles
(130 ``tck``), the instruction scan about 8 ``tck`` and the result scan about
701 ``tck``, which gives 839 ``tck`` or 17,830 core cycles.

8.4 Scan through the SRAM wrappers
----------------------------------

Because the macros are disabled in test mode, the logic in front of them
would reach no scan flip-flop, and the registers that load their read data
would capture an unknown value. Each SRAM wrapper therefore has one 2:1
multiplexer on every read data bit, selected by ``test_mode``. With
``test_mode`` = 1 the read data is a fold of the macro's own input pins,
taken after the collar's multiplexers. Bit i is write data bit i, and bits
0 to 7 are also XORed with address bits 0 to 7, bit 8 with the write enable
and bit 9 with the chip enable as the collar selects it before the
``test_mode`` gate. The registers that load read data and the collar
flip-flops, with what each loads in test mode, are given in the dpi
Classifier Interface, section 11.

A capture cycle therefore observes, at the registers that load read data,
the address, write enable, write data and chip enable logic of every macro.
Through the collar's multiplexers it observes their functional side when
the loaded ``bist_active`` is 0 and their MBIST side when it is 1. The
collar's read compare takes the wrapper's read data, so the compare and its
fail flip-flops are tested by scan as well, and no flip-flop captures an
unknown value from a macro.

The bypass is combinational and adds no flip-flop, so the chains keep their
lengths. It takes 2,304 multiplexers and 180 XOR2 cells in each slice and
192 multiplexers and 50 XOR2 cells at the top, about 330 um2 in a slice.
With ``test_mode`` = 0 the multiplexer passes the macro's read data, so
function, latency, throughput and MBIST are unchanged. The macros stay
disabled in shift and capture, so test writes no memory.

In func and mbist ``test_mode`` = 0 by case analysis, and the multiplexer
adds one cell to each 941 ps read path, from a macro to its read register
and from a macro through the compare to its fail flip-flop. In capture the
fold adds paths at 10 ns from the address, enable and write data registers
through the collars into the read registers, whose hold is closed at FF
like any other path.

The cells whose logic reaches only the macros' clock pins remain
unobserved by scan. So do the ``test_mode`` gates of the chip enables, and
the buffers and inverters that synthesis and the layout place between the
fold's tap at the collar outputs and the macro pins (6,073 cells in the
block outside the clock pins, run r17). The unobserved-logic report lists
each of them with its reason (dpi Verification Plan, section 6.5).

9. Floorplan and clocking
=========================

9.1 Slice
---------

The slice outline is a rectangle of 3:2, about 193 um wide and 289 um high
(section 12). All pins, scan included, sit on the east edge, the long
one, which faces the spine. They use M4 and M6 in one bit order that both
levels read from one pin-order file. The slice has 387 pins (205 inputs,
182 outputs). The slice routes on M1 to M6.

The 18 macros stand in six columns of three, each column 16.72 um wide and
272 um high with 10 um between macros. The columns pair up back to back with
their pins facing three logic channels of about 25 um, and an 18 um strip
along the east edge holds the port registers. From west to east the columns
are placed as follows.

======  ===========  =======================================
Column  Orientation  Macros
======  ===========  =======================================
1       MY           lo lanes 0 to 2
2       R0           lo lanes 3 to 5
3       MY           lo lanes 6 and 7, ``u_vec_lo``
4       R0           ``u_vec_hi``, hi lanes 6 and 7
5       MY           hi lanes 0 to 2
6       R0           hi lanes 3 to 5
======  ===========  =======================================

The west channel (columns 1 and 2) ANDs lo lanes 0 to 5, and the east channel
(columns 5 and 6) ANDs hi lanes 0 to 5. Only two 128-bit partial vectors
cross to the centre channel, on M5 and M6 over the macros. The centre channel
holds the last lanes, the vector update and the priority encoder. The gaps
between the macros of a column carry the request and table buses west on M4.

9.2 Top
-------

A spine about 40 um wide runs north to south through the middle of the die.
``u_slice0`` (south) and ``u_slice1`` (north) stand west of it in R0,
``u_slice2`` (south) and ``u_slice3`` (north) east of it in MY, so every
slice's pin edge faces the spine. The two slices on one side are 10 um apart,
within the limit of 12 um. A strip about 20 um high along the south edge
carries the ports to the spine.

All ports sit on the south edge on M5 and M7. From west to east they are
``scan_in`` with ``scan_en`` and ``test_mode``, the TAP, the stream, the
clocks and resets, the result, the AHB slave and ``scan_out``. The stream pins thus sit
over the packet buffer and the result pins over the forwarding engine. The
stream input registers, result output registers, AHB slave, TAP and reset
synchronizers sit at the south end of the spine. The context macro, the
request stage, the merge and the action macros sit at its centre, level with
the gap between the slices and so at nearly the same distance from all four.
The top routes on M1 to M7, and M8 and M9 carry power.

9.3 Clock trees
---------------

Each slice builds its own ``clk`` tree from its pin. The top builds its
``clk`` tree from the south port up the spine to the four slice clock pins
and its own registers, balanced against the insertion delay in the slice's
timing view. The top's SRAM clock pins are taken off the clock while the
tree is built, and each is then fed from the branch level of the nearest
register leaf whose arrival on global routes lies nearest the registers'
mean. ``hclk`` and ``tck`` reach only the top's south end. The
boundary paths are registered at both ends, so the skew between the top and
a slice enters only the 40% and 60% budgets of section 11.

9.4 Spare cells
---------------

From release 1.3 both levels carry spare cells in their base layers, so
that a later change can be made in the metal and via layers alone. The
spares stand in clusters of 14 cells placed side by side in one
standard-cell row, 3.56 um wide and 0.96 um2 by the library's cell sizes.
A cluster contains the cells below, all of them types that the design
already uses.

========================  =====  ==============================
Cell                      Count  Name suffix
========================  =====  ==============================
NAND2xp5_ASAP7_75t_L      3      ``nand2_0`` to ``nand2_2``
NOR2xp33_ASAP7_75t_L      3      ``nor2_0`` to ``nor2_2``
INVx2_ASAP7_75t_L         2      ``inv_0``, ``inv_1``
AOI22xp5_ASAP7_75t_L      1      ``aoi22``
OAI22xp5_ASAP7_75t_L      1      ``oai22``
XOR2xp5_ASAP7_75t_L       1      ``xor2``
BUFx4_ASAP7_75t_L         1      ``buf``
TIELOx1_ASAP7_75t_L       1      ``tielo``
TIEHIx1_ASAP7_75t_L       1      ``tiehi``
========================  =====  ==============================

Every spare is named ``spare_<row>_<column>_<cell>``. The row counts the
level's clusters from 0 south to north, the column from 0 west to east
over the level's grid positions, and the cell is the suffix above. Every
input of the 12 logic cells is on the net ``spare_<row>_<column>_tie_lo``,
which the cluster's own TIELOx1 drives. Every logic output is left open,
and so is the output of the TIEHIx1, which serves a change that needs a
constant 1.

The clusters hold no flip-flop. A spare SDFHx1 with its clock tied would
stop the chain stitching, or, placed after it, stand as an unclocked
register with unclocked D and SE endpoints in every later timing session
and outside every chain in the floorplan check. A spare flip-flop on the
clock tree would change the tree and the chains. A change that needs new
state therefore gets a base-layer release (section 9.6).

The clusters stand on a grid in the standard-cell area at a pitch of about
30 um, so that every register of a level has a cluster within 30 um,
measured as x plus y. The grid of each level is listed below.

=====  ====================================================  ========
Level  Grid                                                  Clusters
=====  ====================================================  ========
slice  one column of 10 down the middle of each of the       48
       three logic channels and of the east strip, at a
       pitch of 31.4 um, and two clusters in each of the
       four channels across the slice, beneath the
       centres of the two macro pairs
top    two columns of 20 down the spine at a pitch of 30     57
       um, a row of 14 along the south strip, and a
       column of 3 between them beside the event counters
=====  ====================================================  ========

In a channel of 25 um a register lies at most 12.5 um across and 15.7 um
along the column from its nearest cluster, 28.2 um in all. Registers also
stand in the 10 um channels across the slice, between the macro rows, up
to 29 um from the nearest channel column, so those channels get clusters
beneath the macro pairs as well. Two columns spread across the 40 um
spine and a row along the 20 um south strip give 25 um. The block holds
249 clusters, about 240 um2 or 2.0% of the block's standard-cell area in
release 1.2 (run r17), and a slice 46 um2, less than 0.1 point of its
utilization. At the top at least eight clusters lie within 50 um of the
centroid of the event counters' registers (``u_counters``), where the
first metal change is planned. A change of their next-state logic built
from two-input gates takes about 54 cells, and a cluster offers about
seven usable two-input gates, so the spine holds a short third column
beside the counters.

The clusters are placed after the scan chains are stitched and before
legalization, at fixed locations (FIXED in the DEF), so that no later
stage moves or resizes them. They count in the area and utilization
figures. The routed slice stays within 2 points of 50% inside its fixed
core, and both outlines stay at their goals. Scan does not observe the
spares, and the unobserved-logic report lists them under a reason of
their own (dpi Verification Plan, section 6.6).

9.5 Revision fields
-------------------

Two fields name the metal revision: ``ID[7:0]``, which software reads over
AHB, and ``IDCODE[31:28]``, the TAP's version field, by which the tester
chooses its pattern set. Each of their 12 bits is driven by its own tie
cell, kept through synthesis and layout, with a tie cell of the other
value placed beside it and its output left open. Moving the bit's net from
one cell to the other flips the bit in the metal and via layers alone.

The tie cells of each bit are listed below, where i is the bit within its
field and ``<value>`` is ``g_low`` for a bit built as 0 (TIELOx1 drives it)
or ``g_high`` for a bit built as 1 (TIEHIx1 drives it).

=================  ======  ========================================================
Field              Cell    Instance of bit i
=================  ======  ========================================================
``ID[7:0]``        drives  ``u_ahb.g_id_revision[i].u_revision.<value>.u_tie``
``ID[7:0]``        other   ``u_ahb.g_id_revision[i].u_revision.<value>.u_other``
``IDCODE[31:28]``  drives  ``u_tap.g_idcode_version[i].u_revision.<value>.u_tie``
``IDCODE[31:28]``  other   ``u_tap.g_idcode_version[i].u_revision.<value>.u_other``
=================  ======  ========================================================

The instance names keep the value at which the base was built, so after a
metal change a cell under ``g_low`` may drive a bit that reads 1. In release 1.3
every bit of ``ID[7:0]`` is built as 0, and bit 28 of ``IDCODE`` as 1 with
bits 29 to 31 as 0. ``ID`` therefore reads 0x4450_0100 and ``IDCODE``
0x1D91_5001, as in the releases before, and function, testbench and every
expected value are unchanged. The revision bits are constants on ``hclk``
and ``tck`` read paths. The dpi Classifier Interface, section 14, lists the
values of each release.

9.6 Metal-only changes
----------------------

A metal revision is built from the routed databases of its base release,
rebuilt exactly. The SHA-256 sums of the rebuilt routed DEF and GDS of both
levels must equal the base's records, and for this the GDS is written
without date records from release 1.3 on. A metal revision may change the
following, in the metal and via layers only:

* the connections of spare cells, whose inputs are taken off the tie-low
  net and whose outputs join nets of the design,
* the connections between cells of the design,
* the net of a revision bit, moved from its ``u_tie`` to its ``u_other``,
* the routing, with timing and hold repaired only by spare cells and by
  rerouting.

It may not add, remove, move or resize any cell in the base layers, fill
and tap cells included, and it leaves the clock tree, the pins, the pin
order and the outline as built. Every metal revision sets ``ID[7:0]`` and
``IDCODE[31:28]`` to values of its own, so that software and the tester
can tell it from its base. A change that needs a new flip-flop, or more
gates than the clusters within reach offer, gets a base-layer release.

9.7 Release 1.4
---------------

Release 1.4 is the first metal revision, made on the routed top of
release 1.3 with its slices unchanged. The error counters (``CNT_MALFORMED``,
``CNT_REPEATED``, ``CNT_EVICTIONS``) stop at all ones, while
``CNT_WINDOWS`` and ``CNT_RECORDS`` wrap as before (dpi Classifier
Interface, section 7.2). An error counter steps only while its event
arrives and its count is not all ones. The count is all ones exactly when
``low_full`` is set and the high half is all ones, so the step condition
reads ``low_full`` and a tree over the high half, never the 32 bits:

   step = event & ~(low_full & &count_high)

The RTL states the condition in this form because equivalence compares
next-state functions in unreachable states too, where ``low_full`` can be
set while the low half is not all ones. A property proof by k-induction
shows that the error counters reach all ones and hold there, that the
other two wrap, and that ``low_full`` equals the low half being all ones
in every reachable state. The revision fields become ``ID[7:0]`` = 0x01
and ``IDCODE[31:28]`` = 4'h2 by moving three revision nets to their other
tie cells.

The netlist patch uses spare cells of the five clusters nearest the
counters, inputs taken off their cluster's tie-low net and outputs on new
nets named ``eco_*``. Synthesis folded each event into the counter's
next-state logic in both polarities, and the carry into the top bit of the
high half holds the event and ``low_full`` too, so that carry cannot
carry the new condition without closing a loop. The patch reuses the
event-free partial products of the high half instead, and drives the
folded event inputs from the new step condition.

9.8 Release 1.5
---------------

Release 1.5 needs a new flip-flop in the core control unit and the
falling ``tck`` edge at two TAP registers, so it is a base-layer release
of the top, laid out again from its floorplan with its spare clusters
placed by the same rules. The slice and its masks are those of release
1.3. The revision fields are built as ``ID[7:0]`` = 0x02 and
``IDCODE[31:28]`` = 4'h3, with their tie-cell pairs as in section 9.5.

9.9 Release 1.6
---------------

Release 1.6 changes one term of the core control unit: a start edge sets
the MBIST run active only while no run is active. The change is one gate
in front of a flip-flop, which a spare cell could give in the metal
layers. It was made as a base-layer release instead: the top was laid out
again from its floorplan with the flow and spare-cluster rules of release
1.5, and no metal patch of release 1.5 was made. The slice and its masks
are those of release 1.3. The revision fields are built as ``ID[7:0]`` = 0x03
and ``IDCODE[31:28]`` = 4'h4.

10. Power
=========

The supply straps run on M8 and M9 at the top, drop to M7 and then to the
slices' M6 pins and the spine's grid. Each slice has M1 rails and M5 and M6
straps, with M5 straps over the macros joining their M4 power pins. Bumps are
modelled at a 50 um pitch for each rail over the whole die, each as a 16 um
pad on M9 fed at points along the straps under it.

The power estimates are listed below.

=================================  ============  ========
Item                               Power         Status
=================================  ============  ========
72 macros of 256x128, 3 mW each    216.0 mW      estimate
5 smaller macros, 1.5 mW each      7.5 mW        estimate
standard cells                     about 76 mW   estimate
full rate, total                   about 0.3 W   estimate
=================================  ============  ========

The static IR limit is 3% per rail at 1.25 times full-rate power. Static
drop scales with current, so this is 2.4% at the simulated full-rate power.
The 2.4% is divided between the levels, whose drops add, as 0.4% inside a
slice (fed at its pins) and 2.0% at the top (fed at the bumps). The top takes
the larger share because of its thin M9 and long straps.

11. Budgets
===========

11.1 Timing
-----------

Setup is closed at SS, 0.63 V, 100 C with 5% OCV, and hold at FF. The
uncertainties are listed below (setup 3% of each period).

=========  ==========  ===========  ============
Clock      Period      Setup unc.   Hold unc.
=========  ==========  ===========  ============
clk        941 ps      28.3 ps      8 ps
hclk       1.876 ns    56.3 ps      8 ps
tck        20 ns       600 ps       8 ps
test       10 ns       300 ps       8 ps
=========  ==========  ===========  ============

The port budgets below count from the mean clock arrival at the registers.

=================================  ==========  =====================
Ports                              Clock       Input and output delay
=================================  ==========  =====================
``s_axis_*``                       clk         376 ps
``m_res_*``                        clk         424 ps
``ahb_*``                          hclk        938 ps
``tms``, ``tdi``, ``tdo``          tck         8 ns
``scan_*``, and every other port   test clock  4 ns
in shift and capture
=================================  ==========  =====================

Every slice port is registered at the pin. On a boundary path the top takes
60% of the period (565 ps) and the slice 40% (376 ps) for its pin-to-register
or register-to-pin part. Flat timing across both levels is checked by the
project's own script.

11.2 Cells
----------

The plan estimated 20,000 instances for a slice and 15,000 for the top's
own logic, about 95,000 in all. The first synthesis with RULES = 256 (run
r01) gave 10,588 cells for a slice and 6,946 for the top. RULES stays at
256, which the macros fix (section 2), and the estimate is corrected to
these counts.
No logic was added and no function cut. Placed with their tap cells (run
r02), a slice holds 20,815 instances and the top 15,129 of its own, about
98,400 in all, so the plan's figure of about 95,000 placed instances holds
once taps are counted.

11.3 Threshold voltages
-----------------------

LVT is the base flavour. SLVT goes only to critical paths and to at most 32%
of the cells of each level. RVT may serve hold buffers.

11.4 Repair margins
-------------------

Sign-off times hold at FF with the constraints' 8 ps of uncertainty on
its own extraction. The layout flow repairs hold twice, first on global
routes and then in the ECO stage on its own extraction of the routed
layout, and neither repair runs on placement estimates. Each repair aims
above the constraints by a margin that covers how far its parasitics read
hold slack above sign-off's extraction. These differences were measured
endpoint by endpoint on the layouts of release 1.0 (run r15, ``make
report-hold-margins``), and are listed below in ps where the flow's own
figure is under 30 ps, which is where a repair works.

==================  ============  =====  =====  =====  =====  ======
Parasitics          Level         Ends   Mean   p99    Max    Margin
==================  ============  =====  =====  =====  =====  ======
placement estimate  slice         4,339  -2.3   5.2    12.3   not used
placement estimate  top           2,492  -3.5   2.9    13.9   not used
global routes       slice         3,921  0.2    6.8    18.9   7
global routes       top           2,294  0.3    3.7    9.3    7
flow extraction     slice         3,906  0.4    2.1    3.2    8
flow extraction     top           2,316  0.4    1.4    3.4    8
==================  ============  =====  =====  =====  =====  ======

Over the endpoints where sign-off reads under 50 ps, the flow's extraction
reads at most 5.0 ps (slice) and 7.4 ps (top) above sign-off, and the
placement estimate up to 66 ps, mostly on long nets to scan and SRAM
inputs. The repair on global routes therefore aims 7 ps above the
constraints, which covers 99% of the endpoints, and leaves the few whose
estimate is off by more (up to 18.9 ps) to the ECO stage. The ECO stage
aims 8 ps above the constraints, which covers the largest difference seen
on the flow's extraction at either level.

The SRAMs have a typical view only, with a hold constraint of 50 ps at
every input at every corner. The kit's cells run at 0.744 to 0.780 times
their TT delay at FF, so that figure may be off by 50 x (1 - 0.744) = 12.8
ps at FF. The 10% derate that every corner applies to the SRAMs acts on
their delays and not on their checks, so it covers none of this. The flow
therefore times hold at the SRAM clock pins with 21 ps of uncertainty in
place of 8 ps, in both repairs and on top of their margins. The SRAM
outputs need no margin, because no hold path launched at an SRAM clock pin
has less than 132 ps of slack at sign-off.

The flow's repair is set to pad only the endpoints that miss its margin,
and to aim at the margin and not past it. By default the router's repair
also padded endpoints that met the margin narrowly and aimed beyond it,
which took about half of the slice's hold buffers (run r15). The hold
repair may not lower the worst setup slack that it finds.

The registers that capture input ports, other than ``scan_en`` and
``test_mode``, are timed in the flow with 17 ps of hold uncertainty in
place of 8 ps at both levels. A port's minimum delay counts from the
register nearest the mean clock arrival, and the flow and sign-off each
pick that register on their own extraction. On the slice of build r17b
their picks were 8.7 ps apart, and an input path that the ECO stage had
closed at 8 ps missed sign-off by 0.1 ps. The 8 ps of the constraints
plus those 8.7 ps give 16.7 ps, which is rounded up to 17 ps.

The setup repair after the clock tree and on global routes aims 80 ps
above the constraints. The test-mode multiplexer of section 8.4 adds a
cell to every read path of the macros. With the repair aiming at 10 ps,
as in release 1.1, the slice's worst compare path read 53 ps on global
routes, where it had read 92 ps without the multiplexer. At 60 ps the
slice signed off at +101.7 to +116.4 ps over three layouts (builds r17a
to r17c of run r17), and at 80 ps at +117.4 ps (run r17), against the
+117.6 ps of release 1.1 (run r15).

11.5 Slice hold budgets
-----------------------

Each slice closes alone, so its pins carry minimum input and output
delays that stand for the top's paths. They count from the early arrival
at the slice's reference register, as the maximum delays do. For an input
the budget is the top's early arrival at the pin, less the late clock
arrival at that slice's clock pin, less the early arrival at the reference
register in the slice alone. For an output it is the top's worst hold
slack through the pin plus the hold uncertainty, less the slice's own
clock-to-pin delay in the top, plus the late arrival at the reference
register. Each pin takes the least figure over the four slice instances
and the four modes at FF, read with sign-off's extraction and with the
top's hold buffers at zero delay, so that a new top without them still
meets the figure. The clock reconvergence credit between the top's clock
and the slice's clock pin is not taken (18.7 ps on the first slice's
``tbl_data`` pins of release 1.0).

Release 1.2 reads the figures off its first routed top (build r17a of run
r17), whose slice was closed against the budgets of release 1.1. A
margin is then taken off for the change that a new top layout brings.
It was measured between the first two tops of this release (builds r17a
and r17b), pin by pin on the figures before any margin. The pins whose
figure fell are counted below.

=======================  =========
Fall of the figure       Pins
=======================  =========
more than 5 ps           36 of 222
more than 10 ps          24
more than 20 ps          7
more than 40 ps          2
=======================  =========

The median change was +0.3 ps, and the largest fall 55.1 ps at
``scan_out[0]``.

A margin of 55 ps, which would cover every pin, would cost the slice at
least one hold buffer on each port endpoint that already fails hold at
0 ps (101 in release 1.1). The margin is 10 ps instead, where release
1.1 took 5 ps, and the top covers the rest. Its layout reads hold targets
at every budgeted slice pin (``make slice-budget-floor``), which raise the
hold requirement of the pin's paths so that the top's hold repair aims at
the pin's budget and not only at the requirement of the slice's timing
view. The targets are written
from a routed top of the same slice. Without them the tops of builds r17b
and r17d, with margins of 5 and 10 ps, left 36 and 16 pins below their
budgets, by up to 50.1 and 28.1 ps. With them the top of run r17 gives all 222 pins their budgets,
the least by 5.3 ps at ``tbl_data[21]`` in capture.

The scan outputs carry no budget and keep the boundary constraints'
0 ps. Their paths at the top end at the top's own ``scan_out`` ports,
where a minimum delay drops the reference clock, so the top's repair
cannot aim at a budget there. The slice meets hold at these pins without
one, and the largest change between the two tops was at one of them.

``make slice-budgets`` writes the budgets into the slice's constraints,
and each pin's figure before the 10 ps into the slice's sign-off
configuration as its port budget, which the constraints must not exceed.
Pins without a figure keep 0 ps. ``make check-slice-budgets`` in ``make
signoff`` compares every pin's budget with the early arrival that the
routed top gives it at FF, with its hold buffers, in every mode.

The budgets of release 1.2 are listed below in ps as the least and
greatest over the bits of each port.

============  =========  ====  =====  ========
Port          Direction  Bits  Least  Greatest
============  =========  ====  =====  ========
bist_start    input      1     26.4   26.4
req_data      input      32    31.5   91.1
req_dir       input      1     56.3   56.3
req_last      input      1     56.9   56.9
req_slot      input      8     55.4   78.9
req_valid     input      1     38.9   38.9
req_word      input      3     35.6   43.5
rst_n         input      1     33.4   33.4
scan_en       input      1     25.4   25.4
scan_in       input      8     4.3    18.3
tbl_addr      input      8     32.2   43.4
tbl_all       input      1     42.5   42.5
tbl_data      input      128   -0.9   51.9
tbl_sel       input      4     41.4   43.5
tbl_valid     input      1     -3.9   -3.9
win_complete  input      1     61.5   61.5
win_drop      input      1     39.2   39.2
win_new       input      1     40.8   40.8
win_valid     input      1     59.2   59.2
bist_done     output     1     58.4   58.4
res_hit       output     1     37.9   37.9
res_rule      output     8     28.0   48.6
res_valid     output     1     42.9   42.9
scan_out      output     8     none   none
============  =========  ====  =====  ========

12. Sizes and margins
=====================

12.1 Slice outline
------------------

The slice outline follows from its macros and its cells at 50% utilization.

==========================================  ============  ========
Item                                        Area (um2)    Status
==========================================  ============  ========
18 macros, 16.72 x 84 um each               25,281        fixed
cells at synthesis (10,588 cells, r01)      1,684         measured
cells after scan swap and taps (r02)        2,332         measured
cells routed (scan-inserted plus 25%)       2,915         planned
core at 50% utilization, (25,281 + 2,915)   56,392        planned
/ 0.5
==========================================  ============  ========

At 3:2 the width is the square root of 56,392 / 1.5, which is 194 um, and
the height is 291 um. The columns need 193.7 um of width (6 x 16.79 + 3 x 24.7
+ 18) and 272 um of height, so the macros set the width. The growth of 25%
from the scan-inserted cells to the routed slice is the measured 19% of run
r04's first routing (the tree, port buffers and about 3,500 hold buffers)
with a margin for ECOs; with 15% that slice routed at 50.2%. The
derivation from the netlist gave a core of 193.4 x 291.6 um (routed at
49.7%, run r04), which was frozen with the RTL.

From release 1.2 the floorplan takes this frozen core as fixed figures and
no longer derives it from the netlist. The bypass of section 8.4 adds about
330 um2 of cells, and a derived core would grow with them and carry the
slice die and the top die past their area goals. The slice core stays at
193.4 x 291.6 um, and the floorplan check holds the routed slice within 2
points of 50% utilization.

12.2 Top die
------------

The die width is two slices and the spine, 193.7 + 40 + 193.7 = 427.4 um,
and the height is the south port strip, two slices and their gap,
20 + 290.5 + 10 + 290.5 = 611 um. With the core margins the die is
427.6 um by 612.4 um (0.26 mm2, run r02). The outline is fixed at RTL freeze from
the measured slice size: on the signed-off slice the die is 430.0 um by
616.7 um (0.265 mm2, run r06). Release 1.2 keeps this die, built from the
fixed slice core of section 12.1.

12.3 Margins
------------

The main margins against the targets are listed below.

=============================  ===============  =============  ====================
Target                         Limit            Plan           Measured (run)
=============================  ===============  =============  ====================
latency                        14 cycles        11 cycles      11 (r04)
throughput                     8 cycles/window  8              8 (r04)
MBIST, start to result         40,000 cycles    17,830         18,045 (r04)
channel between slices         12 um            10 um          10.1 um (r06)
slice utilization              50%              50%            50.0% (r20)
static IR, slice plus top      3% at 1.25x      2.4% at 1.0x   1.18% at 1.0x (r17)
SLVT share                     32%              critical only  3.4%, 6.4% (r20)
=============================  ===============  =============  ====================

12.4 RTL freeze
---------------

The RTL was frozen at commit 80a9f57, and the runs of the first full pass
(r04 to r07) called for no further RTL change. The slice core (193.4 um by
291.6 um, die 194.5 um by 292.7 um) and the top die (430.0 um by 616.7 um)
were fixed from that RTL's placed netlist. The macro simulation models
gained test-only cell faults at commit bbaf22f, because run r06 left
mutants of the MBIST fail logic alive. Without their plusarg they behave as
plain overwrite memories.

Release 1.2 changes the RTL once, at commit 1653976, for the scan bypass of
section 8.4. The unobserved-logic report of run r15 found 11,977 logic
cells in the block that scan does not observe and 9,661 flip-flops that
capture an unknown value. The RTL is frozen again at that commit, and the
outlines stay as fixed before. A later RTL change needs a reason from a
report, a review or a failing test, and is named with it in the run
records.

Release 1.3 changes the RTL once more, at commit 7637f05, for the revision
fields of section 9.5: the design review found that a field which
synthesis folds into base-layer logic can no longer be changed in metal
once the masks exist (dpi Design Review, row R25). The function and every
expected value are unchanged. The RTL is frozen again at that commit, and
the outlines stay as fixed before.
