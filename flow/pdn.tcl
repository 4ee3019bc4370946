source $::env(FLOW_DIR)/libraries.tcl
read_db $::env(RESULTS_DIR)/3_scan.odb

set block [ord::get_db_block]

# GLOBAL CONNECTIONS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS!$}
add_global_connection -net VDD -pin_pattern {^vdd$}
add_global_connection -net VSS -pin_pattern {^vss$}
add_global_connection -net IOVDD -pin_pattern {^iovdd$} -power
add_global_connection -net IOVSS -pin_pattern {^iovss$} -ground
global_connect

# CORE GRID
set_voltage_domain -name CORE -power VDD -ground VSS
define_pdn_grid -name core -voltage_domains CORE -pins {TopMetal1 TopMetal2}
# Five supply pads feed the whole core, so the ring is made as wide as the
# 35 um between the pad cells and the core allows. Rings wider than 5 um
# need 5 um between them over long runs (TM2.bR). Two 25 um rings ran into
# the pad cells and shorted VDD to their VSS bus (r14).
add_pdn_ring -grid core -layers {TopMetal1 TopMetal2} -widths 11.5 -spacings 5.0 \
    -core_offsets 4.5 -connect_to_pads
# The rails end at the rows. Joined to the ring, they carried the ring's
# current in parallel with the straps and broke the via limits at its edge.
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 2.2 -pitch 75.6 -offset 13.6 -extend_to_core_ring
add_pdn_stripe -grid core -layer TopMetal2 -width 2.2 -pitch 75.6 -offset 13.6 -extend_to_core_ring
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# MACRO GRID
# The banks' supply pins run upright on Metal4 over their whole height, so
# Metal5 straps across them carry the Via4 arrays, and TopMetal1 above
# joins them to the core grid.
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros [$inst getName]
    }
}
define_pdn_grid -name macros -macro -instances $macros -halo $::env(MACRO_HALO) -voltage_domains CORE
add_pdn_stripe -grid macros -layer Metal5 -width $::env(MACRO_STRAP_WIDTH) -pitch $::env(MACRO_STRAP_PITCH) \
    -offset $::env(MACRO_STRAP_OFFSET) -spacing $::env(MACRO_STRAP_SPACING)
add_pdn_connect -grid macros -layers {Metal4 Metal5}
add_pdn_connect -grid macros -layers {Metal5 TopMetal1}

pdngen

# MACRO SUPPLY CUTS
# A minimum Via4 cut carries 0.0101 mA at 70% of its limit, and a two-port
# bank draws about 8 mA at its peak.
set via4 [[ord::get_db_tech] findLayer Via4]
foreach name $macros {
    set box [[$block findInst $name] getBBox]
    foreach net_name {VDD VSS} {
        set cuts 0
        foreach swire [[$block findNet $net_name] getSWires] {
            foreach shape [$swire getWires] {
                if {![$shape isVia] || [$shape getBlockVia] eq "NULL"} continue
                set params [[$shape getBlockVia] getViaParams]
                if {[$params getCutLayer] ne $via4} continue
                if {[$shape xMin] >= [$box xMin] && [$shape xMax] <= [$box xMax] &&
                    [$shape yMin] >= [$box yMin] && [$shape yMax] <= [$box yMax]} {
                    incr cuts [expr {[$params getNumCutRows] * [$params getNumCutCols]}]
                }
            }
        }
        set macro_cuts($name,$net_name) $cuts
    }
    puts [format "%-28s Via4 cuts VDD %5d  VSS %5d" $name $macro_cuts($name,VDD) $macro_cuts($name,VSS)]
}

# METAL2 STRAPS
# Metal2 straps lie under the TopMetal1 straps over the rows, where the
# rail-to-strap via stacks already stop every upright Metal2 track at each
# rail; they join the stacks' Metal2 and raise Metal2 density by about 5.8% of
# the cell area, which the fill alone could not (r13: 33.04% global against
# 35%, 800 um windows down to 21.2% against 25%). pdngen drops a stripe that
# no via joins and would join two parallel straps along their whole length,
# so the straps are drawn here, one for each run of rows that spans the strap.
# A cell under a strap could not reach its Metal1 pins, so each strap also
# carries a placement blockage of its own outline.
set metal2 [[ord::get_db_tech] findLayer Metal2]
set topmetal1 [[ord::get_db_tech] findLayer TopMetal1]
set core [$block getCoreArea]
set rows {}
foreach row [$block getRows] {
    set box [$row getBBox]
    lappend rows [list [$box yMin] [$box yMax] [$box xMin] [$box xMax]]
}
set rows [lsort -integer -index 0 $rows]
set straps 0
foreach net_name {VDD VSS} {
    set net [$block findNet $net_name]
    set columns {}
    foreach swire [$net getSWires] {
        foreach shape [$swire getWires] {
            if {[$shape isVia] || [$shape getTechLayer] ne $topmetal1} continue
            if {[$shape getDY] < 4 * [$shape getDX]} continue
            if {[$shape xMin] < [$core xMin] || [$shape xMax] > [$core xMax]} continue
            lappend columns [list [$shape xMin] [$shape xMax] $swire]
        }
    }
    foreach column $columns {
        lassign $column x1 x2 swire
        set start -1
        set end -1
        foreach row $rows {
            lassign $row y1 y2 rx1 rx2
            set spans [expr {$rx1 <= $x1 && $rx2 >= $x2}]
            if {$spans && $start >= 0 && $y1 == $end} {
                set end $y2
                continue
            }
            if {$start >= 0} {
                odb::dbSBox_create $swire $metal2 $x1 $start $x2 $end STRIPE
                odb::dbBlockage_create $block $x1 $start $x2 $end
                incr straps
                set start -1
            }
            if {$spans} {
                set start $y1
                set end $y2
            }
        }
        if {$start >= 0} {
            odb::dbSBox_create $swire $metal2 $x1 $start $x2 $end STRIPE
            odb::dbBlockage_create $block $x1 $start $x2 $end
            incr straps
        }
    }
}
if {$straps == 0} {
    error "no Metal2 strap drawn"
}
puts "Metal2 straps with placement blockages: $straps"

write_db $::env(RESULTS_DIR)/4_pdn.odb
