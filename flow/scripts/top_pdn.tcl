# SUPPLIES
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# TOP GRID
# M1 and M2 rails and M5 straps feed the strips, channels and ends. M6 and M7
# straps run over the channels and the tiles, and the M8 and M9 mesh is the
# top's supply pin, fed at the bump points.
define_pdn_grid -name top -voltage_domains CORE -pins M9
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 1.5
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 1.5
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 0.128 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid top -layer M8 -width 1.6 -spacing 0.32 -pitch 21.6 -offset 4.0
# M9 pairs sit 4 um either side of each bump column (x = 18.4 + 50k) and halfway
# between, so every bump's pad covers a strap of its own rail.
add_pdn_stripe -grid top -layer M9 -width 1.6 -spacing 6.4 -pitch 25.0 -offset 13.32
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
# Default V6 and V8 arrays break the cut spacing rules, hence the cut pitches.
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# TILES
# Each tile's M5 straps are its supply pins, taken from the M6 straps above.
define_pdn_grid -name tiles -macro -cells txdfe_tile -voltage_domains CORE
add_pdn_connect -grid tiles -layers {M5 M6}

# SRAMS
# The SRAM's supply pins run on M4, under the top's M5 straps.
define_pdn_grid -name srams -macro -cells fakeram_256x64 -voltage_domains CORE \
    -halo {1.0 1.0 1.0 1.0}
add_pdn_connect -grid srams -layers {M4 M5}
