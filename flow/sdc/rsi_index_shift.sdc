create_clock -name core_clk -period 10000 [get_ports core_clk]
create_clock -name fab_clk -period 10000 [get_ports fab_clk]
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

# shift mode bypasses the reset synchronizers
set_case_analysis 1 [get_ports scan_mode]

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]
set_max_transition 320 [all_outputs]

# Shift runs every clock at 10 ns. Each clocked port gets a fifth of the period outside.
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set fab_outside [at_mean_arrival fab_clk]

# sketch and result links
set core_inputs [get_ports {sk_valid sk_data[*] res_ready}]
set core_outputs [get_ports {sk_ready res_valid res_data[*]}]
set_input_delay {*}$core_outside -max 2000 $core_inputs
set_input_delay {*}$core_outside -min 0 $core_inputs
set_output_delay {*}$core_outside -max 2000 $core_outputs
set_output_delay {*}$core_outside -min 0 $core_outputs

# ahb-lite slave
set ahb_inputs [get_ports {ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hburst[*] ahb_hprot[*] ahb_hmastlock ahb_hready ahb_hwdata[*]}]
set ahb_outputs [get_ports {ahb_hrdata[*] ahb_hreadyout ahb_hresp}]
set_input_delay {*}$fab_outside -max 2000 $ahb_inputs
set_input_delay {*}$fab_outside -min 0 $ahb_inputs
set_output_delay {*}$fab_outside -max 2000 $ahb_outputs
set_output_delay {*}$fab_outside -min 0 $ahb_outputs

# scan chains, 0 to 35 on core_clk and 36 on fab_clk
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < 36} {incr chain} {
  lappend core_scan_in "scan_in\[$chain\]"
  lappend core_scan_out "scan_out\[$chain\]"
}
set_input_delay {*}$core_outside -max 2000 [get_ports $core_scan_in]
set_input_delay {*}$core_outside -min 0 [get_ports $core_scan_in]
set_output_delay {*}$core_outside -max 2000 [get_ports $core_scan_out]
set_output_delay {*}$core_outside -min 0 [get_ports $core_scan_out]
set_input_delay {*}$fab_outside -max 2000 [get_ports {scan_in[36]}]
set_input_delay {*}$fab_outside -min 0 [get_ports {scan_in[36]}]
set_output_delay {*}$fab_outside -max 2000 [get_ports {scan_out[36]}]
set_output_delay {*}$fab_outside -min 0 [get_ports {scan_out[36]}]

# scan enable
# scan_en switches between shift and capture at the scan clock, so it is timed here with
# the same fifth of the period outside as the scan inputs. It reaches the flip-flops and
# clock gates of both clocks, so it carries a delay for each.
set_input_delay {*}$core_outside -max 2000 [get_ports scan_en]
set_input_delay {*}$core_outside -min 0 [get_ports scan_en]
set_input_delay {*}$fab_outside -max 2000 -add_delay [get_ports scan_en]
set_input_delay {*}$fab_outside -min 0 -add_delay [get_ports scan_en]

# resets
set_input_delay {*}$core_outside 0 [get_ports core_rst_n]
set_input_delay {*}$fab_outside 0 [get_ports fab_rst_n]
# The reset pins stay asynchronous in test. With the synchronizers bypassed they reach
# the reset tree and the port gating directly, so half the shift period bounds them
# and hold is not checked.
set_max_delay 5000 -ignore_clock_latency -from [get_ports {core_rst_n fab_rst_n}]
set_false_path -hold -from [get_ports {core_rst_n fab_rst_n}]

# clock crossings
# core_clk and fab_clk stay asynchronous in test, and the functional crossings keep
# their one core_clk period bound from function mode, without a hold check. The bound
# starts at the registers, because scan_en carries a delay for both clocks and is timed
# against each at the shift period.
set_max_delay 1000 -ignore_clock_latency -from [all_registers -clock core_clk] -to [get_clocks fab_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks fab_clk]
# the same bound in the other direction
set_max_delay 1000 -ignore_clock_latency -from [all_registers -clock fab_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks fab_clk] -to [get_clocks core_clk]
