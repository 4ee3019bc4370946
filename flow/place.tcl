source $::env(FLOW_DIR)/libraries.tcl
read_db $::env(RESULTS_DIR)/4_pdn.odb
read_sdc $::env(SDC_FILE)
# The functional constraints hold scan_en and test_mode low. The flow frees
# them, so that the scan enable gets buffered and shift paths get repaired.
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports test_mode]
source $::env(FLOW_DIR)/wire_rc.tcl
set_dont_use $::env(DONT_USE_CELLS)

# GLOBAL PLACEMENT
# Placement is timing-driven on the functional paths alone: scan_en and
# test_mode are held low while it runs, so that its net weights follow the
# application paths and not the scan inputs that stitching rewires. Without
# it the worst placed paths were long wires on small gates (run r12).
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]
global_placement -density $::env(PLACE_DENSITY) -routability_driven -timing_driven -pad_left 1 -pad_right 1
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports test_mode]

# TIE CELLS
# Synthesis leaves one tie cell for each constant, and the low one reached
# 1,175 pins over every bank, so its route crossed the whole core. A tie cell
# for every load put 8,300 of them into the bank channels, and global routing
# overflowed more. Each constant net is split instead into groups of loads
# in one square of the grid below, each group with its own tie cell at its
# centre, so a bank's masks keep one short net along its edge.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set grid [expr {round($::env(TIE_GRID) * $dbu)}]
set split 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni [list $::env(TIE_LOW_CELL) $::env(TIE_HIGH_CELL)]} continue
    set output [lindex [$inst getITerms] [lsearch -exact [lmap iterm [$inst getITerms] {$iterm isOutputSignal}] 1]]
    set net [$output getNet]
    if {$net eq "NULL"} continue
    set groups [dict create]
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set box [$iterm getBBox]
        set key [expr {[$box xMin] / $grid}],[expr {[$box yMin] / $grid}]
        dict lappend groups $key $iterm
    }
    set first 1
    dict for {key loads} $groups {
        set sum_x 0
        set sum_y 0
        foreach iterm $loads {
            incr sum_x [[$iterm getBBox] xMin]
            incr sum_y [[$iterm getBBox] yMin]
        }
        set x [expr {$sum_x / [llength $loads]}]
        set y [expr {$sum_y / [llength $loads]}]
        if {$first} {
            $inst setLocation $x $y
            $inst setPlacementStatus PLACED
            set first 0
            continue
        }
        set tie [odb::dbInst_create $block [$inst getMaster] [$inst getName]_$split]
        set tie_net [odb::dbNet_create $block [$net getName]_$split]
        [lindex [$tie getITerms] [lsearch -exact [lmap iterm [$tie getITerms] {$iterm isOutputSignal}] 1]] connect $tie_net
        foreach iterm $loads {
            $iterm disconnect
            $iterm connect $tie_net
        }
        $tie setLocation $x $y
        $tie setPlacementStatus PLACED
        incr split
    }
}
puts "constant nets split into $split more tie cells"

# CHANNEL ROWS
# The blockages over a channel's far rows (floorplan.tcl) kept the global
# placer from filling the channel with unrelated logic. Legalization keeps
# them no longer: at the u_amat0 channel the write registers, their hold
# buffers and the wire buffers of timing repair found no free site within
# reach of the pins (DPL-0036, run r10). A soft blockage binds the global
# placer only, so later buffers may use these rows. The mouths stay hard.
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros [$inst getBBox]
    }
}
set softened 0
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    foreach bank $macros {
        foreach other $macros {
            if {$other eq $bank} continue
            set x1 [expr {max([$bank xMin], [$other xMin])}]
            set x2 [expr {min([$bank xMax], [$other xMax])}]
            if {[$box xMin] != $x1 || [$box xMax] != $x2} continue
            if {[$box yMin] < min([$bank yMax], [$other yMax]) || [$box yMax] > max([$bank yMin], [$other yMin])} continue
            if {![$blockage isSoft]} {
                $blockage setSoft
                incr softened
            }
        }
    }
}
puts "channel blockages made soft after global placement: $softened"

write_db $::env(RESULTS_DIR)/5_place.odb
