set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set columns $::env(TOP_TILE_COLUMNS)
lassign $::env(TOP_TILE_ROWS) south_row north_row

# Index of the chain or radio in an instance name such as g_chain[5].u_tile
proc top_index {inst prefix} {
    if {![regexp "${prefix}\\\\?\\\[(\[0-9\]+)" [$inst getName] -> index]} {
        error "top_macros: no $prefix index in [$inst getName]"
    }
    return $index
}

# TILES
# Column c holds chain 2c in the north row and chain 2c+1 in the south row.
set tiles 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "txdfe_tile"} {
        continue
    }
    set chain [top_index $inst g_chain]
    set x [lindex $columns [expr {$chain / 2}]]
    set y [expr {$chain % 2 == 0 ? $north_row : $south_row}]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation R0 -exact
    $inst setPlacementStatus FIRM
    incr tiles
}
if {$tiles != 16} {
    error "top_macros: found $tiles tiles, not 16"
}

# SRAMS
# Radio 0's SRAM is mirrored so that its pins face east, radio 1's faces west.
set srams 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getName] ne "fakeram_256x64"} {
        continue
    }
    set radio [top_index $inst g_radio]
    if {$radio == 0} {
        set x [expr {double([$core xMin]) / $dbu}]
        set orientation MY
    } else {
        set x [expr {double([$core xMax] - [$master getWidth]) / $dbu}]
        set orientation R0
    }
    place_macro -macro_name [$inst getName] -location [list $x $::env(TOP_SRAM_Y)] \
        -orientation $orientation -exact
    $inst setPlacementStatus FIRM
    incr srams
}
if {$srams != 2} {
    error "top_macros: found $srams SRAMs, not 2"
}
