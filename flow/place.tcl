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

# CLOCK TRUNK
# clk_core climbs the west strip from the south-west pin, runs east along the
# central channel to the die centre and splits as an H-tree to the four slice
# columns. Each buffer drives exactly one branch, and each column buffer one
# slice pin, so every branch has the same length and the same load.
if {$level eq "cvo_top"} {
  set trunk_cell $::env(TRUNK_BUFFER)
  set columns {}
  set bottom_top 0
  set top_bottom [[$block getDieArea] yMax]
  foreach cell [get_cells -hierarchical -filter "ref_name == cvo_slice"] {
    set inst [sta::sta_to_db_inst $cell]
    set box [$inst getBBox]
    set centre [expr {([$box xMin] + [$box xMax]) / 2}]
    set side [expr {[$inst getOrient] eq "R0" ? "south" : "north"}]
    foreach pin [get_pins -of_objects $cell] {
      if {[get_property $pin lib_pin_name] eq "clk_core"} {
        dict set columns $centre $side $pin
      }
    }
    if {$side eq "south"} {
      set bottom_top [expr {max($bottom_top, [$box yMax])}]
    } else {
      set top_bottom [expr {min($top_bottom, [$box yMin])}]
    }
  }
  set column_x [lsort -integer [dict keys $columns]]
  if {[llength $column_x] != 4} {
    error "expected four slice columns, found [llength $column_x]"
  }
  set slice_pins {}
  foreach x $column_x {
    lappend slice_pins {*}[dict values [dict get $columns $x]]
  }
  if {[llength $slice_pins] != 8} {
    error "expected eight slice clock pins, found [llength $slice_pins]"
  }
  proc column_pins {indices} {
    global columns column_x
    set pins {}
    foreach index $indices {
      lappend pins {*}[dict values [dict get $columns [lindex $column_x $index]]]
    }
    return $pins
  }

  set channel_y [expr {($bottom_top + $top_bottom) / 2.0 / $dbu}]
  set centre_x  [expr {([lindex $column_x 1] + [lindex $column_x 2]) / 2.0 / $dbu}]
  set west_x    [expr {([lindex $column_x 0] + [lindex $column_x 1]) / 2.0 / $dbu}]
  set east_x    [expr {([lindex $column_x 2] + [lindex $column_x 3]) / 2.0 / $dbu}]
  set pin_box   [[lindex [[$block findBTerm clk_core] getBPins] 0] getBBox]
  set pin_x     [expr {([$pin_box xMin] + [$pin_box xMax]) / 2.0 / $dbu}]

  # Channel lanes
  # The run east, the branches out from the centre and the two branches that
  # turn back toward the centre (west_1 and east_2) each keep a lane of their
  # own. In the routed release the centre's branch back west shared the
  # channel with the run on adjacent tracks and took half of the trunk's
  # coupling.
  set run_y     [expr {$channel_y - 4.0}]
  set outward_y [expr {$channel_y + 3.0}]
  set inward_y  [expr {$channel_y + 7.0}]

  # insert_buffer appends a serial number to the names it is given, so the
  # new buffer and its net are renamed to the exact names that the stage
  # tables and the top's tree steps look up.
  proc named_buffer {cell name x y pins} {
    insert_buffer -buffer_cell $cell -load_pins $pins -location [list $x $y] \
      -buffer_name $name -net_name ${name}_net
    set net [[sta::sta_to_db_pin [lindex $pins 0]] getNet]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        [$iterm getInst] rename $name
      }
    }
    $net rename ${name}_net
  }
  proc trunk_buffer {name x y pins} {
    global trunk_cell
    named_buffer $trunk_cell $name $x $y $pins
  }

  # The top's own registers stay on the pin's net until their column taps exist.
  set local_pins {}
  set port_net [get_nets [[[$block findBTerm clk_core] getNet] getName]]
  foreach pin [get_pins -of_objects $port_net -filter "direction == input"] {
    if {$pin ni $slice_pins} {
      lappend local_pins $pin
    }
  }

  # Climb and run east
  # Repeaters at equal steps of at most TRUNK_REPEATER_UM. The last drives
  # the centre pair over a full step, which ends in a short climb from the
  # run's lane. A repeater of its own below the pair cost a stage (26 ps at
  # placement).
  set climb [expr {$run_y - 4.0}]
  set run   [expr {$centre_x - $pin_x}]
  set steps [expr {int(ceil(($climb + $run) / $::env(TRUNK_REPEATER_UM)))}]
  set step  [expr {($climb + $run) / $steps}]
  for {set index 0} {$index < $steps} {incr index} {
    set along [expr {$index * $step}]
    if {$along <= $climb} {
      set point [list $pin_x [expr {4.0 + $along}]]
    } else {
      set point [list [expr {$pin_x + $along - $climb}] $run_y]
    }
    trunk_buffer clk_trunk_$index {*}$point $slice_pins
  }

  # H-tree
  trunk_buffer clk_trunk_centre_west [expr {$centre_x - 1.0}] $outward_y [column_pins {0 1}]
  trunk_buffer clk_trunk_centre_east [expr {$centre_x + 1.0}] $outward_y [column_pins {2 3}]
  trunk_buffer clk_trunk_west_0 [expr {$west_x - 1.0}] $outward_y [column_pins 0]
  trunk_buffer clk_trunk_west_1 [expr {$west_x + 1.0}] $inward_y  [column_pins 1]
  trunk_buffer clk_trunk_east_2 [expr {$east_x - 1.0}] $inward_y  [column_pins 2]
  trunk_buffer clk_trunk_east_3 [expr {$east_x + 1.0}] $outward_y [column_pins 3]

  # Column buffers and local taps
  # Each column buffer sits 3 um from its slice pin, so that the two slice
  # pins of a column get stubs of the same length.
  # clk_core_local_<n> hangs on the column's input net beside the column
  # pair. A separate net would need a driver of its own on that same net, so
  # it would add the same pin and one more stage, and the top's registers
  # have time to spare against the slice flops. Its 2.34 fF lands on every
  # column alike, so the slice pins stay matched.
  set column_lane [list $outward_y $inward_y $inward_y $outward_y]
  foreach x $column_x index {0 1 2 3} {
    set x_um [expr {$x / double($dbu)}]
    set lane [lindex $column_lane $index]
    set pins [dict get $columns $x]
    set input_net [[sta::sta_to_db_pin [dict get $pins south]] getNet]

    set column_local {}
    foreach pin $local_pins {
      set box [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getBBox]
      set pin_x_dbu [expr {([$box xMin] + [$box xMax]) / 2}]
      set nearest [lindex [lsort -real -index 1 [lmap other $column_x {
        list $other [expr {abs($other - $pin_x_dbu)}]
      }]] 0 0]
      if {$nearest == $x} {
        set iterm [sta::sta_to_db_pin $pin]
        $iterm disconnect
        $iterm connect $input_net
        lappend column_local $pin
      }
    }
    if {[llength $column_local] == 0} {
      error "no top registers nearest to column $index"
    }
    named_buffer $trunk_cell clk_core_local_$index $x_um $lane $column_local
    trunk_buffer clk_trunk_column${index}_south $x_um [expr {$bottom_top / double($dbu) + 3.0}] [dict get $pins south]
    trunk_buffer clk_trunk_column${index}_north $x_um [expr {$top_bottom / double($dbu) - 3.0}] [dict get $pins north]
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
# Rising-edge arrival at each trunk buffer input and slice clock pin, through
# the placed trunk with estimated wires, against the top's budget. Each
# segment is set beside the repeater model of the plan, section "Clocking",
# for BUFx12f_SL with every load pin of the net at its end. Vertical wire is counted on M7 and horizontal on M6.
# The estimate carries the 1.05 late derate, so a segment is marked when it
# is more than 10% over the derated model.
if {$level eq "cvo_top"} {
  set_propagated_clock [get_clocks clk_core]
  estimate_parasitics -placement
  sta::worst_slack -max
  proc rise_arrival {pin} {
    set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max]
    return [sta::time_sta_ui [$path arrival]]
  }
  proc iterm_point {iterm} {
    global dbu
    set box [$iterm getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
  }
  proc iterm_pin {iterm} {
    return [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
  }
  set model_d0  17.8
  set model_ohm 381.0
  set model_wire {M6 {15.3 0.143} M7 {16.3 0.132}}
  set derate 1.05

  set arrivals {}
  foreach pin $slice_pins {
    lappend arrivals [list [get_full_name $pin] [rise_arrival $pin]]
  }
  set times [lmap entry $arrivals {lindex $entry 1}]
  set insertion [tcl::mathfunc::max {*}$times]
  set skew [expr {$insertion - [tcl::mathfunc::min {*}$times]}]

  set trunk_report [open $reports/place_trunk.txt w]
  puts $trunk_report "clk_core trunk at the slow corner, placement parasitics, $::env(TRUNK_BUFFER)"
  puts $trunk_report ""
  puts $trunk_report [format "  %-32s %8s %8s %9s" "input" "x um" "y um" "arrival"]
  set trunk_insts {}
  set local_insts {}
  foreach inst [$block getInsts] {
    if {[string match *clk_trunk* [$inst getName]]} {
      lappend trunk_insts [$inst getName]
    } elseif {[string match clk_core_local* [$inst getName]]} {
      lappend local_insts [$inst getName]
    }
  }
  set trunk_insts [lsort -dictionary $trunk_insts]
  foreach name [concat $trunk_insts [lsort -dictionary $local_insts]] {
    set iterm [[$block findInst $name] findITerm A]
    puts $trunk_report [format "  %-32s %8.1f %8.1f %9.1f ps" $name/A {*}[iterm_point $iterm] [rise_arrival [iterm_pin $iterm]]]
  }
  foreach entry [lsort -index 0 $arrivals] {
    set iterm [sta::sta_to_db_pin [get_pins [lindex $entry 0]]]
    puts $trunk_report [format "  %-32s %8.1f %8.1f %9.1f ps" [lindex $entry 0] {*}[iterm_point $iterm] [lindex $entry 1]]
  }

  puts $trunk_report ""
  puts $trunk_report [format "  %-24s %-24s %6s %6s %7s %7s %8s %9s" driver load "M6 um" "M7 um" "load fF" "model" "derated" "estimate"]
  foreach name $trunk_insts {
    set driver [$block findInst $name]
    set output [$driver getFirstOutput]
    lassign [iterm_point $output] driver_x driver_y
    set driver_arrival [rise_arrival [iterm_pin [$driver findITerm A]]]
    set loads {}
    set load_cap 0.0
    foreach iterm [[$output getNet] getITerms] {
      if {[$iterm isInputSignal]} {
        set pin [iterm_pin $iterm]
        set cap [get_property [lindex [get_lib_pins */[get_property [get_cells -of_objects $pin] ref_name]/[get_property $pin lib_pin_name]] 0] capacitance]
        set load_cap [expr {$load_cap + $cap}]
        lappend loads $iterm $pin
      }
    }
    foreach {iterm pin} $loads {
      lassign [iterm_point $iterm] load_x load_y
      set m6 [expr {abs($load_x - $driver_x)}]
      set m7 [expr {abs($load_y - $driver_y)}]
      lassign [dict get $model_wire M6] r6 c6
      lassign [dict get $model_wire M7] r7 c7
      set wire_r [expr {$r6 * $m6 + $r7 * $m7}]
      set wire_c [expr {$c6 * $m6 + $c7 * $m7}]
      # ohm times fF is 1e-3 ps
      set model [expr {$model_d0 + 1e-3 * ($model_ohm * ($wire_c + $load_cap) + 0.69 * $wire_r * $load_cap + 0.38 * $wire_r * $wire_c)}]
      set estimate [expr {[rise_arrival $pin] - $driver_arrival}]
      set over [expr {$estimate > 1.10 * $derate * $model ? [format "  %+.0f%%" [expr {100.0 * ($estimate / ($derate * $model) - 1)}]] : ""}]
      puts $trunk_report [format "  %-24s %-24s %6.1f %6.1f %7.1f %7.1f %8.1f %9.1f%s" $name [get_full_name $pin] \
        $m6 $m7 $load_cap $model [expr {$derate * $model}] $estimate $over]
    }
  }

  set slice_cap [get_property [lindex [get_lib_pins */cvo_slice/clk_core] 0] capacitance]
  puts $trunk_report ""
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
