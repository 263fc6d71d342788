# Derates, drivers and loads shared by every level and mode (ps, fF)

# On-chip variation on every cell and net
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Port drivers and loads
# The timing views of a hardened level are written without the driving cell,
# because a view would count it into every arc (SDC_NO_DRIVERS set by that step).
if {![info exists ::env(SDC_NO_DRIVERS)]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 10 [all_outputs]
