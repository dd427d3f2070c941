# Buffers of a hold chain for a pin's hold and setup slack (ps) at a stage
# delay of fast at FF and slow at SS, as the count and whether setup held the
# count short; the count is 0 where hold is met or unknown
proc chain_length {pin hold_target setup_target fast slow} {
  set hold_slack  [get_property $pin slack_min]
  set setup_slack [get_property $pin slack_max]
  if {![string is double -strict $hold_slack] || $hold_slack >= $hold_target} {
    return {0 0}
  }
  set count [expr {int(ceil(($hold_target - $hold_slack) / $fast))}]
  set room  [expr {int(floor(($setup_slack - $setup_target) / $slow))}]
  if {$room < $count} {
    return [list [expr {max($room, 0)}] 1]
  }
  return [list $count 0]
}

# A chain of count buffers of master from a net, spread from (x_start,
# y_start) towards (x_end, y_end); returns the chain's last net
proc add_chain {master prefix previous count x_start y_start x_end y_end} {
  global block chain_serial
  if {![info exists chain_serial]} {
    set chain_serial 0
  }
  for {set stage 0} {$stage < $count} {incr stage} {
    set name ${prefix}_$chain_serial
    incr chain_serial
    set share [expr {($stage + 1.0) / ($count + 1)}]
    set inst [odb::dbInst_create $block $master $name]
    $inst setLocation [expr {int($x_start + $share * ($x_end - $x_start))}] \
      [expr {int($y_start + $share * ($y_end - $y_start))}]
    $inst setPlacementStatus PLACED
    set next [odb::dbNet_create $block ${name}_net]
    [$inst findITerm A] connect $previous
    [$inst findITerm Y] connect $next
    set previous $next
  }
  return $previous
}
