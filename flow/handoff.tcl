source $::env(FLOW_DIR)/libraries.tcl
set final $::env(FINAL_DIR)
read_db $final/nowra_qp.odb

# ABSTRACT
write_abstract_lef -bloat_occupied_layers $final/nowra_qp.lef

# PARASITICS
# adjust_rc scales the values as extracted, not the last adjusted ones.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
foreach {corner scale} $::env(SPEF_CAP_SCALE) {
    adjust_rc -cc_factor $scale -gndc_factor $scale
    write_spef $final/nowra_qp_$corner.spef
}
