# Threshold swaps on the parasitics extracted after the ECO, then filler cells in every free site of the rows

source flow/config.tcl
open_views {ss ff}
# The routed database and its parasitics: the post-route ECO's, or those that ECO_DB names (a second ECO round)
set eco_db [expr {[info exists ::env(ECO_DB)] ? $::env(ECO_DB) : "$flow_dir/8_eco"}]
read_db $eco_db.odb
set block [ord::get_db_block]
set ::scan_en_free 1
set ::clock_tree_built 1

# Routed parasitics, extracted by the ECO stage, read for each corner
foreach corner {ss ff} { read_spef -corner $corner $eco_db.spef }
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

# Cells that drive a pin of the paths to the failing endpoints, with the setup slack at that pin:
# {instance slack}, the database instance as key, since names hold brackets that patterns would read.
# The pins are taken from the paths first: a slack query frees the paths. A path starts at the clock
# source, and its clock tree cells are left as built: on the first run at RTL freeze, hold swaps slowed
# tree buffers that launch one path and so clock others late, which moved SS hold from +19.0 to -14.4 ps.
proc path_cells {ends} {
  set pins {}
  foreach end $ends {
    foreach pin [[$end path] pins] {
      if {[get_property $pin direction] ne "output"} continue
      set db_pin [sta::sta_to_db_pin $pin]
      if {$db_pin ne "NULL" && [$db_pin getNet] ne "NULL" && [[$db_pin getNet] getSigType] eq "CLOCK"} continue
      lappend pins $pin
    }
  }
  set cells {}
  foreach pin $pins {
    dict set cells [sta::sta_to_db_inst [get_cells -of_objects $pin]] [get_property $pin slack_max]
  }
  return $cells
}

# Swap logic cells between threshold flavours; the flavours share footprint and pins, so the wires stay.
# With min_setup, a cell is swapped only where its output had that much setup slack.
proc swap_flavour {cells from to {min_setup ""}} {
  set count 0
  dict for {inst slack} $cells {
    if {![regexp "^(.*)_ASAP7_75t_($from)\$" [[$inst getMaster] getName] -> base]} continue
    if {[regexp {^(SDF|DFF|ICG|TAP|FILL|DECAP)} $base]} continue
    if {$min_setup ne "" && $slack < $min_setup} continue
    set twin [[ord::get_db] findMaster ${base}_ASAP7_75t_$to]
    if {$twin eq "NULL"} continue
    $inst swapMaster $twin
    incr count
  }
  return $count
}

# Setup: SLVT on the paths that the routed parasitics make fail. On the first routed database the global route
# estimate had read the worst path 83 ps faster than extraction, with the total wire capacitance within 1%.
# fill_setup_margin (ps, from the level's settings) swaps also where the slack is below it; unset, 0 ps.
set setup_margin [expr {[info exists ::fill_setup_margin] ? $::fill_setup_margin : 0}]
for {set round 0} {$round < 4} {incr round} {
  set ends [find_timing_paths -path_delay max -group_path_count 2000 -endpoint_path_count 1 -slack_max $setup_margin]
  set swapped [swap_flavour [path_cells $ends] {L|R} SL]
  puts "Setup swaps to SLVT: $swapped on the paths to [llength $ends] endpoints"
  if {!$swapped} break
}

# Hold: RVT on the failing hold paths, where 40 ps of setup slack stays
for {set round 0} {$round < 4} {incr round} {
  set cells {}
  foreach corner {ss ff} {
    set ends [find_timing_paths -path_delay min -group_path_count 500 -endpoint_path_count 1 -slack_max 0 \
      -scenes [sta::find_scene $corner]]
    set cells [dict merge $cells [path_cells $ends]]
  }
  set swapped [swap_flavour $cells {L|SL} R 40]
  puts "Hold swaps to RVT: $swapped"
  if {!$swapped} break
}
report_slack "After the swaps"

# Plain fillers only, of every threshold flavour, since a gap takes the flavour of its neighbours.
# Decap cells placed after routing can break spacing to the wires.
set fillers {}
foreach tag $vt_tags { lappend fillers FILLERxp5_ASAP7_75t_$tag FILLER_ASAP7_75t_$tag }
filler_placement $fillers
global_connect
check_placement -verbose

# SLVT share of the standard cells
set cells 0
set slvt 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [regexp {^(TAPCELL|FILLER)} [$master getName]]} continue
  incr cells
  if {[string match *_ASAP7_75t_SL [$master getName]]} { incr slvt }
}

# Reports
set summary [open $report_dir/8_fill_summary.txt w]
puts $summary [format "cells: %d, SLVT %d (%.1f%%)" $cells $slvt [expr {100.0 * $slvt / $cells}]]
foreach {label corner side} {setup ss max hold ss min setup ff max hold ff min} {
  set scene [sta::find_scene $corner]
  puts $summary [format "%s WNS at %s: %.1f ps, TNS %.1f ps" $label [string toupper $corner] \
    [sta::time_sta_ui [sta::worst_slack_scene $scene $side]] [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene $side]]]
}
close $summary
report_design_area
write_db $flow_dir/8_fill.odb
