# Register clock pins below a group root, behind buffers and clock gates
source flow/clock_tree.tcl
proc group_registers {root} {
  return [lmap pair [clock_tree_registers [[$root getFirstOutput] getNet]] {
    get_pins [[lindex $pair 0] getName]/CLK
  }]
}

# Mean slow-corner arrival over a list of clock pins
proc mean_arrival {pins} {
  set arrivals {}
  foreach pin $pins {
    lappend arrivals {*}[rise_arrival $pin]
  }
  if {[llength $arrivals] == 0} {
    error "the clock reaches none of the pins"
  }
  return [mean $arrivals]
}

# The top's own registers are balanced to the slice leaves: the arrival at the
# slice pins plus the slice's own mean insertion. A chain of buffers ahead of
# each group root makes up the difference for that group.
set slice_report [open $::env(SLICE_DIR)/reports/cts_summary.txt]
set slice_text [read $slice_report]
close $slice_report
if {![regexp {flop insertion mean\s+([-0-9.]+) ps} $slice_text -> slice_insertion]
    || ![regexp {flop insertion max\s+([-0-9.]+) ps} $slice_text -> slice_insertion_max]} {
  error "no insertion figures in $::env(SLICE_DIR)/reports/cts_summary.txt"
}
# Arrivals are read from the timer's graph, so each estimate is followed by a
# full timing update.
set_propagated_clock [get_clocks clk_core]
estimate_parasitics -placement
sta::worst_slack -max
set slice_pins [get_pins -of_objects [get_cells -hierarchical -filter "ref_name == cvo_slice"] -filter "lib_pin_name == clk_core"]
set slice_arrivals [concat {*}[lmap pin $slice_pins {rise_arrival $pin}]]
if {[llength $slice_arrivals] != 8} {
  error "the clock reaches [llength $slice_arrivals] of the eight slice clock pins"
}
set slice_leaf [expr {[mean $slice_arrivals] + $slice_insertion}]
set slice_latest [expr {[tcl::mathfunc::max {*}$slice_arrivals] + $slice_insertion_max}]

# Latest slow-corner arrival over a list of clock pins
proc latest_arrival {pins} {
  set arrivals {}
  foreach pin $pins {
    lappend arrivals {*}[rise_arrival $pin]
  }
  return [tcl::mathfunc::max {*}$arrivals]
}

set delay_total 0
foreach root $group_roots {
  set name [$root getName]
  set pins [group_registers $root]
  if {[llength $pins] == 0} {
    error "no registers below $name"
  }
  lassign [centre_of $root] root_x root_y
  set root_input [get_pins $name/A]
  set delay_index 0
  set step 0.0
  while {1} {
    # A group with gated and free branches stops before its latest register
    # passes the slice's latest flop, which sets the insertion and skew of the
    # whole block.
    set missing [expr {$slice_leaf - [mean_arrival $pins]}]
    set latest  [latest_arrival $pins]
    if {$missing < max($step / 2, 5.0) || $latest + $step > $slice_latest || $delay_index >= 40} {
      break
    }
    insert_buffer -buffer_cell $::env(CLOCK_DELAY_BUFFER) -load_pins $root_input \
      -location [list [expr {$root_x / double($dbu) - 2.0 * ($delay_index + 1)}] [expr {$root_y / double($dbu)}]] \
      -buffer_name ${name}_delay_$delay_index -net_name ${name}_delay_${delay_index}_net
    incr delay_index
    estimate_parasitics -placement
    sta::worst_slack -max
    set step [expr {$missing - ($slice_leaf - [mean_arrival $pins])}]
  }
  incr delay_total $delay_index
  puts [format "top balance %s: %d registers, %d delay buffers, mean %.1f ps against the slice leaves' %.1f ps, latest %.1f ps against %.1f ps" \
    $name [llength $pins] $delay_index [mean_arrival $pins] $slice_leaf [latest_arrival $pins] $slice_latest]
}
puts "top balance: $delay_total delay buffers on [llength $group_roots] group roots"
unset_propagated_clock [get_clocks clk_core]
