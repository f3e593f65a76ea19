# Flow settings

# Paths
set platform /opt/orfs/flow/platforms/asap7
set flow_dir [expr {[info exists ::env(FLOW_DIR)] ? $::env(FLOW_DIR) : "build/flow"}]
set lib_dir $flow_dir/lib
set report_dir $flow_dir/reports
file mkdir $report_dir
set design_json [expr {[info exists ::env(DESIGN_JSON)] ? $::env(DESIGN_JSON) : "design.json"}]
set top visalia_icc
set func_sdc constraints/func.sdc

# Kit views
set tech_lef $platform/lef/asap7_tech_1x_201209.lef
set vt_tags {L R SL}
set cell_lefs [lmap tag $vt_tags { string cat $platform/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef }]
set macro_masters {fakeram_256x128 fakeram7_128x64 fakeram7_64x256}
set macro_lefs [lmap name $macro_masters { string cat $platform/lef/$name.lef }]
set macro_libs [lmap name $macro_masters { string cat $platform/lib/NLDM/$name.lib }]

# Liberty of one corner (SS or FF) and some threshold flavours, as make unpacks them into lib_dir
proc cell_libs {corner vts} {
  set files {}
  foreach vt $vts {
    foreach {group date} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120 SEQ 220123} {
      lappend files $::lib_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_${date}.lib
    }
  }
  return $files
}

# Synthesis
set clock_period_ps 943.4
set synth_vts {LVT RVT}
set flop_cell DFFHQNx1_ASAP7_75t_L
set tie_high {TIEHIx1_ASAP7_75t_L H}
set tie_low {TIELOx1_ASAP7_75t_L L}

# Cells barred from mapping and repair, with the reason for each group
set dont_use {
  *xp33_ASAP7* *xp25_ASAP7* *xp2_ASAP7*
  DFFHQx4_ASAP7*
  DFFLQ*_ASAP7* DFFASRHQNx1_ASAP7*
  SDFL*_ASAP7*
  DHL*_ASAP7* DLL*_ASAP7*
}
# xp33, xp25, xp2: the weakest stacks, over 100 ps a stage at SS under a few fF.
# DFFHQx4: no scan twin. DFFLQ*, SDFL*: falling edge. DFFASRHQNx1: asynchronous set and reset.
# DHL*, DLL*: latches; the RTL has none and the chains need no lockup.

# Hold buffers are for repair after the tree; ABC takes them for the smallest buffer
set synth_dont_use {HB*_ASAP7*}

# Floorplan: outline; the die's limit is the specification's die goal, which the floorplan check holds
set target_utilization 0.46
set aspect_ratio 1.6
set die_margin 2.16
set die_area_max 54100

# Floorplan: macro channels (um), from the plan's floorplan section
set west_strip 15.0
set pair_channel 15.12
set central_channel 25.2
set cache_clearance 25.0
set cache_escape 8.0
set cache_gap 4.32
set macro_halo 0.54
set min_edge_gap 15.0

# Floorplan: pins
set pin_layer_horizontal M4
set pin_layer_vertical M5
set tap_cell TAPCELL_ASAP7_75t_R
set tap_distance 25

# Power grid
set supply_pin_layer M9
set rail_width 0.018
# M5 straps at 5.4 um: each core edge within 1.05 um of a strap, and a strap in every macro channel
set m5_strap {width 0.12 spacing 0.072 pitch 5.4 offset 1.0}
# M8 straps at 10.8 um: an M5 strap runs at most 10.8 um between feeds
set m8_strap {width 1.6 spacing 1.6 pitch 10.8 offset 2.0}
set m9_strap {width 1.6 spacing 1.6 pitch 21.6 offset 2.0}
set macro_m5_strap {width 0.12 spacing 0.072 pitch 5.4 offset 1.0}

# Turn a settings dictionary into command options
proc dict_args {settings} {
  set args {}
  dict for {key value} $settings { lappend args -$key $value }
  return $args
}

# Placement
set place_density 0.62
set slvt_share_max 0.25
set setup_margin_ps 0
set repair_rounds 4
set repair_passes 10000
set scan_chains 8

# Routing layers, for estimates before routing
set signal_layers M2-M7
set clock_layers M4-M7

# Global route: share of each layer's tracks held back from the router
set layer_adjustment 0.25

# OpenROAD session: threads, views and the slow corner's timing
proc open_views {corners} {
  set_thread_count 4
  source $::platform/liberty_suppressions.tcl
  read_lef $::tech_lef
  foreach lef $::cell_lefs { read_lef $lef }
  foreach lef $::macro_lefs { read_lef $lef }
  if {[llength $corners] > 1} {
    define_corners {*}$corners
    foreach corner $corners {
      foreach lib [cell_libs [string toupper $corner] {LVT RVT SLVT}] { read_liberty -corner $corner $lib }
      foreach lib $::macro_libs { read_liberty -corner $corner $lib }
    }
  } else {
    foreach lib [cell_libs [string toupper $corners] {LVT RVT SLVT}] { read_liberty $lib }
    foreach lib $::macro_libs { read_liberty $lib }
  }
}

# Wire parasitics before routing: the platform's layer values, M8 and M9 from the extraction rules
proc set_wire_estimates {} {
  source $::platform/setRC.tcl
  set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1.47e-01
  set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1.47e-01
  set_routing_layers -signal $::signal_layers -clock $::clock_layers
}

# A derivative's settings, read over the base's: FLOW_SETTINGS names its file (flow/compact/settings.tcl).
# Where it is unset, as for the base and both ECO revisions, nothing here changes.
if {[info exists ::env(FLOW_SETTINGS)] && $::env(FLOW_SETTINGS) ne ""} { source $::env(FLOW_SETTINGS) }
