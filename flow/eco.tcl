source $::env(FLOW_DIR)/libraries.tcl
source $::env(FLOW_DIR)/queries.tcl
# The routed database, or the result of an earlier round (ECO_INPUT), read
# with the sign-off extraction of that database.
read_db $::env(RESULTS_DIR)/$::env(ECO_INPUT)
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
proc cell_state {block} {
    set state [dict create]
    foreach inst [$block getInsts] {
        dict set state [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
    }
    return $state
}

proc unchanged {inst before} {
    set name [$inst getName]
    return [expr {[dict exists $before $name] &&
        [dict get $before $name] eq [list [$inst getLocation] [[$inst getMaster] getName]]}]
}

# Only new, resized and moved cells may move, so every other cell is locked
# while the rows are legalized.
proc legalize_new {block before} {
    set locked {}
    foreach inst [$block getInsts] {
        if {[unchanged $inst $before] && [$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
}

# Wires of every net on a new, resized or moved cell are taken up and laid
# again from the new pins, with the extra nets given.
proc reroute_new {block before extra} {
    set changed 0
    set nets [dict create]
    foreach inst [$block getInsts] {
        if {[unchanged $inst $before]} continue
        incr changed
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial]} {
                dict set nets [$net getName] $net
            }
        }
    }
    set nets [dict merge $nets $extra]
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
    # The markers are also written every fifth iteration (eco_drc.rpt-N.rpt),
    # so that a route that stops converging shows where.
    detailed_route -output_drc $::env(REPORTS_DIR)/eco_drc.rpt \
        -droute_end_iter $::env(ROUTE_ITERATIONS) -drc_report_iter_step 5 -verbose 1
    # Diodes go in one round at a time, each followed by detailed routing,
    # since repair_antennas takes one iteration on detailed routes (GRT-0121).
    # After r16's single round of three iterations one net was left at a
    # Metal4 ratio of 204.01 against 200.
    for {set round 1} {$round <= 3} {incr round} {
        if {![check_antennas -report_file $::env(REPORTS_DIR)/eco_antennas_$round.log]} break
        repair_antennas $::env(DIODE_CELL) -iterations 1
        detailed_route -output_drc $::env(REPORTS_DIR)/eco_drc.rpt \
            -droute_end_iter $::env(ROUTE_ITERATIONS) -verbose 1
    }
    check_antennas -report_file $::env(REPORTS_DIR)/eco_antennas.log
}
set before [cell_state $block]

# REPAIR
remove_fillers
global_route -start_incremental

# LATE CLOCKS FOR FAILING REGISTERS
# After r20's third round u_core/read_data[0][1] missed setup by 0.177 ns:
# its data come across the core from u_qeven's A_DOUT[1], whose clock
# arrives 0.36 ns after the register's, and repair_timing could not buffer
# the bank output (RSZ-0075) in any round. A register at the end of a
# failing setup path gets a delay cell in front of its clock pin, kept from
# later repair. ECO_SKEW_DELAY_CELLS lists the cells by size with their
# delays at the slow and fast corner (ns, one clock pin behind them, read
# from the kit's Liberty). The smallest cell that covers the miss is taken,
# else the largest one after which the register's own paths keep
# ECO_SKEW_SETUP_MARGIN ns of setup slack, its data input keeps
# ECO_SKEW_HOLD_MARGIN ns of hold slack and its clock stays within the
# skew bound below.
# After r26's third round u_core/read_data[7][17] missed by 0.361 ns with
# 0.53 ns left on its own paths, most of it lost in an inv_1 that drove
# 142 fF with 0.9 ns of slew. Where no cell covers the miss, every cell on
# the register's worst own path whose output slew exceeds ECO_SKEW_OWN_SLEW
# ns first goes up to four times its drive (or the largest the kit has).
proc own_slack {clock} {
    set own [find_timing_paths -path_delay max -from $clock -group_path_count 1]
    return [expr {[llength $own] ? [get_property [lindex $own 0] slack] : 1e3}]
}

proc skew_cell {need own_slack hold_slack room} {
    set chosen {}
    foreach {cell slow fast} $::env(ECO_SKEW_DELAY_CELLS) {
        if {$own_slack < $slow + $::env(ECO_SKEW_SETUP_MARGIN) || $hold_slack < $fast + $::env(ECO_SKEW_HOLD_MARGIN) || $slow > $room} break
        set chosen [list $cell $slow]
        if {$slow >= $need} break
    }
    return $chosen
}

proc stronger_cell {cell} {
    if {![regexp {^(.*)_([0-9]+)$} $cell -> family drive]} {
        return ""
    }
    set best ""
    set best_drive 0
    foreach lib_cell [get_lib_cells -quiet */${family}_*] {
        set name [get_name $lib_cell]
        if {![regexp "^${family}_(\[0-9\]+)\$" $name -> size] || $size <= $drive} continue
        if {[lsearch -exact $::env(DONT_USE_CELLS) $name] >= 0} continue
        if {$best eq "" || ($best_drive < 4 * $drive && $size > $best_drive) || ($size >= 4 * $drive && $size < $best_drive)} {
            set best $name
            set best_drive $size
        }
    }
    return $best
}

proc strengthen_own_path {clock} {
    set own [find_timing_paths -path_delay max -from $clock -group_path_count 1]
    if {![llength $own]} {
        return 0
    }
    set resized 0
    foreach pin [[[lindex $own 0] path] pins] {
        if {[get_property $pin direction] ne "output"} continue
        set inst [$pin instance]
        set cell [get_property $inst ref_name]
        if {![regexp {^sg13g2_(inv|buf|nand|nor|and|or|a2|o2|mux|xor|xnor|sdfrbpq|dfrbpq)} $cell]} continue
        if {[get_property $pin slew_max] <= $::env(ECO_SKEW_OWN_SLEW)} continue
        set stronger [stronger_cell $cell]
        if {$stronger eq ""} continue
        puts [format "  %s %s -> %s (%.3f ns of slew)" [get_full_name $inst] $cell $stronger [get_property $pin slew_max]]
        replace_cell $inst $stronger
        incr resized
    }
    return $resized
}

# A delay may take a register's clock no later than ECO_CLOCK_SKEW_TARGET
# ns after the earliest clock pin of its clock, macros included (pins that
# more than one clock reaches, behind the link clock mux, are left out). r26's
# fourth round put an sd3 cell in front of read_data[7][17], whose clock
# then arrived 0.777 ns after the earliest pin (0.7 ns allowed).
proc clock_arrival {pin} {
    set arrival [get_property $pin arrival_max_rise]
    return [expr {$arrival eq "" || $arrival eq "INF" ? "" : $arrival}]
}

set earliest {}
foreach clock [all_clocks] {
    foreach pin [all_registers -clock $clock -clock_pins] {
        set arrival [clock_arrival $pin]
        set clocks [get_property $pin clocks]
        set name [get_name $clock]
        if {$arrival eq "" || [llength $clocks] != 1 || [get_name [lindex $clocks 0]] ne $name} continue
        if {![dict exists $earliest $name] || $arrival < [dict get $earliest $name]} {
            dict set earliest $name $arrival
        }
    }
}

proc clock_room {pin} {
    set arrival [clock_arrival $pin]
    set room 1e3
    set clocks [get_property $pin clocks]
    if {[llength $clocks] != 1} {
        return $room
    }
    foreach clock $clocks {
        set name [get_name $clock]
        if {$arrival eq "" || ![dict exists $::earliest $name]} continue
        set room [expr {min($room, [dict get $::earliest $name] + $::env(ECO_CLOCK_SKEW_TARGET) - $arrival)}]
    }
    return $room
}

# Bank clock delays of earlier rounds (the early-bank rule below) whose
# bank's clock pins now arrive more than ECO_CLOCK_SKEW_TARGET ns after
# clk's earliest clock pin are taken out, and the pins go back to the net in
# front of the delay. After r32's third round u_amat0's pins, behind such a
# delay, were clk's latest pins at 3.505 ns, 0.904 ns after the earliest.
proc remove_late_bank_delays {block} {
    set removed {}
    if {![dict exists $::earliest clk]} {
        return $removed
    }
    set bound [expr {[dict get $::earliest clk] + $::env(ECO_CLOCK_SKEW_TARGET)}]
    foreach inst [$block getInsts] {
        if {![string match eco_bank_clock_delay* [leaf_name [$inst getName]]]} continue
        set input [[$inst findITerm A] getNet]
        set output [[$inst findITerm X] getNet]
        if {$input eq "NULL" || $output eq "NULL"} continue
        set pins {}
        set bank -1e30
        foreach iterm [$output getITerms] {
            if {![[[$iterm getInst] getMaster] isBlock]} continue
            lappend pins $iterm
            set arrival [clock_arrival [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]]
            if {$arrival ne ""} {
                set bank [expr {max($bank, $arrival)}]
            }
        }
        if {![llength $pins] || $bank <= $bound} continue
        puts [format "%s (bank clock %.3f ns, bound %.3f ns) taken out before %d pins" [$inst getName] $bank $bound [llength $pins]]
        foreach iterm $pins {
            $iterm disconnect
            $iterm connect $input
        }
        $inst setDoNotTouch 0
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $output
        lappend removed $input
    }
    return $removed
}
set late_bank_delays 0
foreach net [remove_late_bank_delays $block] {
    dict set late_bank_delay_nets [$net getName] $net
    incr late_bank_delays
}
puts "bank clock delays taken out: $late_bank_delays"

# Delay cells of earlier rounds that now take their register past that
# bound go down to the largest cell that keeps it.
set delays_smaller 0
foreach delay [get_cells -quiet eco_skew_delay*] {
    set output [get_pins -of_objects $delay -filter "direction == output"]
    set clock [get_pins -quiet -of_objects [get_nets -of_objects $output] -filter "direction == input"]
    if {[llength $clock] != 1} continue
    set room [clock_room $clock]
    if {$room >= 0} continue
    set cell [get_property $delay ref_name]
    set present [lsearch -exact $::env(ECO_SKEW_DELAY_CELLS) $cell]
    if {$present < 0} continue
    set smaller ""
    foreach {candidate slow fast} $::env(ECO_SKEW_DELAY_CELLS) {
        if {[lindex $::env(ECO_SKEW_DELAY_CELLS) [expr {$present + 1}]] - $slow + $room >= 0} {
            set smaller $candidate
        }
    }
    if {$smaller eq "" || $smaller eq $cell} continue
    set inst [sta::sta_to_db_inst $delay]
    $inst setDoNotTouch 0
    replace_cell $delay $smaller
    $inst setDoNotTouch 1
    puts [format "%s %s -> %s (%.3f ns past the bound)" [get_full_name $delay] $cell $smaller [expr {-$room}]]
    incr delays_smaller
}
puts "delay cells made smaller for the clock skew bound: $delays_smaller"

set late_clocks 0
set strengthened 0
# A later search frees the path ends of an earlier one, so endpoints and
# slacks are read out first (reading a freed one stopped the program on
# signal 11 in a trial of this section).
# Registers within ECO_SKEW_SLACK ns of failing count too: after r28's
# round, which read 0.000 ns at u_sequencer/active[60], the sign-off read
# -0.0001 ns there.
set failing {}
foreach path_end [find_timing_paths -path_delay max -group_path_count $::env(ECO_PATH_COUNT) \
        -endpoint_path_count 1 -slack_max $::env(ECO_SKEW_SLACK)] {
    lappend failing [list [get_property $path_end endpoint] [get_property $path_end slack]]
}
foreach item $failing {
    lassign $item end slack
    if {[get_property $end lib_pin_name] ne "D"} continue
    set clock [get_pins -quiet -of_objects [$end instance] -filter "lib_pin_name == CLK"]
    if {[llength $clock] != 1} continue
    set need [expr {$::env(ECO_SKEW_SLACK) - $slack + $::env(ECO_SKEW_GAIN_MARGIN)}]
    set own_slack [own_slack $clock]
    set inputs [find_timing_paths -path_delay min -to $end -group_path_count 1]
    set hold_slack [expr {[llength $inputs] ? [get_property [lindex $inputs 0] slack] : 1e3}]
    set room [clock_room $clock]
    set chosen [skew_cell $need $own_slack $hold_slack $room]
    if {$chosen eq "" || [lindex $chosen 1] < $need} {
        puts [format "%s (%.3f ns): own paths %.3f ns, strengthened" [get_full_name $end] $slack $own_slack]
        incr strengthened [strengthen_own_path $clock]
        set own_slack [own_slack $clock]
        set chosen [skew_cell $need $own_slack $hold_slack $room]
    }
    if {$chosen eq ""} {
        puts [format "%s (%.3f ns) keeps its clock: own paths %.3f ns, hold %.3f ns" [get_full_name $end] $slack $own_slack $hold_slack]
        continue
    }
    set dbu [$block getDbUnitsPerMicron]
    set box [[sta::sta_to_db_pin $clock] getBBox]
    set location [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]]
    insert_buffer -buffer_cell [lindex $chosen 0] -net [get_nets -of_objects $clock] -load_pins $clock \
        -location $location -buffer_name eco_skew_delay -net_name eco_skew_delay_net
    set delay [[[sta::sta_to_db_pin $clock] getNet] getFirstOutput]
    [$delay getInst] setDoNotTouch 1
    puts [format "%s (%.3f ns; own paths %.3f ns, hold %.3f ns): %s %s in front of its clock" \
        [get_full_name $end] $slack $own_slack $hold_slack [lindex $chosen 0] [[$delay getInst] getName]]
    incr late_clocks
}
puts "cells made stronger on own paths: $strengthened"
puts "failing registers with a later clock: $late_clocks"

buffer_bank_clocks $block

# BANK CLOCK BUFFERS NEXT TO THEIR GATES
# The tree stage puts each bank's clock buffer next to the bank's clock
# pins, so the gate (sg13g2_slgcp_1; the kit has no stronger clock gate)
# drives the wire between them alone. In r15 the gate of u_qeven drove
# 230 um, and its bank clock reached 3.430 ns against 2.518 to 3.104 ns for
# the registers (skew 0.912 ns against 0.7 ns). The buffer of a bank whose
# clock pins arrive more than ECO_BANK_CLOCK_LATE ns after the registers'
# median, and which stands more than ECO_BANK_BUFFER_REACH um from its gate,
# moves next to the gate, so that the buf_16 drives the long wire instead.
# Earlier banks stay, since the move makes a bank earlier still. The median
# leaves out the few register clock pins that this session, with every mode's
# clock paths, times half a period late.
proc latest_arrival {pin} {
    set worst -1e30
    set paths [[lindex [$pin vertices] 0] path_iterator rise max]
    while {[$paths has_next]} {
        set worst [expr {max($worst, [[$paths next] arrival])}]
    }
    $paths finish
    return $worst
}
# Pins that more than one clock reaches, behind the link clock mux, are left
# out: after r32's first round the link transmitter's flops, which clk
# reaches through that mux, stood at 4.06 ns as the latest register, 0.8 ns
# after clk's latest register of its own, so the early-bank rule below gave
# u_amat0 a delay that made it clk's latest pin (3.505 ns, skew 0.904 ns
# after the third round).
sta::worst_slack_cmd max
set register_arrivals {}
foreach pin [all_registers -clock [get_clocks clk] -edge_triggered -clock_pins] {
    if {[[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock]} continue
    if {[llength [get_property $pin clocks]] != 1} continue
    lappend register_arrivals [latest_arrival $pin]
}
set register_arrivals [lsort -real $register_arrivals]
set median [lindex $register_arrivals [expr {[llength $register_arrivals] / 2}]]
set late_bank [expr {$median + $::env(ECO_BANK_CLOCK_LATE) * 1e-9}]
puts [format "register clock arrival: median %.3f ns of %d pins, banks after %.3f ns move" \
    [expr {$median * 1e9}] [llength $register_arrivals] [expr {$late_bank * 1e9}]]
set dbu [$block getDbUnitsPerMicron]
set moved_buffers 0
foreach inst [$block getInsts] {
    if {![string match bank_clock_* [leaf_name [$inst getName]]]} continue
    set net [[$inst findITerm A] getNet]
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || [[[$driver getInst] getMaster] getName] ne $::env(CLOCK_GATE_CELL)} continue
    set bank -1e30
    foreach iterm [[[$inst findITerm X] getNet] getITerms] {
        if {![[[$iterm getInst] getMaster] isBlock]} continue
        set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
        set bank [expr {max($bank, [latest_arrival $pin])}]
    }
    set gate [$driver getInst]
    lassign [$gate getLocation] gx gy
    lassign [$inst getLocation] bx by
    set distance [expr {(abs($gx - $bx) + abs($gy - $by)) / double($dbu)}]
    if {$bank <= $late_bank || $distance <= $::env(ECO_BANK_BUFFER_REACH)} continue
    $inst setLocation $gx $gy
    $inst setPlacementStatus PLACED
    puts [format "%s (bank clock %.3f ns) moves %.0f um to its gate %s" [$inst getName] [expr {$bank * 1e9}] $distance [$gate getName]]
    incr moved_buffers
}
puts "bank clock buffers moved to their gates: $moved_buffers"

# EARLY BANK CLOCKS
# After r17's third round u_reven's clock pins arrived at 2.477 ns, 0.114 ns
# before the next bank and 0.707 ns before the latest register (skew limit
# 0.7 ns, SRAM clock pins included). A bank whose clock pins arrive more
# than ECO_CLOCK_SKEW_TARGET ns before the latest register gets a buffer
# (ECO_BANK_CLOCK_DELAY_CELL) next to its pins, behind its clock buffer.
# Registers timed half a period late in this session (see above) are left
# out of the latest.
set latest $median
foreach arrival $register_arrivals {
    if {$arrival < $median + 1.5e-9} {
        set latest [expr {max($latest, $arrival)}]
    }
}
# The skew limit counts the banks' clock pins too, and after r32's fourth
# round u_amat0's stood at 3.350 ns, later than every register, while
# u_amat2's at 2.601 ns were 0.749 ns before them and got no delay (the
# registers' latest less the target was 2.615 ns). So the latest bank pin
# counts as well.
set latest_register $latest
foreach pin [all_registers -clock [get_clocks clk] -edge_triggered -clock_pins] {
    if {![[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock]} continue
    if {[llength [get_property $pin clocks]] != 1} continue
    set latest [expr {max($latest, [latest_arrival $pin])}]
}
set early_bank [expr {$latest - $::env(ECO_CLOCK_SKEW_TARGET) * 1e-9}]
puts [format "latest register clock %.3f ns, latest clock pin with the banks %.3f ns, banks before %.3f ns get a delay" \
    [expr {$latest_register * 1e9}] [expr {$latest * 1e9}] [expr {$early_bank * 1e9}]]
set delayed_banks 0
foreach inst [$block getInsts] {
    if {![string match bank_clock_* [leaf_name [$inst getName]]]} continue
    set net [[$inst findITerm X] getNet]
    set pins {}
    set bank 1e30
    foreach iterm [$net getITerms] {
        if {![[[$iterm getInst] getMaster] isBlock]} continue
        set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
        lappend pins $pin
        set bank [expr {min($bank, [latest_arrival $pin])}]
    }
    if {![llength $pins] || $bank >= $early_bank} continue
    set box [[sta::sta_to_db_pin [lindex $pins 0]] getBBox]
    set location [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]]
    insert_buffer -buffer_cell $::env(ECO_BANK_CLOCK_DELAY_CELL) -net [get_nets [$net getName]] -load_pins $pins \
        -location $location -buffer_name eco_bank_clock_delay -net_name eco_bank_clock_delay_net
    set delay [[[sta::sta_to_db_pin [lindex $pins 0]] getNet] getFirstOutput]
    [$delay getInst] setDoNotTouch 1
    puts [format "%s (bank clock %.3f ns): %s in front of %d pins" [$inst getName] [expr {$bank * 1e9}] [[$delay getInst] getName] [llength $pins]]
    incr delayed_banks
}
puts "early banks with a clock delay: $delayed_banks"

# The root of a tree net's name, after the level and leaf prefixes
# (clknet_4_5__leaf_link_clk and clknet_leaf_40_link_clk give link_clk).
proc clock_root {name} {
    if {![regsub {^clknet_(leaf_)?[0-9_]+(leaf_)?} $name "" root] || $root eq ""} {
        return ""
    }
    return $root
}

# CLOCK PINS ON UPPER TREE NETS
# A few registers hang on a net of the tree's upper levels, whose driver
# stands 450 um off, and their clock pins saw 236 ps of slew at typical
# against 150 ps (run r13). Each moves to the nearest leaf net of its clock
# with room under the fanout limit.
set dbu [$block getDbUnitsPerMicron]
set leaves {}
foreach net [$block getNets] {
    if {![string match clknet_leaf_* [$net getName]]} continue
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} continue
    lappend leaves [list $net [llength [$net getITerms]] {*}[[$driver getInst] getLocation]]
}
set clock_nets {}
# The nets in front of the bank clock delays taken out above are rerouted.
if {[info exists late_bank_delay_nets]} {
    set clock_nets [dict merge $clock_nets $late_bank_delay_nets]
}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![string match sg13g2_*df* [$master getName]]} continue
    set pin [$inst findITerm CLK]
    if {$pin eq "NULL"} continue
    set net [$pin getNet]
    if {$net eq "NULL" || ![string match clknet_* [$net getName]] || [string match clknet_leaf_* [$net getName]]} continue
    set trunk 0
    foreach load [$net getITerms] {
        if {[string match clkbuf_* [[$load getInst] getName]]} {
            set trunk 1
        }
    }
    if {!$trunk} continue
    if {[set root [clock_root [$net getName]]] eq ""} {
        puts "WARNING no clock root in the name [$net getName]"
        continue
    }
    lassign [$inst getLocation] x y
    set best ""
    set best_distance 1e18
    foreach leaf $leaves {
        lassign $leaf candidate pins bx by
        if {$pins > 8 || ![string match *_$root [$candidate getName]]} continue
        set distance [expr {abs($bx - $x) + abs($by - $y)}]
        if {$distance < $best_distance} {
            set best $candidate
            set best_distance $distance
        }
    }
    if {$best eq ""} {
        puts "WARNING no leaf net with room for [$inst getName]"
        continue
    }
    $pin disconnect
    $pin connect $best
    set index [lsearch -exact -index 0 $leaves $best]
    lset leaves $index 1 [expr {[lindex $leaves $index 1] + 1}]
    dict set clock_nets [$net getName] $net
    dict set clock_nets [$best getName] $best
    puts [format "%s from %s to %s, %.0f um from its buffer" [$inst getName] [$net getName] [$best getName] [expr {$best_distance / $dbu}]]
}

# LEAF BUFFERS ACROSS A MACRO FROM THEIR REGISTERS
# After r32's second round clkbuf_leaf_809 and clkbuf_leaf_816 stood below
# u_vec at y 1,898 um, while every register on their nets (u_addr_gen's
# port_din) lay above it at y 2,136 to 2,174 um; those clock pins saw 155 to
# 175 ps of slew at typical against 150 ps, and no nearer leaf had room. A
# leaf buffer with a register clock pin over ECO_CLOCK_PIN_SLEW ns at the
# slow corner, whose every sink (diodes and the tree's dummy loads aside)
# lies more than ECO_LEAF_SINK_DISTANCE um from it, moves to the middle of
# its sinks' box with the dummy loads on its net, so that the upper level's
# buffer drives the long wire and the leaf's own wire stays short.
# Legalization then places them.
set leaf_moves 0
set slow_leaves [dict create]
foreach clock [all_registers -edge_triggered -clock_pins] {
    set slew [get_property $clock slew_max]
    if {$slew eq "" || $slew <= $::env(ECO_CLOCK_PIN_SLEW)} continue
    set pin [sta::sta_to_db_pin $clock]
    if {$pin eq "NULL"} continue
    set net [$pin getNet]
    if {$net eq "NULL" || ![string match clknet_leaf_* [$net getName]]} continue
    dict set slow_leaves [$net getName] $net
}
set reach [expr {$::env(ECO_LEAF_SINK_DISTANCE) * $dbu}]
dict for {name net} $slow_leaves {
    set buffer [[$net getFirstOutput] getInst]
    lassign [$buffer getLocation] bx by
    set xs {}
    set ys {}
    set dummies {}
    set near 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        if {[string match clkload* [$inst getName]]} {
            lappend dummies $inst
            continue
        }
        if {[[$inst getMaster] getName] eq $::env(DIODE_CELL)} continue
        lassign [$inst getLocation] x y
        if {abs($x - $bx) + abs($y - $by) <= $reach} {
            set near 1
        }
        lappend xs $x
        lappend ys $y
    }
    if {$near || ![llength $xs]} continue
    set xs [lsort -integer $xs]
    set ys [lsort -integer $ys]
    set cx [expr {([lindex $xs 0] + [lindex $xs end]) / 2}]
    set cy [expr {([lindex $ys 0] + [lindex $ys end]) / 2}]
    foreach inst [list $buffer {*}$dummies] {
        $inst setLocation $cx $cy
        $inst setPlacementStatus PLACED
    }
    set input [[$buffer findITerm A] getNet]
    dict set clock_nets [$input getName] $input
    dict set clock_nets $name $net
    set index [lsearch -exact -index 0 $leaves $net]
    lset leaves $index 2 $cx
    lset leaves $index 3 $cy
    puts [format "%s from (%.1f, %.1f) to (%.1f, %.1f) um with %d dummy loads, %d sinks" [$buffer getName] \
        [expr {$bx / double($dbu)}] [expr {$by / double($dbu)}] [expr {$cx / double($dbu)}] [expr {$cy / double($dbu)}] \
        [llength $dummies] [llength $xs]]
    incr leaf_moves
}
puts "leaf buffers moved to their registers: $leaf_moves"

# CLOCK PINS FAR FROM THEIR LEAF BUFFER
# Placement put u_addr_gen/port_din[112], [114] and [116] above u_vec while
# their leaf buffer stood below it, 215 um away with 0.22 pF of wire, and
# their clock pins saw 183 ps of slew at typical against 150 ps (run r20).
# A register whose clock pin sees more than ECO_CLOCK_PIN_SLEW ns at the
# slow corner moves to the nearest leaf net of its clock with room under
# the fanout limit, if that leaf's buffer stands nearer than its own.
set far_clock_pins 0
foreach clock [all_registers -edge_triggered -clock_pins] {
    set slew [get_property $clock slew_max]
    if {$slew eq "" || $slew <= $::env(ECO_CLOCK_PIN_SLEW)} continue
    set pin [sta::sta_to_db_pin $clock]
    if {$pin eq "NULL"} continue
    set inst [$pin getInst]
    set net [$pin getNet]
    if {$net eq "NULL" || ![string match clknet_leaf_* [$net getName]]} continue
    if {[set root [clock_root [$net getName]]] eq ""} {
        puts "WARNING no clock root in the name [$net getName]"
        continue
    }
    lassign [$inst getLocation] x y
    lassign [[[$net getFirstOutput] getInst] getLocation] ox oy
    set best ""
    set best_distance [expr {abs($ox - $x) + abs($oy - $y)}]
    foreach leaf $leaves {
        lassign $leaf candidate pins bx by
        if {$pins > 8 || $candidate eq $net || ![string match *_$root [$candidate getName]]} continue
        set distance [expr {abs($bx - $x) + abs($by - $y)}]
        if {$distance < $best_distance} {
            set best $candidate
            set best_distance $distance
        }
    }
    if {$best eq ""} {
        puts [format "WARNING no nearer leaf net with room for %s (%.3f ns)" [$inst getName] $slew]
        continue
    }
    $pin disconnect
    $pin connect $best
    set index [lsearch -exact -index 0 $leaves $best]
    lset leaves $index 1 [expr {[lindex $leaves $index 1] + 1}]
    dict set clock_nets [$net getName] $net
    dict set clock_nets [$best getName] $best
    puts [format "%s (%.3f ns) from %s to %s, %.0f um from its buffer" [$inst getName] $slew [$net getName] [$best getName] [expr {$best_distance / $dbu}]]
    incr far_clock_pins
}
puts "clock pins moved to a nearer leaf: $far_clock_pins"

# BANK CLOCK GATES ON AN UPPER TREE NET
# The tree stage hangs each bank's clock gate on a leaf net, so a bank's
# clock comes a leaf buffer, the gate and the bank buffer after the
# registers' leaves. In r26 u_rodd's clock pins arrived at 3.262 ns against
# a register median of 2.759 ns, and read_data[7][17], fed from its B_DOUT
# through seven repeaters, stayed 0.07 ns short of setup once its clock
# delay was bounded by the skew target. The gate of a bank whose clock pins
# arrive after the late-bank bound above moves to the net that feeds its
# leaf buffer, if that net has room under the fanout limit.
set early_gates 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $::env(CLOCK_GATE_CELL)} continue
    set output [[$inst findITerm GCLK] getNet]
    if {$output eq "NULL"} continue
    set bank -1e30
    foreach load [$output getITerms] {
        if {![string match bank_clock_* [leaf_name [[$load getInst] getName]]]} continue
        foreach iterm [[[[$load getInst] findITerm X] getNet] getITerms] {
            if {![[[$iterm getInst] getMaster] isBlock]} continue
            set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
            set bank [expr {max($bank, [latest_arrival $pin])}]
        }
    }
    if {$bank <= $late_bank} continue
    set clock [$inst findITerm CLK]
    set leaf [$clock getNet]
    if {$leaf eq "NULL" || ![string match clknet_leaf_* [$leaf getName]]} continue
    set buffer [[$leaf getFirstOutput] getInst]
    set upper [[$buffer findITerm A] getNet]
    if {$upper eq "NULL" || [llength [$upper getITerms]] > 8} continue
    $clock disconnect
    $clock connect $upper
    dict set clock_nets [$leaf getName] $leaf
    dict set clock_nets [$upper getName] $upper
    puts [format "%s (bank clock %.3f ns) from %s to %s" [$inst getName] [expr {$bank * 1e9}] [$leaf getName] [$upper getName]]
    incr early_gates
}
puts "bank clock gates moved to an upper tree net: $early_gates"
repair_design -max_wire_length $::env(MAX_WIRE_LENGTH)

# DRIVERS LEFT ON LONG NETS
# Under the extraction repair_design cannot build buffer trees (RSZ-0075),
# so an o21ai_1 kept a 210 fF net with 3.1 ns of slew, the worst setup path,
# and two bank outputs kept nets over their 64 fF limit (run r13). A buffer
# goes next to each driver that still breaks a slew or load limit and takes
# over all its loads.
tee -variable limit_report -quiet {report_check_types -max_slew -max_capacitance -violators}
set drivers [dict create]
foreach line [split $limit_report \n] {
    if {![regexp {^(\S+)\s+\S+\s+\S+\s+\S+\s+\(VIOLATED\)} $line -> name]} continue
    set pin [get_pins -quiet [string map {[ \\[ ] \\]} $name]]
    if {[llength $pin] != 1} continue
    set net [get_nets -quiet -of_objects $pin]
    if {[llength $net] != 1 || [string match clknet_* [get_full_name $net]]} continue
    # Pad nets carry the board's load by design.
    if {[llength [[sta::sta_to_db_net $net] getBTerms]]} continue
    foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
        dict set drivers [get_full_name $driver] [list $driver $net]
    }
}
# BANK OUTPUTS NEAR THEIR LIMIT
# The sign-off read u_bounds A_DOUT[32] at 66.47 fF after the ECO of r13,
# and u_vec B_DOUT[1] at 69.18 fF and B_DOUT[3] at 64.69 fF in r14, against
# the banks' 64 fF, where this stage's own check had passed them. A bank
# output whose net carries more than ECO_BANK_OUTPUT_CAP fF gets a buffer next
# to its pin as well.
set scene [sta::cmd_scene]
set bank_outputs 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set cell [get_cells -quiet [$inst getName]]
    if {[llength $cell] != 1} {
        error "bank [$inst getName] not found in the timing graph"
    }
    foreach pin [get_pins -of_objects $cell -filter "direction == output"] {
        set net [get_nets -quiet -of_objects $pin]
        if {[llength $net] != 1} continue
        set cap [expr {[$net capacitance $scene max] * 1e15}]
        if {$cap > $::env(ECO_BANK_OUTPUT_CAP)} {
            puts [format "%s drives %.2f fF" [get_full_name $pin] $cap]
            dict set drivers [get_full_name $pin] [list $pin $net]
            incr bank_outputs
        }
    }
}
puts "bank outputs over $::env(ECO_BANK_OUTPUT_CAP) fF: $bank_outputs"

# BANK INPUTS NEAR THEIR SLEW LIMIT
# The sign-off read u_amat2 A_BIST_WEN at 0.635 ns of slew after the ECO of
# r16, against the bank's 0.5952 ns. That net came from this stage's own
# repair_design, with a buf_2 220 um from the pin, and a net made here has
# no extraction until the next round reads this one's. The driver of a bank
# input with more than ECO_BANK_INPUT_SLEW ns of slew at the slow corner gets
# a buffer next to it as well.
set bank_inputs 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach pin [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == input"] {
        set net [get_nets -quiet -of_objects $pin]
        if {[llength $net] != 1 || [string match clknet_* [get_full_name $net]]} continue
        set slew [get_property $pin slew_max]
        if {$slew <= $::env(ECO_BANK_INPUT_SLEW)} continue
        puts [format "%s sees %.3f ns" [get_full_name $pin] $slew]
        foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
            dict set drivers [get_full_name $driver] [list $driver $net]
        }
        incr bank_inputs
    }
}
puts "bank inputs over $::env(ECO_BANK_INPUT_SLEW) ns: $bank_inputs"

# WEAK DRIVERS ON FAILING PATHS
# After r17's third round the worst setup path ran from a bank read
# register through nine buf_16 repeaters into an o21ai_1 that drove 88.5 fF
# with 1.34 ns of slew, within its slew limit, so neither the limits above
# nor repair_timing, which cannot buffer under the extraction (RSZ-0075),
# touched it, and the kit has no stronger o21ai. On every failing setup
# path, a logic cell that is not a buffer or inverter and whose output slew
# at the slow corner exceeds ECO_PATH_SLEW ns gets a buffer next to it that
# takes over its loads.
set weak_drivers 0
foreach path_end [find_timing_paths -path_delay max -group_path_count $::env(ECO_PATH_COUNT) \
        -endpoint_path_count 1 -slack_max 0] {
    foreach pin [[$path_end path] pins] {
        if {[get_property $pin direction] ne "output"} continue
        set cell [get_property [$pin instance] ref_name]
        if {[regexp {^sg13g2_(buf|inv|dlygate|sdfrbp|dfrbp|slgcp|IOPad)} $cell]} continue
        # A top-level port on the path has no cell behind it.
        set db_inst [sta::sta_to_db_inst [$pin instance]]
        if {$db_inst eq "NULL" || [[$db_inst getMaster] isBlock]} continue
        set slew [get_property $pin slew_max]
        if {$slew <= $::env(ECO_PATH_SLEW)} continue
        set net [get_nets -quiet -of_objects $pin]
        if {[llength $net] != 1 || [dict exists $drivers [get_full_name $pin]]} continue
        puts [format "%s (%s) drives %.3f ns on a path with %.3f ns of slack" [get_full_name $pin] $cell $slew [expr {[$path_end slack] * 1e9}]]
        dict set drivers [get_full_name $pin] [list $pin $net]
        incr weak_drivers
    }
}
puts "weak drivers on failing paths over $::env(ECO_PATH_SLEW) ns: $weak_drivers"

set count 0
dict for {name entry} $drivers {
    lassign $entry driver net
    set loads [get_pins -of_objects $net -filter "direction == input"]
    if {![llength $loads]} continue
    set box [[sta::sta_to_db_pin $driver] getBBox]
    set location [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
    if {[catch {insert_buffer -buffer_cell $::env(ECO_DRIVER_BUFFER) -net $net -load_pins $loads -location $location \
            -buffer_name eco_driver_$count -net_name eco_driver_net_$count} message]} {
        puts "WARNING no buffer after $name: $message"
        continue
    }
    puts "$name: [llength $loads] loads behind eco_driver_$count"
    incr count
}
puts "driver buffers: $count"

# SCAN HOPS BETWEEN CLOCK TREES
# In shift mode clock_mux puts the link flops on clk, but their clock still
# comes down the link tree, so a chain hop between the two trees sees the
# trees' skew. This stage times func mode only, and after r17's first round
# seven hops from u_rx_fifo/storage into lane SCD pins missed shift hold by
# up to 0.015 ns at the fast corner. Every scan data pin fed from a register
# of the other tree, directly or through buffers, gets one more delay cell in
# front of it; the 50 ns shift period leaves room.
proc clock_tree {inst} {
    set net [[$inst findITerm CLK] getNet]
    if {$net eq "NULL"} {
        return ""
    }
    return [expr {[string match *link* [$net getName]] ? "link" : "core"}]
}
set hop_cells 0
foreach pin [all_registers -edge_triggered -data_pins] {
    if {[get_property $pin lib_pin_name] ne "SCD"} continue
    set iterm [sta::sta_to_db_pin $pin]
    set driver [[$iterm getNet] getFirstOutput]
    if {$driver ne "NULL" && [string match *eco_hop_delay* [[$driver getInst] getName]]} continue
    while {$driver ne "NULL" && [regexp {^sg13g2_(buf_[0-9]+|dlygate4sd3_1)$} [[[$driver getInst] getMaster] getName]]} {
        set input [[[$driver getInst] findITerm A] getNet]
        set driver [expr {$input eq "NULL" ? "NULL" : [$input getFirstOutput]}]
    }
    if {$driver eq "NULL" || [[$driver getInst] findITerm CLK] eq "NULL"} continue
    set tree [clock_tree [$iterm getInst]]
    if {$tree eq "" || $tree eq [clock_tree [$driver getInst]]} continue
    set box [$iterm getBBox]
    set location [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]]
    insert_buffer -buffer_cell $::env(LINK_OUTPUT_DELAY_CELL) -net [get_nets -of_objects $pin] -load_pins $pin \
        -location $location -buffer_name eco_hop_delay -net_name eco_hop_delay_net
    [[[$iterm getNet] getFirstOutput] getInst] setDoNotTouch 1
    incr hop_cells
}
puts "scan hops between clock trees with a delay cell: $hop_cells"
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# SLACK-RICH REPAIR BUFFERS SMALLER
# After r20 the logic took 53.86% of the free core against 52%; 428,000
# um2 of it were buffers, among them 5,106 buf_8 that repair_design put on
# long wires. In the first round (on the routed database), every buffer
# that repair_design or placement added (named wire, place, fanout,
# max_length, split or rebuffer) and that drives no clock goes smaller by
# the rules of ECO_DOWNSIZE, pairs of a setup slack in ns and a number of
# sizes, no smaller than buf_2. Each pair is a batch: the slacks are read,
# then every buffer of the batch is swapped, and the next pair reads the
# slacks again. Swapping one buffer at a time and reading its slack after
# each swap left the session's timing wrong (worst slack -8.47 ns, where a
# new session on the written database read no failing path), so no swap
# is taken back here. On r21's database with its sign-off extraction,
# "1.0 2 0.6 1" made 4,721 and then 2,025 buffers smaller, gave back
# 82,160 um2 and left the worst setup slack at -0.15 ns (TNS -0.48 ns) from
# 0.05 ns, equal in a new session; hold stayed at 0.08 ns. The setup repair
# below mends those paths. Later rounds leave the sizes to the repairs.
proc downsize_batch {block min_slack steps} {
    set smaller [dict create sg13g2_buf_16 sg13g2_buf_8 sg13g2_buf_8 sg13g2_buf_4 sg13g2_buf_4 sg13g2_buf_2]
    set batch {}
    foreach inst [$block getInsts] {
        set master [[$inst getMaster] getName]
        if {![dict exists $smaller $master] || [$inst isDoNotTouch]} continue
        if {![regexp {^(wire|place|fanout|max_length|split|rebuffer)} [file tail [$inst getName]]]} continue
        set output [$inst findITerm X]
        if {$output eq "NULL" || [$output getNet] eq "NULL" || [[$output getNet] getSigType] eq "CLOCK"} continue
        # The database keeps the hierarchy's brackets escaped, as get_pins
        # takes them.
        set pin [get_pins -quiet [$inst getName]/X]
        if {[llength $pin] != 1} continue
        set slack [get_property $pin slack_max]
        if {$slack eq "" || $slack < $min_slack || $slack > 1e20} continue
        set target $master
        for {set step 0} {$step < $steps && [dict exists $smaller $target]} {incr step} {
            set target [dict get $smaller $target]
        }
        lappend batch [list $inst $target]
    }
    set dbu [$block getDbUnitsPerMicron]
    set given 0.0
    foreach entry $batch {
        lassign $entry inst target
        set old [$inst getMaster]
        set new [[ord::get_db] findMaster $target]
        set given [expr {$given + ([$old getWidth] * [$old getHeight] - [$new getWidth] * [$new getHeight]) / double($dbu * $dbu)}]
        $inst swapMaster $new
    }
    puts [format "repair buffers with %.2f ns of setup slack, %d sizes smaller: %d, %.0f um2 given back" \
        $min_slack $steps [llength $batch] $given]
}
if {$::env(ECO_INPUT) eq "9_route.odb"} {
    foreach {min_slack steps} $::env(ECO_DOWNSIZE) {
        downsize_batch $block $min_slack $steps
    }
    report_tns
    report_wns
}

# Only changes that the reroute sees: a new cell or a new size. Swapped pins
# and cloned or removed gates leave the other cells' names, places and sizes
# as they were, so their old wires would stay on the wrong pins (r15's ECO
# swapped the pins of 43 cells).
repair_timing -setup -setup_margin $::env(SETUP_REPAIR_MARGIN) -max_passes 5 \
    -skip_pin_swap -skip_gate_cloning -skip_buffer_removal
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports test_mode]
repair_timing -hold -hold_margin $::env(HOLD_REPAIR_MARGIN) -allow_setup_violations

legalize_new $block $before

# REROUTE
# Wires of every net on a new, resized or moved cell are taken up, so that
# the router lays them again from their new pins.
reroute_new $block $before $clock_nets

# FILL
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

write_db $::env(RESULTS_DIR)/9_route_eco.odb
