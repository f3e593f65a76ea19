# Request pipeline unit timing at SS
# The synthesized unit is placed alone in the plan's first outline, with the
# banks and the tag macro where the floorplan puts them, then sized and
# buffered by the resizer on placed wires. No clock tree: ideal clocks.
set platform /opt/orfs/flow/platforms/asap7
set build build/pipe

# Views
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach tag {L R} { read_lef $platform/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef }
read_lef $platform/lef/fakeram7_128x64.lef
read_lef $platform/lef/fakeram_256x128.lef
foreach lib [lsort [glob $build/lib/*.lib]] { read_liberty $lib }
read_verilog $build/pipe_synth.v
link_design vi_req_pipe
set_thread_count 4

# Constraints and the plan's derates (10% on the SRAMs, which have a typical view only)
read_sdc tests/unit/pipe_unit.sdc
set_timing_derate -late 1.05
set_timing_derate -early 0.95
set macros [get_cells -hierarchical -filter "ref_name =~ fakeram*"]
set_timing_derate -late 1.10 -cell_delay $macros
set_timing_derate -early 0.90 -cell_delay $macros
source $platform/setRC.tcl
set_dont_use {*xp33_ASAP7* *xp25_ASAP7* *xp2_ASAP7* DFFHQx4_ASAP7* DFFLQ*_ASAP7* DFFASRHQNx1_ASAP7* SDFL*_ASAP7* DHL*_ASAP7* DLL*_ASAP7* HB*_ASAP7*}

# S2 endpoints: address, enable and write enable of every bank
set tag_macro [get_cells -hierarchical -filter "ref_name == fakeram7_128x64"]
set bank_pins {}
foreach bank [get_cells -hierarchical -filter "ref_name == fakeram_256x128"] {
  foreach name {ce_in we_in addr_in*} {
    foreach pin [get_pins -of_objects $bank -filter "lib_pin_name =~ $name"] { lappend bank_pins $pin }
  }
}

# Mapped netlist, ideal wires, before any sizing
puts "pipe_timing: S2 path of the mapped netlist"
report_checks -path_delay max -from $tag_macro -to $bank_pins -fields {fanout cap slew} -digits 1 > $build/pipe_s2_mapped.txt
report_worst_slack -max

# Outline: the plan's first estimate for the block, 176 x 281 um
set die_w 176.0
set die_h 281.0
initialize_floorplan -die_area "0 0 $die_w $die_h" -core_area "1.08 1.08 [expr {$die_w - 1.08}] [expr {$die_h - 1.08}]" -site asap7sc7p5t
source $platform/openRoad/make_tracks.tcl

# Banks in two pair-rows around a 25 um channel, behind a 15 um west strip
# Pair q holds banks q and q+4 with their pins toward a 15.12 um channel.
# Bottom row address ends up (MY, R0); top row address ends down (R180, MX).
set bank_w 16.72
set bank_h 84.0
set pair_channel 15.12
set west_strip 15.0
set pair_w [expr {2 * $bank_w + $pair_channel}]
set bottom_y [expr {($die_h - 2 * $bank_h - 25.0) / 2.0}]
set top_y [expr {$bottom_y + $bank_h + 25.0}]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc place_macro {inst x y orient} {
  $inst setOrient $orient
  $inst setLocation [expr {round($x * $::dbu)}] [expr {round($y * $::dbu)}]
  $inst setPlacementStatus FIRM
}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master eq "fakeram_256x128"} {
    regexp {g_bank\\?\[(\d)\\?\]} [$inst getName] -> index
    set quarter [expr {$index % 4}]
    set top [expr {$quarter >= 2}]
    set pair_x [expr {$west_strip + 21.0 + ($quarter % 2) * ($pair_w + 10.0)}]
    if {$index < 4} {
      place_macro $inst $pair_x [expr {$top ? $top_y : $bottom_y}] [expr {$top ? "R180" : "MY"}]
    } else {
      place_macro $inst [expr {$pair_x + $bank_w + $pair_channel}] [expr {$top ? $top_y : $bottom_y}] [expr {$top ? "MX" : "R0"}]
    }
  }
  # Tag macro at the west end of the central channel, pins east
  if {$master eq "fakeram7_128x64"} {
    place_macro $inst [expr {$west_strip + 2.0}] [expr {$bottom_y + $bank_h + 1.7}] MY
  }
}

# Pins: the packet pipeline on the west edge, the sequencer side on the others
set west {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[string match req_* $name] || [string match rsp_* $name]} { lappend west $name }
}
set_io_pin_constraint -pin_names $west -region left:*
place_pins -hor_layers M4 -ver_layers M5 -min_distance 0.216

# Placement, then sizing and buffering with 100 ps of margin
puts "pipe_timing: placement"
global_placement -density 0.55 -skip_io
estimate_parasitics -placement
repair_design
repair_timing -setup -skip_pin_swap -setup_margin 100
repair_design
estimate_parasitics -placement

# Reports
puts "pipe_timing: placed and repaired"
report_worst_slack -max
report_tns
report_worst_slack -min
report_design_area
report_checks -path_delay max -from $tag_macro -to $bank_pins -fields {fanout cap slew} -digits 1 > $build/pipe_s2_placed.txt
report_checks -path_delay max -group_path_count 10 -format end > $build/pipe_worst_placed.txt
report_check_types -max_slew -max_capacitance -violators > $build/pipe_drv_placed.txt
puts "pipe_timing: S2 path, placed: [exec grep -m1 {data arrival time} $build/pipe_s2_placed.txt]"
puts "pipe_timing: S2 slack [exec grep slack $build/pipe_s2_placed.txt]"
