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
set names {}
foreach {line sources} [regexp -all -inline {srcs: ([^\n]*)} $text] {
  set marker {}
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
      lappend marker $name
    }
  }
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
puts "route fix: [llength $nets] nets routed again"
if {[llength $nets] > 0} {
  set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
  detailed_route -output_drc $reports/route_fix_drc.rpt -droute_end_iter $::env(DROUTE_END_ITER) -verbose 1
} else {
  file copy -force $reports/route_drc.rpt $reports/route_fix_drc.rpt
}

set summary [open $reports/route_fix_summary.txt w]
puts $summary "$level after the last violations' nets were routed again"
puts $summary [format "  nets routed again          %8d" [llength $nets]]
close $summary
puts [exec cat $reports/route_fix_summary.txt]

write_db $build_dir/6_2_fix.odb
