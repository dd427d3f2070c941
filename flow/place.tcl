set level     $::env(LEVEL)
set build_dir $::env(BUILD_DIR)
set reports   $build_dir/reports

read_db $build_dir/3_pdn.odb

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# SLOW CORNER
suppress_message STA 1212
foreach lib $::env(SLOW_LIBS) {
  read_liberty $lib
}
read_liberty $::env(SRAM_LIB)
if {$level eq "cvo_top"} {
  read_liberty $::env(SLICE_DIR)/cvo_slice_slow.lib
}
read_sdc $::env(SDC_FILE)

# WIRE PARASITICS
# The platform's clock wire (51 ohm/um) is far above the trunk layer's, so the
# clock is estimated on the trunk's lower layer.
source $::env(SET_RC_TCL)
source flow/rules.tcl
set_wire_rc -clock -layer [lindex $rules(trunk_layers) 0]

# MANUFACTURABILITY RULES
apply_padding
apply_trunk_rules

# GLOBAL PLACEMENT
set_dont_use $::env(DONT_USE_CELLS)
if {$level eq "cvo_top"} {
  global_placement -timing_driven -routability_driven -density $::env(PLACE_DENSITY)
} else {
  global_placement -timing_driven -density $::env(PLACE_DENSITY)
}

# SCAN CHAINS
set scan_flop $::env(SCAN_FLOP)
source flow/scan_stitch.tcl

# TIE CELLS
# Synthesis leaves a single tie cell of each kind for the level, which at the
# top drove 16 flops 320 um away at 0.98 ns of slew. Each load gets its own.
repair_tie_fanout -separation 1 [join $::env(TIELO_CELL) /]
repair_tie_fanout -separation 1 [join $::env(TIEHI_CELL) /]

# PORT BUFFERS
# Every port that switches meets a buffer, not logic, at both levels. The
# scan enable and test mode are held by case analysis in both modes, and the
# clocks get their trees, so buffer_ports passes them over.
buffer_ports -inputs -outputs

# A port net joins only its pin and its port buffer, so that hold and repair
# buffers go behind the port buffer and the abstract's pin timing stays true.
# A hold buffer on the slice's side of its port buffer was driven by the
# top's net, which the slice's timing view does not carry.
set port_nets 0
foreach port [concat [all_inputs] [all_outputs]] {
  set net [[$block findBTerm [get_full_name $port]] getNet]
  if {$net eq "NULL" || [llength [$net getITerms]] != 1} {
    continue
  }
  set inst [[lindex [$net getITerms] 0] getInst]
  if {[string match BUF* [[$inst getMaster] getName]]} {
    set_dont_touch [get_nets [$net getName]]
    incr port_nets
  }
}
puts "port nets held to their port buffers: $port_nets"

# REPAIR
# The resizer leaves nets under case analysis alone, so the SDC's constants on
# the scan enable and test mode are lifted while it buffers them.
set held_ports [get_ports [list $::env(SCAN_ENABLE) test_mode]]
unset_case_analysis $held_ports
estimate_parasitics -placement
repair_design
set_case_analysis 0 $held_ports

# TRIAL CLOCK TRUNK
# clk_core climbs the west strip from the south-west pin, runs east along the
# central channel to the die centre and splits as an H-tree to the four slice
# columns. Each column buffer sits in the channel between its two slices, so
# every branch has the same length.
if {$level eq "cvo_top"} {
  set trunk_cell $::env(TRUNK_BUFFER)
  set columns {}
  set bottom_top 0
  set top_bottom [[$block getDieArea] yMax]
  foreach cell [get_cells -hierarchical -filter "ref_name == cvo_slice"] {
    set inst [sta::sta_to_db_inst $cell]
    set box [$inst getBBox]
    set centre [expr {([$box xMin] + [$box xMax]) / 2}]
    foreach pin [get_pins -of_objects $cell] {
      if {[get_property $pin lib_pin_name] eq "clk_core"} {
        dict lappend columns $centre $pin
      }
    }
    if {[$inst getOrient] eq "R0"} {
      set bottom_top [expr {max($bottom_top, [$box yMax])}]
    } else {
      set top_bottom [expr {min($top_bottom, [$box yMin])}]
    }
  }
  set column_x [lsort -integer [dict keys $columns]]
  if {[llength $column_x] != 4} {
    error "expected four slice columns, found [llength $column_x]"
  }
  set slice_pins [concat {*}[dict values $columns]]

  set channel_y [expr {($bottom_top + $top_bottom) / 2.0 / $dbu}]
  set centre_x  [expr {([lindex $column_x 1] + [lindex $column_x 2]) / 2.0 / $dbu}]
  set west_x    [expr {([lindex $column_x 0] + [lindex $column_x 1]) / 2.0 / $dbu}]
  set east_x    [expr {([lindex $column_x 2] + [lindex $column_x 3]) / 2.0 / $dbu}]
  set pin_box   [[lindex [[$block findBTerm clk_core] getBPins] 0] getBBox]
  set pin_x     [expr {([$pin_box xMin] + [$pin_box xMax]) / 2.0 / $dbu}]

  proc trunk_buffer {name x y pins} {
    global trunk_cell
    insert_buffer -buffer_cell $trunk_cell -load_pins $pins -location [list $x $y] \
      -buffer_name $name -net_name ${name}_net
  }

  # The top's own registers move to a net of their own, so the pin's net
  # carries only the two roots until the tree is built.
  set local_pins {}
  set port_net [get_nets [[[$block findBTerm clk_core] getNet] getName]]
  foreach pin [get_pins -of_objects $port_net -filter "direction == input"] {
    if {$pin ni $slice_pins} {
      lappend local_pins $pin
    }
  }
  insert_buffer -buffer_cell $trunk_cell -load_pins $local_pins -location [list $pin_x 4.0] \
    -buffer_name clk_core_local -net_name clk_core_local_net

  # Climb and run east, repeaters at equal steps along the path
  set climb [expr {$channel_y - 4.0}]
  set run   [expr {$centre_x - $pin_x}]
  set steps [expr {int(ceil(($climb + $run) / $::env(TRUNK_REPEATER_UM)))}]
  set step  [expr {($climb + $run) / $steps}]
  for {set index 0} {$index < $steps} {incr index} {
    set along [expr {$index * $step}]
    if {$along <= $climb} {
      set point [list $pin_x [expr {4.0 + $along}]]
    } else {
      set point [list [expr {$pin_x + $along - $climb}] $channel_y]
    }
    trunk_buffer clk_trunk_$index {*}$point $slice_pins
  }

  # H-tree
  trunk_buffer clk_trunk_centre $centre_x $channel_y $slice_pins
  set west_pins [concat [dict get $columns [lindex $column_x 0]] [dict get $columns [lindex $column_x 1]]]
  set east_pins [concat [dict get $columns [lindex $column_x 2]] [dict get $columns [lindex $column_x 3]]]
  trunk_buffer clk_trunk_west $west_x $channel_y $west_pins
  trunk_buffer clk_trunk_east $east_x $channel_y $east_pins
  foreach x $column_x index {0 1 2 3} {
    trunk_buffer clk_trunk_column$index [expr {$x / double($dbu)}] $channel_y [dict get $columns $x]
  }
  apply_trunk_rules
}

# DETAILED PLACEMENT
apply_padding
detailed_placement
optimize_mirroring
check_placement -verbose

# TIMING AT THE SLOW CORNER
estimate_parasitics -placement
set worst [sta::worst_slack -max]
set tns   [sta::total_negative_slack -max]
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1 > $reports/place_setup_paths.txt
report_check_types -max_slew -max_capacitance -violators > $reports/place_drv.txt

# TRUNK INSERTION AND SKEW
# Rising-edge arrival at each slice's clock pin and at each column buffer,
# through the placed trunk with estimated wires, against the top's budget.
# A view from a slice without its tree loads its clock pin with every flop,
# which the column buffers' figures leave out.
if {$level eq "cvo_top"} {
  set_propagated_clock [get_clocks clk_core]
  estimate_parasitics -placement
  sta::worst_slack -max
  proc rise_arrival {pin} {
    set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max]
    return [sta::time_sta_ui [$path arrival]]
  }
  set arrivals {}
  foreach pin $slice_pins {
    lappend arrivals [list [get_full_name $pin] [rise_arrival $pin]]
  }
  set times [lmap entry $arrivals {lindex $entry 1}]
  set insertion [tcl::mathfunc::max {*}$times]
  set skew [expr {$insertion - [tcl::mathfunc::min {*}$times]}]

  set trunk_report [open $reports/place_trunk.txt w]
  puts $trunk_report "clk_core trunk at the slow corner, placement parasitics, $::env(TRUNK_BUFFER)"
  foreach entry [lsort -index 0 $arrivals] {
    puts $trunk_report [format "  %-28s %7.1f ps" {*}$entry]
  }
  foreach pin [get_pins clk_trunk_column*/A] {
    puts $trunk_report [format "  %-28s %7.1f ps" [get_full_name $pin] [rise_arrival $pin]]
  }
  set slice_cap [get_property [lindex [get_lib_pins */cvo_slice/clk_core] 0] capacitance]
  puts $trunk_report [format "  slice clock pin load %.1f fF" $slice_cap]
  puts $trunk_report [format "  insertion %.1f ps against 400 ps, skew %.1f ps against 60 ps" $insertion $skew]
  close $trunk_report
  unset_propagated_clock [get_clocks clk_core]
  puts [exec cat $reports/place_trunk.txt]
}

# UTILIZATION
# Cells, taps and macros over the core, as sign-off counts it.
set core [$block getCoreArea]
set core_area [expr {[$core dx] * double([$core dy]) / ($dbu * $dbu)}]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * double([$master getHeight]) / ($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]

# POWER AND SUPPLY DROP
set stage place
set power_corner default
source flow/power_drop.tcl

# SUMMARY
set summary [open $reports/place_summary.txt w]
puts $summary "$level after placement"
puts $summary [format "  worst setup slack (slow) %8.1f ps" $worst]
puts $summary [format "  total negative slack     %8.1f ps" $tns]
puts $summary [format "  cell area                %8.1f um2" $cell_area]
puts $summary [format "  macro area               %8.1f um2" $macro_area]
puts $summary [format "  core area                %8.1f um2" $core_area]
puts $summary [format "  utilization              %8.1f %%" $utilization]
puts $summary [format "  instances                %8d" [llength [$block getInsts]]]
puts $summary [format "  power                    %8.2f mW" [expr {1000 * $block_power}]]
foreach {net cell_volts macro_volts} $drop {
  puts $summary [format "  %s drop at cells        %8.2f mV (%.2f %%)" $net \
    [expr {1000 * $cell_volts}] [expr {100 * $cell_volts / $supply}]]
  puts $summary [format "  %s drop at macro nodes  %8.2f mV (%.2f %%)" $net \
    [expr {1000 * $macro_volts}] [expr {100 * $macro_volts / $supply}]]
}
close $summary
puts [exec cat $reports/place_summary.txt]

# SUPPLY PINS
# Cells added since the grid (repair, tree, hold and fill) join the supply
# nets by the grid's rules.
global_connect

write_db $build_dir/4_place.odb
write_verilog -remove_cells [list $::env(TAP_CELL)] $build_dir/4_place.v
