set database $::env(CLOCK_DATABASE)
set spef [expr {[info exists ::env(CLOCK_SPEF)] ? $::env(CLOCK_SPEF) : ""}]
set diode_cell [expr {[info exists ::env(DIODE_CELL)] ? $::env(DIODE_CELL) : "sg13g2_antennanp"}]
set insertion_limit 3.5
set skew_limit 0.7
set fanout_limit 8
set failures {}

# SLOW CORNER
set ::env(CORNER) slow
unset -nocomplain ::env(CORNERS)
source $::env(FLOW_DIR)/libraries.tcl
read_db $database
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

# PARASITICS
if {$spef ne ""} {
    set file [open $spef]
    set divider /
    while {[gets $file line] >= 0} {
        if {[regexp {^\*DIVIDER\s+(\S)} $line -> divider]} break
    }
    close $file
    sta::set_path_divider $divider
    read_spef $spef
    set parasitics "read from $spef"
    tee -variable annotation -quiet {report_parasitic_annotation -report_unannotated}
} else {
    source $::env(PLATFORM_DIR)/setRC.tcl
    if {[catch {estimate_parasitics -global_routing} message]} {
        estimate_parasitics -placement
        set parasitics "estimated from placement, since no global route could be used ($message)"
    } else {
        set parasitics "estimated from global routing"
    }
}
puts "parasitics $parasitics"
sta::worst_slack_cmd max

foreach clock [all_clocks] {
    if {![$clock is_propagated]} {
        lappend failures "[get_name $clock] is not propagated"
    }
}

# CLOCK NETWORK
# Walk from every clock source through wires and through enabled cell arcs
# whose output still carries a clock. Every driver's net is counted on the
# way. A load where the walk stops is a sink when its cell launches or
# checks from it.
proc counts_as_load {pin} {
    if {[$pin is_top_level_port]} {
        return 1
    }
    set instance [$pin instance]
    if {[$instance liberty_cell] eq "NULL"} {
        return 0
    }
    return [expr {[get_property $instance ref_name] ne $::diode_cell}]
}

proc in_pad_ring {pin} {
    if {[$pin is_top_level_port]} {
        return 1
    }
    set type [[[sta::sta_to_db_inst [$pin instance]] getMaster] getType]
    return [expr {[string match PAD* $type] || $type eq "COVER"}]
}

set pending {}
foreach clock [all_clocks] {
    lappend pending {*}[get_property $clock sources]
}
array set seen {}
set sinks {}
set strays {}
set nets {}
while {[llength $pending]} {
    set pending [lassign $pending pin]
    set name [get_full_name $pin]
    if {[info exists seen($name)]} continue
    set seen($name) 1

    set loads 0
    set passes 0
    set clocked 0
    set ring [in_pad_ring $pin]
    foreach vertex [$pin vertices] {
        set edges [$vertex out_edge_iterator]
        while {[$edges has_next]} {
            set edge [$edges next]
            if {[$edge is_disabled_constraint] || [$edge is_disabled_constant]} continue
            set role [$edge role]
            set target [$edge to_pin]
            if {$role eq "wire"} {
                if {[counts_as_load $target]} {
                    incr loads
                }
                set ring [expr {$ring && [in_pad_ring $target]}]
                lappend pending $target
            } elseif {$role in {setup hold width period recovery removal "Reg Clk to Q" "Latch En to Q"}} {
                set clocked 1
            } elseif {[sta::is_clock $target]} {
                incr passes
                lappend pending $target
            }
        }
        $edges finish
    }

    if {$loads} {
        lappend nets [list $loads $name]
        set pad_ring($name) $ring
    }
    if {[$pin is_load] && !$passes} {
        if {$clocked} {
            lappend sinks $pin
        } elseif {[counts_as_load $pin]} {
            lappend strays $name
        }
    }
}

set nets [lsort -integer -decreasing -index 0 $nets]
set crowded {}
foreach entry $nets {
    if {[lindex $entry 0] > $fanout_limit} {
        lappend crowded $entry
    }
}
puts [format "clock nets %d, largest fanout %d (driver %s)" [llength $nets] {*}[lindex $nets 0]]
if {[llength $crowded]} {
    puts "[llength $crowded] clock nets drive more than $fanout_limit loads, so the tree is missing or incomplete:"
    foreach entry [lrange $crowded 0 9] {
        puts [format "  %6d loads  %s" {*}$entry]
    }
    lappend failures "[llength $crowded] clock nets above a fanout of $fanout_limit"
}

# A net that the SPEF misses would be timed with no wire at all. Nets
# between ports, bond pads and pad cells join by abutment and have none.
if {$spef ne ""} {
    set drivers {}
    foreach entry $nets {
        if {!$pad_ring([lindex $entry 1])} {
            dict set drivers [lindex $entry 1] 1
        }
    }
    set bare {}
    foreach line [split $annotation "\n"] {
        set name [string trim $line]
        if {[dict exists $drivers $name]} {
            lappend bare $name
        }
    }
    if {[llength $bare]} {
        puts "[llength $bare] clock nets have no parasitics in the SPEF: [lrange $bare 0 4]"
        lappend failures "[llength $bare] clock nets without parasitics"
    }
}
if {[llength $strays]} {
    puts "clock stops at [llength $strays] loads that are neither sinks nor tree cells: [lrange $strays 0 4]"
}

# SINK ARRIVALS
# Every flop and macro clock pin of the kit is active on its rising input,
# so the latency is the rise arrival less the time of the source edge that
# caused it. Both figures use the late arrival, derated as the SDC sets.
proc arrivals {pin side} {
    set found {}
    set paths [[lindex [$pin vertices] 0] path_iterator rise $side]
    while {[$paths has_next]} {
        set path [$paths next]
        if {![regexp {^\S+ \S+ \S+ (\S+) ([v^]) \(clock (prop|ideal)\)} [$path tag] -> clock mark kind]} continue
        if {$kind eq "ideal"} {
            dict set ::ideal $clock 1
        }
        set edge [expr {$mark eq "^" ? "rise" : "fall"}]
        set latency [expr {([$path arrival] - [[sta::find_clock $clock] time $edge]) * 1e9}]
        if {![dict exists $found $clock] || [tcl::mathfunc::$side $latency [dict get $found $clock]] != [dict get $found $clock]} {
            dict set found $clock $latency
        }
    }
    $paths finish
    return $found
}

set ideal {}
set late {}
set early {}
set sink_names {}
set unclocked {}
foreach pin $sinks {
    set name [get_full_name $pin]
    dict set sink_names $name 1
    set found [arrivals $pin max]
    if {![dict size $found]} {
        lappend unclocked $name
        continue
    }
    dict for {clock latency} $found {
        dict lappend late $clock [list $latency $name]
    }
    dict for {clock latency} [arrivals $pin min] {
        dict lappend early $clock [list $latency $name]
    }
}

foreach clock [dict keys $ideal] {
    lappend failures "$clock arrives ideal at some sinks"
}

# Every register clock pin must be a sink that some clock reaches.
set missing {}
foreach pin [all_registers -clock_pins] {
    set name [get_full_name $pin]
    if {![dict exists $sink_names $name]} {
        lappend missing $name
    }
}
set missing [concat $missing $unclocked]
if {[llength $missing]} {
    puts "[llength $missing] register or macro clock pins get no clock: [lrange $missing 0 4]"
    lappend failures "[llength $missing] clock pins without a clock"
}

# SRAM CLOCK PINS
set block [ord::get_db_block]
set macro_pins {}
foreach instance [$block getInsts] {
    set master [$instance getMaster]
    if {![$master isBlock]} continue
    foreach term [$master getMTerms] {
        if {[$term getName] in {A_CLK B_CLK}} {
            lappend macro_pins [$instance getName]|[$term getName]
        }
    }
}
# The timer names a pin with the divider of the SPEF it read, so both
# sides are compared with '/' alone.
set clk_sinks {}
if {[dict exists $late clk]} {
    foreach entry [dict get $late clk] {
        dict set clk_sinks [string map {| /} [lindex $entry 1]] [lindex $entry 0]
    }
}
set macro_latencies {}
foreach name $macro_pins {
    set key [string map {| /} $name]
    if {[dict exists $clk_sinks $key]} {
        lappend macro_latencies [list [dict get $clk_sinks $key] $name]
    } else {
        lappend failures "$name is not clocked by clk"
    }
}
puts "SRAM A_CLK and B_CLK pins [llength $macro_pins], on clk [llength $macro_latencies]"
foreach entry [lsort -real -index 0 $macro_latencies] {
    puts [format "  %6.3f ns  %s" {*}$entry]
}

# FIGURES
set clk_figure "clk insertion unmeasured"
foreach clock {clk rx_clk tck} {
    if {![dict exists $late $clock]} {
        puts "clock $clock reaches no sink"
        if {$clock eq "clk"} {
            lappend failures "clk reaches no sink"
        }
        continue
    }
    set ranked [lsort -real -index 0 [dict get $late $clock]]
    set earliest [lindex $ranked 0 0]
    set latest [lindex $ranked end 0]
    set insertion $latest
    set skew [expr {$latest - $earliest}]
    set early_min [lindex [lsort -real -index 0 [dict get $early $clock]] 0 0]
    set macros [llength [lsearch -all -glob -index 1 $ranked */*_CLK]]
    puts ""
    puts [format "clock %s: %d sinks (%d on macros), insertion %.3f ns, skew %.3f ns, earliest %.3f ns late and %.3f ns early" \
        $clock [llength $ranked] $macros $insertion $skew $earliest $early_min]
    puts "  latest sinks"
    foreach entry [lreverse [lrange $ranked end-4 end]] {
        puts [format "    %6.3f ns  %s" {*}$entry]
    }
    puts "  earliest sinks"
    foreach entry [lrange $ranked 0 4] {
        puts [format "    %6.3f ns  %s" {*}$entry]
    }
    if {$clock eq "clk"} {
        set clk_figure [format "clk insertion %.3f ns skew %.3f ns" $insertion $skew]
        if {$insertion > $insertion_limit} {
            lappend failures [format "clk insertion %.3f ns above %.1f ns" $insertion $insertion_limit]
        }
        if {$skew > $skew_limit} {
            lappend failures [format "clk skew %.3f ns above %.1f ns" $skew $skew_limit]
        }
    }
}

# VERDICT
puts ""
foreach failure [lsort -unique $failures] {
    puts "miss: $failure"
}
if {[llength $failures]} {
    puts "FAIL clock_tree $clk_figure"
    exit 1
}
puts "PASS clock_tree $clk_figure"
