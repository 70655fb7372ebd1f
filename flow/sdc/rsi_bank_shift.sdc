create_clock -name core_clk -period 10000 [get_ports core_clk]
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# fakeram_256x64 has only a typical view, so its delays get twice the cell margin
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x64]

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# Shift runs at a tenth of the function clock. Every port gets a fifth of the
# period outside, which leaves the long scan wires across the top ample time.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]

# lookup and update
set link_inputs [get_ports {rst_n lkp_* upd_* clr_req scr_epoch[*]}]
set_input_delay {*}$outside -max 2000 $link_inputs
set_input_delay {*}$outside -min 0 $link_inputs

# response, credits and status
set link_outputs [get_ports {rsp_* crd_count[*] clr_busy scr_pass_epoch[*]}]
set_output_delay {*}$outside -max 2000 $link_outputs
set_output_delay {*}$outside -min 0 $link_outputs

# scan chains and scan enable
# scan_en switches between shift and capture at the scan clock and is timed here like the
# scan inputs.
set_input_delay {*}$outside -max 2000 [get_ports {scan_en scan_in[*]}]
set_input_delay {*}$outside -min 0 [get_ports {scan_en scan_in[*]}]
set_output_delay {*}$outside -max 2000 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]
