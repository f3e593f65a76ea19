# Post-route ECO: slew and hold buffers on the extracted parasitics, routed again

source flow/config.tcl
open_views {ss ff}
read_db $flow_dir/7_drt.odb
set block [ord::get_db_block]
set ::scan_en_free 1
set ::clock_tree_built 1
read_sdc $func_sdc
proc um {dbu} { return [ord::dbu_to_microns $dbu] }

# Routed parasitics, extracted by the detailed route stage, read for each corner after the SDC's loads
foreach corner {ss ff} { read_spef -corner $corner $flow_dir/7_drt.spef }

# Setup and hold slack at each corner
proc report_slack {label} {
  foreach {corner side} {ss max ss min ff min} {
    set scene [sta::find_scene $corner]
    puts [format "%s: %s %s WNS %.1f ps, TNS %.1f ps" $label [string toupper $corner] [expr {$side eq "max" ? "setup" : "hold"}] \
      [sta::time_sta_ui [sta::worst_slack_scene $scene $side]] [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene $side]]]
  }
}
report_slack "Routed"

# Each cell's master, place and nets, to find what the repair changes
proc signature {inst} {
  return [list [[$inst getMaster] getName] [$inst getOrient] {*}[$inst getLocation] \
    {*}[lmap iterm [$inst getITerms] { set net [$iterm getNet]; expr {$net eq "NULL" ? "" : [$net getName]} }]]
}
foreach inst [$block getInsts] { set before([$inst getName]) [signature $inst] }
set_dont_use [concat $dont_use *_ASAP7_75t_SL]
global_route -start_incremental

# Slew. repair_design reads its own wire estimate, which on the first routed database left 352 load pins over
# the 320 ps limit after extraction (up to 514 ps, on nets of 5 to 76 loads). Here the loads of a data net
# that read over the target get a buffer of their own, halfway between the driver and their centre.
# On that database a target of 280 ps left one pin at 322 ps after the ECO.
set slew_target_ps 260
set slew_buffer BUFx4f_ASAP7_75t_L
set slow {}
foreach pin [get_pins -hierarchical *] {
  if {[get_property $pin direction] ne "input" || [get_property $pin is_clock]} continue
  set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
  if {$slew <= $slew_target_ps} continue
  dict lappend slow [get_full_name [get_nets -of_objects $pin]] $pin
}
puts "Slew: [dict size $slow] nets with loads over $slew_target_ps ps"
dict for {net pins} $slow {
  set driver [lindex [get_pins -of_objects [get_nets $net] -filter "direction == output"] 0]
  if {$driver eq ""} { set driver [lindex [get_ports -of_objects [get_nets $net]] 0] }
  set points [lmap pin $pins { [sta::sta_to_db_pin $pin] getAvgXY }]
  set x [expr {[tcl::mathop::+ {*}[lmap point $points { lindex $point 1 }]] / [llength $points]}]
  set y [expr {[tcl::mathop::+ {*}[lmap point $points { lindex $point 2 }]] / [llength $points]}]
  if {$driver ne ""} {
    if {[get_property $driver is_port]} {
      set box [[$block findBTerm [get_full_name $driver]] getBBox]
    } else {
      set box [[sta::sta_to_db_pin $driver] getBBox]
    }
    set x [expr {($x + [$box xMin]) / 2}]
    set y [expr {($y + [$box yMin]) / 2}]
  }
  insert_buffer -buffer_cell $slew_buffer -load_pins $pins -location [list [um $x] [um $y]] -buffer_name slew_buffer
}

# Remaining slew and capacitance on the estimate, then hold with a margin at both corners.
# New nets read no wire until the next extraction. On the first routed database a margin of 10 ps
# left -1.6 ps at FF after the ECO, from cells that legalization moved.
set hold_margin_ps 15
repair_design
repair_timing -hold -hold_margin $hold_margin_ps -setup_margin 0
detailed_placement

# Nets of new, moved or rewired cells lose their wires and are routed again
set touched {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [signature $inst]
  if {[info exists before($name)] && $before($name) eq $now} {
    unset before($name)
    continue
  }
  foreach net [lrange $now 4 end] { if {$net ne ""} { dict set touched $net 1 } }
  if {[info exists before($name)]} {
    foreach net [lrange $before($name) 4 end] { if {$net ne ""} { dict set touched $net 1 } }
    unset before($name)
  }
}
set rerouted 0
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
  incr rerouted
}
puts "ECO: $rerouted nets to route again"
global_route -end_incremental
global_connect
set_thread_count 8
set_routing_layers -signal $signal_layers -clock $clock_layers
detailed_route -output_drc $report_dir/8_eco_drc.rpt -verbose 1
set_thread_count 4

# Router violations left, from its report
set violations 0
if {[file exists $report_dir/8_eco_drc.rpt]} {
  set file [open $report_dir/8_eco_drc.rpt]
  set violations [regexp -all -line {^\s*violation type:} [read $file]]
  close $file
}
puts "Router violations after the ECO: $violations"

# Database first: extraction drops the router's patches
write_db $flow_dir/8_eco.odb

# Extracted parasitics for the threshold swaps of the fill stage
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $flow_dir/8_eco.spef
foreach corner {ss ff} { read_spef -corner $corner $flow_dir/8_eco.spef }
report_slack "After the ECO"

# Reports
set summary [open $report_dir/8_eco_summary.txt w]
puts $summary "slew nets buffered: [dict size $slow], nets routed again: $rerouted"
puts $summary "router violations: $violations"
foreach {label corner side} {setup ss max hold ss min setup ff max hold ff min} {
  set scene [sta::find_scene $corner]
  puts $summary [format "%s WNS at %s: %.1f ps, TNS %.1f ps" $label [string toupper $corner] \
    [sta::time_sta_ui [sta::worst_slack_scene $scene $side]] [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene $side]]]
}
close $summary
report_check_types -max_slew -max_capacitance -violators > $report_dir/8_eco_slew.txt
report_design_area
