# Repeat the placement stage's steps after global placement (flow/place.tcl from repair_design on), from a
# saved global-placement database, and dump every instance's orientation before and after optimize_mirroring
# and after a second call. Used to trace the orientation flips between builds (runs/closure.rst, the repeat).
# Run from a checkout: FLOW_DIR=<folder with lib/> MIRROR_IN=<4_place_global.odb> MIRROR_OUT=<prefix> openroad -exit scripts/place_repeat_tail.tcl
source flow/config.tcl
open_views ss
read_db $::env(MIRROR_IN)
set ::scan_en_free 1
read_sdc $func_sdc
set_wire_estimates
set slvt_cells *_ASAP7_75t_SL
set_dont_use [concat $dont_use $slvt_cells]
proc dump {path} {
  set out [open $path w]
  foreach inst [[ord::get_db_block] getInsts] { lassign [$inst getLocation] x y; puts $out "[$inst getName] [[$inst getMaster] getName] $x $y [$inst getOrient]" }
  close $out
}
estimate_parasitics -placement
repair_design
estimate_parasitics -placement
proc worst_slack_ps {} { return [sta::time_sta_ui [sta::worst_slack_cmd max]] }
repair_timing -setup -setup_margin $setup_margin_ps -repair_tns 100 -max_passes $repair_passes
unset_dont_use $slvt_cells
for {set round 0} {$round < $repair_rounds && [worst_slack_ps] < 0} {incr round} {
  set before [worst_slack_ps]
  repair_timing -setup -setup_margin $setup_margin_ps -repair_tns 100 -max_passes $repair_passes
  if {[worst_slack_ps] - $before < 1} break
}
detailed_placement
estimate_parasitics -placement
if {[worst_slack_ps] < 0} {
  repair_timing -setup -setup_margin $setup_margin_ps -repair_tns 100 -max_passes $repair_passes
  detailed_placement
}
dump $::env(MIRROR_OUT).before.txt
optimize_mirroring
dump $::env(MIRROR_OUT).after.txt
optimize_mirroring
dump $::env(MIRROR_OUT).again.txt
