# WIRE PARASITICS
# The sign-off extraction of run r09 held 1.30 times the wire capacitance
# that the platform's values give for the same routed lengths at the slow
# corner (1.16 at typical), and long nets on small drivers then missed by
# 3 ns more than repair had seen. The layer capacitances are raised by
# that factor, so that repair works on the slow corner's wires.
source $::env(PLATFORM_DIR)/setRC.tcl
set rc_file [open $::env(PLATFORM_DIR)/setRC.tcl]
foreach line [split [read $rc_file] \n] {
    if {[regexp {^set_layer_rc -layer (\S+) -resistance (\S+) -capacitance (\S+)} $line -> layer resistance capacitance]} {
        set_layer_rc -layer $layer -resistance $resistance -capacitance [expr {$capacitance * $::env(WIRE_CAP_SCALE)}]
    }
}
close $rc_file
