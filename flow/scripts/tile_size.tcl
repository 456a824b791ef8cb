set utilisation [expr {$::env(TILE_UTILISATION) / 100.0}]
set margin 1.08
set grid 0.27

read_db $::env(RESULTS_DIR)/1_synth.odb
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# CELL AREA WITH SCAN
# Every DFFHQN counts as the SDFH that replaces it after floorplan.
set area 0.0
set flops 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[regexp {^DFFHQN(x[0-9]+)_ASAP7_75t_(R|L|SL)$} [$master getName] -> drive vt]} {
        set master [$db findMaster SDFH${drive}_ASAP7_75t_$vt]
        incr flops
    }
    set area [expr {$area + double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
}

set side [expr {$grid * ceil(sqrt($area / $utilisation) / $grid)}]
set die [expr {$side + 2 * $margin}]
set core_end [expr {$margin + $side}]
puts [format "tile_size: %.1f um2 of cells (%d flops as SDFH), core %.2f um square, die %.2f um" \
    $area $flops $side $die]

set stream [open $::env(TILE_FLOORPLAN_MK) w]
puts $stream [format "# %.1f um2 of cells with scan, %d flops, %.0f%% utilisation" $area $flops [expr {100 * $utilisation}]]
puts $stream [format "export DIE_AREA = 0 0 %.3f %.3f" $die $die]
puts $stream [format "export CORE_AREA = %.3f %.3f %.3f %.3f" $margin $margin $core_end $core_end]
close $stream
