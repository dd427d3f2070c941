# The slice's clk_core tree is built here rather than by the tree builder,
# which balanced the RTL clock gates' subtrees against the free registers with
# chains of buffers. Every register hangs on a leaf cell of its own cluster: a
# copy of its RTL clock gate, or a plain buffer of the same delay for a free
# register. Above the leaves every path has the same stages, root, quadrant
# and branch, so nothing needs balancing.
set leaf_gate_master   [[ord::get_db] findMaster $::env(CLOCK_LEAF_GATE)]
set leaf_buffer_master [[ord::get_db] findMaster $::env(CLOCK_LEAF_BUFFER)]
set branch_master      [[ord::get_db] findMaster $::env(CLOCK_BRANCH_BUFFER)]
set root_master        [[ord::get_db] findMaster $::env(CLOCK_ROOT_BUFFER)]
set sram_tap_master    [[ord::get_db] findMaster $::env(SRAM_CLOCK_BUFFER)]
set leaf_cap_limit     $::env(CLOCK_LEAF_CAP_FF)
set branch_cap_limit   $::env(CLOCK_BRANCH_CAP_FF)

source flow/clock_leaves.tcl

# SINKS
# The pin's net reaches the RTL clock gates, the free registers and the SRAMs.
set pin_net [[$block findBTerm clk_core] getNet]
set groups {}
set free_items {}
foreach iterm [$pin_net getITerms] {
  if {![$iterm isInputSignal]} {
    continue
  }
  set inst   [$iterm getInst]
  set master [[$inst getMaster] getName]
  if {[string match SDFH* $master]} {
    lappend free_items [list $iterm {*}[pin_centre $iterm] [lib_pin_cap $master CLK]]
  } elseif {[string match ICG* $master]} {
    lappend groups [list $inst [gated_items $inst]]
  } elseif {$master ne $::env(SRAM_MASTER)} {
    error "clk_core reaches [$inst getName] ($master)"
  }
}
puts "slice tree: [llength $groups] clock gates, [llength $free_items] free registers"

# LEAVES
# Each gate's registers and the free registers are cut into clusters by load.
# A gated cluster gets a copy of its gate on the gate's enable and test enable;
# a free cluster gets a buffer, since a gate with its enable tied high passes
# no edge in the flow's timer and would leave its registers untimed.
set leaves {}
set leaf_index 0
foreach group [concat $groups [list [list {} $free_items]]] {
  lassign $group gate items
  if {![llength $items]} {
    continue
  }
  foreach cluster [cap_clusters $items $leaf_cap_limit] {
    if {$gate ne {}} {
      set input [leaf_cell $gate $leaf_gate_master clk_leaf_gate_$leaf_index clk_leaf_net_$leaf_index $cluster]
      set input_cap [lib_pin_cap $::env(CLOCK_LEAF_GATE) CLK]
    } else {
      set input [leaf_cell {} $leaf_buffer_master clk_leaf_$leaf_index clk_leaf_net_$leaf_index $cluster]
      set input_cap [lib_pin_cap $::env(CLOCK_LEAF_BUFFER) A]
    }
    lappend leaves [list $input {*}[centroid $cluster] $input_cap [cluster_cap $cluster] [llength $cluster]]
    incr leaf_index
  }
}

# The RTL gates are left without loads.
foreach group $groups {
  set gate [lindex $group 0]
  set gated_net [[$gate findITerm GCLK] getNet]
  odb::dbInst_destroy $gate
  odb::dbNet_destroy $gated_net
}

set leaf_caps [lmap leaf $leaves {lindex $leaf 4}]
puts [format "slice tree: %d leaves, estimated load %.1f to %.1f fF, mean %.1f fF" [llength $leaves] \
  [tcl::mathfunc::min {*}$leaf_caps] [tcl::mathfunc::max {*}$leaf_caps] [expr {[tcl::mathop::+ {*}$leaf_caps] / [llength $leaf_caps]}]]

# QUADRANTS
# The leaves are halved along x and each half along y at the cut that evens
# out the estimated loads. Halved by count, the south-east quadrant, where the
# registers thin out, carried 59 fF against 38 fF and came 10 ps late.
proc even_halves {items index} {
  set sorted [lsort -real -index $index $items]
  set count  [llength $sorted]
  set best {}
  set best_load 0
  for {set cut [expr {$count * 3 / 10}]} {$cut <= $count * 7 / 10} {incr cut} {
    set load [expr {max([cluster_cap [lrange $sorted 0 $cut-1]], [cluster_cap [lrange $sorted $cut end]])}]
    if {$best eq {} || $load < $best_load} {
      set best $cut
      set best_load $load
    }
  }
  return [list [lrange $sorted 0 $best-1] [lrange $sorted $best end]]
}

set quadrants {}
foreach half [even_halves $leaves 1] {
  lappend quadrants {*}[even_halves $half 2]
}

# BRANCHES
set quadrant_cells {}
set branch_count 0
foreach quadrant $quadrants index {0 1 2 3} {
  set net [new_clock_net clk_quadrant_net_$index]
  set branch_index 0
  set branch_points {}
  foreach cluster [cap_clusters $quadrant $branch_cap_limit] {
    lassign [centroid $cluster] x y
    set branch [place_cell $branch_master clk_branch_${index}_$branch_index $x $y]
    set branch_net [new_clock_net clk_branch_net_${index}_$branch_index]
    [$branch findITerm A] connect $net
    [$branch findITerm Y] connect $branch_net
    foreach leaf $cluster {
      [lindex $leaf 0] connect $branch_net
    }
    lappend branch_points [list $branch $x $y]
    incr branch_index
  }
  incr branch_count $branch_index
  lappend quadrant_cells [list $net [centroid $branch_points]]
}

# ROOT AND QUADRANT BUFFERS
# Each quadrant buffer sits at the centroid of its branches and the root at
# the middle of the four, so that the root's four wires are about equal.
#
# The root and the quadrant buffers stand on rows in the middle of a gap
# between two M6 strap pairs, so that the trunk reaches their pins on M6
# with its spacing. In build 1 the two northern quadrant buffers came out at
# 176 um, just above a strap pair, and the router joined them to the root's
# net by a 30 um run on M4.
set m6_straps {}
set m6 [[[ord::get_db] getTech] findLayer M6]
foreach strap_net [$block getNets] {
  if {![$strap_net isSpecial]} {
    continue
  }
  foreach swire [$strap_net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [$box getTechLayer] eq $m6} {
        lappend m6_straps [list [$box yMin] [$box yMax]]
      }
    }
  }
}
set m6_gaps {}
set previous {}
foreach strap [lsort -integer -index 0 -unique $m6_straps] {
  if {$previous ne {} && [lindex $strap 0] - [lindex $previous 1] > round(0.5 * $dbu)} {
    lappend m6_gaps [expr {([lindex $previous 1] + [lindex $strap 0]) / 2.0 / $dbu}]
  }
  set previous $strap
}
if {[llength $m6_gaps] == 0} {
  error "slice tree: no gaps between M6 straps"
}
set row_height [expr {[[[lindex [$block getRows] 0] getSite] getHeight] / double($dbu)}]
# Lower edge of a cell whose centre is at the nearest gap's middle
proc clear_y {y} {
  global m6_gaps row_height
  set best [lindex [lsort -real -index 1 [lmap gap $m6_gaps {list $gap [expr {abs($gap - $y)}]}]] 0 0]
  return [expr {$best - $row_height / 2.0}]
}

set root_net [new_clock_net clk_trunk_root_net]
set quadrant_points {}
foreach quadrant $quadrant_cells index {0 1 2 3} {
  lassign $quadrant net point
  set point [list [lindex $point 0] [clear_y [lindex $point 1]]]
  set buffer [place_cell $root_master clk_quadrant_$index {*}$point]
  [$buffer findITerm A] connect $root_net
  [$buffer findITerm Y] connect $net
  lappend quadrant_points [list $buffer {*}$point]
}
set xs [lmap point $quadrant_points {lindex $point 1}]
set ys [lmap point $quadrant_points {lindex $point 2}]
set root_x [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}]
set root_y [clear_y [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]]
set root [place_cell $root_master clk_trunk_root $root_x $root_y]
[$root findITerm A] connect $pin_net
[$root findITerm Y] connect $root_net

# SRAM TAPS
# The SRAMs hang on a root of their own beside the main root, through a
# feeder at the middle of each SRAM column and a tap beside each clock pin,
# so that the long wires run on non-leaf nets in the clock layers and the
# root's own net stays even. The SRAMs then see the edge about a stage before
# the registers, which covers part of their input hold and gives the read
# path the same time. Feeders on the root's net had delayed the two southern
# quadrants by 10 ps, and on a quadrant's net the long wires had slowed its
# branches by up to 40 ps.
set srams {}
foreach iterm $sram_clock_pins {
  lappend srams [list $iterm {*}[pin_centre $iterm]]
}
if {[llength $srams] != 8} {
  error "slice tree: [llength $srams] SRAMs, expected 8"
}
set sram_root [place_cell $branch_master clk_sram_root [expr {$root_x + 2.0}] $root_y]
set sram_root_net [new_clock_net clk_sram_root_net]
[$sram_root findITerm A] connect $pin_net
[$sram_root findITerm Y] connect $sram_root_net
set sorted [lsort -real -index 1 $srams]
set tap_index 0
foreach column [list [lrange $sorted 0 3] [lrange $sorted 4 7]] name {west east} {
  lassign [centroid $column] pin_x pin_y
  set sram_box [[[lindex [lindex $column 0] 0] getInst] getBBox]
  set side [expr {$pin_x * $dbu < ([$sram_box xMin] + [$sram_box xMax]) / 2 ? -1 : 1}]
  set offset [expr {$side * ($::env(MACRO_HALO_X) + 1.0)}]
  set feeder [place_cell $branch_master clk_sram_feed_$name [expr {$pin_x + $offset}] $pin_y]
  set feeder_net [new_clock_net clk_sram_feed_net_$name]
  [$feeder findITerm A] connect $sram_root_net
  [$feeder findITerm Y] connect $feeder_net
  foreach sram $column {
    lassign $sram iterm pin_x pin_y
    set tap [place_cell $sram_tap_master clk_sram_$tap_index [expr {$pin_x + $offset}] $pin_y]
    set tap_net [new_clock_net clk_sram_net_$tap_index]
    [$tap findITerm A] connect $feeder_net
    [$tap findITerm Y] connect $tap_net
    $iterm connect $tap_net
    incr tap_index
  }
}

puts [format "slice tree: root at (%.1f, %.1f) um, 4 quadrants, %d branches, %d leaves, %d SRAM taps" \
  $root_x $root_y $branch_count [llength $leaves] $tap_index]

# The pin's net must carry the two roots only and the root's net the four
# quadrant buffers, since the trunk rule and the SRAM feed depend on them.
set pin_loads [lsort [lmap iterm [$pin_net getITerms] {[$iterm getInst] getName}]]
if {$pin_loads ne {clk_sram_root clk_trunk_root}} {
  error "slice tree: the clock pin's net reaches $pin_loads"
}
set root_loads [lmap iterm [$root_net getITerms] {expr {[$iterm isInputSignal] ? [[$iterm getInst] getName] : [continue]}}]
if {[llength [lsearch -all -glob $root_loads clk_quadrant_*]] != 4 || [llength $root_loads] != 4} {
  error "slice tree: the root drives $root_loads"
}
