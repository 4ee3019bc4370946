source $::env(FLOW_DIR)/libraries.tcl
source $::env(FLOW_DIR)/queries.tcl
read_db $::env(RESULTS_DIR)/5_place.odb
read_sdc $::env(SDC_FILE)
# The functional constraints hold scan_en and test_mode low. The flow frees
# them, so that the scan enable gets buffered and shift paths get repaired.
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports test_mode]
source $::env(FLOW_DIR)/wire_rc.tcl
set_dont_use $::env(DONT_USE_CELLS)

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set chains $::env(SCAN_CHAINS)

# SCAN FLOPS
set scan_masters [dict values [dict create {*}$::env(SCAN_CELL_MAP)]]
set synchronizers {}
foreach type {sync_2ff reset_sync} {
    set synchronizers [concat $synchronizers [module_paths $::env(NETLIST) $type]]
}
proc in_synchronizer {inst} {
    set name [string map {\\ ""} [$inst getName]]
    foreach path $::synchronizers {
        if {[string first $path/ $name] == 0} {
            return 1
        }
    }
    return 0
}

set flops {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] in $scan_masters && [[$inst findITerm SCD] getNet] eq "NULL"} {
        lassign [$inst getLocation] x y
        lappend flops [list $inst $x $y]
    }
}
set total [llength $flops]
if {$total < $chains} {
    error "$total scan flops for $chains chains"
}

# CHAIN ORDER
# Chains are horizontal bands of equal count, bottom to top, so that chain i
# starts near rx_data[i] on the west edge. Inside a band an odd number of
# serpentine rows runs west to east and ends near tx_data[i] on the east edge.
set flops [lsort -integer -index 2 $flops]
set core_width [expr {double([[$block getCoreArea] dx]) / $dbu}]
set order {}
set start 0
for {set i 0} {$i < $chains} {incr i} {
    set size [expr {$total / $chains + ($i < $total % $chains ? 1 : 0)}]
    set band [lrange $flops $start [expr {$start + $size - 1}]]
    incr start $size
    set height [expr {double([lindex $band end 2] - [lindex $band 0 2]) / $dbu}]
    set rows [expr {max(1, int(round(sqrt($size * $height / (3.0 * $core_width)))))}]
    if {$rows % 2 == 0} {
        incr rows
    }
    set chain {}
    for {set r 0} {$r < $rows} {incr r} {
        set row [lrange $band [expr {$r * $size / $rows}] [expr {($r + 1) * $size / $rows - 1}]]
        set row [lsort -integer -index 1 [expr {$r % 2 ? "-decreasing" : "-increasing"}] $row]
        foreach entry $row {
            lappend chain [lindex $entry 0]
        }
    }

    # A synchronizer's first stage never ends a chain: its output must feed
    # nothing but the next stage.
    set last [expr {[llength $chain] - 1}]
    for {set k $last} {$k >= 0 && [in_synchronizer [lindex $chain $k]]} {incr k -1} {}
    if {$k < 0} {
        error "chain $i holds only synchronizer flops"
    }
    if {$k != $last} {
        set end [lindex $chain $k]
        set chain [lreplace $chain $k $k]
        lappend chain $end
    }
    lappend order $chain
}

# STITCHING
proc pad_pin {block port mterm} {
    foreach iterm [[[$block findBTerm $port] getNet] getITerms] {
        set inst [$iterm getInst]
        if {[[$inst getMaster] isPad]} {
            return [$inst findITerm $mterm]
        }
    }
    error "$port reaches no pad"
}
proc output_net {block inst} {
    set pin [$inst findITerm Q]
    if {[$pin getNet] eq "NULL"} {
        $pin connect [odb::dbNet_create $block [$inst getName]_scan]
    }
    return [$pin getNet]
}

# The RTL's scan_out mux folds to a gate in synthesis, because scan_out is
# tied low there, so each chain gets its own mux ahead of the tx_data pad.
set test_mode [[pad_pin $block test_mode p2c] getNet]
for {set i 0} {$i < $chains} {incr i} {
    set chain [lindex $order $i]
    set previous [[pad_pin $block rx_data\[$i\] p2c] getNet]
    foreach inst $chain {
        [$inst findITerm SCD] connect $previous
        set previous [output_net $block $inst]
    }

    set pad_input [pad_pin $block tx_data\[$i\] c2p]
    set functional [$pad_input getNet]
    set mux [odb::dbInst_create $block [$db findMaster sg13g2_mux2_1] scan_out_mux$i]
    set mux_output [odb::dbNet_create $block scan_out_pad$i]
    $pad_input disconnect
    $pad_input connect $mux_output
    [$mux findITerm X] connect $mux_output
    [$mux findITerm A0] connect $functional
    [$mux findITerm A1] connect $previous
    [$mux findITerm S] connect $test_mode
    lassign [[$pad_input getInst] getLocation] x y
    $mux setLocation [expr {min(max($x, [[$block getCoreArea] xMin]), [[$block getCoreArea] xMax])}] $y
    $mux setPlacementStatus PLACED
    puts "chain $i: [llength $chain] flops, from rx_data\[$i\] to tx_data\[$i\], ends on [[lindex $chain end] getName]"
}

# ELECTRICAL REPAIR
# The fanout limit of 8 makes repair_design buffer most nets. With buf_1
# allowed it strung chains of them at 0.6 ns a stage, on the core reset too.
# Wires are cut at MAX_WIRE_LENGTH, since small gates left on 450 to 690 um
# nets took up to 2.9 ns each at sign-off (run r09).
estimate_parasitics -placement
set_dont_use sg13g2_buf_1
repair_design -max_wire_length $::env(MAX_WIRE_LENGTH)
report_tns
report_wns

# SETUP REPAIR
# Setup is repaired in application mode. With test_mode free, the chain
# ends reach the tx_data pads from clk and read as tx_clk paths.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# repair_timing has no time limit, and -max_iterations did not bound it here,
# so it runs on growing shares of the violating endpoints, worst first, and
# stops after the share in which the limit ran out.
set repair_start [clock seconds]
foreach share {10 100} {
    repair_timing -setup -setup_margin $::env(SETUP_REPAIR_MARGIN) -max_passes 5 -repair_tns $share
    set elapsed [expr {[clock seconds] - $repair_start}]
    puts "setup repair on the worst $share% of endpoints done after $elapsed s"
    if {$elapsed >= $::env(SETUP_REPAIR_SECONDS)} break
}

# REBUFFER CHAINS
# Setup repair strung up to 35 single-fanout rebuffer cells on some paths,
# 4 ns on the worst (run r06). The chains are taken out, and setup is
# repaired again without new buffers.
remove_rebuffer_chains $block
repair_design -max_wire_length $::env(MAX_WIRE_LENGTH)
repair_timing -setup -setup_margin $::env(SETUP_REPAIR_MARGIN) -max_passes 5 -repair_tns 100 -skip_buffering
report_tns
report_wns
report_checks -path_delay max -group_path_count 20 -format end

detailed_placement
global_connect

write_db $::env(RESULTS_DIR)/6_stitched.odb
write_def $::env(RESULTS_DIR)/6_stitched.def
write_verilog $::env(RESULTS_DIR)/6_stitched.v

source $::env(FLOW_DIR)/check_layout.tcl
