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

# SCAN INPUTS
# repair_timing stops short on the chains' first flops behind the rx_data
# pins, whose clock arrives about 3 ns after the pin's edge at the slow
# corner while the data comes straight from the pad: in r15 rx_data[4]
# reached u_sequencer/block_age[12] SCD 1.86 ns early here and 0.890 ns
# early at sign-off. Each path from an input pin to a scan data pin that
# still misses hold gets delay cells in front of its flop, counted at 0.5 ns
# each (sg13g2_dlygate4sd3_1 gives 0.54 to 0.70 ns at the slow corner),
# until it has a 0.3 ns margin. The 50 ns shift period leaves these paths
# over 35 ns of setup slack.
set margin 0.3
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set delay_cells 0
# The worst corner of a path can change once cells go in (the fast corner
# gives about 0.25 ns a cell), so the paths are timed again after each round.
for {set round 1} {$round <= 4} {incr round} {
    set added 0
    foreach path [find_timing_paths -path_delay min -slack_max $margin -group_path_count 200 -endpoint_path_count 1] {
        set start [get_property $path startpoint]
        if {![llength [get_ports -quiet [get_full_name $start]]]} continue
        set end [get_property $path endpoint]
        # Only scan data pins: the link's own input flops keep their timing.
        if {[get_property $end lib_pin_name] ne "SCD"} continue
        set slack [get_property $path slack]
        set count [expr {int(ceil(($margin - $slack) / 0.5))}]
        lassign [[[sta::sta_to_db_pin $end] getInst] getLocation] x y
        set location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
        for {set i 0} {$i < $count} {incr i} {
            set net [get_nets -of_objects $end]
            insert_buffer -buffer_cell sg13g2_dlygate4sd3_1 -net $net -load_pins $end -location $location \
                -buffer_name scan_input_delay_$delay_cells -net_name scan_input_delay_net_$delay_cells
            incr delay_cells
            incr added
        }
        puts [format "round %d: %s to %s, hold slack %.3f ns, %d delay cells" $round [get_full_name $start] [get_full_name $end] $slack $count]
    }
    if {$added == 0} break
    estimate_parasitics -placement
}
puts "scan input delay cells: $delay_cells"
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
