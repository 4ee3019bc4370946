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

write_db $::env(RESULTS_DIR)/4_pdn.odb
