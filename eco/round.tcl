# Timing ECO round

# Read the settings: ECO_IN_DB, ECO_IN_SPEF (one file, or "ss FILE ff FILE"), ECO_OUT (prefix of the round's
# files), ECO_LIB_DIR (unpacked Liberty, default build/flow/lib) and ECO_SDC (the level's functional constraints,
# default constraints/eco/func.sdc). Nothing is written to the flow's folder.
foreach name {ECO_IN_DB ECO_IN_SPEF ECO_OUT} {
  if {![info exists ::env($name)]} { error "round: $name is not set" }
}
set out $::env(ECO_OUT)
file mkdir [file dirname $out]
set ::env(FLOW_DIR) [file dirname $out]
source flow/config.tcl
if {[info exists ::env(ECO_LIB_DIR)]} { set lib_dir $::env(ECO_LIB_DIR) }
set eco_sdc [expr {[info exists ::env(ECO_SDC)] ? $::env(ECO_SDC) : "constraints/eco/func.sdc"}]
set spef $::env(ECO_IN_SPEF)
if {[llength $spef] == 1} { set spef [list ss $spef ff $spef] }
foreach file [list $::env(ECO_IN_DB) $eco_sdc {*}[dict values $spef]] {
  if {![file exists $file]} { error "round: $file is missing" }
}
file delete ${out}_drc.rpt
proc stamp {text} { puts "round: $text, [clock format [clock seconds] -format %H:%M:%S]" }

# Previous round's database and parasitics, with the scan enable left free as in the flow's repair
open_views {ss ff}
read_db $::env(ECO_IN_DB)
set block [ord::get_db_block]
set ::scan_en_free 1
set ::clock_tree_built 1
dict for {corner file} $spef { read_spef -corner $corner $file }
# The SDC comes after the parasitics: its port delays count from the register nearest the mean clock
# arrival, chosen when it is read; read before them, the choice missed sign-off's by 21 ps at FF.
read_sdc $eco_sdc
stamp "read $::env(ECO_IN_DB)"

# Setup and hold slack at each corner
proc slack_figures {} {
  set figures {}
  foreach {corner side} {ss max ss min ff min} {
    set scene [sta::find_scene $corner]
    lappend figures [sta::time_sta_ui [sta::worst_slack_scene $scene $side]] \
      [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene $side]]
  }
  return $figures
}
proc report_slack {label} {
  lassign [slack_figures] ss_wns ss_tns ss_hold ss_hold_tns ff_hold ff_hold_tns
  set line [format "%s: SS setup WNS %.1f ps, TNS %.1f ps; hold WNS SS %.1f ps, FF %.1f ps" \
    $label $ss_wns $ss_tns $ss_hold $ff_hold]
  puts $line
  puts $::summary $line
}
set summary [open ${out}_summary.txt w]
report_slack "Start"
set start_figures [slack_figures]

# Each cell's footprint, place and nets; threshold flavours share a footprint
proc footprint {master} { regsub {_ASAP7_75t_(L|R|SL)$} $master {} }
proc signature {inst} {
  return [list [footprint [[$inst getMaster] getName]] [$inst getOrient] {*}[$inst getLocation] \
    {*}[lmap iterm [$inst getITerms] { set net [$iterm getNet]; expr {$net eq "NULL" ? "" : [$net getName]} }]]
}
set masters {}
foreach inst [$block getInsts] {
  set before([$inst getName]) [signature $inst]
  dict set masters [$inst getName] [[$inst getMaster] getName]
}

# Hold the clock tree, registers and macros: their cells and nets stay as built
set held 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  $net setDoNotTouch 1
  foreach iterm [$net getITerms] { [$iterm getInst] setDoNotTouch 1 }
}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [regexp {^(SDF|DFF|ICG)} [$master getName]]} { $inst setDoNotTouch 1 }
  if {[$inst isDoNotTouch]} { incr held }
}
puts "Held cells: $held"

# Cells that drive a pin on the paths to failing setup endpoints, clock tree left out
proc path_cells {ends} {
  set cells {}
  foreach end $ends {
    foreach pin [[$end path] pins] {
      if {[get_property $pin is_port] || [get_property $pin direction] ne "output"} continue
      set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
      if {[$inst isDoNotTouch]} continue
      dict set cells $inst 1
    }
  }
  return [dict keys $cells]
}

# SLVT share of the standard cells
proc slvt_share {} {
  set total 0
  set slvt 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} continue
    incr total
    if {[string match *_ASAP7_75t_SL [$master getName]]} { incr slvt }
  }
  return [list $slvt $total]
}

# Swap LVT and RVT cells to SLVT on paths under the setup margin, within the SLVT cap's margin
set setup_margin_ps 5
set slvt_max_share 0.32
set vt_swaps 0
for {set pass 0} {$pass < 6} {incr pass} {
  set ends [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max $setup_margin_ps \
    -scenes [sta::find_scene ss]]
  lassign [slvt_share] slvt total
  set room [expr {int($slvt_max_share * $total) - $slvt}]
  set swapped 0
  foreach inst [path_cells $ends] {
    if {$swapped >= $room} break
    if {![regexp {^(.*)_ASAP7_75t_(L|R)$} [[$inst getMaster] getName] -> base]} continue
    set twin [[ord::get_db] findMaster ${base}_ASAP7_75t_SL]
    if {$twin eq "NULL"} continue
    $inst swapMaster $twin
    incr swapped
  }
  incr vt_swaps $swapped
  puts "Vt pass $pass: $swapped swaps to SLVT on the paths to [llength $ends] endpoints"
  if {!$swapped} break
}
report_slack "After Vt swaps"
stamp "Vt swaps done"

# Open the layout for edits only now: in incremental global route, a swapped cell's nets lose their wires
remove_fillers
global_route -start_incremental
stamp "incremental global route started"

# Size up, then buffer, on the paths that still fail; new wires are estimated from the layer values
set_wire_estimates
set_dont_use $dont_use
repair_timing -setup -sequence sizeup -setup_margin $setup_margin_ps -max_passes 10000 -skip_last_gasp
report_slack "After sizing"
stamp "sizing done"
repair_timing -setup -sequence buffer -setup_margin $setup_margin_ps -max_passes 10000 -max_buffer_percent 1 -skip_last_gasp
report_slack "After buffering"
stamp "buffering done"

# Slew: the loads of a data net that read over the target get a buffer of their own,
# halfway between the driver and their centre, as in the flow's post-route ECO
set slew_target_ps 300
set slew_buffer BUFx4f_ASAP7_75t_L
set slow {}
foreach pin [get_pins -hierarchical *] {
  if {[get_property $pin direction] ne "input" || [get_property $pin is_clock]} continue
  set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
  if {$slew <= $slew_target_ps} continue
  set net [[sta::sta_to_db_pin $pin] getNet]
  if {$net eq "NULL" || [$net isDoNotTouch]} continue
  dict lappend slow [$net getName] $pin
}
dict for {name pins} $slow {
  set net [$block findNet $name]
  set x [expr {[tcl::mathop::+ {*}[lmap pin $pins { lindex [[sta::sta_to_db_pin $pin] getAvgXY] 1 }]] / [llength $pins]}]
  set y [expr {[tcl::mathop::+ {*}[lmap pin $pins { lindex [[sta::sta_to_db_pin $pin] getAvgXY] 2 }]] / [llength $pins]}]
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} continue
    set box [$iterm getBBox]
    set x [expr {($x + [$box xMin]) / 2}]
    set y [expr {($y + [$box yMin]) / 2}]
  }
  insert_buffer -buffer_cell $slew_buffer -load_pins $pins \
    -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] -buffer_name eco_slew_buffer
}
puts $summary "Slew: [dict size $slow] nets with loads over $slew_target_ps ps buffered"
puts "Slew: [dict size $slow] nets with loads over $slew_target_ps ps buffered"

# Hold at SS and FF, with buffers of LVT and RVT only
set hold_margin_ps [expr {[info exists ::env(ECO_HOLD_MARGIN)] ? $::env(ECO_HOLD_MARGIN) : 0}]
set_dont_use [concat $dont_use *_ASAP7_75t_SL]
repair_timing -hold -hold_margin $hold_margin_ps -setup_margin 0 -max_buffer_percent 1
report_slack "After hold repair"
stamp "hold repair done"

# Stop where setup fails and the round does not gain
set figures [slack_figures]
if {[lindex $start_figures 0] < 0 && [lindex $figures 0] <= [lindex $start_figures 0]
    && [lindex $figures 1] <= [lindex $start_figures 1]} {
  close $summary
  error "round: no setup gain (WNS [lindex $figures 0] ps, TNS [lindex $figures 1] ps)"
}

# Legalize with unchanged cells locked, so that only new and resized cells move
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![info exists before($name)] || [$inst getPlacementStatus] ne "PLACED"} continue
  if {[lindex $before($name) 0] ne [footprint [[$inst getMaster] getName]]} continue
  $inst setPlacementStatus LOCKED
  lappend locked $inst
}
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }
check_placement -verbose
stamp "legalized with [llength $locked] cells locked"

# Count edits by kind, and collect nets of cells whose pins changed or moved
set counts {vt 0 resized 0 added 0 moved 0 removed 0}
set touched {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [signature $inst]
  if {![info exists before($name)]} {
    dict incr counts added
    foreach net [lrange $now 4 end] { if {$net ne ""} { dict set touched $net 1 } }
    continue
  }
  set was $before($name)
  unset before($name)
  if {[dict get $masters $name] ne [[$inst getMaster] getName] && [lindex $was 0] eq [lindex $now 0]} {
    dict incr counts vt
  }
  if {$was eq $now} continue
  if {[lindex $was 0] ne [lindex $now 0]} { dict incr counts resized }
  if {[lrange $was 1 3] ne [lrange $now 1 3]} { dict incr counts moved }
  foreach net [concat [lrange $was 4 end] [lrange $now 4 end]] { if {$net ne ""} { dict set touched $net 1 } }
}
foreach name [array names before] {
  if {[string match FILLER* [lindex $before($name) 0]]} continue
  dict incr counts removed
  foreach net [lrange $before($name) 4 end] { if {$net ne ""} { dict set touched $net 1 } }
}
set rerouted 0
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
  incr rerouted
}
puts $summary "Edits: $counts; nets routed again: $rerouted"
puts "Edits: $counts; nets routed again: $rerouted"

# Signal nets of two pins or more that have no wire
proc unrouted_nets {block} {
  set count 0
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net getWire] ne "NULL"} continue
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] >= 2} { incr count }
  }
  return $count
}

# Route the changed nets; threshold swaps alone leave every wire
global_route -end_incremental
set unrouted [unrouted_nets $block]
stamp "incremental global route done, $unrouted nets without wires"
set violations 0
if {$rerouted || $unrouted} {
  set_routing_layers -signal $signal_layers -clock $clock_layers
  detailed_route -output_drc ${out}_drc.rpt -verbose 1
}
if {[file exists ${out}_drc.rpt]} {
  set file [open ${out}_drc.rpt]
  set violations [regexp -all -line {^\s*violation type:} [read $file]]
  close $file
}
set unrouted [unrouted_nets $block]
puts $summary "Router violations: $violations; nets without wires: $unrouted"
stamp "detailed route done, $violations violations, $unrouted nets without wires"
if {$unrouted} { error "round: $unrouted nets without wires after detailed route" }

# Fill and supplies
set fillers {}
foreach tag $vt_tags { lappend fillers FILLERxp5_ASAP7_75t_$tag FILLER_ASAP7_75t_$tag }
filler_placement $fillers
global_connect

# Round's database, netlist and parasitics; the database first, since extraction drops the router's patches
foreach inst [$block getInsts] { $inst setDoNotTouch 0 }
foreach net [$block getNets] { $net setDoNotTouch 0 }
write_db ${out}.odb
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} { lappend physical [$master getName] }
  }
}
write_verilog ${out}.v -remove_cells $physical
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef ${out}.spef
foreach corner {ss ff} { read_spef -corner $corner ${out}.spef }
report_slack "Extracted"
lassign [slvt_share] slvt total
puts $summary [format "SLVT: %d of %d standard cells (%.1f%%)" $slvt $total [expr {100.0 * $slvt / $total}]]
close $summary
stamp "written ${out}.odb"
