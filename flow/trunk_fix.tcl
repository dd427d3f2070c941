# TRUNK STUBS (top)
# A trunk buffer's pins lie below the trunk layers, so the router climbs to
# the trunk's M6 wire from each pin. Where the M6 track straight above the pin
# is taken (at a column buffer, the net that it drives and the net that passes
# over it to the next buffer fill the pin's routing row, so global routing
# puts the third net's M6 run one row away), the router may make the jog on
# M5 instead of M7, and a jog longer than the allowed stub is a trunk segment
# off its layers (plan, "Clocking"). Each such jog is blocked on its own track
# for the router, the trunk net's wire is removed, and the router routes that
# net again, which keeps every other wire; the blockages are removed again
# before the database is written. Up to four rounds, since a new route can
# jog on the next track.
set level     $::env(LEVEL)
set build_dir $::env(BUILD_DIR)
set reports   $build_dir/reports

read_db $build_dir/6_2_fix.odb

set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$block getDbUnitsPerMicron]
source flow/rules.tcl
source flow/wire_shapes.tcl

set rounds_max 4
set summary_lines {}
set blocked {}
set rerouted {}

# The router can stop on a pin of an untouched net whose own wires block
# every access point (DRT-1231). The stage then runs again with that net's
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
for {set round 0} {1} {incr round} {
  set stubs [trunk_stubs]
  foreach stub $stubs {
    lassign $stub net layer x0 y0 x1 y1
    lappend summary_lines [format "round %d: %s on %s from (%.3f %.3f) to (%.3f %.3f)" $round \
      [$net getName] $layer [expr {$x0 / double($dbu)}] [expr {$y0 / double($dbu)}] \
      [expr {$x1 / double($dbu)}] [expr {$y1 / double($dbu)}]]
  }
  if {![llength $stubs] || $round == $rounds_max} {
    break
  }
  set nets {}
  foreach stub $stubs {
    lassign $stub net layer x0 y0 x1 y1
    lappend blocked [odb::dbObstruction_create $block [$tech findLayer $layer] $x0 $y0 $x1 $y1]
    if {$net ni $nets} {
      lappend nets $net
    }
  }
  if {$round == 0} {
    lappend nets {*}$access_nets
  }
  foreach net [lsort -unique $nets] {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    lappend rerouted [$net getName]
  }
  set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
  detailed_route -output_drc $reports/trunk_fix_drc_$round.rpt \
    -droute_end_iter $::env(ROUTE_FIX_END_ITER) -verbose 1
}
foreach obstruction $blocked {
  odb::dbObstruction_destroy $obstruction
}

# The router's markers of the last round, if any round ran
set markers 0
if {[llength $rerouted]} {
  set file [open $reports/trunk_fix_drc_[expr {$round - 1}].rpt]
  set markers [regexp -all -line {^violation type:} [read $file]]
  close $file
}

set summary [open $reports/trunk_fix_summary.txt w]
puts $summary "$level trunk stubs off the trunk layers, longer than $rules(trunk_stub_um) um"
foreach line $summary_lines {
  puts $summary "  $line"
}
puts $summary [format "  rounds of routing          %8d" $round]
puts $summary [format "  trunk nets routed again    %8d (%s)" [llength $rerouted] [join [lsort -unique $rerouted] {, }]]
puts $summary [format "  stubs left                 %8d" [llength $stubs]]
puts $summary [format "  router markers             %8d" $markers]
close $summary
puts [exec cat $reports/trunk_fix_summary.txt]

write_db $build_dir/6_2_trunk.odb
