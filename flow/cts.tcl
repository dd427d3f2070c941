set level     $::env(LEVEL)
set build_dir $::env(BUILD_DIR)
set reports   $build_dir/reports

read_db $build_dir/4_place.odb

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# CORNERS
source flow/corners.tcl
read_sdc $::env(SDC_FILE)

source $::env(SET_RC_TCL)
source flow/rules.tcl
set_wire_rc -clock -layer [lindex $rules(trunk_layers) 0]
set_dont_use $::env(DONT_USE_CELLS)
apply_padding

proc centre_of {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# SRAM CLOCK PINS
# The SRAMs leave the tree while it is built and join it afterwards.
set sram_clock_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $::env(SRAM_MASTER)} {
    set iterm [$inst findITerm clk]
    lappend sram_clock_pins $iterm
    $iterm disconnect
  }
}

# CLOCK TREE
if {$level eq "cvo_slice"} {
  source flow/slice_clock_tree.tcl
} else {
  set cts_args [list -root_buf $::env(CLOCK_ROOT_BUFFER) -buf_list $::env(CLOCK_BUFFERS) \
    -sink_clustering_enable -balance_levels -dont_use_dummy_load]
  # The top's leaf clusters in its long channel came out up to 80 um wide at
  # the default diameter, and a flop at the far end of one saw 215 ps of clock
  # slew at FF.
  lappend cts_args -sink_clustering_max_diameter 25
  source flow/top_clock_nets.tcl
  clock_tree_synthesis {*}$cts_args
}
apply_trunk_rules

# Rising arrival at a pin, or nothing where the clock does not reach it
proc rise_arrival {pin} {
  set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max]
  if {$path eq "NULL"} {
    return {}
  }
  return [sta::time_sta_ui [$path arrival]]
}

proc mean {values} {
  return [expr {[::tcl::mathop::+ 0.0 {*}$values] / [llength $values]}]
}

# TOP LEAVES AND BALANCE
if {$level eq "cvo_top"} {
  source flow/top_clock_leaves.tcl
  source flow/top_clock_balance.tcl
}

global_connect

# TIMING REPAIR
# The SDC is read again with the tree built, so that the port budgets follow
# the mean clock arrival. The constants on the scan enable and test mode are
# lifted, so that shift paths get their hold repair as well.
estimate_parasitics -placement
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
source flow/modes.tcl
lift_mode_constants
repair_design
repair_timing -setup -setup_margin $::env(SETUP_MARGIN_PS) -skip_last_gasp
repair_timing -hold -hold_margin $::env(HOLD_MARGIN_PS) -max_buffer_percent 20
restore_mode_constants

# DETAILED PLACEMENT
apply_padding
detailed_placement
optimize_mirroring
check_placement -verbose

# REPORTS
estimate_parasitics -placement
set setup_worst [sta::worst_slack -max -corner slow]
set setup_tns   [sta::total_negative_slack -max -corner slow]
set hold_worst  [sta::worst_slack -min -corner fast]
set hold_slow   [sta::worst_slack -min -corner slow]
report_checks -path_delay max -corner slow -group_path_count 10 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1 > $reports/cts_setup_paths.txt
report_checks -path_delay min -corner fast -group_path_count 10 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1 > $reports/cts_hold_paths.txt
report_clock_skew -corner slow > $reports/cts_skew.txt

# Rising-edge arrival at every clk_core register and SRAM at the slow corner
set flop_arrivals {}
set sram_arrivals {}
foreach pin [get_pins -hierarchical */CLK] {
  set cell [get_cells -of_objects $pin]
  if {![string match SDFH* [get_property $cell ref_name]]} {
    continue
  }
  if {"clk_core" ni [lmap clock [get_property $pin clocks] {get_name $clock}]} {
    continue
  }
  lappend flop_arrivals {*}[rise_arrival $pin]
}
foreach iterm $sram_clock_pins {
  set pin [get_pins [[$iterm getInst] getName]/clk]
  lappend sram_arrivals {*}[rise_arrival $pin]
}
set flop_min [tcl::mathfunc::min {*}$flop_arrivals]
set flop_max [tcl::mathfunc::max {*}$flop_arrivals]
set flop_mean [mean $flop_arrivals]

set clock_buffers 0
set hold_buffers 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[string match clkbuf* $name] || [string match clkload* $name] || [string match clk_trunk* $name] || [string match clk_quadrant* $name] || [string match clk_branch* $name] || [string match clk_sram* $name] || [string match clk_core_group* $name] || [string match clk_leaf* $name]} {
    incr clock_buffers
  } elseif {[string match hold* $name]} {
    incr hold_buffers
  }
}

set summary [open $reports/cts_summary.txt w]
puts $summary "$level after clock tree and repair"
puts $summary [format "  worst setup slack (slow)   %8.1f ps" $setup_worst]
puts $summary [format "  total negative slack       %8.1f ps" $setup_tns]
puts $summary [format "  worst hold slack (fast)    %8.1f ps" $hold_worst]
puts $summary [format "  worst hold slack (slow)    %8.1f ps" $hold_slow]
puts $summary [format "  clk_core flops             %8d" [llength $flop_arrivals]]
puts $summary [format "  flop insertion min         %8.1f ps" $flop_min]
puts $summary [format "  flop insertion mean        %8.1f ps" $flop_mean]
puts $summary [format "  flop insertion max         %8.1f ps" $flop_max]
puts $summary [format "  flop skew                  %8.1f ps" [expr {$flop_max - $flop_min}]]
if {[llength $sram_arrivals] > 0} {
  puts $summary [format "  SRAM insertion             %8.1f to %.1f ps" \
    [tcl::mathfunc::min {*}$sram_arrivals] [tcl::mathfunc::max {*}$sram_arrivals]]
}
puts $summary [format "  clock tree buffers         %8d" $clock_buffers]
puts $summary [format "  hold buffers               %8d" $hold_buffers]
puts $summary [format "  instances                  %8d" [llength [$block getInsts]]]
close $summary
puts [exec cat $reports/cts_summary.txt]

if {$level eq "cvo_top"} {
  source flow/top_clock_window.tcl
}

# SUPPLY PINS
# Cells added since the grid (repair, tree, hold and fill) join the supply
# nets by the grid's rules.
global_connect

write_db $build_dir/5_cts.odb
