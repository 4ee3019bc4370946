source $::env(FLOW_DIR)/libraries.tcl
source $::env(FLOW_DIR)/queries.tcl
read_db $::env(RESULTS_DIR)/7_cts.odb
set ::clock_tree_built 1
source $::env(FLOW_DIR)/constraints.tcl
source $::env(FLOW_DIR)/wire_rc.tcl
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)
# As in stitching, repair buffers are at least buf_2: the fanout tree of
# the MBIST write value to every bank's BIST_DIN pins came out of this stage
# twenty buffers deep, most of them buf_1, and missed by 1.33 ns (run r13).
set_dont_use sg13g2_buf_1

set db [ord::get_db]
set block [ord::get_db_block]

# MACRO ANTENNA CELLS
# The SRAM abstracts carry no antenna values, so the router's check cannot
# see a long wire into a bank's input or out of its output. A diode cell goes
# next to every bank input and next to every gate that a bank drives.
set diode [$db findMaster $::env(DIODE_CELL)]
set count 0
proc add_diode {block diode net x y} {
    upvar count count
    set inst [odb::dbInst_create $block $diode antenna_macro_$count]
    incr count
    [$inst findITerm A] connect $net
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
        set direction [[$iterm getMTerm] getIoType]
        if {$direction eq "INPUT"} {
            # In front of the pin, past the halo
            set pin [$iterm getBBox]
            set box [$inst getBBox]
            set margin [expr {round(($::env(MACRO_HALO) + 2) * [$block getDbUnitsPerMicron])}]
            if {[$pin yMin] - [$box yMin] < [$box yMax] - [$pin yMax]} {
                set y [expr {[$box yMin] - $margin - 3780}]
            } else {
                set y [expr {[$box yMax] + $margin}]
            }
            add_diode $block $diode $net [$pin xMin] $y
        } elseif {$direction eq "OUTPUT"} {
            foreach sink [$net getITerms] {
                if {$sink eq $iterm || [[$sink getInst] getMaster] eq [$inst getMaster]} continue
                if {[[$sink getMTerm] getIoType] ne "INPUT"} continue
                lassign [[$sink getInst] getLocation] x y
                add_diode $block $diode $net $x $y
            }
        }
    }
}
puts "antenna cells at the banks: $count"
global_connect
# With a site of padding on each side 25 cells found no place (run r07), so
# the rows are legalized again without it. Where even that fails, the bank
# antenna cells are dropped and the run says so, since the router's repair
# still covers the cells' own pins.
set_placement_padding -global -left 1 -right 1
if {[catch {detailed_placement -max_displacement {300 100}} message]} {
    puts "bank antenna cells do not fit with padding ($message), legalized without it"
    set_placement_padding -global -left 0 -right 0
    if {[catch {detailed_placement -max_displacement {300 100}} message]} {
        puts "WARNING bank antenna cells do not fit ($message), removed"
        foreach inst [$block getInsts] {
            if {[string match antenna_macro_* [$inst getName]]} {
                odb::dbInst_destroy $inst
            }
        }
        detailed_placement
    }
}

# ELECTRICAL REPAIR
# Nets into kept cells (the shift-mode hold buffers and the link delay
# cells) are left alone: repair_design stopped on a net of r31 where it
# would have buffered in front of such a cell's input (RSZ-3006).
proc repair_design_keeping {} {
    set kept_nets {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![$inst isDoNotTouch]} continue
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {![$iterm isInputSignal] || $net eq "NULL" || [$net isDoNotTouch]} continue
            $net setDoNotTouch 1
            lappend kept_nets $net
        }
    }
    puts "nets into kept cells left out of repair_design: [llength $kept_nets]"
    repair_design -max_wire_length $::env(MAX_WIRE_LENGTH)
    foreach net $kept_nets {
        $net setDoNotTouch 0
    }
}

# Long wires, slews and loads are mended on the placement estimate. With
# the global routes each repair reroutes its nets, and repair_design took
# 35 minutes there for 2,544 buffers (run r11).
estimate_parasitics -placement
repair_design_keeping
legalize_rows

# GLOBAL ROUTE
# Pin access crowds Metal2 and Metal3, so they keep more of their room.
# With 0.65 and 0.5 there, the centre of the core needed 28 rounds of
# detours and the routes read 1.2 ns worse than with 0.4 and 0.3, which
# routed in one minute instead of nine (run r13, on the clock tree of r12).
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(MIN_CLOCK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment Metal2 0.4
set_global_routing_layer_adjustment Metal3 0.3
set_global_routing_layer_adjustment Metal4 0.1
set_global_routing_layer_adjustment Metal5 0.1

# The banks' abstracts block Metal2 to Metal4 only in strips, so the router
# took gaps between them as room and sent nets straight across the banks,
# where global routing then overflowed. The banks are closed on those layers
# except along the pin edge.
set tech [ord::get_db_tech]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set keep [expr {round($::env(MACRO_PIN_ACCESS) * [$block getDbUnitsPerMicron])}]
    set y1 [$box yMin]
    set y2 [$box yMax]
    if {[$inst getOrient] eq "R0"} {
        incr y1 $keep
    } else {
        incr y2 -$keep
    }
    foreach layer {Metal2 Metal3 Metal4} {
        odb::dbObstruction_create $block [$tech findLayer $layer] [$box xMin] $y1 [$box xMax] $y2
    }
}
# Outside the pad ring the router found free gcells and ran long nets
# round the west banks through the seal-ring band, crossing the pads on
# the way (run r06). That band is closed on every routing layer.
set ring [expr {round(($::env(IO_BONDPAD_SIZE) + $::env(IO_SEALRING_OFFSET)) * [$block getDbUnitsPerMicron])}]
set die [$block getDieArea]
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    set layer [$tech findLayer $layer]
    odb::dbObstruction_create $block $layer [$die xMin] [$die yMin] [$die xMax] [expr {[$die yMin] + $ring}]
    odb::dbObstruction_create $block $layer [$die xMin] [expr {[$die yMax] - $ring}] [$die xMax] [$die yMax]
    odb::dbObstruction_create $block $layer [$die xMin] [$die yMin] [expr {[$die xMin] + $ring}] [$die yMax]
    odb::dbObstruction_create $block $layer [expr {[$die xMax] - $ring}] [$die yMin] [$die xMax] [$die yMax]
}
# The repairs below reroute their nets incrementally, and with the scaled
# wire capacitance repair_design stopped there on congestion (GRT-0232, run
# r11). Congestion is allowed until the whole design is routed again after
# the repairs, and that last route must end without overflow.
pin_access
global_route -congestion_iterations $::env(GLOBAL_ROUTE_ITERATIONS) -verbose {*}$::env(GLOBAL_ROUTE_ARGS) -allow_congestion
estimate_parasitics -global_routing
report_tns
report_wns
report_worst_slack -min

# TIMING REPAIR
# On the global routes gates are sized, swapped and cloned, but no buffer
# goes in. Taking out the rebuffer chains that setup repair strings there
# crashed the router (run r11), and the long nets are cut already.
repair_design_keeping
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]
estimate_parasitics -global_routing
# The bound is read between shares, and the last share alone ran 40
# minutes past it (run r12), so the shares grow in smaller steps.
set repair_start [clock seconds]
foreach share {5 10 20 40 70 100} {
    repair_timing -setup -setup_margin $::env(SETUP_REPAIR_MARGIN) -max_passes 5 -repair_tns $share -skip_buffering
    set elapsed [expr {[clock seconds] - $repair_start}]
    puts "setup repair on the worst $share% of endpoints done after $elapsed s"
    if {$elapsed >= $::env(ROUTED_SETUP_REPAIR_SECONDS)} break
}
report_tns
report_wns
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports test_mode]
repair_timing -hold -hold_margin $::env(HOLD_REPAIR_MARGIN) -allow_setup_violations -max_buffer_percent 20

legalize_rows
if {[catch {global_route -congestion_iterations $::env(GLOBAL_ROUTE_ITERATIONS) -verbose {*}$::env(GLOBAL_ROUTE_ARGS) \
        -congestion_report_file $::env(REPORTS_DIR)/congestion_grt.rpt} message]} {
    write_db $::env(RESULTS_DIR)/8_grt_failed.odb
    error $message
}

# ANTENNAS
repair_antennas $::env(DIODE_CELL) -iterations 5 -ratio_margin 30
check_antennas

# FILL
# Plain fill only: the decap cells break M1.b.
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

estimate_parasitics -global_routing
report_tns
report_wns
report_worst_slack -min
report_checks -path_delay max -group_path_count 10 -format end
report_checks -path_delay min -group_path_count 10 -format end
report_design_area

write_db $::env(RESULTS_DIR)/8_grt.odb
