# The trunk to the slices is built at placement. Only the top's own
# registers get a tree here, behind group roots and their clock gates.
#
# The top's registers lie in the channel between the two slice rows and in
# the strips at the die's edges, about 790 um from end to end. One tree for
# all of them, from the trunk's centre, spread them over 349 ps: the builder
# joined leaf buffers hundreds of um apart by unbuffered wires (one branch net
# of 113 fF took 350 ps). So the registers are split by position into two
# groups on each side of every trunk column buffer, and each group gets a root
# buffer at its centre, fed from the column buffer's net, which reaches the
# slice pins. Each group's tree is then short, and the balance step after the
# tree sets each group's mean to the slice leaves.
set local_buffer [lindex [lsearch -all -inline -glob [lmap inst [$block getInsts] {$inst getName}] clk_core_local*] 0]
if {$local_buffer eq ""} {
  error "no clk_core_local buffer from placement"
}
set local_buffer [$block findInst $local_buffer]
set local_net  [[$local_buffer getFirstOutput] getNet]
set local_feed [[$local_buffer findITerm A] getNet]

# Column buffers of the trunk, west to east
set columns {}
foreach inst [$block getInsts] {
  if {[string match clk_trunk_column* [$inst getName]]} {
    lassign [centre_of $inst] x y
    lappend columns [list $x $y [[$inst getFirstOutput] getNet]]
  }
}
set columns [lsort -integer -index 0 $columns]
if {[llength $columns] == 0} {
  error "no trunk column buffers from placement"
}

# Every load of the local net is a register clock pin or a clock gate's input.
set sinks {}
foreach iterm [$local_net getITerms] {
  if {[$iterm isInputSignal]} {
    lassign [centre_of [$iterm getInst]] x y
    lappend sinks [list $iterm $x $y]
  }
}

# Group index: 2 * column + (east of the column buffer)
proc column_group {columns x} {
  set best 0
  set best_distance {}
  set index 0
  foreach column $columns {
    set distance [expr {abs([lindex $column 0] - $x)}]
    if {$best_distance eq {} || $distance < $best_distance} {
      set best $index
      set best_distance $distance
    }
    incr index
  }
  return [expr {2 * $best + ($x >= [lindex [lindex $columns $best] 0])}]
}

# Clock gates get a root of their own in each group, so that the balance step
# can start their branches earlier by the gate and its tree. On one root, the
# gated port registers of the west strip came 127 ps after the mean at FF.
#
# Sinks more than 50 um north or south of the channel form groups of their
# own, whose root is fed by a buffer in the channel. The two reset
# synchronizer flops at the south-west corner, on the same root as the west
# strip, had put a 215 um branch on the first column's net and delayed every
# root on it by about 60 ps. The tree builder moves a root to its sinks, so
# the feed buffer keeps that branch off the column's net.
set channel_y [lindex [lindex $columns 0] 1]
set far_dbu   [expr {round(50.0 * $dbu)}]
set groups [dict create]
foreach sink $sinks {
  set kind [expr {[string match ICG* [[[[lindex $sink 0] getInst] getMaster] getName]] ? "_gated" : ""}]
  set dy [expr {[lindex $sink 2] - $channel_y}]
  if {$dy > $far_dbu} {
    append kind _north
  } elseif {$dy < -$far_dbu} {
    append kind _south
  }
  dict lappend groups [list [column_group $columns [lindex $sink 1]] $kind] $sink
}

set root_master [[ord::get_db] findMaster $::env(CLOCK_ROOT_BUFFER)]
set group_roots {}
set tree_nets {}
foreach key [lsort -index 0 -integer [dict keys $groups]] {
  lassign $key index kind
  set members [dict get $groups $key]
  set sum_x 0.0
  set sum_y 0.0
  foreach sink $members {
    set sum_x [expr {$sum_x + [lindex $sink 1]}]
    set sum_y [expr {$sum_y + [lindex $sink 2]}]
  }
  set root_x [expr {round($sum_x / [llength $members])}]
  set root_y [expr {round($sum_y / [llength $members])}]
  set root [odb::dbInst_create $block $root_master clk_core_group_$index$kind]
  set net  [odb::dbNet_create $block clk_core_group_$index${kind}_net]
  $net setSigType CLOCK
  set feed [lindex [lindex $columns [expr {$index / 2}]] 2]
  if {[string match *_north $kind] || [string match *_south $kind]} {
    set feed_buffer [odb::dbInst_create $block $root_master clk_core_group_$index${kind}_feed]
    set feed_net [odb::dbNet_create $block clk_core_group_$index${kind}_feed_net]
    $feed_net setSigType CLOCK
    [$feed_buffer findITerm A] connect $feed
    [$feed_buffer findITerm Y] connect $feed_net
    $feed_buffer setLocation $root_x $channel_y
    $feed_buffer setPlacementStatus PLACED
    $feed_buffer setSourceType USER
    set feed $feed_net
  }
  [$root findITerm A] connect $feed
  [$root findITerm Y] connect $net
  foreach sink $members {
    set iterm [lindex $sink 0]
    $iterm disconnect
    $iterm connect $net
  }
  $root setLocation $root_x $root_y
  $root setPlacementStatus PLACED
  # The tree builder skips a net whose driver looks like one of its own
  # buffers, so the root is marked as placed by the user.
  $root setSourceType USER
  lappend group_roots $root
  lappend tree_nets $net
  puts [format "top group %d%s: %d sinks, root at (%.1f, %.1f) um" $index $kind [llength $members] \
    [expr {$root_x / double($dbu)}] [expr {$root_y / double($dbu)}]]
}

# The local buffer from placement is left without loads.
odb::dbInst_destroy $local_buffer
odb::dbNet_destroy $local_net
if {[llength [$local_feed getITerms]] == 0 && [llength [$local_feed getBTerms]] == 0} {
  odb::dbNet_destroy $local_feed
}

lappend tree_nets [[$block findBTerm clk_fabric] getNet]
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    lappend tree_nets [[$inst findITerm GCLK] getNet]
  }
}

# The names go as plain text, since a Tcl list would escape the backslashes
# that the database keeps in names with brackets.
lappend cts_args -clk_nets [join [lmap net $tree_nets {$net getName}] " "]
