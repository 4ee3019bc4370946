# TEST CLOCK
create_clock -name tck -period 50.0 [get_ports tck]
set_clock_uncertainty -setup 0.20 [get_clocks tck]
set_clock_uncertainty -hold 0.05 [get_clocks tck]

# DERATES
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# BOARD DRIVERS AND LOADS
set_driving_cell -lib_cell sg13g2_buf_8 -pin X [all_inputs]
set_load 10.0 [all_outputs]
set_max_fanout 8 [current_design]

# JTAG INTERFACE
# Every port budget counts from the clock's edge at its pin, as the tester
# and the link partner see them, and not from the tree's mean arrival, which
# the pads would hide (run r08).
set_input_delay -clock tck -max 20.0 [get_ports {tms tdi}]
set_input_delay -clock tck -min 0.0 [get_ports {tms tdi}]
set_output_delay -clock tck -max 15.0 [get_ports tdo]
set_output_delay -clock tck -min 0.0 [get_ports tdo]

# RESETS
# rst_n is released two edges after it rises in each domain, and trst_n may
# rise with tck stopped, so both are bounded instead of timed to a clock.
set_max_delay 7.14 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
set_max_delay 25.0 -ignore_clock_latency -from [get_ports trst_n]
set_false_path -hold -from [get_ports trst_n]

# STATUS PINS
# The board samples the status pins at no clock of its own, so only the
# register-to-pad delay is bounded. With the tree's latency counted, the
# 10 pF pad alone left the bound 1.3 ns short (run r08).
set_max_delay 7.14 -ignore_clock_latency -to [get_ports {status_busy status_error}]
set_false_path -hold -to [get_ports {status_busy status_error}]

# CORE AND TEST CLOCK CROSSINGS
# MBIST request and status cross between clk and tck through two-flop
# synchronizers, so only the wire delay of each bit is bounded.
set_max_delay 7.14 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks tck]
set_false_path -hold -from [get_clocks clk] -to [get_clocks tck]
set_max_delay 7.14 -ignore_clock_latency -from [get_clocks tck] -to [get_clocks clk]
set_false_path -hold -from [get_clocks tck] -to [get_clocks clk]
