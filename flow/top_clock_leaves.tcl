# The tree builder splits each top net's sink region as an H-tree, which in a
# channel 20 um high wastes its levels on the short side. Its last buffers
# then drive registers up to 110 um apart, and the farthest saw 215 ps of
# clock slew at FF. Such leaf nets are cut into clusters of at most 30 by
# 30 um. Clusters cut only along x left a leaf in the west strip spanning
# 222 um in y.
#
# A leaf buffer of the tree is copied for each cluster, the copy driven from
# the leaf's own input, so the registers keep the number of stages of the
# rest of their group. A buffer inserted behind the leaf instead cost the cut
# nets' registers a stage that their neighbours on short leaves did not have
# (BUFx4_SL and its wire, 70 ps), and spread the west strip's gated groups over
# 100 ps. A net driven by a group root or a clock gate still gets a buffer
# behind it, since the balance step chains only ahead of the roots.
set leaf_reach  [expr {round(25.0 * $dbu)}]
set leaf_span   [expr {round(30.0 * $dbu)}]
set leaf_master [lindex $::env(CLOCK_BUFFERS) 0]

set leaf_nets {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set driver ""
  set sinks {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isOutputSignal]} {
      set driver $inst
    } elseif {[string match SDFH* [[$inst getMaster] getName]]} {
      lappend sinks [list $iterm {*}[centre_of $inst]]
    }
  }
  if {$driver eq "" || [llength $sinks] < 2 || [string match clk_leaf_gate_* [$driver getName]]} {
    continue
  }
  lassign [centre_of $driver] driver_x driver_y
  set reach 0
  foreach sink $sinks {
    set distance [expr {abs([lindex $sink 1] - $driver_x) + abs([lindex $sink 2] - $driver_y)}]
    set reach [expr {max($reach, $distance)}]
  }
  if {$reach > $leaf_reach} {
    lappend leaf_nets [list $net $sinks $driver]
  }
}

set leaf_index 0
foreach pair $leaf_nets {
  lassign $pair net sinks driver
  set driver_master [$driver getMaster]
  set copied [expr {[string match BUF* [$driver_master getName]] && ![string match clk_core_* [$driver getName]]}]
  lassign [centre_of $driver] driver_x driver_y
  set min_x [tcl::mathfunc::min {*}[lmap sink $sinks {lindex $sink 1}]]
  set min_y [tcl::mathfunc::min {*}[lmap sink $sinks {lindex $sink 2}]]
  array unset bins
  foreach sink $sinks {
    set column [expr {([lindex $sink 1] - $min_x) / $leaf_span}]
    set row    [expr {([lindex $sink 2] - $min_y) / $leaf_span}]
    lappend bins($column,$row) $sink
  }
  set clusters {}
  foreach bin [lsort -dictionary [array names bins]] {
    lappend clusters $bins($bin)
  }

  # The cluster nearest the leaf buffer stays on it, and the buffer moves to
  # that cluster's centre.
  if {$copied} {
    set nearest [lindex [lsort -integer -index 1 [lmap cluster $clusters {
      list $cluster [tcl::mathfunc::min {*}[lmap sink $cluster {
        expr {abs([lindex $sink 1] - $driver_x) + abs([lindex $sink 2] - $driver_y)}
      }]]
    }]] 0 0]
    set clusters [lsearch -all -inline -not -exact $clusters $nearest]
    set leaf_input [[$driver findITerm A] getNet]
    set kept_x [expr {round([::tcl::mathop::+ {*}[lmap sink $nearest {lindex $sink 1}]] / double([llength $nearest]))}]
    set kept_y [expr {round([::tcl::mathop::+ {*}[lmap sink $nearest {lindex $sink 2}]] / double([llength $nearest]))}]
    $driver setLocation $kept_x $kept_y
  }
  foreach cluster $clusters {
    set sum_x 0.0
    set sum_y 0.0
    set pins {}
    foreach sink $cluster {
      set iterm [lindex $sink 0]
      set sum_x [expr {$sum_x + [lindex $sink 1]}]
      set sum_y [expr {$sum_y + [lindex $sink 2]}]
      lappend pins [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    }
    set x [expr {$sum_x / [llength $cluster] / $dbu}]
    set y [expr {$sum_y / [llength $cluster] / $dbu}]
    if {$copied} {
      set copy [odb::dbInst_create $block $driver_master clk_leaf_$leaf_index]
      set copy_net [odb::dbNet_create $block clk_leaf_${leaf_index}_net]
      $copy_net setSigType CLOCK
      [$copy findITerm A] connect $leaf_input
      [$copy findITerm Y] connect $copy_net
      foreach sink $cluster {
        [lindex $sink 0] disconnect
        [lindex $sink 0] connect $copy_net
      }
      $copy setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
      $copy setPlacementStatus PLACED
    } else {
      insert_buffer -buffer_cell $leaf_master -load_pins $pins -location [list $x $y] \
        -buffer_name clk_leaf_$leaf_index -net_name clk_leaf_${leaf_index}_net
    }
    incr leaf_index
  }
}
puts "top leaves: [llength $leaf_nets] nets cut, $leaf_index leaf buffers added"
