# Named paths of the placed design
# Reports the worst setup path through each path that the specification names: the S2 tag
# read to the bank address, the hash accumulator loop, the AES round stages, and the
# response register, at SS with placement parasitics.
source flow/config.tcl
open_views ss
read_db $::env(CHECK_DB)
read_sdc $func_sdc
set_wire_estimates
estimate_parasitics -placement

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
