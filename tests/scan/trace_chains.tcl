# Scan chain trace and shift cone

# Read the netlist on the kit's views
set platform /opt/orfs/flow/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} { read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef }
foreach macro [glob $platform/lef/fakeram*.lef] { read_lef $macro }
read_verilog $::env(NETLIST)
link_design visalia_icc
set block [ord::get_db_block]

# Driver of a net: an input port or an instance output
proc driver {net} {
  foreach term [$net getBTerms] {
    if {[$term getIoType] eq "INPUT"} { return $term }
  }
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} { return $term }
  }
  return ""
}

# Clock port behind a clock pin, through buffers and clock gates
proc clock_port {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$net ne "NULL" && $depth < 64} {incr depth} {
    set term [driver $net]
    if {$term eq ""} break
    if {[string match *dbBTerm $term]} { return [$term getName] }
    set inst [$term getInst]
    set input [$inst findITerm CLK]
    if {$input eq "NULL"} { set input [$inst findITerm A] }
    if {$input eq "NULL"} break
    set net [$input getNet]
  }
  return none
}

# Scan flops and chains of the netlist
set scan_flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} { dict set scan_flops [$inst getName] 0 }
}
set chain_count [llength [lsearch -all [lmap term [$block getBTerms] { $term getName }] {scan_in\[*\]}]]
puts "Netlist: [llength [$block getInsts]] cells, [dict size $scan_flops] scan flops, $chain_count chains"

# Walk each chain back from scan_out: a QN steps to its flop's SI, a buffer or inverter to its input
set lines {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set net [[$block findBTerm scan_out\[$chain\]] getNet]
  set length 0
  set inverters 0
  set problem ""
  set domains {}
  while {$problem eq ""} {
    if {$net eq "NULL"} { set problem "unconnected pin"; break }
    set term [driver $net]
    if {$term eq ""} { set problem "net [$net getName] has no driver"; break }
    if {[string match *dbBTerm $term]} {
      if {[$term getName] ne "scan_in\[$chain\]"} { set problem "starts at port [$term getName]" }
      break
    }
    set inst [$term getInst]
    set master [[$inst getMaster] getName]
    set pin [[$term getMTerm] getName]
    if {[string match SDFH* $master] && $pin eq "QN"} {
      if {[dict get $scan_flops [$inst getName]]} { set problem "[$inst getName] is reached twice"; break }
      dict set scan_flops [$inst getName] 1
      dict set domains [clock_port [$inst findITerm CLK]] 1
      incr length
      set next SI
    } elseif {[regexp {^(BUF|HB)} $master]} {
      set next A
    } elseif {[string match INV* $master]} {
      incr inverters
      set next A
    } else {
      set problem "[$net getName] is driven by [$inst getName]/$pin ($master)"
      break
    }
    set net [[$inst findITerm $next] getNet]
  }

  # Index, flops, output parity, traced
  set parity [expr {($length + $inverters) % 2}]
  lappend lines "$chain $length $parity [expr {$problem eq ""}]"
  if {$problem eq ""} {
    puts "Chain $chain: $length flops on [join [dict keys $domains] {, }], $inverters inverters, output parity $parity"
  } else {
    puts "Chain $chain: broken $length flops back from scan_out\[$chain\]: $problem"
  }
}

# Every scan flop on a chain
set missing [lmap {name seen} $scan_flops { expr {$seen ? [continue] : $name} }]
foreach name [lrange $missing 0 9] { puts "Not on a chain: $name" }
if {[llength $missing] == 0} {
  puts "every scan flop on a chain: [dict size $scan_flops] of [dict size $scan_flops], PASS"
} else {
  puts "every scan flop on a chain: [llength $missing] of [dict size $scan_flops] off the chains, FAIL"
}
if {[info exists ::env(CHAINS_OUT)]} {
  set out [open $::env(CHAINS_OUT) w]
  puts $out [join $lines \n]
  close $out
}

# Keep only what one chain's shift depends on: the fan-in of its scan_out and of every SI, SE and
# clock pin. Flop D pins and clock-gate enables are left undriven, so a flop or gate that does not
# shift reads X and fails the flush instead of passing on functional values.
if {[info exists ::env(CONE_CHAIN)]} {
  set kept {}
  set seen_nets {}
  set frontier [list [[$block findBTerm scan_out\[$::env(CONE_CHAIN)\]] getNet]]
  while {[llength $frontier]} {
    set next {}
    foreach net $frontier {
      if {$net eq "NULL" || [dict exists $seen_nets [$net getId]]} continue
      dict set seen_nets [$net getId] 1
      set term [driver $net]
      if {$term eq "" || [string match *dbBTerm $term]} continue
      set inst [$term getInst]
      dict set kept [$inst getName] 1
      set master [[$inst getMaster] getName]
      if {[string match SDFH* $master]} {
        set inputs [lmap pin {SI SE CLK} { $inst findITerm $pin }]
      } elseif {[string match ICG* $master]} {
        set inputs [lmap pin {SE CLK} { $inst findITerm $pin }]
      } else {
        set inputs [lmap iterm [$inst getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
      }
      foreach iterm $inputs { lappend next [$iterm getNet] }
    }
    set frontier $next
  }
  foreach inst [$block getInsts] {
    if {![dict exists $kept [$inst getName]]} { odb::dbInst_destroy $inst }
  }
  puts "Shift cone of chain $::env(CONE_CHAIN): [dict size $kept] cells"
  write_verilog $::env(CONE_OUT)
}
