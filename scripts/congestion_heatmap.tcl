# Global-route congestion heat map of a checkpoint, dumped as CSV with the macro boxes (run with openroad -gui, QT_QPA_PLATFORM=offscreen)
source flow/config.tcl
read_lef $tech_lef
foreach lef $cell_lefs { read_lef $lef }
foreach lef $macro_lefs { read_lef $lef }
read_db $::env(PICTURE_DB)
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 $layer_adjustment
global_route -start_incremental
global_route -end_incremental
gui::set_heatmap Routing rebuild
gui::dump_heatmap Routing $::env(PICTURE_DUMP)
set block [ord::get_db_block]
set out [open $::env(PICTURE_DUMP).macros w]
set die [$block getDieArea]
puts $out "die [ord::dbu_to_microns [$die xMin]] [ord::dbu_to_microns [$die yMin]] [ord::dbu_to_microns [$die xMax]] [ord::dbu_to_microns [$die yMax]]"
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { set b [$inst getBBox]; puts $out "macro [ord::dbu_to_microns [$b xMin]] [ord::dbu_to_microns [$b yMin]] [ord::dbu_to_microns [$b xMax]] [ord::dbu_to_microns [$b yMax]]" }
}
close $out
exit
