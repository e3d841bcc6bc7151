# vtf_lane floorplan: outline, setup stores, pins, taps, grid and scan flops

source flow/common/open.tcl
source flow/common/settings.tcl
source flow/common/outline.tcl

# outline
# The core leaves a margin of a few sites and rows inside the outline for the supply straps' ends.
set margin_x [setting CORE_MARGIN_X]
set margin_y [setting CORE_MARGIN_Y]
initialize_floorplan -site asap7sc7p5t -die_area [list 0 0 $lane_width $lane_height] \
  -core_area [list $margin_x $margin_y [expr {$lane_width - $margin_x}] [expr {$lane_height - $margin_y}]]
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

# setup stores
# The four stores stand at the outer (west) end in two columns, one pipe's pair to a column. They are
# mirrored so that their pins, which are all on one edge, face the spine, and the gap between the
# columns is the routing channel of the west column's pins.
set stores [lsort -dictionary [lmap inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeram7_64x256"} continue
  $inst getName
}]]
if {[llength $stores] != 4} { error "expected 4 setup stores, found [llength $stores]" }
set store_width 33.25
set store_height 46.8
set store_channel [setting STORE_CHANNEL]
set store_gap [setting STORE_GAP]
set store_x0 [expr {$margin_x + 1.0}]
set store_y0 [expr {($lane_height - 2 * $store_height - $store_gap) / 2}]
foreach name $stores index {0 1 2 3} {
  set column [expr {$index / 2}]
  set row [expr {$index % 2}]
  set x [expr {$store_x0 + $column * ($store_width + $store_channel)}]
  set y [expr {$store_y0 + $row * ($store_height + $store_gap)}]
  place_macro -macro_name $name -location [list $x $y] -orientation MY
}

# Keep the west column's channel clear of logic for its wires. The blockage is soft, so that the taps
# and the buffers of later repair may still stand there.
set channel_left [expr {$store_x0 + $store_width + 0.5}]
set channel_right [expr {$channel_left + $store_channel - 1.0}]
set channel [odb::dbBlockage_create $block [um $channel_left] [um $store_y0] [um $channel_right] \
  [um [expr {$store_y0 + 2 * $store_height + $store_gap}]]]
$channel setSoft

# key pins on the inner (east) edge, at the heights that the dedupe's pins repeat
set y $key_first
foreach name [key_pin_names] {
  place_pin -pin_name $name -layer M4 -location [list $lane_width [format %.3f $y]] -pin_size {0.2 0.024} -force_to_die_boundary
  set y [expr {$y + $key_pitch}]
}

# input pins on the south edge at the inner end, records farthest from the spine
set pin_groups {
  {rec_valid rec_buffer rec_addr* rec_last rec_data*}
  {cfg_lod_bias* cfg_lod_min* cfg_lod_max*}
  {smp_valid smp_data* smp_last smp_ready}
  {core_clk core_rst_n scan_en scan_in* scan_out*}
}
set south_right [expr {$lane_width - 2.0}]
set south_left [expr {$south_right - [setting SOUTH_PIN_SPAN]}]
set ordered {}
foreach group $pin_groups {
  foreach pattern $group {
    lappend ordered {*}[lsort -dictionary [lmap port [get_ports $pattern] { get_name $port }]]
  }
}
set_io_pin_constraint -pin_names $ordered -region bottom:$south_left-$south_right -group -order
place_pins -hor_layers M4 -ver_layers M5 -min_distance 0.096

source flow/common/power.tcl
source flow/common/scan_swap.tcl
source flow/common/spares.tcl

write_db $::env(OUTPUT)
