# Timing ECO round 2 at 1.15 GHz: hold margin at FF by threshold swaps back
# Round 1's swaps to SLVT speed up short paths too: at FF, hold on 13 endpoints fell below the 1.10 GHz
# revision's worst (8.5 ps), to 2.1 ps. This round swaps SLVT cells on those hold paths back to a slower flavour
# (the flavour it had in the reference database, the 1.10 GHz revision, else LVT), and keeps a swap only while
# setup at SS stays at or above the setup margin. Cells keep their footprint, so nothing moves and no
# wire changes.

# Read the settings: ECO_IN_DB, ECO_IN_SPEF (one file, or "ss FILE ff FILE"), ECO_OUT (prefix of the round's
# files), ECO_REF_DB (the database whose flavours a cell may return to), ECO_SDC (functional constraints),
# ECO_LIB_DIR (unpacked Liberty, default build/flow/lib)
foreach name {ECO_IN_DB ECO_IN_SPEF ECO_OUT ECO_REF_DB ECO_SDC} {
  if {![info exists ::env($name)]} { error "round2: $name is not set" }
}
set out $::env(ECO_OUT)
file mkdir [file dirname $out]
set ::env(FLOW_DIR) [file dirname $out]
source flow/config.tcl
if {[info exists ::env(ECO_LIB_DIR)]} { set lib_dir $::env(ECO_LIB_DIR) }
set spef $::env(ECO_IN_SPEF)
if {[llength $spef] == 1} { set spef [list ss $spef ff $spef] }
foreach file [list $::env(ECO_IN_DB) $::env(ECO_REF_DB) $::env(ECO_SDC) {*}[dict values $spef]] {
  if {![file exists $file]} { error "round2: $file is missing" }
}
proc stamp {text} { puts "round2: $text, [clock format [clock seconds] -format %H:%M:%S]" }

# Targets: hold at FF at least the 1.10 GHz revision's worst; setup at SS at least round 1's margin
set hold_target_ps 8.5
set setup_keep_ps 5.0

# Flavour of each cell in the reference database
set ref_db [odb::dbDatabase_create]
if {[catch {odb::read_db $ref_db $::env(ECO_REF_DB)} message]} { error "round2: $message" }
set ref_master {}
foreach inst [[[$ref_db getChip] getBlock] getInsts] {
  dict set ref_master [$inst getName] [[$inst getMaster] getName]
}

# Previous round's database and parasitics; the SDC after the parasitics, as in round 1
open_views {ss ff}
read_db $::env(ECO_IN_DB)
set block [ord::get_db_block]
set ::clock_tree_built 1
dict for {corner file} $spef { read_spef -corner $corner $file }
read_sdc $::env(ECO_SDC)
stamp "read $::env(ECO_IN_DB)"

# Setup WNS at SS and hold WNS at SS and FF
proc figures {} {
  list [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene ss] max]] \
    [sta::time_sta_ui [sta::total_negative_slack_scene_cmd [sta::find_scene ss] max]] \
    [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene ss] min]] \
    [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene ff] min]]
}
set summary [open ${out}_summary.txt w]
proc report {label} {
  lassign [figures] wns tns ss_hold ff_hold
  set line [format "%s: SS setup WNS %.1f ps, TNS %.1f ps; hold WNS SS %.1f ps, FF %.1f ps" $label $wns $tns $ss_hold $ff_hold]
  puts $line
  puts $::summary $line
}
report "Start"

# Hold slack at FF of one endpoint's worst path, and that path
proc hold_path {endpoint} {
  lindex [find_timing_paths -path_delay min -to $endpoint -group_path_count 1 -scenes [sta::find_scene ff]] 0
}

# Data cells of a path that are SLVT and were slower in the reference: the cell, and the flavours to try, slowest
# first: the reference's, then LVT where that was RVT
proc candidates {path} {
  set found {}
  foreach pin [[$path path] pins] {
    if {[get_property $pin is_port] || [get_property $pin direction] ne "output"} continue
    set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    set master [[$inst getMaster] getName]
    set name [$inst getName]
    if {[regexp {^(SDF|DFF|ICG)} $master] || ![string match *_ASAP7_75t_SL $master]} continue
    if {![dict exists $::ref_master $name] || [dict get $::ref_master $name] eq $master} continue
    set base [regsub {_ASAP7_75t_SL$} $master {}]
    set flavours [list [dict get $::ref_master $name]]
    if {[lindex $flavours 0] eq "${base}_ASAP7_75t_R"} { lappend flavours ${base}_ASAP7_75t_L }
    lappend found [list $inst $flavours]
  }
  return $found
}

# Endpoints under the hold target at FF, worst first
set ends [find_timing_paths -path_delay min -group_path_count 100000 -endpoint_path_count 1 \
  -slack_max $hold_target_ps -scenes [sta::find_scene ff]]
set endpoints [lmap end $ends { get_property $end endpoint }]
puts "Endpoints under $hold_target_ps ps hold at FF: [llength $endpoints]"
puts $summary "Endpoints under $hold_target_ps ps hold at FF: [llength $endpoints]"

# Swap back, cell by cell, each swap kept only while setup at SS holds the margin
set kept 0
set tried 0
set short {}
foreach pin $endpoints {
  set path [hold_path $pin]
  if {[get_property $path slack] >= $hold_target_ps} continue
  foreach entry [candidates $path] {
    lassign $entry inst flavours
    set was [$inst getMaster]
    foreach flavour $flavours {
      incr tried
      $inst swapMaster [[ord::get_db] findMaster $flavour]
      if {[sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene ss] max]] >= $setup_keep_ps} break
      $inst swapMaster $was
    }
    if {[$inst getMaster] ne $was} { incr kept }
    if {[get_property [hold_path $pin] slack] >= $hold_target_ps} break
  }
  set slack [get_property [hold_path $pin] slack]
  if {$slack < $hold_target_ps} { lappend short [format "%s %.1f ps" [get_full_name $pin] $slack] }
}
puts $summary "Swaps back: $kept kept of $tried tried"
puts "Swaps back: $kept kept of $tried tried"
foreach line $short {
  puts $summary "Still under $hold_target_ps ps at FF: $line"
  puts "Still under $hold_target_ps ps at FF: $line"
}
report "After swaps back"
stamp "swaps done"

# Count the flavour changes against the round's input
set input_db [odb::dbDatabase_create]
odb::read_db $input_db $::env(ECO_IN_DB)
set changed 0
foreach inst [[[$input_db getChip] getBlock] getInsts] {
  set now [$block findInst [$inst getName]]
  if {$now eq "NULL"} { error "round2: [$inst getName] is missing" }
  if {[[$now getMaster] getName] ne [[$inst getMaster] getName]} { incr changed }
}
if {$changed != $kept} { error "round2: $changed cells changed flavour, $kept swaps kept" }
set line "Edits: vt $kept resized 0 added 0 moved 0 removed 0; nets routed again: 0"
puts $summary $line
puts $line

# Round's database, netlist and parasitics; the database first, as in round 1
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
report "Extracted"
set total 0
set slvt 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} continue
  incr total
  if {[string match *_ASAP7_75t_SL [$master getName]]} { incr slvt }
}
puts $summary [format "SLVT: %d of %d standard cells (%.1f%%)" $slvt $total [expr {100.0 * $slvt / $total}]]
close $summary
stamp "written ${out}.odb"
