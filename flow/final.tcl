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
