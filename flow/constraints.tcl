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

# LINK OUTPUT SETUP
# The same mix gives the forwarded strobe the fast corner's latency for
# setup. The link outputs then read -1.3 to -1.7 ns in the repair stages,
# where sign-off gives them 1.73 ns at slow, and setup repair of the ECO
# made almost no progress behind them as its worst endpoints (run r13).
# Their paths hold only the launch register, the scan output mux and the
# fixed delay cell, so repair leaves them out for setup too.
set_false_path -setup -to [get_ports {tx_data[*] tx_valid}]
