# Taps and the partition supply grid: M1 and M2 rails, M5 and M6 straps, supply pins on M6

# taps
# The halo cuts the rows back from every macro, which keeps cells off its edges.
set halo [setting MACRO_HALO]
tapcell -distance [setting TAP_DISTANCE] -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x $halo -halo_width_y $halo

# supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# standard-cell grid
define_pdn_grid -name core -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.6 -pitch [setting STRAP_PITCH] -offset 1.2
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.6 -pitch [setting STRAP_PITCH] -offset 1.2
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# memories
# Their supplies are M4 rails across the whole macro, so M5 straps over them carry the rails up to M6.
define_pdn_grid -macro -name memories -cells [setting MACROS] -halo [list $halo $halo $halo $halo] -grid_over_boundary
add_pdn_stripe -grid memories -layer M5 -width 0.12 -spacing 0.6 -pitch 4.8 -offset 1.2
add_pdn_connect -grid memories -layers {M4 M5}
add_pdn_connect -grid memories -layers {M5 M6}

pdngen
