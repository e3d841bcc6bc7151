# vtf_dedupe floorplan: outline, banks and lists, pins, taps, grid and scan flops

source flow/common/open.tcl
source flow/common/settings.tcl
source flow/common/outline.tcl

# outline
set margin_x [setting CORE_MARGIN_X]
set margin_y [setting CORE_MARGIN_Y]
initialize_floorplan -site asap7sc7p5t -die_area [list 0 0 $dedupe_width $dedupe_height] \
  -core_area [list $margin_x $margin_y [expr {$dedupe_width - $margin_x}] [expr {$dedupe_height - $margin_y}]]
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

proc instances_of {master} {
  lsort -dictionary [lmap inst [$::block getInsts] {
    if {[[$inst getMaster] getName] ne $master} continue
    $inst getName
  }]
}

# banks and lists
# Two columns along the centre line with their pins facing outward, toward the issue logic and the lanes
# on each side: the west column as drawn, the east column mirrored. The lists stand at the south end,
# under the banks, next to the drain pins.
set banks [instances_of fakeram_256x64]
set lists [instances_of fakeram7_128x64]
if {[llength $banks] != 8 || [llength $lists] != 2} {
  error "expected 8 banks and 2 lists, found [llength $banks] and [llength $lists]"
}
set bank_width 16.72
set bank_height 42.0
set list_height 21.6
set gap [setting BANK_GAP]
set west_x [expr {$dedupe_width / 2 - [setting BANK_COLUMN_GAP] / 2 - $bank_width}]
set east_x [expr {$dedupe_width / 2 + [setting BANK_COLUMN_GAP] / 2}]
set list_y [setting LIST_BOTTOM]
place_macro -macro_name [lindex $lists 0] -location [list $west_x $list_y] -orientation R0
place_macro -macro_name [lindex $lists 1] -location [list $east_x $list_y] -orientation MY
set bank_y [expr {$list_y + $list_height + $gap}]
foreach name $banks index {0 1 2 3 4 5 6 7} {
  set row [expr {$index / 2}]
  set y [expr {$bank_y + $row * ($bank_height + $gap)}]
  if {$index % 2} {
    place_macro -macro_name $name -location [list $east_x $y] -orientation MY
  } else {
    place_macro -macro_name $name -location [list $west_x $y] -orientation R0
  }
}

# key pins on the long sides, lanes 0 and 2 west, 1 and 3 east, each at the height of its lane's pins
foreach lane {0 1 2 3} {
  set x [expr {$lane % 2 ? $dedupe_width : 0.0}]
  set y [expr {$key_first + ($lane >= 2 ? $lane_height + $row_channel : 0.0)}]
  foreach name [key_pin_names] {
    place_pin -pin_name [dedupe_key_pin_name $lane $name] -layer M4 -location [list $x [format %.3f $y]] \
      -pin_size {0.2 0.024} -force_to_die_boundary
    set y [expr {$y + $key_pitch}]
  }
}

# drain, status, configuration, clock, reset and scan on the south edge, under the lists
set south_left [expr {($dedupe_width - [setting SOUTH_PIN_SPAN]) / 2}]
set south_right [expr {$south_left + [setting SOUTH_PIN_SPAN]}]
set ordered {}
foreach pattern {drain_* stat_* cfg_* core_clk core_rst_n scan_en scan_in* scan_out*} {
  lappend ordered {*}[lsort -dictionary [lmap port [get_ports $pattern] { get_name $port }]]
}
set_io_pin_constraint -pin_names $ordered -region bottom:$south_left-$south_right -group -order
place_pins -hor_layers M4 -ver_layers M5 -min_distance 0.096

source flow/common/power.tcl

# straps beside the bank columns
# The memories' halo cuts every core strap within 2 um of a column, so the rows along the east column were
# fed VSS from 5.1 um away and those along the west column VSS and VDD from 3.8 and 3.0 um, through the
# rails alone. We add a strap of each such net just outside the halo edges (72.72 and 33.12 um), 0.72 um
# from its neighbour as in the grid's own pairs. The grid is built by then, so it is ripped up and built
# again with them.
pdngen -ripup
foreach {net x} {VSS 73.92 VDD 32.58 VSS 31.86} {
  add_pdn_stripe -grid core -layer M5 -width 0.12 -nets $net -pitch $dedupe_width -number_of_straps 1 \
    -offset [expr {$x - $margin_x}]
}
pdngen

source flow/common/scan_swap.tcl
source flow/common/spares.tcl

write_db $::env(OUTPUT)
