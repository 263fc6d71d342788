# gce_top, scan shift mode (ps, fF)

# Core clock at the shift rate; the divider gate passes it in test mode
create_clock -name clk -period 5000 [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Clock-path edge
# The tree is built to at most 89 ps at SS, at the memory clock gates' outputs
# into the macros' 25 fF clock pins, and to 79 ps elsewhere.
set_max_transition -clock_path 100 [all_clocks]

# Mode
# Scan modes hold test_mode high: the synchronizers are bypassed and the
# divider gate passes clk.
set_case_analysis 1 [get_ports test_mode]
# Shift holds scan_en high: every scan flop loads SI and every clock gate is open.
set_case_analysis 1 [get_ports scan_en]

source constraints/boundary.sdc

# Memories
# The memory macros have a typical view only, so they get 10% both ways.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells {*/fakeram_256x64 */fakeram7_128x64}]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells {*/fakeram_256x64 */fakeram7_128x64}]

# Port budgets
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]

set inputs [all_inputs -no_clocks]
set_input_delay {*}$core -max 2000 $inputs
set_input_delay {*}$core -min 0 $inputs
set_output_delay {*}$core -max 2000 [all_outputs]
set_output_delay {*}$core -min 0 [all_outputs]

# Resets
set resets [get_ports {rst_n s_axil_aresetn}]
# In test mode both resets reach the reset pins straight from the ports, as
# asynchronous inputs: a bound of one shift period and no hold check.
set_max_delay -ignore_clock_latency -from $resets 5000
# Asynchronous reset inputs: the tester holds them still during shift.
set_false_path -hold -from $resets
