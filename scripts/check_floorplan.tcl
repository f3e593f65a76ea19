# Floorplan and scan targets on a floorplan, placed or final database. The floorplan is the released one,
# or the compact derivative's where its settings (FLOW_SETTINGS, flow/compact/settings.tcl) say so.

source flow/config.tcl
if {![info exists floorplan_kind]} { set floorplan_kind released }
puts "floorplan: $floorplan_kind"
read_lef $tech_lef
foreach lef $cell_lefs { read_lef $lef }
foreach lef $macro_lefs { read_lef $lef }
read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set failures 0
proc um {dbu} { return [ord::dbu_to_microns $dbu] }
proc check {condition message} {
  if {[uplevel 1 [list expr $condition]]} {
    puts "pass: $message"
  } else {
    puts "FAIL: $message"
    incr ::failures
  }
}
set core [$block getCoreArea]
set core_width [um [$core dx]]
set core_height [um [$core dy]]

# Outline
set ratio [expr {$core_height / $core_width}]
check {abs($ratio - $aspect_ratio) <= 0.005 * $aspect_ratio} [format "core %.2f x %.2f um, height/width %.3f, target %.2f" $core_width $core_height $ratio $aspect_ratio]
set die [$block getDieArea]
set die_area [expr {[um [$die dx]] * [um [$die dy]]}]
if {[info exists die_area_max]} {
  check {$die_area <= $die_area_max} [format "die %.1f um2, at most %.1f um2" $die_area $die_area_max]
}

# Utilization: macros and cells, flops counted as scan flops
set placed 0
set macro_area 0.0
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[regexp {^DFFHQNx([123])_ASAP7_75t_(\w+)$} $name -> drive vt]} { set master [[ord::get_db] findMaster SDFHx${drive}_ASAP7_75t_$vt] }
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} { set macro_area [expr {$macro_area + $area}]; continue }
  if {[string match SDFH* $name]} { set placed 1 }
  if {[regexp {^(TAPCELL|FILLER|DECAP)} $name]} continue
  set cell_area [expr {$cell_area + $area}]
}
set utilization [expr {($cell_area + $macro_area) / ($core_width * $core_height)}]
if {$placed} {
  # Repair adds buffers and upsizes after the floorplan was sized
  check {$utilization >= $target_utilization - 0.005 && $utilization <= $target_utilization + 0.10} \
    [format "utilization %.1f%%, from %.1f%% at the floorplan plus repair" [expr {100 * $utilization}] [expr {100 * $target_utilization}]]
} else {
  check {abs($utilization - $target_utilization) <= 0.005} \
    [format "utilization %.1f%% after the scan swap, target %.1f%%" [expr {100 * $utilization}] [expr {100 * $target_utilization}]]
}

# Macros by master, with boxes in core coordinates
proc macros_of {master_name} {
  set found {}
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} { lappend found [list [$inst getName] $inst] }
  }
  return [lmap pair [lsort -dictionary -index 0 $found] { lindex $pair 1 }]
}
proc box {inst} {
  set box [$inst getBBox]
  set core [$::block getCoreArea]
  return [list [um [expr {[$box xMin] - [$core xMin]}]] [um [expr {[$box yMin] - [$core yMin]}]] \
    [um [expr {[$box xMax] - [$core xMin]}]] [um [expr {[$box yMax] - [$core yMin]}]]]
}

# The side a macro's signal pins face, and where its address pins sit
proc pin_side {inst} {
  lassign [box $inst] x1 y1 x2 y2
  set xs {}
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} continue
    lappend xs [um [expr {[lindex [$iterm getAvgXY] 1] - [[$::block getCoreArea] xMin]}]]
  }
  set mean [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
  return [expr {abs($mean - $x1) < abs($mean - $x2) ? "west" : "east"}]
}
proc address_y {inst} {
  set core [$::block getCoreArea]
  return [um [expr {[lindex [[$inst findITerm addr_in\[0\]] getAvgXY] 2] - [$core yMin]}]]
}
set banks [macros_of fakeram_256x128]
set tags [macros_of fakeram7_128x64]
set caches [macros_of fakeram7_64x256]
check {[llength $banks] == 8 && [llength $tags] == 1 && [llength $caches] == 2} "8 banks, 1 tag macro, 2 counter-cache macros"

# Each macro flush with the core edge or at least 15 um from it
foreach inst [concat $banks $tags $caches] {
  lassign [box $inst] x1 y1 x2 y2
  set bad 0
  foreach gap [list $x1 $y1 [expr {$core_width - $x2}] [expr {$core_height - $y2}]] {
    if {$gap > 0.05 && $gap < $min_edge_gap - 0.01} { set bad 1 }
  }
  check {!$bad} "[$inst getName] flush with the core edges or $min_edge_gap um from them"
}

# Bank pairs: pins face the channel between them; address pins face the central channel
for {set quarter 0} {$quarter < 4} {incr quarter} {
  set west [lindex $banks $quarter]
  set east [lindex $banks [expr {$quarter + 4}]]
  lassign [box $west] wx1 wy1 wx2 wy2
  lassign [box $east] ex1 ey1 ex2 ey2
  check {[pin_side $west] eq "east" && [pin_side $east] eq "west"} "pair $quarter: pins of banks $quarter and [expr {$quarter + 4}] face each other"
  set want [expr {$quarter < 2 ? "MY R0" : "R180 MX"}]
  check {"[$west getOrient] [$east getOrient]" eq $want} "pair $quarter: banks in [$west getOrient] and [$east getOrient], want $want"
  check {$ex1 - $wx2 >= 15 - 0.01} [format "pair %d: channel %.2f um >= 15 um" $quarter [expr {$ex1 - $wx2}]]
}
lassign [box [lindex $banks 0]] bx1 bottom_y1 bx2 bottom_y2
lassign [box [lindex $banks 2]] tx1 top_y1 tx2 top_y2
check {$top_y1 - $bottom_y2 >= 25 - 0.01} [format "central channel %.2f um >= 25 um" [expr {$top_y1 - $bottom_y2}]]
set centre [expr {($bottom_y2 + $top_y1) / 2}]
foreach inst $banks {
  lassign [box $inst] x1 y1 x2 y2
  set facing [expr {abs([address_y $inst] - $centre) < min(abs($y1 - $centre), abs($y2 - $centre)) + 10}]
  check {$facing} "[$inst getName] address pins face the central channel"
}
set west_edge [tcl::mathfunc::min {*}[lmap inst $banks { lindex [box $inst] 0 }]]
check {$west_edge >= 15 - 0.01} [format "west strip %.2f um >= 15 um" $west_edge]

# Tag macro: west end of the central channel, pins east
lassign [box [lindex $tags 0]] gx1 gy1 gx2 gy2
check {$gy1 >= $bottom_y2 && $gy2 <= $top_y1 && $gx1 <= $west_edge + 0.01} "tag macro at the west end of the central channel"
check {[pin_side [lindex $tags 0]] eq "east" && [[lindex $tags 0] getOrient] eq "MY"} "tag macro in [[lindex $tags 0] getOrient], pins face [pin_side [lindex $tags 0]]"

set front 1e9
set cache_top 0
foreach inst $caches {
  lassign [box $inst] x1 y1 x2 y2
  set front [expr {min($front, $x1)}]
  set cache_top [expr {max($cache_top, $y2)}]
}
check {[tcl::mathfunc::min {*}[lmap inst $caches { lindex [box $inst] 1 }]] < 0.05} "counter cache at the south edge"
if {$floorplan_kind eq "compact"} {
  # Compact: CC1 flush east in R0 with pins west, CC0 in MY with pins east, both flush south, one shared
  # channel between them that is a placement blockage, and a band of at least the edge gap above them
  lassign [lsort -command {apply {{a b} { expr {[lindex [box $a] 0] < [lindex [box $b] 0] ? -1 : 1} }}} $caches] cache0 cache1
  lassign [box $cache0] ax1 ay1 ax2 ay2
  lassign [box $cache1] bx1 by1 bx2 by2
  check {abs($core_width - $bx2) < 0.05 && [$cache1 getOrient] eq "R0" && [pin_side $cache1] eq "west"} \
    "[$cache1 getName] flush east in [$cache1 getOrient] with pins [pin_side $cache1]"
  check {[$cache0 getOrient] eq "MY" && [pin_side $cache0] eq "east" && $ax2 < $bx1} \
    "[$cache0 getName] west of [$cache1 getName] in [$cache0 getOrient] with pins [pin_side $cache0]"
  check {$ay1 < 0.05 && $by1 < 0.05} "both counter-cache macros flush south"
  check {$bx1 - $ax2 >= $cache_channel - 0.05} [format "counter-cache channel %.2f um >= %.2f um" [expr {$bx1 - $ax2}] $cache_channel]
  set covered 0
  foreach blockage [$block getBlockages] {
    set b [$blockage getBBox]
    set c [$block getCoreArea]
    if {[um [expr {[$b xMin] - [$c xMin]}]] <= $ax2 + 0.05 && [um [expr {[$b xMax] - [$c xMin]}]] >= $bx1 - 0.05 &&
        [um [expr {[$b yMin] - [$c yMin]}]] <= 0.05 && [um [expr {[$b yMax] - [$c yMin]}]] >= $cache_top - 0.05} {
      set covered 1
    }
  }
  check {$covered} "a placement blockage covers the counter-cache channel"
  foreach inst [concat $banks $tags] {
    lassign [box $inst] x1 y1 x2 y2
    check {$y1 - $cache_top >= $min_edge_gap - 0.01 || $x2 <= $ax1 - $min_edge_gap + 0.01} \
      "[$inst getName] at least $min_edge_gap um from the counter cache"
  }
  # Placed: only the pins' own cells in the channel: buffers and inverters, and cells with a pin on the net of
  # a counter-cache macro pin
  if {$placed} {
    set inside {}
    set own 0
    foreach inst [$block getInsts] {
      set master [$inst getMaster]
      if {[$master isBlock] || [regexp {^(TAPCELL|FILLER|DECAP|BUF|INV|HB)} [$master getName]]} continue
      lassign [box $inst] x1 y1 x2 y2
      if {!($x2 > $ax2 + 0.01 && $x1 < $bx1 - 0.01 && $y1 < $cache_top - 0.01)} continue
      set on_pin 0
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
        foreach other [$net getITerms] {
          if {[[$other getInst] getMaster] in [list [$cache0 getMaster]]} { set on_pin 1 }
        }
      }
      if {$on_pin} { incr own; continue }
      lappend inside [$inst getName]
    }
    puts "counter-cache channel: $own gates on the macros' pin nets"
    check {[llength $inside] == 0} "no logic in the counter-cache channel but the pins' own cells ([llength $inside] other: [lrange $inside 0 4])"
  }
} else {
  # Released: flush east in the south-east corner, stacked, pins west, 25 um clear in front
  foreach inst $caches {
    check {abs($core_width - [lindex [box $inst] 2]) < 0.05 && [pin_side $inst] eq "west"} "[$inst getName] flush east with pins west"
  }
  lassign [lsort -real -index 1 [lmap inst $caches { box $inst }]] lower upper
  check {[lindex $upper 1] - [lindex $lower 3] >= $cache_gap - 0.05} [format "counter-cache macros %.2f um apart >= %.2f um" [expr {[lindex $upper 1] - [lindex $lower 3]}] $cache_gap]
  foreach inst [concat $banks $tags] {
    lassign [box $inst] x1 y1 x2 y2
    check {$y1 >= $cache_top || $x2 <= $front - 25 + 0.01} "[$inst getName] clear of the 25 um in front of the counter cache"
  }
}

# Pin sides
set die [$block getDieArea]
set wrong {}
foreach term [$block getBTerms] {
  set name [$term getName]
  if {[$term getSigType] in {POWER GROUND}} continue
  set box [$term getBBox]
  set x [um [expr {([$box xMin] + [$box xMax]) / 2}]]
  set y [um [expr {([$box yMin] + [$box yMax]) / 2}]]
  set side [expr {$x < 1 ? "west" : $x > [um [$die xMax]] - 1 ? "east" : $y < 1 ? "south" : $y > [um [$die yMax]] - 1 ? "north" : "inside"}]
  set want [expr {[string match req_* $name] || [string match rsp_* $name] ? "west" : [string match m_axi_* $name] ? "east" : "south"}]
  if {$side ne $want} { lappend wrong "$name ($side)" }
  if {$want eq "east" && $y - [um [$core yMin]] < $cache_top} { lappend wrong "$name (beside the counter cache)" }
  if {$want eq "south" && $x - [um [$core xMin]] > $front} { lappend wrong "$name (below the counter cache)" }
  set layer [[lindex [[lindex [$term getBPins] 0] getBoxes] 0] getTechLayer]
  if {[$layer getRoutingLevel] > 7} { lappend wrong "$name (on [$layer getName])" }
}
check {[llength $wrong] == 0} "pins on their edges (packet west, NoC east beside logic, the rest south west of the counter cache, none north), M7 at most: [lrange $wrong 0 9]"

# Routing and supply layers of the flow
check {[lindex [split $signal_layers -] end] eq "M7" && [lindex [split $clock_layers -] end] eq "M7"} "signal and clock routing end at M7 ($signal_layers, $clock_layers)"
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  if {$net eq "NULL" && !$placed} continue
  check {$net ne "NULL"} "$net_name exists"
  if {$net eq "NULL"} continue
  set pin_layers [lsort -unique [lmap pin [[lindex [$net getBTerms] 0] getBPins] { [[lindex [$pin getBoxes] 0] getTechLayer] getName }]]
  check {$pin_layers eq $supply_pin_layer} "$net_name block pins on $pin_layers"
}

# Supply pins of every instance on their nets
set floating {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} { lappend floating "[$inst getName]/[[$iterm getMTerm] getName]" }
  }
}
check {[llength $floating] == 0 || !$placed && [$block findNet VDD] eq "NULL"} "supply pins on VDD and VSS ([llength $floating] not: [lrange $floating 0 4])"

# SLVT share of the standard cells, after repair
if {$placed} {
  set cells 0
  set slvt 0
  foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {[[$inst getMaster] isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} $name]} continue
    incr cells
    if {[string match *_ASAP7_75t_SL $name]} { incr slvt }
  }
  check {$slvt <= $slvt_share_max * $cells} [format "SLVT %d of %d cells (%.1f%%), at most %.0f%%" $slvt $cells [expr {100.0 * $slvt / $cells}] [expr {100 * $slvt_share_max}]]
}

# Chains, once the flops are scan flops
if {$placed} {
  source scripts/check_chains.tcl
}

puts "$failures failed"
if {$failures} { exit 1 }
