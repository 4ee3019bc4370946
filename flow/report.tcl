source $::env(FLOW_DIR)/libraries.tcl
read_db $::env(RESULTS_DIR)/6_stitched.odb
source $::env(FLOW_DIR)/wire_rc.tcl

# CONGESTION
# Clock nets are left out of the estimate: the tree will replace each of
# them, and with them left in the router stopped with GRT-0228.
set block [ord::get_db_block]
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getName] in {CLK A_CLK B_CLK A_BIST_CLK B_BIST_CLK} && [$iterm getNet] ne "NULL"} {
            [$iterm getNet] setSpecial
        }
    }
}
# Lower layers lose more capacity, because pin access crowds Metal2 and Metal3.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment Metal2 0.4
set_global_routing_layer_adjustment Metal3 0.3
set_global_routing_layer_adjustment Metal4-$::env(MAX_ROUTING_LAYER) 0.1
# The router writes the report only where it leaves overflow, so an empty
# one stands for a clean route.
file delete $::env(REPORTS_DIR)/congestion.rpt
global_route -allow_congestion -congestion_iterations 10 -verbose \
    -congestion_report_file $::env(REPORTS_DIR)/congestion.rpt
if {![file exists $::env(REPORTS_DIR)/congestion.rpt]} {
    close [open $::env(REPORTS_DIR)/congestion.rpt w]
}
