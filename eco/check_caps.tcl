# ECO caps against the frozen database

# Read the settings: ECO_DB, ECO_FROZEN_DB, ECO_SPEF (one file, or "ss FILE ff FILE"), ECO_OUT (folder),
# ECO_LIB_DIR (unpacked Liberty, default build/flow/lib), ECO_MODES and ECO_CORNERS (default "func shift", "ss ff"),
# ECO_SDC_DIR (the level's constraints, default constraints/eco)
foreach name {ECO_DB ECO_FROZEN_DB ECO_SPEF ECO_OUT} {
  if {![info exists ::env($name)]} { error "caps: $name is not set" }
}
set out $::env(ECO_OUT)
file mkdir $out
set changed_max_share 0.03
set slvt_max_share 0.35
set insertion_max_ps 350

# Without a corner, run one session for each mode and corner, as several corners in one session mix clock arrivals
if {![info exists ::env(ECO_CORNER)]} {
  set modes [expr {[info exists ::env(ECO_MODES)] ? $::env(ECO_MODES) : "func shift"}]
  set corners [expr {[info exists ::env(ECO_CORNERS)] ? $::env(ECO_CORNERS) : "ss ff"}]
  set failed {}
  foreach mode $modes {
    foreach corner $corners {
      puts "caps: $::env(ECO_DB), mode $mode, corner $corner"
      if {[catch {exec env ECO_CORNER=$corner ECO_MODE=$mode openroad -no_init -no_splash -exit \
          [info script] >@ stdout 2>@ stderr} message]} {
        puts "caps: session $mode/$corner failed: $message"
        lappend failed $mode/$corner
      }
    }
  }
  if {[llength $failed]} {
    puts "FAIL: ECO caps at [join $failed {, }]"
    exit 1
  }
  puts "pass: ECO caps in every mode and corner"
  exit 0
}
set corner $::env(ECO_CORNER)
set mode $::env(ECO_MODE)
set ::env(FLOW_DIR) $out
source flow/config.tcl
if {[info exists ::env(ECO_LIB_DIR)]} { set lib_dir $::env(ECO_LIB_DIR) }
set sdc_dir [expr {[info exists ::env(ECO_SDC_DIR)] ? $::env(ECO_SDC_DIR) : "constraints/eco"}]
set sdc $sdc_dir/$mode.sdc
set spef $::env(ECO_SPEF)
if {[llength $spef] == 1} { set spef [list ss $spef ff $spef] }
foreach file [list $::env(ECO_DB) $::env(ECO_FROZEN_DB) $sdc [dict get $spef $corner]] {
  if {![file exists $file]} { error "caps: $file is missing" }
}
set report [open $out/caps_${mode}_$corner.txt w]
set failures 0
proc say {text} {
  puts $::report $text
  puts $text
}
proc judge {ok text} {
  if {$ok} { say "pass: $text" } else { say "FAIL: $text"; incr ::failures }
}

# Frozen database in a database of its own, the ECO's as the design
set frozen_db [odb::dbDatabase_create]
if {[catch {odb::read_db $frozen_db $::env(ECO_FROZEN_DB)} message]} { error "caps: $message" }
set frozen [[$frozen_db getChip] getBlock]
open_views $corner
read_db $::env(ECO_DB)
set block [ord::get_db_block]

# Sort instances: macro, physical (fill and taps), clock tree (drivers of clock nets), or standard cell
proc clock_drivers {block} {
  set drivers {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { dict set drivers [[$iterm getInst] getName] 1 }
    }
  }
  return $drivers
}
proc kind_of {inst tree} {
  set master [$inst getMaster]
  if {[$master isBlock]} { return macro }
  if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} { return physical }
  if {[dict exists $tree [$inst getName]]} { return tree }
  return cell
}
proc place_of {inst} { list [$inst getMaster] [$inst getOrient] {*}[$inst getLocation] }
proc pin_boxes {inst} {
  lmap iterm [$inst getITerms] { set box [$iterm getBBox]; list [[$iterm getMTerm] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax] }
}

# Structural caps, once: in the first session
set eco_tree [clock_drivers $block]
if {$mode eq "func" && $corner eq "ss"} {
  set frozen_tree [clock_drivers $frozen]
  set before {}
  set frozen_cells 0
  foreach inst [$frozen getInsts] {
    set kind [kind_of $inst $frozen_tree]
    if {$kind eq "physical"} continue
    if {$kind ne "macro"} { incr frozen_cells }
    dict set before [$inst getName] [list $kind [[$inst getMaster] getName] [$inst getOrient] {*}[$inst getLocation] \
      [expr {$kind eq "macro" ? [pin_boxes $inst] : ""}]]
  }
  set counts {added 0 moved 0 resized 0 vt 0 removed 0}
  set cells 0
  set slvt 0
  set tree_changed {}
  set macro_changed {}
  foreach inst [$block getInsts] {
    set kind [kind_of $inst $eco_tree]
    if {$kind eq "physical"} continue
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if {$kind ne "macro"} {
      incr cells
      if {[string match *_ASAP7_75t_SL $master]} { incr slvt }
    }
    if {![dict exists $before $name]} {
      dict incr counts added
      if {$kind eq "tree"} { lappend tree_changed "$name added" }
      continue
    }
    lassign [dict get $before $name] was_kind was_master was_orient was_x was_y was_pins
    dict unset before $name
    set moved [expr {[list $was_orient $was_x $was_y] ne [list [$inst getOrient] {*}[$inst getLocation]]}]
    if {$kind eq "macro" || $was_kind eq "macro"} {
      if {$was_master ne $master || $moved || $was_pins ne [pin_boxes $inst]} { lappend macro_changed $name }
      continue
    }
    if {$kind eq "tree" || $was_kind eq "tree"} {
      if {$was_kind ne $kind || $was_master ne $master || $moved} { lappend tree_changed $name }
    }
    if {$moved} { dict incr counts moved }
    set was_base [regsub {_ASAP7_75t_(L|R|SL)$} $was_master {}]
    set base [regsub {_ASAP7_75t_(L|R|SL)$} $master {}]
    if {$was_base ne $base} { dict incr counts resized } elseif {$was_master ne $master} { dict incr counts vt }
  }
  dict for {name entry} $before {
    if {[lindex $entry 0] eq "macro"} { lappend macro_changed "$name removed" }
    if {[lindex $entry 0] eq "tree"} { lappend tree_changed "$name removed" }
    dict incr counts removed
  }
  set changed [expr {[dict get $counts added] + [dict get $counts moved]}]
  set changed_max [expr {int($changed_max_share * $frozen_cells)}]
  say "frozen standard cells without fill and taps: $frozen_cells; ECO: $cells"
  say "edits against the frozen database: $counts"
  judge [expr {$changed <= $changed_max}] \
    [format "instances added or moved: %d, at most %d (3%% of %d)" $changed $changed_max $frozen_cells]
  judge [expr {$slvt <= $slvt_max_share * $cells}] \
    [format "SLVT: %d of %d cells (%.1f%%), at most 35%%" $slvt $cells [expr {100.0 * $slvt / $cells}]]
  judge [expr {![llength $tree_changed]}] \
    "clock tree cells unchanged ([dict size $frozen_tree] drivers of clock nets)[expr {[llength $tree_changed] ? ": [lrange $tree_changed 0 9]" : ""}]"
  judge [expr {![llength $macro_changed]}] \
    "macros' places and pins unchanged[expr {[llength $macro_changed] ? ": $macro_changed" : ""}]"

  # Block pins: the same shapes on the same ports
  set pins_changed {}
  foreach bterm [$frozen getBTerms] {
    set now [$block findBTerm [$bterm getName]]
    set was_boxes [lmap pin [$bterm getBPins] { lmap box [$pin getBoxes] { list [[$box getTechLayer] getName] [$box xMin] [$box yMin] } }]
    if {$now eq "NULL"} { lappend pins_changed [$bterm getName]; continue }
    set boxes [lmap pin [$now getBPins] { lmap box [$pin getBoxes] { list [[$box getTechLayer] getName] [$box xMin] [$box yMin] } }]
    if {$boxes ne $was_boxes} { lappend pins_changed [$bterm getName] }
  }
  judge [expr {![llength $pins_changed]}] "block pins unchanged ([llength [$frozen getBTerms]] ports)"
}

# Timing of the mode at the corner, from the extracted parasitics
set ::clock_tree_built 1
read_spef [dict get $spef $corner]
# The SDC comes after the parasitics: its port delays count from the register nearest the mean clock
# arrival, chosen when it is read; read before them, the choice missed sign-off's by 21 ps at FF.
read_sdc $sdc
set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
say [format "%s %s: setup WNS %.1f ps" $mode [string toupper $corner] $setup]
judge [expr {$hold >= 0}] [format "%s %s: hold WNS %.1f ps" $mode [string toupper $corner] $hold]

# Slew, capacitance and fanout, counted from the timer's report of violators
set electrical $out/electrical_${mode}_$corner.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $electrical
if {![file exists $electrical]} { error "caps: no report $electrical" }
set file [open $electrical]
set violations [regexp -all -line {\(VIOLATED\)$} [read $file]]
close $file
judge [expr {$violations == 0}] \
  "$mode [string toupper $corner]: $violations slew, capacitance and fanout violations ($electrical)"

# Clock insertion at SS: midpoint of early and late rise arrival at every clock sink, so the derates cancel
if {$corner eq "ss" && $mode eq "func"} {
  set worst 0.0
  set worst_pin ""
  set sinks 0
  set missing 0
  foreach pin [get_pins -hierarchical *] {
    if {[get_property $pin direction] ne "input"} continue
    set db_pin [sta::sta_to_db_pin $pin]
    if {$db_pin eq "NULL" || [$db_pin getNet] eq "NULL" || [[$db_pin getNet] getSigType] ne "CLOCK"} continue
    if {[dict exists $eco_tree [[$db_pin getInst] getName]]} continue
    set late [get_property $pin arrival_max_rise]
    set early [get_property $pin arrival_min_rise]
    if {$late eq "" || $early eq "" || abs($late) > 1e6} {
      incr missing
      continue
    }
    incr sinks
    set insertion [expr {($late + $early) / 2}]
    if {$insertion > $worst} {
      set worst $insertion
      set worst_pin [get_full_name $pin]
    }
  }
  judge [expr {$sinks > 0 && !$missing && $worst <= $insertion_max_ps}] \
    [format "clock insertion at SS: %.1f ps at %s over %d sinks (%d without arrival), at most %d ps" \
      $worst $worst_pin $sinks $missing $insertion_max_ps]
}

close $report
if {$failures} {
  puts "FAIL: $failures ECO caps, mode $mode, corner $corner"
  exit 1
}
puts "pass: ECO caps, mode $mode, corner $corner"
