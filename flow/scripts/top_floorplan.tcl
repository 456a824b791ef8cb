# REGIONS
set margin 1.08
set west_end 40.0
set east_end 30.0
set channel 10.0
set middle_channel 12.0
set north_strip 8.0
set south_strip 10.0
# Tiles sit on a 0.432 um grid, a multiple of the M4 and M5 pitch and of the
# site, so that their pins land on the top's tracks.
set grid 0.432
set sram_height 42.0

set stream [open $::env(TILE_RESULTS)/txdfe_tile.lef]
set lef [read $stream]
close $stream
if {![regexp {MACRO txdfe_tile.*?SIZE ([0-9.]+) BY ([0-9.]+) ;} $lef -> tile_width tile_height]} {
    error "top_floorplan: no SIZE for txdfe_tile in its LEF"
}

proc snap_up {value grid} {
    return [expr {$grid * ceil($value / $grid - 1e-6)}]
}

proc snap_down {value grid} {
    return [expr {$grid * floor($value / $grid + 1e-6)}]
}

# TILE COLUMNS
# The column pitch rounds up, so a vertical channel is 10 um to 10.43 um.
set pitch [snap_up [expr {$tile_width + $channel}] $grid]
set first [snap_up [expr {$margin + $west_end}] $grid]
set columns {}
for {set column 0} {$column < 8} {incr column} {
    lappend columns [format %.3f [expr {$first + $column * $pitch}]]
}

# TILE ROWS
# The middle channel rounds down, to stay within 12 um.
set south [snap_up [expr {$margin + $south_strip}] $grid]
set north [snap_down [expr {$south + $tile_height + $middle_channel}] $grid]
set rows [list [format %.3f $south] [format %.3f $north]]

# OUTLINE
set core_right [snap_up [expr {[lindex $columns end] + $tile_width + $east_end}] $grid]
set core_top [snap_up [expr {$north + $tile_height + $north_strip}] 2.16]
set die_right [expr {$core_right + $margin}]
set die_top [expr {$core_top + $margin}]

# SRAMS
# Both sit against the core's west and east edges, centred on the middle channel.
set middle [expr {($south + $tile_height + $north) / 2}]
set sram_y [snap_down [expr {$middle - $sram_height / 2}] 0.048]

# CLOCK PIN
# At the centre of the channel between columns 3 and 4, where the trunk rises.
set clock_x [expr {([lindex $columns 3] + $tile_width + [lindex $columns 4]) / 2}]

set stream [open $::env(TOP_FLOORPLAN_MK) w]
puts $stream [format "# tile %.3f x %.3f um, column pitch %.3f um, middle channel %.3f um" \
    $tile_width $tile_height $pitch [expr {$north - $south - $tile_height}]]
puts $stream [format "export DIE_AREA = 0 0 %.3f %.3f" $die_right $die_top]
puts $stream [format "export CORE_AREA = %.3f %.3f %.3f %.3f" $margin $margin $core_right $core_top]
puts $stream "export TOP_TILE_COLUMNS = $columns"
puts $stream "export TOP_TILE_ROWS = $rows"
puts $stream [format "export TOP_SRAM_Y = %.3f" $sram_y]
puts $stream [format "export TOP_CLOCK_X = %.3f" $clock_x]
close $stream
puts [format "top_floorplan: die %.3f x %.3f um" $die_right $die_top]
