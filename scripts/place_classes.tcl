# ENDPOINTS UNDER THE LIMIT
# Every setup endpoint of the placed design at the slow corner with its slack and its start, for
# scripts/place_classes.py to group by unit.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 1_2_yosys.sdc
estimate_parasitics -placement

set limit $::env(CLASS_LIMIT_PS)
set output [open $::env(CLASS_OUTPUT) w]
foreach path [find_timing_paths -path_delay max -corner slow -group_path_count 100000 -endpoint_path_count 1 \
                -slack_max $limit] {
  set start [get_full_name [get_property $path startpoint]]
  set end [get_full_name [get_property $path endpoint]]
  puts $output [format "%.2f\t%s\t%s" [get_property $path slack] $start $end]
}
close $output
