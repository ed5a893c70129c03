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
from a clean checkout, and ``make handoff`` collects them in one folder with
the SHA-256 of each file.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - View
     - Contents
   * - GDS
     - ``dpi_top`` merged with the slice and the macro layouts
   * - LEF
     - abstract of ``dpi_top``, signal pins on the south edge on M5 and M7,
       supply straps on M8 and M9
   * - Liberty
     - one timing view per corner (SS 0.63 V 100 C, FF, TT), each written
       with only that corner loaded, from constraints without a driving
       cell, derate or case analysis on the test ports, so that one view
       serves every mode; the chip applies its own drivers and derates
   * - netlist
     - final Verilog netlist of ``dpi_top`` and ``dpi_slice``
   * - SPEF
     - extracted parasitics of each level; one set of extraction rules
       serves every corner
   * - SDC
     - one file per mode: func, mbist, shift, capture, with the files that
       they source; the port budgets call ``at_mean_arrival`` from the
       sign-off command's SDC helpers, which the chip's timer must provide
   * - pin order
     - the top's pin-order file

Until both levels sign off, every timing, power and area figure in these
views is an estimate. Paths through the SRAM macros rest on their
typical-only Liberty with a 10% derate, so they stay estimates after
sign-off as well.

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

The bit order within each group is given by the pin-order file. M8 and M9
over the block carry the supply straps. The supply is brought in by bumps
at a 50 um pitch over the whole die.

3. Clocks and resets
====================

The SoC must supply the clocks below. They are asynchronous to each other.

=======  ==========  ==============  =====================================
Clock    func        shift, capture  Requirement
=======  ==========  ==============  =====================================
clk      1.06 GHz    100 MHz         common waveform with ``hclk`` in shift
hclk     533 MHz     100 MHz         common waveform with ``clk`` in shift
tck      50 MHz      50 MHz          asynchronous in every mode
=======  ==========  ==============  =====================================

A capture cycle must pulse either ``clk`` or ``hclk``, never both.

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
       any rising ``tck`` edge within 10 ns after the release. ``trst_n`` must be low at power-up, because the TAP has no
       power-on reset of its own.

4. Interfaces
=============

The stream input and the result output follow AXI4-Stream valid and ready
rules on ``clk``. The AHB-Lite slave decodes ``ahb_haddr[15:0]`` and takes
``ahb_hsel`` from the SoC's address decoder. It accepts only word
transfers, and every other access gets an ERROR response. The behaviour of
every port is defined in the dpi Classifier Interface.

5. Test
=======

``scan_in`` and ``scan_out`` bits 7:0 carry the top's 8 chains, and bits
8+8k to 15+8k carry the 8 chains of slice k. Every chain end is gated with
``test_mode``, so ``scan_out`` is 0 in func and mbist. The chain lengths are
given by the flow's scan report and are equal within 2% at each level. A
chain inverts its data when it holds an odd number of flip-flops.

During shift and capture the tester holds ``test_mode`` = 1, ``trst_n`` low,
``rst_n`` and ``hresetn`` high. ``scan_en`` is 1 in shift and may switch in
capture within its 0 to 4 ns input budget.

The TAP is IEEE 1149.1 with IDCODE 0x1D91_5001. Its manufacturer code, bits
11:1, is delivered as 0 and must be set by chip integration. It is one
constant in the top's TAP unit, so setting it needs a rebuild of the top or a
metal change there.

6. Software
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

7. Figures
==========

The key figures for planning are listed below. All are estimates or planned
values until sign-off.

============================  ===========================  ===============
Item                          Value                        Status
============================  ===========================  ===============
die                           427.6 x 612.4 um (0.26 mm2)  placed, run r02
instances                     about 98,400                 placed, run r02
SRAM macros                   77                           fixed
full-rate power               about 0.3 W                  estimate
static IR share of the top    2.0%, slice 0.4%             planned
latency                       11 core cycles               planned
throughput                    1 window per 8 cycles        planned
MBIST start to result         about 17,830 cycles          planned
============================  ===========================  ===============
