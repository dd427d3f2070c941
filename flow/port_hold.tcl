# The resizer's hold repair makes no step on paths that start at an input
# port: at global route it stopped converging on the feature inputs' paths
# into the west strip's port registers (run record "Top clock builds 4 and
# 5") and, once those had chains from here, on scan_in[16] into the first
# flop of the top's chain (run record "RTL repairs"). So every input's port
# buffer gets a chain of buffers behind it, sized here from the path's own
# slacks. The guard covers the later clock that the strip's registers see on
# global-route wires at FF.
source flow/chains.tcl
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
proc insert_chain {driver count} {
  global hold_master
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
  set last [add_chain $hold_master port_hold $net $count $x_start $y_start \
    [expr {$x_sum / [llength $loads]}] [expr {$y_sum / [llength $loads]}]]
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $last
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
    lassign [chain_length $pin $hold_target $setup_target $stage_delay_fast $stage_delay_slow] count short
    incr short_of_setup $short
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
