# Scan chains: each scan_in[i] reaches scan_out[i] through SI and QN, one clock domain a chain

set buffers {BUF* HB* INV*}
proc is_buffer {inst} {
  foreach pattern $::buffers { if {[string match $pattern [[$inst getMaster] getName]]} { return 1 } }
  return 0
}

# Loads of a net, past buffers
proc loads {net} {
  set found {}
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} continue
    set inst [$term getInst]
    if {[is_buffer $inst]} {
      set out [[$inst findITerm Y] getNet]
      if {$out ne "NULL"} { lappend found {*}[loads $out] }
    } else {
      lappend found $term
    }
  }
  foreach term [$net getBTerms] { lappend found $term }
  return $found
}

# Clock port behind a clock pin, past buffers and clock gates
proc clock_port {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$net ne "NULL" && $depth < 64} {incr depth} {
    foreach term [$net getBTerms] { return [$term getName] }
    set driver ""
    foreach term [$net getITerms] { if {[$term isOutputSignal]} { set driver [$term getInst] } }
    if {$driver eq ""} break
    set input [$driver findITerm CLK]
    if {$input eq "NULL"} { set input [$driver findITerm A] }
    if {$input eq "NULL"} break
    set net [$input getNet]
  }
  return none
}

set scan_flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} { dict set scan_flops [$inst getName] 0 }
}
check {[llength [$block getInsts]] > 0 && [dict size $scan_flops] > 0} "[dict size $scan_flops] scan flops"
set plain [llength [lmap inst [$block getInsts] { expr {[string match DFF* [[$inst getMaster] getName]] ? 1 : [continue]} }]]
check {$plain == 0} "no flop without scan ($plain)"

# Trace each chain
set lengths {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set net [[$block findBTerm scan_in\[$chain\]] getNet]
  set length 0
  set domains {}
  set end ""
  while {$length <= [dict size $scan_flops]} {
    set next ""
    foreach term [loads $net] {
      if {[string match *dbBTerm $term]} {
        if {[string match scan_out* [$term getName]]} { set end [$term getName] }
      } elseif {[[$term getMTerm] getName] eq "SI"} {
        set next [$term getInst]
      }
    }
    if {$next eq ""} break
    set name [$next getName]
    if {[dict get $scan_flops $name]} { set end "loop at $name"; break }
    dict set scan_flops $name 1
    dict set domains [clock_port [$next findITerm CLK]] 1
    incr length
    set net [[$next findITerm QN] getNet]
    if {$net eq "NULL"} break
  }
  check {$end eq "scan_out\[$chain\]"} "chain $chain ends at scan_out\[$chain\] ($end)"
  check {[dict size $domains] == 1} "chain $chain: $length flops on [dict keys $domains]"
  dict lappend lengths [lindex [dict keys $domains] 0] $length
}

# Every scan flop on a chain; chains of one domain within one flop of each other
set missing [llength [lmap {name seen} $scan_flops { expr {$seen ? [continue] : $name} }]]
check {$missing == 0} "every scan flop on a chain ($missing left out)"
dict for {domain counts} $lengths {
  set spread [expr {[tcl::mathfunc::max {*}$counts] - [tcl::mathfunc::min {*}$counts]}]
  check {$spread <= 1} "chains on $domain balanced: $counts"
}

# Every scan enable pin on scan_en
set enabled 0
foreach term [loads [[$block findBTerm scan_en] getNet]] {
  if {[string match *dbITerm $term] && [[$term getMTerm] getName] eq "SE"} { incr enabled }
}
check {$enabled >= [dict size $scan_flops]} "scan_en reaches $enabled SE pins"
