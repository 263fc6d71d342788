# gce_top, scan capture mode, for the project's own capture check (ps, fF)

# Core clock at the shift rate
create_clock -name clk -period 5000 [get_ports clk]

# AXI4-Lite clock
# In test mode the divider gate passes every clk edge. STA propagates no
# arrival through the gate's output without a clock defined there, which
# leaves the slave's registers unclocked, so the gate's output gets clk
# undivided.
create_generated_clock -name clk_axil -source [get_ports clk] -divide_by 1 \
  [get_pins u_control.u_divider.u_gate.u_icg/GCLK]

set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Clock-path edge
set_max_transition -clock_path 100 [all_clocks]

# Mode
# Test mode bypasses the synchronizers and the divider gate passes clk.
set_case_analysis 1 [get_ports test_mode]
# scan_en gets no case here. It falls before the capture edge and rises
# before the next shift edge, so its paths to the scan enables, the scan
# muxes and the clear gates of the handshake registers are timed from the
# port like any other input.

source constraints/boundary.sdc

# Memories
# The memory macros have a typical view only, so they get 10% both ways.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells {*/fakeram_256x64 */fakeram7_128x64}]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells {*/fakeram_256x64 */fakeram7_128x64}]

# Port budgets, as in shift mode
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]

set inputs [all_inputs -no_clocks]
set_input_delay {*}$core -max 2000 $inputs
set_input_delay {*}$core -min 0 $inputs
set_output_delay {*}$core -max 2000 [all_outputs]
set_output_delay {*}$core -min 0 [all_outputs]

# Resets
# No bound and no false path on rst_n and s_axil_aresetn. In test mode they
# reach the clear pins through the bypass and the clear gates, so a release
# between clk edges gets the recovery and removal checks of those pins at the
# shift rate, with the same 2000 ps budget as every other input.
