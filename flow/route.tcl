set level     $::env(LEVEL)
set build_dir $::env(BUILD_DIR)
set reports   $build_dir/reports

read_db $build_dir/6_1_groute.odb

set block [ord::get_db_block]

source flow/rules.tcl
apply_padding

# FILL
filler_placement $::env(FILL_CELLS)
check_placement

# DETAILED ROUTE
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
detailed_route -output_drc $reports/route_drc.rpt -droute_end_iter $::env(DROUTE_END_ITER) -verbose 1
# The kit has no antenna rules and no diode cell, so the check should find nothing.
set antenna_violations [check_antennas -report_file $reports/route_antenna.rpt]

set summary [open $reports/route_summary.txt w]
puts $summary "$level after routing"
puts $summary [format "  antenna violations         %8d" $antenna_violations]
puts $summary [format "  instances                  %8d" [llength [$block getInsts]]]
close $summary
puts [exec cat $reports/route_summary.txt]

# SUPPLY PINS
# Cells added since the grid (repair, tree, hold and fill) join the supply
# nets by the grid's rules.
global_connect

write_db $build_dir/6_2_route.odb
