# Ends an incremental global route. This OpenROAD's incremental route can wrap
# an edge's usage below zero (GRT-0228, usage=65533 against a limit of 3300, in
# run top-route-12 after the repair on the global route had met setup), which
# stops the step with the repair done. The nets are then routed globally again
# from scratch, which takes longer but starts from a clean usage map.
proc top_grt_finish {args} {
    if {[catch {global_route -end_incremental -allow_congestion {*}$args} message]} {
        if {![string match *GRT-0228* $message] && ![string match *GRT-0229* $message]} {
            error $message
        }
        puts "top_grt_finish: incremental route failed ($message); routing every net again"
        global_route -allow_congestion -congestion_iterations 30 {*}$args
    }
}
