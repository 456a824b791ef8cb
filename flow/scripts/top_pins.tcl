set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set die_top [expr {double([$die yMax]) / $dbu}]
set core_left [expr {double([$core xMin]) / $dbu}]
set core_right [expr {double([$core xMax]) / $dbu}]
set core_bottom [expr {double([$core yMin]) / $dbu}]
set core_top [expr {double([$core yMax]) / $dbu}]
set die_right [expr {double([$die xMax]) / $dbu}]
set columns $::env(TOP_TILE_COLUMNS)
set sram_bottom [expr {$::env(TOP_SRAM_Y) - 2.0}]
set sram_top [expr {$::env(TOP_SRAM_Y) + 44.0}]

set stream [open $::env(TILE_RESULTS)/txdfe_tile.lef]
regexp {MACRO txdfe_tile.*?SIZE ([0-9.]+) BY} [read $stream] -> tile_width
close $stream

source [file join [file dirname [info script]] port_bits.tcl]

# Spread pins evenly along an edge between two coordinates in um, in order.
proc top_spread {pins edge from to} {
    upvar die_top die_top die_right die_right
    set count [llength $pins]
    set index 0
    foreach pin $pins {
        set position [expr {$count == 1 ? ($from + $to) / 2.0 : $from + ($to - $from) * $index / ($count - 1.0)}]
        switch $edge {
            north { set layer M5; set location [list $position $die_top] }
            south { set layer M5; set location [list $position 0] }
            west { set layer M4; set location [list 0 $position] }
            east { set layer M4; set location [list $die_right $position] }
        }
        if {$layer eq "M5"} {
            set size {0.024 0.240}
        } else {
            set size {0.240 0.024}
        }
        place_pin -pin_name $pin -layer $layer -location $location -pin_size $size \
            -force_to_die_boundary
        incr index
    }
}

# MODEM AND DAC
# Chain 2c takes the west half of column c, chain 2c+1 the east half.
set samples [port_bits mdm_sample]
set lanes [port_bits dac_sample]
for {set chain 0} {$chain < 16} {incr chain} {
    set left [expr {[lindex $columns [expr {$chain / 2}]] + ($chain % 2) * $tile_width / 2 + 1.0}]
    set right [expr {$left + $tile_width / 2 - 2.0}]
    top_spread [lrange $samples [expr {25 * $chain}] [expr {25 * $chain + 24}]] north $left $right
    top_spread [lrange $lanes [expr {84 * $chain}] [expr {84 * $chain + 83}]] south $left $right
}

# Each radio's packet start and puncture index enter above its loader.
set starts [port_bits mdm_pkt_start]
set punctures [port_bits mdm_punct_idx]
set west_end [lindex $columns 0]
set east_end [expr {[lindex $columns end] + $tile_width}]
top_spread [concat [lrange $punctures 0 6] [lindex $starts 0]] north \
    [expr {$core_left + 4.0}] [expr {$west_end - 4.0}]
top_spread [concat [lrange $punctures 7 13] [lindex $starts 1]] north \
    [expr {$east_end + 4.0}] [expr {$core_right - 4.0}]

# CLOCK
top_spread [port_bits clk] south $::env(TOP_CLOCK_X) $::env(TOP_CLOCK_X)

# WEST: APB requests above SRAM 0, its clock, resets and responses below.
# They keep within TOP_APB_PIN_REACH um of the middle channel, where the west
# end's logic is held (top_regions.tcl), or span the core's height if that is
# not set. Spread over the whole edge, they drew the APB slave's cells to the
# north and south edges of its region, where they packed, and 3,042 of the
# 3,853 violations left after the detailed router's second pass lay in the
# west end (run top-route-9).
set apb_top [expr {$core_top - 2.0}]
set apb_bottom [expr {$core_bottom + 2.0}]
if {[info exists ::env(TOP_APB_PIN_REACH)] && $::env(TOP_APB_PIN_REACH) ne ""} {
    set middle [expr {$::env(TOP_SRAM_Y) + 21.0}]
    set apb_top [expr {min($apb_top, $middle + $::env(TOP_APB_PIN_REACH))}]
    set apb_bottom [expr {max($apb_bottom, $middle - $::env(TOP_APB_PIN_REACH))}]
}
top_spread [concat [port_bits apb_psel] [port_bits apb_penable] [port_bits apb_pwrite] \
    [port_bits apb_paddr] [port_bits apb_pwdata]] west [expr {$sram_top + 2.0}] $apb_top
top_spread [concat [port_bits apb_prdata] [port_bits apb_pslverr] [port_bits apb_pready] \
    [port_bits rst_n] [port_bits presetn] [port_bits pclk]] west $apb_bottom [expr {$sram_bottom - 2.0}]

# EAST: test, clear of SRAM 1
top_spread [concat [port_bits scan_in] [port_bits scan_en]] east [expr {$sram_top + 2.0}] [expr {$core_top - 2.0}]
top_spread [concat [port_bits scan_mode] [port_bits scan_out]] east [expr {$core_bottom + 2.0}] [expr {$sram_bottom - 2.0}]

# Every port must have been placed above. Pins are FIXED, so that the flow's
# own pin placer leaves them where they are.
set unplaced {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    if {![llength [$bterm getBPins]] || [[lindex [$bterm getBPins] 0] getPlacementStatus] eq "NONE"} {
        lappend unplaced [$bterm getName]
    }
}
if {[llength $unplaced]} {
    error "top_pins: ports without a place: $unplaced"
}
