source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_1_fill.odb 6_1_fill.sdc

# CONSTRAINTS AND PARASITICS
# The flow's SDC again, with port budgets from the built tree, and the routed
# parasitics at both corners. One set of extraction rules serves both.
set ::clock_tree_built 1
read_sdc $::env(TXDFE_SDC)
set_propagated_clock [all_clocks]
foreach corner {slow fast} {
    read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}
set_wire_rc -clock -layer M5

proc eco_state {} {
    set state {}
    foreach inst [[ord::get_db_block] getInsts] {
        dict set state [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
    }
    return $state
}

# BEFORE
puts "eco: before"
report_worst_slack -max
report_worst_slack -min
report_tns
report_check_types -max_slew -max_capacitance -violators
set before [eco_state]

# TILE TAPS
# The top balances its tile clock taps on the routed wires first
# (top_tap_balance.tcl), so that repair sees the tiles as they will be clocked.
if {[env_var_equals TOP_TAP_BALANCE 1]} {
    source [file join [file dirname [info script]] top_tap_balance.tcl]
}

# REPAIR
# The incremental global route starts before any edit, so that it routes the
# nets that repair creates. The bounded route makes its own global route of
# the changed nets and needs none here. Slew and capacitance come first, with
# margin, since the fast corner's Liberty limits are the tighter ones, then
# setup. Hold is repaired only where it misses, because the flow's margin would
# add hundreds of buffers to a routed block that meets hold.
set bounded_route [env_var_equals ECO_ROUTE bounded]
if {!$bounded_route} {
    if {[info exists ::env(PRE_GLOBAL_ROUTE_TCL)]} {
        source $::env(PRE_GLOBAL_ROUTE_TCL)
    } else {
        source $::env(PLATFORM_DIR)/fastroute.tcl
    }
    global_route -start_incremental
}
remove_fillers
# ECO_REPAIR = 0 leaves timing as routed and only routes again the nets of the
# detailed router's markers.
if {![env_var_equals ECO_REPAIR 0]} {
    repair_design -slew_margin 15 -cap_margin 10
    repair_timing -setup -setup_margin 5 -skip_last_gasp
    repair_timing -hold -hold_margin 0 -max_buffer_percent 2 -max_iterations 200
}
detailed_placement
check_placement -verbose

# NETS TO ROUTE AGAIN
# Every net on a new, moved or resized cell loses its wires and is routed anew.
set after [eco_state]
set touched {}
foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [dict get $after $name]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            dict set touched [$net getName] $net
        }
    }
}
# A signal net that the detailed router left in a violation is routed again
# too (top-route-12 ended with two M3 spacing markers on one net beside a
# tile's edge, unchanged over its last 58 passes).
set drc_report $::env(REPORTS_DIR)/5_route_drc.rpt
if {![file readable $drc_report]} {
    error "eco: no detailed-route report $drc_report"
}
set stream [open $drc_report]
set left 0
foreach line [split [read $stream] "\n"] {
    if {[regexp {^\s*srcs:(.*)$} $line -> sources]} {
        foreach source $sources {
            if {[regexp {^net:(.+)$} $source -> name]} {
                set net [[ord::get_db_block] findNet $name]
                if {$net ne "NULL" && [$net getSigType] eq "SIGNAL" && ![$net isSpecial]} {
                    dict set touched $name $net
                    incr left
                }
            }
        }
    }
}
close $stream
puts "eco: $left net sources of detailed-route markers"
puts "eco: [dict size $touched] nets to route again"

foreach net [dict values $touched] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}

# ROUTE
# On the top the router's first passes cover the whole die even for a few
# hundred open nets, so the edited database is handed to eco_route.py, which
# routes only the open nets in a copy where all other wiring is fixed metal.
if {$bounded_route} {
    orfs_write_db $::env(RESULTS_DIR)/7_1_eco_edit.odb
    orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
} else {
    global_route -end_incremental

    # With nothing to route again the router is not started: on an unchanged tile
    # its passes over the whole die found 153 markers that the routed database did
    # not have, and kept them through three passes.
    if {[dict size $touched]} {
        detailed_route -output_drc $::env(REPORTS_DIR)/7_eco_drc.rpt -droute_end_iter 30 -verbose 1
    }

    filler_placement $::env(FILL_CELLS)
    global_connect
    check_placement -verbose

    orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
    orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
}
