# Placement: scan swap, global placement, chains, repair, detailed placement

source flow/config.tcl
open_views ss
read_db $flow_dir/3_pdn.odb
set ::scan_en_free 1
read_sdc $func_sdc
set_wire_estimates
set slvt_cells *_ASAP7_75t_SL
set_dont_use [concat $dont_use $slvt_cells]

# Scan swap before placement, so that the scan flops are placed
source flow/scan_swap.tcl

# Port buffers; synthesis buffers go, and repair buffers again from the placement
remove_buffers
buffer_ports -buffer_cell BUFx2_ASAP7_75t_L

# Global placement, timing driven
global_placement -timing_driven -routability_driven -density $place_density
estimate_parasitics -placement
report_worst_slack -max
report_tns

# Chains by location
source flow/scan_stitch.tcl
write_db $flow_dir/4_place_global.odb

# Every endpoint constrained
check_setup -verbose -unconstrained_endpoints > $report_dir/4_place_check_setup.txt
if {[file size $report_dir/4_place_check_setup.txt] > 0} {
  error "check_setup found unconstrained endpoints or other faults: $report_dir/4_place_check_setup.txt"
}

# Slew, capacitance and fanout
estimate_parasitics -placement
repair_design
estimate_parasitics -placement
puts "After repair_design"
report_worst_slack -max

# Setup with LVT and RVT first, then SLVT where that is not enough.
# One call stops short on a design with thousands of failing endpoints; each further round starts where it stopped.
proc worst_slack_ps {} { return [sta::time_sta_ui [sta::worst_slack_cmd max]] }
repair_timing -setup -setup_margin $setup_margin_ps -repair_tns 100 -max_passes $repair_passes
unset_dont_use $slvt_cells
for {set round 0} {$round < $repair_rounds && [worst_slack_ps] < 0} {incr round} {
  set before [worst_slack_ps]
  repair_timing -setup -setup_margin $setup_margin_ps -repair_tns 100 -max_passes $repair_passes
  puts [format "Repair round %d: WNS %.1f -> %.1f ps" $round $before [worst_slack_ps]]
  if {[worst_slack_ps] - $before < 1} break
}

# Detailed placement, then repair what legalization moved
detailed_placement
estimate_parasitics -placement
if {[worst_slack_ps] < 0} {
  repair_timing -setup -setup_margin $setup_margin_ps -repair_tns 100 -max_passes $repair_passes
  detailed_placement
}
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement

# SLVT share of the standard cells
set block [ord::get_db_block]
set cells 0
set slvt 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [string match TAPCELL* [$master getName]]} continue
  incr cells
  if {[string match $slvt_cells [$master getName]]} { incr slvt }
}
set slvt_share [expr {double($slvt) / $cells}]

# Reports
set core [$block getCoreArea]
set core_area [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]
set placed_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set placed_area [expr {$placed_area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
}
set summary [open $report_dir/4_place_summary.txt w]
puts $summary [format "core: %.3f x %.3f um" [ord::dbu_to_microns [$core dx]] [ord::dbu_to_microns [$core dy]]]
puts $summary [format "utilization: %.1f%% (cells, taps and macros over the core)" [expr {100 * $placed_area / $core_area}]]
puts $summary [format "cells: %d, SLVT %d (%.1f%%)" $cells $slvt [expr {100 * $slvt_share}]]
puts $summary [format "setup WNS at SS: %.1f ps" [worst_slack_ps]]
puts $summary [format "setup TNS at SS: %.1f ps" [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
close $summary
report_checks -path_delay max -group_path_count 10 -format end > $report_dir/4_place_worst.txt
report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 1 > $report_dir/4_place_paths.txt
report_design_area

# Supply pins of the cells that repair added
global_connect
write_db $flow_dir/4_place.odb
