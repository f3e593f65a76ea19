# Named paths of the placed design
# Reports the worst setup path through each path that the specification names: the S2 tag
# read to the bank address, the hash accumulator loop, the AES round stages, and the
# response register, then the paths to and from the counter-cache macros and the NoC pins, at SS.
# Parasitics from the placement, or from the global route where the database holds one (after the
# clock tree, with propagated clocks).
source flow/config.tcl
open_views ss
read_db $::env(CHECK_DB)
set ::scan_en_free 1
set routed [grt::have_routes]
if {$routed} { set ::clock_tree_built 1 }
read_sdc $func_sdc
set_wire_estimates
if {$routed} {
  estimate_parasitics -global_routing
  puts "parasitics: global route"
} else {
  estimate_parasitics -placement
  puts "parasitics: placement"
}

# Find the pins by query
set tag_out [get_pins -hierarchical -filter "direction == output" *u_tag*u_macro/rd_out*]
set bank_in [get_pins -hierarchical *u_data*u_macro/addr_in*]
# Registers of a unit: flat names, and the digest flop takes the sequencer's net name
set hash_regs [get_cells -quiet -filter "ref_name =~ SDF*" {*u_ghash.* *ghash_digest*}]
set aes_regs [get_cells -quiet -filter "ref_name =~ SDF*" *u_aes.*]
if {[llength $hash_regs] == 0 || [llength $aes_regs] == 0} {
  error "hash or AES registers not found"
}

# Report each group
puts "== S2: tag macro rd_out to bank address"
report_checks -path_delay max -through $tag_out -to $bank_in -format end -group_path_count 5
report_checks -path_delay max -through $tag_out -to $bank_in -fields {fanout cap slew}
puts "== hash accumulator loop"
report_checks -path_delay max -from $hash_regs -to $hash_regs -format end -group_path_count 5
puts "== AES round stages"
report_checks -path_delay max -from $aes_regs -to $aes_regs -format end -group_path_count 5
puts "== response register"
report_checks -path_delay max -to [get_ports rsp_data*] -format end -group_path_count 3
report_checks -path_delay max -through [get_pins -hierarchical *u_data*u_macro/rd_out*] -format end -group_path_count 3
puts "== into the counter-cache macros"
set cache_in [get_pins -hierarchical -filter "direction == input" *u_ctr_cache*u_macro/*]
report_checks -path_delay max -to $cache_in -format end -group_path_count 3
puts "== out of the counter-cache macros"
set cache_out [get_pins -hierarchical -filter "direction == output" *u_ctr_cache*u_macro/rd_out*]
report_checks -path_delay max -through $cache_out -format end -group_path_count 3
puts "== NoC inputs"
report_checks -path_delay max -from [get_ports m_axi_*] -format end -group_path_count 3
puts "== NoC outputs"
report_checks -path_delay max -to [get_ports m_axi_*] -format end -group_path_count 3
