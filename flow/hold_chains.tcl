# The resizer's hold repair at the top's global route stops converging on the
# trees of top builds 3 onward: it keeps inserting buffers while the worst
# endpoint stays where it is, whether or not setup violations are allowed
# (run record "RTL repairs"). Every endpoint short of the hold margin gets a
# chain of buffers in front of its own pin instead, sized from that pin's
# hold and setup slack, in two rounds.
source flow/chains.tcl
set chain_cell   $::env(PORT_HOLD_CELL)
set chain_master [[ord::get_db] findMaster $chain_cell]
if {$chain_master eq "NULL"} {
  error "no master $chain_cell"
}
set chain_target $::env(HOLD_MARGIN_PS)
set chain_setup  [expr {$::env(SETUP_MARGIN_PS) + $::env(PORT_HOLD_SETUP_RESERVE_PS)}]
set chain_fast   $::env(PORT_HOLD_STAGE_FAST_PS)
set chain_slow   $::env(PORT_HOLD_STAGE_SLOW_PS)

# Names of the endpoints below the target, read before any other query,
# since a later search frees the path ends
proc short_endpoints {target} {
  set names {}
  foreach path_end [find_timing_paths -path_delay min -group_path_count 1000000 -endpoint_path_count 1 \
                      -slack_max $target] {
    lappend names [get_full_name [get_property $path_end endpoint]]
  }
  return $names
}

# A chain of count buffers between a load pin and its net, at the pin
proc insert_load_chain {iterm count} {
  global chain_master
  set net [$iterm getNet]
  lassign [$iterm getAvgXY] found x y
  $iterm disconnect
  $iterm connect [add_chain $chain_master hold_chain $net $count $x $y $x $y]
}

set chain_rounds {}
for {set round 0} {$round < 2} {incr round} {
  set names [short_endpoints $chain_target]
  set chains 0
  set stages 0
  set short_of_setup 0
  set skipped 0
  foreach name $names {
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
      incr skipped
      continue
    }
    set iterm [sta::sta_to_db_pin $pin]
    lassign [chain_length $pin $chain_target $chain_setup $chain_fast $chain_slow] count short
    incr short_of_setup $short
    if {$count == 0} {
      continue
    }
    insert_load_chain $iterm $count
    incr chains
    incr stages $count
  }
  lappend chain_rounds [format "  round %d: %d endpoints short, %d chains, %d buffers, %d held short by setup, %d ports" \
    $round [llength $names] $chains $stages $short_of_setup $skipped]
  estimate_parasitics -global_routing
}
puts "hold chains of $chain_cell to $chain_target ps"
puts [join $chain_rounds \n]
report_worst_slack -min -digits 1
report_worst_slack -max -digits 1
