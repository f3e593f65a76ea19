# Timing outlook at the ECO's clock

# Read the settings: ECO_DB, ECO_SPEF (one file, or "ss FILE ff FILE"), ECO_MODE (func or shift), ECO_OUT
# (folder), ECO_LIB_DIR (unpacked Liberty, default build/flow/lib) and ECO_SDC_DIR (the level's constraints, default
# constraints/eco). Reports go to ECO_OUT, never to the flow's folder.
foreach name {ECO_DB ECO_SPEF ECO_MODE ECO_OUT} {
  if {![info exists ::env($name)]} { error "outlook: $name is not set" }
}
set out $::env(ECO_OUT)
file mkdir $out
set ::env(FLOW_DIR) $out
source flow/config.tcl
if {[info exists ::env(ECO_LIB_DIR)]} { set lib_dir $::env(ECO_LIB_DIR) }
set mode $::env(ECO_MODE)
set sdc_dir [expr {[info exists ::env(ECO_SDC_DIR)] ? $::env(ECO_SDC_DIR) : "constraints/eco"}]
set sdc $sdc_dir/$mode.sdc
foreach file [list $::env(ECO_DB) $sdc] {
  if {![file exists $file]} { error "outlook: $file is missing" }
}
set spef $::env(ECO_SPEF)
if {[llength $spef] == 1} { set spef [list ss $spef ff $spef] }
dict for {corner file} $spef {
  if {![file exists $file]} { error "outlook: $file is missing" }
}

# Load the extracted layout at SS and FF, timed as sign-off reads the mode
open_views {ss ff}
read_db $::env(ECO_DB)
set block [ord::get_db_block]
set ::clock_tree_built 1
dict for {corner file} $spef { read_spef -corner $corner $file }
# The SDC comes after the parasitics: its port delays count from the register nearest the mean clock
# arrival, chosen when it is read; read before them, the choice missed sign-off's by 21 ps at FF.
read_sdc $sdc
puts "outlook: $::env(ECO_DB), mode $mode, [clock format [clock seconds] -format %H:%M:%S]"

# Name the unit of a pin: the first part of its instance name, or port
proc unit_of {pin {depth 1}} {
  if {[get_property $pin is_port]} { return port }
  set name [get_full_name [get_cells -of_objects $pin]]
  set parts [split $name .]
  if {[llength $parts] == 1} { return top }
  return [join [lrange $parts 0 [expr {min($depth, [llength $parts] - 1) - 1}]] .]
}

# Read a pin's instance master, or an empty string for a port
proc master_of {pin} {
  if {[get_property $pin is_port]} { return "" }
  return [[[sta::sta_to_db_inst [get_cells -of_objects $pin]] getMaster] getName]
}
proc on_macro {pin} { string match fakeram* [master_of $pin] }
proc is_clock_pin {pin} {
  set db_pin [sta::sta_to_db_pin $pin]
  if {$db_pin eq "NULL"} { return 0 }
  set net [$db_pin getNet]
  return [expr {$net ne "NULL" && [$net getSigType] eq "CLOCK"}]
}

# Sort a path: tag to bank, hash, macro output, macro input, port, or register to register
proc path_kind {start end} {
  set from [expr {[get_property $start is_port] ? "" : [get_full_name [get_cells -of_objects $start]]}]
  set to [expr {[get_property $end is_port] ? "" : [get_full_name [get_cells -of_objects $end]]}]
  if {[string match *u_tag_sram.u_macro $from] && [string match *g_bank*u_macro $to]} { return tag_to_bank }
  if {[string match *ghash* $from] && [string match *ghash* $to]} { return hash_loop }
  if {[on_macro $start]} { return macro_output }
  if {[on_macro $end]} { return macro_input }
  if {[get_property $start is_port] || [get_property $end is_port]} { return port }
  return reg_to_reg
}

# Clock pin of a path's start instance, or none for a port
proc start_clock_pin {start} {
  if {[get_property $start is_port]} { return "" }
  foreach pin [get_pins -of_objects [get_cells -of_objects $start]] {
    if {[get_property $pin direction] eq "input" && [is_clock_pin $pin]} { return $pin }
  }
  return ""
}

# Read a path while it lives: a pin query frees the paths. The points begin at the start's output pin or the input port.
proc path_raw {end} {
  set points [lmap point [get_property $end points] { list [get_property $point pin] [get_property $point arrival] }]
  return [list [get_property $end slack] [get_property $end startpoint] [get_property $end endpoint] \
    [sta::time_sta_ui [$end margin]] [sta::time_sta_ui [$end target_clk_delay]] $points]
}

# Split a path's arrival (ps): launch clock, register or macro access, cells, wires
proc path_parts {raw} {
  lassign $raw slack start end margin capture points
  lassign [lindex $points 0] last_pin first
  set clock_pin [start_clock_pin $start]
  set launch [expr {$clock_pin eq "" ? $first : [get_property $clock_pin arrival_max_rise]}]
  set access [expr {$first - $launch}]
  set cells 0.0
  set wires 0.0
  set count 0
  set last_arrival $first
  foreach point [lrange $points 1 end] {
    lassign $point pin arrival
    set delay [expr {$arrival - $last_arrival}]
    if {![get_property $pin is_port] && ![get_property $last_pin is_port]
        && [get_full_name [get_cells -of_objects $pin]] eq [get_full_name [get_cells -of_objects $last_pin]]} {
      set cells [expr {$cells + $delay}]
      incr count
    } else {
      set wires [expr {$wires + $delay}]
    }
    set last_pin $pin
    set last_arrival $arrival
  }
  return [list $launch $access $cells $count $wires $margin $capture]
}

# Print a path's make-up
proc say_path {label raw} {
  lassign $raw slack start end
  lassign [path_parts $raw] launch access cell_delay count wires margin capture
  say [format "  %-14s slack %6.1f: %s -> %s" $label $slack [get_full_name $start] [get_full_name $end]]
  say [format "    launch clock %.1f, access %.1f, %d cells %.1f, wires %.1f, setup %.1f, capture clock %.1f" \
    $launch $access $count $cell_delay $wires $margin $capture]
}

# Read a dictionary entry, or a default where it is absent
proc entry {values key default} {
  if {[dict exists $values $key]} { return [dict get $values $key] }
  return $default
}

# Collect failing endpoints of one corner and side, worst path each
proc failing {corner side} {
  return [find_timing_paths -path_delay $side -group_path_count 1000000 -endpoint_path_count 1 -slack_max 0 \
    -scenes [sta::find_scene $corner]]
}

set summary [open $out/outlook_$mode.txt w]
set table [open $out/outlook_${mode}_endpoints.tsv w]
puts $table "corner\tcheck\tslack_ps\tunit\tsubunit\tkind\tstartpoint\tendpoint"
proc say {text} {
  puts $::summary $text
  puts $text
}
say "mode $mode, database $::env(ECO_DB)"

foreach corner {ss ff} {
  foreach side {max min} {
    set check [expr {$side eq "max" ? "setup" : "hold"}]
    set scene [sta::find_scene $corner]
    set wns [sta::time_sta_ui [sta::worst_slack_scene $scene $side]]
    set tns [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene $side]]
    set ends [failing $corner $side]
    say [format "%s %s: WNS %.1f ps, TNS %.1f ps, %d failing endpoints" [string toupper $corner] $check $wns $tns [llength $ends]]
    if {![llength $ends]} continue

    # Failing endpoints by unit
    set units {}
    set cells {}
    set kinds {}
    set worst_by_kind {}
    set worst_raws [lmap end [lrange $ends 0 9] { path_raw $end }]
    foreach end $ends {
      set slack [get_property $end slack]
      set endpoint [get_property $end endpoint]
      set startpoint [get_property $end startpoint]
      set unit [unit_of $endpoint]
      set subunit [unit_of $endpoint 2]
      set kind [path_kind $startpoint $endpoint]
      dict set units $unit count [expr {[entry [entry $units $unit {}] count 0] + 1}]
      dict set units $unit wns [expr {min([entry [entry $units $unit {}] wns 0.0], $slack)}]
      dict set units $unit tns [expr {[entry [entry $units $unit {}] tns 0.0] + $slack}]
      dict set kinds $kind [expr {[entry $kinds $kind 0] + 1}]
      if {![dict exists $worst_by_kind $kind]} { dict set worst_by_kind $kind [path_raw $end] }
      puts $table [join [list [string toupper $corner] $check [format %.1f $slack] $unit $subunit $kind \
        [get_full_name $startpoint] [get_full_name $endpoint]] \t]

      # Cells on the data path, clock tree left out
      if {$side eq "max"} {
        foreach pin [[$end path] pins] {
          if {[get_property $pin is_port] || [get_property $pin direction] ne "output" || [is_clock_pin $pin]} continue
          dict set cells [get_full_name [get_cells -of_objects $pin]] [master_of $pin]
        }
      }
    }
    foreach unit [lsort [dict keys $units]] {
      say [format "  unit %-12s %6d endpoints, WNS %7.1f ps, TNS %10.1f ps" $unit \
        [dict get $units $unit count] [dict get $units $unit wns] [dict get $units $unit tns]]
    }
    dict for {kind count} $kinds { say [format "  kind %-14s %6d endpoints" $kind $count] }

    # Cells on failing paths and their flavours
    if {$side eq "max"} {
      set flavours {}
      set macros 0
      dict for {name master} $cells {
        if {[string match fakeram* $master]} { incr macros; continue }
        regexp {_ASAP7_75t_(\w+)$} $master -> flavour
        dict incr flavours $flavour
      }
      set logic [expr {[dict size $cells] - $macros}]
      say [format "  cells on failing paths: %d (SLVT %d, LVT %d, RVT %d), macros %d" $logic \
        [entry $flavours SL 0] [entry $flavours L 0] [entry $flavours R 0] $macros]

      # Make-up of the ten worst paths and of the worst of each kind (ps)
      foreach raw $worst_raws { say_path worst $raw }
      dict for {kind raw} $worst_by_kind { say_path $kind $raw }
    }
  }
}

# Paths that pipelining cannot remove, failing or not: tag macro to bank macros, and the hash accumulator
set tag [get_cells -hierarchical *u_tag_sram.u_macro]
set banks [get_cells -hierarchical *g_bank*u_macro]
set hash [get_cells -hierarchical u_seq.u_ghash.*]
set digest [get_cells -hierarchical u_seq.ghash_digest*]
foreach {label from to} [list tag_to_bank $tag $banks hash_loop $hash $digest] {
  if {![llength $from] || ![llength $to]} { error "outlook: no cells for $label" }
  foreach corner {ss} {
    set ends [find_timing_paths -path_delay max -from $from -to $to -group_path_count 1 -scenes [sta::find_scene $corner]]
    if {![llength $ends]} {
      # Shift holds every scan mux on its scan input, which cuts these paths
      if {$mode eq "func"} { error "outlook: no $label path" }
      say "  $label: no path in mode $mode"
      continue
    }
    say_path "$label [string toupper $corner]" [path_raw [lindex $ends 0]]
  }
}

# SLVT share of the standard cells
set total 0
set slvt 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} continue
  incr total
  if {[string match *_ASAP7_75t_SL [$master getName]]} { incr slvt }
}
say [format "standard cells %d, SLVT %d (%.1f%%)" $total $slvt [expr {100.0 * $slvt / $total}]]
close $table
close $summary
puts "outlook: done [clock format [clock seconds] -format %H:%M:%S]"
