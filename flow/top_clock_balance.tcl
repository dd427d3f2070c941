# Mean slow-corner arrival at the top's own clk_core flops
proc local_flop_arrival {} {
  set arrivals {}
  foreach pin [get_pins -hierarchical */CLK] {
    set cell [get_cells -of_objects $pin]
    if {![string match SDFH* [get_property $cell ref_name]]} {
      continue
    }
    if {"clk_core" ni [lmap clock [get_property $pin clocks] {get_name $clock}]} {
      continue
    }
    lappend arrivals {*}[rise_arrival $pin]
  }
  if {[llength $arrivals] == 0} {
    error "the clock reaches none of the top's clk_core flops"
  }
  return [mean $arrivals]
}

# The top's own registers are balanced to the slice leaves: the arrival at the
# slice pins plus the slice's own mean insertion. A chain of buffers ahead of
# the local tree makes up the difference.
set slice_report [open $::env(SLICE_DIR)/reports/cts_summary.txt]
set slice_text [read $slice_report]
close $slice_report
if {![regexp {flop insertion mean\s+([-0-9.]+) ps} $slice_text -> slice_insertion]} {
  error "no insertion figure in $::env(SLICE_DIR)/reports/cts_summary.txt"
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

# The local roots are every load of the trunk's centre buffer that is not a
# trunk buffer.
set local_pins {}
foreach iterm [[[$centre getFirstOutput] getNet] getITerms] {
  set inst [$iterm getInst]
  if {[$iterm isInputSignal] && ![string match *clk_trunk* [$inst getName]]} {
    lappend local_pins [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
    lassign [centre_of $inst] local_x local_y
  }
}
if {[llength $local_pins] == 0} {
  error "no local clock root on the trunk's centre net"
}

set delay_index 0
set step 0.0
while {1} {
  estimate_parasitics -placement
  sta::worst_slack -max
  set local_leaf [local_flop_arrival]
  set missing [expr {$slice_leaf - $local_leaf}]
  puts [format "top balance: slice leaves %.1f ps, local leaves %.1f ps" $slice_leaf $local_leaf]
  if {$missing < max($step, 10.0) || $delay_index >= 40} {
    break
  }
  insert_buffer -buffer_cell $::env(CLOCK_DELAY_BUFFER) -load_pins $local_pins \
    -location [list [expr {$local_x / double($dbu) + 2.0 * $delay_index}] [expr {$local_y / double($dbu)}]] \
    -buffer_name clk_core_delay_$delay_index -net_name clk_core_delay_${delay_index}_net
  incr delay_index
  estimate_parasitics -placement
  sta::worst_slack -max
  set step [expr {$missing - ($slice_leaf - [local_flop_arrival])}]
}
puts "top balance: $delay_index delay buffers, [llength $local_pins] local roots"
unset_propagated_clock [get_clocks clk_core]
