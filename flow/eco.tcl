source $::env(FLOW_DIR)/libraries.tcl
source $::env(FLOW_DIR)/queries.tcl
read_db $::env(RESULTS_DIR)/9_route.odb
set ::clock_tree_built 1
source $::env(FLOW_DIR)/constraints.tcl
source $::env(FLOW_DIR)/wire_rc.tcl
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)
# As in stitching, repair buffers are at least buf_2: the fanout tree of
# the MBIST write value to every bank's BIST_DIN pins came out of this stage
# twenty buffers deep, most of them buf_1, and missed by 1.33 ns (run r13).
set_dont_use sg13g2_buf_1
set block [ord::get_db_block]

# PARASITICS
# The sign-off extraction of the routed database, one file a corner.
foreach {corner name} {slow slow_1p08V_125C fast fast_1p32V_m40C} {
    set spef $::env(ECO_SPEF_DIR)/$name.spef
    if {![file exists $spef]} {
        error "no extraction for the $corner corner: $spef"
    }
    read_spef -corner $corner $spef
}
report_tns
report_wns
report_worst_slack -min

# CELLS BEFORE
set before [dict create]
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
}

# REPAIR
# Only new and resized cells may move, so every other cell is locked
# while the rows are legalized.
remove_fillers
global_route -start_incremental
buffer_bank_clocks $block
repair_design -max_wire_length $::env(MAX_WIRE_LENGTH)
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]
repair_timing -setup -setup_margin $::env(SETUP_REPAIR_MARGIN) -max_passes 5
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports test_mode]
repair_timing -hold -hold_margin $::env(HOLD_REPAIR_MARGIN) -allow_setup_violations

set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [lindex [dict get $before $name] 1] eq [[$inst getMaster] getName] &&
        [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}

# REROUTE
# Wires of every net on a new, resized or moved cell are taken up, so that
# the router lays them again from their new pins.
set changed 0
set nets [dict create]
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [list [$inst getLocation] [[$inst getMaster] getName]]} continue
    incr changed
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            dict set nets [$net getName] $net
        }
    }
}
foreach net [dict values $nets] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
puts "ECO: $changed cells new, resized or moved, [dict size $nets] nets rerouted"
global_route -end_incremental

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(MIN_CLOCK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
detailed_route -output_drc $::env(REPORTS_DIR)/eco_drc.rpt \
    -droute_end_iter $::env(ROUTE_ITERATIONS) -verbose 1
if {[check_antennas -report_file $::env(REPORTS_DIR)/eco_antennas_1.log]} {
    repair_antennas $::env(DIODE_CELL) -iterations 3
    detailed_route -output_drc $::env(REPORTS_DIR)/eco_drc.rpt \
        -droute_end_iter $::env(ROUTE_ITERATIONS) -verbose 1
}
check_antennas -report_file $::env(REPORTS_DIR)/eco_antennas.log

# FILL
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

write_db $::env(RESULTS_DIR)/9_route_eco.odb
