package require json::write

set start [clock seconds]
set corner $::env(FLAT_CORNER)
set out $::env(FLAT_OUT)
set tile_copies 16
set failures {}

proc input_file {name} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "$name is not set"
    }
    if {![file readable $::env($name)]} {
        error "$name: $::env($name) is missing"
    }
    return $::env($name)
}

proc tile_name {copy} {
    return "g_chain\[$copy\].u_tile"
}

file mkdir $out
set top_netlist [input_file FLAT_TOP_NETLIST]
set tile_netlist [input_file FLAT_TILE_NETLIST]
set top_spef [input_file FLAT_TOP_SPEF]
set tile_spef [input_file FLAT_TILE_SPEF]
set sdc [file normalize [input_file FLAT_SDC]]
if {$::env(FLAT_CLOCKS) ni {ideal propagated}} {
    error "FLAT_CLOCKS is ideal or propagated, not $::env(FLAT_CLOCKS)"
}
set propagated [expr {$::env(FLAT_CLOCKS) eq "propagated"}]

# LIBRARIES
# Standard cells and the SRAM only: the tile enters as its netlist, never as
# its Liberty view.
foreach lib $::env(STA_LIBERTY) {
    read_liberty $lib
}

# NETLISTS
read_verilog $tile_netlist
read_verilog $top_netlist
if {![link_design -no_black_boxes txdfe_top]} {
    error "txdfe_top does not link: a module of $top_netlist is not in $tile_netlist"
}

# TILE COPIES
# Every copy must hold cells and registers, so that none times as an empty box.
set tile_registers [dict create]
set registers [all_registers -cells]
foreach register $registers {
    if {[regexp {^g_chain\[(\d+)\]\.u_tile/} [get_full_name $register] -> copy]} {
        dict incr tile_registers $copy
    }
}
for {set copy 0} {$copy < $tile_copies} {incr copy} {
    set tile [get_cells -quiet [tile_name $copy]]
    if {![llength $tile] || ![get_property $tile is_hierarchical]} {
        error "[tile_name $copy] is not a linked tile"
    }
    if {![llength [get_cells -quiet [tile_name $copy]/*]] || ![dict exists $tile_registers $copy]} {
        error "[tile_name $copy] holds no cell or no register"
    }
}
puts "flat_timing: $tile_copies tiles of [llength [get_cells [tile_name 0]/*]] cells, [llength $registers] registers"

# PARASITICS
# Each copy takes the tile's own parasitics under its instance path. The top's
# nets end at the tile pins, where the two networks join. Reading the top's
# file again drops the tile's part of every joined net, so both are read again
# together.
proc read_parasitics {} {
    read_spef $::top_spef
    for {set copy 0} {$copy < $::tile_copies} {incr copy} {
        read_spef -path [tile_name $copy] $::tile_spef
    }
}

# CONSTRAINTS
# The top's sign-off SDC in func mode. With the tree built, its port budgets
# count from the mean clock arrival at the registers, which is measured while
# the SDC is read, so the parasitics must be in place by then.
set ::env(SIGNOFF_MODE) func
set ::env(SCAN_EN_FREE) 0
if {$propagated} {
    set ::clock_tree_built 1
    read_parasitics
}
read_sdc $sdc
if {$propagated} {
    set_propagated_clock [all_clocks]
}

# The SDC sets the port loads, which OpenSTA times wrongly on parasitics that
# were read before them.
read_parasitics

source [file join [file dirname [info script]] spef_annotation.tcl]
check_annotation $out/annotation.txt
if {![check_setup -verbose -no_clock -multiple_clock -loops -generated_clocks]} {
    lappend failures "check_setup reports unclocked registers, loops or clock faults"
}

# SLACK
set figures [dict create corner $corner clocks $::env(FLAT_CLOCKS)]
dict set figures setup_wns_ps [worst_slack -max]
dict set figures setup_tns_ps [total_negative_slack -max]
dict set figures hold_wns_ps [worst_slack -min]
dict set figures hold_tns_ps [total_negative_slack -min]

# TILE BOUNDARY
set boundary {}
for {set copy 0} {$copy < $tile_copies} {incr copy} {
    lappend boundary {*}[get_pins [tile_name $copy]/*]
}
set crossing [dict create]
foreach side {max min} check {setup hold} {
    set paths [find_timing_paths -through $boundary -path_delay $side -group_path_count 10 \
        -endpoint_path_count 1 -sort_by_slack]
    if {![llength $paths]} {
        lappend failures "no $check path crosses a tile boundary"
        dict set figures crossing_${check}_wns_ps null
        continue
    }
    dict set figures crossing_${check}_wns_ps [get_property [lindex $paths 0] slack]
    foreach path $paths {
        dict lappend crossing $check [list [get_property $path slack] \
            [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
    }
}

# REPORTS
set report $out/paths.txt
report_checks -path_delay max -group_path_count 5 -endpoint_path_count 1 \
    -format full_clock_expanded -fields {slew cap fanout} -digits 1 > $report
report_checks -path_delay min -group_path_count 5 -endpoint_path_count 1 \
    -format full_clock_expanded -fields {slew cap fanout} -digits 1 >> $report
report_checks -through $boundary -path_delay max -group_path_count 5 -endpoint_path_count 1 \
    -format full_clock_expanded -fields {slew cap fanout} -digits 1 >> $report
report_checks -through $boundary -path_delay min -group_path_count 5 -endpoint_path_count 1 \
    -format full_clock_expanded -fields {slew cap fanout} -digits 1 >> $report

foreach check {setup hold} {
    set value [dict get $figures ${check}_wns_ps]
    if {$value < 0} {
        lappend failures [format "%s slack %.1f ps" $check $value]
    }
}

# CLOCK INSERTION
# Measured in this session, on the same netlists, parasitics and constraints.
if {$propagated} {
    set clock_out $out/clock
    source [file join [file dirname [info script]] clock_insertion.tcl]
    dict for {name value} $clock_figures {
        if {$name ni {corner mode}} {
            dict set figures clock_$name $value
        }
    }
    dict set figures clock_verdict [expr {[llength $clock_failures] ? "FAIL" : "PASS"}]
    set failures [concat $failures $clock_failures]
}

# VERDICT
set verdict [expr {[llength $failures] ? "FAIL" : "PASS"}]
set stream [open $out/flat_timing.txt w]
puts $stream "flat timing at $corner, $::env(FLAT_CLOCKS) clocks"
puts $stream "top: $top_netlist, $top_spef"
puts $stream "tile: $tile_netlist, $tile_spef"
puts $stream ""
dict for {name value} $figures {
    if {[string match *_ps $name] && $value ne "null"} {
        set value [format %.1f $value]
    }
    puts $stream [format "%-24s %s" $name $value]
}
foreach check {setup hold} {
    puts $stream "\nworst $check paths across a tile boundary (slack ps, startpoint, endpoint)"
    foreach row [expr {[dict exists $crossing $check] ? [dict get $crossing $check] : {}}] {
        lassign $row slack from to
        puts $stream [format "%8.1f  %s -> %s" $slack $from $to]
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
    lappend fields $name [expr {[string is double -strict $value] || $value eq "null" ? $value : [json::write string $value]}]
}
foreach check {setup hold} {
    set rows {}
    foreach row [expr {[dict exists $crossing $check] ? [dict get $crossing $check] : {}}] {
        lassign $row slack from to
        lappend rows [json::write object slack_ps [format %.1f $slack] \
            startpoint [json::write string $from] endpoint [json::write string $to]]
    }
    lappend fields crossing_$check [json::write array {*}$rows]
}
set stream [open $out/flat_timing.json w]
puts $stream [json::write object {*}$fields \
    failures [json::write array {*}[lmap failure $failures {json::write string $failure}]] \
    verdict [json::write string $verdict]]
close $stream

foreach failure $failures {
    puts "flat_timing: FAIL $failure"
}
puts "flat_timing: $corner $verdict after [expr {[clock seconds] - $start}] s"
if {[llength $failures]} {
    exit 1
}
