# Instance paths of every copy of a module in the hierarchical netlist. The
# netlist's module names carry the RTL module's name before the first '$'.
proc module_paths {netlist type} {
    set file [open $netlist]
    set text [read $file]
    close $file

    set children [dict create]
    set module ""
    foreach line [split $text "\n"] {
        if {[regexp {^module \\?([^ (]+)} $line -> name]} {
            set module $name
            dict set children $module {}
        } elseif {[regexp {^  \\?([^ ]+) +\\?([^ ]+) \($} $line -> child instance]} {
            dict lappend children $module [list $child [string map {\\ ""} $instance]]
        }
    }

    set found {}
    set pending [list [list $::env(DESIGN_NAME) ""]]
    while {[llength $pending]} {
        set pending [lassign $pending next]
        lassign $next module path
        if {[lindex [split $module \$] 0] eq $type} {
            lappend found $path
        }
        foreach entry [dict get $children $module] {
            lassign $entry child instance
            if {[dict exists $children $child]} {
                lappend pending [list $child [string trimleft $path/$instance /]]
            }
        }
    }
    return $found
}

# The macro inside a unit, such as u_qeven, whatever the wrapper calls it.
proc macro_named {block unit} {
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock] && [string match */$unit/* /[$inst getName]]} {
            return $inst
        }
    }
    error "no macro under $unit"
}

proc macro_size {block unit} {
    set master [[macro_named $block $unit] getMaster]
    set dbu [$block getDbUnitsPerMicron]
    return [list [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}]]
}

# Single-fanout rebuffer cells next to another one, as setup repair strings
# them. remove_buffers with no names would take every buffer, the clock
# tree too, so an empty list removes nothing.
proc remove_rebuffer_chains {block} {
    set chain {}
    foreach inst [$block getInsts] {
        if {![is_rebuffer $inst]} continue
        set input [[$inst findITerm A] getNet]
        set output [[$inst findITerm X] getNet]
        if {$input eq "NULL" || $output eq "NULL"} continue
        set loads {}
        foreach iterm [$output getITerms] {
            if {![$iterm isOutputSignal]} {
                lappend loads $iterm
            }
        }
        if {[llength $loads] != 1} continue
        set driver [$input getFirstOutput]
        if {($driver ne "NULL" && [is_rebuffer [$driver getInst]]) || [is_rebuffer [[lindex $loads 0] getInst]]} {
            lappend chain [$inst getName]
        }
    }
    puts "rebuffer chain cells removed: [llength $chain]"
    if {[llength $chain]} {
        remove_buffers {*}$chain
    }
}

proc is_rebuffer {inst} {
    return [string match rebuffer* [lindex [split [$inst getName] /] end]]
}

# Legalizes with the padding in force and, where a cell then finds no site
# (a bank's channel rows, runs r09 and p), again without it.
proc legalize_rows {} {
    if {[catch {detailed_placement} message]} {
        puts "cells do not fit with padding ($message), legalized without it"
        set_placement_padding -global -left 0 -right 0
        detailed_placement
    }
}

# Buffers inserted into a module take its path in their name.
proc leaf_name {name} {
    return [lindex [split $name /] end]
}

# A bank clock gate alone drove the clock pins of both ports, their BIST
# clocks and antenna cells, about 200 fF, and its 1.7 ns slew raised the
# bank's hold time to 2.3 ns at slow (run r11). Each gate output gets a
# buffer next to its loads, unless it drives one already.
proc buffer_bank_clocks {block} {
    set dbu [$block getDbUnitsPerMicron]
    set count 0
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne $::env(CLOCK_GATE_CELL)} continue
        set net [[$inst findITerm GCLK] getNet]
        set pins {}
        set sum_x 0
        set sum_y 0
        set buffered 0
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            if {[string match bank_clock_* [leaf_name [[$iterm getInst] getName]]]} {
                set buffered 1
            }
            lappend pins [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
            set box [$iterm getBBox]
            incr sum_x [expr {([$box xMin] + [$box xMax]) / 2}]
            incr sum_y [expr {([$box yMin] + [$box yMax]) / 2}]
        }
        if {$buffered} continue
        set location [list [expr {double($sum_x) / [llength $pins] / $dbu}] [expr {double($sum_y) / [llength $pins] / $dbu}]]
        insert_buffer -buffer_cell $::env(CTS_ROOT_BUFFER) -net [get_nets [$net getName]] -load_pins $pins \
            -location $location -buffer_name bank_clock_$count -net_name bank_clock_net_$count
        incr count
    }
    puts "bank clock buffers: $count"
}
