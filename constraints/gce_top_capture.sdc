# gce_top, scan capture mode, for the project's own capture check (ps, fF)

# Core clock at the shift rate
create_clock -name clk -period 5000 [get_ports clk]

# AXI4-Lite clock
# Defined at the divider gate's output as clk undivided. With the gate's test
# enable held at 1 by test_mode, STA passes no rising edge through the gate,
# so without this clock the slave's registers would go untimed here. The
# sign-off command times them through the gate itself.
create_generated_clock -name clk_axil -source [get_ports clk] -divide_by 1 \
  [get_pins u_control.u_divider.u_gate.u_icg/GCLK]

set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Clock-path edge
set_max_transition -clock_path 100 [all_clocks]

# Mode
# Test mode bypasses the synchronizers and the divider gate passes clk.
set_case_analysis 1 [get_ports test_mode]
# scan_en gets no case here. Its paths to the scan enables, the scan muxes
# and the clear gates of the handshake registers are timed from the port.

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

# Scan enable
# Two cycles for setup and the launch edge for hold. The interface rule for
# test mode gives scan_en one whole clk cycle between a change and the next
# capture or shift edge, so it has 2 x 5.0 - 2.0 = 8.0 ns to every pin.
set_multicycle_path -setup 2 -from [get_ports scan_en]
set_multicycle_path -hold 1 -from [get_ports scan_en]

# Resets
# No bound on rst_n and s_axil_aresetn. In test mode they reach the clear
# pins of the handshake registers through the bypass and the clear gates, so
# those clears get recovery and removal at the shift rate.

# Synchronizer clears
# False path to the clears of the reset synchronizers' own flops. Test mode
# bypasses every synchronizer with its port, so these flops' outputs reach
# nothing in this mode. The capture check proves that on the netlist.
set_false_path -to [get_pins {u_control.u_core_reset.stages*/RESETN u_control.u_divider_reset.stages*/RESETN \
  u_control.u_axil_reset.stages*/RESETN}]
