..
   ----------------------------------------------------------------------
   interface.rst
   Ports, registers and behaviour seen from outside
   ----------------------------------------------------------------------

#############################
dpi Classifier Interface
#############################

1. Design
=========

The dpi block tags each flow with the first of 1,024 rules whose masked byte
signatures match the first 32 payload bytes of both flow directions. Payload
arrives as 8-word windows on an AXI4-Stream input, one result record per
classified flow leaves on a valid/ready output, and software loads the rule
tables and actions through an AHB-Lite slave. A JTAG TAP starts the memory
BIST and reads its results.

The logic runs on three asynchronous clocks: ``clk`` (core, 941 ps), ``hclk``
(fabric, 1.876 ns) and ``tck`` (TAP, 20 ns). Each clock has its own
active-low reset. Every function holds with each clock at or below its
nominal frequency, in any ratio. A bound counted in the cycles of another
domain, such as the 32 ``hclk`` cycles of section 7.4, holds at the nominal
frequencies. The top level ``dpi_top`` contains four copies of the
partition ``dpi_slice`` (``u_slice0`` to ``u_slice3``), and slice k holds
rules 256k to 256k + 255.

2. Ports
========

2.1 Top level
-------------

The ports of ``dpi_top`` are listed below. Every synchronous input is
sampled on the rising edge of its clock.

.. list-table::
   :header-rows: 1
   :widths: 22 6 6 10 56

   * - Port
     - Dir
     - Width
     - Clock
     - Function
   * - ``clk``
     - in
     - 1
     -
     - core clock
   * - ``rst_n``
     - in
     - 1
     - async
     - core reset, active low
   * - ``hclk``
     - in
     - 1
     -
     - fabric clock
   * - ``hresetn``
     - in
     - 1
     - async
     - fabric reset, active low
   * - ``tck``
     - in
     - 1
     -
     - TAP clock
   * - ``trst_n``
     - in
     - 1
     - async
     - TAP reset, active low
   * - ``tms``, ``tdi``
     - in
     - 1 each
     - tck
     - TAP mode select and data in
   * - ``tdo``
     - out
     - 1
     - tck
     - TAP data out, changes on the falling edge of ``tck``
   * - ``s_axis_tvalid``
     - in
     - 1
     - clk
     - stream word valid
   * - ``s_axis_tready``
     - out
     - 1
     - clk
     - stream word accepted when high with ``s_axis_tvalid``
   * - ``s_axis_tdata``
     - in
     - 32
     - clk
     - stream word
   * - ``s_axis_tlast``
     - in
     - 1
     - clk
     - last word of a window
   * - ``s_axis_tuser``
     - in
     - 21
     - clk
     - [19:0] flow ID, [20] direction
   * - ``m_res_valid``
     - out
     - 1
     - clk
     - result record valid
   * - ``m_res_ready``
     - in
     - 1
     - clk
     - result record accepted when high with ``m_res_valid``
   * - ``m_res_data``
     - out
     - 64
     - clk
     - result record (section 6)
   * - ``ahb_hsel``
     - in
     - 1
     - hclk
     - slave select
   * - ``ahb_haddr``
     - in
     - 16
     - hclk
     - byte address
   * - ``ahb_htrans``
     - in
     - 2
     - hclk
     - transfer type
   * - ``ahb_hwrite``
     - in
     - 1
     - hclk
     - write when high
   * - ``ahb_hsize``
     - in
     - 3
     - hclk
     - transfer size, only 3'b010 is accepted
   * - ``ahb_hburst``, ``ahb_hprot``
     - in
     - 3, 4
     - hclk
     - ignored
   * - ``ahb_hwdata``
     - in
     - 32
     - hclk
     - write data
   * - ``ahb_hready``
     - in
     - 1
     - hclk
     - previous transfer on the bus has ended
   * - ``ahb_hreadyout``
     - out
     - 1
     - hclk
     - this slave ends its data phase
   * - ``ahb_hresp``
     - out
     - 1
     - hclk
     - 0 OKAY, 1 ERROR
   * - ``ahb_hrdata``
     - out
     - 32
     - hclk
     - read data
   * - ``scan_en``
     - in
     - 1
     - test
     - scan shift enable
   * - ``test_mode``
     - in
     - 1
     - test
     - scan test mode
   * - ``scan_in``
     - in
     - 40
     - test
     - chain inputs (section 11)
   * - ``scan_out``
     - out
     - 40
     - test
     - chain outputs (section 11)

2.2 Slice
---------

The ports of ``dpi_slice`` are internal to the design and are given for
integration of the partition into ``dpi_top``. Every slice input is registered
at its pin and every output comes straight from a register. All slice ports
are on ``clk``.

.. list-table::
   :header-rows: 1
   :widths: 18 6 8 68

   * - Port
     - Dir
     - Width
     - Function
   * - ``clk``
     - in
     - 1
     - core clock
   * - ``rst_n``
     - in
     - 1
     - synchronous reset, active low, synchronized and registered by the top
       and registered once more at the slice pin
   * - ``req_valid``
     - in
     - 1
     - a stream word is on ``req_*`` in this cycle
   * - ``req_data``
     - in
     - 32
     - stream word
   * - ``req_dir``
     - in
     - 1
     - direction
   * - ``req_word``
     - in
     - 3
     - word index 0 to 7
   * - ``req_last``
     - in
     - 1
     - with ``req_word`` = 7 only, the window is well framed
   * - ``req_slot``
     - in
     - 8
     - flow slot, the same for every word of a window
   * - ``win_valid``
     - in
     - 1
     - window decision valid
   * - ``win_new``
     - in
     - 1
     - start from all ones and ignore the stored vector
   * - ``win_complete``
     - in
     - 1
     - both directions are in, so encode and report without vector write-back
   * - ``win_drop``
     - in
     - 1
     - no vector write-back and no result
   * - ``tbl_valid``
     - in
     - 1
     - table write in this cycle
   * - ``tbl_sel``
     - in
     - 4
     - {lane[2:0], hi}
   * - ``tbl_addr``
     - in
     - 8
     - {direction, word[2:0], nibble value[3:0]}
   * - ``tbl_all``
     - in
     - 1
     - with ``tbl_valid``, write all 16 lane macros at ``tbl_addr``
       (``tbl_sel`` ignored)
   * - ``tbl_data``
     - in
     - 128
     - table entry, bit j = slice rule j (lo) or 128 + j (hi)
   * - ``res_valid``
     - out
     - 1
     - one-cycle pulse for each completed window
   * - ``res_hit``
     - out
     - 1
     - some rule of the slice survives
   * - ``res_rule``
     - out
     - 8
     - lowest surviving slice rule, 0 without a hit
   * - ``bist_start``
     - in
     - 1
     - level, a run starts on a rising edge seen after the slice's reset,
       and an edge during a run starts the run again
   * - ``bist_done``
     - out
     - 1
     - level, set when the run ends, cleared by the next start or reset
   * - ``bist_fail``
     - out
     - 1
     - OR of the 18 fail bits
   * - ``bist_result``
     - out
     - 162
     - macro m at [9m+8:9m] = {first failing address[7:0], fail}
   * - ``scan_en``, ``test_mode``
     - in
     - 1 each
     - test controls
   * - ``scan_in``
     - in
     - 8
     - chain inputs
   * - ``scan_out``
     - out
     - 8
     - chain outputs, tied to 0 in RTL and driven after chain stitching

Slice timing is counted in cycles at the slice pins. Cycle 0 is the cycle in
which word 7 of a window is on ``req_*`` with ``req_valid`` = 1.

* Words of one window arrive in order 0 to 7. Idle cycles may appear between
  words. A window may end early without word 7, and the slice then simply
  sees the next word 0.
* ``win_valid`` is high in cycle 2, and only for a window whose word 7 had
  ``req_last`` = 1. It comes with exactly one of ``win_new``,
  ``win_complete`` or ``win_drop``.
* ``res_valid`` is high in cycle 7 for a window with ``win_complete``.
* The vector macros are read only for word 7 with ``req_last`` = 1, and
  written only for a window with ``win_valid`` and neither ``win_drop`` nor
  ``win_complete``.
* ``tbl_valid`` and ``req_valid`` are never high in the same cycle. The slice
  asserts this.
* A fill is 256 consecutive ``tbl_valid`` cycles at addresses 0 to 255.
* ``bist_start`` is raised only while no request or table write reaches the
  slice.
* With ``test_mode`` = 1 every macro chip enable is held off and the MBIST
  controller is held idle. The read data of each macro is then the fold of
  its input pins (section 11.2).

The macro index m of ``bist_result`` is 2n for lane n lo, 2n + 1 for lane n
hi, 16 for ``u_vec_lo`` and 17 for ``u_vec_hi``.

3. Stream input
===============

3.1 Transfers
-------------

A word is accepted at a rising ``clk`` edge at which ``s_axis_tvalid`` and
``s_axis_tready`` are both high. ``s_axis_tready`` may fall and rise
regardless of ``s_axis_tvalid``, and idle cycles between the words of a
window are allowed. The flow ID and the direction are taken from
``s_axis_tuser`` of word 0 of a window, and ``s_axis_tuser`` of the other
words is ignored.

3.2 Framing
-----------

A window is framed both by ``s_axis_tlast`` and by the count of accepted
words. A well-framed window is exactly 8 words with ``s_axis_tlast`` high on
word 7 only. The word after a well-framed window is word 0 of the next. Every
other sequence is a malformed window, which is handled as the following table
shows.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Input
     - Handling
   * - ``s_axis_tlast`` on word k, k < 7
     - The k + 1 words are dropped. The next word is word 0.
   * - word 7 without ``s_axis_tlast``
     - The window is dropped. The following words up to and including the
       next word with ``s_axis_tlast`` are accepted and discarded, and the
       word after that is word 0.

A malformed window accesses neither the flow context nor the vector macros,
produces no record and adds 1 to ``CNT_MALFORMED``. The discarded words after
it are part of the same count. Because a malformed window is dropped whole,
the word 7 edges of accepted windows are always at least 8 cycles apart.

3.3 Byte and nibble numbering
-----------------------------

Each direction contributes 32 payload bytes in one window. Byte p (0 to 31)
of a direction is ``s_axis_tdata[8i+7:8i]`` of word w, where p = 4w + i.
Lane n (0 to 7) sees nibble n of every word, ``s_axis_tdata[4n+3:4n]``, so
the low nibble of byte i goes to lane 2i and the high nibble to lane 2i + 1.
The table address of a nibble is {direction, w[2:0], nibble value[3:0]}.

A rule holds a value byte and a mask byte at each of the 64 positions. A
byte b matches when (b AND mask) equals (value AND mask), which splits into
one condition on each nibble. The table entry of lane n at address
{d, w, v} has bit j set when slice rule j (lo macro) or 128 + j (hi macro)
accepts the nibble value v at that position. A rule with a zero mask nibble
sets all 16 entries of that position.

4. Flow contexts
================

4.1 Slot and entry
------------------

Each flow maps to one of 256 direct-mapped slots::

    slot = flow_id[7:0] XOR flow_id[15:8] XOR {4'b0000, flow_id[19:16]}

For example flow 0x12345 maps to slot 0x67, and flows 0x00001 and 0x00100
both map to slot 0x01. The 64-bit context entry has the layout below.

=========  ============  ====================================
Bits       Field         Meaning
=========  ============  ====================================
0          valid         the entry holds a flow
1          done          both directions matched and reported
2          seen0         a window of direction 0 was taken
3          seen1         a window of direction 1 was taken
23:4       flow          flow ID
63:24      (zero)        always written as 0
=========  ============  ====================================

4.2 Decision
------------

Every well-framed window of flow F and direction d reads entry E at its slot
and is handled as one of four cases. The table gives the context write, the
slice decision, the record and the counters (``CNT_`` registers) of each.

.. list-table::
   :header-rows: 1
   :widths: 30 26 12 16 16

   * - Condition
     - Context write
     - Slices
     - Record
     - Counters
   * - 1 New flow: E not valid, or E done with E.flow != F
     - {valid, seen[d], F}
     - new
     - none
     - WINDOWS
   * - 2 Eviction: E valid, not done, E.flow != F
     - {valid, seen[d], F}
     - new
     - evicted, for E.flow
     - WINDOWS, EVICTIONS, RECORDS
   * - 3 Repeated direction: E valid, E.flow = F, and E done or seen[d]
     - none
     - drop
     - none
     - WINDOWS, REPEATED
   * - 4 Completion: E valid, E.flow = F, not done, seen[!d] and not seen[d]
     - {valid, done, seen0, seen1, F}
     - complete
     - matched or no match, for F
     - WINDOWS, RECORDS

A completed entry stays valid with done set. Later windows of that flow are
therefore dropped as repeated (case 3) until another flow takes the slot
(case 1, without an evicted record) or a flush clears it. A flow ID that is
used again after its flow completed must be preceded by a flush, or its
windows are dropped while the old entry stands.

The running vector of a flow is kept in the vector macros at its slot. A new
flow (cases 1 and 2) starts from all ones, and the window's vector is written
back. A completing window ANDs its vector with the stored one, reports, and
writes nothing back.

4.3 Initialization and flush
----------------------------

Context initialization writes all 256 entries to zero. It runs after every
core reset and after every MBIST run. A flush, started by any write to
``FLUSH``, first stops the stream, lets every window whose word 7 was
accepted finish (its context write and record included), and then writes all
256 entries to zero. A flush takes a drain of at most 16 core cycles and then
256 cycles, initialization takes 256 cycles, and the stream is not accepted
meanwhile. A window of which only some
words were accepted when the stream stopped continues after the flush with
its remaining words, and its context decision then sees the cleared table.

5. Classification
=================

For each accepted word each slice ANDs the eight lane entries, and for each
window it ANDs the eight word results. At the end of a well-framed window
the result is ANDed with the stored vector of the slot, or with all ones for
a new flow. On completion each slice reports its lowest surviving rule, and
the top takes the lowest slice with a hit. Slice rules at and above the
slice parameter RULES never survive.

6. Result records
=================

6.1 Record layout
-----------------

Each record is one 64-bit word on ``m_res_data`` with the fields below.

=======  ======  ==========================================================
Bits     Field   Contents
=======  ======  ==========================================================
63:62    status  2'b01 matched, 2'b10 no match, 2'b11 evicted
61:52    rule    global rule 256k + slice rule when matched, else 0
51:32    flow    flow ID
31:0     action  matched: action entry of the rule, else ``DEFAULT_ACTION``
=======  ======  ==========================================================

Status 2'b00 is never sent. The action of a matched record is read from
``u_act{k}`` at address rule[7:0], where k = rule[9:8].

6.2 When records are sent
-------------------------

Every window produces at most one record. A completing window (case 4) gives
a matched or no-match record for its own flow. An evicting window (case 2)
gives an evicted record for the flow it displaces, and takes the same place
in the record order and the same latency that its own record would have.
New-flow windows, repeated windows and malformed windows give none. Records
leave in the order of the word 7 edges of the windows that produced them.
``DEFAULT_ACTION`` is read when the record is formed, 10 cycles after that
edge.

6.3 Result FIFO and back-pressure
---------------------------------

Records pass through a four-entry result FIFO, which is bypassed when
empty. Once ``m_res_valid`` is high it stays high, with ``m_res_data``
stable, until a rising ``clk`` edge at which ``m_res_ready`` is high. When
records wait in the FIFO, ``s_axis_tready`` falls early enough that a record
never finds the FIFO full, so no record is ever lost. While ``m_res_ready``
is high whenever ``m_res_valid`` is high, the result path never lowers
``s_axis_tready``. Records already in the FIFO are delivered during a flush,
a table fill and an MBIST run.

7. Register interface
=====================

7.1 Transfers and responses
---------------------------

The slave samples an address phase at a rising ``hclk`` edge with
``ahb_hready`` high. Every register is 32 bits wide and little endian, and
``ahb_haddr[15:0]`` is the byte address. ``ahb_hburst`` and ``ahb_hprot``
are ignored, so a burst is taken as a sequence of single transfers.

The responses to each kind of transfer are listed below. A two-cycle ERROR
response drives ``ahb_hreadyout`` = 0 and ``ahb_hresp`` = 1 in the first
cycle and ``ahb_hreadyout`` = 1 and ``ahb_hresp`` = 1 in the second.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Transfer
     - Response
   * - ``ahb_hsel`` = 0, or ``ahb_htrans`` IDLE or BUSY
     - zero-wait OKAY, no effect
   * - word access to an hclk-domain register
     - zero-wait OKAY
   * - word access to a core-domain register while the core is ready
     - wait states, then OKAY (section 7.4)
   * - word access to a core-domain register while the core is not ready
     - two-cycle ERROR, no effect
   * - ``ahb_hsize`` other than 3'b010
     - two-cycle ERROR, no effect
   * - ``ahb_haddr[1:0]`` other than 0
     - two-cycle ERROR, no effect
   * - address not in the register map
     - two-cycle ERROR, no effect
   * - write to a read-only register
     - two-cycle ERROR, no effect
   * - read of a write-only register
     - two-cycle ERROR, no effect

An access that meets several ERROR conditions gets the same single ERROR
response. ``ahb_hrdata`` is significant only in the last cycle of an OKAY
read. ``ahb_hresp`` is 0 in every cycle that is not part of an ERROR
response, including wait states.

7.2 Register map
----------------

The registers are listed below. Addresses not listed are unmapped. Unused
bits of a readable register read 0 and ignore writes.

.. list-table::
   :header-rows: 1
   :widths: 10 16 7 8 13 46

   * - Offset
     - Name
     - Access
     - Domain
     - Reset
     - Contents
   * - 0x000
     - ``ID``
     - RO
     - hclk
     - 0x4450_0103
     - [31:8] 0x4450_01, [7:0] revision (section 14)
   * - 0x004
     - ``STATUS``
     - RO
     - hclk
     - 0 (hresetn)
     - [0] core_ready, [1] enable
   * - 0x008
     - ``CTRL``
     - RW
     - core
     - 0 (rst_n)
     - [0] enable, the stream is accepted when 1
   * - 0x00C
     - ``DEFAULT_ACTION``
     - RW
     - core
     - 0 (rst_n)
     - action of no-match and evicted records
   * - 0x010
     - ``FLUSH``
     - WO
     - core
     -
     - any write starts a context flush and ends when the flush is done
   * - 0x020
     - ``TBL_ADDR``
     - RW
     - hclk
     - none
     - table entry address and macro select (table below)
   * - 0x024
     - ``TBL_DATA0``
     - RW
     - hclk
     - none
     - staged entry bits 31:0
   * - 0x028
     - ``TBL_DATA1``
     - RW
     - hclk
     - none
     - staged entry bits 63:32
   * - 0x02C
     - ``TBL_DATA2``
     - RW
     - hclk
     - none
     - staged entry bits 95:64
   * - 0x030
     - ``TBL_DATA3``
     - RW
     - hclk
     - none
     - staged entry bits 127:96
   * - 0x034
     - ``TBL_COMMIT``
     - WO
     - core
     -
     - any write stores the staged entry at ``TBL_ADDR``, then
       ``TBL_ADDR[7:0]`` increments and wraps
   * - 0x038
     - ``TBL_FILL``
     - WO
     - core
     -
     - any write stores the staged entry at all 256 addresses of the selected
       macros, ``TBL_ADDR`` is unchanged
   * - 0x040
     - ``ACT_ADDR``
     - RW
     - hclk
     - none
     - [9:0] global rule
   * - 0x044
     - ``ACT_DATA``
     - RW
     - hclk
     - none
     - staged action
   * - 0x048
     - ``ACT_COMMIT``
     - WO
     - core
     -
     - any write stores ``ACT_DATA`` at ``ACT_ADDR``, then ``ACT_ADDR[9:0]``
       increments and wraps
   * - 0x080
     - ``CNT_WINDOWS``
     - RO
     - core
     - 0 (rst_n)
     - well-framed windows accepted, repeated ones included
   * - 0x084
     - ``CNT_MALFORMED``
     - RO
     - core
     - 0 (rst_n)
     - malformed windows dropped, holds at 0xFFFF_FFFF
   * - 0x088
     - ``CNT_REPEATED``
     - RO
     - core
     - 0 (rst_n)
     - repeated-direction windows dropped, holds at 0xFFFF_FFFF
   * - 0x08C
     - ``CNT_RECORDS``
     - RO
     - core
     - 0 (rst_n)
     - records written to the result FIFO
   * - 0x090
     - ``CNT_EVICTIONS``
     - RO
     - core
     - 0 (rst_n)
     - evicted records, holds at 0xFFFF_FFFF

The counters are 32 bits wide. ``CNT_WINDOWS`` and ``CNT_RECORDS`` are
free-running and wrap. The error counters (``CNT_MALFORMED``, ``CNT_REPEATED``
and ``CNT_EVICTIONS``) stop at 0xFFFF_FFFF and hold there until the core
reset, so that an overflowed count is never read as a small one. In
releases 1.0 to 1.3 the error counters wrap as well. The staging registers (``TBL_ADDR``,
``TBL_DATA0`` to ``TBL_DATA3``, ``ACT_ADDR``, ``ACT_DATA``) have no reset.
They read back what was last written, their value is undefined after power-up
until written, and ``hresetn`` never clears them. The write data of
``FLUSH``, ``TBL_COMMIT``, ``TBL_FILL`` and ``ACT_COMMIT`` is ignored.

``STATUS.core_ready`` is 1 when the core is out of reset and neither
initializing the contexts, flushing, nor draining for or running MBIST. ``STATUS.enable`` is
``CTRL.enable`` of the core. Both are the core's values passed through
two-flop synchronizers into ``hclk``. The core changes ``CTRL.enable`` before
it acknowledges the write, so a read of ``STATUS`` addressed at or after the
edge that ends a ``CTRL`` write shows the new value. The same ``hclk`` copy of core_ready decides
between a served access and an ERROR response in section 7.4.

The fields of ``TBL_ADDR`` select the macros that a commit or fill writes.

=======  ======  ======================================================
Bits     Field   Meaning
=======  ======  ======================================================
7:0      entry   {direction, word[2:0], nibble value[3:0]}
8        hi      0 lo macro (slice rules 0 to 127), 1 hi macro
11:9     lane    lane 0 to 7
13:12    slice   slice 0 to 3
14       all     all 16 lane macros of the selected slices
15       every   all four slices
=======  ======  ======================================================

With [15] = 1 the slice field is ignored, and with [14] = 1 the lane and hi
fields are ignored. Both together write all 64 lane macros.

7.3 Accesses in the hclk domain
-------------------------------

``ID``, ``STATUS`` and the staging registers are served with zero wait
states whatever the state of the core. A write takes effect at the end of its
data phase, so a commit addressed in the next cycle uses the new value.

7.4 Core-domain accesses
------------------------

Accesses to ``CTRL``, ``DEFAULT_ACTION``, ``FLUSH``, the commits, the fill and
the counters pass to the core through one four-phase request and acknowledge
channel. The address, write data and staged values are held in ``hclk``
registers while the request is open. The data phase is held with wait states
(``ahb_hreadyout`` = 0, ``ahb_hresp`` = 0) until the core acknowledges, and
then ends with OKAY. The core copies the staged entry and address when it
takes a commit or fill, so a later change of the staging registers never
affects a commit or fill in progress.

With the clocks at their nominal frequencies and the core ready, an access
other than ``FLUSH`` and ``TBL_FILL`` ends within 32 ``hclk`` cycles. A
``FLUSH`` adds the flush and a ``TBL_FILL`` adds its 256 core cycles.

While the hclk copy of core_ready is 0, every core-domain access ends at once
with the two-cycle ERROR response and has no effect. This holds during a core
reset, a context initialization, a flush from another cause and an MBIST
run. A core-domain access that is already waiting when the core stops being
ready ends with ERROR as well, and it may or may not have taken effect
(order free). A commit is never half written, because the entry is stored
whole or not at all. A ``FLUSH`` write waits for its own flush,
during which core_ready is 0, and ends with OKAY when the flush is done. The
hclk copy of core_ready is then already 1, so a core-domain access addressed
after that OKAY is served unless the core stops being ready again.
``TBL_ADDR[7:0]`` and ``ACT_ADDR`` increment when the core performs their
commit, so after a commit that ends with OKAY they always point at the next
entry. A commit cut off by ``hresetn`` or ``rst_n`` writes its entry whole or not
at all, whatever its response. Its address steps only if the entry was
written, but may stay unchanged even then, because the core finishes a
request that ``hresetn`` abandoned without acknowledging it, and the core can
store the entry and be reset by ``rst_n`` before it acknowledges. Software
therefore writes ``TBL_ADDR`` and ``ACT_ADDR`` again after either reset.

Read data of a counter are taken at one cycle between the address phase and
the OKAY response (order free against counting in the same interval). Each
counter has counted the events of a window by the core edge e0 + 11, where
e0 accepts the window's last word, so read data taken after that edge
include them.
``DEFAULT_ACTION`` and ``CTRL`` writes cost the stream nothing.

7.5 Table and action writes under traffic
-----------------------------------------

The lane macros are read by every accepted word. Each commit therefore takes
exactly one word slot, a core cycle in which no stream word is accepted, and
a fill takes 256 consecutive slots. An action commit also takes one slot, and
the core performs the action write in a cycle without an action read, so an
action write never collides with an action read.

The outcome of a write against the traffic is defined per window.

* A window whose words are all accepted before the address phase of the
  commit uses the old entry.
* A window whose word 0 is accepted after the OKAY of the commit uses the new
  entry.
* A window that overlaps the commit may use the old entry for words before
  the slot and the new entry for words after it (order free).

For ``ACT_COMMIT`` the same rule applies to the word 7 edge of the window. A
word 7 edge before the address phase gives the old action, one after the
OKAY gives the new action, and one in between gives either.

``DEFAULT_ACTION`` is read when the record is formed, 10 core cycles after
the word 7 edge. A record whose word 7 edge lies 12 core cycles or more
before the address phase of the write carries the old value, one whose word
7 edge comes after the OKAY carries the new value, and one in between
carries either (order free).

A second core-domain access cannot reach the core while a fill runs, because
the fill holds the bus with wait states. If ``hresetn`` ends the fill's
transfer, the core still completes the fill, and a commit written after the
reset waits until the fill has ended, then writes its own entry.

7.6 Accesses during resets
--------------------------

The outcome of each access during a reset or initialization is given below.

.. list-table::
   :header-rows: 1
   :widths: 36 32 32

   * - State
     - hclk-domain registers
     - core-domain registers
   * - ``rst_n`` low, or context initialization running
     - served normally
     - ERROR, no effect
   * - ``hresetn`` in effect, transfer addressed
     - held with ``ahb_hreadyout`` = 0, ERROR after the reset
     - same
   * - ``hresetn`` in effect, no transfer in data phase
     - ``ahb_hreadyout`` = 1, ``ahb_hresp`` = 0
     - same
   * - first hclk cycles after ``hresetn`` rises
     - served normally from the fourth rising edge
     - served normally from the sixth rising edge, if the core is ready

A register that ``hresetn`` does not clear records that a transfer addressed
to this slave is in its data phase. It loads ``ahb_hsel`` AND
``ahb_htrans[1]`` at every rising ``hclk`` edge with ``ahb_hready`` high and
holds otherwise. While ``hresetn`` is in effect and this register is set,
``ahb_hreadyout`` stays 0, and when the reset ends the transfer gets the
two-cycle ERROR response. A transfer addressed while the reset is in effect
has no effect. A write already in its data phase when the reset takes effect
has taken full effect or none (order free), except that a commit's
address may stay unchanged after its entry was written (section 7.4). This register has no reset, so at power-up at
least one rising ``hclk`` edge with ``ahb_hready`` = 1 and no transfer to this
slave must occur while ``hresetn`` is low.

Transfers addressed before the edges given in the table end with the
two-cycle ERROR response and no effect, or are served normally (order free).
The edges are counted from the rising edge of ``hresetn`` at the port.

8. Resets
=========

8.1 Reset actions
-----------------

Each reset acts on its own domain as listed below. Every reset may be applied
alone, or with the others in any order.

.. list-table::
   :header-rows: 1
   :widths: 12 22 66

   * - Reset
     - Minimum low time
     - Action
   * - ``rst_n``
     - 4 ``clk`` cycles with ``clk`` running
     - Clears the core pipeline, the counters, the result FIFO,
       ``CTRL.enable``, ``DEFAULT_ACTION``, the core side of the request
       channel, the MBIST controllers with their results, and the MBIST
       start detector, whose previous value resets to 1. Context
       initialization follows. Tables, actions and vectors keep their
       contents. A running fill, flush or MBIST run stops at once.
   * - ``hresetn``
     - 4 ``hclk`` cycles with ``hclk`` running
     - Clears the AHB data-phase logic except the register of section 7.6, the
       request side of the channel and the ``hclk`` copies of core status.
       Staging registers keep their values. The core is not affected and
       finishes any access it has taken.
   * - ``trst_n``
     - 20 ns, ``tck`` may be stopped
     - Puts the TAP in Test-Logic-Reset with IDCODE selected, clears the
       ``MBIST_CTRL`` register (start 0, select 0) and sets ``tdo`` to 0.
       A running MBIST run continues.

``rst_n`` and ``hresetn`` are asynchronous at the ports and pass a two-flop
synchronizer in their own clock. ``trst_n`` acts on the TAP registers
directly, in assertion and release, with no synchronizer. ``tms`` must be 1
at any rising ``tck`` edge that comes less than 10 ns after ``trst_n`` rises,
so that a release close to an edge leaves the TAP in Test-Logic-Reset
whichever way it resolves. With the release at least 10 ns before the next
rising edge, the TAP acts on that edge.

8.2 Ports during and after each reset
-------------------------------------

The ports show each reset as follows. Edges are rising edges of the named
clock counted from the change of the reset port.

.. list-table::
   :header-rows: 1
   :widths: 12 44 44

   * - Reset
     - During
     - After
   * - ``rst_n``
     - From the fourth ``clk`` edge after ``rst_n`` falls,
       ``s_axis_tready`` = 0 and ``m_res_valid`` = 0. Words accepted before
       that edge are lost, records handed over before it are delivered.
       Records still in the FIFO are lost.
     - Context initialization ends at most 264 ``clk`` cycles after
       ``rst_n`` rises, and ``STATUS.core_ready`` rises 2 to 3 ``hclk``
       cycles later. ``s_axis_tready`` stays 0 until software sets
       ``CTRL.enable``.
   * - ``hresetn``
     - From the fourth ``hclk`` edge after ``hresetn`` falls, as in
       section 7.6. Stream, results and TAP are unaffected.
     - As in section 7.6.
   * - ``trst_n``
     - ``tdo`` = 0. Stream, results and AHB are unaffected.
     - The TAP acts on the first rising ``tck`` edge after the release.

A core-domain access addressed once ``STATUS.core_ready`` reads 1 is served,
including one addressed in the cycle after that read.

9. Test access port
===================

9.1 Instructions
----------------

The TAP follows IEEE 1149.1 in its state machine, in the instruction and
data register scans with their capture and update, and in the timing of
``tdo``. It has no boundary-scan register and none of the standard's
boundary-scan instructions, and every code not listed selects BYPASS. The
instruction register is 4 bits wide, captures 4'b0101 in Capture-IR, and
holds IDCODE in Test-Logic-Reset. Each instruction and each ``MBIST_CTRL``
value is loaded on the falling ``tck`` edge in Update-IR or Update-DR, and
holds while ``tck`` is stopped. The instructions are listed below.

==========  ============  ===========  ==================================
Code        Instruction   DR length    Capture-DR value
==========  ============  ===========  ==================================
4'b0001     IDCODE        32           0x4D91_5001
4'b1000     MBIST_CTRL    6            present ``MBIST_CTRL`` value
4'b1001     MBIST_RESULT  698          done bits and all 77 results
4'b1111     BYPASS        1            0
others      BYPASS        1            0
==========  ============  ===========  ==================================

Every data register shifts from ``tdi`` towards bit 0, and bit 0 reaches
``tdo`` first. ``tdo`` changes on the falling edge of ``tck`` and is 0
outside Shift-IR and Shift-DR.

9.2 IDCODE
----------

The IDCODE register holds the fields below. Chip integration sets the
manufacturer code, which is 0 as delivered.

=======  ==========================  ==================
Bits     Field                       Value
=======  ==========================  ==================
31:28    version                     4'h4 (section 14)
27:12    part number                 16'hD915
11:1     manufacturer code           11'h000
0        (fixed)                     1'b1
=======  ==========================  ==================

9.3 MBIST_CTRL
--------------

The falling ``tck`` edge in Update-DR of ``MBIST_CTRL`` loads a held
register that drives the start and select lines into the core. The register is cleared in Test-Logic-Reset,
whether that state is entered through ``trst_n`` or through ``tms``.

=====  ======  ==============================
Bit    Field   Meaning
=====  ======  ==============================
0      start   a rising edge starts a run
1      top     select the top controller
2      slice0  select the slice 0 controller
3      slice1  select the slice 1 controller
4      slice2  select the slice 2 controller
5      slice3  select the slice 3 controller
=====  ======  ==============================

The core acts on a rising edge of the synchronized start bit that it sees
after its own reset. On that edge it takes its own copy of the select bits,
which it holds until the run ends, and it starts the selected controllers
when the pipeline has drained. A later change of ``MBIST_CTRL`` does not
change the run. A start edge that
arrives during context initialization, a flush, or a commit or fill in
progress starts the run when that ends, and the commit or fill completes
with OKAY. A run lasts from its start edge to the core cycle in which the
core sees the done bit of every selected controller. An edge during a run,
in that last cycle too, is ignored, and writing start to 0 does not stop a
run. A new run needs start written 0 and then 1, and an edge seen after the
last cycle of a run begins one.

9.4 MBIST_RESULT
----------------

``MBIST_RESULT`` captures in Capture-DR the layout below. Each 9-bit result
is {first failing address[7:0], fail}, with fail at the lower bit.

===========  ==========================================================
Bits         Contents
===========  ==========================================================
4:0          done: [0] top, [1] slice 0, [2] slice 1, [3] slice 2,
             [4] slice 3
49:5         top: ``u_ctx``, ``u_act0``, ``u_act1``, ``u_act2``,
             ``u_act3``, 9 bits each from bit 5 up
211:50       slice 0, macros m = 0 to 17, 9 bits each from bit 50 up
373:212      slice 1, as slice 0
535:374      slice 2, as slice 0
697:536      slice 3, as slice 0
===========  ==========================================================

Macro g in this order (0 to 4 at the top, 5 + 18k + m in slice k) has its
fail bit at 5 + 9g and its address at [13 + 9g:6 + 9g]. A done bit is 1 when
its controller was selected in the last run since the core reset and has
finished. The results of a controller are significant only when its done bit
is 1. A controller not selected keeps the results of its last run, or 0
after a core reset.

9.5 Run procedure
-----------------

A run is started and read as follows.

1. Clear ``CTRL.enable`` between two windows, so that no window is left
   partly received.
2. Load IR with MBIST_CTRL and shift start = 1 with the select bits. The
   Update-DR that sets start begins the run.
3. Stay in Run-Test/Idle until the run has ended. With the stream idle, done
   is set at most 2,640 core cycles after the Update-DR and reaches the TAP
   within 3 ``tck`` cycles more. The done bits may also be polled with short
   MBIST_RESULT scans that shift only bits 4:0.
4. Load IR with MBIST_RESULT and shift all 698 bits.
5. Shift MBIST_CTRL with start = 0 before the next run.

The run destroys the contents of every selected macro. After the run the
core initializes the contexts again, and ``STATUS.core_ready`` returns. Software
must then reload the tables and actions of the selected controllers before it
sets ``CTRL.enable``. A window of which only some words were accepted when the
run started continues afterwards against the destroyed tables.
``CTRL.enable``, ``DEFAULT_ACTION``,
the counters and the result FIFO are not changed by a run.

FIGURE mbist_cycles counts core cycles from the Update-DR that sets start to
the end of the result scan.

9.6 TAP access during a run
---------------------------

The TAP may execute any instruction during a run without effect on it. An
MBIST_RESULT capture during a run gives done = 0 for the running controllers
and undefined results for them. ``trst_n`` during a run clears
``MBIST_CTRL`` but does not stop the run, since the core holds its own copy
of select.

The run is begun once the core has seen the start edge. A TAP reset through
``trst_n`` or through ``tms`` that begins 5 core cycles (4.7 ns at the
nominal clock) or more after the falling ``tck`` edge of the Update-DR that
sets start leaves the run and its select unchanged. An earlier one can
cancel the run or leave some selected controllers out, because start and
select may be cleared before the core samples them.

10. Memory BIST
===============

Each controller runs March C- with solid backgrounds on all of its macros in
parallel::

    up(w0); up(r0,w1); up(r1,w0); down(r0,w1); down(r1,w0); down(r0)

This is 10N = 2,560 operations on 256 words. The background is all zeros or
all ones across the full word width of each macro. The fail bit of a macro is
set by any read that differs from its expected value, and the first failing
address is the address of the first such read in test order. Without a
failure the address field is 0. Fail bits and addresses are held after done
until the next start of that controller or the core reset.

A run begins only after the core has stopped the stream and drained the
pipeline, so no request or table write meets a run. In ``test_mode`` every
controller is idle and every macro chip enable is held off, and the collars
compare the fold of section 11.2 in place of the read data.

11. Scan and test modes
=======================

11.1 Chains and modes
---------------------

The scan ports carry 40 chains, numbered as below.

=================  =========================================
Bits               Chains
=================  =========================================
7:0                top chains 0 to 7
15+8k : 8+8k       slice k chains 0 to 7 (k = 0 to 3)
=================  =========================================

The top drives the ``scan_in`` bits of slice k ANDed with ``test_mode``, and
every chain end is ANDed with ``test_mode`` before its ``scan_out`` pin. In
func and mbist every ``scan_out`` bit is therefore 0. The kit's scan
flip-flop has only an inverting output, so a chain inverts its data when it
holds an odd number of flip-flops. The top's chains hold a DLLx1 lockup latch
at every change between ``clk`` and ``hclk``.

The tester applies the modes below.

.. list-table::
   :header-rows: 1
   :widths: 12 44 22 22

   * - Mode
     - Clocks
     - ``scan_en``
     - ``test_mode``
   * - func
     - ``clk`` 941 ps, ``hclk`` 1.876 ns, ``tck`` 20 ns, asynchronous
     - 0
     - 0
   * - mbist
     - as func
     - 0
     - 0
   * - shift
     - ``clk`` and ``hclk`` 10 ns in one common waveform
     - 1
     - 1
   * - capture
     - one 10 ns pulse of either ``clk`` or ``hclk`` per capture cycle,
       never both
     - free, 0 to 4 ns input delay
     - 1

In shift and capture ``trst_n`` is held low and ``rst_n`` and ``hresetn`` are
held high. In capture ``scan_en`` switches between shift and capture cycles
and its timing is checked with the 0 to 4 ns input budget.

11.2 Read data in test mode
---------------------------

With ``test_mode`` = 1 every macro's chip enable pin is held at 0, so the
macros are neither written nor read. Each SRAM wrapper then gives, in place
of the macro's read data, a fold of the macro's own input pins, and every
register that loads read data loads that fold. The fold of a macro W bits
wide is defined below, where the pins are those of the macro instance
``u_ram`` as the collar drives them.

============  ================================================================
Read bit      Value with ``test_mode`` = 1
============  ================================================================
i = 0 to 7    write data pin i XOR address pin i
8             write data pin 8 XOR write enable pin
9             write data pin 9 XOR chip enable, as selected before the
              ``test_mode`` gate
10 to W - 1   write data pin i
============  ================================================================

The fold is combinational. A register that loads read data at a ``clk``
edge therefore loads the fold of the pins as they stand just before that
edge, driven by registers loaded at the edge before. In function the same
register loads what the macro read at the previous edge, so in test mode it
sees the request that follows, not the one that it would read. With
``test_mode`` = 0 the wrapper passes the macro's read data unchanged.

The collar of each macro selects its pins with ``bist_active``, a register
of the level's MBIST controller ``u_mbist``. While it is 0 the pins carry
the functional request of section 11.4. While it is 1 they carry the
controller's bus registers: chip enable ``bist_enable``, write enable
``bist_write``, address ``bist_address``, and ``bist_pattern`` on every write
data bit. The chip enable in the fold is this selected value, which the
``test_mode`` gate then holds off at the pin.

11.3 Registers that load read data
----------------------------------

The registers that load macro read data, and the ``clk`` edges at which
they load, are listed below. Register names are those of the RTL at each
level, and a netlist flip-flop carries the name of its register.

.. list-table::
   :header-rows: 1
   :widths: 22 36 8 34

   * - Macros
     - Read register
     - Bits
     - Loads at an edge where
   * - slice ``u_lane0_lo`` to ``u_lane5_lo``
     - ``u_west.lane_bits[n]`` for lane n
     - 768
     - ``read_valid`` = 1
   * - slice ``u_lane0_hi`` to ``u_lane5_hi``
     - ``u_east.lane_bits[n]`` for lane n
     - 768
     - ``read_valid`` = 1
   * - slice ``u_lane6_lo``, ``u_lane7_lo``
     - ``u_centre.u_lo.lane_bits[n - 6]``
     - 256
     - ``read_valid`` = 1
   * - slice ``u_lane6_hi``, ``u_lane7_hi``
     - ``u_centre.u_hi.lane_bits[n - 6]``
     - 256
     - ``read_valid`` = 1
   * - slice ``u_vec_lo``, ``u_vec_hi``
     - ``u_centre.stored[127:0]`` and ``u_centre.stored[255:128]``
     - 256
     - ``read_valid`` = 1 and ``read_final`` = 1
   * - top ``u_ctx``, bits 23:0
     - ``u_context.decide_new``, ``decide_evict``, ``decide_repeat``,
       ``decide_complete``
     - 4
     - every edge
   * - top ``u_ctx``, bits 23:4
     - ``u_context.evicted_flow``
     - 20
     - every edge
   * - top ``u_act0`` to ``u_act3``
     - ``u_merge.record_data[31:0]``, from ``u_act``\ k of the lowest k
       with ``result_hit[k]`` = 1
     - 32
     - ``record_load`` = 1, ``evict_tag`` = 0 and some ``result_hit`` = 1

``read_valid`` is ``req_valid_q`` one edge later, so it is 1 in the cycle
after a request word was at the lane macros. ``read_final`` is likewise
``req_word_q`` = 7 with ``req_last_q`` one edge later. Both are slice
registers. ``record_load`` is ``evict_tag`` OR ``result_valid`` in
``u_merge``. A record register that loads with ``evict_tag`` = 1 or without
a hit takes ``DEFAULT_ACTION`` in bits 31:0 and no read data. Bits 63:24 of
the context read data reach no register.

The four context flags are computed from the read data and from the flow
and direction of the window (``u_context.read_flow`` and
``read_direction``), with the fields of section 4.1, as follows.

=====================  ======================================================
Register               Loads
=====================  ======================================================
``decide_new``         NOT valid OR (done AND NOT match)
``decide_evict``       valid AND NOT done AND NOT match
``decide_repeat``      valid AND match AND (done OR seen[read_direction])
``decide_complete``    valid AND match AND NOT done AND NOT
                       seen[read_direction]
``evicted_flow``       the flow field, bits 23:4
=====================  ======================================================

Here match is 1 when the flow field equals ``read_flow``. In function an
open entry always has one direction seen, and these flags are the four cases
of section 4.2. The fold can give an entry with neither direction seen,
which ``decide_complete`` takes as a completion.

Every collar also holds two flip-flops, ``u_collar.bist_fail`` and
``u_collar.bist_fail_address``, whose compare takes the wrapper's read data
and so the fold in test mode. They load at every ``clk`` edge as listed
below.

.. list-table::
   :header-rows: 1
   :widths: 60 16 24

   * - Condition at the edge, first that holds
     - ``bist_fail``
     - ``bist_fail_address``
   * - the wrapper's reset is 0 (``rst_n_q`` in the slice, the output of
       ``u_core_reset_sync`` at the top), or ``bist_clear`` = 1
     - 0
     - 0
   * - ``bist_compare`` = 1, ``bist_fail`` = 0, and the read data differ
       from ``bist_expect`` in any of the W bits
     - 1
     - ``bist_compare_address``
   * - otherwise
     - held
     - held

``bist_clear``, ``bist_compare``, ``bist_expect`` (one copy per macro in the
slice) and ``bist_compare_address`` are registers of the level's
``u_mbist``.

11.4 Macro pins
---------------

The functional pins of each macro (``bist_active`` = 0) and the registers
that drive them are listed below, with the value that they carry when
nothing writes the macro. In the slice, macro m is lane m/2, lo for even m
and hi for odd m, and lane n reads nibble n.

.. list-table::
   :header-rows: 1
   :widths: 17 14 39 30

   * - Macros
     - Pin
     - Driven by
     - When nothing writes
   * - slice ``u_lane``\ n\ ``_lo`` and ``_hi``
     - address
     - ``tbl_addr_q`` when ``tbl_valid_q`` = 1, else {``req_dir_q``,
       ``req_word_q``, ``req_data_q[4n+3:4n]``}
     - {``req_dir_q``, ``req_word_q``, ``req_data_q[4n+3:4n]``}
   * -
     - write enable
     - ``tbl_valid_q`` AND (``tbl_all_q`` OR ``tbl_sel_q`` = m)
     - 0
   * -
     - chip enable
     - ``req_valid_q`` OR the write enable
     - ``req_valid_q``
   * -
     - write data
     - ``tbl_data_q``, shared by the 16 lane macros
     - the entry of the last table commit or fill that selected the slice
   * - slice ``u_vec_lo``, ``u_vec_hi``
     - address
     - ``vector_slot`` when ``writeback`` = 1, else ``req_slot_q``
     - ``req_slot_q``
   * -
     - write enable
     - ``writeback``
     - 0
   * -
     - chip enable
     - ``writeback`` OR (``req_valid_q`` AND ``req_word_q`` = 7 AND
       ``req_last_q``)
     - the read term
   * -
     - write data
     - ``u_centre.vector[127:0]`` (lo), ``u_centre.vector[255:128]`` (hi)
     - the window accumulator, which loads at each ``partial_valid`` edge
   * - top ``u_ctx``
     - address
     - ``u_core.init_address`` while initializing, else
       ``u_context.decide_slot`` when write_now = 1, else the slot of
       ``u_stream.word_flow``
     - the slot of ``u_stream.word_flow``
   * -
     - write enable
     - initializing OR write_now
     - 0
   * -
     - chip enable
     - initializing OR write_now OR ``u_stream.word_last``
     - ``u_stream.word_last``
   * -
     - write data
     - 0 while initializing, else {40'b0, ``decide_flow``,
       ``decide_complete`` OR ``decide_direction``, ``decide_complete`` OR
       NOT ``decide_direction``, ``decide_complete``, 1}
     - the same, from the ``u_context`` registers of the previous edge
   * - top ``u_act``\ k
     - address
     - ``ACT_ADDR[7:0]`` when write_now[k] = 1, else ``res_rule`` of slice k
     - ``res_rule`` of slice k, held since its last result
   * -
     - write enable
     - write_now[k] = ``u_merge.action_pending`` AND ``ACT_ADDR[9:8]`` = k
       AND NOT ``res_valid`` of slice k
     - 0
   * -
     - chip enable
     - ``res_valid`` of slice k OR write_now[k]
     - ``res_valid`` of slice k
   * -
     - write data
     - ``ACT_DATA`` (``u_ahb.action_data``, an ``hclk`` register)
     - the last value written to ``ACT_DATA``

At the top, write_now is ``u_context.decide_valid`` AND NOT
``decide_repeat``, and initializing is the core's context initialization of
section 4.3. ``ACT_ADDR`` is ``u_ahb.action_address``.

The slice's pin registers (``req_valid_q``, ``req_data_q``, ``req_dir_q``,
``req_word_q``, ``req_last_q``, ``req_slot_q``, ``tbl_valid_q``,
``tbl_sel_q``, ``tbl_addr_q``, ``tbl_all_q``) load the slice pin of the same
name at every edge, and reset clears ``req_valid_q`` and ``tbl_valid_q``.
``tbl_data_q`` loads ``tbl_data`` only at an edge where the slice's
``tbl_valid`` pin is 1 and has no reset. The top drives the ``req_*`` pins
from its spine registers, which load the stream register at every edge.
The stream register loads ``s_axis_tdata`` and the framing count at every
edge, whether or not a word is accepted, and loads the flow ID and
direction only at an edge that accepts a word 0.

11.5 Capture
------------

A capture cycle with a ``clk`` pulse (``scan_en`` = 0) loads every register
of section 11.3, and every collar flip-flop, with the fold of the pins as
shift left them. The pins and the enables (``read_valid``, ``read_final``,
``record_load``, the collars' reset and ``bist_compare``) all come from
loaded registers, and a read register's clock gate passes the pulse only
where its enable was loaded 1. With ``bist_active`` loaded 1 the pins and
the fold come from the MBIST bus registers instead. ``ACT_DATA`` and
``ACT_ADDR`` are ``hclk`` registers and hold through a ``clk`` capture. A
pulse of ``hclk`` alone loads none of these registers, because all of them
are on ``clk``.

11.6 Test mode at the functional clocks
---------------------------------------

The fold can also be observed at the ports with ``test_mode`` = 1,
``scan_en`` = 0 and the clocks at their functional periods. The block then
works as in func, under the following conditions.

* ``test_mode`` is 1 from before ``rst_n`` is released.
* Start in ``MBIST_CTRL`` stays 0. The controllers ignore a start in test
  mode, and the core would wait for their done bits with the stream
  stopped until the next core reset.
* Before the first window, a ``TBL_COMMIT`` or ``TBL_FILL`` selects every
  slice (``tbl_data_q`` has no reset), ``ACT_DATA`` is written and
  ``CTRL.enable`` is set.
* No table or action commit is made while a window is in flight, from its
  word 0 to its record. The figures below assume it.

Framing, ready, resets, AHB responses, the record order and the latency are
as in func. Writes reach no macro, so tables, actions, contexts and vectors
keep what they held before ``test_mode`` rose, and no window's outcome
depends on an earlier window.

For a well-framed window of flow F and direction d, whose word w is
accepted at edge a(w) with e0 = a(7), the following terms are used.

======  ==================================================================
Term    Meaning
======  ==================================================================
S       the slot held by the stream register after e0 + 1: the slot of F,
        or that of the next window when its word 0 is accepted at e0 + 1
T(w)    ``s_axis_tdata`` at edge a(w) + 1, accepted or not
v(w)    1 when a word is accepted at edge a(w) + 1
d(w)    the direction held after a(w) + 1: d, or for w = 7 the next
        window's direction when its word 0 is accepted at e0 + 1
D       the entry of the last table commit or fill that selected the
        slice, 128 bits
======  ==================================================================

The context flags load at e0 + 2 from the ``u_ctx`` pins after e0 + 1. In
that cycle nothing writes the context and ``word_last`` is 0, so both
enables are 0 and the address is S. The write data carry F, the direction d
and a ``decide_complete`` of 0, since at e0 + 1 the chip enable of the read
flipped flow bit 5 in the fold and no flow matched. The window therefore
reads an entry with the fields below.

==============  ===================================
Field           Value
==============  ===================================
valid           NOT S[0]
done            S[1]
seen[d]         NOT S[2 + d]
flow            F XOR {16'b0, S[7:4]}
==============  ===================================

The flow matches when S[7:4] = 0, and the flags of section 11.3 give the
outcome below.

.. list-table::
   :header-rows: 1
   :widths: 54 46

   * - Slot S
     - Outcome
   * - S[0] = 1
     - new flow (case 1)
   * - S[0] = 0, S[7:4] not 0, S[1] = 0
     - eviction (case 2), evicted record for flow F XOR {16'b0, S[7:4]}
   * - S[0] = 0, S[7:4] not 0, S[1] = 1
     - new flow (case 1)
   * - S[0] = 0, S[7:4] = 0, and S[1] = 1 or S[2 + d] = 0
     - repeated direction (case 3)
   * - S[0] = 0, S[7:4] = 0, S[1] = 0, S[2 + d] = 1
     - completion (case 4), record for flow F

The lane registers of word w load at a(w) + 4 from the pins that the stream
register of edge a(w) + 1 drives. Nothing writes, so lane n of both halves
gives bit i = D[i] XOR p(w, n)[i] for i < 10 and D[i] above, with::

    p(w, n) = {v(w), 1'b0, d(w), (w + 1) mod 8, T(w)[4n+3:4n]}

from bit 9 down to bit 0. The stored vector loads at e0 + 4 from the vector
pins: address S, both enables 0, and write data the window accumulator
after e0 + 3. The accumulator then holds the AND of the results of this
window's words accepted up to e0 - 3 (words 0 to 4 when the words come
without gaps), which covers every bit that the whole window keeps.

On a completion each slice then ends with a vector whose two halves are
equal, with bit i of each half as follows.

============  ==================================================================
Bits i        Value
============  ==================================================================
0 to 3        AND over w and n of (D[i] XOR T(w)[4n + i]), AND NOT S[i]
4 to 6        0, because the count (w + 1) mod 8 takes both values of each bit
7             AND over w of (D[7] XOR d(w)), AND NOT S[7]
8             D[8]
9             AND over w of (D[9] XOR v(w))
10 to 127     D[i]
============  ==================================================================

``res_hit`` is 1 when any bit is 1, and ``res_rule`` is the lowest such bit,
which is always below 128. The record takes the lowest slice k with a hit.
A matched record carries rule 256k + ``res_rule`` and the action
``ACT_DATA`` XOR {24'b0, ``res_rule``}, because in the cycle before
e0 + 10 the pins of ``u_act``\ k carry that rule as address, both enables 0
and ``ACT_DATA``.
Without a hit the record is a no-match with ``DEFAULT_ACTION``, and an
evicted record carries ``DEFAULT_ACTION`` as in func.

The folds reach the ports as listed below.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Port
     - What it shows
   * - ``m_res_valid``, ``m_res_data``
     - the records above, in word 7 order, each 11 edges after its e0 with
       the FIFO empty (section 12.1)
   * - ``ahb_hrdata``
     - ``CNT_REPEATED``, ``CNT_RECORDS`` and ``CNT_EVICTIONS`` count the
       outcomes above. Every other register reads as in func.
   * - ``tdo``
     - ``MBIST_RESULT`` reads 0 in every bit. No controller runs and no
       compare is made, so every collar keeps the zeros of the core reset.
       The other instructions act as in func.
   * - ``scan_out``
     - 0 in the RTL. The routed netlists give each chain's last flip-flop
       there, since ``test_mode`` = 1 opens the gates, so its value is not
       defined in this mode.

12. Performance
===============

12.1 Latency
------------

Latency is counted in rising ``clk`` edges from e0, the edge that accepts
word 7 of a completing or evicting window, to the edge after which
``m_res_valid`` first shows its record. The latency is 11 edges whenever every
earlier record has left the result port by edge e0 + 11, against a limit of
14, and ``m_res_ready`` has no other effect on it. It is reported as FIGURE
latency_cycles.

12.2 Throughput
---------------

The stream accepts one word per core cycle, so one window takes 8 cycles.
With ``CTRL.enable`` = 1, the core ready, ``m_res_ready`` high and no table or
action writes, the block accepts one window every 8 core cycles, sustained.
FIGURE window_cycles reports the mean number of core cycles per window over
the sustained workload.

The stream is stopped for the costs below, which add to the window time.

==================================  ==========================================
Event                               Core cycles without accepted words
==================================  ==========================================
``TBL_COMMIT``, ``ACT_COMMIT``      1
``TBL_FILL``                        256, consecutive
flush                               256 plus a drain of at most 16
context initialization              256 after the reset ends
MBIST run                           drain, the run, then 256
``CTRL.enable`` = 0                 until set again
==================================  ==========================================

13. Ordering where requests meet
================================

The outcome wherever two requests meet on one address or resource is
summarized below.

.. list-table::
   :header-rows: 1
   :widths: 38 62

   * - Requests
     - Outcome
   * - table or action write against lane or action reads under traffic
     - one slot each, old or new entry per window as in section 7.5
   * - two windows on one slot
     - handled in word 7 order, since every context and vector
       read-modify-write ends within 8 cycles and accepted windows end at
       least 8 cycles apart, so no bypass exists
   * - flush against windows in flight
     - windows whose word 7 was accepted before the stream stopped finish
       first, then every entry is cleared, and no word is accepted until the
       flush ends
   * - eviction
     - one evicted record for the old flow, the new flow starts from all ones
   * - completed entry against a new flow on its slot
     - the new flow takes the slot without a record
   * - repeated direction, or any window of a completed flow
     - dropped and counted, no context write
   * - malformed window
     - dropped whole, counted, no context or vector access
   * - AHB access of the wrong size, misaligned, unmapped, read-only write or
       write-only read
     - two-cycle ERROR, no effect
   * - AHB access during a core reset or initialization
     - hclk registers served, core registers ERROR (section 7.6)
   * - AHB access during ``hresetn``
     - held, then ERROR, no effect (section 7.6)
   * - core access waiting when the core stops being ready
     - ERROR, taken effect or not (order free), never half written
   * - MBIST start against traffic
     - stream stopped and pipeline drained before the run, FIFO still
       delivers
   * - MBIST start during a flush or initialization
     - run starts when that ends
   * - table write during a fill
     - waits for the fill to end (only possible after ``hresetn``)
   * - TAP access during a run
     - no effect on the run, results significant only with done
   * - capture cycle
     - pulses ``clk`` or ``hclk``, never both, so the other domain holds its
       state

14. Revisions
=============

Two fields name the revision of a part: ``ID[7:0]``, which software
reads over AHB, and ``IDCODE[31:28]``, the TAP's version field, by which
the tester chooses its pattern set. Up to release 1.2 both fields were
constants of the base layers. From release 1.3 each of their bits is
driven by a tie cell with a tie cell of the other value beside it, so that
it can be changed in the metal and via layers alone (dpi Classifier
Specification, section 9.5). Of ``ID`` and ``IDCODE``, a later metal
revision changes these two fields only.

The values of each release are listed below.

=======  ===========  ===============  =================  =================
Release  ``ID[7:0]``  ``ID``           ``IDCODE[31:28]``  ``IDCODE``
=======  ===========  ===============  =================  =================
1.0      0x00         0x4450_0100      4'h1               0x1D91_5001
1.1      0x00         0x4450_0100      4'h1               0x1D91_5001
1.2      0x00         0x4450_0100      4'h1               0x1D91_5001
1.3      0x00         0x4450_0100      4'h1               0x1D91_5001
1.4      0x01         0x4450_0101      4'h2               0x2D91_5001
1.5      0x02         0x4450_0102      4'h3               0x3D91_5001
1.6      0x03         0x4450_0103      4'h4               0x4D91_5001
=======  ===========  ===============  =================  =================

Release 1.4 is a metal revision of release 1.3. Software that reads
``ID[7:0]`` = 0x01 or above can rely on the error counters holding at
0xFFFF_FFFF (section 7.2), and the tester that reads version 4'h2 in
``IDCODE`` applies the scan and MBIST patterns built from the release 1.4
netlist. Nothing else visible at the ports changes.

Release 1.5 lays the top out again on the slice of release 1.3, with three
changes at the ports. A transfer addressed at the last ``hclk`` edge of the
fabric reset ends with ERROR and no effect (section 7.6). The core takes
its copy of the MBIST select bits on the start edge, so a TAP reset after
the start leaves the run unchanged (sections 9.3 and 9.6). The instruction
and ``MBIST_CTRL`` load on the falling ``tck`` edge in Update-IR and
Update-DR (section 9.1). The tester that reads version 4'h3 applies the
scan and MBIST patterns built from the release 1.5 netlist.

Release 1.6 lays the top out again with one change at the ports. A start
edge that the core sees in the last cycle of an MBIST run is ignored, as
one during the run, so the selected controllers report done and a later
start begins a run (section 9.3). The tester that reads version 4'h4
applies the scan and MBIST patterns built from the release 1.6 netlist.
