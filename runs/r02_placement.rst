..
   ----------------------------------------------------------------------
   r02_placement.rst
   First placement of both levels
   ----------------------------------------------------------------------

##############################
r02: first placement, r01 RTL
##############################

``make layout-slice slice-views layout-top`` took both levels through the
floorplan, power grid, scan swap, global placement, scan stitching and a
placement repair (buffering only, no timing repair), with 8 threads. The
slice outline came out at 192.6 x 289.4 um from the derivation in the
floorplan script, and the top die at 427.6 x 612.4 um.

=========================  ==========  ==========
Figure                     dpi_slice   dpi_top
=========================  ==========  ==========
placed instances           20,815      15,129
tap cells                  8,377       6,176
utilization                49.5%       87.5%
setup WNS (ps)             -45.4       -55.4
setup TNS (ps)             -110.8      -142.7
global route overflow      0           0
scan chains                8 x 468-469 8 x 187-188
lockup latches             0           5
=========================  ==========  ==========

Top utilization counts the four slices as macros. Failing paths of the
slice, from its report::

   u_centre.u_encoder.group_hit[15] -> res_rule[2]   -45.4
   u_centre.u_encoder.group_hit[15] -> res_rule[3]   -43.6
   u_centre.u_encoder.group_hit[15] -> res_rule[0]   -21.8

The second priority-encode stage is 13 logic levels deep and ends on a long
wire to the result registers in the east port strip. At the top the
failing paths run from s_axis_tvalid and s_axis_tlast, which arrive 376 ps
into the period, through the tready and record-credit logic to registers.
Both are RTL structure, so they are fixed in the RTL (run r03) before any
timing repair is tried. The top's first try with the committed constraints
stopped on two unconstrained endpoints at the reset synchronizers' first
stages; the reset inputs got a zero input delay beside their maximum delay.

Not run here: clock tree, hold, routing, IR drop.
