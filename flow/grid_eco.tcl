source $::env(FLOW_DIR)/libraries.tcl
# GRID ECO
# A database routed on a grid drawn before 5f39ef1 (r17) gets the grid
# stage's present rail vias where they fit, as a scripted ECO: Via1 rows on
# every rail of a Metal2 strap's net that has a stack there, and the rail
# stack's Via2 to TopVia1 at each of the other net's rails, on the rail or
# up to four 0.42 um tracks above or below it, at the first place where
# Metal3 to Metal5 hold no shape within 0.3 um of the stack's pads in the
# streamed layout before fill (flow/grid_eco_free.py), so that no route
# moves. On a grid that
# the grid stage drew as it now does, nothing is added.
read_db $::env(RESULTS_DIR)/$::env(GRID_ECO_INPUT)
source $::env(FLOW_DIR)/rail_vias.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set rails [supply_rails]
set stacks [rail_stacks]
set templates [stack_templates $stacks]

# Via1 rows already drawn, by net and rail.
set rowed [dict create]
foreach net_name {VDD VSS} {
    foreach swire [[$block findNet $net_name] getSWires] {
        foreach shape [$swire getWires] {
            if {![$shape isVia] || [$shape getBlockVia] eq "NULL"} continue
            if {![string match rail_via1_* [[$shape getBlockVia] getName]]} continue
            lassign [$shape getViaXY] x y
            dict set rowed "$net_name $x" 1
        }
    }
}

set row_cuts 0
set rows_added 0
set candidates {}
foreach net_name {VDD VSS} {
    foreach swire [[$block findNet $net_name] getSWires] {
        foreach shape [$swire getWires] {
            if {[$shape isVia] || [[$shape getTechLayer] getName] ne "Metal2" || [$shape getDY] <= [$shape getDX]} continue
            set x1 [$shape xMin]
            set y1 [$shape yMin]
            set x2 [$shape xMax]
            set y2 [$shape yMax]
            set xc [expr {($x1 + $x2) / 2}]
            if {![dict exists $templates "$net_name $xc"]} continue
            if {[dict exists $rowed "$net_name $xc"]} continue
            set crossing [strap_crossings $rails $x1 $y1 $x2 $y2]
            for {set i 0} {$i < [llength $crossing]} {incr i} {
                lassign [lindex $crossing $i] y rail_net
                if {$rail_net eq $net_name} {
                    if {![dict exists $stacks "$net_name $xc $y"]} continue
                    incr row_cuts [rail_via_rows $swire $crossing $i $xc $y1 $y2]
                    incr rows_added
                } elseif {![dict exists $stacks "$net_name $xc $y"]} {
                    lappend candidates [list $net_name $swire $xc $y $y1 $y2]
                }
            }
        }
    }
}
puts "Via1 rows on $rows_added rails with stacks: $row_cuts cuts"

# Candidate places for a stack at each of the other net's rails, with their
# Metal3 to Metal5 pads, for the check against the routing.
set offsets {0 1 -1 2 -2 3 -3 4 -4}
set track [expr {round(0.42 * $dbu)}]
set work [file join $::env(REPORTS_DIR) grid_eco]
file mkdir $work
# Every place keeps its Metal2 pad inside the strap, where no signal
# Metal2 runs: r19's first grid ECO put stacks past the ends of straps that
# stop on a rail (four M2.b markers at sign-off), and its second one, on the
# rail at such an end, left half a pad outside the strap 0.2 um or less
# from routed Metal2 (two markers).
set inside [expr {round(0.2 * $dbu)}]
set rails_total [llength $candidates]
set kept {}
foreach candidate $candidates {
    lassign $candidate net_name swire xc y y1 y2
    set places {}
    foreach offset $offsets {
        set yc [expr {$y + $offset * $track}]
        if {$yc - $inside >= $y1 && $yc + $inside <= $y2} {
            lappend places $offset
        }
    }
    if {[llength $places]} {
        lappend kept [list $net_name $swire $xc $y $places]
    }
}
set candidates $kept
puts "rails of the other net under the straps without a stack: $rails_total, [expr {$rails_total - [llength $candidates]}] of them with no place inside their strap"
set out [open $work/candidates.txt w]
set index 0
foreach candidate $candidates {
    lassign $candidate net_name swire xc y places
    foreach offset $places {
        set yc [expr {$y + $offset * $track}]
        foreach via [dict get $stacks [dict get $templates "$net_name $xc"]] {
            if {[[[$via getViaParams] getCutLayer] getName] eq "Via1"} continue
            foreach box [$via getBoxes] {
                set layer [[$box getTechLayer] getName]
                if {$layer ni {Metal3 Metal4 Metal5}} continue
                puts $out "$index $offset $layer [expr {($xc + [$box xMin]) / double($dbu)}] [expr {($yc + [$box yMin]) / double($dbu)}] [expr {($xc + [$box xMax]) / double($dbu)}] [expr {($yc + [$box yMax]) / double($dbu)}]"
            }
        }
    }
    incr index
}
close $out
exec klayout -b -r $::env(FLOW_DIR)/grid_eco_free.py -rd gds=$::env(GRID_ECO_GDS) \
    -rd candidates=$work/candidates.txt -rd out=$work/free.txt >@ stdout 2>@ stderr
set free [open $work/free.txt]
set lines [split [string trim [read $free]] \n]
close $free
if {[lindex $lines end] ne "end [llength $candidates]"} {
    error "grid_eco_free.py gave no closing count for [llength $candidates] rails"
}
set added 0
set moved 0
foreach line [lrange $lines 0 end-1] {
    lassign $line chosen offset
    lassign [lindex $candidates $chosen] net_name swire xc y
    foreach via [dict get $stacks [dict get $templates "$net_name $xc"]] {
        if {[[[$via getViaParams] getCutLayer] getName] eq "Via1"} continue
        odb::dbSBox_create $swire $via $xc [expr {$y + $offset * $track}] STRIPE
    }
    incr added
    incr moved [expr {$offset != 0}]
}
puts "stacks added for the other net's rails: $added of $rails_total, $moved of them off the rail"
write_db $::env(RESULTS_DIR)/$::env(GRID_ECO_OUTPUT)
