# Power-grid trial: rebuild the grid on a routed database with settings from the environment,
# give each instance its workload power, and solve the static drop of each supply net.
# Environment: TRY_DB (database), TRY_POWER (table of instance and total watts in column 6),
# TRY_MACRO_MW (master and milliwatts added to each instance of it), TRY_NETS, TRY_OUT (folder),
# TRY_m5_strap, TRY_m8_strap, TRY_m9_strap, TRY_macro_m5_strap, TRY_m5_rows (optional overrides).
source flow/config.tcl
read_lef $tech_lef
foreach lef $cell_lefs { read_lef $lef }
foreach lef $macro_lefs { read_lef $lef }
read_db $::env(TRY_DB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
foreach var {m5_strap m8_strap m9_strap macro_m5_strap} { if {[info exists ::env(TRY_$var)]} { set $var $::env(TRY_$var) } }
set m5_rows [expr {[info exists ::env(TRY_m5_rows)] ? $::env(TRY_m5_rows) : 6}]
# Remove the old grid: special wires and block pins of both supplies
foreach name {VDD VSS} {
  set net [$block findNet $name]
  foreach sw [$net getSWires] { odb::dbSWire_destroy $sw }
  foreach bt [$net getBTerms] { foreach p [$bt getBPins] { odb::dbBPin_destroy $p } }
}
set_voltage_domain -power VDD -ground VSS
define_pdn_grid -name core -pins $supply_pin_layer
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M5 {*}[dict_args $m5_strap]
add_pdn_stripe -grid core -layer M8 {*}[dict_args $m8_strap]
add_pdn_stripe -grid core -layer M9 {*}[dict_args $m9_strap]
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M8} -cut_pitch {0.078 0.078} -max_rows $m5_rows
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}
define_pdn_grid -name macros -macro -cells $macro_masters -orient {R0 R180 MX MY} -halo {0.5 0.5 0.5 0.5}
add_pdn_stripe -grid macros -layer M5 {*}[dict_args $macro_m5_strap]
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M8} -cut_pitch {0.078 0.078} -max_rows $m5_rows
pdngen
# Layer and cut resistances of the kit (ohm per square, ohm per cut)
foreach {layer ohms} {M1 1.268 V1 17.2 M2 0.832 V2 17.2 M3 0.654 V3 17.2 M4 0.487 V4 11.8 M5 0.463 V5 11.8 M6 0.38 V6 8.2 M7 0.401 V7 8.2 M8 0.401 V8 6.3 M9 0.401} {
  [$tech findLayer $layer] setResistance $ohms
}
set_pdnsim_net_voltage -net VDD -voltage 0.7
set_pdnsim_net_voltage -net VSS -voltage 0
set f [open $::env(TRY_POWER)]
gets $f
set watts [dict create]
while {[gets $f line] >= 0} {
  lassign [split $line \t] name cell i s l total
  dict set watts $name $total
}
close $f
set adders [expr {[info exists ::env(TRY_MACRO_MW)] ? $::env(TRY_MACRO_MW) : {}}]
set sum 0.0
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  if {![dict exists $watts $name]} continue
  set w [dict get $watts $name]
  set master [[$inst getMaster] getName]
  if {[dict exists $adders $master]} { set w [expr {$w + 1e-3 * [dict get $adders $master]}] }
  psm::set_inst_power $inst [sta::cmd_scene] $w
  set sum [expr {$sum + $w}]
}
puts "instance power set: [format %.2f [expr {$sum * 1e3}]] mW"
foreach name $::env(TRY_NETS) {
  analyze_power_grid -net $name -voltage_file $::env(TRY_OUT)/$name.voltage.csv
}
if {[info exists ::env(TRY_SAVE)]} { write_db $::env(TRY_OUT)/grid.odb }
