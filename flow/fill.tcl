# Filler cells in every free site of the rows

source flow/config.tcl
open_views ss
read_db $flow_dir/7_drt.odb

# Plain fillers only, of every threshold flavour, since a gap takes the flavour of its neighbours.
# Decap cells placed after routing can break spacing to the wires.
set fillers {}
foreach tag $vt_tags { lappend fillers FILLERxp5_ASAP7_75t_$tag FILLER_ASAP7_75t_$tag }
filler_placement $fillers
global_connect
check_placement -verbose
report_design_area
write_db $flow_dir/8_fill.odb
