set failures {}

# LIBRARIES AND DATABASE
if {[info exists ::env(PLATFORM_TCL)]} {
    source $::env(PLATFORM_TCL)
}
define_corners {*}$::env(CORNERS)
foreach corner $::env(CORNERS) {
    foreach lib $::env([string toupper $corner]_LIB_FILES) {
        read_liberty -corner $corner $lib
    }
}
read_db $::env(CHECK_ODB)
# A floorplan has its macros and pins in place but no cell yet.
set placed [expr {![string match 2_* [file tail $::env(CHECK_ODB)]]}]
source $::env(PLATFORM_DIR)/setRC.tcl
set block [ord::get_db_block]

# An object query in the SDC that finds nothing is an error here.
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
    rename ::sta::$command ::sta::${command}_unchecked
    proc ::sta::$command {args} [string map [list COMMAND $command] {
        set found [::sta::COMMAND_unchecked {*}$args]
        if {![llength $found] && "-quiet" ni $args} {
            error "COMMAND $args matches nothing"
        }
        return $found
    }]
    if {[info commands ::$command] ne ""} {
        rename ::$command {}
    }
    interp alias {} ::$command {} ::sta::$command
}

# CONSTRAINTS
# The flow's own reading (scan_en free) and func. In shift OpenSTA passes no
# clock through a gate whose test enable is held at 1, so the registers behind
# the gates read as unclocked here. signoff --early judges that mode.
foreach check_mode {flow func} {
    if {$check_mode eq "flow"} {
        set ::env(SCAN_EN_FREE) 1
        set ::env(SIGNOFF_MODE) func
    } else {
        set ::env(SCAN_EN_FREE) 0
        set ::env(SIGNOFF_MODE) $check_mode
    }
    if {[catch {read_sdc $::env(TXDFE_SDC)} message]} {
        lappend failures "$check_mode: SDC: $message"
        continue
    }
    if {$placed} {
        estimate_parasitics -placement
    }
    puts "check_place: $check_mode constraints"
    # The top's rst_n and presetn are asynchronous and have no input delay.
    if {[$block getName] eq "txdfe_top"} {
        set clean [check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock \
            -no_output_delay -loops -generated_clocks]
    } else {
        set clean [check_setup -verbose]
    }
    if {!$clean} {
        lappend failures "$check_mode: check_setup reports unconstrained or unclocked paths"
    }
}

# TIMING (flow reading)
set stream [open $::env(REPORTS_DIR)/check_place.txt w]
if {$placed} {
    set ::env(SCAN_EN_FREE) 1
    set ::env(SIGNOFF_MODE) func
    read_sdc $::env(TXDFE_SDC)
    estimate_parasitics -placement
    set figures {}
    foreach corner $::env(CORNERS) {
        dict set figures ${corner}_setup_wns [worst_slack -corner $corner -max]
        dict set figures ${corner}_setup_tns [total_negative_slack -corner $corner -max]
        dict set figures ${corner}_hold_wns [worst_slack -corner $corner -min]
    }
    report_checks -path_delay max -corner slow -group_path_count 5 -format full_clock_expanded \
        -fields {slew cap fanout} -digits 1
    report_checks -path_delay min -corner fast -group_path_count 3 -digits 1
    dict for {name value} $figures {
        puts [format "check_place: %-16s %8.1f ps" $name $value]
        puts $stream [format "%s %.1f" $name $value]
    }
}

# PLACEMENT
if {$placed && [catch {check_placement -verbose} message]} {
    lappend failures "check_placement: $message"
}
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED PLACED}} {
        lappend failures "macro [$inst getName] is not placed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
        [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend failures "macro [$inst getName] leaves the core"
    }
    foreach other $macros {
        set other_box [$other getBBox]
        if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
            [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
            lappend failures "macros [$inst getName] and [$other getName] overlap"
        }
    }
    lappend macros $inst
}

# SUPPLIES
set floating 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            incr floating
            if {$floating <= 10} {
                lappend failures "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not connected"
            }
        }
    }
}
if {$floating > 10} {
    lappend failures "[expr {$floating - 10}] more supply pins are not connected"
}
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
        continue
    }
    set grid_args [expr {$placed ? "" : "-floorplanning"}]
    if {[catch {check_power_grid -net [$net getName] {*}$grid_args} message]} {
        lappend failures "supply [$net getName]: $message"
    }
}

# VERDICT
puts $stream "failures [llength $failures]"
close $stream
foreach failure $failures {
    puts "check_place: FAIL $failure"
}
if {[llength $failures]} {
    exit 1
}
puts "check_place: PASS"
