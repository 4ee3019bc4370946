source $::env(FLOW_DIR)/libraries.tcl
source $::env(FLOW_DIR)/queries.tcl
read_verilog $::env(NETLIST)
link_design $::env(DESIGN_NAME)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set halo $::env(MACRO_HALO)
set scan_twin [dict create {*}$::env(SCAN_CELL_MAP)]

# CELL AREA
set logic_area 0.0
set scan_growth 0.0
set flops 0
set macro_area 0.0
set macro_halo_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set width [expr {double([$master getWidth]) / $dbu}]
    set height [expr {double([$master getHeight]) / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $width * $height}]
        set macro_halo_area [expr {$macro_halo_area + ($width + 2 * $halo) * ($height + 2 * $halo)}]
        continue
    }
    if {![$master isCore]} continue
    # ABC buffers are removed at the floorplan, so they take no room here.
    if {[string match sg13g2_buf_* [$master getName]] && [string match _* [lindex [split [$inst getName] /] end]]} continue
    set logic_area [expr {$logic_area + $width * $height}]
    if {[dict exists $scan_twin [$master getName]]} {
        set twin [[ord::get_db] findMaster [dict get $scan_twin [$master getName]]]
        set scan_growth [expr {$scan_growth + double([$twin getWidth] * [$twin getHeight]) / $dbu / $dbu - $width * $height}]
        incr flops
    }
}

# CORE SIDE
set target [expr {$::env(CORE_UTILIZATION_TARGET) / 100.0}]
set cell_area [expr {($logic_area + $scan_growth) * $::env(CELL_AREA_GROWTH)}]
set exact_side [expr {sqrt($macro_halo_area + $cell_area / $target)}]

# The west column stacks the four factor banks, the L^-1 bank and their
# channels, the east column the A banks, the vector and bounds banks and
# theirs, and the widest band holds a factor bank beside an A bank with
# room for the lanes between them.
set channel $::env(MACRO_CHANNEL)
set island $::env(ISLAND_CHANNEL)
lassign [macro_size $block u_qeven] two_port_width two_port_height
lassign [macro_size $block u_amat0] single_port_width single_port_height
lassign [macro_size $block u_vec] vec_width vec_height
lassign [macro_size $block u_linv] linv_width linv_height
lassign [macro_size $block u_bounds] bounds_width bounds_height
set west [expr {4 * $two_port_height + 3 * $channel + $linv_height + 2 * $island}]
set east [expr {4 * $single_port_height + 4 * $channel + $vec_height + $bounds_height + 2 * $island}]
set column [expr {max($west, $east)}]
set band [expr {$two_port_width + $single_port_width + 4 * $island}]
set floor_side [expr {max($column, $band)}]
set side [expr {10.0 * ceil(max($exact_side, $floor_side) / 10.0)}]

puts [format "standard cells without ABC buffers  %12.0f um2" $logic_area]
puts [format "extra for scan, %6d flops           %12.0f um2" $flops $scan_growth]
puts [format "macros                              %12.0f um2" $macro_area]
puts [format "macros with %2d um halos              %12.0f um2" $halo $macro_halo_area]
puts [format "routed cells, %.2f times the above  %12.0f um2" $::env(CELL_AREA_GROWTH) $cell_area]
puts [format "core side for %.0f%% = sqrt(%.0f + %.0f / %.2f) = %.1f um" \
    $::env(CORE_UTILIZATION_TARGET) $macro_halo_area $cell_area $target $exact_side]
puts [format "core side for the macro plan = max(%.1f, %.1f) = %.1f um" $column $band $floor_side]

# FROZEN OUTLINE
# The outline was fixed at RTL freeze. A smaller netlist keeps it, and one
# that needs more room stops the flow.
if {[info exists ::env(FROZEN_CORE_SIDE)]} {
    if {$side > $::env(FROZEN_CORE_SIDE)} {
        error [format "core side %.0f um exceeds the frozen %.0f um" $side $::env(FROZEN_CORE_SIDE)]
    }
    puts [format "computed core side %.0f um, frozen at %.0f um" $side $::env(FROZEN_CORE_SIDE)]
    set side [expr {double($::env(FROZEN_CORE_SIDE))}]
}
puts [format "core side = %.0f um" $side]
puts [format "die side = %.0f + 2 x %s = %.0f um" $side $::env(CORE_PAD_GAP) [expr {$side + 2 * $::env(CORE_PAD_GAP)}]]

set out [open $::env(CORE_SIDE_FILE) w]
puts $out $side
close $out
