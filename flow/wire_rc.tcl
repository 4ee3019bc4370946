# WIRE PARASITICS
# The sign-off extraction of run r09 held 1.30 times the wire capacitance
# that the platform's values give for the same routed lengths at the slow
# corner (1.16 at typical), and long nets on small drivers then missed by
# 3 ns more than repair had seen. The layer capacitances are raised by
# that factor, so that repair works on the slow corner's wires. The
# placement estimate's own values are raised too: left as they were, the
# placement stages saw a TNS of -263 ns where global routing then read
# -2,698 ns (run r11).
source $::env(PLATFORM_DIR)/setRC.tcl
set rc_file [open $::env(PLATFORM_DIR)/setRC.tcl]
foreach line [split [read $rc_file] \n] {
    if {[regexp {^set_layer_rc -layer (\S+) -resistance (\S+) -capacitance (\S+)} $line -> layer resistance capacitance]} {
        set_layer_rc -layer $layer -resistance $resistance -capacitance [expr {$capacitance * $::env(WIRE_CAP_SCALE)}]
    }
    if {[regexp {^set_wire_rc -(signal|clock) -resistance (\S+) -capacitance (\S+)} $line -> kind resistance capacitance]} {
        set_wire_rc -$kind -resistance $resistance -capacitance [expr {$capacitance * $::env(WIRE_CAP_SCALE)}]
    }
}
close $rc_file
