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
# the pad cells and shorted VDD to their VSS bus (r14). The rings are
# joined to the pad ring's supply buses below (PAD CONNECTIONS), not by
# -connect_to_pads, whose south stubs stopped 2 um short of the rings (r15).
add_pdn_ring -grid core -layers {TopMetal1 TopMetal2} -widths 11.5 -spacings 5.0 \
    -core_offsets 4.5
# The rails end at the rows. Joined to the ring, they carried the ring's
# current in parallel with the straps and broke the via limits at its edge.
# The top straps are 8 um wide: the top metals carry no signal, and with
# 2.2 um straps the mesh gave about a quarter of the drop once the rings
# were joined to the pad ring (grid probe on r15's placement). The stacks
# from the rails stay five cuts wide (2.2 um), as with the 2.2 um straps,
# so that they take no more Metal2 and Metal4 tracks.
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 8.0 -pitch 75.6 -offset 13.6 -extend_to_core_ring
add_pdn_stripe -grid core -layer TopMetal2 -width 8.0 -pitch 75.6 -offset 13.6 -extend_to_core_ring
add_pdn_connect -grid core -layers {Metal1 TopMetal1} -max_columns 5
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

# MACRO TAPS
# See flow/grid_em.tcl for why the taps over the banks are thinned out.
source $::env(FLOW_DIR)/grid_em.tcl
lassign [macro_taps $macros $::env(MACRO_HALO) $::env(MACRO_TAP_CUTS) $::env(MACRO_TAP_REACH)] removed reduced
puts "bank taps: $removed removed, $reduced reduced to $::env(MACRO_TAP_CUTS) x $::env(MACRO_TAP_CUTS) cuts"
if {$reduced == 0} {
    error "no bank tap left"
}

# PAD CONNECTIONS
# Every cell of the pad ring carries the core supplies on buses along its
# core-facing edge: VSS on TopMetal1 and Metal5 2-20 um deep, VDD on
# TopMetal1 and Metal5 22-40 um deep (and on TopMetal2 23.5-38.5 um deep in
# sg13g2_IOPadVdd); the cells' own TopMetal2 starts 47.5 um deep. Plates
# join these buses to the core rings along the whole of each side, so that
# the buses carry the supply along the side in parallel with the rings. r15
# joined them only at the five supply pads of each net, with
# -connect_to_pads stubs that missed the south rings, and drew 7.35% VDD
# drop at the sign-off's sources, most of it along the 11.5 um rings.
#   north and south, where the rings run on TopMetal2: one VDD plate on
#   TopMetal2 from the VDD bus over the VSS bus into the VDD ring, with
#   TopVia2 down to the VDD bus; VSS plates on TopMetal1 from the VSS bus
#   under the VDD ring into the VSS ring, between the VDD straps, with
#   TopVia2 up to the VSS ring.
#   east and west, where the rings run on TopMetal1: TopMetal2 plates of
#   both nets side by side, each around the TopMetal2 straps of its net and
#   5 um from the other's, with TopVia2 down to the net's bus and ring.
# sg13g2_IOPadVdd has TopVia2 of its own on its VDD bus, and pdngen draws
# TopVia2 where straps meet the rings and at the rings' corners, so no cut
# is added within 2 um of either. Plates are drawn as fingers under 30 um
# across, so that no top metal needs slits.
set pad_dbu [$block getDbUnitsPerMicron]
proc um {value} {
    return [expr {round($value * $::pad_dbu)}]
}

proc via_array {swire bottom cut top x1 y1 x2 y2} {
    set block [ord::get_db_block]
    set pitch [um 1.96]
    set size [um 0.9]
    set enclosure [um 0.5]
    set cols [expr {($x2 - $x1 - 2 * $enclosure - $size) / $pitch + 1}]
    set rows [expr {($y2 - $y1 - 2 * $enclosure - $size) / $pitch + 1}]
    if {$x2 - $x1 < 2 * $enclosure + $size || $y2 - $y1 < 2 * $enclosure + $size} {
        return 0
    }
    set name "pad_[$cut getName]_${cols}x${rows}"
    set via [$block findVia $name]
    if {$via eq "NULL"} {
        set params [odb::dbViaParams]
        $params setBottomLayer $bottom
        $params setCutLayer $cut
        $params setTopLayer $top
        $params setXCutSize $size
        $params setYCutSize $size
        $params setXCutSpacing [expr {$pitch - $size}]
        $params setYCutSpacing [expr {$pitch - $size}]
        $params setNumCutCols $cols
        $params setNumCutRows $rows
        $params setXBottomEnclosure $enclosure
        $params setYBottomEnclosure $enclosure
        $params setXTopEnclosure $enclosure
        $params setYTopEnclosure $enclosure
        set via [odb::dbVia_create $block $name]
        $via setViaParams $params
    }
    # The cuts stay on the 5 nm grid with the centre on a 10 nm grid.
    set grid [um 0.01]
    set x [expr {($x1 + $x2) / (2 * $grid) * $grid}]
    set y [expr {($y1 + $y2) / (2 * $grid) * $grid}]
    list_shape [odb::dbSBox_create $swire $via $x $y STRIPE]
    return [expr {$cols * $rows}]
}

# TopVia2 arrays over a rectangle, in pieces of at most 100 um.
proc via_run {swire rect} {
    lassign $rect x1 y1 x2 y2
    set step [um 100]
    set cuts 0
    for {set x $x1} {$x < $x2} {incr x $step} {
        for {set y $y1} {$y < $y2} {incr y $step} {
            incr cuts [via_array $swire $::tm1 $::tv2 $::tm2 $x $y [expr {min($x + $step, $x2)}] [expr {min($y + $step, $y2)}]]
        }
    }
    return $cuts
}

proc dict_or_empty {dictionary key} {
    if {[dict exists $dictionary $key]} {
        return [dict get $dictionary $key]
    }
    return {}
}

proc flat_side {side} {
    return [expr {$side eq "south" || $side eq "north"}]
}

# A rectangle from side terms: s along the side, d deep from the pad
# ring's core-facing edge into the pads (negative toward the core).
proc side_rect {side s1 s2 d1 d2} {
    set edge [dict get $::pad_edge $side]
    switch $side {
        south { return [list $s1 [expr {$edge - $d2}] $s2 [expr {$edge - $d1}]] }
        north { return [list $s1 [expr {$edge + $d1}] $s2 [expr {$edge + $d2}]] }
        west { return [list [expr {$edge - $d2}] $s1 [expr {$edge - $d1}] $s2] }
        east { return [list [expr {$edge + $d1}] $s1 [expr {$edge + $d2}] $s2] }
    }
}

# The depths of a shape's near and far edges.
proc shape_depth {side shape} {
    set edge [dict get $::pad_edge $side]
    switch $side {
        south { return [list [expr {$edge - [$shape yMin]}] [expr {$edge - [$shape yMax]}]] }
        north { return [list [expr {[$shape yMax] - $edge}] [expr {[$shape yMin] - $edge}]] }
        west { return [list [expr {$edge - [$shape xMin]}] [expr {$edge - [$shape xMax]}]] }
        east { return [list [expr {[$shape xMax] - $edge}] [expr {[$shape xMin] - $edge}]] }
    }
}

# The ring shape of a net along one side of the core.
proc ring_on_side {net side} {
    set best ""
    foreach shape [dict get $::shape_list [$net getName]] {
        if {[$shape isVia] || [$shape getWireShapeType] ne "RING"} continue
        if {[expr {[$shape getDX] > [$shape getDY]}] != [flat_side $side]} continue
        switch $side {
            south { set key [expr {-[$shape yMin]}] }
            north { set key [$shape yMax] }
            west { set key [expr {-[$shape xMin]}] }
            east { set key [$shape xMax] }
        }
        if {$best eq "" || $key > [lindex $best 0]} {
            set best [list $key $shape [$shape getSWire]]
        }
    }
    if {$best eq ""} {
        error "no $side ring of [$net getName]"
    }
    return [lrange $best 1 2]
}

# Spans along a side, [s1, s2] less the other net's shapes on one layer
# within a spacing of the rectangle from d1 to d2; pieces under 10 um go.
proc clear_spans {side s1 s2 d1 d2 layer other spacing} {
    lassign [side_rect $side $s1 $s2 $d1 $d2] x1 y1 x2 y2
    set blocked {}
    foreach shape [dict get $::shape_list [$other getName]] {
        if {[$shape isVia] || [$shape getTechLayer] ne $layer} continue
        if {[$shape xMax] <= $x1 - $spacing || [$shape xMin] >= $x2 + $spacing} continue
        if {[$shape yMax] <= $y1 - $spacing || [$shape yMin] >= $y2 + $spacing} continue
        if {[flat_side $side]} {
            lappend blocked [list [expr {[$shape xMin] - $spacing}] [expr {[$shape xMax] + $spacing}]]
        } else {
            lappend blocked [list [expr {[$shape yMin] - $spacing}] [expr {[$shape yMax] + $spacing}]]
        }
    }
    set pieces [list [list $s1 $s2]]
    foreach span $blocked {
        lassign $span b1 b2
        set next {}
        foreach piece $pieces {
            lassign $piece p1 p2
            if {$b2 <= $p1 || $b1 >= $p2} {
                lappend next $piece
                continue
            }
            if {$b1 > $p1} { lappend next [list $p1 $b1] }
            if {$b2 < $p2} { lappend next [list $b2 $p2] }
        }
        set pieces $next
    }
    set wide {}
    foreach piece $pieces {
        if {[lindex $piece 1] - [lindex $piece 0] >= [um 10]} {
            lappend wide $piece
        }
    }
    return $wide
}

# Spans cut into fingers at most 26 um across with the given gap between
# them: metal over 30 um across needs slits (Slt.c.TM1, Slt.c.TM2), and
# r16's whole plates, 33 to 54 um across, broke that rule 170 times.
proc fingers {spans gap} {
    set most [um 26]
    set pieces {}
    foreach span $spans {
        lassign $span s1 s2
        set count [expr {int(ceil(double($s2 - $s1 + $gap) / ($most + $gap)))}]
        set width [expr {($s2 - $s1 - ($count - 1) * $gap) / $count}]
        set width [expr {$width / [um 0.01] * [um 0.01]}]
        for {set i 0} {$i < $count} {incr i} {
            set start [expr {$s1 + $i * ($width + $gap)}]
            set end [expr {$i == $count - 1 ? $s2 : $start + $width}]
            if {$end - $start >= [um 5]} {
                lappend pieces [list $start $end]
            }
        }
    }
    return $pieces
}

# [s1, s2] less the given spans, each widened by 2 um.
proc less_spans {s1 s2 spans} {
    set pieces [list [list $s1 $s2]]
    foreach span $spans {
        lassign $span b1 b2
        set b1 [expr {$b1 - [um 2]}]
        set b2 [expr {$b2 + [um 2]}]
        set next {}
        foreach piece $pieces {
            lassign $piece p1 p2
            if {$b2 <= $p1 || $b1 >= $p2} {
                lappend next $piece
                continue
            }
            if {$b1 > $p1} { lappend next [list $p1 $b1] }
            if {$b2 < $p2} { lappend next [list $b2 $p2] }
        }
        set pieces $next
    }
    return $pieces
}

# The spans along a side of the TopVia2 arrays that pdngen drew where
# straps meet the rings and at the rings' corners, between depths d1 and d2.
proc cut_spans {side d1 d2} {
    lassign [side_rect $side 0 1 $d1 $d2] x1 y1 x2 y2
    set flat [flat_side $side]
    set found {}
    foreach name {VDD VSS} {
        foreach shape [dict get $::shape_list $name] {
            if {![$shape isVia]} continue
            set via [$shape getBlockVia]
            if {$via eq "NULL" || [[$via getViaParams] getCutLayer] ne $::tv2} continue
            if {$flat && ([$shape yMax] <= $y1 || [$shape yMin] >= $y2)} continue
            if {!$flat && ([$shape xMax] <= $x1 || [$shape xMin] >= $x2)} continue
            if {$flat} {
                lappend found [list [$shape xMin] [$shape xMax]]
            } else {
                lappend found [list [$shape yMin] [$shape yMax]]
            }
        }
    }
    return $found
}

# TopVia2 arrays over a rectangle from side terms, clear by 2 um of the
# given spans and of pdngen's TopVia2 arrays.
proc side_vias {swire side s1 s2 d1 d2 keep} {
    set cuts 0
    foreach piece [less_spans $s1 $s2 [concat $keep [cut_spans $side $d1 $d2]]] {
        incr cuts [via_run $swire [side_rect $side {*}$piece $d1 $d2]]
    }
    return $cuts
}

# The straps of a net on a layer that cross a side's rings, as centre and
# half width along the side.
proc straps_across {net side layer} {
    set ring [lindex [ring_on_side $net $side] 0]
    set found {}
    foreach shape [dict get $::shape_list [$net getName]] {
        if {[$shape isVia] || [$shape getTechLayer] ne $layer || [$shape getWireShapeType] eq "RING"} continue
        if {[expr {[$shape getDX] > [$shape getDY]}] == [flat_side $side]} continue
        if {[$shape xMax] < [$ring xMin] || [$shape xMin] > [$ring xMax]} continue
        if {[$shape yMax] < [$ring yMin] || [$shape yMin] > [$ring yMax]} continue
        if {[flat_side $side]} {
            lappend found [list [expr {([$shape xMin] + [$shape xMax]) / 2}] [$net getName]]
        } else {
            lappend found [list [expr {([$shape yMin] + [$shape yMax]) / 2}] [$net getName]]
        }
    }
    return $found
}

set tech [ord::get_db_tech]
set tm1 [$tech findLayer TopMetal1]
set tv2 [$tech findLayer TopVia2]
set tm2 [$tech findLayer TopMetal2]
set core [$block getCoreArea]
set nets [dict create VDD [$block findNet VDD] VSS [$block findNet VSS]]

# SUPPLY SHAPES ASKED FOR
# The queries above ask many times for the supply's rings, its TopMetal1
# and TopMetal2 shapes and its TopVia2 arrays. Walking every shape of both
# nets for each, among pdngen's rail vias, took 7.3 minutes and grew the
# stage to 31 GB (RSS printed around this section on build r18's scan
# database with the grid of ec75c36). Those shapes are listed once here,
# and each one that this section draws joins the list.
proc list_shape {shape} {
    if {[$shape isVia]} {
        set via [$shape getBlockVia]
        if {$via eq "NULL" || [[$via getViaParams] getCutLayer] ne $::tv2} return
    } elseif {[$shape getWireShapeType] ne "RING" && [$shape getTechLayer] ne $::tm1 && [$shape getTechLayer] ne $::tm2} {
        return
    }
    dict lappend ::shape_list [[[$shape getSWire] getNet] getName] $shape
}
set shape_list [dict create VDD {} VSS {}]
foreach name {VDD VSS} {
    foreach swire [[dict get $nets $name] getSWires] {
        foreach shape [$swire getWires] {
            list_shape $shape
        }
    }
}

# The pad ring's cells by side (corners aside), its core-facing edge and
# its extent along the side
set pad_edge [dict create]
set pad_span [dict create]
set own_cuts [dict create]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isPad] || [$master findMTerm vdd] eq "NULL" || [$master findMTerm vss] eq "NULL"} continue
    set box [$inst getBBox]
    if {[$box getDX] == [$box getDY]} continue
    # A cell stands across its side: narrow along it and 180 um deep.
    set upright [expr {[$box getDX] < [$box getDY]}]
    if {$upright && [$box yMax] <= [$core yMin]} {
        set side south
        set edge [$box yMax]
        set span [list [$box xMin] [$box xMax]]
    } elseif {$upright} {
        set side north
        set edge [$box yMin]
        set span [list [$box xMin] [$box xMax]]
    } elseif {[$box xMax] <= [$core xMin]} {
        set side west
        set edge [$box xMax]
        set span [list [$box yMin] [$box yMax]]
    } else {
        set side east
        set edge [$box xMin]
        set span [list [$box yMin] [$box yMax]]
    }
    if {[dict exists $pad_edge $side] && [dict get $pad_edge $side] != $edge} {
        error "pad ring cell [$inst getName] off the $side edge"
    }
    dict set pad_edge $side $edge
    if {[$master getName] eq "sg13g2_IOPadVdd"} {
        dict lappend own_cuts $side $span
    }
    if {[dict exists $pad_span $side]} {
        lassign [dict get $pad_span $side] low high
        set span [list [expr {min($low, [lindex $span 0])}] [expr {max($high, [lindex $span 1])}]]
    }
    dict set pad_span $side $span
}

set plates 0
set cuts 0
foreach side {south north west east} {
    if {![dict exists $pad_edge $side]} {
        error "no pad ring cells on the $side side"
    }
    # 5 um from the corner cells, whose TopMetal1 and TopMetal2 are theirs
    lassign [dict get $pad_span $side] low high
    set low [expr {$low + [um 5]}]
    set high [expr {$high - [um 5]}]
    foreach name {VDD VSS} {
        lassign [ring_on_side [dict get $nets $name] $side] ring($name) ring_wire($name)
        lassign [shape_depth $side $ring($name)] ring_near($name) ring_far($name)
    }
    if {[flat_side $side]} {
        # VDD: TopMetal2 from the far edge of sg13g2_IOPadVdd's TopMetal2 bus
        # (38.5 um; slots in the pad's TopMetal2 begin there) into the ring
        foreach span [fingers [clear_spans $side $low $high $ring_far(VDD) [um 38.5] $tm2 [dict get $nets VSS] [um 5]] [um 5]] {
            lassign $span s1 s2
            list_shape [odb::dbSBox_create $ring_wire(VDD) $tm2 {*}[side_rect $side $s1 $s2 $ring_far(VDD) [um 38.5]] STRIPE]
            incr cuts [side_vias $ring_wire(VDD) $side $s1 $s2 [um 22] [um 38.5] [dict_or_empty $own_cuts $side]]
            incr plates
        }
        # VSS: TopMetal1 from the bus's far edge into the ring
        foreach span [fingers [clear_spans $side $low $high $ring_far(VSS) [um 20] $tm1 [dict get $nets VDD] [um 3]] [um 3]] {
            lassign $span s1 s2
            list_shape [odb::dbSBox_create $ring_wire(VSS) $tm1 {*}[side_rect $side $s1 $s2 $ring_far(VSS) [um 20]] STRIPE]
            incr cuts [side_vias $ring_wire(VSS) $side $s1 $s2 $ring_far(VSS) $ring_near(VSS) {}]
            incr plates
        }
        continue
    }
    # East and west: each TopMetal2 strap claims the side up to half way to
    # the next strap of the other net, less 2.5 um.
    set straps [lsort -integer -index 0 [concat \
        [straps_across [dict get $nets VDD] $side $tm2] \
        [straps_across [dict get $nets VSS] $side $tm2]]]
    if {[llength $straps] < 2} {
        error "no TopMetal2 straps across the $side rings"
    }
    set regions {}
    set start $low
    for {set i 0} {$i < [llength $straps]} {incr i} {
        lassign [lindex $straps $i] centre name
        if {$i + 1 < [llength $straps]} {
            lassign [lindex $straps [expr {$i + 1}]] next_centre next_name
            if {$next_name eq $name} continue
            set middle [expr {($centre + $next_centre) / 2}]
            lappend regions [list $start [expr {$middle - [um 2.5]}] $name]
            set start [expr {$middle + [um 2.5]}]
        } else {
            lappend regions [list $start $high $name]
        }
    }
    foreach region $regions {
        lassign $region r1 r2 name
        set r1 [expr {max($r1, $low)}]
        set r2 [expr {min($r2, $high)}]
        if {$r2 <= $r1} continue
        set other [dict get $nets [expr {$name eq "VDD" ? "VSS" : "VDD"}]]
        # VDD reaches the far edge of the TopMetal2 VDD bus of
        # sg13g2_IOPadVdd; VSS stops 5 um short of it.
        set deep [expr {$name eq "VDD" ? [um 38.5] : [um 18.5]}]
        set bus [expr {$name eq "VDD" ? [um 22] : [um 2]}]
        foreach span [fingers [clear_spans $side $r1 $r2 $ring_far($name) $deep $tm2 $other [um 5]] [um 5]] {
            lassign $span s1 s2
            list_shape [odb::dbSBox_create $ring_wire($name) $tm2 {*}[side_rect $side $s1 $s2 $ring_far($name) $deep] STRIPE]
            set keep [expr {$name eq "VDD" ? [dict_or_empty $own_cuts $side] : {}}]
            incr cuts [side_vias $ring_wire($name) $side $s1 $s2 $bus $deep $keep]
            incr cuts [side_vias $ring_wire($name) $side $s1 $s2 $ring_far($name) $ring_near($name) {}]
            incr plates
        }
    }
}
puts "pad ring plates: $plates, TopVia2 cuts: $cuts"
if {$plates < 8} {
    error "pad ring plates: $plates"
}

# HALF-PITCH TOPMETAL2 STRAPS
lassign [half_pitch_straps] half_straps half_arrays
puts "half-pitch TopMetal2 straps: $half_straps with $half_arrays TopVia2 arrays"
if {$half_straps == 0} {
    error "no half-pitch TopMetal2 strap drawn"
}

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
set strap_list {}
# 2.2 um wide, under the middle of the strap where the rails' stacks are
set half [expr {round(1.1 * [$block getDbUnitsPerMicron])}]
# A strap runs on past the last rail of its rows by STRAP_END um where no
# row lies, so that the rail at the end gets Via1 rows on both sides (see
# RAIL VIA ARRAYS).
set strap_end [expr {round(3.2 * [$block getDbUnitsPerMicron])}]
proc rows_touch {rows x1 y1 x2 y2} {
    foreach row $rows {
        lassign $row ry1 ry2 rx1 rx2
        if {$rx1 < $x2 && $rx2 > $x1 && $ry1 < $y2 && $ry2 > $y1} {
            return 1
        }
    }
    return 0
}
proc draw_strap {swire net_name x1 start x2 end} {
    global metal2 block rows strap_end strap_list straps
    set y1 $start
    set y2 $end
    if {![rows_touch $rows $x1 [expr {$start - $strap_end}] $x2 $start]} {
        set y1 [expr {$start - $strap_end}]
    }
    if {![rows_touch $rows $x1 $end $x2 [expr {$end + $strap_end}]]} {
        set y2 [expr {$end + $strap_end}]
    }
    odb::dbSBox_create $swire $metal2 $x1 $y1 $x2 $y2 STRIPE
    odb::dbBlockage_create $block $x1 $start $x2 $end
    lappend strap_list [list $net_name $swire $x1 $y1 $x2 $y2]
    incr straps
}
foreach net_name {VDD VSS} {
    set net [$block findNet $net_name]
    set columns {}
    foreach swire [$net getSWires] {
        foreach shape [$swire getWires] {
            if {[$shape isVia] || [$shape getTechLayer] ne $topmetal1} continue
            if {[$shape getDY] < 4 * [$shape getDX]} continue
            if {[$shape xMin] < [$core xMin] || [$shape xMax] > [$core xMax]} continue
            set centre [expr {([$shape xMin] + [$shape xMax]) / 2}]
            lappend columns [list [expr {$centre - $half}] [expr {$centre + $half}] $swire]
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
                draw_strap $swire $net_name $x1 $start $x2 $end
                set start -1
            }
            if {$spans} {
                set start $y1
                set end $y2
            }
        }
        if {$start >= 0} {
            draw_strap $swire $net_name $x1 $start $x2 $end
        }
    }
}
if {$straps == 0} {
    error "no Metal2 strap drawn"
}
puts "Metal2 straps with placement blockages: $straps"

# RAIL VIA ARRAYS
# The stacks from the rails are one row of five cuts, the height of a rail,
# and read per square micron of cut as the specification's current-density
# limit is (design review R7), the Via1 rows carried up to 5.7 times the
# limit and Via2 to Via4 up to 1.5 times (r17 after its third ECO round,
# most of them where a strap ends along a bank's halo and turns its current
# into the last rail). Under each strap every rail of the strap's net gets
# Via1 rows on a Metal1 plate (flow/rail_vias.tcl; up to 53 cuts a rail
# where five were), and every rail of the other net gets the rail stack's
# Via2 to TopVia1 at its crossing, so that Via2 to TopVia1 have twice the
# cuts. A rail that pdngen left without a stack, along a bank's halo, gets
# its Via1 in the final stage.
source $::env(FLOW_DIR)/rail_vias.tcl
set rails [supply_rails]
# The rail stacks that pdngen drew, by net and place, and a stack of each
# net and column as the template for the other net's rails.
set stacks [rail_stacks]
set columns_seen [stack_templates $stacks]
proc cut_layer_of {via} {
    return [[[$via getViaParams] getCutLayer] getName]
}
set added_cuts 0
set added_stacks 0
set missing_stacks 0
foreach strap $strap_list {
    lassign $strap net_name swire x1 y1 x2 y2
    set xc [expr {($x1 + $x2) / 2}]
    set crossing [strap_crossings $rails $x1 $y1 $x2 $y2]
    for {set i 0} {$i < [llength $crossing]} {incr i} {
        lassign [lindex $crossing $i] y rail_net
        if {$rail_net ne $net_name} {
            # The other net's rail: the rail stack's Via2 to TopVia1 here.
            if {![dict exists $columns_seen "$net_name $xc"]} {
                incr missing_stacks
                continue
            }
            foreach via [dict get $stacks [dict get $columns_seen "$net_name $xc"]] {
                if {[cut_layer_of $via] eq "Via1"} continue
                odb::dbSBox_create $swire $via $xc $y STRIPE
            }
            incr added_stacks
            continue
        }
        if {![dict exists $stacks "$net_name $xc $y"]} {
            incr missing_stacks
            continue
        }
        incr added_cuts [rail_via_rows $swire $crossing $i $xc $y1 $y2]
    }
}
puts "rail Via1 arrays: $added_cuts cuts added; Via2 to TopVia1 stacks on the other net's rails: $added_stacks; rails without a stack: $missing_stacks"
if {$added_cuts == 0 || $added_stacks == 0} {
    error "no rail via array drawn"
}

# STRAP END STACKS
# Drawn before routing, each stands half way between its rails.
set stacks [rail_stacks]
set templates [upper_stack_templates $stacks]
set inside [expr {round(0.2 * [$block getDbUnitsPerMicron])}]
set end_stacks 0
foreach place [strap_end_places $strap_list $rails $::env(STRAP_END_GAPS)] {
    lassign $place net_name swire xc y low high
    if {$y - $inside < $low || $y + $inside > $high} continue
    if {[dict exists $stacks "$net_name $xc $y"] || ![dict exists $templates "$net_name $xc"]} continue
    draw_stack $stacks $templates $net_name $swire $xc $y
    incr end_stacks
}
puts "strap end stacks: $end_stacks"
if {$end_stacks == 0} {
    error "no strap end stack drawn"
}

write_db $::env(RESULTS_DIR)/4_pdn.odb
