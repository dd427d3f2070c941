set design $::env(DESIGN_FILE)

# REPORT FILE
# Every line printed below goes to the report too, so that a failed or
# missing database leaves a report of its own instead of an older one.
if {[info exists ::env(COMPLIANCE_REPORT)]} {
  set report_file $::env(COMPLIANCE_REPORT)
} else {
  set report_file $::env(REPORT_DIR)/compliance_[file rootname [file tail $design]].txt
}
file mkdir [file dirname $report_file]
set report [open $report_file w]

proc note {line} {
  puts $line
  puts $::report $line
}

if {![file exists $design]} {
  note "compliance: no database $design"
  close $report
  exit 2
}
read_db $design

set block [ord::get_db_block]
set tech  [[ord::get_db] getTech]
set dbu   [$block getDbUnitsPerMicron]
source flow/rules.tcl

source flow/wire_shapes.tcl

# TRUNK SEGMENTS OFF THEIR LAYERS
# Vias and short stubs down to a buffer pin are allowed (trunk_stubs).
set trunk_misses 0
foreach stub [trunk_stubs] {
  lassign $stub net layer x0 y0 x1 y1
  note [format "trunk: %s on %s from (%.3f %.3f) to (%.3f %.3f)" [$net getName] $layer \
    [expr {$x0 / double($dbu)}] [expr {$y0 / double($dbu)}] \
    [expr {$x1 / double($dbu)}] [expr {$y1 / double($dbu)}]]
  incr trunk_misses
}

# SHAPES ON RESERVED M7 TRACKS
# A shape misses when it comes closer to a reserved track's wire than the
# layer's spacing. Signal wires, supply wires and their vias, and ports count.
set keep [expr {$rules(m7_width_dbu) / 2 + $rules(m7_spacing_dbu)}]
set period [expr {$rules(m7_period) * $rules(m7_pitch_dbu)}]

proc on_reserved_track {x0 x1} {
  global rules keep period
  set first [expr {$rules(m7_origin_dbu) + $rules(m7_reserved) * $rules(m7_pitch_dbu)}]
  set index [expr {int(floor(($x0 - $keep - $first) / double($period)))}]
  for {} {1} {incr index} {
    set track [expr {$first + $index * $period}]
    if {$track - $keep >= $x1} {
      return 0
    }
    if {$track + $keep > $x0 && $track - $keep < $x1} {
      return 1
    }
  }
}

set m7_shapes {}
foreach net [$block getNets] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    foreach shape [wire_shapes $wire] {
      lassign $shape kind layer x0 y0 x1 y1
      if {$layer eq "M7"} {
        lappend m7_shapes [list [$net getName] $x0 $y0 $x1 $y1]
      }
    }
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia]} {
        if {[[$box getTechLayer] getName] eq "M7"} {
          lappend m7_shapes [list [$net getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
        continue
      }
      set via [$box getTechVia]
      if {$via eq "NULL"} {
        set via [$box getBlockVia]
      }
      lassign [$box getViaXY] x y
      foreach part [$via getBoxes] {
        if {[[$part getTechLayer] getName] eq "M7"} {
          lappend m7_shapes [list [$net getName] [expr {$x + [$part xMin]}] [expr {$y + [$part yMin]}] \
            [expr {$x + [$part xMax]}] [expr {$y + [$part yMax]}]]
        }
      }
    }
  }
}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getName] eq "M7"} {
        lappend m7_shapes [list [$bterm getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
}

set track_misses 0
foreach shape $m7_shapes {
  lassign $shape owner x0 y0 x1 y1
  if {[on_reserved_track $x0 $x1]} {
    if {$track_misses < 20} {
      note [format "M7: %s at (%.3f %.3f) to (%.3f %.3f)" $owner \
        [expr {$x0 / double($dbu)}] [expr {$y0 / double($dbu)}] \
        [expr {$x1 / double($dbu)}] [expr {$y1 / double($dbu)}]]
    }
    incr track_misses
  }
}

# INSTANCES WITHOUT PADDING
# A padded instance needs a free site on each side, fill excluded.
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set rows [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$inst isPlaced] || ![$master isCore] || [$master isFiller]
      || [string match DECAP* [$master getName]]} {
    continue
  }
  set box [$inst getBBox]
  dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] $inst]
}

set padding_misses 0
dict for {y cells} $rows {
  set cells [lsort -integer -index 0 $cells]
  set count [llength $cells]
  for {set i 0} {$i < $count} {incr i} {
    lassign [lindex $cells $i] x0 x1 inst
    if {[[$inst getMaster] getName] ni $rules(padded_masters)} {
      continue
    }
    set left_gap  [expr {$i > 0 ? $x0 - [lindex $cells $i-1 1] : $site_width}]
    set right_gap [expr {$i < $count - 1 ? [lindex $cells $i+1 0] - $x1 : $site_width}]
    if {$left_gap < $site_width || $right_gap < $site_width} {
      if {$padding_misses < 20} {
        note [format "padding: %s (%s) at (%.3f %.3f)" [$inst getName] [[$inst getMaster] getName] \
          [expr {$x0 / double($dbu)}] [expr {$y / double($dbu)}]]
      }
      incr padding_misses
    }
  }
}

# SUMMARY
note "compliance of $design"
note "  trunk segments off [join $rules(trunk_layers) /]:   $trunk_misses"
note "  shapes on or beside reserved M7 tracks: $track_misses"
note "  padded instances without padding:       $padding_misses"
close $report
if {$trunk_misses + $track_misses + $padding_misses > 0} {
  exit 1
}
exit 0
