# Port names of a bus, from its lowest bit, or the scalar itself
proc port_bits {name} {
    set bits {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        set bterm_name [$bterm getName]
        if {$bterm_name eq $name} {
            return [list $name]
        }
        if {[regexp {^(.*)\[([0-9]+)\]$} $bterm_name -> base bit] && $base eq $name} {
            lappend bits [list $bit $bterm_name]
        }
    }
    if {![llength $bits]} {
        error "[file tail [info script]]: no port $name"
    }
    return [lmap bit [lsort -integer -index 0 $bits] {lindex $bit 1}]
}
