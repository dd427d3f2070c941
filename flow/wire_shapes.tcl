# WIRE SHAPES AND TRUNK STUBS
# Shared by the compliance script and the top's trunk-stub stage, so that the
# stage repairs exactly what compliance counts.

# Runs body in the caller's scope once for each dbShape of a wire, segments
# and vias, with the shape in the caller's variable var. The shape object is
# reused from one step to the next.
proc foreach_wire_shape {var wire body} {
  upvar 1 $var shape
  set iterator [odb::dbWirePathItr]
  set path     [odb::dbWirePath]
  set element  [odb::dbWirePathShape]
  $iterator begin $wire
  while {[$iterator getNextPath $path]} {
    while {[$iterator getNextShape $element]} {
      set shape [$element cget -shape]
      uplevel 1 $body
    }
  }
}

# Every layer shape of a wire, with its layer name: segments as they are and
# vias as their metal boxes.
proc wire_shapes {wire} {
  set shapes {}
  foreach_wire_shape shape $wire {
    if {[$shape isSegment]} {
      lappend shapes [list segment [[$shape getTechLayer] getName] \
        [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
    } else {
      # The via's boxes are placed by the offset between its own outline
      # and the shape's.
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      set boxes [$via getBoxes]
      set via_x [tcl::mathfunc::min {*}[lmap box $boxes {$box xMin}]]
      set via_y [tcl::mathfunc::min {*}[lmap box $boxes {$box yMin}]]
      set dx [expr {[$shape xMin] - $via_x}]
      set dy [expr {[$shape yMin] - $via_y}]
      foreach box $boxes {
        set layer [$box getTechLayer]
        if {$layer ne "NULL" && [$layer getType] eq "ROUTING"} {
          lappend shapes [list via [$layer getName] \
            [expr {[$box xMin] + $dx}] [expr {[$box yMin] + $dy}] \
            [expr {[$box xMax] + $dx}] [expr {[$box yMax] + $dy}]]
        }
      }
    }
  }
  return $shapes
}

# The trunk nets' wire segments off the trunk layers and longer than the
# allowed stub (plan, "Clocking"), as {net layer xMin yMin xMax yMax} in
# database units. Needs flow/rules.tcl.
proc trunk_stubs {} {
  global rules
  set dbu  [[ord::get_db_block] getDbUnitsPerMicron]
  set stub [expr {round($rules(trunk_stub_um) * $dbu)}]
  set found {}
  foreach net [trunk_nets] {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
      continue
    }
    foreach shape [wire_shapes $wire] {
      lassign $shape kind layer x0 y0 x1 y1
      if {$kind eq "segment" && $layer ni $rules(trunk_layers)
          && max($x1 - $x0, $y1 - $y0) > $stub} {
        lappend found [list $net $layer $x0 $y0 $x1 $y1]
      }
    }
  }
  return $found
}
