set level     $::env(LEVEL)
set build_dir $::env(BUILD_DIR)
set reports   $build_dir/reports

read_db $build_dir/5_cts.odb

set block [ord::get_db_block]

# CORNERS
source flow/corners.tcl

source $::env(SET_RC_TCL)
source flow/rules.tcl
set_dont_use $::env(DONT_USE_CELLS)
apply_padding

# GLOBAL ROUTE
# The router holds every clock net that drives no register to the clock
# layers, and takes the clock nets from the timer once an SDC is read. At the
# slice those are the trunk and the tree's inner nets. At the top, the local
# trees' inner nets and the nets to the slices' clock pins would crowd M6 and
# M7 in the channels, so only the trunk keeps the clock type there and the
# SDC is read after the route.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
apply_trunk_rules
if {$level eq "cvo_top"} {
  set trunk [trunk_nets]
  set released 0
  foreach net [$block getNets] {
    if {[$net getSigType] eq "CLOCK" && $net ni $trunk} {
      $net setSigType SIGNAL
      incr released
    }
  }
  puts "clock nets routed as signals: $released; trunk nets: [llength $trunk]"

  # No non-default rules at the top. Where its channels crowd, the router
  # drops a net's rule during its overflow passes, and the incremental route
  # of the repair below then takes the rule's double usage off again, which
  # stopped it with an edge usage of 65535 (GRT-0229). The trunk keeps its
  # layers.
  set cleared 0
  foreach net [$block getNets] {
    if {[$net getNonDefaultRule] ne "NULL"} {
      $net setNonDefaultRule NULL
      incr cleared
    }
  }
  puts "non-default rules cleared: $cleared nets"
} else {
  set ::clock_tree_built 1
  read_sdc $::env(SDC_FILE)
  set_propagated_clock [all_clocks]
}
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) $::env(ROUTE_ADJUSTMENT)
set_global_routing_layer_adjustment M2 $::env(ROUTE_ADJUSTMENT_M2)
# The top's channels are judged at detailed route, so its global route may end
# with overflow, which the congestion report then shows.
set congestion_args {}
if {$::env(ROUTE_ALLOW_CONGESTION)} {
  set congestion_args -allow_congestion
}
global_route -congestion_iterations $::env(ROUTE_CONGESTION_ITERATIONS) {*}$congestion_args \
  -congestion_report_file $reports/route_congestion.rpt -verbose

if {$level eq "cvo_top"} {
  set ::clock_tree_built 1
  read_sdc $::env(SDC_FILE)
  set_propagated_clock [all_clocks]
}

# REPAIR AT GLOBAL ROUTE
# Shift paths join the hold repair with the mode constants lifted.
estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
set held_ports [get_ports [list $::env(SCAN_ENABLE) test_mode]]
unset_case_analysis $held_ports
global_route -start_incremental
# Routed nets came out up to a third above the slew limit where global-route
# estimates had met it (a buffer driving 129 loads; 95 um wires to SRAM data
# pins), so slew and capacitance are repaired with a margin.
repair_design -slew_margin $::env(SLEW_MARGIN_PCT) -cap_margin $::env(SLEW_MARGIN_PCT)
repair_timing -setup -setup_margin $::env(SETUP_MARGIN_PS) -skip_last_gasp
repair_timing -hold -hold_margin $::env(HOLD_MARGIN_PS) -max_buffer_percent 20
apply_padding
detailed_placement
global_route -end_incremental {*}$congestion_args -congestion_report_file $reports/route_congestion_repair.rpt
set_case_analysis 0 $held_ports

estimate_parasitics -global_routing
set grt_setup [sta::worst_slack -max -corner slow]
set grt_hold  [sta::worst_slack -min -corner fast]
report_checks -path_delay max -corner slow -group_path_count 10 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1 > $reports/groute_setup_paths.txt
report_checks -path_delay min -corner fast -group_path_count 10 -format full_clock_expanded \
  -digits 1 > $reports/groute_hold_paths.txt

set summary [open $reports/groute_summary.txt w]
puts $summary "$level after global route and repair"
puts $summary [format "  worst setup slack (slow)   %8.1f ps" $grt_setup]
puts $summary [format "  worst hold slack (fast)    %8.1f ps" $grt_hold]
puts $summary [format "  instances                  %8d" [llength [$block getInsts]]]
close $summary
puts [exec cat $reports/groute_summary.txt]

# SUPPLY PINS
# Cells added since the grid (repair, tree, hold and fill) join the supply
# nets by the grid's rules.
global_connect

write_db $build_dir/6_1_groute.odb
