# Compact: wide-metal spacing beside the clock trunks, after the last post-route ECO round.
# The trunks are routed 0.12 um wide on M4 and M5 and 0.16 um on M6 and M7 (flow/compact/cts.tcl). The LEF's
# spacing tables ask 0.072 um from such a wire. The detailed router keeps that spacing neither from the
# trunk's rule nor from the LEF: its own check reads a wide path of a net with a rule as if it were of default
# width, and so reported 0 violations where the sign-off's routing check, which reads the same shapes as
# rectangles, found 33 (third record build). With each wide path also written as a rectangle of the net's
# wire (a patch), the router's check sees them: on the third record build's final database it then gave 40
# markers beside the clk trunk, at the places of the sign-off's.
# One attempt of this stage, in a session of its own (a second detailed route in one session is unreliable,
# flow/eco.tcl):
# 1. read the input database (SPACE_IN, without suffix), and patch every wide path of each trunk;
# 2. check the router's rules in a box around each trunk, and collect the signal nets of the markers that
#    involve a trunk;
# 3. none: write the database as $flow_dir/space/8_eco.odb with its extracted parasitics, and the summary;
#    some: destroy those nets' wires, route them again on their guides, and write
#    $flow_dir/space/attempt.odb for the next attempt (make runs at most three).

source flow/config.tcl
open_views {ss ff}
set in $::env(SPACE_IN)
set out_dir $flow_dir/space
file mkdir $out_dir
read_db $in.odb
set block [ord::get_db_block]
set ::scan_en_free 1
set ::clock_tree_built 1
set tech [ord::get_db_tech]

# The trunk nets, by their routing rule
set trunk_rule [$block findNonDefaultRule clock_trunk]
if {$trunk_rule eq "NULL"} { error "no rule clock_trunk in $in.odb" }
set trunks [lmap net [$block getNets] { if {[$net getNonDefaultRule] ne $trunk_rule} continue; set net }]
if {![llength $trunks]} { error "no net carries the rule clock_trunk" }
set trunk_names [lmap net $trunks { $net getName }]
puts "Trunks: $trunk_names"

# Wide path segments of a wire (wider than the layer's default width), as {layer xlo ylo xhi yhi}. A path's
# points give its segments; a point without extension ends half a width beyond it.
proc wide_rects {wire} {
  set dec [odb::dbWireDecoder]
  $dec begin $wire
  set wide {}
  set layer NULL
  set width 0
  set prev {}
  while {1} {
    set op [$dec next]
    if {$op == $odb::dbWireDecoder_END_DECODE} break
    if {$op in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT $odb::dbWireDecoder_VWIRE]} {
      set layer [$dec getLayer]
      set width [$layer getWidth]
      set prev {}
    } elseif {$op == $odb::dbWireDecoder_RULE} {
      set width [[$dec getRule] getWidth]
    } elseif {$op == $odb::dbWireDecoder_POINT || $op == $odb::dbWireDecoder_POINT_EXT} {
      if {$op == $odb::dbWireDecoder_POINT} {
        lassign [$dec getPoint] x y
        set ext [expr {$width / 2}]
      } else {
        lassign [$dec getPoint_ext] x y ext
      }
      if {[llength $prev] && $width > [$layer getWidth]} {
        lassign $prev px py pext
        set half [expr {$width / 2}]
        if {$py == $y} {
          set lo_ext [expr {$px < $x ? $pext : $ext}]
          set hi_ext [expr {$px < $x ? $ext : $pext}]
          lappend wide [list [$layer getName] [expr {min($px, $x) - $lo_ext}] [expr {$y - $half}] [expr {max($px, $x) + $hi_ext}] [expr {$y + $half}]]
        } elseif {$px == $x} {
          set lo_ext [expr {$py < $y ? $pext : $ext}]
          set hi_ext [expr {$py < $y ? $ext : $pext}]
          lappend wide [list [$layer getName] [expr {$x - $half}] [expr {min($py, $y) - $lo_ext}] [expr {$x + $half}] [expr {max($py, $y) + $hi_ext}]]
        }
      }
      set prev [list $x $y $ext]
    } elseif {$op == $odb::dbWireDecoder_VIA || $op == $odb::dbWireDecoder_TECH_VIA} {
      # A via ends the segment; the path goes on from it on the via's other layer
      set layer [$dec getLayer]
      set width [$layer getWidth]
      set prev {}
    }
  }
  return [lsort -unique $wide]
}

# A wire's codes, layers, points and vias, without the patches' values (which Tcl cannot read back)
proc wire_signature {wire} {
  set dec [odb::dbWireDecoder]
  $dec begin $wire
  set codes {}
  while {1} {
    set op [$dec next]
    if {$op == $odb::dbWireDecoder_END_DECODE} break
    lappend codes $op
    if {$op == $odb::dbWireDecoder_POINT} { lappend codes {*}[$dec getPoint] }
    if {$op == $odb::dbWireDecoder_POINT_EXT} { lappend codes {*}[$dec getPoint_ext] }
    if {$op == $odb::dbWireDecoder_TECH_VIA} { lappend codes [[$dec getTechVia] getName] }
    if {$op == $odb::dbWireDecoder_VIA} { lappend codes [[$dec getVia] getName] }
    if {$op in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION]} { lappend codes [[$dec getLayer] getName] }
  }
  return $codes
}

# Patch every wide segment of a trunk. The wire's signature after patching is kept as a property of the net:
# if the wire still has it, its patches are in place and none is added; if the router has rewritten the wire,
# every wide segment is patched again (a segment that kept its patch then has two equal ones).
proc patch_trunk {net} {
  set wire [$net getWire]
  set kept [odb::dbStringProperty_find $net trunk_space_signature]
  if {$kept ne "NULL" && [$kept getValue] eq [wire_signature $wire]} { return 0 }
  set wide [wide_rects $wire]
  set enc [odb::dbWireEncoder]
  $enc append $wire
  foreach rect $wide {
    lassign $rect layer xlo ylo xhi yhi
    set cx [expr {($xlo + $xhi) / 2}]
    set cy [expr {($ylo + $yhi) / 2}]
    $enc newPath [$::tech findLayer $layer] ROUTED
    $enc addPoint $cx $cy
    $enc addRect [expr {$xlo - $cx}] [expr {$ylo - $cy}] [expr {$xhi - $cx}] [expr {$yhi - $cy}]
  }
  $enc end
  set signature [wire_signature [$net getWire]]
  if {$kept eq "NULL"} { odb::dbStringProperty_create $net trunk_space_signature $signature } else { $kept setValue $signature }
  return [llength $wide]
}
foreach net $trunks {
  set added [patch_trunk $net]
  puts "Trunk [$net getName]: [llength [wide_rects [$net getWire]]] wide segments, $added patches added"
}

# The router's check in a box 1 um around each trunk's wide segments; the signal nets beside a trunk in its markers
set_thread_count 8
set neighbours {}
set trunk_markers 0
set index 0
set margin [expr {[$block getDbUnitsPerMicron] * 1}]
foreach net $trunks {
  set wide [wide_rects [$net getWire]]
  if {![llength $wide]} continue
  set xlo [tcl::mathfunc::min {*}[lmap rect $wide { lindex $rect 1 }]]
  set ylo [tcl::mathfunc::min {*}[lmap rect $wide { lindex $rect 2 }]]
  set xhi [tcl::mathfunc::max {*}[lmap rect $wide { lindex $rect 3 }]]
  set yhi [tcl::mathfunc::max {*}[lmap rect $wide { lindex $rect 4 }]]
  set area [list [expr {$xlo - $margin}] [expr {$ylo - $margin}] [expr {$xhi + $margin}] [expr {$yhi + $margin}]]
  set report $report_dir/8_space_drc_[incr index].rpt
  drt::check_drc -box $area -output_file $report -marker_name trunk_space_$index
  set file [open $report]
  set text [read $file]
  close $file
  foreach line [split $text \n] {
    if {![regexp {^\s*srcs:(.*)$} $line -> sources]} continue
    set names [lmap source [split [string trim $sources]] { if {![regsub {^net:} $source {} name]} continue; set name }]
    if {![llength [lsearch -all -inline -exact $names [$net getName]]]} continue
    incr trunk_markers
    foreach name $names {
      if {$name in $trunk_names} continue
      set other [$block findNet $name]
      if {$other eq "NULL" || [$other getSigType] in {POWER GROUND}} continue
      dict set neighbours $name 1
    }
  }
}
puts "Markers beside the trunks: $trunk_markers, signal nets in them: [dict size $neighbours]"
set summary [open $report_dir/8_space_summary.txt a]
puts $summary "attempt on [file tail $in].odb: markers beside the trunks $trunk_markers, nets routed again [dict size $neighbours]"
close $summary
if {$trunk_markers && ![dict size $neighbours]} { error "markers beside the trunks with no signal net to route again" }

if {$trunk_markers} {
  # Route the neighbours again on their global-route guides; the trunks keep their wires and patches
  foreach name [dict keys $neighbours] {
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
  }
  set_routing_layers -signal $signal_layers -clock $clock_layers
  detailed_route -output_drc $report_dir/8_space_route_drc.rpt -verbose 1
  write_db $out_dir/attempt.odb
  puts "TRUNK SPACE: ROUTED AGAIN"
  exit 0
}

# Clean: the database first (extraction drops the router's patches), then the parasitics and the slack
write_db $out_dir/8_eco.odb
set_thread_count 4
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out_dir/8_eco.spef
foreach corner {ss ff} { read_spef -corner $corner $out_dir/8_eco.spef }
read_sdc $func_sdc
set summary [open $report_dir/8_space_summary.txt a]
foreach {label corner side} {setup ss max hold ss min setup ff max hold ff min} {
  set scene [sta::find_scene $corner]
  puts $summary [format "%s WNS at %s: %.1f ps, TNS %.1f ps" $label [string toupper $corner] \
    [sta::time_sta_ui [sta::worst_slack_scene $scene $side]] [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene $side]]]
}
close $summary
puts "TRUNK SPACE: CLEAN"
