# SUPPLIES
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# TOP GRID
# M1 and M2 rails and M5 straps feed the strips, channels and ends. M6 and M7
# straps run over the channels, and the M8 and M9 mesh is the top's supply pin,
# fed at the bump points.
define_pdn_grid -name top -voltage_domains CORE -pins M9
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 1.5
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 1.5
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 0.128 -pitch 10.8 -offset 2.0

# M8 and M9 hold no signals, so the mesh takes most of both. Sign-off reads them
# at 0.4 ohm a square, and straps of a rail 20 to 25 um apart dropped 2% between
# the bumps. M8 pairs stand 1.0 um apart, its spacing for wide metal.
add_pdn_stripe -grid top -layer M8 -width 1.6 -spacing 1.0 -pitch 5.4 -offset 2.0

# M9 pairs sit at each bump column and halfway between, so every pad covers a
# strap of its own rail. The offsets were set for a 936.8 um die (pairs 4 um
# either side of x = 18.4 + 50k). On the 933.3 um die the bumps are centred at
# x = 16.7 + 50k, so the pairs lie 2.3 um west (VSS) and 5.7 um east (VDD) of
# each column, still under the 16 um pads. The second set lies between. Its
# first pair lands over SRAM 0, whose nearest VSS bumps are 50 um away.
add_pdn_stripe -grid top -layer M9 -width 1.6 -spacing 6.4 -pitch 25.0 -offset 13.32
add_pdn_stripe -grid top -layer M9 -width 1.6 -spacing 2.4 -pitch 25.0 -offset 2.82

add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
# Default V6 and V8 arrays break the cut spacing rules, hence the cut pitches.
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# TILES
# Each tile's M5 straps are its supply pins. Over the tiles M6 runs at half the
# top's pitch, which doubles the vias onto each pin. Every other strap keeps the
# top's own M6 track, so the offset differs between the two rows of tiles.
set block [ord::get_db_block]
set core_y [ord::dbu_to_microns [[$block getCoreArea] yMin]]
set rows [dict create]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "txdfe_tile"} {
        continue
    }
    set shift [expr {$core_y + 1.5 - [ord::dbu_to_microns [[$inst getBBox] yMin]]}]
    set offset [format %.3f [expr {$shift - 2.7 * floor($shift / 2.7)}]]
    # pdngen reads -instances as regular expressions
    dict lappend rows $offset ^[regsub -all {[][\\.()]} [$inst getName] {\\&}]$
}

foreach offset [dict keys $rows] {
    set grid tiles_[string map {. _} $offset]
    define_pdn_grid -name $grid -macro -instances [dict get $rows $offset] -voltage_domains CORE
    add_pdn_stripe -grid $grid -layer M6 -width 0.288 -spacing 0.096 -pitch 2.7 -offset $offset
    add_pdn_connect -grid $grid -layers {M5 M6}
    add_pdn_connect -grid $grid -layers {M6 M7} -cut_pitch 0.078
}

# SRAMS
# The SRAM's supply pins run on M4. Its own M5 to M7 straps, at twice the top's
# density, carry its current to M8. No signal crosses an SRAM.
define_pdn_grid -name srams -macro -cells fakeram_256x64 -voltage_domains CORE \
    -halo {1.0 1.0 1.0 1.0}
add_pdn_stripe -grid srams -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 1.0
add_pdn_stripe -grid srams -layer M6 -width 0.288 -spacing 0.096 -pitch 2.7 -offset 1.0
add_pdn_stripe -grid srams -layer M7 -width 0.544 -spacing 0.128 -pitch 5.4 -offset 1.0
add_pdn_connect -grid srams -layers {M4 M5}
add_pdn_connect -grid srams -layers {M5 M6}
add_pdn_connect -grid srams -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid srams -layers {M7 M8}
