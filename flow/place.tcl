# Placement: timing-driven global placement, repair, detailed placement

source flow/setup.tcl
source flow/spares.tcl

set reports $::env(REPORTS_DIR)

# The stitch added the chain wires, so placement goes on from the first one.
global_placement -timing_driven -routability_driven -incremental \
  -density $::env(PLACE_DENSITY) -pad_left 1 -pad_right 1

# A buffer at every port that switches, so that no port meets logic directly
buffer_ports

# Electrical repair builds the buffer trees, scan_en among them
estimate_parasitics -placement
set_max_fanout $::env(MAX_FANOUT) [current_design]
repair_design
report_net scan_en > $reports/scan_en_net.txt
detailed_placement

# Setup repair on placed wires
estimate_parasitics -placement
repair_timing -setup
detailed_placement
improve_placement
check_placement -verbose
check_constraints

# Reports at SS on placed wires, clocks ideal
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 20 -sort_by_slack -fields {slew cap fanout input_pins} \
  -digits 1 > $reports/place_worst_paths.txt
report_checks -path_delay min -group_path_count 5 -digits 1 > $reports/place_hold_paths.txt
with_output_to_variable summary {
  report_worst_slack -max -digits 1
  report_tns -digits 1
  report_design_area
  report_check_types -max_slew -max_capacitance -max_fanout
}
set file [open $reports/place_summary.txt w]
puts $file $summary
close $file
puts $summary

# Threshold mix of the logic cells, taps left out
set counts {L 0 R 0 SL 0}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "CORE_WELLTAP"} {
    continue
  }
  if {[regexp {_ASAP7_75t_(L|R|SL)$} [$master getName] -> vt]} {
    dict incr counts $vt
  }
}
set total [tcl::mathop::+ {*}[dict values $counts]]
set file [open $reports/place_vt.txt w]
dict for {vt count} $counts {
  puts $file [format "%-3s %7d %5.1f%%" $vt $count [expr {100.0 * $count / $total}]]
}
close $file

# Congestion from a global route of the placed cells; overflowing gcells, if
# any, go to the marker file
tee -file $reports/place_congestion.txt \
  [list global_route -allow_congestion -congestion_report_file $reports/place_congestion.rpt -verbose]

write_checkpoint_files place
