# Timing of the sequencer after synthesis, before placement (OpenSTA, slow corner)
# Run from tests/unit/seq after seq_timing.ys: sta -no_init -exit seq_timing.tcl

set build ../../../build/seq
foreach lib [lsort [glob $build/lib/*.lib]] {
  read_liberty $lib
}
read_verilog $build/vi_seq.v
link_design vi_seq

# Clock as the block's func mode, ideal before the tree
create_clock -name clk -period 943.4 [get_ports clk]
set_clock_uncertainty -setup 28.3 [get_clocks clk]

# NoC ports have half the period outside; other inputs come from flops of the same clock
set noc_inputs [get_ports {m_axi_awready m_axi_wready m_axi_bresp* m_axi_bvalid m_axi_arready m_axi_rdata* m_axi_rresp* m_axi_rlast m_axi_rvalid}]
set noc_outputs [get_ports -filter "direction == output" m_axi_*]
set inputs [lsearch -all -inline -not [all_inputs] [get_ports clk]]
set_input_delay 0 -clock clk $inputs
set_input_delay 471.7 -clock clk $noc_inputs
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R $inputs
set_output_delay 0 -clock clk [all_outputs]
set_output_delay 471.7 -clock clk $noc_outputs
set_load 5 [all_outputs]

# Worst path from one group of pins or cells to another
proc stage {name from to} {
  if {[llength $from] == 0 || [llength $to] == 0} {
    puts [format "STAGE %-40s Error: no objects" $name]
    return
  }
  set path [find_timing_paths -from $from -to $to -path_delay max]
  if {$path == ""} {
    puts [format "STAGE %-40s no path" $name]
    return
  }
  set arrival [get_property [lindex [get_property $path points] end] arrival]
  set slack [get_property $path slack]
  puts [format "STAGE %-40s arrival %6.1f ps  slack %6.1f ps" $name $arrival $slack]
}

set macros [get_cells -hierarchical *u_macro*]
set gates [get_pins -of_objects [get_cells -hierarchical *u_icg*] -filter "direction == input && name == ENA"]
set flops [all_registers -edge_triggered]
puts "vi_seq"
stage "search vector (lookup compare)" [get_cells {u_ctr_cache.tag_* u_ctr_cache.key_* u_ctr_cache.search_* u_ctr_cache.pass*}] [get_cells u_ctr_cache.vector_q*]
stage "search encode" [get_cells u_ctr_cache.vector_q*] [get_cells {u_ctr_cache.found* u_ctr_cache.slot*}]
stage "search result to tags" [get_cells {u_ctr_cache.found* u_ctr_cache.slot* u_ctr_cache.hand*}] [get_cells {u_ctr_cache.tag_* u_ctr_cache.hand*}]
stage "search result to sequencer" [get_cells {u_ctr_cache.found* u_ctr_cache.slot*}] [get_cells -filter "name !~ u_*" *]
stage "macro read to node buffer" $macros $flops
stage "node buffer to macro" $flops $macros
stage "counter select" [get_cells u_ctr_cache.node*] [get_cells u_ctr_cache.counter_value*]
stage "counter group flags" [get_cells {counter\[*}] [get_cells {group_ones* group_zero*}]
stage "counter increment" [get_cells {group_ones* group_zero*}] [get_cells {counter_plus* counter_zero*}]
stage "address adder" [get_cells {addr_* victim_id* op_id_q* walk_* nwb_*}] [get_cells addr_sum*]
stage "address to its register" [get_cells addr_sum*] [get_cells {victim_context_addr* victim_mac_addr* op_context_addr* op_mac_addr* node_addr*}]
stage "state to NoC requests" [get_cells state*] [get_cells {u_axi_m.*}]
stage "keystream to context buffer" [get_cells {u_crypto.* engines*}] [get_cells line*]
stage "hash word" [get_cells {line* u_ctr_cache.node* hash_*}] [get_cells hash_word*]
stage "MAC compare" [get_cells {mac_calc* mac_read* u_ctr_cache.node*}] [get_cells mismatch*]
stage "NoC inputs to flops" $noc_inputs $flops
stage "flops to NoC outputs" $flops $noc_outputs
stage "clock-gate enables" $inputs $gates
stage "flops to clock-gate enables" $flops $gates
stage "flops to flops" $flops $flops
stage "flops to outputs" $flops [all_outputs]
stage "inputs to flops" $inputs $flops
report_worst_slack -max -digits 1
report_tns -digits 1
report_checks -path_delay max -group_path_count 1 -fields {fanout cap slew} -digits 1 > $build/vi_seq_timing.txt
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -unique_paths_to_endpoint -format end -digits 1 >> $build/vi_seq_timing.txt
