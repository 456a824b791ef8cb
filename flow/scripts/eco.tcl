source $::env(SCRIPTS_DIR)/load.tcl

# CONSTRAINTS AND PARASITICS
# The database without the flow's written SDC: that copy holds input delays
# with reference pins, and reading the SDC over it replaced them, after which
# OpenSTA's threaded arrival search crashed (eco-route-6 on 14 threads, and on
# 12). The flow's SDC is read once, with port budgets from the built tree, and
# the routed parasitics at both corners. One set of extraction rules serves both.
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_1_fill.odb
source $::env(PLATFORM_DIR)/setRC.tcl
# The platform's barred cells, which the flow's own steps bar too. Without it
# repair_design took HB1xp67 as a wire buffer and left 512 ps of slew on radio
# 1's read data (eco-route-7). ECO_DELAY_CELLS names barred delay cells that
# hold repair may use all the same (the top's first two rounds: HB4xp67, which
# the hold sessions use too). An empty list bars them: a 142 ps HB4xp67 that
# hold repair put at a flop's output for its scan load also delayed its
# functional load, and that path missed setup by 9.7 ps (eco-route-9).
set_dont_use $::env(DONT_USE_CELLS)
if {[info exists ::env(ECO_DELAY_CELLS)] && [string trim $::env(ECO_DELAY_CELLS)] ne ""} {
    unset_dont_use [get_lib_cells $::env(ECO_DELAY_CELLS)]
}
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

# DETOURED NETS
# A round with TOP_DETOUR = 1 lists the nets that the previous route sent far
# outside their pins' box (top_detour.tcl); they are routed again below inside
# that box.
if {[env_var_equals TOP_DETOUR 1]} {
    source [file join [file dirname [info script]] top_detour.tcl]
    set detour_nets [top_detour_find]
}

# The incremental global route starts before any edit, so that it routes the
# nets that the edits create. The bounded route makes its own global route of
# the changed nets and needs none here. Fill comes out first, so that the
# legaliser finds room for new cells. Congestion is allowed in the updates that
# repair makes: the fourth round's tap trim moved tile clock pins onto H-tree
# nets, and the update in the first hold iteration then stopped the session
# with GRT-0232 (eco-route-11). The detailed router is the judge of overflow.
set bounded_route [env_var_equals ECO_ROUTE bounded]
remove_fillers
if {!$bounded_route} {
    if {[info exists ::env(PRE_GLOBAL_ROUTE_TCL)]} {
        source $::env(PRE_GLOBAL_ROUTE_TCL)
    } else {
        source $::env(PLATFORM_DIR)/fastroute.tcl
    }
    global_route -start_incremental -allow_congestion
}

# CLOCK-PIN SLEW AND TILE TAPS
# The top first puts repeaters on clock nets whose far pins miss sign-off's
# clock slew (top_clock_slew.tcl), then balances its tile clock taps on the
# routed wires (top_tap_balance.tcl), so that repair sees the clock pins as
# they will be clocked.
if {[env_var_equals TOP_CLOCK_SLEW 1]} {
    source [file join [file dirname [info script]] top_clock_slew.tcl]
}
if {[env_var_equals TOP_PORT_WINDOW 1]} {
    source [file join [file dirname [info script]] top_port_window.tcl]
}
if {[env_var_equals TOP_TAP_TRIM 1]} {
    source [file join [file dirname [info script]] top_tap_trim.tcl]
}
if {[env_var_equals TOP_TAP_BALANCE 1]} {
    source [file join [file dirname [info script]] top_tap_balance.tcl]
}

# REPAIR
# Slew and capacitance come first, with margin, since the fast corner's Liberty
# limits are the tighter ones, then setup. Hold is repaired only where it
# misses (or within ECO_HOLD_MARGIN), because the flow's margin would add
# hundreds of buffers to a routed block that meets hold.
# ECO_REPAIR = 0 leaves timing as routed and only routes again the nets of the
# detailed router's markers and the detoured nets.
if {![env_var_equals ECO_REPAIR 0]} {
    repair_design -slew_margin 15 -cap_margin 10
    repair_timing -setup -setup_margin 5 -skip_last_gasp
    repair_timing -hold -hold_margin [expr {[info exists ::env(ECO_HOLD_MARGIN)] ? $::env(ECO_HOLD_MARGIN) : 0}] \
        -max_buffer_percent 2 -max_iterations 200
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
# The nets that lost a tap's delay buffer keep no cell that changed.
if {[info exists tap_trim_nets]} {
    foreach name $tap_trim_nets {
        set net [[ord::get_db_block] findNet $name]
        if {$net eq "NULL"} {
            error "eco: no net $name after the tap trim"
        }
        dict set touched $name $net
    }
}
if {[info exists detour_nets]} {
    foreach name $detour_nets {
        dict set touched $name [[ord::get_db_block] findNet $name]
    }
}
# A signal net that the detailed router left in a violation is routed again
# too (top-route-12 ended with two M3 spacing markers on one net beside a
# tile's edge, unchanged over its last 58 passes).
# A later round reads the report of the round before it (ECO_DRC_REPORT).
set eco_name [expr {[info exists ::env(ECO_NAME)] ? $::env(ECO_NAME) : "7_eco"}]
set drc_report $::env(REPORTS_DIR)/[expr {[info exists ::env(ECO_DRC_REPORT)] ? $::env(ECO_DRC_REPORT) : "5_route_drc.rpt"}]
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
    # This OpenROAD's incremental global route can fail with GRT-0228 on the
    # top; top_grt_finish routes every net globally again in that case.
    source [file join [file dirname [info script]] top_grt_finish.tcl]
    top_grt_finish
    if {[info exists detour_nets]} {
        top_detour_guides $detour_nets
    }

    # With nothing to route again the router is not started: on an unchanged tile
    # its passes over the whole die found 153 markers that the routed database did
    # not have, and kept them through three passes.
    if {[dict size $touched]} {
        set drc_out $::env(REPORTS_DIR)/${eco_name}_drc.rpt
        set iterations [expr {[info exists ::env(ECO_ROUTE_ITERATIONS)] ? $::env(ECO_ROUTE_ITERATIONS) : 30}]
        detailed_route -output_drc $drc_out -droute_end_iter $iterations -verbose 1
        # The routed database is replaced only by a clean route.
        set markers 0
        if {[file readable $drc_out]} {
            set stream [open $drc_out]
            foreach line [split [read $stream] "\n"] {
                if {[regexp {^\s*violation type:} $line]} {
                    incr markers
                }
            }
            close $stream
        } else {
            error "eco: the detailed router wrote no report $drc_out"
        }
        puts "eco: $markers detailed-route markers after the ECO's route"
        if {$markers > 0} {
            orfs_write_db $::env(RESULTS_DIR)/${eco_name}_unclean.odb
            error "eco: the ECO's route left $markers markers (${eco_name}_drc.rpt); the routed database stays as it was, the attempt is in ${eco_name}_unclean.odb"
        }
        if {[info exists detour_nets] && [catch {top_detour_check $detour_nets} message]} {
            orfs_write_db $::env(RESULTS_DIR)/${eco_name}_unclean.odb
            error "eco: $message; the routed database stays as it was, the attempt is in ${eco_name}_unclean.odb"
        }
    }

    filler_placement $::env(FILL_CELLS)
    global_connect
    check_placement -verbose

    orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
    orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
}
