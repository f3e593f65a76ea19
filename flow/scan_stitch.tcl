# Scan chains by location: scan_in[i] -> SI ... QN -> SI ... QN -> scan_out[i]

set block [ord::get_db_block]
proc um {dbu} { return [ord::dbu_to_microns $dbu] }

# Trace a clock pin back through buffers and clock gates to its port
proc clock_root {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$net ne "NULL" && $depth < 32} {incr depth} {
    foreach term [$net getBTerms] { return [$term getName] }
    set driver ""
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} { set driver [$term getInst] }
    }
    if {$driver eq ""} break
    set input [$driver findITerm CLK]
    if {$input eq "NULL"} { set input [$driver findITerm A] }
    if {$input eq "NULL"} break
    set net [$input getNet]
  }
  error "no clock port found for [[$iterm getInst] getName]"
}

# Group the scan flops by clock domain, with their placed centres
set domains {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set box [$inst getBBox]
  set centre [list [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]]]
  dict lappend domains [clock_root [$inst findITerm CLK]] [list $inst {*}$centre]
}
dict for {domain flops} $domains { puts "Scan domain $domain: [llength $flops] flops" }

# Share the chains out so that the longest chain is shortest, at least one a domain
set names [lsort [dict keys $domains]]
if {[llength $names] > 2} { error "scan stitching expects at most two clock domains, found $names" }
set counts [lmap name $names { llength [dict get $domains $name] }]
set best {}
if {[llength $names] == 1} {
  set best [list $scan_chains]
} else {
  set best_length inf
  for {set first 1} {$first < $scan_chains} {incr first} {
    set longest [expr {max(ceil([lindex $counts 0] / double($first)), ceil([lindex $counts 1] / double($scan_chains - $first)))}]
    if {$longest < $best_length} {
      set best_length $longest
      set best [list $first [expr {$scan_chains - $first}]]
    }
  }
}

# Order a stripe as a U: north along its west half, south along its east half, in rows of 5.4 um
proc stripe_order {flops} {
  set flops [lsort -real -index 1 $flops]
  set half [expr {[llength $flops] / 2}]
  set order {}
  foreach part [list [lrange $flops 0 [expr {$half - 1}]] [lrange $flops $half end]] direction {1 -1} {
    set rows {}
    foreach flop $part { dict lappend rows [expr {int([lindex $flop 2] / 5.4)}] $flop }
    set keys [lsort -integer [dict keys $rows]]
    if {$direction < 0} { set keys [lreverse $keys] }
    set flip 0
    foreach key $keys {
      set row [lsort -real -index 1 [dict get $rows $key]]
      if {$flip} { set row [lreverse $row] }
      lappend order {*}$row
      set flip [expr {!$flip}]
    }
  }
  return $order
}

# Cut each domain into stripes of equal count, west to east
set chains {}
foreach name $names count $best {
  set flops [lsort -real -index 1 [dict get $domains $name]]
  set total [llength $flops]
  for {set index 0} {$index < $count} {incr index} {
    set first [expr {$index * $total / $count}]
    set last [expr {($index + 1) * $total / $count - 1}]
    set stripe [stripe_order [lrange $flops $first $last]]
    set mean_x [expr {([lindex $stripe 0 1] + [lindex $stripe end 1]) / 2}]
    lappend chains [list $mean_x $name [lmap flop $stripe { lindex $flop 0 }]]
  }
}

# Give the chains to the scan ports in west-to-east order
proc port_x {name} {
  set box [[$::block findBTerm $name] getBBox]
  return [expr {([$box xMin] + [$box xMax]) / 2}]
}
set ports [lsort -integer -index 1 [lmap index [lsearch -all [lrepeat $scan_chains x] x] {
  list $index [port_x scan_in\[$index\]]
}]]
set chains [lsort -real -index 0 $chains]

# Drive an input from a net, or make that net for a free output
proc output_net {inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block [plain_name "[$inst getName]_$pin"]]
    $iterm connect $net
  }
  return $net
}

# A name without brackets for a new instance or net. A bus bit's brackets in a name made here are escaped in
# the SPEF, and the timer then finds neither the cell nor its nets.
proc plain_name {name} {
  return [string map {[ _ ] ""} $name]
}

# A port buffer beside a scan port
proc port_buffer {name} {
  set buffer [odb::dbInst_create $::block [[ord::get_db] findMaster BUFx2_ASAP7_75t_L] [plain_name $name]_buffer]
  set box [[$::block findBTerm $name] getBBox]
  $buffer setLocation [$box xMin] [$box yMin]
  $buffer setPlacementStatus PLACED
  return $buffer
}

# The net that a scan input port drives, past its port buffer, which is added if missing
proc port_input_net {name} {
  set net [[$::block findBTerm $name] getNet]
  foreach term [$net getITerms] {
    if {[string match BUF* [[[$term getInst] getMaster] getName]]} {
      return [[[$term getInst] findITerm Y] getNet]
    }
  }
  set buffer [port_buffer $name]
  [$buffer findITerm A] connect $net
  set driven [odb::dbNet_create $::block [plain_name $name]_buffered]
  [$buffer findITerm Y] connect $driven
  return $driven
}

# Replace the tie behind a scan output port with the chain's last flop, through a port buffer
proc drive_scan_out {name net} {
  set port_net [[$::block findBTerm $name] getNet]
  set buffer_input ""
  for {set depth 0} {$depth < 4} {incr depth} {
    set driver ""
    foreach term [$port_net getITerms] { if {[$term isOutputSignal]} { set driver [$term getInst] } }
    if {$driver eq ""} { error "$name has no driver" }
    set master [[$driver getMaster] getName]
    if {[string match TIE* $master]} break
    if {![string match BUF* $master]} { error "$name is driven by $master, not a tie" }
    set buffer_input [$driver findITerm A]
    set port_net [$buffer_input getNet]
  }
  odb::dbInst_destroy $driver
  if {$buffer_input eq ""} {
    set buffer [port_buffer $name]
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $port_net
  } else {
    $buffer_input disconnect
    $buffer_input connect $net
    odb::dbNet_destroy $port_net
  }
}

# Stitch
set report [open $report_dir/4_place_chains.txt w]
foreach port $ports chain $chains {
  lassign $port index
  lassign $chain mean_x domain flops
  set previous [port_input_net scan_in\[$index\]]
  foreach inst $flops {
    [$inst findITerm SI] connect $previous
    set previous [output_net $inst QN]
  }
  drive_scan_out scan_out\[$index\] $previous
  puts $report "chain $index: $domain, [llength $flops] flops, scan_in\[$index\] -> [[lindex $flops 0] getName] ... [[lindex $flops end] getName] -> scan_out\[$index\]"
  puts "Chain $index: $domain, [llength $flops] flops"
}
close $report
global_connect
