source $::env(FLOW_DIR)/libraries.tcl
read_db $::env(RESULTS_DIR)/$::env(FINAL_SOURCE)
set final $::env(FINAL_DIR)
file mkdir $final

# FINAL VIEWS
# The database and DEF are written before any extraction, which would drop
# the router's patches. global_connect passes over cells kept from repair,
# and the supply pins of the link delay cells and shift-hold buffers stayed
# on no net (run r11), so their flag is lifted while it runs.
set block [ord::get_db_block]
set kept {}
foreach inst [$block getInsts] {
    if {[$inst isDoNotTouch]} {
        lappend kept $inst
        $inst setDoNotTouch 0
    }
}
global_connect
foreach inst $kept {
    $inst setDoNotTouch 1
}
puts "cells kept from repair, supplies connected: [llength $kept]"

# RAIL VIAS AT THE ROW EDGES
# pdngen leaves out the stack from a rail to a strap where the rail runs
# along a macro's halo, so the outermost rail of the rows beside a macro was
# fed only where the rows run on past the macro: in r16 the VDD rail at
# y 502.74 um took its supply from x 1,086 um on and dropped 22 mV at its
# west end, the VSS rail at y 718.2 um 25.3 mV (and r15's peak current
# density sat on the one stack of that rail). Where a Metal2 strap of the grid
# script ends on a rail of its net with no Via1 under it, a Via1 array of the
# grid's own kind joins them; the Metal2 strap then carries the current to the
# stack on the next rail, 3.78 um on.
set dbu [$block getDbUnitsPerMicron]
set rail_via ""
set rail_vias [dict create]
foreach net_name {VDD VSS} {
    foreach swire [[$block findNet $net_name] getSWires] {
        foreach shape [$swire getWires] {
            if {![$shape isVia] || [$shape getBlockVia] eq "NULL"} continue
            set via [$shape getBlockVia]
            if {[[[$via getViaParams] getCutLayer] getName] ne "Via1"} continue
            if {$rail_via eq "" && [string match via1_2_*_440_1_5_* [$via getName]]} {
                set rail_via $via
            }
            lassign [$shape getViaXY] x y
            dict lappend rail_vias $net_name,$y $x
        }
    }
}
if {$rail_via eq ""} {
    error "no Via1 array of the grid's kind (via1_2_*_440_1_5_*) found"
}
set added 0
foreach net_name {VDD VSS} {
    set rails [dict create]
    set straps {}
    set swire ""
    foreach candidate [[$block findNet $net_name] getSWires] {
        foreach shape [$candidate getWires] {
            if {[$shape isVia]} continue
            set layer [[$shape getTechLayer] getName]
            if {$layer eq "Metal1" && [$shape getDX] > [$shape getDY]} {
                dict lappend rails [expr {([$shape yMin] + [$shape yMax]) / 2}] [list [$shape xMin] [$shape xMax]]
                set swire $candidate
            } elseif {$layer eq "Metal2" && [$shape getDY] > [$shape getDX]} {
                lappend straps [list [expr {([$shape xMin] + [$shape xMax]) / 2}] [$shape yMin] [$shape yMax]]
            }
        }
    }
    foreach strap $straps {
        lassign $strap x y1 y2
        foreach y [list $y1 $y2] {
            if {![dict exists $rails $y]} continue
            set on_rail 0
            foreach span [dict get $rails $y] {
                if {[lindex $span 0] <= $x - $dbu && [lindex $span 1] >= $x + $dbu} {
                    set on_rail 1
                }
            }
            if {!$on_rail} continue
            set joined 0
            if {[dict exists $rail_vias $net_name,$y]} {
                foreach vx [dict get $rail_vias $net_name,$y] {
                    if {abs($vx - $x) < 2 * $dbu} {
                        set joined 1
                    }
                }
            }
            if {$joined} continue
            odb::dbSBox_create $swire $rail_via $x $y STRIPE
            dict lappend rail_vias $net_name,$y $x
            incr added
        }
    }
}
puts "Via1 arrays added where straps end on rails without one: $added"

# A net named like a cell stops every Verilog reader, and insert_buffer
# gave the clock splits of run r09 such names, so those nets are renamed.
foreach net [$block getNets] {
    set name [$net getName]
    if {[$block findInst $name] ne "NULL"} {
        $net rename ${name}_net
        puts "net $name renamed ${name}_net, the name of a cell"
    }
}
write_db $final/nowra_qp.odb
write_def $final/nowra_qp.def
# Fill, antenna cells, corners, I/O fillers and bond pads carry no logic.
set physical {}
foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
        set type [$master getType]
        if {$type in {CORE_SPACER CORE_ANTENNACELL PAD_SPACER COVER COVER_BUMP} || [string match ENDCAP* $type] ||
            [regexp {^(sg13g2_Filler|sg13g2_Corner|bondpad)} [$master getName]]} {
            lappend physical [$master getName]
        }
    }
}
write_verilog -remove_cells $physical $final/nowra_qp.v
write_verilog -include_pwr_gnd -remove_cells $physical $final/nowra_qp_pg.v
