# TRUNK STUBS (top)
# A trunk buffer's pins lie below the trunk layers, so the router climbs to
# the trunk's wire from each pin, and where the trunk layers' tracks in the
# net's global-route column are taken it runs the net on a layer below them:
# a trunk segment off its layers where it is longer than the allowed stub
# (plan, "Clocking"). Seen on the current top:
# - The climb from the clock pin in the west strip: its M7 column lies between
#   the VDD and VSS straps and reserved tracks, where no track leaves room for
#   the trunk rule's double spacing, so the router took M5 for about 100 um.
# - The column stubs into the slice pins, which global routing leaves on the
#   pins' layer M5 (and M3) for their 3 um.
# In each round, every net with such a piece loses the trunk rule (its M7
# column's neighbours are straps and reserved tracks, which no signal takes),
# and each piece is blocked for the router over its length less half the
# allowance at each end (a slice pin's first step out lies there), on its own
# layer and every other routing layer below the trunk layers that runs the
# same way: on its own track and on every track within 0.5 um of it that no
# other net uses over that length, so that the router cannot move the piece
# to the next free track or layer. The net's wire is removed, and the router
# routes the net again, which keeps every other wire.
# A net whose global route holds no guide on the trunk layers (the column
# stubs) has each of its guides that runs along a layer below them moved to
# the trunk layer of that direction, with a stack of guides at both ends, so
# that the router is led up to the trunk layer rather than past the
# blockages on the layers below.
# The router reads blockages only when it first starts in a session, so each
# round runs in a session of its own (TRUNK_ROUND, from 0), reading the
# database of the round before. The last round removes the stage's
# blockages and writes 6_2_trunk.odb.
set level     $::env(LEVEL)
set build_dir $::env(BUILD_DIR)
set reports   $build_dir/reports
set round     $::env(TRUNK_ROUND)
set rounds_max 3
set done_file      $reports/trunk_fix_done.txt
set blockage_file  $reports/trunk_fix_blockages.txt
set lines_file     $reports/trunk_fix_rounds.txt
set work_db        $build_dir/6_2_trunk_round.odb

if {[file exists $done_file]} {
  puts "trunk fix: done in an earlier round"
  exit
}
read_db [expr {$round == 0 ? "$build_dir/6_2_fix.odb" : $work_db}]

set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$block getDbUnitsPerMicron]
source flow/rules.tcl
source flow/wire_shapes.tcl
set end_free [expr {round($rules(trunk_stub_um) * $dbu / 2)}]
set corridor [expr {round(0.5 * $dbu)}]

# The router can stop on a pin of an untouched net whose own wires block
# every access point (DRT-1231). The round then runs again with that net's
# wires removed as well, from the pins that earlier attempts listed.
set access_nets {}
set access_file $reports/trunk_fix_access.txt
if {[file exists $access_file]} {
  set file [open $access_file]
  foreach pin_name [split [string trim [read $file]] \n] {
    set iterm [$block findITerm $pin_name]
    if {$iterm eq "NULL"} {
      set iterm [$block findITerm [string map {\\ {}} $pin_name]]
    }
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      error "trunk fix: no net at $pin_name, a pin without an access point"
    }
    lappend access_nets [$iterm getNet]
  }
  close $file
}

set stubs [trunk_stubs]
set file [open $lines_file a]
foreach stub $stubs {
  lassign $stub net layer x0 y0 x1 y1
  puts $file [format "round %d: %s on %s from (%.3f %.3f) to (%.3f %.3f)" $round \
    [$net getName] $layer [expr {$x0 / double($dbu)}] [expr {$y0 / double($dbu)}] \
    [expr {$x1 / double($dbu)}] [expr {$y1 / double($dbu)}]]
}
if {![llength $stubs]} {
  puts $file "round $round: no stub"
}
close $file

# Shapes of the other nets on a layer that reach into a box
proc other_shapes {boxes skip} {
  set found [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {$net in $skip || [$net getWire] eq "NULL"} {
      continue
    }
    foreach shape [wire_shapes [$net getWire]] {
      lassign $shape kind layer x0 y0 x1 y1
      foreach box $boxes {
        lassign $box box_layer bx0 by0 bx1 by1
        if {$layer eq $box_layer && $x1 > $bx0 && $x0 < $bx1 && $y1 > $by0 && $y0 < $by1} {
          dict lappend found $layer [list $x0 $y0 $x1 $y1]
          break
        }
      }
    }
  }
  return $found
}

# A rectangle for a guide (the binding takes no corners in its constructor)
proc guide_box {x0 y0 x1 y1} {
  set box [odb::Rect]
  $box init $x0 $y0 $x1 $y1
  return $box
}

# Guides of a net below the trunk layers that run along their layer, moved
# up to the trunk layer of the same direction
proc lift_guides {net} {
  global rules
  set tech [ord::get_db_tech]
  set trunk [dict create]
  foreach name $rules(trunk_layers) {
    dict set trunk [[$tech findLayer $name] getDirection] [$tech findLayer $name]
  }
  set guides [$net getGuides]
  foreach guide $guides {
    if {[[$guide getLayer] getName] in $rules(trunk_layers)} {
      return
    }
  }
  foreach guide $guides {
    set layer [$guide getLayer]
    set box [$guide getBox]
    set x0 [$box xMin]; set y0 [$box yMin]; set x1 [$box xMax]; set y1 [$box yMax]
    set upright [expr {[$layer getDirection] eq "VERTICAL"}]
    set cell [expr {$upright ? $x1 - $x0 : $y1 - $y0}]
    if {($upright ? $y1 - $y0 : $x1 - $x0) <= $cell} {
      continue
    }
    set target [dict get $trunk [$layer getDirection]]
    set term [$guide isConnectedToTerm]
    odb::dbGuide_destroy $guide
    odb::dbGuide_create $net $target $target [guide_box $x0 $y0 $x1 $y1] 0
    # Two cells at each end, since a slice pin's first step out of the slice
    # lies in the cell beyond the pin's
    set end [expr {min(2 * $cell, $upright ? $y1 - $y0 : $x1 - $x0)}]
    set ends [expr {$upright ? [list [list $x0 $y0 $x1 [expr {$y0 + $end}]] [list $x0 [expr {$y1 - $end}] $x1 $y1]]
                             : [list [list $x0 $y0 [expr {$x0 + $end}] $y1] [list [expr {$x1 - $end}] $y0 $x1 $y1]]}]
    foreach end $ends {
      for {set level [$layer getRoutingLevel]} {$level < [$target getRoutingLevel]} {incr level} {
        set below [$tech findRoutingLayer $level]
        set stacked [odb::dbGuide_create $net $below [$tech findRoutingLayer [expr {$level + 1}]] [guide_box {*}$end] 0]
        if {$level == [$layer getRoutingLevel] && $term} {
          $stacked setIsConnectedToTerm 1
        }
      }
    }
  }
}

if {[llength $stubs] && $round < $rounds_max} {
  # Routing layers below the trunk layers, by direction
  set lower [dict create HORIZONTAL {} VERTICAL {}]
  set lowest [[$tech findLayer [lindex $rules(trunk_layers) 0]] getRoutingLevel]
  set first  [[$tech findLayer $::env(MIN_ROUTING_LAYER)] getRoutingLevel]
  foreach tech_layer [$tech getLayers] {
    if {[$tech_layer getType] eq "ROUTING" && [$tech_layer getRoutingLevel] >= $first
        && [$tech_layer getRoutingLevel] < $lowest} {
      dict lappend lower [$tech_layer getDirection] [$tech_layer getName]
    }
  }
  set nets {}
  set spans {}
  foreach stub $stubs {
    lassign $stub net layer x0 y0 x1 y1
    if {$net ni $nets} {
      lappend nets $net
    }
    if {$x1 - $x0 > $y1 - $y0} {
      foreach same [dict get $lower HORIZONTAL] {
        lappend spans [list $net $same 0 [expr {$x0 + $end_free}] [expr {$x1 - $end_free}] [expr {($y0 + $y1) / 2}]]
      }
    } else {
      foreach same [dict get $lower VERTICAL] {
        lappend spans [list $net $same 1 [expr {$y0 + $end_free}] [expr {$y1 - $end_free}] [expr {($x0 + $x1) / 2}]]
      }
    }
  }
  set spans [lsort -unique $spans]
  set probe_boxes [lmap span $spans {
    lassign $span net layer upright low high centre
    expr {$upright ? [list $layer [expr {$centre - $corridor - 100}] $low [expr {$centre + $corridor + 100}] $high]
                   : [list $layer $low [expr {$centre - $corridor - 100}] $high [expr {$centre + $corridor + 100}]]}
  }]
  set taken [other_shapes $probe_boxes $nets]
  set file [open $blockage_file a]
  foreach span $spans {
    lassign $span net layer upright low high centre
    set tech_layer [$tech findLayer $layer]
    set half  [expr {[$tech_layer getWidth] / 2}]
    set space [$tech_layer getSpacing]
    set grid  [$block findTrackGrid $tech_layer]
    set tracks [expr {$upright ? [$grid getGridX] : [$grid getGridY]}]
    foreach track $tracks {
      if {abs($track - $centre) > $corridor} {
        continue
      }
      # A track that another net uses beside the span stays open
      set free 1
      foreach shape [expr {[dict exists $taken $layer] ? [dict get $taken $layer] : {}}] {
        lassign $shape sx0 sy0 sx1 sy1
        if {$upright} {
          set across [expr {$sx1 > $track - $half - $space && $sx0 < $track + $half + $space}]
          set along  [expr {$sy1 > $low && $sy0 < $high}]
        } else {
          set across [expr {$sy1 > $track - $half - $space && $sy0 < $track + $half + $space}]
          set along  [expr {$sx1 > $low && $sx0 < $high}]
        }
        if {$across && $along} {
          set free 0
          break
        }
      }
      if {!$free} {
        continue
      }
      set box [expr {$upright ? [list [expr {$track - $half}] $low [expr {$track + $half}] $high]
                              : [list $low [expr {$track - $half}] $high [expr {$track + $half}]]}]
      odb::dbObstruction_create $block $tech_layer {*}$box
      puts $file "$layer $box"
    }
  }
  close $file
  foreach net $nets {
    $net setNonDefaultRule NULL
    lift_guides $net
  }
  lappend nets {*}$access_nets
  set file [open $reports/trunk_fix_nets.txt a]
  foreach net [lsort -unique $nets] {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    puts $file [$net getName]
  }
  close $file
  set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
  detailed_route -output_drc $reports/trunk_fix_drc_$round.rpt \
    -droute_end_iter $::env(ROUTE_FIX_END_ITER) -verbose 1
  write_db $work_db
  exit
}

# Last round: the stage's blockages go, and the database is written
set listed {}
if {[file exists $blockage_file]} {
  set file [open $blockage_file]
  set listed [split [string trim [read $file]] \n]
  close $file
}
set removed 0
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  set key "[[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
  if {$key in $listed} {
    odb::dbObstruction_destroy $obstruction
    incr removed
  }
}
if {$removed != [llength $listed]} {
  error "trunk fix: [llength $listed] blockages listed, $removed found to remove"
}

# The router's markers of the last round that routed, if any
set markers 0
if {$round > 0} {
  set file [open $reports/trunk_fix_drc_[expr {$round - 1}].rpt]
  set markers [regexp -all -line {^violation type:} [read $file]]
  close $file
}
set rerouted {}
if {[file exists $reports/trunk_fix_nets.txt]} {
  set file [open $reports/trunk_fix_nets.txt]
  set rerouted [lsort -unique [split [string trim [read $file]] \n]]
  close $file
}

set summary [open $reports/trunk_fix_summary.txt w]
puts $summary "$level trunk stubs off the trunk layers, longer than $rules(trunk_stub_um) um"
set file [open $lines_file]
foreach line [split [string trim [read $file]] \n] {
  puts $summary "  $line"
}
close $file
puts $summary [format "  rounds of routing          %8d" $round]
puts $summary [format "  nets routed again          %8d (%s)" [llength $rerouted] [join $rerouted {, }]]
puts $summary [format "  stubs left                 %8d" [llength $stubs]]
puts $summary [format "  router markers             %8d" $markers]
close $summary
puts [exec cat $reports/trunk_fix_summary.txt]

write_db $build_dir/6_2_trunk.odb
file delete $work_db
set file [open $done_file w]
puts $file "round $round"
close $file
