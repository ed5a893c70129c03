# ======================================================================
# functional.sdc
# Top port budgets and crossings at full speed
# ======================================================================

source /opt/signoff/sdc.tcl

# ----------------------------------------------------------------------
# Core clock: stream and result
# ----------------------------------------------------------------------

set core_edge [at_mean_arrival clk]

set stream_inputs  [get_ports {s_axis_tvalid s_axis_tdata[*] s_axis_tlast s_axis_tuser[*]}]
set stream_outputs [get_ports s_axis_tready]

set_input_delay  {*}$core_edge -max 376.0 $stream_inputs
set_input_delay  {*}$core_edge -min 0.0   $stream_inputs
set_output_delay {*}$core_edge -max 376.0 $stream_outputs
set_output_delay {*}$core_edge -min 0.0   $stream_outputs

set result_inputs  [get_ports m_res_ready]
set result_outputs [get_ports {m_res_valid m_res_data[*]}]

set_input_delay  {*}$core_edge -max 424.0 $result_inputs
set_input_delay  {*}$core_edge -min 0.0   $result_inputs
set_output_delay {*}$core_edge -max 424.0 $result_outputs
set_output_delay {*}$core_edge -min 0.0   $result_outputs

# ----------------------------------------------------------------------
# Fabric clock: AHB-Lite
# ----------------------------------------------------------------------

set fabric_edge [at_mean_arrival hclk]

set bus_inputs  [get_ports {ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hburst[*] ahb_hprot[*] ahb_hwdata[*] ahb_hready}]
set bus_outputs [get_ports {ahb_hreadyout ahb_hresp ahb_hrdata[*]}]

set_input_delay  {*}$fabric_edge -max 938.0 $bus_inputs
set_input_delay  {*}$fabric_edge -min 0.0   $bus_inputs
set_output_delay {*}$fabric_edge -max 938.0 $bus_outputs
set_output_delay {*}$fabric_edge -min 0.0   $bus_outputs

# ----------------------------------------------------------------------
# Test clock: TAP
# ----------------------------------------------------------------------

set tap_edge [at_mean_arrival tck]

set tap_inputs  [get_ports {tms tdi}]
set tap_outputs [get_ports tdo]

set_input_delay  {*}$tap_edge -max 8000.0 $tap_inputs
set_input_delay  {*}$tap_edge -min 0.0    $tap_inputs
set_output_delay {*}$tap_edge -max 8000.0 $tap_outputs
set_output_delay {*}$tap_edge -min 0.0    $tap_outputs

# ----------------------------------------------------------------------
# Asynchronous resets
# ----------------------------------------------------------------------

# rst_n and hresetn are asynchronous at their pins and feed only the
# first stage of their own two-flop reset synchronizer, so each is
# bounded to one period of that clock and has no hold check.
# A zero input delay makes each synchronizer's first stage a clocked
# endpoint, so the layout flow sees no unconstrained endpoint there.
set_input_delay 0.0 -clock clk  [get_ports rst_n]
set_input_delay 0.0 -clock hclk [get_ports hresetn]
set_max_delay 941.0  -ignore_clock_latency -from [get_ports rst_n]
set_max_delay 1876.0 -ignore_clock_latency -from [get_ports hresetn]
set_false_path -hold -from [get_ports {rst_n hresetn}]

# trst_n sets and clears the TAP registers directly, with tms held at 1
# around its release. The tdo register takes the falling edge, so the
# release must reach every TAP register within half a tck period.
set_max_delay 10000.0 -ignore_clock_latency -from [get_ports trst_n]
set_false_path -hold -from [get_ports trst_n]

# ----------------------------------------------------------------------
# Clock crossings
# ----------------------------------------------------------------------

# clk, hclk and tck are asynchronous here. Every path between them ends
# in a two-flop synchronizer or in data held still until a synchronized
# request, acknowledge or done has passed, so its hold check is dropped.
# The bound of one core period keeps the bits of a bus within one sample
# of each other.
set_max_delay 941.0 -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk]
set_max_delay 941.0 -ignore_clock_latency -from [get_clocks clk]  -to [get_clocks hclk]
set_max_delay 941.0 -ignore_clock_latency -from [get_clocks tck]  -to [get_clocks clk]
set_max_delay 941.0 -ignore_clock_latency -from [get_clocks clk]  -to [get_clocks tck]
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk]  -to [get_clocks hclk]
set_false_path -hold -from [get_clocks tck]  -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk]  -to [get_clocks tck]
