# Abstract and netlists of the routed block

set_thread_count 4
read_db $::env(VIEWS_DB).odb
set block [ord::get_db_block]
set top [$block getName]
set lef $::env(VIEWS_DIR)/lef/$top.lef

# Abstract: each occupied layer blocked whole over the block
write_abstract_lef -bloat_occupied_layers $lef

# Layers that signal wires use
set signal_layers {}
set decoder [odb::dbWireDecoder]
set segments [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT]
foreach net [$block getNets] {
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  $decoder begin $wire
  for {set op [$decoder next]} {$op != $odb::dbWireDecoder_END_DECODE} {set op [$decoder next]} {
    if {$op in $segments} { dict set signal_layers [[$decoder getLayer] getName] 1 }
  }
}

# Supply pin shapes, by layer
set pin_boxes {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND}} continue
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      dict lappend pin_boxes [[$box getTechLayer] getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
}

# Layers with grid shapes outside the supply pins
proc inside_pin {rect boxes} {
  lassign $rect x0 y0 x1 y1
  foreach box $boxes {
    lassign $box bx0 by0 bx1 by1
    if {$x0 >= $bx0 && $y0 >= $by0 && $x1 <= $bx1 && $y1 <= $by1} { return 1 }
  }
  return 0
}
set covered {}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach shape [$swire getWires] {
      if {[$shape isVia]} continue
      set layer [[$shape getTechLayer] getName]
      set boxes [expr {[dict exists $pin_boxes $layer] ? [dict get $pin_boxes $layer] : {}}]
      set rect [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      if {![inside_pin $rect $boxes]} { dict set covered $layer 1 }
    }
  }
}

# Layers of the cells' and macros' own shapes
set masters {}
foreach inst [$block getInsts] { dict set masters [$inst getMaster] 1 }
proc cover_layer {box} {
  set layer [$box getTechLayer]
  if {$layer ne "NULL"} { dict set ::covered [$layer getName] 1 }
}
foreach master [dict keys $masters] {
  foreach box [$master getObstructions] { cover_layer $box }
  foreach mterm [$master getMTerms] {
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] { cover_layer $box }
    }
  }
}

# Open the obstruction of a layer that holds supply pins and nothing else, so that the top's grid can land on them
set open_layers {}
dict for {layer boxes} $pin_boxes {
  if {![dict exists $signal_layers $layer] && ![dict exists $covered $layer]} { lappend open_layers $layer }
}
set file [open $lef]
set lines [split [read $file] "\n"]
close $file
set kept {}
set obstructed {}
set in_obstruction 0
set dropping 0
foreach line $lines {
  if {[regexp {^\s*OBS\s*$} $line]} { set in_obstruction 1 }
  if {$in_obstruction && [regexp {^\s*END\s*$} $line]} { set in_obstruction 0 }
  if {$in_obstruction && [regexp {^\s*LAYER\s+(\S+)\s*;} $line -> layer]} {
    set dropping [expr {$layer in $open_layers}]
    if {!$dropping} { lappend obstructed $layer }
  }
  if {$in_obstruction && $dropping} continue
  lappend kept $line
}
set file [open $lef w]
puts -nonewline $file [join $kept "\n"]
close $file

# Report the abstract
puts "LEF: $lef"
puts "Obstructions on [join $obstructed { }]; open over supply pins only: [join $open_layers { }]"
puts "Signal wires on [join [lsort [dict keys $signal_layers]] { }]"

# Netlists: without filler and tap cells, and with supplies and every cell for LVS
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP}} { lappend physical [$master getName] }
  }
}
set netlist $::env(VIEWS_DIR)/netlist/$top.v
write_verilog -remove_cells $physical $netlist
puts "Netlist: $netlist, without [llength $physical] filler and tap masters"
set netlist_pg $::env(VIEWS_DIR)/netlist/${top}_pg.v
write_verilog -include_pwr_gnd $netlist_pg
puts "Netlist: $netlist_pg, with supplies"
