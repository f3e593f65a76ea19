# Detailed route on the global route's guides

source flow/config.tcl
open_views ss
read_db $flow_dir/6_grt.odb
set block [ord::get_db_block]

# Detailed routing is the long stage: it alone runs on 8 threads
set_thread_count 8
if {![grt::have_routes]} { error "6_grt.odb holds no global route" }

# Route M2 to M7; M1 only for pin access, as in global route
set_routing_layers -signal $signal_layers -clock $clock_layers
detailed_route \
  -output_drc $report_dir/7_drt_drc.rpt -drc_report_iter_step 10 -verbose 1

# Antennas: the kit's technology LEF has no antenna rules, so the check must find nothing
check_antennas -report_file $report_dir/7_drt_antennas.txt

# Router violations left, from its report
set violations 0
if {[file exists $report_dir/7_drt_drc.rpt]} {
  set file [open $report_dir/7_drt_drc.rpt]
  set violations [regexp -all -line {^\s*violation type:} [read $file]]
  close $file
}
set summary [open $report_dir/7_drt_summary.txt w]
puts $summary "router violations: $violations"
close $summary
puts "Router violations: $violations"
report_design_area
write_db $flow_dir/7_drt.odb
