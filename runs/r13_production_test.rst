..
   ----------------------------------------------------------------------
   r13_production_test.rst
   Production test scripts on the final routed netlists
   ----------------------------------------------------------------------

################################################
r13: production test on the routed netlists
################################################

Run r06 checked MBIST only with every macro passing and scan capture only
for known values. Four scripts were added and run with the earlier ones on
the routed layouts of r06::

   make checks selftest-checks check-final-layout check-gds-blocks \
     selftest-gds-blocks check-flat-timing report-scan-unobserved BUILD=build/r06

Every check passed and every bad input was refused. The new results are
listed below; the test plan (dpi Verification Plan, section 6) has the
full table.

==========================================  ===============================================
Check                                       Result
==========================================  ===============================================
MBIST with planted cells, RTL and netlists  9 cells in 8 macros planted, the 8 fail at
                                            their planted first failing addresses, 69
                                            pass, 17,856 core cycles (limit 40,000)
MBIST vectors replayed on the netlists      754 ``tdo`` bits on 798 ``tck`` cycles, no
                                            mismatch
scan capture against the RTL, slice         16 ``clk`` captures of 3,762 flops, 0
                                            mismatches, 0 unmapped, 2,304 X flops
scan capture against the RTL, top           16 ``clk`` and 16 ``hclk`` captures of 16,555
                                            flops, 0 mismatches, 0 unmapped, 9,660 X flops
unobserved logic                            3,341 of 12,879 slice cells and 794 of 9,737
                                            top cells end only at macro inputs
slice instances of the merged GDS           4 of 4 where the DEF places them
test files                                  slice 8 chains, 3,762 flops; top 40 chains,
                                            16,555 flops, 4 lockup latches; TAP file with
                                            11 widths held to the netlists
==========================================  ===============================================

Report excerpts (build/s10/r13_checks.log)::

   pass  mbist faults netlist: MBIST FAULTS PASS: 8 macros fail as planted, 69 macros pass, 5 controllers done, 17856 core cycles
   pass  mbist vectors netlist: MBIST VECTORS PASS: 754 tdo bits compared on 798 tck cycles (44 marked X, not compared), 0 mismatches
   SCAN EXPECT PASS: dpi_top: 32 captures (16 clk, 16 hclk), 16555 flops compared per capture, 9660 X flops allowed, 0 mismatches, 0 unmapped
   pass  selftest-scan-expect flipped_gate: SCAN EXPECT MISMATCH u_centre.u_hi.partial[100] capture 1 clk: expected 0, netlist 1 (value)
   pass  selftest-mbist-faults result_address_stuck:   MBIST macro 58 u_slice2/u_vec_hi fails, first failing address 0x43, planted 0xc3
   GDS BLOCKS PASS: 4 instances of dpi_slice where the DEF places them
   FLAT TIMING PASS: 8 sessions

The earlier checks gave the figures of r06 again: scan shift through 40
chains, capture with each clock alone, the four-state reset in three
scenarios, MBIST with all 77 macros passing in 17,856 core cycles, flat
timing +59.8 ps at SS and +7.4 ps at FF, and the final layout targets.

The slice-instance check was added because the sign-off DRC's check of
the GDS against the database reported the two mirrored slices as missing
in one draw of run r11, although the GDS places them exactly where the DEF
does (run r11 gives the details).

What these checks leave out is listed in the test plan: the 69 macros
without a planted cell are seen at fail 0 and address 0 only, 14,158 cells
that end at macro inputs and 9,660 flops that capture X are not observed
by scan, and the simulations have no cell delays.
