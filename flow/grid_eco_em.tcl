source $::env(FLOW_DIR)/libraries.tcl
# GRID ECO FOR CURRENT DENSITY
# A routed database gets the grid stage's present bank taps, half-pitch
# TopMetal2 straps and strap end stacks (flow/grid_em.tcl). Taps and
# TopMetal2 lie in metal that carries no signal. A strap end stack goes to
# its place or up to four 0.42 um tracks above or below it, at the first
# place where Metal3 to Metal5 hold no shape within 0.3 um of its pads in the
# streamed layout before fill (flow/grid_eco_free.py), so that no route moves.
# On a grid that the grid stage drew as it now does, nothing is added.
read_db $::env(RESULTS_DIR)/$::env(GRID_ECO_INPUT)
source $::env(FLOW_DIR)/rail_vias.tcl
source $::env(FLOW_DIR)/grid_em.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# BANK TAPS
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros [$inst getName]
    }
}
set small_taps 0
foreach via [$block getVias] {
    if {[string match *_tap*x* [$via getName]]} {
        incr small_taps
    }
}
if {$small_taps == 0} {
    lassign [macro_taps $macros $::env(MACRO_HALO) $::env(MACRO_TAP_CUTS) $::env(MACRO_TAP_REACH)] removed reduced
    puts "bank taps: $removed removed, $reduced reduced to $::env(MACRO_TAP_CUTS) x $::env(MACRO_TAP_CUTS) cuts"
} else {
    puts "bank taps: already reduced"
}

# HALF-PITCH TOPMETAL2 STRAPS
lassign [half_pitch_straps] straps arrays
puts "half-pitch TopMetal2 straps: $straps with $arrays TopVia2 arrays"

# STRAP END STACKS
set rails [supply_rails]
set stacks [rail_stacks]
set templates [upper_stack_templates $stacks]
set straps {}
foreach net_name {VDD VSS} {
    foreach swire [[$block findNet $net_name] getSWires] {
        foreach shape [$swire getWires] {
            if {[$shape isVia] || [[$shape getTechLayer] getName] ne "Metal2" || [$shape getDY] <= [$shape getDX]} continue
            set xc [expr {([$shape xMin] + [$shape xMax]) / 2}]
            if {![dict exists $templates "$net_name $xc"]} continue
            lappend straps [list $net_name $swire [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
        }
    }
}
set offsets {0 1 -1 2 -2 3 -3 4 -4}
set track [expr {round(0.42 * $dbu)}]
set inside [expr {round(0.2 * $dbu)}]
set candidates {}
foreach place [strap_end_places $straps $rails $::env(STRAP_END_GAPS)] {
    lassign $place net_name swire xc y low high
    set fits {}
    set drawn 0
    foreach offset $offsets {
        set yc [expr {$y + $offset * $track}]
        if {[dict exists $stacks "$net_name $xc $yc"]} {
            set drawn 1
        }
        if {$yc - $inside >= $low && $yc + $inside <= $high} {
            lappend fits $offset
        }
    }
    if {$drawn} continue
    if {[llength $fits]} {
        lappend candidates [list $net_name $swire $xc $y $fits]
    }
}
set work [file join $::env(REPORTS_DIR) grid_eco_em]
file mkdir $work
set out [open $work/candidates.txt w]
set index 0
foreach candidate $candidates {
    lassign $candidate net_name swire xc y fits
    foreach offset $fits {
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
    error "grid_eco_free.py gave no closing count for [llength $candidates] places"
}
set added 0
set moved 0
foreach line [lrange $lines 0 end-1] {
    lassign $line chosen offset
    lassign [lindex $candidates $chosen] net_name swire xc y
    draw_stack $stacks $templates $net_name $swire $xc [expr {$y + $offset * $track}]
    incr added
    incr moved [expr {$offset != 0}]
}
puts "strap end stacks: $added of [llength $candidates] places, $moved of them off the middle"
write_db $::env(RESULTS_DIR)/$::env(GRID_ECO_OUTPUT)
