# MODE
set mode func
if {[info exists ::SIGNOFF_MODE]} {
    set mode $::SIGNOFF_MODE
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
    set mode $::env(SIGNOFF_MODE)
}

# The flow times scan_en as data so that the scan paths get hold repair in
# the same run. Sign-off modes fix it by case analysis instead.
set scan_en_free [expr {[info exists ::env(SCAN_EN_FREE)] && $::env(SCAN_EN_FREE)}]

switch $mode {
    func {
        set clk_period 937.5
        set pclk_period 4000.0
        set scan_budget 400.0
    }
    shift {
        set clk_period 5000.0
        set pclk_period 5000.0
        set scan_budget 2000.0
    }
    default {
        error "SIGNOFF_MODE is func or shift, not $mode"
    }
}

# CLOCKS
create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name pclk -period $pclk_period [get_ports pclk]
set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# OCV
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The SRAM view is one typical table used at every corner, so it gets 10%.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_256x64]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram_256x64]

# TEST CONTROL
if {!$scan_en_free} {
    # scan_en selects the scan input of every flop and the test enable of every
    # clock gate: 0 in func, 1 in shift.
    set_case_analysis [expr {$mode eq "shift" ? 1 : 0}] [get_ports scan_en]
}
# scan_mode bypasses the reset synchronisers for the tester: 0 in func, 1 in shift.
set_case_analysis [expr {$mode eq "shift" ? 1 : 0}] [get_ports scan_mode]

# PORT DRIVERS AND LOADS
# Timing views are written without drivers, because write_timing_model would
# count the driver into every arc.
if {![info exists ::env(SDC_WITHOUT_DRIVERS)]} {
    set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 10 [all_outputs]

source /opt/signoff/sdc.tcl
set clk_ports [at_mean_arrival clk]
set pclk_ports [at_mean_arrival pclk]

# MODEM INTERFACE (clk)
set modem_inputs [get_ports mdm_*]
set_input_delay {*}$clk_ports -max 400 $modem_inputs
set_input_delay {*}$clk_ports -min 0 $modem_inputs

# DAC INTERFACE (clk)
set dac_outputs [get_ports dac_*]
set_output_delay {*}$clk_ports -max 420 $dac_outputs
set_output_delay {*}$clk_ports -min 0 $dac_outputs

# APB INTERFACE (pclk)
set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata*}]
set_input_delay {*}$pclk_ports -max 1800 $apb_inputs
set_input_delay {*}$pclk_ports -min 0 $apb_inputs

set apb_outputs [get_ports {apb_prdata* apb_pready apb_pslverr}]
set_output_delay {*}$pclk_ports -max 1800 $apb_outputs
set_output_delay {*}$pclk_ports -min 0 $apb_outputs

# RESETS
# rst_n and presetn assert asynchronously at the pins. The zero input delays only
# give the timer a launch edge for the bound below.
set_input_delay 0 -clock clk [get_ports rst_n]
set_input_delay 0 -clock pclk [get_ports presetn]
set reset_bound [expr {min($clk_period, $pclk_period)}]

# Both resets reach the logic only through two-flop synchronisers in both domains:
# the bound keeps the pin-to-first-stage wire within one cycle of the faster clock.
set_max_delay $reset_bound -ignore_clock_latency -from [get_ports {rst_n presetn}]
# Asynchronous pins: no hold relation to any clock.
set_false_path -hold -from [get_ports {rst_n presetn}]

# CLK AND PCLK CROSSINGS
set crossing_bound [expr {min($clk_period, $pclk_period)}]

# clk and pclk are asynchronous. Every crossing is a request or acknowledge toggle
# into a two-flop synchroniser, with its data held until the synchronised toggle
# has been seen. Bounding every crossing to one period of the faster clock keeps
# the held data settled before the toggle can be taken on the far side.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
# Asynchronous clocks: a hold check between them compares unrelated edges.
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]

# RADIO SRAM ACCESS REGISTERS
# u_cross.command_held loads at the edge where a command arrives, with
# command_valid. u_command registers the access pulse at the next edge, each
# radio's u_coef_ram registers it again (access_q), and only at the edge after
# that do its access registers (write flag, address, write data) load on their
# gated clock: three cycles after command_held changed. command_held changes
# again only after the access has completed and the acknowledge has crossed to
# pclk and back. Radio 1's registers stand beside its SRAM at the east end, a
# die's width from the crossing, so two of the three cycles are claimed.
# tests/config_timing_tb.sv checks the claim at every load of either radio's
# access registers (make config-timing), and fails at a claim of four.
if {$mode eq "func"} {
    set_multicycle_path 2 -setup -from [get_cells u_cross.command_held*] -to [get_cells {g_radio?*?.u_coef_ram.access_*_q*}]
    # Hold stays at the launch edge, as for a single-cycle path.
    set_multicycle_path 1 -hold -from [get_cells u_cross.command_held*] -to [get_cells {g_radio?*?.u_coef_ram.access_*_q*}]
}

# SCAN PORTS
# Chains 0 to 16 hold clk flops and the last chain holds the pclk flops. In shift
# the tester's period is 5 ns and the chains leave 40% of it on each side.
set clk_scan_in {}
set clk_scan_out {}
for {set chain 0} {$chain < 17} {incr chain} {
    lappend clk_scan_in [get_ports "scan_in\[$chain\]"]
    lappend clk_scan_out [get_ports "scan_out\[$chain\]"]
}

set_input_delay {*}$clk_ports -max $scan_budget $clk_scan_in
set_input_delay {*}$clk_ports -min 0 $clk_scan_in
set_output_delay {*}$clk_ports -max $scan_budget $clk_scan_out
set_output_delay {*}$clk_ports -min 0 $clk_scan_out

set_input_delay {*}$pclk_ports -max $scan_budget [get_ports {scan_in[17]}]
set_input_delay {*}$pclk_ports -min 0 [get_ports {scan_in[17]}]
set_output_delay {*}$pclk_ports -max $scan_budget [get_ports {scan_out[17]}]
set_output_delay {*}$pclk_ports -min 0 [get_ports {scan_out[17]}]

# The chains are stitched in layout. Until then scan_out is tied low and has no
# path to cut.
set chain_ends [get_fanin -to [get_ports scan_out*] -startpoints_only -only_cells -flat]
set chain_ends [get_cells -quiet -filter "is_hierarchical == 0" $chain_ends]
set stitched [llength [get_cells -quiet -filter "ref_name !~ TIE*" $chain_ends]]
if {$mode eq "func" && $stitched} {
    # In func nothing samples scan_out, which is read only in shift at the tester's
    # period. From the western tiles the chains cross the whole die to reach it.
    set_false_path -setup -to [get_ports scan_out*]
}

if {$mode eq "func" && $stitched && !$scan_en_free} {
    # In func scan_en holds every flop on its D input, so nothing from scan_in
    # reaches a register (equivalence with the RTL is proved at scan_en = 0).
    # The inputs cross the die from the east edge to each chain's first flop,
    # and their setup belongs to shift.
    set_false_path -setup -from [get_ports scan_in*]
}

if {$scan_en_free} {
    # The flow's own reading times scan_en and the scan inputs as data at the
    # func period, only to get hold repair on the shift paths. Their setup
    # belongs to shift, where scan_en is constant and the period is 5 ns.
    set_false_path -setup -from [get_ports {scan_en scan_in*}]
    set_input_delay {*}$clk_ports -max $scan_budget [get_ports scan_en]
    set_input_delay {*}$clk_ports -min 0 [get_ports scan_en]
    set_input_delay {*}$pclk_ports -max $scan_budget [get_ports scan_en] -add_delay
    set_input_delay {*}$pclk_ports -min 0 [get_ports scan_en] -add_delay
}
