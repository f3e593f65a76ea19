# Compact floorplan: outline, macros, pins, tracks, taps (doc/plan.rst, section "Compact floorplan").
# The data store is placed as in the released floorplan, flush north; the two counter-cache macros sit flush
# south in the south-east corner with their pins facing one shared channel. Settings: flow/compact/settings.tcl.

source flow/config.tcl
open_views ss
read_verilog $flow_dir/1_synth.v
link_design $top
set ::scan_en_free 1
read_sdc $func_sdc
set block [ord::get_db_block]
proc um {dbu} { return [ord::dbu_to_microns $dbu] }
proc dbu {um} { return [ord::microns_to_dbu $um] }

# Remove logic that drives nothing
eliminate_dead_logic

# Sum the area to be placed: cells after the scan swap, and macros
set cell_area 0.0
set macro_area 0.0
set scan_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  if {[regexp {^DFFHQNx([123])_ASAP7_75t_(\w+)$} [$master getName] -> drive vt]} {
    set twin [[ord::get_db] findMaster SDFHx${drive}_ASAP7_75t_$vt]
    set scan_area [expr {$scan_area + [um [$twin getWidth]] * [um [$twin getHeight]] - $area}]
  }
}
set placed_area [expr {$cell_area + $scan_area + $macro_area}]
puts [format "Area: cells %.1f um2, scan swap %.1f um2, macros %.1f um2" $cell_area $scan_area $macro_area]

# Size the core: the widest core on the site grid whose height, on the row grid and at most the aspect
# ratio times the width, keeps the die within the outline's limit
set site_width 0.054
set row_height 0.27
set core_width [expr {floor(sqrt($die_area_max / $aspect_ratio) / $site_width) * $site_width}]
while 1 {
  set core_height [expr {floor($aspect_ratio * $core_width / $row_height) * $row_height}]
  set die_width [expr {$core_width + 2 * $die_margin}]
  set die_height [expr {$core_height + 2 * $die_margin}]
  if {$die_width * $die_height <= $die_area_max} break
  set core_width [expr {$core_width - $site_width}]
}
puts [format "Die: %.1f um2, limit %.1f um2" [expr {$die_width * $die_height}] $die_area_max]
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $die_margin $die_margin [expr {$die_margin + $core_width}] [expr {$die_margin + $core_height}]]
source $platform/openRoad/make_tracks.tcl
set core [$block getCoreArea]
set x0 [um [$core xMin]]
set y0 [um [$core yMin]]
set core_width [um [$core dx]]
set core_height [um [$core dy]]
puts [format "Core: %.3f x %.3f um, die %.3f x %.3f um" $core_width $core_height $die_width $die_height]

# Split tie cells so that each load has its own
repair_tie_fanout [lindex $tie_low 0]/[lindex $tie_low 1]
repair_tie_fanout [lindex $tie_high 0]/[lindex $tie_high 1]

# Find the macros by master; instance names sort into bank order
proc macros_of {master_name} {
  set found {}
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} { lappend found [list [$inst getName] $inst] }
  }
  return [lmap pair [lsort -dictionary -index 0 $found] { lindex $pair 1 }]
}
set banks [macros_of fakeram_256x128]
set tags [macros_of fakeram7_128x64]
set caches [macros_of fakeram7_64x256]
if {[llength $banks] != 8 || [llength $tags] != 1 || [llength $caches] != 2} {
  error "expected 8 banks, 1 tag and 2 counter-cache macros, found [llength $banks], [llength $tags], [llength $caches]"
}
set bank_width [um [[[lindex $banks 0] getMaster] getWidth]]
set bank_height [um [[[lindex $banks 0] getMaster] getHeight]]
set tag_width [um [[[lindex $tags 0] getMaster] getWidth]]
set tag_height [um [[[lindex $tags 0] getMaster] getHeight]]
set cache_width [um [[[lindex $caches 0] getMaster] getWidth]]
set cache_height [um [[[lindex $caches 0] getMaster] getHeight]]

# Lay out the data store as released: top pair-row flush north, the central channel, the bottom pair-row
set pair_width [expr {2 * $bank_width + $pair_channel}]
set top_row_y [expr {$core_height - $bank_height}]
set bottom_row_y [expr {$top_row_y - $central_channel - $bank_height}]
set store_east [expr {$west_strip + 2 * $pair_width}]

# Counter cache: CC1 flush east, CC0 west of it across the shared channel, both flush south
set cache1_x [expr {$core_width - $cache_width}]
set cache0_x [expr {$cache1_x - $cache_channel - $cache_width}]
set cache_top $cache_height

# Check every channel against the core
proc require {condition message} {
  if {![uplevel 1 [list expr $condition]]} { error "floorplan does not fit: $message" }
  puts "fits: $message"
}
require {$west_strip >= 15} "west strip $west_strip um >= 15 um"
require {$pair_channel >= 15} "pair channel $pair_channel um >= 15 um"
require {$central_channel >= 25 && $central_channel >= $tag_height} "central channel $central_channel um >= 25 um and the tag macro"
require {$cache_channel >= 25} "counter-cache channel $cache_channel um >= 25 um"
require {$bottom_row_y >= $min_edge_gap} "bottom pair-row [format %.2f $bottom_row_y] um from the south edge >= $min_edge_gap um"
require {$core_width - $store_east >= $min_edge_gap} "east logic [format %.2f [expr {$core_width - $store_east}]] um wide >= $min_edge_gap um"
require {$bottom_row_y - $cache_top >= $min_edge_gap} "band above the counter cache [format %.2f [expr {$bottom_row_y - $cache_top}]] um tall >= $min_edge_gap um"
require {$cache0_x >= $min_edge_gap} "south-west logic [format %.2f $cache0_x] um wide >= $min_edge_gap um"

# Place a macro at core coordinates; place_macro puts its pins on the tracks.
# Snapping may push a macro flush with the north or east edge out of the core by part of a track: step it back.
proc place_at {inst x y orientation} {
  set core [$::block getCoreArea]
  for {set step 0} {$step < 4} {incr step} {
    $inst setPlacementStatus UNPLACED
    place_macro -macro_name [$inst getName] -location [list [expr {$::x0 + $x}] [expr {$::y0 + $y}]] -orientation $orientation
    set box [$inst getBBox]
    if {[$box xMax] > [$core xMax]} { set x [expr {$x - 0.048}]; continue }
    if {[$box yMax] > [$core yMax]} { set y [expr {$y - 0.048}]; continue }
    break
  }
}

# Pair q holds banks q and q+4; pins face the pair's channel, address pins face the central channel
foreach quarter {0 1 2 3} {
  set x [expr {$west_strip + ($quarter % 2) * $pair_width}]
  if {$quarter < 2} {
    set y $bottom_row_y
    set orient_west MY
    set orient_east R0
  } else {
    set y $top_row_y
    set orient_west R180
    set orient_east MX
  }
  place_at [lindex $banks $quarter] $x $y $orient_west
  place_at [lindex $banks [expr {$quarter + 4}]] [expr {$x + $bank_width + $pair_channel}] $y $orient_east
}

# Tag macro at the west end of the central channel, pins east toward the compare logic
set tag_y [expr {$bottom_row_y + $bank_height + ($central_channel - $tag_height) / 2}]
place_at [lindex $tags 0] $west_strip $tag_y MY

# Counter cache flush south: CC1 (u_sram_high, node bits 511:256) flush east in R0 with its pins west, CC0
# (u_sram_low, bits 255:0) in MY with its pins east, so that every signal pin faces a pin of the other macro
# across the shared channel. Names sort high before low.
lassign $caches cache_high cache_low
place_at $cache_high $cache1_x 0 R0
place_at $cache_low $cache0_x 0 MY

# Soft placement blockage: the shared channel is the pins' escape. Global placement keeps logic out of it,
# and only the pins' own cells are legalized there: the buffers that repair puts on the pins' nets and the
# first gate that a pin drives. A hard blockage left 40 such cells, placed at their pins, with no legal site
# in reach, and detailed placement failed (runs/compact/trials.rst).
proc blockage {x1 y1 x2 y2} {
  set box [odb::dbBlockage_create $::block [dbu [expr {$::x0 + $x1}]] [dbu [expr {$::y0 + $y1}]] \
    [dbu [expr {$::x0 + $x2}]] [dbu [expr {$::y0 + $y2}]]]
  $box setSoft
}
blockage [expr {$cache0_x + $cache_width}] 0 $cache1_x $cache_top

# Taps and end caps; rows are cut around the macros
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

# Pins: packet pipeline west, by quarter beside the banks; requests and responses bit by bit
proc bus_bits {pattern} {
  return [lsort -dictionary [lmap term [$::block getBTerms] {
    if {![string match $pattern [$term getName]]} continue
    $term getName
  }]]
}
proc interleave {first second} {
  set merged {}
  foreach a $first b $second { lappend merged {*}[concat $a $b] }
  return $merged
}
proc quarter_bits {name quarter} {
  return [lmap bit [bus_bits ${name}*] {
    regexp {\[(\d+)\]} $bit -> index
    if {$index / 128 != $quarter} continue
    set bit
  }]
}
# Spread an ordered pin list over an interval of the west edge, on M4 tracks
proc place_west {names low high} {
  set pitch 0.048
  set step [expr {($high - $low) / [llength $names]}]
  foreach name $names index [lsearch -all $names *] {
    set y [expr {0.012 + $pitch * round(($low + ($index + 0.5) * $step - 0.012) / $pitch)}]
    place_pin -pin_name $name -layer $::pin_layer_horizontal -location [list 0.1 $y] -pin_size {0.2 0.024} \
      -force_to_die_boundary
  }
}
# The bottom quarters' bits lie beside the bottom pair-row only, since the south-west below it holds the AES
# engine and the sequencer
set south_span [list [expr {$y0 + $bottom_row_y + 1}] [expr {$y0 + $bottom_row_y + $bank_height}]]
set north_span [list [expr {$y0 + $bottom_row_y + $bank_height + $central_channel}] [expr {$y0 + $core_height - 2}]]
foreach quarter {1 0 2 3} span [list $south_span $south_span $north_span $north_span] half {0 1 0 1} {
  lassign $span low high
  set middle [expr {($low + $high) / 2}]
  set bits [interleave [quarter_bits req_data $quarter] [quarter_bits rsp_data $quarter]]
  # Top-row banks are mirrored, so their bit 0 sits at the north end
  if {$quarter >= 2} { set bits [lreverse $bits] }
  if {$half} { place_west $bits $middle $high } else { place_west $bits $low $middle }
}
set control [concat req_valid req_ready req_op [bus_bits req_id*] rsp_valid [bus_bits rsp_status*] [bus_bits rsp_id*]]
set_io_pin_constraint -pin_names $control \
  -region left:[expr {$y0 + $bottom_row_y + $bank_height}]-[expr {$y0 + $bottom_row_y + $bank_height + $central_channel}]

# Pins: NoC east, beside the logic north of the counter cache
set_io_pin_constraint -pin_names [bus_bits m_axi_*] \
  -region right:[expr {$y0 + $cache_top + 5}]-[expr {$y0 + $core_height - 2}]

# Pins: register interface, clocks, resets and scan south, west of the counter cache. The clock tree's roots
# lie near the middle of the block, about 85 to 90 um from the west die edge: the clock pin takes the east end
# of the span, nearest them, and the reset and scan-enable pins sit beside it. With the clock pin at 47 um,
# trial B's trunk from the port buffer to the root was 183 um against 141 um in the released outline, and
# the registers' insertion at SS reached 351.7 ps after global route (limit 350).
set south_end [expr {$x0 + $cache0_x - 2}]
set south_length [expr {$south_end - $x0 - 2}]
set_io_pin_constraint -pin_names [concat [bus_bits s_axil_*] irq lite_clk lite_rst_n] \
  -region bottom:[expr {$x0 + 2}]-[expr {$x0 + 2 + 0.78 * $south_length}]
set_io_pin_constraint -pin_names {rst_n scan_en} \
  -region bottom:[expr {$x0 + 2 + 0.82 * $south_length}]-[expr {$x0 + 2 + 0.92 * $south_length}]
set_io_pin_constraint -pin_names {clk} -region bottom:[expr {$south_end - 2}]-[expr {$south_end}]
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set centre [expr {$x0 + 2 + ($chain + 0.5) * ($south_end - $x0 - 2) / $scan_chains}]
  set_io_pin_constraint -pin_names [list scan_in\[$chain\] scan_out\[$chain\]] \
    -region bottom:[expr {$centre - 2}]-[expr {$centre + 2}]
}
place_pins -hor_layers "$pin_layer_horizontal M6" -ver_layers "$pin_layer_vertical M7" -min_distance 1 -min_distance_in_tracks \
  -exclude top:* -exclude right:[expr {$y0 - $die_margin}]-[expr {$y0 + $cache_top + 5}] \
  -exclude bottom:[expr {$south_end}]-[expr {$die_width}]

# Report
set util [expr {100 * $placed_area / ($core_width * $core_height)}]
puts [format "Utilization after the scan swap: %.1f%% of %.1f x %.1f um" $util $core_width $core_height]
report_design_area
write_db $flow_dir/2_floorplan.odb
