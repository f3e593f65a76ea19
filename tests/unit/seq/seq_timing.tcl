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
set noc_outputs [get_ports {m_axi_aw* m_axi_w* m_axi_bready m_axi_ar* m_axi_rready}]
set inputs [lsearch -all -inline -not [all_inputs] [get_ports clk]]
set_input_delay 0 -clock clk $inputs
set_input_delay 471.7 -clock clk $noc_inputs
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R $inputs
set_output_delay 0 -clock clk [all_outputs]
set_output_delay 471.7 -clock clk $noc_outputs
set_load 5 [all_outputs]

# Worst path from one group of pins or cells to another
proc stage {name from to} {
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
stage "lookup compare" [get_cells u_ctr_cache.key_*] [get_cells u_ctr_cache.match_q*]
stage "lookup encode" [get_cells u_ctr_cache.match_q*] [get_cells u_ctr_cache.lookup_*]
stage "victim vectors" [get_cells u_ctr_cache.tag_*] [get_cells {u_ctr_cache.free_q* u_ctr_cache.evict_q* u_ctr_cache.fresh_q*}]
stage "victim encoders" [get_cells {u_ctr_cache.fresh_q* u_ctr_cache.evict_q* u_ctr_cache.hand_mask_q*}] [get_cells {u_ctr_cache.fresh_* u_ctr_cache.evict_*}]
stage "victim choice" [get_cells {u_ctr_cache.free_first* u_ctr_cache.fresh_* u_ctr_cache.evict_*}] $flops
stage "macro read to node buffer" $macros $flops
stage "node buffer to macro" $flops $macros
stage "counter select" [get_cells u_ctr_cache.node_*] [get_cells u_ctr_cache.counter_value*]
stage "counter increment" [get_cells counter_*] [get_cells counter_plus*]
stage "address sum, low half" $flops [get_cells addr_low*]
stage "address sum, high half" [get_cells {addr_low* addr_high*}] $flops
stage "NoC inputs to flops" $noc_inputs $flops
stage "flops to NoC outputs" $flops $noc_outputs
stage "clock-gate enables" $inputs $gates
stage "flops to clock-gate enables" $flops $gates
stage "flops to outputs" $flops [all_outputs]
stage "inputs to flops" $inputs $flops
report_worst_slack -max -digits 1
report_tns -digits 1
report_checks -path_delay max -group_path_count 1 -fields {fanout cap slew} -digits 1 > $build/vi_seq_timing.txt
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -unique_paths_to_endpoint -format end -digits 1 >> $build/vi_seq_timing.txt
