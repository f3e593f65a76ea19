# Visalia-ICC functional mode, 1.15 GHz stepping
# Units: ps and fF

# Clocks
set clk_period 869.5
set lite_period [expr {2 * $clk_period}]
create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name lite_clk -period $lite_period -waveform [list 0 $clk_period] [get_ports lite_clk]
# Setup uncertainty: 3% of each period, rounded up to 0.1 ps (26.1 and 52.2 ps)
set_clock_uncertainty -setup [expr {ceil(0.3 * $clk_period) / 10.0}] [get_clocks clk]
set_clock_uncertainty -setup [expr {ceil(0.3 * $lite_period) / 10.0}] [get_clocks lite_clk]
set_clock_uncertainty -hold 8 [get_clocks {clk lite_clk}]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Derates; the SRAM macros have only a typical view
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram*]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram*]

# Port electrical environment
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# The flow leaves scan_en free (::scan_en_free) so that the enable tree is built and repaired
if {![info exists ::scan_en_free] || !$::scan_en_free} {
  # Scan enable is low in functional mode
  set_case_analysis 0 [get_ports scan_en]
}

# Port groups
proc ports_in {direction patterns} {
  return [get_ports -quiet -filter "direction == $direction" $patterns]
}
set pipe_in [ports_in input {req_* scan_in*}]
set pipe_out [ports_in output {req_* rsp_* scan_out*}]
set noc_in [ports_in input m_axi_*]
set noc_out [ports_in output m_axi_*]
set lite_in [ports_in input s_axil_*]
set lite_out [ports_in output {s_axil_* irq}]

# Port budgets from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set clk_outside [at_mean_arrival clk]
set lite_outside [at_mean_arrival lite_clk]

# Packet pipeline and scan ports: 40% of the core period
set_input_delay {*}$clk_outside -max [expr {0.40 * $clk_period}] $pipe_in
set_input_delay {*}$clk_outside -min 0 $pipe_in
set_output_delay {*}$clk_outside -max [expr {0.40 * $clk_period}] $pipe_out
set_output_delay {*}$clk_outside -min 0 $pipe_out

# NoC master: 50% of the core period
set_input_delay {*}$clk_outside -max [expr {0.50 * $clk_period}] $noc_in
set_input_delay {*}$clk_outside -min 0 $noc_in
set_output_delay {*}$clk_outside -max [expr {0.50 * $clk_period}] $noc_out
set_output_delay {*}$clk_outside -min 0 $noc_out

# AXI4-Lite and interrupt: 45% of the lite period, on the lite clock
set_input_delay {*}$lite_outside -max [expr {0.45 * $lite_period}] $lite_in
set_input_delay {*}$lite_outside -min 0 $lite_in
set_output_delay {*}$lite_outside -max [expr {0.45 * $lite_period}] $lite_out
set_output_delay {*}$lite_outside -min 0 $lite_out

# Resets: 40% of their own clock
set_input_delay {*}$clk_outside -max [expr {0.40 * $clk_period}] [get_ports rst_n]
set_input_delay {*}$clk_outside -min 0 [get_ports rst_n]
set_input_delay {*}$lite_outside -max [expr {0.40 * $lite_period}] [get_ports lite_rst_n]
set_input_delay {*}$lite_outside -min 0 [get_ports lite_rst_n]

# Scan enable, only while the flow leaves it free: a whole core period for its tree, since only shift uses it
if {[info exists ::scan_en_free] && $::scan_en_free} {
  set_input_delay {*}$clk_outside 0 [get_ports scan_en]
}
