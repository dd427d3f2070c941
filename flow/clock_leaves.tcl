# Wire capacitance per um for the cluster estimates, the flow's clock value
set wire_cap_per_um 0.23

proc lib_pin_cap {master pin} {
  global lib_pin_caps
  if {![info exists lib_pin_caps($master/$pin)]} {
    set lib_pin_caps($master/$pin) [get_property [lindex [get_lib_pins */$master/$pin] 0] capacitance]
  }
  return $lib_pin_caps($master/$pin)
}

proc pin_centre {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]]
}

# An item is a list of a clock pin, its x and y in um and its capacitance in
# fF. Estimated load of a cluster driven from its centroid: the pins and a
# rectilinear Steiner length of the bounding box's half perimeter plus half
# the square root of points times area.
proc cluster_cap {items} {
  set xs [lmap item $items {lindex $item 1}]
  set ys [lmap item $items {lindex $item 2}]
  set width  [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set count  [llength $items]
  set length [expr {$width + $height + 0.5 * sqrt($count * $width * $height)}]
  set pins   [tcl::mathop::+ 0.0 {*}[lmap item $items {lindex $item 3}]]
  return [expr {$pins + $::wire_cap_per_um * $length}]
}

proc centroid {items} {
  set count [llength $items]
  set x [expr {[tcl::mathop::+ 0.0 {*}[lmap item $items {lindex $item 1}]] / $count}]
  set y [expr {[tcl::mathop::+ 0.0 {*}[lmap item $items {lindex $item 2}]] / $count}]
  return [list $x $y]
}

# Cut a list of {object x y cap} into parts of equal count along the longer
# side, recursively.
proc split_items {items parts} {
  if {$parts <= 1 || [llength $items] <= 1} {
    return [list $items]
  }
  set xs [lmap item $items {lindex $item 1}]
  set ys [lmap item $items {lindex $item 2}]
  set width  [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -real -index [expr {$width >= $height ? 1 : 2}] $items]
  set first  [expr {$parts / 2}]
  set count  [expr {max(1, round([llength $items] * $first / double($parts)))}]
  return [concat [split_items [lrange $sorted 0 $count-1] $first] \
    [split_items [lrange $sorted $count end] [expr {$parts - $first}]]]
}

# Index of the item nearest to a point, or farthest from it
proc nearest_item {items x y {farthest 0}} {
  set best 0
  set best_distance {}
  set index 0
  foreach item $items {
    set distance [expr {abs([lindex $item 1] - $x) + abs([lindex $item 2] - $y)}]
    if {$farthest} {
      set distance [expr {-$distance}]
    }
    if {$best_distance eq {} || $distance < $best_distance} {
      set best $index
      set best_distance $distance
    }
    incr index
  }
  return $best
}

# Clusters grown from the outside in: each starts at the item farthest from
# the centroid of those left and takes the nearest items while its estimated
# load stays within the limit. The last two are then evened out, so that no
# group ends on a small remainder.
proc cap_clusters {items limit} {
  set clusters {}
  set remaining $items
  while {[llength $remaining]} {
    set seed [nearest_item $remaining {*}[centroid $remaining] 1]
    set cluster [list [lindex $remaining $seed]]
    set remaining [lreplace $remaining $seed $seed]
    while {[llength $remaining]} {
      set nearest [nearest_item $remaining {*}[centroid $cluster]]
      set candidate [concat $cluster [list [lindex $remaining $nearest]]]
      if {[cluster_cap $candidate] > $limit} {
        break
      }
      set cluster $candidate
      set remaining [lreplace $remaining $nearest $nearest]
    }
    lappend clusters $cluster
  }
  if {[llength $clusters] >= 2 && [cluster_cap [lindex $clusters end]] < 0.6 * $limit} {
    set pair [concat [lindex $clusters end-1] [lindex $clusters end]]
    set halves [split_items $pair 2]
    if {[cluster_cap [lindex $halves 0]] <= $limit && [cluster_cap [lindex $halves 1]] <= $limit} {
      set clusters [concat [lrange $clusters 0 end-2] $halves]
    }
  }
  return $clusters
}

proc new_clock_net {name} {
  set net [odb::dbNet_create $::block $name]
  $net setSigType CLOCK
  return $net
}

proc place_cell {master name x y} {
  set inst [odb::dbInst_create $::block $master $name]
  $inst setLocation [expr {round($x * $::dbu)}] [expr {round($y * $::dbu)}]
  $inst setPlacementStatus PLACED
  $inst setSourceType USER
  return $inst
}

# Register clock pins below a clock gate, as items
proc gated_items {gate} {
  set items {}
  foreach load [[[$gate findITerm GCLK] getNet] getITerms] {
    if {![$load isInputSignal]} {
      continue
    }
    set load_master [[[$load getInst] getMaster] getName]
    if {![string match SDFH* $load_master]} {
      error "clock gate [$gate getName] drives $load_master, not a register"
    }
    lappend items [list $load {*}[pin_centre $load] [lib_pin_cap $load_master CLK]]
  }
  return $items
}

# A leaf cell at a cluster's centroid takes the cluster's clock pins over: a
# copy of a clock gate on the gate's enable and test enable, or a buffer when
# no gate is given. Returns the leaf's clock input.
proc leaf_cell {gate master name net_name cluster} {
  lassign [centroid $cluster] x y
  set net [new_clock_net $net_name]
  set leaf [place_cell $master $name $x $y]
  if {$gate ne {}} {
    [$leaf findITerm ENA] connect [[$gate findITerm ENA] getNet]
    [$leaf findITerm SE] connect [[$gate findITerm SE] getNet]
    [$leaf findITerm GCLK] connect $net
    set input [$leaf findITerm CLK]
  } else {
    [$leaf findITerm Y] connect $net
    set input [$leaf findITerm A]
  }
  foreach item $cluster {
    set iterm [lindex $item 0]
    $iterm disconnect
    $iterm connect $net
  }
  return $input
}
