# CURRENT DENSITY SHAPES
# Shared by the grid stage (flow/pdn.tcl) and the grid ECO on a routed
# database (flow/grid_eco_em.tcl), so that both draw the same shapes.

proc em_um {value} {
    return [expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

# MACRO TAPS
# The IR analysis joins all pins of a bank's supply terminal in one node, so
# a bank carries grid current from one end to the other through its Metal5
# straps and Via4 arrays. With a full TopVia1 array at every TopMetal1
# crossing, the taps at the bank's ends took up to 1.3 mA each and the Via4
# array under them read 2.05 times the limit (r29). The taps over the
# bank's first and last pin of their net are removed, so are the taps
# farther than MACRO_TAP_REACH um from the bank's centre, and the rest
# become MACRO_TAP_CUTS square arrays, whose resistance limits that current.

proc macro_tap_via {via cuts} {
    set block [ord::get_db_block]
    set name "[$via getName]_tap${cuts}x${cuts}"
    set small [$block findVia $name]
    if {$small ne "NULL"} {
        return $small
    }
    set params [$via getViaParams]
    $params setNumCutCols $cuts
    $params setNumCutRows $cuts
    set small [odb::dbVia_create $block $name]
    $small setViaParams $params
    return $small
}

# Metal4 pin columns of a net on a bank, as {x_min x_max} by x. The banks
# stand in R0 or MX, so a pin's x is the bank's x plus the pin's own.
proc bank_pin_columns {inst net_name} {
    if {[$inst getOrient] ni {R0 MX}} {
        error "[$inst getName] stands in [$inst getOrient]; only R0 and MX are handled"
    }
    set left [[$inst getBBox] xMin]
    set columns {}
    foreach term [$inst getITerms] {
        if {[$term getNet] eq "NULL" || [[$term getNet] getName] ne $net_name} continue
        foreach pin [[$term getMTerm] getMPins] {
            foreach box [$pin getGeometry] {
                if {[[$box getTechLayer] getName] ne "Metal4"} continue
                lappend columns [list [expr {$left + [$box xMin]}] [expr {$left + [$box xMax]}]]
            }
        }
    }
    return [lsort -unique -integer -index 0 $columns]
}

proc macro_taps {macros halo cuts reach} {
    set block [ord::get_db_block]
    set tech [ord::get_db_tech]
    set topvia1 [$tech findLayer TopVia1]
    set metal5 [$tech findLayer Metal5]
    set halo [em_um $halo]
    set reach [em_um $reach]

    set taps [dict create VDD {} VSS {}]
    set straps [dict create VDD {} VSS {}]
    foreach net_name {VDD VSS} {
        foreach swire [[$block findNet $net_name] getSWires] {
            foreach shape [$swire getWires] {
                if {[$shape isVia]} {
                    set via [$shape getBlockVia]
                    if {$via eq "NULL" || [[$via getViaParams] getCutLayer] ne $topvia1} continue
                    lassign [$shape getViaXY] x y
                    dict lappend taps $net_name [list $shape $via $x $y [$shape xMin] [$shape xMax]]
                } elseif {[$shape getTechLayer] eq $metal5 && [$shape getWireShapeType] eq "STRIPE"} {
                    dict lappend straps $net_name [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
                }
            }
        }
    }

    set removed 0
    set reduced 0
    array set done {}
    foreach name $macros {
        set inst [$block findInst $name]
        set box [$inst getBBox]
        set centre [expr {([$box xMin] + [$box xMax]) / 2}]
        foreach net_name {VDD VSS} {
            set columns [bank_pin_columns $inst $net_name]
            set ends [list [lindex $columns 0] [lindex $columns end]]
            foreach strap [dict get $straps $net_name] {
                lassign $strap x1 y1 x2 y2
                if {$x1 < [$box xMin] - $halo || $x2 > [$box xMax] + $halo} continue
                if {$y1 < [$box yMin] - $halo || $y2 > [$box yMax] + $halo} continue
                foreach tap [dict get $taps $net_name] {
                    lassign $tap shape via x y tap_x1 tap_x2
                    if {[info exists done($shape)]} continue
                    if {$x < $x1 || $x > $x2 || $y < $y1 || $y > $y2} continue
                    set done($shape) 1
                    set remove [expr {abs($x - $centre) > $reach}]
                    foreach column $ends {
                        if {$tap_x1 < [lindex $column 1] && $tap_x2 > [lindex $column 0]} {
                            set remove 1
                        }
                    }
                    set swire [$shape getSWire]
                    odb::dbSBox_destroy $shape
                    if {$remove} {
                        incr removed
                        continue
                    }
                    odb::dbSBox_create $swire [macro_tap_via $via $cuts] $x $y STRIPE
                    incr reduced
                }
            }
        }
    }
    return [list $removed $reduced]
}

# HALF-PITCH TOPMETAL2 STRAPS
# One more TopMetal2 strap half way between each two of the grid's straps,
# of the net of the upper one, so that the straps of each net come in pairs
# 18.9 um apart, each joined by TopVia2 to every TopMetal1 strap of its net.
# The banks also carry supply current across the core, and with the taps cut
# back to 190 um the worst VDD drop on r29's layout rose by 0.65 mV. These
# straps take that back. They run from 0.8 um inside the core, 5.3 um from the
# pad ring plates that end on the west ring (TM2.bR), and stay 5 um and more
# from the TopMetal2 rings. Nothing is drawn where they are already.
proc half_pitch_straps {} {
    set block [ord::get_db_block]
    set tech [ord::get_db_tech]
    set topmetal1 [$tech findLayer TopMetal1]
    set topmetal2 [$tech findLayer TopMetal2]
    set via [$block findVia via6_7_8000_8000_4_4_1960_1960]
    if {$via eq "NULL"} {
        error "no 8 um TopVia2 array in the block"
    }
    set core [$block getCoreArea]
    set x1 [expr {[$core xMin] + [em_um 0.8]}]
    set x2 [expr {[$core xMax] - [em_um 0.8]}]
    set half [em_um 4.0]
    set straps {}
    foreach net_name {VDD VSS} {
        set columns($net_name) {}
        foreach swire [[$block findNet $net_name] getSWires] {
            foreach shape [$swire getWires] {
                if {[$shape isVia] || [$shape getWireShapeType] ne "STRIPE"} continue
                if {[$shape getTechLayer] eq $topmetal2 && [$shape getDX] > [em_um 1000]} {
                    if {[$shape xMin] == $x1} {
                        return {0 0}
                    }
                    lappend straps [list [expr {([$shape yMin] + [$shape yMax]) / 2}] $net_name $swire]
                }
                if {[$shape getTechLayer] eq $topmetal1 && [$shape getDY] > [em_um 1000]} {
                    lappend columns($net_name) [expr {([$shape xMin] + [$shape xMax]) / 2}]
                }
            }
        }
    }
    set straps [lsort -integer -index 0 $straps]
    set added 0
    set arrays 0
    for {set i 0} {$i + 1 < [llength $straps]} {incr i} {
        lassign [lindex $straps $i] low
        lassign [lindex $straps [expr {$i + 1}]] high net_name swire
        set y [expr {($low + $high) / 2}]
        if {$y - $half < [$core yMin] || $y + $half > [$core yMax] - [em_um 0.5]} continue
        odb::dbSBox_create $swire $topmetal2 $x1 [expr {$y - $half}] $x2 [expr {$y + $half}] STRIPE
        incr added
        foreach x $columns($net_name) {
            if {$x - $half < $x1 || $x + $half > $x2} continue
            odb::dbSBox_create $swire $via $x $y STRIPE
            incr arrays
        }
    }
    return [list $added $arrays]
}

# STRAP END STACKS
# Where a Metal2 strap ends, at the core edge or at a bank's halo, the last
# rail stacks carry the current of the rows beyond them, and their five
# Via2 and Via3 cuts read up to 1.12 times the limit (r29). Each of the last
# STRAP_END_GAPS gaps between rails at either end, and the strap's run past
# its last rail, gets one more Via2 to TopVia1 stack like the column's rail
# stack, half way between the rails. Returns {net swire x y low high} for
# each place, with the span of the strap that the place must keep inside.
proc strap_end_places {straps rails gaps} {
    set places {}
    foreach strap $straps {
        lassign $strap net_name swire x1 y1 x2 y2
        set xc [expr {($x1 + $x2) / 2}]
        set crossing [strap_crossings $rails $x1 $y1 $x2 $y2]
        set count [llength $crossing]
        if {$count < 2} continue
        set ys {}
        foreach rail $crossing {
            lappend ys [lindex $rail 0]
        }
        set middles {}
        for {set i 0} {$i + 1 < $count} {incr i} {
            if {$i < $gaps || $i >= $count - 1 - $gaps} {
                lappend middles [expr {([lindex $ys $i] + [lindex $ys [expr {$i + 1}]]) / 2}]
            }
        }
        lappend middles [expr {(3 * [lindex $ys 0] - [lindex $ys 1]) / 2}] [expr {(3 * [lindex $ys end] - [lindex $ys end-1]) / 2}]
        foreach y [lsort -integer -unique $middles] {
            lappend places [list $net_name $swire $xc $y $y1 $y2]
        }
    }
    return $places
}

# A stack of each net and strap column with Via2 to TopVia1, by "net x".
# The template of flow/rail_vias.tcl can be a place of Via1 rows alone on
# the present grid, which has no such vias.
proc upper_stack_templates {stacks} {
    set templates [dict create]
    dict for {key vias} $stacks {
        lassign $key net_name x y
        if {[dict exists $templates "$net_name $x"]} continue
        set layers {}
        foreach via $vias {
            lappend layers [[[$via getViaParams] getCutLayer] getName]
        }
        if {"Via2" in $layers && "Via3" in $layers && "Via4" in $layers && "TopVia1" in $layers} {
            dict set templates "$net_name $x" $key
        }
    }
    return $templates
}

proc draw_stack {stacks templates net_name swire x y} {
    foreach via [dict get $stacks [dict get $templates "$net_name $x"]] {
        if {[[[$via getViaParams] getCutLayer] getName] eq "Via1"} continue
        odb::dbSBox_create $swire $via $x $y STRIPE
    }
}
