source $::env(FLOW_DIR)/libraries.tcl
set final $::env(FINAL_DIR)
read_db $final/nowra_qp.odb

# FUNCTIONAL CONSTRAINTS
# The written copy is read, so that a hand-off SDC that no longer loads
# stops the step.
tee -variable sdc_log -quiet [list read_sdc $final/nowra_qp_func.sdc]
if {[regexp {WARNING|ERROR} $sdc_log]} {
    puts $sdc_log
    error "nowra_qp_func.sdc does not read cleanly on the final netlist"
}

# PARASITICS
read_spef $final/nowra_qp_$corner.spef
report_parasitic_annotation

# MODEL
# The forwarded clock is dropped first. Defined on the tx_clk port, it
# became that pin's own related pin, and the rx_clk to tx_clk arcs were lost.
delete_generated_clock [get_clocks tx_clk]
set_propagated_clock [all_clocks]
write_timing_model -library_name nowra_qp_$corner -cell_name nowra_qp $final/nowra_qp_$corner.lib
