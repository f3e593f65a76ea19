# Constraints of one mode as resolved on the routed block

source flow/config.tcl
set mode $::env(VIEWS_MODE)
set corners {ss tt ff}

# Every corner with its parasitics, so that the port budgets take a register near the mean arrival at each.
# The parasitics come first, as in sign-off, since the SDC measures the tree as it is read.
open_views $corners
read_db $::env(VIEWS_DB).odb
foreach corner $corners { read_spef -corner $corner $::env(VIEWS_DB).spef }
set ::clock_tree_built 1
read_sdc $::env(VIEWS_SDC_DIR)/$mode.sdc

set sdc $::env(VIEWS_DIR)/sdc/${top}_$mode.sdc
write_sdc -no_timestamp -digits 3 $sdc
puts "SDC $mode: $sdc"

# Mean clock arrival at the registers, which the port budgets count from
foreach clock [get_clocks *] {
  set name [get_name $clock]
  set means [lmap corner $corners { format "%s %.1f ps" [string toupper $corner] [mean_clock_arrival $name $corner] }]
  puts "Clock $name in $mode: period [format %.1f [get_property $clock period]] ps, mean arrival [join $means {, }]"
}
