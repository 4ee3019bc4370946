source $::env(FLOW_DIR)/libraries.tcl
set final $::env(FINAL_DIR)
read_db $final/nowra_qp.odb
set mode $::env(MODE)

# A warning while reading means that some constraint fell on nothing.
tee -variable sdc_log -quiet [list read_sdc $::env(FLOW_DIR)/constraints/$mode.sdc]
if {[regexp {WARNING|ERROR} $sdc_log]} {
    puts $sdc_log
    error "the $mode constraints do not read cleanly on the final netlist"
}
write_sdc -no_timestamp $final/nowra_qp_$mode.sdc
