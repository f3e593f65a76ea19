# Timing of the crypto units after synthesis, before placement (OpenSTA, slow corner)
# Run from tests/unit after crypto_timing.ys: sta -no_init -exit crypto_timing.tcl

set build ../../build/crypto
foreach lib [lsort [glob $build/lib/*.lib]] {
  read_liberty $lib
}

# Clock as the block's func mode, ideal before the tree; inputs come from flops of the same clock
proc constrain {} {
  create_clock -name clk -period 943.4 [get_ports clk]
  set_clock_uncertainty -setup 28.3 [get_clocks clk]
  set inputs [lsearch -all -inline -not [all_inputs] [get_ports clk]]
  set_input_delay 0 -clock clk $inputs
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_R $inputs
  set_output_delay 0 -clock clk [all_outputs]
  set_load 5 [all_outputs]
}

# Worst path from one group of pins or cells to another; a stage must keep 25% of the period
proc stage {name from to} {
  set path [find_timing_paths -from $from -to $to -path_delay max]
  set arrival [get_property [lindex [get_property $path points] end] arrival]
  set slack [get_property $path slack]
  set share [expr {100.0 * $slack / 943.4}]
  set verdict [expr {$share >= 25.0 ? "ok" : "BELOW 25%"}]
  puts [format "STAGE %-36s arrival %6.1f ps  slack %6.1f ps  %5.1f%%  %s" $name $arrival $slack $share $verdict]
}

# AES engine
read_verilog $build/vi_aes.v
link_design vi_aes
constrain
set clock_gate [get_pins -of_objects [get_cells -hierarchical *u_icg*] -filter "direction == input && name == ENA"]
puts "vi_aes"
stage "round stage 1 (S-box first half)" [get_cells u_round.state*] [get_cells u_round.middle*]
stage "round stage 2 (S-box second half)" [get_cells u_round.middle*] [get_cells u_round.substituted*]
stage "round stage 3 (MixColumns, key)" [get_cells u_round.substituted*] [get_cells u_round.state*]
stage "key S-box first half" [get_cells u_key.stored_key*] [get_cells u_key.middle*]
stage "key S-box second half" [get_cells u_key.middle*] [get_cells u_key.sub_word*]
stage "next key to key and round" [get_cells u_key.sub_word*] [get_cells {u_key.stored_key* u_round.*}]
stage "controls to datapath" [get_cells {busy* mix_bypass* key_update* hold_lane0* round_constant*}] [get_cells u_*]
stage "inputs to round registers" [all_inputs] [get_cells u_round.*]
stage "inputs to key registers" [all_inputs] [get_cells u_key.*]
stage "clock-gate enable" [all_inputs] $clock_gate
report_worst_slack -max -digits 1
report_checks -path_delay max -group_path_count 1 -fields {fanout cap slew} -digits 1 > $build/vi_aes_timing.txt

# Hash
read_verilog $build/vi_ghash64.v
link_design vi_ghash64
constrain
set clock_gate [get_pins -of_objects [get_cells -hierarchical *u_icg*] -filter "direction == input && name == ENA"]
puts "vi_ghash64"
stage "accumulator loop" [get_cells accumulator*] [get_cells accumulator*]
stage "operand to accumulator" [get_cells operand*] [get_cells accumulator*]
stage "control to datapath" [get_cells second*] [get_cells {accumulator* operand*}]
stage "inputs to accumulator" [all_inputs] [get_cells accumulator*]
stage "clock-gate enable" [all_inputs] $clock_gate
report_worst_slack -max -digits 1
report_checks -path_delay max -group_path_count 1 -fields {fanout cap slew} -digits 1 > $build/vi_ghash64_timing.txt
