# Rising arrival at a pin at one corner, or nothing where the clock does not
# reach it
proc corner_rise_arrival {pin corner} {
  set latest {}
  set paths [[lindex [$pin vertices] 0] path_iterator rise max]
  while {[$paths has_next]} {
    set path [$paths next]
    if {[lindex [$path tag] 1] eq $corner} {
      set arrival [sta::time_sta_ui [$path arrival]]
      if {$latest eq {} || $arrival > $latest} {
        set latest $arrival
      }
    }
  }
  $paths finish
  return $latest
}

proc spread_of {arrivals} {
  set centre [mean $arrivals]
  return [list [tcl::mathfunc::min {*}$arrivals] $centre [tcl::mathfunc::max {*}$arrivals] \
    [expr {$centre - [tcl::mathfunc::min {*}$arrivals]}] [expr {[tcl::mathfunc::max {*}$arrivals] - $centre}]]
}

# Clock stages from the tap above a register down to the register, as cell,
# master, input and output arrival
proc clock_path_stages {clock_iterm} {
  set stages {}
  set iterm $clock_iterm
  while {1} {
    set driver NULL
    foreach other [[$iterm getNet] getITerms] {
      if {[$other isOutputSignal]} {
        set driver [$other getInst]
      }
    }
    if {$driver eq "NULL"} {
      break
    }
    set master [[$driver getMaster] getName]
    set input [$driver findITerm [expr {[string match ICG* $master] ? "CLK" : "A"}]]
    set output [$driver getFirstOutput]
    set stage_in  [rise_arrival [get_pins [$driver getName]/[[$input getMTerm] getName]]]
    set stage_out [rise_arrival [get_pins [$driver getName]/[[$output getMTerm] getName]]]
    set stages [linsert $stages 0 [list [$driver getName] $master $stage_in $stage_out]]
    if {[string match clk_core_local* [$driver getName]]} {
      break
    }
    set iterm $input
  }
  return $stages
}

# TOP REGISTERS AGAINST THE SLICE FLOPS
set window [slice_window]
set window_low  [dict get $window low]
set window_high [dict get $window high]
set pin_arrivals [dict get $window pins]
set pin_mean [mean $pin_arrivals]

set report [open $reports/cts_top_window.txt w]
puts $report "cvo_top clk_core against the slice flops, slow corner, estimated wires, after repair"
puts $report ""
puts $report [format "  slice clock pins           %7.1f to %7.1f ps, mean %.1f ps, spread %.1f ps" \
  [tcl::mathfunc::min {*}$pin_arrivals] [tcl::mathfunc::max {*}$pin_arrivals] $pin_mean \
  [expr {[tcl::mathfunc::max {*}$pin_arrivals] - [tcl::mathfunc::min {*}$pin_arrivals]}]]
puts $report [format "  slice flops from the pin   %7.1f / %.1f / %.1f ps (min / mean / max, %s)" \
  [dict get $slice_insertion min] [dict get $slice_insertion mean] [dict get $slice_insertion max] \
  $::env(SLICE_DIR)/clock_window.txt]
puts $report [format "  slice flop window          %7.1f to %7.1f ps, mean %.1f ps" $window_low $window_high [dict get $window target]]

# Groups
puts $report ""
puts $report [format "  %-28s %9s %5s %-6s %7s %7s %7s %7s %7s" group registers delay "stop" min mean max early late]
set all_arrivals {}
set late_groups {}
foreach root $group_roots {
  set name [$root getName]
  set pins [group_registers $root]
  set arrivals [slow_arrivals $pins]
  lappend all_arrivals {*}$arrivals
  set early 0
  set late 0
  foreach arrival $arrivals {
    incr early [expr {$arrival < $window_low}]
    incr late  [expr {$arrival > $window_high}]
  }
  lassign [dict get $balance $name] delay_count stop
  lassign [spread_of $arrivals] earliest centre latest
  puts $report [format "  %-28s %9d %5d %-6s %7.1f %7.1f %7.1f %7d %7d" $name [llength $pins] $delay_count $stop \
    $earliest $centre $latest $early $late]
  if {$late > 0 && $delay_count == 0} {
    set latest_pin [lindex $pins [lsearch -exact -real $arrivals $latest]]
    lappend late_groups $name $latest_pin
  }
}
lassign [spread_of $all_arrivals] earliest centre latest
set outside 0
foreach arrival $all_arrivals {
  incr outside [expr {$arrival < $window_low || $arrival > $window_high}]
}
puts $report [format "  %-28s %9d %5d %-6s %7.1f %7.1f %7.1f" "all top registers" [llength $all_arrivals] \
  [::tcl::mathop::+ {*}[lmap entry [dict values $balance] {lindex $entry 0}]] "" $earliest $centre $latest]
puts $report [format "  registers outside the window: %d" $outside]

# Port registers
# Each group's port registers against their own mean, at both corners
puts $report ""
puts $report "  feature and result port registers, early and late against the group's mean (limit 15 ps)"
puts $report [format "  %-28s %9s %16s %16s" group registers "slow" "fast"]
foreach root $group_roots {
  set name [$root getName]
  if {![string match *_port* $name]} {
    continue
  }
  set pins [lmap pin [group_registers $root] {
    if {![dict exists $port_registers [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getName]]} {
      continue
    }
    set pin
  }]
  if {[llength $pins] == 0} {
    continue
  }
  set slow [spread_of [lmap pin $pins {corner_rise_arrival $pin slow}]]
  set fast [spread_of [lmap pin $pins {corner_rise_arrival $pin fast}]]
  set flag [expr {max([lindex $slow 3], [lindex $slow 4], [lindex $fast 3], [lindex $fast 4]) > 15.0 ? "  over" : ""}]
  puts $report [format "  %-28s %9d %7.1f / %-6.1f %7.1f / %-6.1f%s" $name [llength $pins] \
    [lindex $slow 3] [lindex $slow 4] [lindex $fast 3] [lindex $fast 4] $flag]
}

set port_pins [lmap name [dict keys $port_registers] {get_pins $name/CLK}]
set slow [spread_of [lmap pin $port_pins {corner_rise_arrival $pin slow}]]
set fast [spread_of [lmap pin $port_pins {corner_rise_arrival $pin fast}]]
puts $report [format "  %-28s %9d %7.1f / %-6.1f %7.1f / %-6.1f" "all port registers" [llength $port_pins] \
  [lindex $slow 3] [lindex $slow 4] [lindex $fast 3] [lindex $fast 4]]

# Bus registers
set bus_tap [$block findInst clk_core_local_bus]
if {$bus_tap ne "NULL"} {
  set bus_pins {}
  foreach name [dict keys $bus_registers] {
    lappend bus_pins [get_pins $name/CLK]
  }
  set bus [spread_of [slow_arrivals $bus_pins]]
  set tap_arrival [rise_arrival [get_pins clk_core_local_bus/Y]]
  puts $report ""
  puts $report [format "  bus tap clk_core_local_bus output %.1f ps, %+.1f ps from the slice pins' mean" \
    $tap_arrival [expr {$tap_arrival - $pin_mean}]]
  puts $report [format "  bus registers (%d) %.1f / %.1f / %.1f ps, %.1f to %.1f ps after the slice pins' mean" \
    [llength $bus_pins] {*}[lrange $bus 0 2] [expr {[lindex $bus 0] - $pin_mean}] [expr {[lindex $bus 2] - $pin_mean}]]
  puts $report [format "  against the slice flops' mean insertion from the pin (%.1f ps): %+.1f to %+.1f ps" \
    [dict get $slice_insertion mean] [expr {[lindex $bus 0] - [dict get $window target]}] \
    [expr {[lindex $bus 2] - [dict get $window target]}]]
}

# Late groups
# A group past the window without a delay buffer is late by its own tree, so
# the stages of its latest register are listed.
foreach {name pin} $late_groups {
  puts $report ""
  puts $report [format "  %s: latest register %s at %.1f ps, %.1f ps past the window, without delay buffers" \
    $name [get_full_name $pin] [rise_arrival $pin] [expr {[rise_arrival $pin] - $window_high}]]
  set previous {}
  foreach stage [clock_path_stages [sta::sta_to_db_pin $pin]] {
    lassign $stage cell master stage_in stage_out
    set wire [expr {$previous eq {} ? 0.0 : $stage_in - $previous}]
    puts $report [format "    %-40s %-22s in %7.1f ps, wire %5.1f ps, cell %5.1f ps" $cell $master $stage_in $wire [expr {$stage_out - $stage_in}]]
    set previous $stage_out
  }
  puts $report [format "    %-40s %-22s in %7.1f ps, wire %5.1f ps" [get_full_name $pin] "" [rise_arrival $pin] [expr {[rise_arrival $pin] - $previous}]]
}
close $report
puts [exec cat $reports/cts_top_window.txt]

# INPUT HOLD
# Run from here, after the stage's own repair and placement, so that the
# step belongs to the top's stage alone.
source flow/port_hold.tcl
