# Trial on the record build's tree database: one BUFx24 repeater at the midpoint of the clock trunk (port buffer to
# the roots), then the registers' insertion at SS with placement parasitics, before and after. Writes nothing.
# Run: openroad -no_init -no_splash -exit flow/compact/trials/trunk_repeater.tcl (reads build/compact/5_cts.odb)
source flow/config.tcl
open_views ss
read_db build/compact/5_cts.odb
set ::scan_en_free 1
set ::clock_tree_built 1
read_sdc $func_sdc
set_wire_estimates
set_wire_rc -clock -layer M5
estimate_parasitics -placement
proc um {d} { return [ord::dbu_to_microns $d] }
proc stats {label} {
  set arr {}
  foreach pin [all_registers -clock clk -clock_pins] {
    if {[get_property [get_cells -of_objects $pin] is_memory]} continue
    lappend arr [get_property $pin arrival_max_rise]
  }
  set arr [lsort -real $arr]
  set n [llength $arr]
  set mean [expr {[tcl::mathop::+ {*}$arr] / $n}]
  puts [format "%s: registers %d, insertion min %.1f mean %.1f max %.1f ps" $label $n [lindex $arr 0] $mean [lindex $arr end]]
}
stats "as built"
set block [ord::get_db_block]
set port_buf [lindex [lsearch -all -inline [lmap i [$block getInsts] { $i getName }] clock_port_buffer*] 0]
foreach name [lsearch -all -inline [lmap i [$block getInsts] { $i getName }] clock_port_buffer*] {
  set inst [$block findInst $name]
  set net [[$inst findITerm Y] getNet]
  set loads [lmap it [$net getITerms] { if {![$it isInputSignal]} continue; [$it getInst] getName }]
  puts "$name at [um [lindex [$inst getLocation] 0]] [um [lindex [$inst getLocation] 1]] drives $loads"
  if {[lsearch -glob $loads clkbuf_0_clk*] < 0} continue
  # midpoint between the port buffer and the mean of its loads
  set xs {}; set ys {}
  foreach l $loads { lassign [[$block findInst $l] getLocation] x y; lappend xs $x; lappend ys $y }
  lassign [$inst getLocation] px py
  set mx [expr {([tcl::mathop::+ {*}$xs] / [llength $xs] + $px) / 2}]
  set my [expr {([tcl::mathop::+ {*}$ys] / [llength $ys] + $py) / 2}]
  insert_buffer -buffer_cell BUFx24_ASAP7_75t_SL -net [get_nets [$net getName]] -location [list [um $mx] [um $my]] -buffer_name trunk_repeater -net_name trunk_net
  puts "repeater at [um $mx] [um $my]"
}
estimate_parasitics -placement
stats "with a trunk repeater"
