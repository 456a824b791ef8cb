# DATABASE
foreach lib $::env(STA_LIBERTY) {
    read_liberty $lib
}
read_db $::env(VIEWS_ODB)
set block [ord::get_db_block]
if {[$block getName] ne $::env(VIEWS_LEVEL)} {
    error "$::env(VIEWS_ODB) holds [$block getName], not $::env(VIEWS_LEVEL)"
}

# WIRE MODEL
# Clock wires run on M4 and up, as in the flow's own estimate after the tree.
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
set_wire_rc -clock -layer M5

# PHYSICAL-ONLY CELLS
# Taps, fill and decap have no signal pin and no Liberty view.
set physical {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getName] in $physical} {
        continue
    }
    set signals 0
    foreach pin [$master getMTerms] {
        incr signals [expr {[$pin getSigType] ni {POWER GROUND}}]
    }
    if {!$signals} {
        lappend physical [$master getName]
    }
}
puts "sta_views: left out $physical"

# VIEWS
# They stand in for sign-off's netlist and extracted parasitics until a level
# is routed: the netlist without physical-only cells, as sign-off writes it,
# and the placement estimate of every net.
file mkdir $::env(VIEWS_OUT)
write_verilog -remove_cells $physical $::env(VIEWS_OUT)/$::env(VIEWS_LEVEL).v
estimate_parasitics -placement -spef_file $::env(VIEWS_OUT)/$::env(VIEWS_LEVEL).spef
