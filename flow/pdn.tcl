# Taps and power grid

source [file join [file dirname [info script]] setup.tcl]

# Insert taps
# Rows narrower than 14 um beside the macros would get no tap, so cut them away with the 2 um halo.
tapcell -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
  -distance 25 -halo_width_x 2 -halo_width_y 2 -row_min_width 14

# Connect supply pins
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid
# M7 straps are the block's supply pins. M8 and M9 stay free for the top's grid.
define_pdn_grid -name core -voltage_domains CORE -pins M7

# Rails on M1 and M2
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins

# Straps on M5, M6 and M7
add_pdn_stripe -grid core -layer M5 -width 0.12 -pitch 5.4 -offset 1.35
add_pdn_stripe -grid core -layer M6 -width 0.288 -pitch 5.4 -offset 1.35
add_pdn_stripe -grid core -layer M7 -width 0.544 -pitch 10.8 -offset 2.7 -extend_to_boundary

# Vias
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Space the V6 cuts at 78 nm, since the default arrays break the V6 spacing rule of the deck.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078

# Memory grid
# The macros' supply pins are M4 bars across their width. M5 straps over each macro take them
# up to the core grid's M6.
define_pdn_grid -name memory -voltage_domains CORE -macro -cells fakeram7_256x256 \
  -halo {2 2 2 2} -grid_over_boundary
add_pdn_stripe -grid memory -layer M5 -width 0.12 -pitch 5.4 -offset 1.35
add_pdn_connect -grid memory -layers {M4 M5}
add_pdn_connect -grid memory -layers {M5 M6}

pdngen

# Check the grid
foreach net {VDD VSS} {
  check_power_grid -net $net
}

write_db [file join $results pdn.odb]
write_def [file join $results pdn.def]
