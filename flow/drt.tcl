# Detailed route on the global route's guides, and the routed parasitics

source flow/config.tcl
open_views {ss ff}
read_db $flow_dir/6_grt.odb
set block [ord::get_db_block]
set ::scan_en_free 1
set ::clock_tree_built 1
read_sdc $func_sdc

# Detailed routing is the long stage: it alone runs on 8 threads
set_thread_count 8
if {![grt::have_routes]} { error "6_grt.odb holds no global route" }

# Route M2 to M7; M1 only for pin access, as in global route
set_routing_layers -signal $signal_layers -clock $clock_layers
detailed_route \
  -output_drc $report_dir/7_drt_drc.rpt -drc_report_iter_step 10 -verbose 1
set_thread_count 4

# Antennas: the kit's technology LEF has no antenna rules, so the check must find nothing
check_antennas -report_file $report_dir/7_drt_antennas.txt

# Router violations left, from its report
set violations 0
if {[file exists $report_dir/7_drt_drc.rpt]} {
  set file [open $report_dir/7_drt_drc.rpt]
  set violations [regexp -all -line {^\s*violation type:} [read $file]]
  close $file
}
puts "Router violations: $violations"

# Database first: extraction drops the router's patches
write_db $flow_dir/7_drt.odb

# Extracted parasitics for the threshold swaps of the next stage, and the routed timing
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $flow_dir/7_drt.spef
foreach corner {ss ff} { read_spef -corner $corner $flow_dir/7_drt.spef }

# SLVT share of the standard cells
set cells 0
set slvt 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [string match TAPCELL* [$master getName]]} continue
  incr cells
  if {[string match *_ASAP7_75t_SL [$master getName]]} { incr slvt }
}

# Reports
set summary [open $report_dir/7_drt_summary.txt w]
puts $summary "router violations: $violations"
puts $summary [format "cells: %d, SLVT %d (%.1f%%)" $cells $slvt [expr {100.0 * $slvt / $cells}]]
foreach {label corner side} {setup ss max hold ss min setup ff max hold ff min} {
  set scene [sta::find_scene $corner]
  puts $summary [format "%s WNS at %s: %.1f ps, TNS %.1f ps" $label [string toupper $corner] \
    [sta::time_sta_ui [sta::worst_slack_scene $scene $side]] [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene $side]]]
}
close $summary
report_design_area
