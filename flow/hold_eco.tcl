# Hold ECO: the post-route ECO stage (flow/eco.tcl) once more, on the second round's routed database, with one
# delay cell placed ahead of the stage's hold repair on each endpoint that misses hold on the routed parasitics.
#
# Why: on the base's build of the mended RTL, the repair (repair_timing -hold) of the first round read the scan
# stitch from the QN pin of rsp_data[167] to the SI pin of u_pipe.g_entry[2].entry_data[1] at -2.4 ps at FF and
# ended with it at +14.9 ps, and that of the second round at -2.7 and +14.7 ps, each with no new cell on the
# path: the net's routed load (6.8 fF) had been replaced by its placement estimate (12.5 fF). After each route
# the endpoint read -2.7 and -2.8 ps again.
# A cell placed here changes the netlist, so the stage's route and extraction judge it.

# Delay cell: the one that the stage's repair chose for its other hold buffers on that build
set hold_eco_cell HB4xp67_ASAP7_75t_R

# Endpoints with negative hold slack at SS or FF, on the parasitics read so far, one delay cell each at the pin
proc place_hold_cells {} {
  global hold_eco_cell
  set endpoints {}
  foreach corner {ss ff} {
    foreach path [find_timing_paths -path_delay min -corner $corner -slack_max 0 -group_path_count 1000 -endpoint_path_count 1] {
      set pin [get_property $path endpoint]
      if {[get_property $pin is_port]} { error "Hold ECO: endpoint [get_full_name $pin] is a port" }
      dict set endpoints [get_full_name $pin] [list $pin [get_property $path slack] $corner]
    }
  }
  puts "Hold ECO: [dict size $endpoints] endpoints with negative hold slack"
  dict for {name found} $endpoints {
    lassign $found pin slack corner
    lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
    if {!$found} { error "Hold ECO: no place for pin $name" }
    insert_buffer -buffer_cell $hold_eco_cell -load_pins $pin -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
      -buffer_name hold_eco
    puts "Hold ECO: $name, slack $slack ps at [string toupper $corner], behind a $hold_eco_cell"
  }
}

# The stage's hold repair (its only repair_timing call with -hold) runs after the cells are placed
rename repair_timing stage_repair_timing
proc repair_timing {args} {
  if {"-hold" in $args} { place_hold_cells }
  uplevel 1 [list stage_repair_timing {*}$args]
}

source flow/eco.tcl
