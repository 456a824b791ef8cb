set db [ord::get_db]
set block [ord::get_db_block]

set scan_en_port [$block findBTerm scan_en]
if {$scan_en_port eq "NULL" || [$scan_en_port getNet] eq "NULL"} {
    error "scan_swap: no scan_en port with a net"
}
set scan_en_net [$scan_en_port getNet]

# FLOPS TO SWAP
set flops {}
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {[regexp {^DFFHQN(x[0-9]+)_ASAP7_75t_(R|L|SL)$} $master_name -> drive vt]} {
        lappend flops [list $inst SDFH${drive}_ASAP7_75t_$vt]
    } elseif {[regexp {^(DFF|SDFL|DHL|DLL)} $master_name]} {
        error "scan_swap: [$inst getName] is a $master_name, which has no scan twin"
    }
}

# SWAP
# scan_replace fails on ASAP7, so each flop is rebuilt in odb under its own name
# as the SDFH of the same drive and Vt. SI is looped to the flop's own QN until
# the chains are stitched after global placement.
set swapped 0
foreach entry $flops {
    lassign $entry inst scan_master_name
    set scan_master [$db findMaster $scan_master_name]
    if {$scan_master eq "NULL"} {
        error "scan_swap: $scan_master_name is not in the libraries"
    }

    set name [$inst getName]
    set d_net [[$inst findITerm D] getNet]
    set clk_net [[$inst findITerm CLK] getNet]
    set qn_net [[$inst findITerm QN] getNet]
    set status [$inst getPlacementStatus]
    set location [$inst getLocation]
    set orient [$inst getOrient]

    if {$qn_net eq "NULL"} {
        set qn_net [odb::dbNet_create $block "${name}_qn"]
    }

    odb::dbInst_destroy $inst
    set scan_inst [odb::dbInst_create $block $scan_master $name]
    if {$status ne "NONE"} {
        $scan_inst setOrient $orient
        $scan_inst setLocation {*}$location
        $scan_inst setPlacementStatus $status
    }

    [$scan_inst findITerm D] connect $d_net
    [$scan_inst findITerm CLK] connect $clk_net
    [$scan_inst findITerm QN] connect $qn_net
    [$scan_inst findITerm SE] connect $scan_en_net
    [$scan_inst findITerm SI] connect $qn_net
    incr swapped
}

# CHECK
set left 0
foreach inst [$block getInsts] {
    if {[string match DFFHQ* [[$inst getMaster] getName]]} {
        incr left
    }
}
if {$left > 0} {
    error "scan_swap: $left DFFHQ flops left"
}
puts "scan_swap: $swapped flops swapped to SDFH"
