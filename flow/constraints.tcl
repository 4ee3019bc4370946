# FLOW CONSTRAINTS
# The functional constraints hold scan_en and test_mode low. The flow frees
# them, so that the scan enable gets buffered and shift paths get repaired.
read_sdc $::env(SDC_FILE)
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports test_mode]

# LINK OUTPUT HOLD
# With both corners loaded, tx_clk takes the slow corner's latency at the
# fast one too, so hold repair saw the link outputs about 10 ns short and
# strung 20 delay cells on each (run r08), which then failed setup by 10 ns.
# Sign-off times them one corner at a time, where the registers' deeper
# tree already holds them, so repair leaves them out.
set_false_path -hold -to [get_ports {tx_data[*] tx_valid}]
