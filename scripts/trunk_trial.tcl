set from_db   $::env(TRUNK_TRIAL_FROM)/4_place.odb
set build_dir $::env(BUILD_DIR)
set reports   $build_dir/reports
file mkdir $reports

# SLOW CORNER, PLACEMENT PARASITICS
read_db $from_db
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

suppress_message STA 1212
foreach lib $::env(SLOW_LIBS) {
  read_liberty $lib
}
read_liberty $::env(SRAM_LIB)
read_liberty $::env(SLICE_DIR)/cvo_slice_slow.lib
read_sdc $::env(SDC_FILE)
source $::env(SET_RC_TCL)
source flow/rules.tcl
set_wire_rc -clock -layer [lindex $rules(trunk_layers) 0]
set_dont_use $::env(DONT_USE_CELLS)
set_propagated_clock [get_clocks clk_core]

proc rise_arrival {pin} {
  set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max]
  if {$path eq "NULL"} {
    return -1
  }
  return [sta::time_sta_ui [$path arrival]]
}

proc inst_named {pattern} {
  set found [lsearch -all -inline -glob [lmap inst [[ord::get_db_block] getInsts] {$inst getName}] $pattern]
  if {[llength $found] != 1} {
    error "expected one instance $pattern, found [llength $found]: $found"
  }
  return [[ord::get_db_block] findInst [lindex $found 0]]
}

proc centre_um {inst} {
  set box [$inst getBBox]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

# Arrival at every trunk buffer input and slice clock pin, as flow/place.tcl
# reports the trunk
proc trunk_table {title} {
  global reports
  estimate_parasitics -placement
  sta::worst_slack -max
  set rows {}
  foreach inst [lsort -dictionary [lmap inst [[ord::get_db_block] getInsts] {$inst getName}]] {
    if {[string match clk_trunk* $inst]} {
      set pin [get_pins $inst/A]
      lassign [centre_um [[ord::get_db_block] findInst $inst]] x y
      lappend rows [list $inst [rise_arrival $pin] $x $y]
    }
  }
  set slice_times {}
  foreach cell [get_cells -hierarchical -filter "ref_name == cvo_slice"] {
    set pin [get_pins [get_full_name $cell]/clk_core]
    set time [rise_arrival $pin]
    lappend slice_times $time
    lappend rows [list [get_full_name $pin] $time {} {}]
  }
  set max [tcl::mathfunc::max {*}$slice_times]
  set min [tcl::mathfunc::min {*}$slice_times]
  set text "$title\n"
  foreach row $rows {
    lassign $row name time x y
    if {$x eq ""} {
      append text [format "  %-32s %7.1f ps\n" $name $time]
    } else {
      append text [format "  %-32s %7.1f ps   at (%.1f, %.1f) um\n" $name $time $x $y]
    }
  }
  append text [format "  slice clock pins: insertion %.1f ps, skew %.1f ps\n" $max [expr {$max - $min}]]
  return [list $text $max [expr {$max - $min}]]
}

lassign [trunk_table "before: the flow's trunk"] before_text before_max before_skew
puts $before_text

# ONE BUFFER FOR EACH BRANCH
# In the flow's trunk, clk_trunk_centre drives both 183 um branches and each
# of the west and east buffers drives two column buffers. Here every branch
# gets a driver of its own beside the one it splits from, on the same input
# net, and each 183 um branch a repeater at its middle:
#
#   clk_trunk_4 -> clk_trunk_centre      -> clk_trunk_west_mid -> clk_trunk_west   -> column0
#                                                              -> clk_trunk_west_1 -> column1
#               -> clk_trunk_centre_east -> clk_trunk_east_mid -> clk_trunk_east   -> column2
#                                                              -> clk_trunk_east_1 -> column3

# New buffer beside SOURCE, with its input on SOURCE's input net, driving LOADS
proc split_driver {source name loads} {
  set block [ord::get_db_block]
  set input_net [[$source findITerm A] getNet]
  set inst [odb::dbInst_create $block [$source getMaster] $name]
  set net  [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  [$inst findITerm A] connect $input_net
  [$inst findITerm Y] connect $net
  foreach load $loads {
    $load disconnect
    $load connect $net
  }
  set box [$source getBBox]
  $inst setLocation [$box xMin] [$box yMin]
  $inst setPlacementStatus PLACED
  return $inst
}

set centre [inst_named clk_trunk_centre*]
set west   [inst_named clk_trunk_west*]
set east   [inst_named clk_trunk_east*]
set columns {}
foreach index {0 1 2 3} {
  lappend columns [inst_named clk_trunk_column$index*]
}

# Centre: the east branch gets a driver of its own.
split_driver $centre clk_trunk_centre_east [list [$east findITerm A]]

# West and east: the second column gets a driver of its own.
split_driver $west clk_trunk_west_1 [list [[lindex $columns 1] findITerm A]]
split_driver $east clk_trunk_east_1 [list [[lindex $columns 3] findITerm A]]

# A repeater at the middle of each 183 um branch. The database edits above
# leave the estimated parasitics stale, which insert_buffer refuses (EST-0104).
estimate_parasitics -placement
lassign [centre_um $centre] centre_x centre_y
foreach side {west east} inst [list $west $east] {
  lassign [centre_um $inst] x y
  set load_pins [list [get_pins [$inst getName]/A] [get_pins clk_trunk_${side}_1/A]]
  insert_buffer -buffer_cell $::env(TRUNK_BUFFER) -load_pins $load_pins \
    -location [list [expr {($centre_x + $x) / 2.0}] $y] \
    -buffer_name clk_trunk_${side}_mid -net_name clk_trunk_${side}_mid_net
}

# Each column buffer drives the two slice clock pins (12 fF each) over short
# stubs, a lumped load that a larger buffer drives faster.
foreach column $columns {
  $column swapMaster [[ord::get_db] findMaster $::env(TRUNK_COLUMN_BUFFER)]
}
apply_trunk_rules

apply_padding
detailed_placement
optimize_mirroring
check_placement -verbose

lassign [trunk_table "after: one buffer for each branch, a repeater on each 183 um branch, $::env(TRUNK_COLUMN_BUFFER) at the columns"] after_text after_max after_skew
puts $after_text

set file [open $reports/trunk_trial.txt w]
puts $file "clk_core trunk at the slow corner, placement parasitics, $::env(TRUNK_BUFFER), from $from_db"
puts $file ""
puts $file $before_text
puts $file $after_text
puts $file [format "slice clock pins: insertion %.1f -> %.1f ps (%+.1f), skew %.1f -> %.1f ps" \
  $before_max $after_max [expr {$after_max - $before_max}] $before_skew $after_skew]
close $file

write_db $build_dir/4_place.odb
puts "trunk trial: done"
