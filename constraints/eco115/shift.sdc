# Visalia-ICC scan shift mode, 1.15 GHz stepping
# Units: ps and fF

# Clocks: both at the 100 MHz shift rate, rising edges aligned
set shift_period 10000
create_clock -name clk -period $shift_period [get_ports clk]
create_clock -name lite_clk -period $shift_period [get_ports lite_clk]
set_clock_uncertainty -setup [expr {0.03 * $shift_period}] [get_clocks {clk lite_clk}]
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

# Scan enable is high throughout shift
set_case_analysis 1 [get_ports scan_en]

# Port groups, each on the clock of its functional domain
proc ports_in {direction patterns} {
  return [get_ports -quiet -filter "direction == $direction" $patterns]
}
set core_in [ports_in input {req_* scan_in* m_axi_* rst_n}]
set core_out [ports_in output {req_* rsp_* scan_out* m_axi_*}]
set lite_in [ports_in input {s_axil_* lite_rst_n}]
set lite_out [ports_in output {s_axil_* irq}]

# Every port: 40% of the shift period
source /opt/signoff/sdc.tcl
set clk_outside [at_mean_arrival clk]
set lite_outside [at_mean_arrival lite_clk]
set_input_delay {*}$clk_outside -max [expr {0.40 * $shift_period}] $core_in
set_input_delay {*}$clk_outside -min 0 $core_in
set_output_delay {*}$clk_outside -max [expr {0.40 * $shift_period}] $core_out
set_output_delay {*}$clk_outside -min 0 $core_out
set_input_delay {*}$lite_outside -max [expr {0.40 * $shift_period}] $lite_in
set_input_delay {*}$lite_outside -min 0 $lite_in
set_output_delay {*}$lite_outside -max [expr {0.40 * $shift_period}] $lite_out
set_output_delay {*}$lite_outside -min 0 $lite_out
