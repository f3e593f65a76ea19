# Global route: signal on M2 to M7, clocks on M4 to M7, then repair on the routed estimate

source flow/config.tcl
open_views {ss ff}
read_db $flow_dir/5_cts.odb
set ::scan_en_free 1
set ::clock_tree_built 1
read_sdc $func_sdc
set_wire_estimates
set block [ord::get_db_block]
set slvt_cells *_ASAP7_75t_SL
set_dont_use [concat $dont_use $slvt_cells]

# Route settings (the capacity adjustment, layer_adjustment, is in flow/config.tcl). M1 holds the cell pins
# and is left to pin access.
set hold_margin_ps 10
set congestion_report $report_dir/6_grt_congestion.rpt

# Overflow after a routing pass, from the congestion report that the router writes only when it has some
proc overflow_markers {report} {
  if {![file exists $report] || [file size $report] == 0} { return 0 }
  set file [open $report]
  set markers [regexp -all -nocase -line {violation} [read $file]]
  close $file
  return [expr {max($markers, 1)}]
}

# First route; congestion is allowed so that its map is written, and checked below
set_global_routing_layer_adjustment M2-M7 $layer_adjustment
file delete $congestion_report
pin_access
global_route -congestion_iterations 100 -congestion_report_file $congestion_report -allow_congestion -verbose
catch {gui::dump_heatmap Routing $report_dir/6_grt_congestion.csv}
set first_overflow [overflow_markers $congestion_report]
puts "Overflow markers after the first route: $first_overflow"
if {$first_overflow} {
  write_db $flow_dir/6_grt_overflow.odb
  error "global route overflows ($first_overflow markers in $congestion_report): read the map, fix the cause"
}

# Timing on the routed estimate
estimate_parasitics -global_routing
puts "After global route"
report_worst_slack -max
report_worst_slack -min

# Slew, capacitance and fanout, then the moved cells again. The first routed run read 352 pins over the
# 320 ps slew limit after extraction, up to 1.6 times what this estimate gave, so the repair aims 25% lower.
repair_design -slew_margin 25 -cap_margin 20
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $congestion_report
estimate_parasitics -global_routing

# Setup with LVT and RVT, then SLVT where that is not enough; hold at the fast corner with a margin
repair_timing -setup -setup_margin $setup_margin_ps -repair_tns 100
if {[sta::worst_slack_cmd max] < 0} {
  unset_dont_use $slvt_cells
  repair_timing -setup -setup_margin $setup_margin_ps -repair_tns 100
  set_dont_use $slvt_cells
}
repair_timing -hold -hold_margin $hold_margin_ps
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $congestion_report
check_placement -verbose
estimate_parasitics -global_routing
set final_overflow [overflow_markers $congestion_report]

# Antennas: the kit's technology LEF has no antenna rules, so the check must find nothing
check_antennas -report_file $report_dir/6_grt_antennas.txt

# SLVT share of the standard cells
set cells 0
set slvt 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [string match TAPCELL* [$master getName]]} continue
  incr cells
  if {[string match $slvt_cells [$master getName]]} { incr slvt }
}

# Reports
set summary [open $report_dir/6_grt_summary.txt w]
puts $summary [format "cells: %d, SLVT %d (%.1f%%)" $cells $slvt [expr {100.0 * $slvt / $cells}]]
puts $summary "overflow markers: $final_overflow"
foreach {label corner side} {setup ss max hold ss min setup ff max hold ff min} {
  set scene [sta::find_scene $corner]
  puts $summary [format "%s WNS at %s: %.1f ps, TNS %.1f ps" $label [string toupper $corner] \
    [sta::time_sta_ui [sta::worst_slack_scene $scene $side]] [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene $side]]]
}
close $summary
report_checks -path_delay max -group_path_count 10 -format end > $report_dir/6_grt_worst.txt
report_checks -path_delay min -group_path_count 10 -format end >> $report_dir/6_grt_worst.txt
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 > $report_dir/6_grt_paths.txt
report_design_area
if {$final_overflow} {
  write_db $flow_dir/6_grt_overflow.odb
  error "global route overflows after repair ($final_overflow markers in $congestion_report)"
}
write_db $flow_dir/6_grt.odb
