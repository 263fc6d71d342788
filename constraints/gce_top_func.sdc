# gce_top, functional mode (ps, fF)

# Core clock
# The speed grade sets the period: 889 ps for 1.125 GHz, 800 ps for 1.25 GHz.
# Every port delay below is fixed in time and does not follow it.
set core_period $::env(CORE_PERIOD)
create_clock -name clk -period $core_period [get_ports clk]

# AXI4-Lite clock
# The divider's clock gate opens in every second clk cycle, so clk_axil is one
# high phase of clk in two cycles: clk edges 1, 2 and 5, two core periods.
create_generated_clock -name clk_axil -source [get_ports clk] -edges {1 2 5} \
  [get_pins u_control.u_divider.u_gate.u_icg/GCLK]

set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Clock-path edge
# The tree is built to at most 89 ps at SS, at the memory clock gates' outputs
# into the macros' 25 fF clock pins, and to 79 ps elsewhere.
set_max_transition -clock_path 100 [all_clocks]

# Mode
# Functional mode holds test_mode low: the reset synchronizers are in the
# path and the divider gate follows its enable.
set_case_analysis 0 [get_ports test_mode]
# Functional mode holds scan_en low: flops load D and clock gates follow their enables.
set_case_analysis 0 [get_ports scan_en]

source constraints/boundary.sdc

# Memories
# The memory macros have a typical view only, so they get 10% both ways.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells {*/fakeram_256x64 */fakeram7_128x64}]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells {*/fakeram_256x64 */fakeram7_128x64}]

# Port budgets from the mean clock arrival at the port registers
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set axil [at_mean_arrival clk_axil]

# Streams
set stream_inputs [get_ports {s_axis_tdata* s_axis_tvalid s_axis_tlast s_axis_tuser* m_axis_tready}]
set stream_outputs [get_ports {s_axis_tready m_axis_tdata* m_axis_tvalid m_axis_tlast}]
set_input_delay {*}$core -max 400 $stream_inputs
set_input_delay {*}$core -min 0 $stream_inputs
set_output_delay {*}$core -max 400 $stream_outputs
set_output_delay {*}$core -min 0 $stream_outputs

# AXI4-Lite, with its phase output
set axil_inputs [get_ports {s_axil_awaddr* s_axil_awvalid s_axil_wdata* s_axil_wstrb* s_axil_wvalid
  s_axil_bready s_axil_araddr* s_axil_arvalid s_axil_rready}]
set axil_outputs [get_ports {s_axil_awready s_axil_wready s_axil_bresp* s_axil_bvalid s_axil_arready
  s_axil_rdata* s_axil_rresp* s_axil_rvalid s_axil_phase}]
set_input_delay {*}$axil -max 890 $axil_inputs
set_input_delay {*}$axil -min 0 $axil_inputs
set_output_delay {*}$axil -max 890 $axil_outputs
set_output_delay {*}$axil -min 0 $axil_outputs

# Phase of the divider on clk
set_output_delay {*}$core -max 400 [get_ports axil_phase]
set_output_delay {*}$core -min 0 [get_ports axil_phase]

# Scan and test ports
set_input_delay {*}$core -max 400 [get_ports {scan_in* scan_en test_mode}]
set_input_delay {*}$core -min 0 [get_ports {scan_in* scan_en test_mode}]
set_output_delay {*}$core -max 400 [get_ports scan_out*]
set_output_delay {*}$core -min 0 [get_ports scan_out*]
# scan_out carries chain data only while scan_en is high, and the tester
# samples it only in shift mode, where it is timed at the shift rate.
set_false_path -to [get_ports scan_out*]
# The tiles load scan_in only while scan_en is high, which their timing views
# cannot see, so in this mode the paths into them get a second cycle. They
# are timed at the shift rate in shift mode. The tile's equivalence check
# (tools/equiv.sh, scan_en held at 0, scan_in absent from the RTL reference)
# proves that scan_in reaches no register in functional mode.
set_multicycle_path -setup 2 -from [get_ports scan_in*] -to [get_pins g_tile*/scan_in*]
set_multicycle_path -hold 1 -from [get_ports scan_in*] -to [get_pins g_tile*/scan_in*]

# Resets
set resets [get_ports {rst_n s_axil_aresetn}]
# The resets are asynchronous, so their delay stays on the clock edge rather
# than following the tree's mean arrival: the bound below counts from it.
set_input_delay -clock clk -max 400 $resets
set_input_delay -clock clk -min 0 $resets
# Both resets assert asynchronously and release through two-flop
# synchronizers, so their paths need a bound, not a clocked budget: one core
# period from the port, and no hold check.
set_max_delay -ignore_clock_latency -from $resets $core_period
# Asynchronous reset inputs: the synchronizers take care of the release.
set_false_path -hold -from $resets
