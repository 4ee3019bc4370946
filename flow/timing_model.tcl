source $::env(FLOW_DIR)/libraries.tcl
set final $::env(FINAL_DIR)
read_db $final/nowra_qp.odb

# FUNCTIONAL CONSTRAINTS
# The written copy is read, so that a hand-off SDC that no longer loads
# stops the step. Its board driving cells are left out, because
# write_timing_model would count them into every arc of the model.
set file [open $final/nowra_qp_func.sdc]
set lines [lsearch -all -inline -not -glob [split [read $file] \n] {set_driving_cell *}]
close $file
set channel [file tempfile model_sdc nowra_qp_func.sdc]
puts $channel [join $lines \n]
close $channel
tee -variable sdc_log -quiet [list read_sdc $model_sdc]
file delete $model_sdc
if {[regexp {WARNING|ERROR} $sdc_log]} {
    puts $sdc_log
    error "nowra_qp_func.sdc does not read cleanly on the final netlist"
}

# PARASITICS
read_spef $final/nowra_qp_$corner.spef
report_parasitic_annotation

# MODEL
# The forwarded clock is dropped first. Left on the tx_clk port, it becomes
# that pin's own related pin and the arcs from rx_clk are lost.
delete_generated_clock [get_clocks tx_clk]
set_propagated_clock [all_clocks]
set model $final/nowra_qp_$corner.lib
write_timing_model -library_name nowra_qp_$corner -cell_name nowra_qp $model

# FORWARDED CLOCK ARC
# tx_clk comes out as data launched by both edges of rx_clk, and the fall
# after a rising edge and the rise after a falling edge match no path. The
# two arcs are merged into one positive-unate arc with the rise of the first
# and the fall of the second, through which a user can generate tx_clk again.
set file [open $model]
set text [read $file]
close $file
if {![regexp -indices {\n    pin\("tx_clk"\) \{\n.*?\n    \}\n} $text span]} {
    error "no tx_clk pin in $model"
}
set pin [string range $text {*}$span]
set rising_at [string first "timing_type : rising_edge;" $pin]
set falling_at [string first "timing_type : falling_edge;" $pin]
if {$rising_at < 0 || $falling_at < $rising_at} {
    error "tx_clk in $model has no rising_edge arc before a falling_edge arc"
}
set edges [list rising [string range $pin $rising_at $falling_at] falling [string range $pin $falling_at end]]
set tables ""
foreach {edge table} {rising cell_rise rising rise_transition falling cell_fall falling fall_transition} {
    if {![regexp [string map [list TABLE $table] {TABLE\([^)]*\) \{[^\}]*\}}] [dict get $edges $edge] found]} {
        error "tx_clk in $model has no $table after the $edge edge"
    }
    append tables "        $found\n"
}
set head [string range $pin 0 [string first "      timing() \{" $pin]-1]
set merged "$head      timing() \{\n        related_pin : \"rx_clk\";\n        timing_sense : positive_unate;\n"
append merged "        timing_type : combinational;\n$tables      \}\n    \}\n"
set file [open $model w]
puts -nonewline $file [string replace $text {*}$span $merged]
close $file
