# Request pipeline unit constraints

# Core clock
set period 943.4
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 28.3 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Packet pipeline: 40% of the period each way
set_input_delay [expr {0.4 * $period}] -clock clk [get_ports {req_valid req_op req_id* req_data*}]
set_output_delay [expr {0.4 * $period}] -clock clk [get_ports {req_ready rsp_*}]

# Sequencer and register side: inside the block, 25% each way (an assumption of the unit run)
set inside_inputs [get_ports {rst_n rst_active scan_en enable hold invalidate cmd_*}]
set inside_outputs [get_ports {op_* cmd_ready slot_* pipe_idle dirty_*}]
set_input_delay [expr {0.25 * $period}] -clock clk $inside_inputs
set_output_delay [expr {0.25 * $period}] -clock clk $inside_outputs

set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [get_ports {req_valid req_op req_id* req_data*}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y $inside_inputs
set_load 3.9 [all_outputs]
