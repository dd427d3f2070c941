set level     $::env(LEVEL)
set build_dir $::env(BUILD_DIR)
set reports   $build_dir/reports
file mkdir $reports

# LIBRARIES
read_lef $::env(TECH_LEF)
foreach lef $::env(CELL_LEFS) {
  read_lef $lef
}
read_lef $::env(SRAM_LEF)
if {$level eq "cvo_top"} {
  read_lef $::env(SLICE_DIR)/cvo_slice.lef
}

# The kit's SIMPLE libraries carry timing groups on output ports
suppress_message STA 1212
foreach lib $::env(SLOW_LIBS) {
  read_liberty $lib
}
read_liberty $::env(SRAM_LIB)

read_verilog $build_dir/1_synth.v
link_design $level

set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc snap_up {value grid} {
  return [expr {ceil($value / $grid - 1e-9) * $grid}]
}

# SCAN SWAP
# The swap runs before sizing so that the scan flops' area is counted.
if {[file exists $::env(SCAN_SWAP_TCL)]} {
  source $::env(SCAN_SWAP_TCL)
} else {
  puts "WARNING: $::env(SCAN_SWAP_TCL) is missing, so the plain flops stay in"
}

# MEASURED AREA
set cell_area  0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

foreach lib [$db getLibs] {
  set site [$lib findSite asap7sc7p5t]
  if {$site ne "NULL"} {
    break
  }
}
set site_width [expr {[$site getWidth] / double($dbu)}]
set row_height [expr {[$site getHeight] / double($dbu)}]

# Macro and slice origins go on a multiple of this grid, so that M5 pins and
# the reserved M7 tracks (five pitches) line up between the levels.
set x_grid 0.96

set margin     2.16
set halo_x     $::env(MACRO_HALO_X)
set halo_y     $::env(MACRO_HALO_Y)

if {$level eq "cvo_slice"} {

  # SLICE SIZE
  # The core area gives the target utilization on the routed slice, since cell
  # area grows from the scan netlist to routing by the tree, hold buffers,
  # repair and taps. Its shape gives the top's die its 1.8 to 1 ratio with the
  # top's strips and channels (TOP SIZE below), and the SRAM columns stand at
  # the south edge with the spare height as a logic band along the pin edge.
  set sram       [$db findMaster $::env(SRAM_MASTER)]
  set sram_w     [expr {[$sram getWidth] / double($dbu)}]
  set sram_h     [expr {[$sram getHeight] / double($dbu)}]
  set utilization [expr {$::env(SLICE_UTILIZATION) / 100.0}]
  set growth     $::env(CELL_AREA_GROWTH)
  set die_ratio  1.8
  set top_strips_x [expr {36.48 + 30.0 + 3 * 10.56}]
  set top_strips_y [expr {5.4 + 20.25 + 5.0}]
  set north_band 4.0
  set sram_gap   0.27
  set min_channel 20.0

  set needed  [expr {($macro_area + $cell_area * $growth) / $utilization}]
  set low  [expr {4 * $sram_h + 3 * $sram_gap + $north_band}]
  set high [expr {4 * $low}]
  for {set step 0} {$step < 60} {incr step} {
    set core_h [expr {($low + $high) / 2}]
    set core_w [expr {$needed / $core_h}]
    set top_w  [expr {4 * ($core_w + 2 * $margin) + $top_strips_x}]
    set top_h  [expr {2 * ($core_h + 2 * $margin) + $top_strips_y}]
    if {$top_w / $top_h > $die_ratio} {
      set low $core_h
    } else {
      set high $core_h
    }
  }
  set core_h  [snap_up [expr {max($core_h, 4 * $sram_h + 3 * $sram_gap + $north_band)}] $row_height]
  set core_w  [expr {max($needed / $core_h, 2 * ($sram_w + $halo_x) + $min_channel)}]
  set die_w   [snap_up [expr {$core_w + 2 * $margin}] $x_grid]
  set die_h   [expr {$core_h + 2 * $margin}]

  initialize_floorplan -site asap7sc7p5t \
    -die_area  [list 0 0 $die_w $die_h] \
    -core_area [list $margin $margin [expr {$die_w - $margin}] [expr {$margin + $core_h}]]
  source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

  # SRAM COLUMNS
  # West column mirrored and east column as drawn, so that every SRAM's pin
  # edge faces the logic channel between them. Both stand on the core's south
  # edge and against its side edges. A row height between stacked SRAMs keeps
  # the wire on each one's lowest pin (read_data[0], 48 nm above its edge)
  # clear of the obstruction below: abutted, six of eight broke M4 spacing.
  set srams {}
  foreach cell [get_cells -hierarchical -filter "ref_name == $::env(SRAM_MASTER)"] {
    lappend srams [list [get_full_name $cell] [sta::sta_to_db_inst $cell]]
  }
  set srams [lmap pair [lsort -dictionary -index 0 $srams] {lindex $pair 1}]
  if {[llength $srams] != 8} {
    error "expected 8 $::env(SRAM_MASTER) instances, found [llength $srams]"
  }
  set core   [$block getCoreArea]
  set west_x [expr {[$core xMin] / double($dbu)}]
  set east_x [expr {[$core xMax] / double($dbu) - $sram_w}]
  foreach inst $srams index {0 1 2 3 4 5 6 7} {
    set y [expr {$margin + ($index % 4) * ($sram_h + $sram_gap)}]
    if {$index < 4} {
      place_macro -macro_name [$inst getName] -location [list $west_x $y] -orientation MY
    } else {
      place_macro -macro_name [$inst getName] -location [list $east_x $y] -orientation R0
    }
    $inst setPlacementStatus FIRM
  }

  set core_w    [expr {[$core dx] / double($dbu)}]
  set channel_w [expr {$east_x - $west_x - $sram_w - 2 * $halo_x}]

  set report [open $reports/floorplan_size.txt w]
  puts $report "slice sizing"
  puts $report [format "  cell area after scan swap  %9.1f um2" $cell_area]
  puts $report [format "  macro area                 %9.1f um2" $macro_area]
  puts $report [format "  growth to routing          %9.2f" $growth]
  puts $report [format "  target utilization         %9.1f %%" $::env(SLICE_UTILIZATION)]
  puts $report [format "  core needed                %9.1f um2" $needed]
  puts $report [format "  die                        %7.2f x %.2f um" $die_w $die_h]
  puts $report [format "  core                       %7.2f x %.2f um" $core_w $core_h]
  puts $report [format "  logic channel              %9.2f um wide" $channel_w]
  puts $report [format "  planned utilization        %9.1f %%" \
    [expr {100.0 * ($macro_area + $cell_area * $growth) / ($core_w * $core_h)}]]
  close $report

} else {

  # TOP SIZE
  # Two rows of four slices, the bottom row as drawn and the top row mirrored
  # about x, so that every slice's pin edge faces the central channel.
  set slice   [$db findMaster cvo_slice]
  set slice_w [expr {[$slice getWidth] / double($dbu)}]
  set slice_h [expr {[$slice getHeight] / double($dbu)}]
  set west_strip   36.0
  set east_strip   30.0
  set column_gap   10.0
  set center_gap   20.0
  set edge_gap     5.0

  set pitch_x [snap_up [expr {$slice_w + $column_gap}] $x_grid]
  set x0      [snap_up $west_strip $x_grid]
  set y0      [snap_up $edge_gap [expr {2 * $row_height}]]
  set y1      [snap_up [expr {$y0 + $slice_h + $center_gap}] [expr {2 * $row_height}]]
  set die_w   [expr {$x0 + 3 * $pitch_x + $slice_w + $east_strip}]
  set die_h   [snap_up [expr {$y1 + $slice_h + $edge_gap}] $row_height]
  set column_gap [expr {$pitch_x - $slice_w}]
  set center_gap [expr {$y1 - $y0 - $slice_h}]

  initialize_floorplan -site asap7sc7p5t \
    -die_area  [list 0 0 $die_w $die_h] \
    -core_area [list $margin $margin [expr {$die_w - $margin}] [expr {$die_h - $margin}]]
  source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

  # SLICE PLACEMENT
  # Slices are numbered west to east, bottom row first.
  set slices {}
  foreach cell [get_cells -hierarchical -filter "ref_name == cvo_slice"] {
    lappend slices [list [get_full_name $cell] [sta::sta_to_db_inst $cell]]
  }
  set slices [lmap pair [lsort -dictionary -index 0 $slices] {lindex $pair 1}]
  if {[llength $slices] != 8} {
    error "expected 8 cvo_slice instances, found [llength $slices]"
  }
  foreach inst $slices index {0 1 2 3 4 5 6 7} {
    set x [expr {$x0 + ($index % 4) * $pitch_x}]
    if {$index < 4} {
      place_macro -macro_name [$inst getName] -location [list $x $y0] -orientation R0
    } else {
      place_macro -macro_name [$inst getName] -location [list $x $y1] -orientation MX
    }
    $inst setPlacementStatus FIRM
  }

  set report [open $reports/floorplan_size.txt w]
  puts $report "top sizing"
  puts $report [format "  slice                %7.2f x %.2f um" $slice_w $slice_h]
  puts $report [format "  die                  %7.2f x %.2f um (%.2f to 1)" $die_w $die_h [expr {$die_w / $die_h}]]
  puts $report [format "  west strip           %7.2f um" $x0]
  puts $report [format "  east strip           %7.2f um" [expr {$die_w - $x0 - 3 * $pitch_x - $slice_w}]]
  puts $report [format "  column channels      %7.2f um" $column_gap]
  puts $report [format "  central channel      %7.2f um" $center_gap]
  puts $report [format "  south and north edge %7.2f and %.2f um" $y0 [expr {$die_h - $y1 - $slice_h}]]
  close $report
}

puts [exec cat $reports/floorplan_size.txt]

# ROWS AND TAPS
# Rows under the macros and their keep-outs are removed, so no cell can sit in
# a keep-out. Taps at the kit's 25 um interval keep every cell within 30 um.
tapcell -distance 25 \
  -tapcell_master $::env(TAP_CELL) \
  -endcap_master $::env(TAP_CELL) \
  -halo_width_x $halo_x \
  -halo_width_y $halo_y

# ROUTING LAYERS
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# MANUFACTURABILITY RULES
source flow/rules.tcl
reserve_m7_tracks

# PINS
set die      [$block getDieArea]
set die_xmax [expr {[$die xMax] / double($dbu)}]
set die_ymax [expr {[$die yMax] / double($dbu)}]

if {$level eq "cvo_slice"} {
  # Every port lies on the north edge, between the SRAM columns. The clock
  # pin is at the centre, the column's trunk point at the top.
  # It stands on the M5 track nearest the middle of the gap between two M5
  # strap pairs of the core grid, the gap nearest the die's centre, so that
  # the trunk leaves it on M5 with its spacing. At the die's centre it had
  # stood on a VDD strap's track, and the router left it by a 3.4 um jog on
  # M4.
  set strap   $rules(m5_strap)
  set pitch   [dict get $strap pitch]
  set core_x0 [expr {[[$block getCoreArea] xMin] / double($dbu)}]
  set gap_middle [expr {$core_x0 + [dict get $strap offset] - [dict get $strap width] / 2.0 \
    + (2 * [dict get $strap width] + [dict get $strap spacing] + $pitch) / 2.0}]
  set gap_middle [expr {$gap_middle + round(($die_xmax / 2 - $gap_middle) / $pitch) * $pitch}]
  lassign [[$block findTrackGrid [[$db getTech] findLayer M5]] getGridPatternX 0] m5_origin m5_count m5_step
  set clock_x [expr {($m5_origin + round(($gap_middle * $dbu - $m5_origin) / $m5_step) * $m5_step) / double($dbu)}]
  place_pin -pin_name clk_core -layer M5 -location [list $clock_x $die_ymax] -pin_size {0.024 0.4} -force_to_die_boundary

  set pin_x0 [expr {$margin + $sram_w + $halo_x}]
  set pin_x1 [expr {$die_xmax - $margin - $sram_w - $halo_x}]
  set scan_ports [get_ports {scan_* test_mode}]
  set_io_pin_constraint -region top:$pin_x0-[expr {$pin_x1 - 6}] \
    -pin_names [get_ports {bus_* sum_* credit_* slot_* cfg_* rst_core_n}]
  set_io_pin_constraint -region top:[expr {$pin_x1 - 5}]-$pin_x1 -pin_names $scan_ports
  place_pins -hor_layers M4 -ver_layers M5 -min_distance 2 -min_distance_in_tracks
} else {
  # Clocks and resets enter at the south-west corner, features and AHB on the
  # west edge, results on the east edge. Each slice's scan ports lie on the
  # edge nearer to it: slices 0, 1, 4 and 5 (the west half) on the west edge,
  # the others on the east edge. With every scan input on the west edge, the
  # wire from scan_in[6] to slice 3 took 450 ps, and the path missed its
  # functional-mode budget by 80 ps after the tree. The top's own chains start
  # on the west edge and end on the east edge.
  place_pin -pin_name clk_core -layer M7 -location [list [m7_free_x 18.0] 0] -pin_size {0.032 0.4} -force_to_die_boundary
  set_io_pin_constraint -region bottom:4-30 \
    -pin_names [get_ports {clk_fabric rst_core_n rst_fabric_n test_mode scan_en}]
  set west_scan {}
  set east_scan {}
  foreach slice {0 1 2 3 4 5 6 7} {
    set side [expr {$slice % 4 < 2 ? "west_scan" : "east_scan"}]
    foreach chain {0 1} {
      set bit [expr {2 * $slice + $chain}]
      lappend $side "scan_in\[$bit\]" "scan_out\[$bit\]"
    }
  }
  lappend west_scan {scan_in[16]} {scan_in[17]}
  lappend east_scan {scan_out[16]} {scan_out[17]}

  # Scan ports are placed by hand at the central channel's mouth, 0.8 um
  # apart on M4. Within a region of the edge, the pin placer put those of the
  # inner slices on the north and south edges above the slices, and their
  # nets then crossed the slices, where the top has no horizontal layer.
  set m4 [[$db getTech] findLayer M4]
  lassign [[$block findTrackGrid $m4] getGridPatternY 0] m4_origin m4_count m4_step
  set channel_y [expr {$y0 + $slice_h + ($y1 - $y0 - $slice_h) / 2.0}]
  foreach side {west_scan east_scan} x [list 0 $die_xmax] {
    set ports [set $side]
    foreach port $ports index [lsearch -all $ports *] {
      set target [expr {($channel_y + ($index - ([llength $ports] - 1) / 2.0) * 0.8) * $dbu}]
      set y [expr {($m4_origin + round(($target - $m4_origin) / $m4_step) * $m4_step) / double($dbu)}]
      place_pin -pin_name $port -layer M4 -location [list $x $y] -pin_size {0.4 0.024} -force_to_die_boundary
    }
  }
  set_io_pin_constraint -region left:10-[expr {$die_ymax - 10}] -pin_names [get_ports {feat* ahb_*}]
  set_io_pin_constraint -region right:10-[expr {$die_ymax - 10}] -pin_names [get_ports {res_*}]
  # Two tracks apart, the west edge's 624 pins filled y 180 to 240 um at the
  # central channel's mouth, and detailed routing left half of its markers
  # in the west strip beside them. At 0.8 um they spread along the edge.
  place_pins -hor_layers {M4 M6} -ver_layers M5 -min_distance 0.8
}

# CHECKS
set unplaced 0
foreach bterm [$block getBTerms] {
  if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
    incr unplaced
  }
}
if {$unplaced > 0} {
  error "$unplaced ports have no pin"
}

write_db $build_dir/2_floorplan.odb
