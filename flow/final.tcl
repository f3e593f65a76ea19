# Final database, DEF, netlist, parasitics and GDS

source flow/config.tcl
open_views {ss ff}
read_db $flow_dir/8_fill.odb
set block [ord::get_db_block]
global_connect

# Database and DEF first: extraction drops the router's patches
write_db $flow_dir/6_final.odb
write_def $flow_dir/6_final.def

# Netlist without the physical cells
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} { lappend physical [$master getName] }
  }
}
write_verilog $flow_dir/6_final.v -remove_cells $physical

# Parasitics at the kit's one extraction corner
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $flow_dir/6_final.spef

# Timing in functional mode as sign-off reads it (scan_en held at 0), with the SPEF for each corner
set ::clock_tree_built 1
foreach corner {ss ff} { read_spef -corner $corner $flow_dir/6_final.spef }
# The SDC comes after the parasitics: its port delays count from the register nearest the mean clock
# arrival, chosen when it is read; read before them, the choice missed sign-off's by 21 ps at FF.
read_sdc $func_sdc
set summary [open $report_dir/6_final_summary.txt w]
foreach {label corner side} {setup ss max hold ss min setup ff max hold ff min} {
  set scene [sta::find_scene $corner]
  puts $summary [format "%s WNS at %s: %.1f ps, TNS %.1f ps" $label [string toupper $corner] \
    [sta::time_sta_ui [sta::worst_slack_scene $scene $side]] [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene $side]]]
}
close $summary
report_checks -path_delay max -group_path_count 10 -format end > $report_dir/6_final_worst.txt
report_checks -path_delay min -group_path_count 10 -format end >> $report_dir/6_final_worst.txt
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 > $report_dir/6_final_paths.txt

# GDS: the DEF merged with the cells' layouts; the fakeram macros have none and stay empty
set util_dir [file normalize $platform/../../util]
set lyt $flow_dir/klayout.lyt
exec python3 $util_dir/generate_klayout_tech.py --template $platform/KLayout/asap7.lyt --output $lyt \
  --lef-files $tech_lef {*}$cell_lefs {*}$macro_lefs --reference-dir $flow_dir
set cell_gds [lmap tag $vt_tags { string cat $platform/gds/asap7sc7p5t_28_${tag}_220121a.gds }]
set ::env(GDS_ALLOW_EMPTY) {fakeram.*}
exec klayout -zz -rd design_name=$top -rd in_def=$flow_dir/6_final.def -rd in_files=[join $cell_gds] \
  -rd seal_file= -rd out_file=$flow_dir/6_final.gds -rd tech_file=$lyt -rd layer_map= \
  -r $util_dir/def2stream.py >@ stdout 2>@ stderr
puts "GDS: $flow_dir/6_final.gds"
