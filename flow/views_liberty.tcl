# Timing model of the routed block at one corner

source flow/config.tcl
set corner $::env(VIEWS_CORNER)
set views_dir $::env(VIEWS_DIR)

# Only this corner's Liberty: with several corners loaded, the fast model gets the slow clock-to-output
open_views $corner
read_db $::env(VIEWS_DB).odb

# The final stage's parasitics, then the functional constraints with the tree built. The SDC comes after
# the parasitics: its port delays count from the register nearest the mean clock arrival, chosen when it
# is read, and read before them that choice is made on unextracted timing.
read_spef $::env(VIEWS_DB).spef
set ::clock_tree_built 1
read_sdc $views_dir/work/func_model.sdc

set lib $views_dir/lib/${top}_$corner.lib
write_timing_model -library_name ${top}_$corner -cell_name $top $lib

# Report area, arcs and the clock insertion that the model gives
set file [open $lib]
set text [read $file]
close $file
regexp {\n\s*area\s*:\s*([0-9.]+)} $text -> area
set arcs [regexp -all {timing\(\)} $text]
puts [format "Liberty %s: %s, area %s um2, %d timing arcs" [string toupper $corner] $lib $area $arcs]
foreach clock [get_clocks *] {
  set name [get_name $clock]
  set start [string first "pin(\"$name\")" $text]
  set end [string first "\n    pin(" $text [expr {$start + 1}]]
  set group [string range $text $start $end]
  foreach side {min max} {
    set pattern [format {%s_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([0-9.]+)"\);\s*\}\s*cell_fall\(scalar\) \{\s*values\("([0-9.]+)"\)} $side]
    if {![regexp $pattern $group -> rise fall]} { error "no ${side}_clock_tree_path for $name in $lib" }
    puts [format "Clock %s at %s: %s insertion %.1f ps rising, %.1f ps falling" $name [string toupper $corner] $side $rise $fall]
  }
}
