# gce_tile, scan shift mode (ps, fF)

# Core clock at the shift rate
create_clock -name clk -period 5000 [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Clock-path edge
# The tree builder's BUFx4f to BUFx12f stages give at most 44 ps at SS.
set_max_transition -clock_path 60 [all_clocks]

# Mode
# Scan modes hold test_mode high, as the tester does.
set_case_analysis 1 [get_ports test_mode]
# Shift holds scan_en high: every scan flop loads SI and every clock gate is open.
set_case_analysis 1 [get_ports scan_en]

source constraints/boundary.sdc

# Port budgets
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]

set inputs [all_inputs -no_clocks]
set_input_delay {*}$core -max 2000 $inputs
set_input_delay {*}$core -min 0 $inputs
set_output_delay {*}$core -max 2000 [all_outputs]
set_output_delay {*}$core -min 0 [all_outputs]
