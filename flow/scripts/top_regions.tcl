# The APB slave, the crossing, the resets, the NCO registers and radio 0's
# loader and SRAM wrapper are held in the west end, and each column's reset and
# configuration stage in the middle channel at its column. Left free, global
# placement drew the west end's logic into the middle channel over columns 0 to
# 3, under both H-trees and the configuration buses, where routing congestion
# peaked.
#
# The status block's sticky bits stay free as well. Each takes a one-cycle
# pulse from its tile's stream_error. Held in the west end, the pulse of the
# far east column crossed the die in one cycle (1486.5 ps of arrival at SS from
# tile 14, 685 ps of it buffered wire) and missed setup by 65.7 ps after repair
# on the global route (run top-route-9). Free, each bit sits between its tile
# and the APB read mux in the west end, about half the distance either side.
#
# Radio 1's loader and SRAM wrapper stay free. Held in the east end, their
# answers to the APB crossing (access_done and the read data) and the NCO words
# into the loader crossed the die in one cycle through logic, and missed setup
# by up to 173 ps at placement. Those paths need a register stage in the RTL
# before the east end can hold them.
#
# Sourced in every stage that legalises. The detailed placer treats a region as
# closed to cells outside it, so every later legalisation first adds to a region
# each movable cell that repair, the clock tree or global placement has left
# inside it.

proc region_box {region} {
    set box [lindex [$region getBoundaries] 0]
    return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# Whether a point lies in a box {x0 y0 x1 y1}, edges included
proc region_holds {box x y} {
    lassign $box x0 y0 x1 y1
    return [expr {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1}]
}

proc region_adopt {} {
    set block [ord::get_db_block]
    set regions [$block getRegions]
    if {![llength $regions]} {
        return 0
    }

    # An end region also takes the cells over the tiles within reach of it.
    # Repair buffers the long nets from the ends along straight lines, over the
    # tiles next to the ends, and the legal sites nearest to such a buffer lie
    # in the end. Cells on legal sites outside a region stay outside it: when
    # every cell within reach was taken, the 3,229 cells that global placement
    # had spread round the west region (0.57 of a 5 um bin at most) were packed
    # into its edges by legalisation, up to a full bin, and the router's
    # violations gathered there (run top-route-9).
    set dbu [$block getDbUnitsPerMicron]
    set reach [expr {round(20.0 * $dbu)}]
    set tiles {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq "txdfe_tile"} {
            set box [$inst getBBox]
            lappend tiles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    set boxes {}
    foreach region $regions {
        lassign [region_box $region] x0 y0 x1 y1
        set near [list $x0 $y0 $x1 $y1]
        if {[$region getName] eq "west"} {
            set near [list [expr {$x0 - $reach}] [expr {$y0 - $reach}] [expr {$x1 + $reach}] \
                [expr {$y1 + $reach}]]
        }
        lappend boxes [lindex [$region getGroups] 0] [list $x0 $y0 $x1 $y1] $near
    }

    set adopted 0
    foreach inst [$block getInsts] {
        if {[$inst getGroup] ne "NULL" || [[$inst getMaster] isBlock]
            || [$inst getPlacementStatus] ni {PLACED SUGGESTED}} {
            continue
        }
        set box [$inst getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        foreach {group bounds near} $boxes {
            set take [region_holds $bounds $x $y]
            if {!$take && [region_holds $near $x $y]} {
                foreach tile $tiles {
                    if {[region_holds $tile $x $y]} {
                        set take 1
                        break
                    }
                }
            }
            if {$take} {
                $group addInst $inst
                incr adopted
                break
            }
        }
    }
    return $adopted
}

# Every legalisation of the session adopts first, the flow's own included.
if {[info commands ::region_detailed_placement] eq ""} {
    rename ::detailed_placement ::region_detailed_placement
    proc ::detailed_placement {args} {
        set adopted [region_adopt]
        if {$adopted} {
            puts "top_regions: $adopted cells adopted into their regions"
        }
        # Cells over the tiles further from the ends need more than the
        # placer's default reach of 27 um to find a channel (up to 148 um in a trial).
        if {[lsearch -exact $args -max_displacement] < 0} {
            lappend args -max_displacement {150 60}
        }
        ::region_detailed_placement {*}$args
    }
}

# REGIONS
# Made from the tiles' places, each 1 um clear of the tiles. The ends' regions
# come before global placement (top_regions_create.tcl). The column stages'
# come after it, before detailed placement (top_regions_columns.tcl), so they
# bind only legalisation: as groups of 56 cells in the global placer they kept
# it busy for 31 minutes without an end in sight.
proc region_create {kind} {
    set block [ord::get_db_block]
    foreach region [$block getRegions] {
        set name [$region getName]
        if {($kind eq "ends" && $name eq "west") || ($kind eq "column" && [string match column_* $name])} {
            return
        }
    }
    set dbu [$block getDbUnitsPerMicron]
    set core [$block getCoreArea]
    set gap [expr {round(1.0 * $dbu)}]
    set site [[lindex [$block getRows] 0] getSite]
    set site_width [$site getWidth]
    set row_height [$site getHeight]
    set tiles {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq "txdfe_tile"} {
            lappend tiles $inst
        }
    }
    if {![llength $tiles]} {
        error "top_regions: no txdfe_tile instance"
    }
    set west [tcl::mathfunc::min {*}[lmap inst $tiles {[$inst getBBox] xMin}]]
    set bottoms [lsort -integer -unique [lmap inst $tiles {[$inst getBBox] yMin}]]
    if {[llength $bottoms] != 2} {
        error "top_regions: tiles in [llength $bottoms] rows, not 2"
    }
    set south_top [expr {[lindex $bottoms 0] + [[[lindex $tiles 0] getMaster] getHeight]}]
    set north_bottom [lindex $bottoms 1]
    set columns [lsort -integer -unique [lmap inst $tiles {[$inst getBBox] xMin}]]
    set tile_width [[[lindex $tiles 0] getMaster] getWidth]

    # name, box, and the instance names it holds (after the hierarchy's
    # escapes are taken out)
    # The west end's region spans 120 um about the middle channel, not the full
    # height: spread over all of it, the loaders' gated clock trees came out
    # up to 196 ps later than the tile flops.
    set middle [expr {($south_top + $north_bottom) / 2}]
    set half_um [expr {[info exists ::env(TOP_WEST_HALF_HEIGHT)] ? $::env(TOP_WEST_HALF_HEIGHT) : 60.0}]
    set half [expr {round($half_um * $dbu)}]
    set plan [list \
        west [list [$core xMin] [expr {max([$core yMin], $middle - $half)}] [expr {$west - $gap}] \
            [expr {min([$core yMax], $middle + $half)}]] \
            [list {^u_(apb|nco_regs|cross|reset|command)\.} {^g_radio\[0\]\.u_(loader|coef_ram)\.}] \
        ]
    # A column's stage sits at the mouth of the channel west of it, where the
    # tiles' configuration and reset pins are, and reaches 20 um along the
    # middle channel.
    set channel [expr {[lindex $columns 1] - [lindex $columns 0] - $tile_width}]
    set index 0
    foreach x $columns {
        set x0 [expr {max($x - $channel + $gap, $west)}]
        lappend plan column_$index \
            [list $x0 [expr {$south_top + $gap}] [expr {$x + round(20.0 * $dbu)}] [expr {$north_bottom - $gap}]] \
            [list "^g_column\\\[$index\\\]\\.u_column_stage\\."]
        incr index
    }

    set counts {}
    foreach {name bounds patterns} $plan {
        if {($kind eq "ends") != ($name eq "west")} {
            continue
        }
        set members {}
        foreach inst [$block getInsts] {
            if {[[$inst getMaster] isBlock]} {
                continue
            }
            set flat [string map {\\ ""} [$inst getName]]
            foreach pattern $patterns {
                if {[regexp $pattern $flat]} {
                    lappend members $inst
                    break
                }
            }
        }
        if {![llength $members]} {
            continue
        }
        # The box snaps inwards to whole sites and rows: the placement check
        # counts a cell on a split site at the edge as outside its region.
        lassign $bounds x0 y0 x1 y1
        set x0 [expr {[$core xMin] + int(ceil(double($x0 - [$core xMin]) / $site_width)) * $site_width}]
        set x1 [expr {[$core xMin] + int(floor(double($x1 - [$core xMin]) / $site_width)) * $site_width}]
        set y0 [expr {[$core yMin] + int(ceil(double($y0 - [$core yMin]) / $row_height)) * $row_height}]
        set y1 [expr {[$core yMin] + int(floor(double($y1 - [$core yMin]) / $row_height)) * $row_height}]

        # Placement reads a region through a group of its cells.
        set region [odb::dbRegion_create $block $name]
        $region setRegionType INCLUSIVE
        odb::dbBox_create $region $x0 $y0 $x1 $y1
        set group [odb::dbGroup_create $region $name]
        foreach inst $members {
            $group addInst $inst
        }
        lappend counts "$name [llength $members]"
    }
    puts "top_regions: [join $counts {, }]"
}

