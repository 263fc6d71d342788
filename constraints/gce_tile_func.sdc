# gce_tile, functional mode (ps, fF)

# Core clock
# The speed grade sets the period: 889 ps for 1.125 GHz, 800 ps for 1.25 GHz.
# Every port delay below is fixed in time and does not follow it.
set core_period $::env(CORE_PERIOD)
create_clock -name clk -period $core_period [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Clock-path edge
# The tree builder's BUFx4f to BUFx12f stages give at most 44 ps at SS.
set_max_transition -clock_path 60 [all_clocks]

# Mode
# Functional mode holds test_mode low: no test bypass is active.
set_case_analysis 0 [get_ports test_mode]
# Functional mode holds scan_en low: flops load D and clock gates follow their enables.
set_case_analysis 0 [get_ports scan_en]

source constraints/boundary.sdc

# Port budgets
# Every tile port is registered next to its pin, so a path through a pin
# needs well under half a period inside the tile. 400 ps outside the pin
# leaves the top's own register, wire and buffers the larger share.
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]

set feed_inputs [get_ports {feed_* rst_n}]
set_input_delay {*}$core -max 400 $feed_inputs
set_input_delay {*}$core -min 0 $feed_inputs
set_output_delay {*}$core -max 400 [get_ports res_data*]
set_output_delay {*}$core -min 0 [get_ports res_data*]

# Scan ports
set_input_delay {*}$core -max 400 [get_ports scan_in*]
set_input_delay {*}$core -min 0 [get_ports scan_in*]
set_output_delay {*}$core -max 400 [get_ports scan_out*]
set_output_delay {*}$core -min 0 [get_ports scan_out*]
# scan_out carries chain data only while scan_en is high, and the tester
# samples it only in shift mode, where it is timed at the shift rate.
set_false_path -to [get_ports scan_out*]

# Test controls
set_input_delay {*}$core -max 400 [get_ports {test_mode scan_en}]
set_input_delay {*}$core -min 0 [get_ports {test_mode scan_en}]
