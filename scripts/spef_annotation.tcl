# Every driver with a load must have parasitics, and every load on a net with
# parasitics must be a node of them. Drivers without a load (the tree builder's
# dummy loads, unused inputs) need none.
proc check_annotation {report} {
    report_parasitic_annotation -report_unannotated > $report
    set stream [open $report]
    set text [read $stream]
    close $stream
    if {![regexp {Found (\d+) unannotated drivers} $text -> unannotated] ||
        ![regexp {Found (\d+) partially unannotated drivers} $text -> partial]} {
        error "no annotation summary in $report"
    }

    set bare {}
    foreach line [split $text "\n"] {
        if {![regexp {^ (\S+)$} $line -> name]} {
            continue
        }
        # A port's net carries the port's name in a netlist written by OpenROAD.
        set driver [get_pins -quiet $name]
        if {[llength $driver]} {
            set net [get_nets -quiet -of_objects $driver]
        } else {
            set net [get_nets -quiet $name]
        }
        if {[llength $net] && [llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] > 1} {
            lappend bare $name
        }
    }
    if {[llength $bare] || $partial} {
        error "[llength $bare] drivers with loads have no parasitics and $partial have only some, see $report"
    }
    return $unannotated
}
