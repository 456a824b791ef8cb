package require json
package require json::write

# LIMITS
# The specification's Vt mix, at each level, as shares of the counted cells.
set limit_slvt_pct 28.0
set limit_rvt_pct 30.0

set level $::env(VT_LEVEL)
set out $::env(VT_OUT)
set failures {}
file mkdir $out

if {![info exists ::env(VT_NETLIST)] || ![file readable $::env(VT_NETLIST)]} {
    error "VT_NETLIST: the netlist of $level is missing"
}

# LIBRARIES AND NETLIST
# The typical corner of every Vt flavour, the SRAM's view and, at the top, the
# tile's view. The tile's leakage comes from its own report.
set libraries $::env(STA_LIBERTY)
if {[info exists ::env(VT_MACRO_LIBERTY)]} {
    lappend libraries {*}$::env(VT_MACRO_LIBERTY)
}
foreach lib $libraries {
    read_liberty $lib
}
read_verilog $::env(VT_NETLIST)
if {![link_design -no_black_boxes $level]} {
    error "$level does not link from $::env(VT_NETLIST)"
}

# CELL COUNT
# Counted: every standard cell with a signal pin. Taps, endcaps, fill and decap
# have none and are left out, as are the macros (SRAMs, tiles), which have no
# Vt flavour. A standard cell of no known flavour is an error.
set flavours {R RVT L LVT SL SLVT SRAM SRAM}
set counts [dict create RVT 0 LVT 0 SLVT 0 SRAM 0]
set physical [dict create]
set macros [dict create]
set unknown {}
foreach cell [get_cells -hierarchical -filter "is_hierarchical == 0" *] {
    set master [get_property $cell ref_name]
    if {![regexp {_ASAP7_75t_([A-Z]+)$} $master -> suffix]} {
        dict incr macros $master
        continue
    }
    if {![llength [get_lib_pins -quiet -of_objects [get_property $cell liberty_cell]]]} {
        dict incr physical $master
        continue
    }
    if {![dict exists $flavours $suffix]} {
        lappend unknown $master
        continue
    }
    dict incr counts [dict get $flavours $suffix]
}
if {[llength $unknown]} {
    lappend failures "cells of no known Vt flavour: [lsort -unique $unknown]"
}
set total [tcl::mathop::+ {*}[dict values $counts]]
if {!$total} {
    error "$level has no standard cell"
}
set shares [dict map {flavour count} $counts {expr {100.0 * $count / $total}}]
if {[dict get $shares SLVT] > $limit_slvt_pct} {
    lappend failures [format "SLVT %.1f%% of cells, over %.0f%%" [dict get $shares SLVT] $limit_slvt_pct]
}
if {[dict get $shares RVT] < $limit_rvt_pct} {
    lappend failures [format "RVT %.1f%% of cells, under %.0f%%" [dict get $shares RVT] $limit_rvt_pct]
}

# LEAKAGE
# No activity is set, so leakage comes from the cells' state tables at the
# default probabilities.
proc power_report {name args} {
    set file [file join $::out power_$name.json]
    report_power {*}$args -format json -digits 6 > $file
    set stream [open $file]
    set text [read $stream]
    close $stream
    return $text
}

set design [json::json2dict [power_report $level]]
if {![dict exists $design Total leakage]} {
    error "no total leakage in power_$level.json"
}
set leakage_w [dict get $design Total leakage]
if {!($leakage_w > 0)} {
    lappend failures "no leakage in the power report"
}

# OpenSTA writes bracketed instance names with bare backslashes, which no JSON
# parser takes, so the macros' leakage fields are read by pattern.
set macro_leakage [dict create]
foreach master [dict keys $macros] {
    set instances [get_cells -hierarchical -filter "ref_name == $master" *]
    set values [regexp -all -inline {"leakage": *([-+0-9.eE]+)} [power_report $master -instances $instances]]
    if {[llength $values] != 2 * [llength $instances]} {
        error "power_$master.json gives [expr {[llength $values] / 2}] leakage figures for [llength $instances] instances"
    }
    dict set macro_leakage $master [tcl::mathop::+ {*}[lmap {match value} $values {set value}]]
}

set figures [dict create level $level netlist $::env(VT_NETLIST) cells $total]
dict for {flavour count} $counts {
    dict set figures [string tolower $flavour]_cells $count
    dict set figures [string tolower $flavour]_pct [format %.1f [dict get $shares $flavour]]
}
dict set figures leakage_uw [format %.2f [expr {1e6 * $leakage_w}]]
dict for {master value} $macro_leakage {
    dict set figures leakage_${master}_uw [format %.2f [expr {1e6 * $value}]]
}
set own_w [expr {$leakage_w - [tcl::mathop::+ 0 {*}[dict values $macro_leakage]]}]
dict set figures leakage_cells_uw [format %.2f [expr {1e6 * $own_w}]]

# BLOCK TOTAL
# At the top, every tile copy adds the leakage of the tile's own report.
if {[info exists ::env(VT_TILE_REPORT)] && $::env(VT_TILE_REPORT) ne ""} {
    set stream [open $::env(VT_TILE_REPORT)]
    set tile [json::json2dict [read $stream]]
    close $stream
    set copies [expr {[dict exists $macros txdfe_tile] ? [dict get $macros txdfe_tile] : 0}]
    if {!$copies} {
        error "$level holds no txdfe_tile"
    }
    if {[dict get $macro_leakage txdfe_tile] != 0} {
        error "the tile's Liberty view carries leakage, which its own report counts too"
    }
    dict set figures tile_copies $copies
    dict set figures block_leakage_uw [format %.2f [expr {[dict get $figures leakage_uw] + $copies * [dict get $tile leakage_uw]}]]
}

# REPORT
set verdict [expr {[llength $failures] ? "FAIL" : "PASS"}]
set stream [open $out/vt_leakage.txt w]
puts $stream "$level: Vt mix and leakage at TT ($::env(VT_NETLIST))"
puts $stream [format "%-8s %8s %7s" flavour cells share]
dict for {flavour count} $counts {
    puts $stream [format "%-8s %8d %6.1f%%" $flavour $count [dict get $shares $flavour]]
}
puts $stream [format "%-8s %8d" total $total]
puts $stream "left out, physical only: [expr {[dict size $physical] ? $physical : {none}}]"
puts $stream "left out, macros: [expr {[dict size $macros] ? $macros : {none}}]"
puts $stream ""
dict for {name value} $figures {
    if {[string match leakage* $name] || [string match block* $name]} {
        puts $stream [format "%-28s %s" $name $value]
    }
}
puts $stream ""
foreach failure $failures {
    puts $stream "FAIL $failure"
}
puts $stream $verdict
close $stream

set fields {}
dict for {name value} $figures {
    lappend fields $name [expr {[string is double -strict $value] ? $value : [json::write string $value]}]
}
set stream [open $out/vt_leakage.json w]
puts $stream [json::write object {*}$fields \
    failures [json::write array {*}[lmap failure $failures {json::write string $failure}]] \
    verdict [json::write string $verdict]]
close $stream

foreach failure $failures {
    puts "vt_leakage: FAIL $failure"
}
puts [format "vt_leakage: %s SLVT %.1f%% RVT %.1f%% of %d cells, leakage %s uW, %s" $level \
    [dict get $shares SLVT] [dict get $shares RVT] $total [dict get $figures leakage_uw] $verdict]
if {[llength $failures]} {
    exit 1
}
