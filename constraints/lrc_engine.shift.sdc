# lrc_engine scan shift mode

# Clocks
create_clock -name clk_core -period 5000 -waveform {0 2500} [get_ports clk_core]
create_clock -name clk_ctrl -period 5000 -waveform {0 2500} [get_ports clk_ctrl]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]

# Propagate the clocks once the tree is built
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# Drivers and loads at the boundary
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]
set_load 5 [all_inputs]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -late -net_delay 1.05

# Typical-only RAM views
# The descriptor queue and generator table have a typical Liberty view only, so they carry 10% each way.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/fakeram_256x128 */fakeram_256x64}]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells {*/fakeram_256x128 */fakeram_256x64}]

# Reference points for the port budgets
source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk_core]
set ctrl_clock [at_mean_arrival clk_ctrl]

# Scan ports at 45% in and 50% out of the shift period
# scan_en is left free, so that its tree to every scan flop is timed here against the
# same input budget, and the functional paths are timed at the shift period with it.
set_input_delay {*}$core_clock -max 2250 [get_ports {scan_in* scan_en}]
set_input_delay {*}$core_clock -min 0 [get_ports {scan_in* scan_en}]
set_output_delay {*}$ctrl_clock -max 2500 [get_ports scan_out*]
set_output_delay {*}$ctrl_clock -min 0 [get_ports scan_out*]

# Core-clock functional ports at the same shares
set core_inputs [get_ports {s_axis_tdata* s_axis_tuser* s_axis_tlast s_axis_tvalid desc_data* desc_valid m_axis_tready cpl_ready}]
set core_outputs [get_ports {s_axis_tready desc_ready m_axis_tdata* m_axis_tuser* m_axis_tlast m_axis_tvalid cpl_data* cpl_valid}]
set_input_delay {*}$core_clock -max 2250 $core_inputs
set_input_delay {*}$core_clock -min 0 $core_inputs
set_output_delay {*}$core_clock -max 2500 $core_outputs
set_output_delay {*}$core_clock -min 0 $core_outputs

# AXI4-Lite ports at the same shares
set ctrl_inputs [get_ports -filter "direction == input" s_axil_*]
set ctrl_outputs [get_ports -filter "direction == output" s_axil_*]
set_input_delay {*}$ctrl_clock -max 2250 $ctrl_inputs
set_input_delay {*}$ctrl_clock -min 0 $ctrl_inputs
set_output_delay {*}$ctrl_clock -max 2500 $ctrl_outputs
set_output_delay {*}$ctrl_clock -min 0 $ctrl_outputs

# Bound the core reset pin
# rst_core_n asserts without a clock and only clears the core domain's two-stage synchronizer,
# so its paths get one shift period from the pin in place of an input delay.
set_max_delay 5000 -ignore_clock_latency -from [get_ports rst_core_n]

# Bound the control reset pin
# rst_ctrl_n does the same for the control domain's synchronizer.
set_max_delay 5000 -ignore_clock_latency -from [get_ports rst_ctrl_n]

# Drop hold at the reset pins
# Both resets assert asynchronously and the synchronizers retime their release, so no hold check applies.
set_false_path -hold -from [get_ports {rst_core_n rst_ctrl_n}]
