# The detour check of the top's fifth ECO round (flow/scripts/top_detour.tcl),
# seen to fail on bad input and to pass on good input, on a routed top:
#   DETOUR_DB=build/flow/txdfe_top/results/asap7/txdfe_top/base/6_final.odb \
#       openroad -no_splash -exit tests/cases/top_detour_fails.tcl
# 1. A routed net whose wires are taken away counts as open and fails the check.
# 2. With no allowance over the half-perimeter (factor 0.5, no extra), a routed
#    net of some length counts as detoured and fails the check.
# 3. Under the rule as set, a routed net that the rule does not call detoured
#    passes the check. This case is weak: it shows only that the check and the
#    rule agree on a net picked by the rule; cases 1 and 2 carry the failures.
# The script exits with an error unless all three come out so.

read_db $::env(DETOUR_DB)
source [file join [file dirname [info script]] .. .. flow scripts top_detour.tcl]

set block [ord::get_db_block]
set picked {}
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] ne "SIGNAL" || [$net getWire] eq "NULL"} {
        continue
    }
    set measure [top_detour_measure $net]
    if {$measure eq {}} {
        continue
    }
    lassign $measure length hpwl
    if {$hpwl > 20.0 && ![top_detour_is_detour $length $hpwl]} {
        lappend picked [$net getName]
    }
    if {[llength $picked] == 2} {
        break
    }
}
if {[llength $picked] != 2} {
    error "top_detour_fails: no two routed nets over 20 um to test with"
}
lassign $picked open_net long_net
set failures 0

# 3 first, on the database as it is.
if {[catch {top_detour_check [list $long_net]} message]} {
    puts "top_detour_fails: FAIL: a direct net failed the check: $message"
    incr failures
} else {
    puts "top_detour_fails: good input passes ($long_net)"
}

# 2. No allowance.
set ::env(TOP_DETOUR_FACTOR) 0.5
set ::env(TOP_DETOUR_EXTRA) 0
if {[catch {top_detour_check [list $long_net]} message]} {
    puts "top_detour_fails: no allowance fails as it should: $message"
} else {
    puts "top_detour_fails: FAIL: the check passed a net with no allowance"
    incr failures
}
unset ::env(TOP_DETOUR_FACTOR) ::env(TOP_DETOUR_EXTRA)

# 1. Wires taken away.
odb::dbWire_destroy [[$block findNet $open_net] getWire]
if {[catch {top_detour_check [list $open_net]} message]} {
    puts "top_detour_fails: an open net fails as it should: $message"
} else {
    puts "top_detour_fails: FAIL: the check passed an open net"
    incr failures
}

if {$failures} {
    error "top_detour_fails: $failures of 3 cases came out wrong"
}
puts "top_detour_fails: all 3 cases came out as expected"
