# RAIL VIA ROWS
# Shared by the grid stage (flow/pdn.tcl) and the final stage
# (flow/final.tcl). Under a Metal2 strap, where no cell may stand, a rail of
# the strap's net gets a Metal1 plate with rows of four Via1 cuts at 0.48 um
# pitch on both sides of the rail's own row of cuts. The rows start 0.35 um
# from that row, beyond the 0.311 um of the three-neighbour rule (V1.c), and
# their cuts stand 0.29 um apart, as that rule asks of an array. The plate
# keeps 0.23 um inside the strap's 2.2 um outline, away from the cells beside
# it, and 0.22 um from the other net's rails.

proc rail_um {value} {
    return [expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

# The Via1 array of four columns and the given rows, made once.
proc rail_via1_array {rows} {
    set block [ord::get_db_block]
    set name "rail_via1_4x$rows"
    set via [$block findVia $name]
    if {$via ne "NULL"} {
        return $via
    }
    set tech [ord::get_db_tech]
    set params [odb::dbViaParams]
    $params setBottomLayer [$tech findLayer Metal1]
    $params setCutLayer [$tech findLayer Via1]
    $params setTopLayer [$tech findLayer Metal2]
    $params setXCutSize [rail_um 0.19]
    $params setYCutSize [rail_um 0.19]
    $params setXCutSpacing [rail_um 0.29]
    $params setYCutSpacing [rail_um 0.29]
    $params setNumCutCols 4
    $params setNumCutRows $rows
    $params setXBottomEnclosure [rail_um 0.05]
    $params setYBottomEnclosure [rail_um 0.05]
    $params setXTopEnclosure [rail_um 0.05]
    $params setYTopEnclosure [rail_um 0.05]
    set via [odb::dbVia_create $block $name]
    $via setViaParams $params
    return $via
}

# Follow-pin rails of both supplies: {centre_y x_min x_max net}, by y.
proc supply_rails {} {
    set block [ord::get_db_block]
    set metal1 [[ord::get_db_tech] findLayer Metal1]
    set rails {}
    foreach net_name {VDD VSS} {
        foreach swire [[$block findNet $net_name] getSWires] {
            foreach shape [$swire getWires] {
                if {[$shape isVia] || [$shape getTechLayer] ne $metal1} continue
                if {[$shape getWireShapeType] ne "FOLLOWPIN"} continue
                lappend rails [list [expr {([$shape yMin] + [$shape yMax]) / 2}] [$shape xMin] [$shape xMax] $net_name]
            }
        }
    }
    return [lsort -integer -index 0 $rails]
}

# The rails that cross a strap from x1 to x2 between y1 and y2: {y net}.
proc strap_crossings {rails x1 y1 x2 y2} {
    set crossing {}
    foreach rail $rails {
        lassign $rail y rx1 rx2 rail_net
        if {$y < $y1 || $y > $y2 || $rx1 > $x1 || $rx2 < $x2} continue
        lappend crossing [list $y $rail_net]
    }
    return $crossing
}

# Via1 rows and plate at the i-th crossing of a strap from y1 to y2 at xc;
# the rows reach to the next rail of the other net, less its half width, the
# spacing and the enclosure, or to the strap's end. Returns the cuts added.
proc rail_via_rows {swire crossing i xc y1 y2} {
    set metal1 [[ord::get_db_tech] findLayer Metal1]
    set gap [rail_um 0.445]
    set pitch [rail_um 0.48]
    set cut [rail_um 0.19]
    set clear [rail_um 0.50]
    set enclosure [rail_um 0.05]
    set y [lindex $crossing $i 0]
    set top [expr {$y2 - $enclosure}]
    if {$i + 1 < [llength $crossing]} {
        set top [expr {min($top, [lindex $crossing [expr {$i + 1}] 0] - $clear)}]
    }
    set bottom [expr {$y1 + $enclosure}]
    if {$i > 0} {
        set bottom [expr {max($bottom, [lindex $crossing [expr {$i - 1}] 0] + $clear)}]
    }
    set plate_top [expr {$y + [rail_um 0.22]}]
    set plate_bottom [expr {$y - [rail_um 0.22]}]
    set up 0
    if {$top - $y - $gap - $cut >= 0} {
        set up [expr {min(($top - $y - $gap - $cut) / $pitch + 1, 6)}]
    }
    set down 0
    if {$y - $bottom - $gap - $cut >= 0} {
        set down [expr {min(($y - $bottom - $gap - $cut) / $pitch + 1, 6)}]
    }
    if {$up > 0} {
        set span [expr {($up - 1) * $pitch + $cut}]
        odb::dbSBox_create $swire [rail_via1_array $up] $xc [expr {$y + $gap + $span / 2}] STRIPE
        set plate_top [expr {$y + $gap + $span + $enclosure}]
    }
    if {$down > 0} {
        set span [expr {($down - 1) * $pitch + $cut}]
        odb::dbSBox_create $swire [rail_via1_array $down] $xc [expr {$y - $gap - $span / 2}] STRIPE
        set plate_bottom [expr {$y - $gap - $span - $enclosure}]
    }
    set half [rail_um 0.87]
    odb::dbSBox_create $swire $metal1 [expr {$xc - $half}] $plate_bottom [expr {$xc + $half}] $plate_top STRIPE
    return [expr {4 * ($up + $down)}]
}

# The vias of the grid's rail stacks, by "net x y", and one stack of each
# net and strap column ("net x" to its "net x y"), the vias at one place with
# a Via1 among them.
proc rail_stacks {} {
    set block [ord::get_db_block]
    set stacks [dict create]
    foreach net_name {VDD VSS} {
        foreach swire [[$block findNet $net_name] getSWires] {
            foreach shape [$swire getWires] {
                if {![$shape isVia]} continue
                set via [$shape getBlockVia]
                if {$via eq "NULL"} continue
                lassign [$shape getViaXY] x y
                dict lappend stacks "$net_name $x $y" $via
            }
        }
    }
    return $stacks
}

proc stack_templates {stacks} {
    set templates [dict create]
    dict for {key vias} $stacks {
        lassign $key net_name x y
        if {[dict exists $templates "$net_name $x"]} continue
        foreach via $vias {
            if {[[[$via getViaParams] getCutLayer] getName] eq "Via1"} {
                dict set templates "$net_name $x" $key
                break
            }
        }
    }
    return $templates
}
