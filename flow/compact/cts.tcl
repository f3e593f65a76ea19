# Clock tree of the compact derivative: the base's stage (flow/cts.tcl) with two changes, marked "Compact:".
# 1. The two trunks, the nets from the clock port buffers to the tree roots, take the kit's second legal
#    width, 0.12 um on M4 and M5 and 0.16 um on M6 and M7, with the LEF's wide-metal spacing of 0.072 um
#    (double spacing fell short of it: see the rule below). The trunk of clk runs about
#    140 um north from the clock pin to the roots, mostly on M5; at the default width it read about 40 ps of
#    wire delay and 120 to 170 ps of slew at the roots. With the wide trunk (run s7) the registers' insertion
#    at SS after global route fell from 346.9 to 305.1 ps (mean 297.4 to 263.1 ps).
# 2. Clock nets that feed only tree cells (upper levels, gate inputs) get double spacing on M4 to M7.
# Tried and left out (runs/compact/trials.rst): double width, which the kit's width tables do not allow
# (M4 and M5 take 0.024 or 0.12 um, M6 and M7 0.032 or 0.16 um): on M4 to M7 the router kept about 400
# RECTONLY markers on M4 and M5 after 16 passes; the second width on the 171 longest upper nets, which
# stopped global route (GRT-0228); the trunk wide on M6 and M7 only, where global route took M5 for 141 of
# its 194 um; clock-gate groups bounded to 30 or 20 um as well as to 32 registers, and the widest upper
# nets split between their driver and a clone (both later registers, and the split left a global-route
# overflow); and removing the single buffer behind each clock gate, so that the gate drove its cluster
# buffers: with placement parasitics the latest register came 10.8 ps later (330.3 against 319.5 ps), since
# the ICGx2 then drove four buffers over up to 40 um.
# The base's script stays as released, so that its revisions rebuild unchanged.

source flow/config.tcl
open_views {ss ff}
read_db $flow_dir/4_place.odb
set ::scan_en_free 1
read_sdc $func_sdc
set_wire_estimates
set_wire_rc -clock -layer M5
set block [ord::get_db_block]
set slvt_cells *_ASAP7_75t_SL
set_dont_use [concat $dont_use $slvt_cells]
proc um {dbu} { return [ord::dbu_to_microns $dbu] }

# Tree settings. SLVT tree buffers take about 13% off the insertion of LVT ones.
set tree_buffer BUFx12_ASAP7_75t_SL
set port_buffer BUFx24_ASAP7_75t_SL
set gate_master ICGx2_ASAP7_75t_SL
set gate_group 32
set delay_buffer BUFx4f_ASAP7_75t_L
set delay_step_ps 17
set sram_lead_ps 50
set balance_tolerance_ps 8
set hold_margin_ps 10

# Clock source nets, by the clocks of the SDC
proc source_net {clock} {
  set port [lindex [get_property [get_clocks $clock] sources] 0]
  return [[$::block findBTerm [get_full_name $port]] getNet]
}
set clock_net [source_net clk]
set lite_net [source_net lite_clk]

# Disconnect the SRAM clock pins, so that the tree builder puts no macro tree of its own beside the registers
set sram_pins [get_pins -of_objects [get_nets [$clock_net getName]] -filter "direction == input"]
set sram_pins [lmap pin $sram_pins { if {![get_property [get_cells -of_objects $pin] is_memory]} continue; set pin }]
foreach pin $sram_pins { [sta::sta_to_db_pin $pin] disconnect }
puts "SRAM clock pins set aside: [llength $sram_pins]"

# Split a sink list {x y iterm} by location into halves until each part holds at most size sinks
proc split_sinks {sinks size} {
  if {[llength $sinks] <= $size} { return [list $sinks] }
  set xs [lmap sink $sinks { lindex $sink 0 }]
  set ys [lmap sink $sinks { lindex $sink 1 }]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -integer -index [expr {$width >= $height ? 0 : 1}] $sinks]
  set half [expr {[llength $sorted] / 2}]
  return [concat [split_sinks [lrange $sorted 0 [expr {$half - 1}]] $size] [split_sinks [lrange $sorted $half end] $size]]
}

# Clone each clock gate into one gate per group of nearby registers, placed among them.
# A gate's registers spread over the die (a queue entry's 512 bits lie along the banks), and one gate a group
# keeps the gated branches as short as the free ones. Clones share the clock, enable and test enable nets.
set gates 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  $inst swapMaster [[ord::get_db] findMaster $gate_master]
  set gated_net [[$inst findITerm GCLK] getNet]
  set sinks {}
  foreach iterm [$gated_net getITerms] {
    if {![$iterm isInputSignal]} continue
    lassign [[$iterm getInst] getLocation] x y
    lappend sinks [list $x $y $iterm]
  }
  set groups [split_sinks $sinks $gate_group]
  foreach group $groups index [lsearch -all $groups *] {
    set x [expr {round([tcl::mathop::+ {*}[lmap sink $group { lindex $sink 0 }]] / [llength $group])}]
    set y [expr {round([tcl::mathop::+ {*}[lmap sink $group { lindex $sink 1 }]] / [llength $group])}]
    set gate $inst
    if {$index > 0} {
      set gate [odb::dbInst_create $block [$inst getMaster] "[$inst getName]_$index"]
      foreach pin {CLK ENA SE} { [$gate findITerm $pin] connect [[$inst findITerm $pin] getNet] }
      set net [odb::dbNet_create $block "[$gated_net getName]_$index"]
      $net setSigType CLOCK
      [$gate findITerm GCLK] connect $net
      foreach sink $group {
        [lindex $sink 2] disconnect
        [lindex $sink 2] connect $net
      }
    }
    $gate setLocation $x $y
    $gate setPlacementStatus PLACED
    incr gates
  }
}
global_connect
puts "Clock gates after cloning: $gates"

# Register trees of both clocks. Leaf clusters span at most 30 um: at 60 um, a leaf buffer of the line
# register's gated tree reached its 8 registers over 37 x 40 um, and they read 75.6 ps of clock slew at TT
# (limit 60) and arrived 54 ps after the register mean in the first routed run.
repair_clock_inverters
clock_tree_synthesis -root_buf $tree_buffer -buf_list $tree_buffer -sink_clustering_enable -repair_clock_nets \
  -apply_ndr none -sink_clustering_levels 2 -sink_clustering_size 30 -sink_clustering_max_diameter 30

# Remove the tree builder's delay buffers and its buffers that drive a single tree buffer.
# It pads the gate tree against the register tree with up to three buffers and overshoots, which set the
# insertion. Without them the gated registers' mean arrival came within 10 ps of the free registers' in a
# trial (310 and 300 ps late at SS).
set removed {}
foreach inst [$block getInsts] {
  if {![string match clkbuf* [$inst getName]] && ![string match delaybuf* [$inst getName]]} continue
  set output [[$inst findITerm Y] getNet]
  if {$output eq "NULL"} continue
  set loads [lmap iterm [$output getITerms] { if {![$iterm isInputSignal]} continue; set iterm }]
  if {[string match delaybuf* [$inst getName]] ||
      ([llength $loads] == 1 && [string match clkbuf* [[[lindex $loads 0] getInst] getName]])} {
    lappend removed [$inst getName]
  }
}
puts "Tree buffers removed: [llength $removed]"
if {[llength $removed]} { remove_buffers {*}$removed }

# Strong buffer at each clock port: the port's driver reaches the tree root 150 um away with a slow edge
foreach net [list $clock_net $lite_net] {
  set box [[lindex [$net getBTerms] 0] getBBox]
  set location [list [um [$box xMin]] [expr {[um [$box yMax]] + 1}]]
  insert_buffer -buffer_cell $port_buffer -net [get_nets [$net getName]] -location $location -buffer_name clock_port_buffer
}

# Compact: the trunks at the width tables' second width with double spacing. The placement estimate reads a
# rule's width only when the rule sets every layer, so until the end of the stage the trunks carry a model
# rule with the same widths on every layer, and the balancing of lite_clk and of the SRAM branches sees the
# wide trunk (the mean register arrival of clk at SS fell from 307.5 to 268.2 ps with it on run s7's tree;
# balanced without it, the lite_clk registers arrived 35.7 ps after those of clk after global route).
# The routing rule, on M4 to M7 only, replaces the model rule before the database is written.
# Spacing: the LEF's spacing tables ask 0.072 um from any wire wider than 0.025 um on M4 and M5 and than
# 0.033 um on M6 and M7. The rule asks 0.072 um on every layer. The detailed router's own check does not see
# the width of a path segment that a rule widens, so neither spacing is kept from it: the third record build
# had 33 wide-metal spacing errors at 0.024 um beside the clk trunk that the router did not report and the
# sign-off's routing check did. The trunk spacing stage (flow/compact/trunk_space.tcl), after the second
# post-route ECO round, writes those segments as shapes that the check sees and routes the nets beside them again.
create_ndr -name clock_trunk -width {M4:M5 0.12 M6:M7 0.16} -spacing {M4:M7 0.072}
create_ndr -name clock_trunk_model -width {M1:M5 0.12 M6:M9 0.16} -spacing {M1:M9 0.072}
set trunk_nets [lmap inst [$block getInsts] {
  if {![string match clock_port_buffer* [$inst getName]]} continue
  [$inst findITerm Y] getNet
}]
foreach net $trunk_nets {
  $net setNonDefaultRule [$block findNonDefaultRule clock_trunk_model]
  puts "Trunk: [$net getName]"
}

# Compact: double spacing on M4 to M7, the clock layers, for every clock net that drives no register or macro
# clock pin, which halves the coupling to its neighbours. The rule is set before the balancing and once more
# at the end for the nets that the SRAM branches and repairs add; global and detailed routing keep it.
# A net that already has a rule keeps it.
create_ndr -name clock_upper -spacing {M4:M7 *2}
proc upper_nets_ndr {} {
  set ndr [$::block findNonDefaultRule clock_upper]
  set count 0
  foreach net [$::block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    if {[$net getNonDefaultRule] ne "NULL"} continue
    set sinks 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set master [[$iterm getInst] getMaster]
      if {![string match BUF* [$master getName]] && ![string match ICG* [$master getName]]} { incr sinks }
    }
    if {$sinks} continue
    $net setNonDefaultRule $ndr
    incr count
  }
  puts "Clock nets given double spacing: $count"
  return $count
}
upper_nets_ndr
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Mean late arrival at a list of pins, in ps
proc pins_mean {pins} {
  set sum 0.0
  foreach pin $pins { set sum [expr {$sum + [get_property $pin arrival_max_rise]}] }
  return [expr {$sum / [llength $pins]}]
}

# Registers of a clock, macros left out
proc registers_of {clock} {
  return [lmap pin [all_registers -clock $clock -clock_pins] {
    if {[get_property [get_cells -of_objects $pin] is_memory]} continue
    set pin
  }]
}

# Chain delay buffers ahead of each branch root until its sinks reach the target mean.
# Each branch is {root_pin sinks target name}; one estimate a pass.
proc balance {branches} {
  for {set pass 0} {$pass < 4} {incr pass} {
    set done 1
    set next {}
    foreach branch $branches {
      lassign $branch root_pin sinks target name
      set deficit [expr {$target - [pins_mean $sinks]}]
      set label [expr {[llength $sinks] == 1 ? [get_full_name $sinks] : "$name, [llength $sinks] sinks"}]
      puts [format "%s: %.1f ps short of %.1f ps" $label $deficit $target]
      set count [expr {round($deficit / $::delay_step_ps)}]
      if {$deficit > $::balance_tolerance_ps && $count > 0} {
        set done 0
        set box [[sta::sta_to_db_pin $root_pin] getBBox]
        set location [list [um [$box xMin]] [um [$box yMin]]]
        for {set step 0} {$step < $count} {incr step} {
          insert_buffer -buffer_cell $::delay_buffer -load_pins $root_pin -location $location -buffer_name ${name}_delay
          set driver [get_pins -of_objects [get_nets -of_objects $root_pin] -filter "direction == output"]
          set root_pin [get_pins -of_objects [get_cells -of_objects $driver] -filter "direction == input"]
        }
      }
      lappend next [list $root_pin $sinks $target $name]
    }
    if {$done} return
    set branches $next
    estimate_parasitics -placement
  }
}

# Balance lite_clk with clk: a chain between its port and its port buffer
set register_mean [pins_mean [registers_of clk]]
set lite_root [get_pins -of_objects [get_nets [$lite_net getName]] -filter "direction == input"]
balance [list [list $lite_root [registers_of lite_clk] $register_mean lite_clock]]

# Tree nets that may feed an SRAM: outputs of ungated tree buffers, with their late arrival and place
proc tree_taps {net} {
  set taps {}
  foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
    set cell [get_cells -of_objects $pin]
    if {![get_property $cell is_buffer]} continue
    set output [get_pins -of_objects $cell -filter "direction == output"]
    if {[[sta::sta_to_db_pin $output] getNet] eq "NULL"} continue
    set box [[sta::sta_to_db_pin $output] getBBox]
    lappend taps [list $output [get_property $output arrival_max_rise] [um [$box xMin]] [um [$box yMin]]]
    lappend taps {*}[tree_taps [get_nets -of_objects $output]]
  }
  return $taps
}

# SRAM branches: each SRAM gets a tree buffer at the tap whose arrival, with that buffer, the wire and a second
# buffer at the SRAM pin, comes nearest 50 ps before the register mean, counting 0.5 ps a micron of distance.
# Chains can only add delay, so a late tap costs three times an early one; a chain at the tap then sets the arrival.
set taps [tree_taps [get_nets [$clock_net getName]]]
set sram_target [expr {$register_mean - $sram_lead_ps}]
set tap_branch_ps 60
set sram_taps {}
set sram_branches {}
foreach pin $sram_pins {
  set box [[sta::sta_to_db_pin $pin] getBBox]
  set x [um [$box xMin]]
  set y [um [$box yMin]]
  set best {}
  foreach tap $taps {
    lassign $tap output arrival tap_x tap_y
    set late [expr {$arrival + $tap_branch_ps - $sram_target}]
    set cost [expr {($late > 0 ? 3 * $late : -$late) + 0.5 * (abs($tap_x - $x) + abs($tap_y - $y))}]
    if {![llength $best] || $cost < [lindex $best 0]} { set best [list $cost $output $tap_x $tap_y] }
  }
  lassign $best cost output tap_x tap_y
  [sta::sta_to_db_pin $pin] connect [[sta::sta_to_db_pin $output] getNet]
  lappend sram_taps [list $pin $tap_x $tap_y]
}
estimate_parasitics -placement
foreach tap $sram_taps {
  lassign $tap pin tap_x tap_y
  set box [[sta::sta_to_db_pin $pin] getBBox]
  insert_buffer -buffer_cell $tree_buffer -load_pins $pin -location [list [um [$box xMin]] [um [$box yMin]]] \
    -buffer_name sram_clock
  set driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
  set input [get_pins -of_objects [get_cells -of_objects $driver] -filter "direction == input"]
  insert_buffer -buffer_cell $tree_buffer -load_pins $input -location [list $tap_x $tap_y] -buffer_name sram_clock_tap
  set driver [get_pins -of_objects [get_nets -of_objects $input] -filter "direction == output"]
  set root [get_pins -of_objects [get_cells -of_objects $driver] -filter "direction == input"]
  lappend sram_branches [list $root [list $pin] $sram_target sram_clock]
}
estimate_parasitics -placement
balance $sram_branches
write_db $flow_dir/5_cts_tree.odb

# Timing with the tree: propagated clocks and port budgets from the mean arrival at the registers
set ::clock_tree_built 1
read_sdc $func_sdc
estimate_parasitics -placement

# The enable nets of the cloned gates span the die: repair slew, capacitance and long wires first
repair_design
estimate_parasitics -placement
puts "After the tree"
report_worst_slack -max
report_worst_slack -min

# Setup with LVT and RVT, then SLVT where that is not enough; hold at the fast corner with a margin
repair_timing -setup -setup_margin $setup_margin_ps -repair_tns 100
if {[sta::worst_slack_cmd max] < 0} {
  unset_dont_use $slvt_cells
  repair_timing -setup -setup_margin $setup_margin_ps -repair_tns 100
  set_dont_use $slvt_cells
}
repair_timing -hold -hold_margin $hold_margin_ps

# Legalize the tree, the clones and the repair buffers
detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement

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
set summary [open $report_dir/5_cts_summary.txt w]
puts $summary [format "cells: %d, SLVT %d (%.1f%%)" $cells $slvt [expr {100.0 * $slvt / $cells}]]
puts $summary [format "clock gates after cloning: %d" $gates]
foreach {label corner side} {setup ss max hold ss min setup ff max hold ff min} {
  set scene [sta::find_scene $corner]
  puts $summary [format "%s WNS at %s: %.1f ps, TNS %.1f ps" $label [string toupper $corner] \
    [sta::time_sta_ui [sta::worst_slack_scene $scene $side]] [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene $side]]]
}
close $summary
report_checks -path_delay max -group_path_count 10 -format end > $report_dir/5_cts_worst.txt
report_checks -path_delay min -group_path_count 10 -format end >> $report_dir/5_cts_worst.txt
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 > $report_dir/5_cts_paths.txt
report_design_area

# Compact: the trunks' routing rule on every net that carries the model rule, found by query: the balancing's
# delay buffers on lite_clk split a trunk, and their nets take its rule (on the second record build one such
# net kept the model rule, was routed 0.12 um wide on M2 and M3, and broke the LEF's spacing to a rail)
set model [$block findNonDefaultRule clock_trunk_model]
set trunk [$block findNonDefaultRule clock_trunk]
foreach net [$block getNets] {
  if {[$net getNonDefaultRule] eq $model} {
    $net setNonDefaultRule $trunk
    puts "Trunk rule: [$net getName]"
  }
}
upper_nets_ndr
set ruled 0
foreach net [$block getNets] { if {[$net getNonDefaultRule] ne "NULL"} { incr ruled } }
set summary [open $report_dir/5_cts_summary.txt a]
puts $summary "clock nets with a non-default rule: $ruled"
close $summary
write_db $flow_dir/5_cts.odb
