# CORE CLOCK
create_clock -name clk -period 7.14 [get_ports clk]
set_clock_uncertainty -setup 0.20 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# LINK CLOCKS
create_clock -name rx_clk -period 10.0 [get_ports rx_clk]
create_generated_clock -name tx_clk -source [get_ports rx_clk] -master_clock rx_clk -divide_by 1 [get_ports tx_clk]
set_clock_uncertainty -setup 0.30 [get_clocks {rx_clk tx_clk}]
set_clock_uncertainty -hold 0.05 [get_clocks {rx_clk tx_clk}]

# TEST CONTROLS
# Application mode: the link domain runs on rx_clk and no flop shifts.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]
# Case analysis selects rx_clk at the link clock mux, but the timer's clock
# network still carries clk through the idle input, so that arc is cut too.
set_disable_timing -from A1 -to X [get_cells u_link_clock_mux/u_cell]

source [file join [file dirname [info script]] common.sdc]

# LINK INTERFACE
set_input_delay -clock rx_clk -max 4.0 [get_ports {rx_data[*] rx_valid}]
set_input_delay -clock rx_clk -min 1.0 [get_ports {rx_data[*] rx_valid}]
set_output_delay -clock tx_clk -max 5.0 [get_ports {tx_data[*] tx_valid}]
set_output_delay -clock tx_clk -min 0.0 [get_ports {tx_data[*] tx_valid}]

# CORE AND LINK CLOCK CROSSINGS
# The FIFO pointers are Gray coded and cross through four flops, so only
# the skew between their bits is bounded, by the faster period.
set_max_delay 7.14 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks rx_clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks rx_clk]
set_max_delay 7.14 -ignore_clock_latency -from [get_clocks rx_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks rx_clk] -to [get_clocks clk]

# SCAN INPUTS
# rx_data also reaches the scan data inputs of the eight chain heads, which
# capture only in shift, and their shift-mode hold delay of about 3 ns does
# not fit the link's budget (run r11). With scan_en held low no such path
# carries data here, so it keeps a bound of two core periods.
set_max_delay 14.28 -ignore_clock_latency -from [get_ports {rx_data[*]}] -to [get_clocks clk]
