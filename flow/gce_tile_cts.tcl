# gce_tile clock tree: one tree from the clk pin through the clock gates,
# then setup and hold repair on the built tree

source flow/setup.tcl

set reports $::env(REPORTS_DIR)

# Tree
# Clock wires are estimated on M5 (setup.tcl), where the router puts the
# trunks. LVT buffers keep the insertion short; the skew bound keeps the tree
# builder from trading skew for slack, because the top balances its own
# leaves to this tree's mean insertion.
estimate_parasitics -placement
set clock_buffers {BUFx4f_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
clock_tree_synthesis -root_buf BUFx12f_ASAP7_75t_L -buf_list $clock_buffers -max_skew 20
repair_clock_nets
detailed_placement

# Constraints again, now that the tree is built: the port budgets count from
# the registers' mean clock arrival
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
estimate_parasitics -placement
report_stage cts_tree

# Repair
# Hold is repaired with 10 ps in hand, because flat timing at the top reads
# hold inside the tile 4 to 6 ps worse than the tile alone.
repair_design
repair_timing -setup
repair_hold -hold_margin 10
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_stage cts
write_checkpoint_files cts
