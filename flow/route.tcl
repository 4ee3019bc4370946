source $::env(FLOW_DIR)/libraries.tcl
read_db $::env(RESULTS_DIR)/8_grt.odb

# DETAILED ROUTE
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(MIN_CLOCK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
detailed_route -output_drc $::env(REPORTS_DIR)/route_drc.rpt -output_maze $::env(RESULTS_DIR)/maze.log \
    -droute_end_iter $::env(ROUTE_ITERATIONS) -drc_report_iter_step 5 -verbose 1

# ANTENNAS
# Each repair reroutes the nets it touched, so it runs at most twice.
foreach round {1 2} {
    if {![check_antennas -report_file $::env(REPORTS_DIR)/antennas_$round.log]} break
    # The fill of the global-route stage takes every free site, so it is
    # lifted while diodes go in (DPL-0036 in run r07) and laid again after.
    remove_fillers
    repair_antennas $::env(DIODE_CELL) -iterations 3
    filler_placement $::env(FILL_CELLS)
    detailed_route -output_drc $::env(REPORTS_DIR)/route_drc.rpt \
        -droute_end_iter $::env(ROUTE_ITERATIONS) -verbose 1
}
check_antennas -report_file $::env(REPORTS_DIR)/antennas.log
global_connect

write_db $::env(RESULTS_DIR)/9_route.odb
