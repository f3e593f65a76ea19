# Post-route ECO: slew and hold buffers on the extracted parasitics, routed again

source flow/config.tcl
open_views {ss ff}
read_db $flow_dir/7_drt.odb
set block [ord::get_db_block]
set ::scan_en_free 1
set ::clock_tree_built 1
proc um {dbu} { return [ord::dbu_to_microns $dbu] }

# Routed parasitics, extracted by the detailed route stage, read for each corner.
# Placement estimates come first, so that the repairs re-estimate each net they change; the routed
# values then replace them on every net. On the freeze database the repairs read cut nets with their
# old routed load; after the route the SI pin of aes_key[30] arrived 11.6 ps earlier (a hold buffer
# took a far load off its net), and that of keystream[174] 18.9 ps earlier (behind a slew buffer).
set_wire_estimates
estimate_parasitics -placement
foreach corner {ss ff} { read_spef -corner $corner $flow_dir/7_drt.spef }
# The SDC comes after the parasitics: its port delays count from the register nearest the mean clock
# arrival, chosen when it is read; read before them, the choice missed sign-off's by 21 ps at FF.
read_sdc $func_sdc

# Setup and hold slack at each corner
proc report_slack {label} {
  foreach {corner side} {ss max ss min ff min} {
    set scene [sta::find_scene $corner]
    puts [format "%s: %s %s WNS %.1f ps, TNS %.1f ps" $label [string toupper $corner] [expr {$side eq "max" ? "setup" : "hold"}] \
      [sta::time_sta_ui [sta::worst_slack_scene $scene $side]] [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene $side]]]
  }
}
report_slack "Routed"

# Worst load slew of each net over both corners (SS), in ps
proc load_slews {} {
  set worst [dict create]
  foreach pin [get_pins -hierarchical -filter "direction == input"] {
    if {[get_property $pin is_clock]} continue
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} continue
    set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
    set name [get_full_name $net]
    if {![dict exists $worst $name] || [dict get $worst $name] < $slew} { dict set worst $name $slew }
  }
  return $worst
}
set routed_slews [load_slews]
if {![dict size $routed_slews]} { error "No load slews read on the routed database" }

# Each cell's master, place and nets, to find what the repair changes
proc signature {inst} {
  return [list [[$inst getMaster] getName] [$inst getOrient] {*}[$inst getLocation] \
    {*}[lmap iterm [$inst getITerms] { set net [$iterm getNet]; expr {$net eq "NULL" ? "" : [$net getName]} }]]
}
foreach inst [$block getInsts] { set before([$inst getName]) [signature $inst] }
set_dont_use [concat $dont_use *_ASAP7_75t_SL]
global_route -start_incremental

# Clock leaves with a slow register clock pin at SS lose their far half of sinks to a copy of their driver,
# fed from the same net, so that the sinks keep the same depth. On the closure build two gated leaves of
# 10 registers, spread over 39 x 44 and 39 x 20 um, read 68.3 and 65.1 ps of clock-pin slew at TT (limit
# 60) and 71.7 and 68.9 ps at SS; their wires had taken M4 and M5 beside dense signal routing
# (9.9 and 11.5 fF of coupling), where neighbours of the same size took M6 and read 35 to 45 ps.
# At SS those leaves read about 5% over TT: a target of 50 ps at SS keeps 12 ps below the TT limit.
set clock_slew_target_ps 50
set slow_leaves {}
foreach pin [all_registers -clock_pins] {
  if {[get_property [get_cells -of_objects $pin] is_memory]} continue
  set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
  if {$slew > $clock_slew_target_ps} { dict set slow_leaves [get_full_name [get_nets -of_objects $pin]] $slew }
}
set split_leaves 0
dict for {name slew} $slow_leaves {
  set net [$block findNet $name]
  if {$net eq "NULL"} { set net [$block findNet [string map {[ \\[ ] \\]} $name]] }
  set driver ""
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    if {[$iterm isInputSignal]} { lappend sinks [list {*}[lrange [$iterm getAvgXY] 1 2] $iterm] }
  }
  if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]] || [llength $sinks] < 2} {
    error "ECO: clock leaf $name ([format %.1f $slew] ps) has no buffer to copy"
  }
  # Halves along the longer side of the sinks' box; the copy takes the half whose centre lies farther from the driver
  set xs [lmap sink $sinks { lindex $sink 0 }]
  set ys [lmap sink $sinks { lindex $sink 1 }]
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
  set sorted [lsort -integer -index $axis $sinks]
  set half [expr {[llength $sorted] / 2}]
  set halves [list [lrange $sorted 0 [expr {$half - 1}]] [lrange $sorted $half end]]
  lassign [$driver getLocation] dx dy
  set far {}
  set far_distance -1
  foreach part $halves {
    set cx [expr {[tcl::mathop::+ {*}[lmap sink $part { lindex $sink 0 }]] / [llength $part]}]
    set cy [expr {[tcl::mathop::+ {*}[lmap sink $part { lindex $sink 1 }]] / [llength $part]}]
    set distance [expr {abs($cx - $dx) + abs($cy - $dy)}]
    if {$distance > $far_distance} { set far [list $part $cx $cy]; set far_distance $distance }
  }
  lassign $far part cx cy
  set copy [odb::dbInst_create $block [$driver getMaster] "[$driver getName]_split"]
  [$copy findITerm A] connect [[$driver findITerm A] getNet]
  set leaf [odb::dbNet_create $block "[$net getName]_split"]
  $leaf setSigType CLOCK
  [$copy findITerm Y] connect $leaf
  foreach sink $part {
    [lindex $sink 2] disconnect
    [lindex $sink 2] connect $leaf
  }
  $copy setLocation $cx $cy
  $copy setPlacementStatus PLACED
  incr split_leaves
  puts [format "Clock leaf %s: %.1f ps at SS; %d of %d sinks moved to %s" $name $slew [llength $part] [llength $sinks] [$copy getName]]
}
puts "Clock leaves split: $split_leaves"
# The split nets were edited in the database after the parasitics were read, and the estimator then stops
# (EST-0104, on the first buffer of the slew step): estimate and read the routed values again, then the SDC.
if {$split_leaves} {
  estimate_parasitics -placement
  foreach corner {ss ff} { read_spef -corner $corner $flow_dir/7_drt.spef }
  read_sdc $func_sdc
}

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

# Remaining slew and capacitance, then hold with a margin at both corners.
# Margin: at FF the flow's hold equals sign-off's on register-launched paths (0.0 ps on the 300 worst
# endpoints of the freeze database) and reads up to 7.5 ps more on port-launched ones, whose input
# delay refers to a register chosen for both corners. 7.5 ps and a 2.5 ps guard make 10 ps.
set hold_margin_ps 10
set hold_cells_before [llength [lsearch -all -glob [lmap inst [$block getInsts] { $inst getName }] hold*]]
repair_design
repair_timing -hold -hold_margin $hold_margin_ps -setup_margin 0
set hold_buffers [expr {[llength [lsearch -all -glob [lmap inst [$block getInsts] { $inst getName }] hold*]] - $hold_cells_before}]

# Legalize only the new and resized cells. On the freeze database legalization shifted 2,969 cells,
# and each of their nets was routed anew: net19462 moved off M7 for one 0.054 um shift of a load
# (163 to 235 um, 3.1 to 6.0 kOhm), and its load slew at SS went from 158 to 332 ps.
# Cells only rewired (a hold buffer at an input) stay too: on the rebuilt grid one such flop moved
# to a place where its SE pin had no access point, and the router stopped (DRT-1231).
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[info exists before($name)] && [lrange $before($name) 0 3] eq [lrange [signature $inst] 0 3]
      && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus FIRM
    lappend locked $inst
  }
}
puts "Legalization: [llength $locked] unchanged cells held in place"
set legal [expr {![catch { detailed_placement } message]}]
foreach inst $locked { $inst setPlacementStatus PLACED }
if {!$legal} {
  puts "Legalization of the new cells alone failed ($message): all cells may move"
  detailed_placement
}

# Nets of new or moved cells, and nets that gained or lost a pin, lose their wires and are routed again.
# A cell rewired in place keeps its other nets. On the freeze database the old rule routed 15,614 nets
# anew, 565 of them clock nets, for 11,073 whose pins changed; net _005878_ was routed anew because
# another input of one of its loads moved to a slew buffer, and its load slew went from 135 to 219 ps.
set touched {}
set new_cells {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [signature $inst]
  if {[info exists before($name)] && $before($name) eq $now} {
    unset before($name)
    continue
  }
  if {[info exists before($name)] && [lrange $before($name) 0 3] eq [lrange $now 0 3]} {
    foreach old [lrange $before($name) 4 end] new [lrange $now 4 end] {
      if {$old eq $new} continue
      foreach net [list $old $new] { if {$net ne ""} { dict set touched $net 1 } }
    }
    unset before($name)
    continue
  }
  foreach net [lrange $now 4 end] { if {$net ne ""} { dict set touched $net 1 } }
  if {[info exists before($name)]} {
    foreach net [lrange $before($name) 4 end] { if {$net ne ""} { dict set touched $net 1 } }
    unset before($name)
  } else {
    lappend new_cells $inst
  }
}

# Signal nets of the cells beside a new cell in its row are routed again as well. A new cell can take
# the last access point of a neighbour's pin: on the rebuilt grid the router stopped (DRT-1231) on the
# SE pin of a flop whose net it had not been asked to route.
set reach [ord::microns_to_dbu 0.5]
set bucket [ord::microns_to_dbu 2.0]
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  lappend rows([$box yMin],[expr {[$box xMin] / $bucket}]) $inst
}
set neighbours {}
foreach cell $new_cells {
  set box [$cell getBBox]
  set x0 [expr {[$box xMin] - $reach}]
  set x1 [expr {[$box xMax] + $reach}]
  for {set b [expr {$x0 / $bucket - 1}]} {$b <= $x1 / $bucket} {incr b} {
    if {![info exists rows([$box yMin],$b)]} continue
    foreach other $rows([$box yMin],$b) {
      set obox [$other getBBox]
      if {$other eq $cell || [$obox xMax] < $x0 || [$obox xMin] > $x1} continue
      dict set neighbours [$other getName] 1
      foreach iterm [$other getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
        dict set touched [$net getName] 1
      }
    }
  }
}
puts "ECO: [dict size $neighbours] cells beside new cells"

# Pins on which the router stopped without an access point (DRT-1231): those listed in
# flow/eco_free_pins.txt, and those of an earlier attempt, from make. Their nets are routed again too.
# A second router run in the same session left 9,346 markers, so make runs the stage again instead.
set free_pins [lsearch -all -inline -not [split [expr {[info exists ::env(ECO_FREE_PINS)] ? $::env(ECO_FREE_PINS) : ""}] " "] ""]
set file [open flow/eco_free_pins.txt]
foreach line [split [read $file] \n] {
  if {[string trim $line] ne "" && ![string match "#*" $line]} { lappend free_pins [string trim $line] }
}
close $file
foreach pin $free_pins {
  set iterm [$block findITerm $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} { error "ECO: pin $pin not found" }
  dict set touched [[$iterm getNet] getName] 1
  puts "ECO: net [[$iterm getNet] getName] of $pin routed again"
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
# Keep the database before the router, for a look at what it stops on
write_db $flow_dir/8_eco_preroute.odb
set_routing_layers -signal $signal_layers -clock $clock_layers
detailed_route -output_drc $report_dir/8_eco_drc.rpt -verbose 1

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

# Nets whose worst load slew grew by more than half, and nets with a load over the limit, on the new extraction
set grown {}
set over 0
set worst_slew 0
set eco_slews [load_slews]
if {![dict size $eco_slews]} { error "No load slews read after the ECO" }
dict for {name slew} $eco_slews {
  set worst_slew [expr {max($worst_slew, $slew)}]
  if {$slew > 320} { incr over }
  if {[dict exists $routed_slews $name] && $slew > 1.5 * [dict get $routed_slews $name]} {
    lappend grown [list $name [dict get $routed_slews $name] $slew]
  }
}
set file [open $report_dir/8_eco_slew_growth.txt w]
puts $file "net\trouted_ps\teco_ps"
foreach row [lsort -real -decreasing -index 2 $grown] { puts $file [format "%s\t%.1f\t%.1f" {*}$row] }
close $file

# Reports
set summary [open $report_dir/8_eco_summary.txt w]
puts $summary "clock leaves split: $split_leaves, slew nets buffered: [dict size $slow], hold buffers: $hold_buffers, nets routed again: $rerouted"
puts $summary [format "worst load slew at SS: %.1f ps, nets with a load over 320 ps: %d, nets whose slew grew by half: %d" $worst_slew $over [llength $grown]]
puts $summary "router violations: $violations"
foreach {label corner side} {setup ss max hold ss min setup ff max hold ff min} {
  set scene [sta::find_scene $corner]
  puts $summary [format "%s WNS at %s: %.1f ps, TNS %.1f ps" $label [string toupper $corner] \
    [sta::time_sta_ui [sta::worst_slack_scene $scene $side]] [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene $side]]]
}
close $summary
report_check_types -max_slew -max_capacitance -violators > $report_dir/8_eco_slew.txt
report_design_area
