# Taps and the top supply grid: M1 and M2 rails, M5 and M6 straps for the top's cells, M7 to M9 over the die

# taps
# The halo cuts the rows back from every partition, so that no cell stands against its edge. Across the
# spine channels it removes the rows altogether: they carry only the key links, straight from register to
# register, and a cell there could reach anything else only across the partitions, where the top has no
# horizontal layer.
set halo_x [expr {$spine_channel / 2}]
set halo_y [setting PARTITION_HALO]
set tap TAPCELL_ASAP7_75t_[setting CELL_FLAVOUR]
tapcell -distance [setting TAP_DISTANCE] -tapcell_master $tap -endcap_master $tap -halo_width_x $halo_x \
  -halo_width_y $halo_y

# supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# standard-cell grid
# The M6 straps are dense enough that every channel between the partitions holds a pair. Without M6 in
# the strip and the channels, pdngen finds no way from the rails up to M7 there.
define_pdn_grid -name core
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.6 -pitch [setting STRAP_PITCH] -offset 1.2
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.6 -pitch [setting M6_STRAP_PITCH] -offset 1.2

# top straps
# VDD and VSS alternate every half pitch on M7 and M9, and the GPU's grid feeds the M9 straps every
# FEED_PITCH in both directions. M7 can be no wider than 0.544 um, so M8, which carries no signals, gets a
# second set of straps a quarter pitch above the first, starting with VDD. That shortens the run down M7 to
# the partitions' pins and the strip, and every feed point still sits on an M8 strap of its own net (the
# order is VSS, VDD, VDD, VSS).
set feed [setting FEED_PITCH]
set m7_pitch [setting M7_STRAP_PITCH]
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing [expr {$m7_pitch / 2 - 0.544}] -pitch $m7_pitch -offset 2.7
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing [expr {$feed / 2 - 1.6}] -pitch $feed -offset 5.0
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing [expr {$feed / 2 - 1.6}] -pitch $feed \
  -offset [expr {5.0 + $feed / 4}] -starts_with POWER
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing [expr {$feed / 2 - 1.6}] -pitch $feed -offset 5.0

# The cut pitches keep pdngen's via arrays on V6 and V8 apart by the deck's spacing, which its default
# arrays break.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# partitions: their M6 supply pins join the M7 straps above them
define_pdn_grid -macro -name partitions -cells [setting PARTITIONS] -halo [list $halo_x $halo_y $halo_x $halo_y] \
  -grid_over_boundary
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch {0.078 0.078}

pdngen
