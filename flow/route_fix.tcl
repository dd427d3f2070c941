set level     $::env(LEVEL)
set build_dir $::env(BUILD_DIR)
set reports   $build_dir/reports

read_db $build_dir/6_2_route.odb

set block [ord::get_db_block]

# NETS IN THE ROUTER'S LAST VIOLATIONS
# Supply nets keep their wires, as they are the grid's. A marker with a clock
# net is left alone: the slice's last markers are the clock net's own wider
# spacing (24 nm gaps on M5 beside the clock pin), which sign-off does not
# hold.
set file [open $reports/route_drc.rpt]
set text [read $file]
close $file
# The nets of a marker's sources, and whether one of them is a clock net
proc marker_nets {sources} {
  global block
  set names {}
  set clock 0
  foreach source $sources {
    if {[regexp {^net:(.+)$} $source -> name]} {
      set net [$block findNet $name]
      if {$net eq "NULL"} {
        set net [$block findNet [string map {[ \\[ ] \\]} $name]]
      }
      if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
        set clock 1
      }
      lappend names $name
    }
  }
  return [list $clock $names]
}
set names {}
foreach {line sources} [regexp -all -inline {srcs: ([^\n]*)} $text] {
  lassign [marker_nets $sources] clock marker
  if {!$clock} {
    lappend names {*}$marker
  }
}
# The router can stop on a pin of an untouched net whose own wires block
# every access point (DRT-1231). The stage then runs again with that net's
# wires removed as well, from the pins that earlier attempts listed.
set access_file $reports/route_fix_access.txt
if {[file exists $access_file]} {
  set file [open $access_file]
  set pins [split [string trim [read $file]] \n]
  close $file
  foreach pin_name $pins {
    set iterm [$block findITerm $pin_name]
    if {$iterm eq "NULL"} {
      set iterm [$block findITerm [string map {\\ {}} $pin_name]]
    }
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      error "route fix: no net at $pin_name, a pin without an access point"
    }
    lappend names [[$iterm getNet] getName]
  }
}

# CROWDED WINDOWS
# Where the markers gather in one small window, the cells there were packed
# too tightly for the router to reach their pins: the top's sixth pass ended
# with 146 of its 153 markers within 12 um of one point, in logic packed
# without a free site. Such a window's cells are spread into the free sites
# around it (its fill removed, two sites of padding on either side, locked
# neighbours), and every net of a moved cell, with the window's marker nets,
# gets the window as a route guide on each layer and is routed again. Cells
# on clock nets stay, so no clock wire is touched.
set dbu [$block getDbUnitsPerMicron]
set bin_um          10
set window_markers  20
set spread_um       4
set free_um         15
set spread_sites    2
set spread_bins [dict create]
foreach {all sources box} [regexp -all -inline {srcs: ([^\n]*)\n\s*bbox = \(([-0-9. ,]+)\)} $text] {
  if {[lindex [marker_nets $sources] 0]} {
    continue
  }
  lassign [split [string map {" " ""} $box] ,] x y
  dict lappend spread_bins "[expr {int($x / $bin_um)}] [expr {int($y / $bin_um)}]" [list $x $y]
}
set windows {}
dict for {bin points} $spread_bins {
  if {[llength $points] < $window_markers} {
    continue
  }
  set xs [lmap point $points {lindex $point 0}]
  set ys [lmap point $points {lindex $point 1}]
  lappend windows [list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::min {*}$ys] \
                        [tcl::mathfunc::max {*}$xs] [tcl::mathfunc::max {*}$ys] [llength $points]]
}

proc box_um {box grow} {
  global dbu
  lassign $box x0 y0 x1 y1
  return [list [expr {round(($x0 - $grow) * $dbu)}] [expr {round(($y0 - $grow) * $dbu)}] \
               [expr {round(($x1 + $grow) * $dbu)}] [expr {round(($y1 + $grow) * $dbu)}]]
}
proc inside {inst box} {
  lassign $box x0 y0 x1 y1
  set b [$inst getBBox]
  return [expr {[$b xMin] >= $x0 && [$b xMax] <= $x1 && [$b yMin] >= $y0 && [$b yMax] <= $y1}]
}
proc on_clock {inst} {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
      return 1
    }
  }
  return 0
}

set spread_summary {}
set moved_nets {}
set guide_boxes {}
if {[llength $windows] > 0} {
  set fill_masters $::env(FILL_CELLS)
  set spread_cells {}
  set removed_fill 0
  foreach window $windows {
    set spread_box [box_um $window $spread_um]
    set free_box   [box_um $window $free_um]
    lappend guide_boxes $free_box
    foreach inst [$block getInsts] {
      set master [[$inst getMaster] getName]
      if {$master in $fill_masters} {
        if {[inside $inst $free_box]} {
          odb::dbInst_destroy $inst
          incr removed_fill
        }
      } elseif {![[$inst getMaster] isBlock] && [$inst getPlacementStatus] eq "PLACED"
                && [inside $inst $spread_box] && ![on_clock $inst]
                && [[$inst getMaster] getType] eq "CORE"} {
        lappend spread_cells $inst
      }
    }
    lappend spread_summary [format "window %.2f %.2f %.2f %.2f: %d markers" {*}$window]
  }
  set spread_cells [lsort -unique $spread_cells]
  set before [dict create]
  set locked {}
  foreach inst [$block getInsts] {
    if {$inst in $spread_cells} {
      set b [$inst getBBox]
      dict set before [$inst getName] [list [$b xMin] [$b yMin]]
    } elseif {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  source flow/rules.tcl
  apply_padding
  set padded [lmap inst $spread_cells {
    if {[[$inst getMaster] getName] in $rules(padded_masters)} continue
    $inst getName
  }]
  set_placement_padding -instances [get_cells $padded] -left $spread_sites -right $spread_sites
  detailed_placement -max_displacement {40 20}
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  filler_placement -prefix FILL_FIX_ $fill_masters
  check_placement
  global_connect
  set moved 0
  foreach inst $spread_cells {
    set b [$inst getBBox]
    if {[dict get $before [$inst getName]] ne [list [$b xMin] [$b yMin]]} {
      incr moved
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND CLOCK}} {
          lappend names [$net getName]
          lappend moved_nets [$net getName]
        }
      }
    }
  }
  lappend spread_summary [format "%d cells in the windows, %d moved, %d fill cells removed" \
                            [llength $spread_cells] $moved $removed_fill]
  puts [join $spread_summary \n]
}

set nets {}
foreach name [lsort -unique $names] {
  # The report drops the escapes of bus bits that the database keeps
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    set net [$block findNet [string map {[ \\[ ] \\]} $name]]
  }
  if {$net eq "NULL"} {
    error "route fix: net $name of the router's report is not in the database"
  }
  if {[$net getSigType] in {POWER GROUND CLOCK}} {
    continue
  }
  lappend nets $net
}

# ROUTE THEM AGAIN
# Their wires are removed and the router, which keeps every other wire,
# routes them within their global-route guides.
foreach net $nets {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
# The window is each re-routed net's guide on every routing layer, beside
# the guides of its global route, since a moved pin can lie outside them.
set tech [ord::get_db_tech]
set min_layer [[$tech findLayer $::env(MIN_ROUTING_LAYER)] getRoutingLevel]
set max_layer [[$tech findLayer $::env(MAX_ROUTING_LAYER)] getRoutingLevel]
set grid_x [[$block getGCellGrid] getGridX]
set gcell [expr {[lindex $grid_x 1] - [lindex $grid_x 0]}]
set window_guides 0
foreach box $guide_boxes {
  lassign $box x0 y0 x1 y1
  set x0 [expr {$x0 / $gcell * $gcell}]
  set y0 [expr {$y0 / $gcell * $gcell}]
  set x1 [expr {($x1 / $gcell + 1) * $gcell}]
  set y1 [expr {($y1 / $gcell + 1) * $gcell}]
  set rect [odb::new_Rect $x0 $y0 $x1 $y1]
  foreach net $nets {
    # Only a net with a pin or a guide in the window takes it as a guide
    set near 0
    foreach iterm [$net getITerms] {
      set b [[$iterm getInst] getBBox]
      if {[$b xMax] > $x0 && [$b xMin] < $x1 && [$b yMax] > $y0 && [$b yMin] < $y1} {
        set near 1
        break
      }
    }
    foreach guide [expr {$near ? {} : [$net getGuides]}] {
      set b [$guide getBox]
      if {[$b xMax] > $x0 && [$b xMin] < $x1 && [$b yMax] > $y0 && [$b yMin] < $y1} {
        set near 1
        break
      }
    }
    if {!$near} {
      continue
    }
    incr window_guides
    for {set level 1} {$level <= $max_layer} {incr level} {
      set layer [$tech findRoutingLayer $level]
      if {$level >= $min_layer} {
        odb::dbGuide_create $net $layer $layer $rect 0
      }
      if {$level < $max_layer} {
        odb::dbGuide_create $net $layer [$tech findRoutingLayer [expr {$level + 1}]] $rect 0
      }
    }
  }
}

puts "route fix: [llength $nets] nets routed again, $window_guides of them with a window guide"
if {[llength $nets] > 0} {
  set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
  detailed_route -output_drc $reports/route_fix_drc.rpt -droute_end_iter $::env(ROUTE_FIX_END_ITER) -verbose 1
} else {
  file copy -force $reports/route_drc.rpt $reports/route_fix_drc.rpt
}

set summary [open $reports/route_fix_summary.txt w]
puts $summary "$level after the last violations' nets were routed again"
puts $summary [format "  nets routed again          %8d" [llength $nets]]
foreach line $spread_summary {
  puts $summary "  $line"
}
close $summary
puts [exec cat $reports/route_fix_summary.txt]

write_db $build_dir/6_2_fix.odb
