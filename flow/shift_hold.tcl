source $::env(FLOW_DIR)/libraries.tcl
read_db $::env(RESULTS_DIR)/7_cts.odb
source $::env(FLOW_DIR)/wire_rc.tcl
set_dont_use $::env(DONT_USE_CELLS)

# SHIFT MODE HOLD
# In shift mode clock_mux puts the link flops on clk, so the chains hop
# between the core tree and the link tree. The functional constraints keep
# those clocks apart, and 74 such hops missed hold by up to 0.5 ns at
# sign-off (run r08). They are mended here under the shift constraints.
set ::clock_tree_built 1
read_sdc $::env(FLOW_DIR)/constraints/shift.sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_worst_slack -min
set before [dict create]
foreach inst [[ord::get_db_block] getInsts] {
    dict set before [$inst getName] 1
}
repair_timing -hold -hold_margin $::env(HOLD_REPAIR_MARGIN) -max_buffer_percent 5
# Setup repair in application mode later took out some of these buffers on
# the scan inputs, which then missed hold by 1.6 ns (run r09), so they are
# kept from repair.
foreach inst [[ord::get_db_block] getInsts] {
    if {![dict exists $before [$inst getName]]} {
        $inst setDoNotTouch 1
    }
}
set_placement_padding -global -left 1 -right 1
if {[catch {detailed_placement} message]} {
    puts "hold buffers do not fit with padding ($message), legalized without it"
    set_placement_padding -global -left 0 -right 0
    detailed_placement
}
check_placement -verbose

estimate_parasitics -placement
report_worst_slack -min
report_checks -path_delay min -group_path_count 10 -format end
write_db $::env(RESULTS_DIR)/7_cts.odb
