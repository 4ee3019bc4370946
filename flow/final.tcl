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

# RAIL VIAS WHERE PDNGEN LEFT NONE
# pdngen leaves out the stack from a rail to a strap where the rail runs
# along a macro's halo, so the outermost rail of the rows beside a macro was
# fed only where the rows run on past the macro: in r16 the VDD rail at
# y 502.74 um took its supply from x 1,086 um on and dropped 22 mV at its
# west end, the VSS rail at y 718.2 um 25.3 mV. Where a rail of a Metal2
# strap's net crosses the strap with no Via1 of the grid's kind on it, the
# grid's five-cut Via1 array and the Via1 rows of the grid stage
# (flow/rail_vias.tcl) join them, and the Metal2 strap carries the current
# from the stacks on the rails beside it. In r17 such a rail at a strap's end
# along u_vec's halo held only the five cuts, and they carried 5.7 times the
# current-density limit.
source $::env(FLOW_DIR)/rail_vias.tcl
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
set rails [supply_rails]
set added 0
set added_cuts 0
foreach net_name {VDD VSS} {
    set straps {}
    foreach swire [[$block findNet $net_name] getSWires] {
        foreach shape [$swire getWires] {
            if {[$shape isVia] || [[$shape getTechLayer] getName] ne "Metal2" || [$shape getDY] <= [$shape getDX]} continue
            lappend straps [list $swire [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
        }
    }
    foreach strap $straps {
        lassign $strap swire x1 y1 x2 y2
        set x [expr {($x1 + $x2) / 2}]
        set crossing [strap_crossings $rails $x1 $y1 $x2 $y2]
        for {set i 0} {$i < [llength $crossing]} {incr i} {
            lassign [lindex $crossing $i] y rail_net
            if {$rail_net ne $net_name} continue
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
            set cuts [rail_via_rows $swire $crossing $i $x $y1 $y2]
            incr added_cuts $cuts
            puts [format "rail via: %s at (%.2f, %.2f) um, 5 + %d cuts" $net_name [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] $cuts]
        }
    }
}
puts "rails under a Metal2 strap given Via1 where they had none: $added, with $added_cuts cuts in rows beside them"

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
