set block [ord::get_db_block]

# Names of the synchronisers' first stages (a regular expression), if any.
set sync_first ""
if {[info exists ::env(SCAN_SYNC_FIRST)]} {
    set sync_first $::env(SCAN_SYNC_FIRST)
}

proc scan_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

# The clock port behind a clock pin, through clock gates, buffers and inverters
proc scan_clock_root {net} {
    for {set depth 0} {$depth < 64} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [$bterm getName]
            }
        }
        set driver [scan_driver $net]
        if {$driver eq ""} {
            return ""
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match ICG* $master]} {
            set net [[$inst findITerm CLK] getNet]
        } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
            set net [[$inst findITerm A] getNet]
        } else {
            return ""
        }
    }
    return ""
}

proc scan_center {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Serpentine order of {name x y ...} records over an even number of horizontal
# bands, westward in the first band, so that the chain ends where it started.
proc scan_serpentine {records} {
    set count [llength $records]
    if {$count < 2} {
        return $records
    }
    set ys [lsort -integer [lmap record $records {lindex $record 2}]]
    set xs [lsort -integer [lmap record $records {lindex $record 1}]]
    set height [expr {max(1, [lindex $ys end] - [lindex $ys 0])}]
    set width [expr {max(1, [lindex $xs end] - [lindex $xs 0])}]
    set spacing [expr {sqrt(double($width) * $height / $count)}]
    set bands [expr {max(2, 2 * int(round($height / (4.0 * $spacing))))}]
    set top [lindex $ys end]
    set band_height [expr {double($height) / $bands}]
    set members [lrepeat $bands {}]
    foreach record $records {
        set band [expr {min($bands - 1, int(($top - [lindex $record 2]) / $band_height))}]
        lset members $band [linsert [lindex $members $band] end $record]
    }
    set ordered {}
    for {set band 0} {$band < $bands} {incr band} {
        if {$band % 2 == 0} {
            lappend ordered {*}[lsort -integer -decreasing -index 1 [lindex $members $band]]
        } else {
            lappend ordered {*}[lsort -integer -increasing -index 1 [lindex $members $band]]
        }
    }
    if {[llength $ordered] != $count} {
        error "scan_stitch: serpentine lost flops ([llength $ordered] of $count)"
    }
    return $ordered
}

# With SCAN_GROUP_BY_CLOCK, the flops of each clock net (a gate's output or the
# root) follow one another, the groups in serpentine order of their centres.
# A hop between two gated branches, which the builder does not balance, then
# comes once a group instead of at almost every flop, and so does its hold
# repair.
proc scan_order {records} {
    if {![info exists ::env(SCAN_GROUP_BY_CLOCK)] || !$::env(SCAN_GROUP_BY_CLOCK)} {
        return [scan_serpentine $records]
    }
    set groups {}
    foreach record $records {
        dict lappend groups [dict get $::scan_clock_net [lindex $record 0]] $record
    }
    set centres {}
    dict for {key members} $groups {
        set xs [lmap record $members {lindex $record 1}]
        set ys [lmap record $members {lindex $record 2}]
        set count [llength $members]
        lappend centres [list $key [expr {round([tcl::mathop::+ {*}$xs] / double($count))}] \
            [expr {round([tcl::mathop::+ {*}$ys] / double($count))}]]
    }
    set ordered {}
    foreach centre [scan_serpentine $centres] {
        lappend ordered {*}[scan_serpentine [dict get $groups [lindex $centre 0]]]
    }
    if {[llength $ordered] != [llength $records]} {
        error "scan_stitch: grouping lost flops ([llength $ordered] of [llength $records])"
    }
    return $ordered
}

# Flops whose D a net reaches, through buffers and inverters (DFFHQN gives
# only QN, so synthesis puts an inverter between most flops)
proc scan_data_loads {net {depth 0}} {
    set loads {}
    if {$depth > 8} {
        return $loads
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        set pin [[$iterm getMTerm] getName]
        if {[string match SDFH* $master] && $pin eq "D"} {
            lappend loads [$inst getName]
        } elseif {[regexp {^(BUF|HB|INV)} $master] && $pin eq "A"} {
            lappend loads {*}[scan_data_loads [[$inst findITerm Y] getNet] [expr {$depth + 1}]]
        }
    }
    return $loads
}

# Move each synchroniser's first stage to just ahead of its second stage, so that
# it feeds nothing but that stage.
proc scan_keep_sync_pairs {records pattern} {
    if {$pattern eq ""} {
        return $records
    }
    set block [ord::get_db_block]
    foreach record $records {
        set name [lindex $record 0]
        if {![regexp $pattern $name]} {
            continue
        }
        set first [$block findInst $name]
        set loads [scan_data_loads [[$first findITerm QN] getNet]]
        if {[llength $loads] != 1} {
            error "scan_stitch: synchroniser stage $name drives [llength $loads] flops"
        }
        set second [lindex $loads 0]
        set records [lsearch -all -inline -not -exact -index 0 $records $name]
        set position [lsearch -exact -index 0 $records $second]
        if {$position < 0} {
            error "scan_stitch: $second, after $name, is on another chain"
        }
        set records [linsert $records $position $record]
    }
    return $records
}

proc scan_connect {iterm net} {
    if {[$iterm getNet] ne "NULL"} {
        $iterm disconnect
    }
    $iterm connect $net
}

# Remove the tie cell, and the port buffer behind it, that drove a net which has
# lost its last load.
proc scan_drop_tie {net} {
    if {$net eq "NULL" || [llength [$net getBTerms]] > 0 || [llength [$net getITerms]] != 1} {
        return
    }
    set driver [scan_driver $net]
    if {$driver eq ""} {
        return
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match TIE* $master]} {
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $net
    } elseif {[string match BUF* $master]} {
        set input [[$inst findITerm A] getNet]
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $net
        scan_drop_tie $input
    }
}

# Every scan port gets a buffer of its own beside the pin, as the flow gives the
# other ports, so that the long wire to the chain is an inner net that repair
# can buffer. Returns the net on the chain's side.
proc scan_port_buffer {name} {
    set block [ord::get_db_block]
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
        error "scan_stitch: no port $name"
    }
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_R] \
        "scan_port_[string map {[ _ ] {}} $name]"]
    set box [[lindex [$bterm getBPins] 0] getBBox]
    set core [$block getCoreArea]
    set x [expr {min(max([$box xMin], [$core xMin]), [$core xMax] - [[$buffer getMaster] getWidth])}]
    set y [expr {min(max([$box yMin], [$core yMin]), [$core yMax] - [[$buffer getMaster] getHeight])}]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set inner [odb::dbNet_create $block "[$buffer getName]_net"]
    set outer [$bterm getNet]
    if {[$bterm getIoType] eq "INPUT"} {
        [$buffer findITerm A] connect $outer
        [$buffer findITerm Y] connect $inner
    } else {
        $bterm disconnect
        scan_drop_tie $outer
        set outer [odb::dbNet_create $block "[$buffer getName]_out"]
        $bterm connect $outer
        [$buffer findITerm Y] connect $outer
        [$buffer findITerm A] connect $inner
    }
    return $inner
}

# Connect one chain: records of flops {name x y} and blocks {name x y chains}. A
# block is entered at its scan_in[0] and left at its last scan_out, its own chains
# joined in a row.
proc scan_link {chain records} {
    set block [ord::get_db_block]
    set net [scan_port_buffer "scan_in\[$chain\]"]
    foreach record $records {
        set inst [$block findInst [lindex $record 0]]
        if {[llength $record] > 3} {
            set chains [lindex $record 3]
            for {set inner 0} {$inner < $chains} {incr inner} {
                set pin [$inst findITerm "scan_in\[$inner\]"]
                set old [$pin getNet]
                scan_connect $pin $net
                scan_drop_tie $old
                set net [[$inst findITerm "scan_out\[$inner\]"] getNet]
                if {$net eq "NULL"} {
                    set net [odb::dbNet_create $block "[$inst getName]_scan_out_$inner"]
                    [$inst findITerm "scan_out\[$inner\]"] connect $net
                }
            }
        } else {
            scan_connect [$inst findITerm SI] $net
            set net [[$inst findITerm QN] getNet]
        }
    }
    set last [scan_port_buffer "scan_out\[$chain\]"]
    foreach iterm [$last getITerms] {
        scan_connect $iterm $net
    }
    odb::dbNet_destroy $last
}

# FLOPS AND BLOCKS
set flops_by_clock {}
set ::scan_clock_net {}
set blocks {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    lassign [scan_center $inst] x y
    if {[string match SDFH* [$master getName]]} {
        set clock [scan_clock_root [[$inst findITerm CLK] getNet]]
        if {$clock eq ""} {
            error "scan_stitch: no clock port behind [$inst getName]"
        }
        dict lappend flops_by_clock $clock [list [$inst getName] $x $y]
        dict set ::scan_clock_net [$inst getName] [[[$inst findITerm CLK] getNet] getName]
    } elseif {[$master isBlock] && [$inst findITerm "scan_in\[0\]"] ne "NULL"} {
        set chains 0
        while {[$inst findITerm "scan_in\[$chains\]"] ne "NULL"} {
            incr chains
        }
        lappend blocks [list [$inst getName] $x $y $chains]
    }
}

# CHAIN ASSIGNMENT
set chain_count $::env(SCAN_CHAINS)
set chains {}
if {[llength $blocks] == 0} {
    # A tile: the flops split at the median height, chain 0 to the north.
    if {[dict keys $flops_by_clock] ne "clk"} {
        error "scan_stitch: tile flops on clocks [dict keys $flops_by_clock]"
    }
    set sorted [lsort -integer -decreasing -index 2 [dict get $flops_by_clock clk]]
    set per_chain [expr {([llength $sorted] + $chain_count - 1) / $chain_count}]
    for {set chain 0} {$chain < $chain_count} {incr chain} {
        set members [lrange $sorted [expr {$chain * $per_chain}] [expr {($chain + 1) * $per_chain - 1}]]
        dict set chains $chain [scan_serpentine $members]
    }
} else {
    # The top: chain t takes the clk flops over tile t's column and row and
    # then tile t, chain 16 the other clk flops and chain 17 the pclk flops.
    set die [$block getDieArea]
    set middle [expr {([$die yMin] + [$die yMax]) / 2}]
    set by_chain {}
    foreach record $blocks {
        if {![regexp {g_chain\\?\[([0-9]+)} [lindex $record 0] -> index]} {
            error "scan_stitch: no chain index in [lindex $record 0]"
        }
        dict set by_chain $index $record
    }
    set tiles [lmap index [lsort -integer [dict keys $by_chain]] {dict get $by_chain $index}]
    set columns {}
    foreach tile $tiles {
        set inst [$block findInst [lindex $tile 0]]
        set box [$inst getBBox]
        dict set columns [lindex $tile 0] [list [$box xMin] [$box xMax] [$box yMin] [$box yMax]]
    }
    # Both stages of each synchroniser stay together on chain 16.
    set synchronisers {}
    if {$sync_first ne ""} {
        foreach record [dict get $flops_by_clock clk] {
            set name [lindex $record 0]
            if {[regexp $sync_first $name]} {
                dict set synchronisers $name 1
                foreach second [scan_data_loads [[[$block findInst $name] findITerm QN] getNet]] {
                    dict set synchronisers $second 1
                }
            }
        }
    }
    set near {}
    set rest {}
    foreach record [dict get $flops_by_clock clk] {
        lassign $record name x y
        set owner ""
        if {[dict exists $synchronisers $name]} {
            lappend rest $record
            continue
        }
        foreach tile $tiles {
            lassign [dict get $columns [lindex $tile 0]] xmin xmax ymin ymax
            set reach [expr {5 * [$block getDbUnitsPerMicron]}]
            if {$x >= $xmin - $reach && $x <= $xmax + $reach &&
                (($ymin > $middle) == ($y > $middle))} {
                set owner [lindex $tile 0]
                break
            }
        }
        if {$owner eq ""} {
            lappend rest $record
        } else {
            dict lappend near $owner $record
        }
    }
    set chain 0
    foreach tile $tiles {
        set name [lindex $tile 0]
        set members {}
        if {[dict exists $near $name]} {
            set members [scan_order [dict get $near $name]]
        }
        dict set chains $chain [concat $members [list $tile]]
        incr chain
    }
    dict set chains $chain [scan_order $rest]
    incr chain
    if {[dict exists $flops_by_clock pclk]} {
        dict set chains $chain [scan_order [dict get $flops_by_clock pclk]]
        incr chain
    }
    if {$chain != $chain_count} {
        error "scan_stitch: $chain chains planned, the ports have $chain_count"
    }
}

# STITCH
set report {}
dict for {chain records} $chains {
    set records [scan_keep_sync_pairs $records $sync_first]
    set last [lindex $records end 0]
    if {$sync_first ne "" && [regexp $sync_first $last]} {
        error "scan_stitch: chain $chain ends on synchroniser stage $last"
    }
    scan_link $chain $records
    lappend report [format "chain %2d: %5d elements, first %s, last %s" \
        $chain [llength $records] [lindex $records 0 0] $last]
}
foreach line $report {
    puts "scan_stitch: $line"
}
set stream [open $::env(REPORTS_DIR)/scan_chains.txt w]
puts $stream [join $report "\n"]
close $stream
