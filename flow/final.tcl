set level     $::env(LEVEL)
set build_dir $::env(BUILD_DIR)
set reports   $build_dir/reports

read_db $build_dir/6_3_eco.odb

# SUPPLY PINS
# Cells added since the grid (repair, tree, hold and fill) join the supply
# nets by the grid's rules, before the drop analysis counts them.
global_connect

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# HAND-OFF FILES
# Written before the extraction, which rewrites each net's wire and drops the
# router's patches.
set physical_only {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set name [$master getName]
    if {[$master isFiller] || [string match DECAP* $name] || [string match TAPCELL* $name]} {
      lappend physical_only $name
    }
  }
}
write_verilog -remove_cells $physical_only $build_dir/6_final.v
write_def $build_dir/6_final.def
write_db $build_dir/6_final.odb

# CORNERS AND EXTRACTION
set spef_file $build_dir/6_final.spef
source flow/extracted_timing.tcl
write_sdc $build_dir/6_final.sdc

# TIMING
set setup_worst [sta::worst_slack -max -corner slow]
set setup_tns   [sta::total_negative_slack -max -corner slow]
set hold_worst  [sta::worst_slack -min -corner fast]
set hold_tns    [sta::total_negative_slack -min -corner fast]
report_checks -path_delay max -corner slow -group_path_count 20 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1 > $reports/final_setup_paths.txt
report_checks -path_delay min -corner fast -group_path_count 20 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1 > $reports/final_hold_paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/final_drv.txt

# UTILIZATION
# Cells, taps and macros over the core, fill and decap left out.
set core [$block getCoreArea]
set core_area [expr {[$core dx] * double([$core dy]) / ($dbu * $dbu)}]
set cell_area 0.0
set macro_area 0.0
set cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isFiller] || [string match DECAP* [$master getName]]} {
    continue
  }
  set area [expr {[$master getWidth] * double([$master getHeight]) / ($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
    incr cells
  }
}

# POWER AND SUPPLY DROP
set stage final
set power_corner slow
source flow/power_drop.tcl

set summary [open $reports/final_summary.txt w]
puts $summary "$level final, extracted"
puts $summary [format "  worst setup slack (slow)   %8.1f ps" $setup_worst]
puts $summary [format "  setup TNS (slow)           %8.1f ps" $setup_tns]
puts $summary [format "  worst hold slack (fast)    %8.1f ps" $hold_worst]
puts $summary [format "  hold TNS (fast)            %8.1f ps" $hold_tns]
puts $summary [format "  cells without fill         %8d" $cells]
puts $summary [format "  cell area                  %8.1f um2" $cell_area]
puts $summary [format "  utilization                %8.1f %%" [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]
puts $summary [format "  power                      %8.2f mW" [expr {1000 * $block_power}]]
foreach {net cell_volts macro_volts} $drop {
  puts $summary [format "  %s drop at cells          %8.2f mV (%.2f %%)" $net \
    [expr {1000 * $cell_volts}] [expr {100 * $cell_volts / $supply}]]
  puts $summary [format "  %s drop at macro nodes    %8.2f mV (%.2f %%)" $net \
    [expr {1000 * $macro_volts}] [expr {100 * $macro_volts / $supply}]]
}
close $summary
puts [exec cat $reports/final_summary.txt]
