# The resizer's hold repair makes no step on paths that start at an input
# port: at global route it stopped converging on the feature inputs' paths
# into the west strip's port registers (run record "Top clock builds 4 and
# 5") and, once those had chains from here, on scan_in[16] into the first
# flop of the top's chain (run record "RTL repairs"). So every input's port
# buffer gets a chain of buffers behind it, sized here from the path's own
# slacks. The guard covers the later clock that the strip's registers see on
# global-route wires at FF.
set hold_cell    $::env(PORT_HOLD_CELL)
set hold_target  [expr {$::env(HOLD_MARGIN_PS) + $::env(PORT_HOLD_GUARD_PS)}]
set setup_target [expr {$::env(SETUP_MARGIN_PS) + $::env(PORT_HOLD_SETUP_RESERVE_PS)}]
set hold_master  [[ord::get_db] findMaster $hold_cell]
if {$hold_master eq "NULL"} {
  error "no master $hold_cell"
}

# Port buffer output pins of the inputs, but for the clocks and the ports that
# case analysis holds
proc port_buffer_outputs {} {
  global block
  set outputs {}
  foreach port [all_inputs -no_clocks] {
    if {[get_full_name $port] in {scan_en test_mode}} {
      continue
    }
    set net [[$block findBTerm [get_full_name $port]] getNet]
    if {$net eq "NULL" || [llength [$net getITerms]] != 1} {
      continue
    }
    set inst [[lindex [$net getITerms] 0] getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} {
      continue
    }
    lappend outputs [$inst findITerm Y]
  }
  return $outputs
}

# A chain of count buffers between a driver and every load of its net, placed
# on the line from the driver to the loads' centre
set hold_index 0
proc insert_chain {driver count} {
  global block hold_master hold_index
  set net [$driver getNet]
  set loads {}
  set x_sum 0
  set y_sum 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
      lassign [$iterm getAvgXY] found x y
      incr x_sum $x
      incr y_sum $y
    }
  }
  lassign [[$driver getInst] getLocation] x_start y_start
  set x_end [expr {$x_sum / [llength $loads]}]
  set y_end [expr {$y_sum / [llength $loads]}]
  set previous $net
  for {set stage 0} {$stage < $count} {incr stage} {
    set name port_hold_$hold_index
    incr hold_index
    set share [expr {($stage + 1.0) / ($count + 1)}]
    set inst [odb::dbInst_create $block $hold_master $name]
    $inst setLocation [expr {int($x_start + $share * ($x_end - $x_start))}] \
      [expr {int($y_start + $share * ($y_end - $y_start))}]
    $inst setPlacementStatus PLACED
    set next [odb::dbNet_create $block ${name}_net]
    [$inst findITerm A] connect $previous
    [$inst findITerm Y] connect $next
    set previous $next
  }
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $previous
  }
}

# Worst hold and setup slack of the inputs' paths
proc port_path_slacks {} {
  set hold_worst  1e30
  set setup_worst 1e30
  foreach driver [port_buffer_outputs] {
    set pin [get_pins [[$driver getInst] getName]/Y]
    set hold_worst  [expr {min($hold_worst, [get_property $pin slack_min])}]
    set setup_worst [expr {min($setup_worst, [get_property $pin slack_max])}]
  }
  return [format "hold %.1f ps, setup %.1f ps" $hold_worst $setup_worst]
}
set before [port_path_slacks]

# Each round sizes the chains from the slacks that the previous round left
# Slacks read in ps
set stage_delay_fast $::env(PORT_HOLD_STAGE_FAST_PS)
set stage_delay_slow $::env(PORT_HOLD_STAGE_SLOW_PS)
set rounds {}
for {set round 0} {$round < 2} {incr round} {
  set chains 0
  set stages 0
  set short_of_setup 0
  foreach driver [port_buffer_outputs] {
    set pin [get_pins [[$driver getInst] getName]/Y]
    set hold_slack  [get_property $pin slack_min]
    set setup_slack [get_property $pin slack_max]
    if {![string is double -strict $hold_slack] || $hold_slack >= $hold_target} {
      continue
    }
    set count [expr {int(ceil(($hold_target - $hold_slack) / $stage_delay_fast))}]
    set room  [expr {int(floor(($setup_slack - $setup_target) / $stage_delay_slow))}]
    if {$room < $count} {
      incr short_of_setup
      set count [expr {max($room, 0)}]
    }
    if {$count == 0} {
      continue
    }
    insert_chain $driver $count
    incr chains
    incr stages $count
  }
  lappend rounds [format "  round %d: %d chains, %d buffers, %d held short by setup" $round $chains $stages \
    $short_of_setup]
  estimate_parasitics -placement
}

# PLACEMENT AND REPORT
apply_padding
detailed_placement
check_placement -verbose
estimate_parasitics -placement
set report [open $reports/cts_port_hold.txt w]
puts $report "input hold chains of $hold_cell, to $hold_target ps of hold slack"
puts $report "  input paths before: $before"
puts $report [join $rounds \n]
puts $report "  input paths after:  [port_path_slacks]"
puts $report [format "  worst hold slack (fast)    %8.1f ps" [sta::worst_slack -min -corner fast]]
puts $report [format "  worst setup slack (slow)   %8.1f ps" [sta::worst_slack -max -corner slow]]
close $report
puts [exec cat $reports/cts_port_hold.txt]
