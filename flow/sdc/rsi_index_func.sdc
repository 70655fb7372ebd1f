create_clock -name core_clk -period 1000 [get_ports core_clk]
create_clock -name fab_clk -period 2500 [get_ports fab_clk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# function mode keeps scan shift off and the reset synchronizers in the path
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports scan_mode]

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]
# The cells' own slew limit also holds at the output pins, so that repair buffers the
# long nets to the south pins.
set_max_transition 320 [all_outputs]

source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set fab_outside [at_mean_arrival fab_clk]

# sketch link
# The flow sets sketch_link_budget to the next revision's 650 ps, so that the base
# closes with 50 ps to spare. Sign-off reads the base budget.
if {![info exists ::sketch_link_budget]} {
  set ::sketch_link_budget 600
}
set_input_delay {*}$core_outside -max $::sketch_link_budget [get_ports {sk_valid sk_data[*]}]
set_input_delay {*}$core_outside -min 0 [get_ports {sk_valid sk_data[*]}]
set_output_delay {*}$core_outside -max $::sketch_link_budget [get_ports sk_ready]
set_output_delay {*}$core_outside -min 0 [get_ports sk_ready]

# result link
set_input_delay {*}$core_outside -max 450 [get_ports res_ready]
set_input_delay {*}$core_outside -min 0 [get_ports res_ready]
set_output_delay {*}$core_outside -max 450 [get_ports {res_valid res_data[*]}]
set_output_delay {*}$core_outside -min 0 [get_ports {res_valid res_data[*]}]

# ahb-lite slave
set ahb_inputs [get_ports {ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hburst[*] ahb_hprot[*] ahb_hmastlock ahb_hready ahb_hwdata[*]}]
set ahb_outputs [get_ports {ahb_hrdata[*] ahb_hreadyout ahb_hresp}]
set_input_delay {*}$fab_outside -max 1100 $ahb_inputs
set_input_delay {*}$fab_outside -min 0 $ahb_inputs
set_output_delay {*}$fab_outside -max 1100 $ahb_outputs
set_output_delay {*}$fab_outside -min 0 $ahb_outputs

# scan chains
# Chains 0 to 35 run on core_clk (four per bank, then the spine) and chain 36 on
# fab_clk. Scan inputs are idle in function mode and keep a fifth of the period outside.
# Scan outputs are sampled by the tester in shift mode only. In function mode they keep
# a tenth of the period outside, because the far banks' chain ends reach the south pins
# along the spine and down the middle channel (about 400 um of wire).
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < 36} {incr chain} {
  lappend core_scan_in "scan_in\[$chain\]"
  lappend core_scan_out "scan_out\[$chain\]"
}
set_input_delay {*}$core_outside -max 200 [get_ports $core_scan_in]
set_input_delay {*}$core_outside -min 0 [get_ports $core_scan_in]
set_output_delay {*}$core_outside -max 100 [get_ports $core_scan_out]
set_output_delay {*}$core_outside -min 0 [get_ports $core_scan_out]
set_input_delay {*}$fab_outside -max 500 [get_ports {scan_in[36]}]
set_input_delay {*}$fab_outside -min 0 [get_ports {scan_in[36]}]
set_output_delay {*}$fab_outside -max 250 [get_ports {scan_out[36]}]
set_output_delay {*}$fab_outside -min 0 [get_ports {scan_out[36]}]

# resets
set_input_delay {*}$core_outside 0 [get_ports core_rst_n]
set_input_delay {*}$fab_outside 0 [get_ports fab_rst_n]
# Both reset pins are asynchronous and enter through two-stage synchronizers, so only
# the wire to the first stage is bounded, to one core_clk period, and hold is not checked.
set_max_delay 1000 -ignore_clock_latency -from [get_ports {core_rst_n fab_rst_n}]
set_false_path -hold -from [get_ports {core_rst_n fab_rst_n}]
# fab_rst_n also forces ahb_hreadyout high and ahb_hresp low through one gate each, and
# that path keeps the AHB output budget within one fab_clk period of the pin's fall.
set_max_delay 2500 -ignore_clock_latency -from [get_ports fab_rst_n] -to [get_ports {ahb_hreadyout ahb_hresp}]

# clock crossings
# core_clk and fab_clk are asynchronous. Every crossing is a synchronized level or
# data held stable under a request and acknowledge handshake, so each path is bounded
# to one core_clk period to keep the held data ahead of its synchronized request.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks fab_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks fab_clk]
# the same bound in the other direction
set_max_delay 1000 -ignore_clock_latency -from [get_clocks fab_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks fab_clk] -to [get_clocks core_clk]
