# Synthesis: the flow's own script (scripts/synth.tcl of
# OpenROAD-flow-scripts), with its one technology mapping split in two.
# The modules that ABC_SPEED_MODULES names are mapped first, with the flow's
# speed script; the rest then with the script that ABC_AREA picks (the area
# script, which maps for delay on this kit). ABC reads only unmapped logic,
# so the second call leaves the first call's modules as they are.
#
# The named modules are the link's FIFOs, receiver and transmitter, the
# JTAG port, MBIST, and the result and packet units. Their longest paths
# are a fraction of the 7.14 ns period, and the speed script maps them in
# fewer cells: 2,228 fewer in all, with ABC's own longest path in each
# at most 1.87 ns after the speed script (runs/r38).
if {![info exists ::env(ABC_SPEED_MODULES)] || [llength $::env(ABC_SPEED_MODULES)] == 0} {
    error "flow/synth.tcl: ABC_SPEED_MODULES is not set"
}

proc abc {args} {
    set at [lsearch -exact $args -script]
    if {$at < 0} {
        error "flow/synth.tcl: the flow called abc without -script"
    }
    set speed [lreplace $args [expr {$at + 1}] [expr {$at + 1}] $::env(SCRIPTS_DIR)/abc_speed.script]
    set modules {}
    foreach name $::env(ABC_SPEED_MODULES) {
        # Each name must select a module of the design.
        yosys select -assert-min 1 "${name}\$*"
        lappend modules "${name}\$*"
    }
    puts "flow/synth.tcl: speed script for $modules"
    yosys abc {*}$speed {*}$modules
    yosys abc {*}$args
}

source $::env(SCRIPTS_DIR)/synth.tcl
