# Pin order along each edge of the block

read_db $::env(PIN_ORDER_DB)
set block [ord::get_db_block]
set die [$block getDieArea]
set dbu_per_um [$block getDbUnitsPerMicron]

# Edges that a pin box touches
proc edges_of {box} {
  set edges {}
  if {[$box xMin] == [$::die xMin]} { lappend edges west }
  if {[$box xMax] == [$::die xMax]} { lappend edges east }
  if {[$box yMin] == [$::die yMin]} { lappend edges south }
  if {[$box yMax] == [$::die yMax]} { lappend edges north }
  return $edges
}

# Signal ports: edge, position along it, name, direction, layer, centre
set rows {}
set supplies {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    set layers [lsort -unique [lmap box [concat {*}[lmap bpin [$bterm getBPins] { $bpin getBoxes }]] { [$box getTechLayer] getName }]]
    lappend supplies "$name on [join $layers { }]"
    continue
  }
  set boxes [concat {*}[lmap bpin [$bterm getBPins] { $bpin getBoxes }]]
  if {[llength $boxes] != 1} { error "$name has [llength $boxes] pin shapes, not one" }
  set box [lindex $boxes 0]
  set edges [edges_of $box]
  if {[llength $edges] != 1} { error "$name touches [llength $edges] edges of the block: [join $edges { }]" }
  set edge [lindex $edges 0]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu_per_um}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu_per_um}]
  set along [expr {$edge in {west east} ? $y : $x}]
  lappend rows [list $edge $along $name [string tolower [$bterm getIoType]] [[$box getTechLayer] getName] $x $y]
}

# West and east from south to north, south and north from west to east
set file [open $::env(PIN_ORDER_CSV) w]
puts $file "edge,index,name,direction,layer,x_um,y_um"
foreach edge {west east south north} {
  set index 0
  foreach row [lsort -real -index 1 [lsearch -all -inline -index 0 $rows $edge]] {
    lassign $row - - name direction layer x y
    puts $file [join [list $edge [incr index] $name $direction $layer [format %.4f $x] [format %.4f $y]] ,]
  }
  puts [format "Edge %-5s %4d pins" $edge $index]
}
close $file
puts "Pins: [llength $rows] signal ports in $::env(PIN_ORDER_CSV)"
puts "Supply ports, not listed: [join $supplies {, }]"
if {![llength $rows]} { error "no signal ports" }
