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

# LINK TREE IN TEST MODE
# In test mode the link tree hangs off the clk tree at the clock mux's A1
# input, one level below the root, while the core registers sit at the end
# of the deeper core tree: on r18's tree database the receive FIFO's
# storage registers took clk 1.16 ns (slow) and 0.76 ns (fast) before
# u_packet/link_word, which they feed in capture, and hundreds of such paths
# from the link tree into the core tree missed shift hold. Delay cells on
# that input move the whole link tree later in test mode alone: func.sdc
# disables the A1 arc, since clk never reaches the link tree in application.
set mux_input [get_pins u_link_clock_mux/u_cell/A1]
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
lassign [[[sta::sta_to_db_pin $mux_input] getInst] getLocation] x y
for {set i 0} {$i < $::env(SHIFT_LINK_CLOCK_DELAY_CELLS)} {incr i} {
    insert_buffer -buffer_cell sg13g2_dlygate4sd3_1 -net [get_nets -of_objects $mux_input] -load_pins $mux_input \
        -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
        -buffer_name link_test_clock_delay_$i -net_name link_test_clock_delay_net_$i
}
estimate_parasitics -placement
report_worst_slack -min

# REPAIR AWAY FROM FUNCTIONAL PATHS
# Nets on functional paths with less than SHIFT_HOLD_SETUP_GUARD of setup
# slack (listed by flow/cts.tcl) are kept from this repair, since its cells
# are then locked: in run r18 eight of them sat in the receive FIFO's read
# logic and read_empty missed setup in func mode by 3.57 ns.
set block [ord::get_db_block]
set guarded {}
set file [open $::env(RESULTS_DIR)/7_func_setup_nets.txt]
foreach name [split [string trim [read $file]] \n] {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        error "guarded net $name is not in the database"
    }
    if {![$net isDoNotTouch]} {
        $net setDoNotTouch 1
        lappend guarded $net
    }
}
close $file
puts "[llength $guarded] nets kept from shift-mode hold repair"
repair_timing -hold -hold_margin $::env(HOLD_REPAIR_MARGIN) -max_buffer_percent 5
foreach net $guarded {
    $net setDoNotTouch 0
}
report_worst_slack -min
# What the repair could not reach stays listed here and is timed again at
# sign-off in shift mode.
report_checks -path_delay min -group_path_count 20 -format end

# DELAY CELLS IN FRONT OF ONE PIN
# What the repair leaves gets delay cells in front of a single input pin of
# the path, so that no other branch of the driving net slows down.
# - Scan data pins: repair_timing stops short on the chains' first flops
#   behind the rx_data pins, whose clock arrives about 3 ns after the pin's
#   edge at the slow corner while the data comes straight from the pad (in
#   r15 rx_data[4] reached u_sequencer/block_age[12] SCD 1.86 ns early here
#   and 0.890 ns early at sign-off), and on chain hops whose driving net
#   carries a guarded functional path. A scan data pin takes part in shift
#   alone, and the 50 ns shift period leaves these paths over 35 ns of setup
#   slack.
# - Other paths: in front of the input pin nearest the endpoint whose
#   functional setup slack, as flow/cts.tcl listed it, keeps
#   func_slack_kept after 0.7 ns a cell (the slowest delay of
#   sg13g2_dlygate4sd3_1 at the slow corner); pins not listed had more than
#   SHIFT_HOLD_SETUP_GUARD. What finds no such pin stays unrepaired and is
#   named below.
# A path from an input pin gets a 0.3 ns margin, an inner path the
# repair's margin (HOLD_REPAIR_MARGIN).
# Cells are counted at 0.5 ns each (0.54 to 0.70 ns at the slow corner);
# the worst corner of a path can change once cells go in (the fast corner
# gives about 0.25 ns a cell), so the paths are timed again after each round.
set input_margin 0.3
set inner_margin $::env(HOLD_REPAIR_MARGIN)
set func_slack_kept 1.0
set func_slack [dict create]
set file [open $::env(RESULTS_DIR)/7_func_setup_pins.txt]
foreach line [split [string trim [read $file]] \n] {
    lassign $line pin slack
    dict set func_slack $pin $slack
}
close $file
# The pin in front of which a path's delay cells go, or "" if none may take
# them: the scan data pin itself, or else the input pin nearest the
# endpoint on the path whose functional setup slack (flow/cts.tcl lists
# every pin under SHIFT_HOLD_SETUP_GUARD) keeps func_slack_kept after 0.7 ns
# a cell. A cell there delays only the paths through that pin.
proc delay_target {path end count} {
    global func_slack func_slack_kept
    if {[get_property $end lib_pin_name] eq "SCD"} {
        return $end
    }
    set delay [expr {0.7 * $count}]
    # The path's pins run from the endpoint back through the data path to
    # the start point and on through the launching clock's tree.
    set start [get_property $path startpoint]
    foreach pin [[$path path] pins] {
        if {$pin eq $start} break
        if {[get_property $pin direction] ne "input"} continue
        set db_pin [sta::sta_to_db_pin $pin]
        if {$db_pin eq "NULL" || [$db_pin getNet] eq "NULL"} continue
        set name [get_full_name $pin]
        set setup $::env(SHIFT_HOLD_SETUP_GUARD)
        if {[dict exists $func_slack $name]} {
            set setup [dict get $func_slack $name]
        }
        if {$setup - $delay >= $func_slack_kept} {
            # The pin's slack is spent: later rounds see it with less.
            dict set func_slack $name [expr {$setup - $delay}]
            return $pin
        }
    }
    return ""
}

set delay_cells 0
set left [dict create]
for {set round 1} {$round <= 6} {incr round} {
    set added 0
    foreach path [find_timing_paths -path_delay min -slack_max $input_margin -group_path_count 5000 -endpoint_path_count 1] {
        set start [get_property $path startpoint]
        set end [get_property $path endpoint]
        set end_name [get_full_name $end]
        set slack [get_property $path slack]
        if {[llength [get_ports -quiet [get_full_name $start]]]} {
            set margin $input_margin
        } else {
            set margin $inner_margin
        }
        if {$slack >= $margin} continue
        if {[llength [get_ports -quiet $end_name]]} {
            dict set left $end_name $slack
            continue
        }
        set count [expr {int(ceil(($margin - $slack) / 0.5))}]
        set target [delay_target $path $end $count]
        if {$target eq ""} {
            dict set left $end_name $slack
            continue
        }
        dict unset left $end_name
        lassign [[[sta::sta_to_db_pin $target] getInst] getLocation] x y
        set location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
        for {set i 0} {$i < $count} {incr i} {
            set net [get_nets -of_objects $target]
            insert_buffer -buffer_cell sg13g2_dlygate4sd3_1 -net $net -load_pins $target -location $location \
                -buffer_name shift_hold_delay_$delay_cells -net_name shift_hold_delay_net_$delay_cells
            incr delay_cells
            incr added
        }
        puts [format "round %d: %s to %s, hold slack %.3f ns, %d delay cells at %s" $round [get_full_name $start] $end_name $slack $count [get_full_name $target]]
    }
    if {$added == 0} break
    estimate_parasitics -placement
}
puts "delay cells at capturing pins: $delay_cells"
puts "[dict size $left] endpoints left to sign-off (functional setup slack too small or an output):"
dict for {pin slack} $left {
    puts [format "  %s %.3f ns" $pin $slack]
}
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
