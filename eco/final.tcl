# ECO's final database, DEF, netlist, parasitics and GDS

# Read the settings: ECO_IN_DB (last round's database), ECO_OUT (prefix of the final files)
foreach name {ECO_IN_DB ECO_OUT} {
  if {![info exists ::env($name)]} { error "final: $name is not set" }
}
set out $::env(ECO_OUT)
set ::env(FLOW_DIR) [file dirname $out]
source flow/config.tcl
if {![file exists $::env(ECO_IN_DB)]} { error "final: $::env(ECO_IN_DB) is missing" }
read_lef $tech_lef
foreach lef $cell_lefs { read_lef $lef }
foreach lef $macro_lefs { read_lef $lef }
read_db $::env(ECO_IN_DB)
global_connect

# Database and DEF first: extraction drops the router's patches
write_db ${out}.odb
write_def ${out}.def

# Netlist without the physical cells
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} { lappend physical [$master getName] }
  }
}
write_verilog ${out}.v -remove_cells $physical

# Parasitics at the kit's one extraction corner
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef ${out}.spef

# GDS: the DEF merged with the cells' layouts; the fakeram macros have none and stay empty
set util_dir [file normalize $platform/../../util]
set lyt [file dirname $out]/klayout.lyt
exec python3 $util_dir/generate_klayout_tech.py --template $platform/KLayout/asap7.lyt --output $lyt \
  --lef-files $tech_lef {*}$cell_lefs {*}$macro_lefs --reference-dir [file dirname $out]
set cell_gds [lmap tag $vt_tags { string cat $platform/gds/asap7sc7p5t_28_${tag}_220121a.gds }]
set ::env(GDS_ALLOW_EMPTY) {fakeram.*}
exec klayout -zz -rd design_name=$top -rd in_def=${out}.def -rd in_files=[join $cell_gds] \
  -rd seal_file= -rd out_file=${out}.gds -rd tech_file=$lyt -rd layer_map= \
  -r $util_dir/def2stream.py >@ stdout 2>@ stderr
puts "GDS: ${out}.gds"
