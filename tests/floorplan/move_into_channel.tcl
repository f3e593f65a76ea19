# Bad input for the compact floorplan check: a copy of a placed database with one logic cell, on no net of a
# counter-cache macro pin, moved into the middle of the counter-cache channel.
# Environment: BAD_IN (placed database), BAD_OUT (database to write)
read_db $::env(BAD_IN)
set block [ord::get_db_block]

# The two counter-cache macros, west one first
set caches {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram7_64x256"} { lappend caches [list [[$inst getBBox] xMin] $inst] }
}
if {[llength $caches] != 2} { error "expected 2 counter-cache macros, found [llength $caches]" }
lassign [lmap pair [lsort -integer -index 0 $caches] { lindex $pair 1 }] west east
set x [expr {([[$west getBBox] xMax] + [[$east getBBox] xMin]) / 2}]
set y [expr {([[$west getBBox] yMin] + [[$west getBBox] yMax]) / 2}]

# The first NAND2 whose nets are short (at most 8 pins) and reach no macro
foreach inst [$block getInsts] {
  if {![string match NAND2* [[$inst getMaster] getName]]} continue
  set on_macro 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    if {[llength [$net getITerms]] > 8} { set on_macro 1; break }
    foreach other [$net getITerms] { if {[[[$other getInst] getMaster] isBlock]} { set on_macro 1 } }
  }
  if {$on_macro} continue
  $inst setLocation $x $y
  puts "moved [$inst getName] to ([ord::dbu_to_microns $x], [ord::dbu_to_microns $y]) um"
  write_db $::env(BAD_OUT)
  exit 0
}
error "no NAND2 off the macros' nets"
