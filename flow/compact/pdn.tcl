# Compact power grid: the base's M8 and M9 mesh, rails and M5 straps, with the M5 pitch fitted to the
# compact core so that the first and last strap lie as near the core edges as in the released grid

source flow/config.tcl
open_views ss
read_db $flow_dir/2_floorplan.odb
set_wire_estimates
set block [ord::get_db_block]

# M5 straps: at most the base's 5.4 um pitch, the first and last 1.0 um inside the west and east core edges
set core [$block getCoreArea]
set core_width [ord::dbu_to_microns [$core dx]]
set edge_inset 1.0
set intervals [expr {int(ceil(($core_width - 2 * $edge_inset) / [dict get $m5_strap pitch]))}]
set pitch [expr {floor(1000 * ($core_width - 2 * $edge_inset) / $intervals) / 1000.0}]
dict set m5_strap pitch $pitch
dict set m5_strap offset $edge_inset
puts [format "M5 straps: %d at %.3f um pitch, last %.3f um inside the east edge" [expr {$intervals + 1}] $pitch \
  [expr {$core_width - $edge_inset - $intervals * $pitch}]]

# Supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# Standard cells: M1 and M2 rails, M5 straps to reach them, the mesh on M8 and M9 with the block pins
define_pdn_grid -name core -pins $supply_pin_layer
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M5 {*}[dict_args $m5_strap]
add_pdn_stripe -grid core -layer M8 {*}[dict_args $m8_strap]
add_pdn_stripe -grid core -layer M9 {*}[dict_args $m9_strap]
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}

# Via cut pitches that keep V6 and V8 arrays at the deck's spacing
add_pdn_connect -grid core -layers {M5 M8} -cut_pitch {0.078 0.078} -max_rows 6
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# Macros: M5 straps over their M4 supply pins, joined to the M8 mesh
define_pdn_grid -name macros -macro -cells $macro_masters -orient {R0 R180 MX MY} -halo {0.5 0.5 0.5 0.5}
add_pdn_stripe -grid macros -layer M5 {*}[dict_args $macro_m5_strap]
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M8} -cut_pitch {0.078 0.078} -max_rows 6

pdngen
check_power_grid -net VDD
check_power_grid -net VSS
write_db $flow_dir/3_pdn.odb
