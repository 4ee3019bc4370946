source $::env(FLOW_DIR)/libraries.tcl
source $::env(FLOW_DIR)/queries.tcl
read_verilog $::env(NETLIST)
link_design $::env(DESIGN_NAME)
read_sdc $::env(SDC_FILE)
source $::env(FLOW_DIR)/wire_rc.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# ABC BUFFERS
# Only buffers that ABC named are taken out. remove_buffers with an empty or
# unmatched list strips every buffer in the design, so the instances are
# handed over as objects.
set abc_buffers {}
foreach cell [get_cells *] {
    if {[string match sg13g2_buf_* [get_property $cell ref_name]] && [string match _* [lindex [split [get_full_name $cell] /] end]]} {
        lappend abc_buffers $cell
    }
}
puts "ABC buffers: [llength $abc_buffers]"
if {[llength $abc_buffers]} {
    rsz::remove_buffers_cmd $abc_buffers
}

# DIE AND CORE
set core_side $::env(CORE_SIDE)
set core_low $::env(CORE_PAD_GAP)
set core_high [expr {$core_low + $core_side}]
set die_side [expr {$core_high + $::env(CORE_PAD_GAP)}]
initialize_floorplan -die_area "0 0 $die_side $die_side" \
    -core_area "$core_low $core_low $core_high $core_high" -site $::env(PLACE_SITE)
source $::env(FLOW_DIR)/tracks.tcl

# Rows snap the core to the site grid, so the macros count from the core as built.
set core [$block getCoreArea]
set core_x [expr {double([$core xMin]) / $dbu}]
set core_y [expr {double([$core yMin]) / $dbu}]
set core_width [expr {double([$core dx]) / $dbu}]
set core_height [expr {double([$core dy]) / $dbu}]

# PAD RING
proc pad_of_port {block port} {
    set bterm [$block findBTerm $port]
    if {$bterm eq "NULL"} {
        error "no port $port"
    }
    foreach iterm [[$bterm getNet] getITerms] {
        if {[[[$iterm getInst] getMaster] isPad]} {
            return [[$iterm getInst] getName]
        }
    }
    error "port $port reaches no pad"
}

# Supply pads are found by master, and their side by the edge named in the instance.
foreach kind {Vdd Vss IOVdd IOVss} {
    foreach side {west east north south} {
        set supply($kind,$side) {}
    }
}
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getInsts]] {
    if {![regexp {^sg13g2_IOPad(Vdd|Vss|IOVdd|IOVss)$} [[$inst getMaster] getName] -> kind]} continue
    if {![regexp {_(west|east|north|south)\d*$} [$inst getName] -> side]} {
        error "supply pad [$inst getName] names no edge"
    }
    lappend supply($kind,$side) [$inst getName]
}

set rx_group {}
foreach port {rx_data[0] rx_data[1] rx_data[2] rx_data[3] rx_data[4] rx_clk rx_data[5] rx_data[6] rx_data[7] rx_valid} {
    lappend rx_group [pad_of_port $block $port]
}
set tx_group {}
foreach port {tx_data[0] tx_data[1] tx_data[2] tx_data[3] tx_data[4] tx_clk tx_data[5] tx_data[6] tx_data[7] tx_valid} {
    lappend tx_group [pad_of_port $block $port]
}
set test_group {}
foreach port {rst_n trst_n tck tms tdi tdo test_mode scan_en status_busy status_error} {
    lappend test_group [pad_of_port $block $port]
}

# West and east run bottom to top, north and south left to right. Each link
# clock sits in the middle of its edge, between the two supply pairs.
set west_pads [concat $supply(IOVdd,west) $supply(Vdd,west) $rx_group $supply(Vss,west) $supply(IOVss,west)]
set east_pads [concat $supply(IOVdd,east) $supply(Vdd,east) $tx_group $supply(Vss,east) $supply(IOVss,east)]
set south_pads [concat $supply(IOVdd,south) [lindex $supply(Vdd,south) 0] [lindex $supply(Vss,south) 0] \
    $test_group [lrange $supply(Vdd,south) 1 end] [lrange $supply(Vss,south) 1 end] $supply(IOVss,south)]
set north_supplies [concat $supply(IOVss,north) $supply(Vss,north) $supply(Vdd,north) $supply(IOVdd,north)]
set clock_pad [pad_of_port $block clk]

set pad_count [llength [concat $west_pads $east_pads $south_pads $north_supplies $clock_pad]]
set pad_total 0
foreach inst [$block getInsts] {
    if {[string match sg13g2_IOPad* [[$inst getMaster] getName]]} {
        incr pad_total
    }
}
if {$pad_count != $pad_total} {
    error "$pad_count of $pad_total pads have a place in the ring"
}

add_global_connection -net VDD -pin_pattern {^vdd$} -power
add_global_connection -net VSS -pin_pattern {^vss$} -ground
add_global_connection -net IOVDD -pin_pattern {^iovdd$} -power
add_global_connection -net IOVSS -pin_pattern {^iovss$} -ground

make_fake_io_site -name IOLibSite -width 1 -height $::env(IO_LENGTH)
make_fake_io_site -name IOLibCSite -width $::env(IO_LENGTH) -height $::env(IO_LENGTH)
make_io_sites -horizontal_site IOLibSite -vertical_site IOLibSite -corner_site IOLibCSite \
    -offset [expr {$::env(IO_BONDPAD_SIZE) + $::env(IO_SEALRING_OFFSET)}]

place_pads -row IO_WEST {*}$west_pads
place_pads -row IO_EAST {*}$east_pads
place_pads -row IO_SOUTH {*}$south_pads

# The north edge carries only the core clock and one supply set. The clock
# pad goes next to the northeast corner, the supplies in the middle.
set row_length [expr {$die_side - 2 * ($::env(IO_BONDPAD_SIZE) + $::env(IO_SEALRING_OFFSET) + $::env(IO_LENGTH))}]
set supply_start [expr {($row_length - [llength $north_supplies] * 2 * $::env(IO_WIDTH)) / 2}]
foreach pad $north_supplies {
    place_pad -row IO_NORTH -location [expr {$supply_start + $::env(IO_WIDTH) / 2.0}] $pad
    set supply_start [expr {$supply_start + 2 * $::env(IO_WIDTH)}]
}
place_pad -row IO_NORTH -location [expr {$row_length - 2 * $::env(IO_WIDTH)}] $clock_pad

place_corners sg13g2_Corner
foreach row {IO_NORTH IO_EAST IO_SOUTH IO_WEST} {
    place_io_fill -row $row {*}$::env(IO_FILLER_CELLS)
}
connect_by_abutment
place_bondpad -bond $::env(IO_BONDPAD_NAME) [concat $west_pads $east_pads $south_pads $north_supplies $clock_pad] \
    -offset "5.0 -$::env(IO_BONDPAD_SIZE)"
remove_io_rows

# MACROS
# Macros land on the site grid and on row boundaries, rounded towards the
# core's lower left so that none can stick out at the top or right.
set site [[lindex [$block getRows] 0] getSite]
set site_width [expr {double([$site getWidth]) / $dbu}]
set row_height [expr {double([$site getHeight]) / $dbu}]
proc place_unit {block unit x y orientation} {
    upvar site_width site_width row_height row_height core_x core_x core_y core_y
    set inst [macro_named $block $unit]
    set x [expr {$core_x + $site_width * floor($x / $site_width)}]
    set y [expr {$core_y + $row_height * floor($y / $row_height)}]
    place_macro -macro_name [$inst getName] -location "$x $y" -orientation $orientation -exact
    $inst setPlacementStatus FIRM
}

# Signal pins lie on the bottom edge in R0 and on the top edge in MX. Each
# bank has a channel of its own in front of its pins, with the back of the
# next bank or the free core across it: a face-to-face pair sent about 360
# nets through one 80 um mouth, which has about 260 tracks (run r06).
set channel $::env(MACRO_CHANNEL)
lassign [macro_size $block u_qeven] two_port_width two_port_height
lassign [macro_size $block u_amat0] single_port_width single_port_height
lassign [macro_size $block u_bounds] bounds_width bounds_height
lassign [macro_size $block u_linv] linv_width linv_height
lassign [macro_size $block u_vec] vec_width vec_height

# J banks and L^-1, northwest, pins down, channels open to the east
place_unit $block u_qeven 0 [expr {$core_height - $two_port_height}] R0
place_unit $block u_qodd 0 [expr {$core_height - 2 * $two_port_height - $channel}] R0
set linv_y [expr {$core_height - 2 * $two_port_height - 2 * $channel - $linv_height}]
place_unit $block u_linv 0 $linv_y R0

# R banks, southwest, pins up
place_unit $block u_rodd 0 0 MX
place_unit $block u_reven 0 [expr {$two_port_height + $channel}] MX

# Bounds bank along the south edge under the southeast A banks, pins up
# into a channel of its own that opens west. At mid-height it cut the east
# half in two, and north-south routes crossed it.
set east_column [expr {$core_width - $single_port_width}]
place_unit $block u_bounds [expr {$core_width - $bounds_width}] 0 MX
set bounds_top [expr {$bounds_height + $channel}]

# A banks, northeast pins down and southeast pins up, channels open to the
# west. The vector bank closes the northeast stack, facing the free core.
# Above the R banks it closed u_reven's channel, and routes crossed it
# (run r06).
place_unit $block u_amat0 $east_column [expr {$core_height - $single_port_height}] R0
place_unit $block u_amat1 $east_column [expr {$core_height - 2 * $single_port_height - $channel}] R0
set vec_y [expr {$core_height - 2 * $single_port_height - 2 * $channel - $vec_height}]
place_unit $block u_vec [expr {$core_width - $vec_width}] $vec_y R0
place_unit $block u_amat2 $east_column [expr {$bounds_top + $single_port_height + $channel}] MX
place_unit $block u_amat3 $east_column $bounds_top MX

# ROWS
set halo $::env(MACRO_HALO)
cut_rows -halo_width_x $halo -halo_width_y $halo

# Blockages at the channel mouths keep the placer from packing them with
# unrelated logic, so that the routes out of each channel keep room. The
# placer leaves a blockage empty whatever its max density, so they stay small.
proc channel_mouth {block x1 y1 x2 y2} {
    set dbu [$block getDbUnitsPerMicron]
    upvar core_x core_x core_y core_y
    odb::dbBlockage_create $block \
        [expr {round(($core_x + $x1) * $dbu)}] [expr {round(($core_y + $y1) * $dbu)}] \
        [expr {round(($core_x + $x2) * $dbu)}] [expr {round(($core_y + $y2) * $dbu)}]
}
set mouth $::env(CHANNEL_MOUTH)
foreach bottom [list [expr {$core_height - $two_port_height - $channel}] [expr {$core_height - 2 * $two_port_height - 2 * $channel}] \
                     $two_port_height] {
    channel_mouth $block $two_port_width $bottom [expr {$two_port_width + $mouth}] [expr {$bottom + $channel}]
}
foreach bottom [list [expr {$core_height - $single_port_height - $channel}] [expr {$core_height - 2 * $single_port_height - 2 * $channel}] \
                     [expr {$bounds_top + $single_port_height}]] {
    channel_mouth $block [expr {$east_column - $mouth}] $bottom $east_column [expr {$bottom + $channel}]
}

# Where a channel lies between a bank's pins and the back of the next bank,
# only the rows along the pins stay open, for the pin registers, hold delay
# cells and antenna cells. The placer had filled the rest with address and
# angle-unit logic, and 380 nets of it left through a mouth with about 260
# tracks (run r07).
set keep $::env(CHANNEL_PIN_ROWS)
set dbu [$block getDbUnitsPerMicron]
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}
foreach inst $macros {
    set box [$inst getBBox]
    set pins_down [expr {[$inst getOrient] eq "R0"}]
    foreach other $macros {
        if {$other eq $inst} continue
        set across [$other getBBox]
        set x1 [expr {max([$box xMin], [$across xMin])}]
        set x2 [expr {min([$box xMax], [$across xMax])}]
        if {$x2 <= $x1} continue
        if {$pins_down} {
            set gap [expr {[$box yMin] - [$across yMax]}]
            set y1 [expr {[$across yMax] + round($halo * $dbu)}]
            set y2 [expr {[$box yMin] - round(($halo + $keep) * $dbu)}]
        } else {
            set gap [expr {[$across yMin] - [$box yMax]}]
            set y1 [expr {[$box yMax] + round(($halo + $keep) * $dbu)}]
            set y2 [expr {[$across yMin] - round($halo * $dbu)}]
        }
        if {$gap <= 0 || $gap > round(($channel + 2 * $row_height) * $dbu) || $y2 <= $y1} continue
        odb::dbBlockage_create $block $x1 $y1 $x2 $y2
        puts [format "channel of %s: rows blocked over %.0f x %.0f um" [$inst getName] \
            [expr {($x2 - $x1) / double($dbu)}] [expr {($y2 - $y1) / double($dbu)}]]
    }
}

write_db $::env(RESULTS_DIR)/2_floorplan.odb
