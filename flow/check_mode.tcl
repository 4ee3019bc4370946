source $::env(FLOW_DIR)/libraries.tcl
read_db $::env(RESULTS_DIR)/6_stitched.odb
source $::env(FLOW_DIR)/wire_rc.tcl

set mode $::env(MODE)
set failures {}

# CONSTRAINTS
# Every name in the mode's SDC must match: a warning while reading means
# that some constraint fell on nothing.
tee -variable sdc_log -quiet [list read_sdc $::env(FLOW_DIR)/constraints/$mode.sdc]
foreach line [split $sdc_log "\n"] {
    if {[string match "*WARNING*" $line] || [string match "*ERROR*" $line]} {
        lappend failures "sdc: $line"
    }
}

# Clocks stay ideal until the tree is built.
estimate_parasitics -placement

tee -variable setup_log -quiet [list check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks]
# A forwarded clock's own port counts as an endpoint here, though sign-off
# takes it as the clock's source.
set clock_ports {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        lappend clock_ports [get_full_name $source]
    }
}
set section ""
foreach line [split $setup_log "\n"] {
    set line [string trim $line]
    if {$line eq ""} continue
    if {[string match "Warning:*" $line]} {
        set section $line
        continue
    }
    if {[string match "*unconstrained endpoint*" $section] && $line in $clock_ports} continue
    lappend failures "check_setup: $section $line"
}

# TIMING
puts "mode $mode, corner $corner"
report_tns
report_wns
report_worst_slack -max
report_worst_slack -min
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout}
report_checks -path_delay min -group_path_count 5

# RESET TREE
# Recovery and removal of the reset trees must hold from placement on,
# because the clock tree adds nothing on the reset side.
foreach {delay check} {max recovery min removal} {
    foreach path_end [find_timing_paths -path_delay $delay -path_group asynchronous -group_path_count 1] {
        set slack [expr {[$path_end slack] * 1e9}]
        puts [format "worst %s slack %.2f" $check $slack]
        if {$slack < 0} {
            lappend failures [format "%s misses by %.2f ns at %s" $check [expr {-$slack}] [get_full_name [$path_end pin]]]
        }
    }
}

# Before the tree, the forwarded clock's same-edge hold is judged with the
# clocks propagated through the pads and the link clock mux.
if {$mode eq "func"} {
    set_propagated_clock [all_clocks]
    puts "tx hold, clocks propagated without a tree"
    report_checks -path_delay min -to [get_ports {tx_data[*] tx_valid}] -format full_clock_expanded
}

foreach failure $failures {
    puts "FAIL $failure"
}
if {[llength $failures]} {
    exit 1
}
