# Filler cells in every free site of the rows

source flow/config.tcl
open_views ss
read_db $flow_dir/7_drt.odb

# Plain fillers only: decap cells placed after routing can break spacing to the wires
filler_placement {FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_L}
global_connect
check_placement -verbose
report_design_area
write_db $flow_dir/8_fill.odb
