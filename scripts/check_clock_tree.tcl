# Clock tree: insertion delay, skew and slew at SS, TT and FF

source flow/config.tcl
set insertion_limit_ps 350
set check_corners [expr {[info exists ::env(CHECK_CORNERS)] ? $::env(CHECK_CORNERS) : "ss tt ff"}]
set check_modes [expr {[info exists ::env(CHECK_MODES)] ? $::env(CHECK_MODES) : "func shift"}]

# Without a corner, run one session for each corner and mode, as several corners in one session mix clock latencies
if {![info exists ::env(CHECK_CORNER)]} {
  set failed {}
  foreach mode $check_modes {
    foreach corner $check_corners {
      puts "Clock tree of $::env(CHECK_DB), mode $mode, corner $corner"
      if {[catch {exec env CHECK_CORNER=$corner CHECK_MODE=$mode openroad -no_init -no_splash -exit \
          scripts/check_clock_tree.tcl >@ stdout 2>@ stderr}]} {
        lappend failed $mode/$corner
      }
    }
  }
  if {[llength $failed]} {
    puts "FAIL: clock tree at [join $failed {, }]"
    exit 1
  }
  puts "pass: clock tree in every mode and corner"
  exit 0
}
set corner $::env(CHECK_CORNER)
set mode $::env(CHECK_MODE)
set failures 0
proc fail {message} {
  puts "FAIL: $message"
  incr ::failures
}

# Record the clock-path slew limits that the SDC sets
set clock_slew_limits {}
rename set_max_transition sdc_set_max_transition
proc set_max_transition {args} {
  if {[lsearch -exact $args -clock_path] >= 0} {
    set words [lsearch -all -inline -not -regexp $args {^-(clock_path|data_path|rise|fall)$}]
    lassign $words value objects
    foreach clock [get_clocks -quiet $objects] {
      set name [get_name $clock]
      if {![dict exists $::clock_slew_limits $name] || $value < [dict get $::clock_slew_limits $name]} {
        dict set ::clock_slew_limits $name $value
      }
    }
  }
  sdc_set_max_transition {*}$args
}

# Design, one corner, the mode's constraints with the tree built
open_views $corner
read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set ::clock_tree_built 1
read_sdc [expr {[info exists ::env(CHECK_SDC_DIR)] ? $::env(CHECK_SDC_DIR) : "constraints"}]/$mode.sdc
set_wire_estimates
set_wire_rc -clock -layer M5

# Parasitics: extracted once routed, else from the global route or the placement
set routed 0
foreach net [$block getNets] {
  if {[$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
if {$routed} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  set spef [file join [pwd] build/check_clock_tree_[pid].spef]
  write_spef $spef
  read_spef $spef
  file delete $spef
  puts "parasitics: extracted"
} elseif {[grt::have_routes]} {
  estimate_parasitics -global_routing
  puts "parasitics: global route estimate"
} else {
  estimate_parasitics -placement
  puts "parasitics: placement estimate, clock wires on M5"
}
report_worst_slack -max > /dev/null

# Walk each clock from its port: tree cells, gates and sinks
proc walk {net clock} {
  foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
    set cell [get_cells -of_objects $pin]
    lappend ::tree_pins($clock) $pin
    if {[get_property $cell is_macro] || [get_property $cell is_memory]} {
      lappend ::sinks($clock,sram) $pin
    } elseif {[get_property $cell is_clock_gate]} {
      lappend ::sinks($clock,gate) $pin
      walk_outputs $cell $clock
    } elseif {[get_property $cell is_buffer] || [get_property $cell is_inverter]} {
      walk_outputs $cell $clock
    } elseif {[get_property $pin is_register_clock]} {
      lappend ::sinks($clock,flop) $pin
    } else {
      lappend ::sinks($clock,other) $pin
    }
  }
}
proc walk_outputs {cell clock} {
  foreach pin [get_pins -of_objects $cell -filter "direction == output"] {
    if {[[sta::sta_to_db_pin $pin] getNet] eq "NULL"} continue
    set net [get_nets -of_objects $pin]
    lappend ::tree_pins($clock) $pin
    walk $net $clock
  }
}

# Insertion statistics of a pin list, in ps: count, min, mean, max, and the pins without an arrival.
# Insertion is the midpoint of the early and late rise arrival, so the 5% derates of the SDC cancel.
proc statistics {pins} {
  set values {}
  set missing 0
  foreach pin $pins {
    set late [get_property $pin arrival_max_rise]
    set early [get_property $pin arrival_min_rise]
    if {$late eq "" || $early eq "" || abs($late) > 1e6 || abs($early) > 1e6} {
      incr missing
      continue
    }
    lappend values [expr {($late + $early) / 2}]
  }
  if {![llength $values]} { return [list 0 0 0 0 $missing] }
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  return [list [llength $values] [tcl::mathfunc::min {*}$values] $mean [tcl::mathfunc::max {*}$values] $missing]
}

# Insertion and skew for each clock
foreach clock [get_clocks *] {
  set name [get_name $clock]
  set port [get_full_name [lindex [get_property $clock sources] 0]]
  set net [get_nets [[[$block findBTerm $port] getNet] getName]]
  set tree_pins($name) {}
  foreach kind {flop gate sram other} { set sinks($name,$kind) {} }
  walk $net $name
  puts "$name: [llength $tree_pins($name)] tree pins"
  foreach kind {flop gate sram} label {registers "clock gates" "SRAM clock pins"} {
    lassign [statistics $sinks($name,$kind)] count low mean high missing
    if {!$count && !$missing} continue
    puts [format "  %-16s %5d sinks, insertion min %6.1f mean %6.1f max %6.1f ps, skew %5.1f ps" \
      $label $count $low $mean $high [expr {$high - $low}]]
    if {$kind eq "flop"} { set register_mean $mean }
    if {$kind eq "sram" && [info exists register_mean]} {
      puts [format "  SRAM mean %.1f ps from the register mean" [expr {$mean - $register_mean}]]
    }
    if {$missing} {
      set message "$name: $missing $label without a clock arrival in mode $mode"
      if {$mode eq "func"} { fail $message } else { puts "note: $message (gates held by case analysis)" }
    }
    if {$corner eq "ss" && $mode eq "func" && $high > $insertion_limit_ps} {
      fail [format "%s: %s insertion up to %.1f ps at SS, limit %d ps" $name $label $high $insertion_limit_ps]
    }
  }
  if {[llength $sinks($name,other)]} {
    puts "note: $name reaches [llength $sinks($name,other)] pins that are not clock pins"
  }
  unset -nocomplain register_mean

  # Slew at every pin of the tree
  set worst 0.0
  set worst_pin ""
  set over 0
  set limit [expr {[dict exists $clock_slew_limits $name] ? [dict get $clock_slew_limits $name] : ""}]
  foreach pin $tree_pins($name) {
    set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
    if {$slew > $worst} {
      set worst $slew
      set worst_pin [get_full_name $pin]
    }
    if {$limit ne "" && $slew > $limit} { incr over }
  }
  puts [format "  worst slew in the tree %.1f ps at %s" $worst $worst_pin]
  if {$limit ne ""} {
    if {$over} {
      fail [format "%s: %d tree pins over the clock-path slew limit of %s ps, worst %.1f ps" $name $over $limit $worst]
    } else {
      puts [format "  every tree pin within the clock-path slew limit of %s ps" $limit]
    }
  }
}

if {$failures} {
  puts "FAIL: $failures clock tree checks, mode $mode, corner $corner"
  exit 1
}
puts "pass: clock tree, mode $mode, corner $corner"
