set level     $::env(LEVEL)
set build_dir $::env(BUILD_DIR)
set reports   $build_dir/reports

read_db $build_dir/2_floorplan.odb

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
source flow/rules.tcl

# GLOBAL CONNECTIONS
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CELL GRID
# Rails on M1 and M2 under every row pair, and M5 and M6 straps over the
# whole outline, SRAMs included. Widths are taken from the layers' width
# tables. The straps stand at a quarter and a half of the kit's 5.4 um pitch,
# since the kit's pitch left the slice at 1% of drop against its 0.5% share.
# The slice's supply pins are its M6 straps.
if {$level eq "cvo_slice"} {
  define_pdn_grid -name core -voltage_domains CORE -pins M6
} else {
  define_pdn_grid -name core -voltage_domains CORE
}
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width [dict get $rules(m5_strap) width] \
  -spacing [dict get $rules(m5_strap) spacing] -pitch [dict get $rules(m5_strap) pitch] \
  -offset [dict get $rules(m5_strap) offset]
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 2.7 -offset 0.513
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

if {$level eq "cvo_top"} {
  # M7 carries only minimum-width lines, on free tracks whose neighbours are
  # free too, and the via landings between M8 and M6. A line pair repeats
  # every TOP_M7_PERIODS reserved-track periods, with VSS one period east of
  # VDD.
  set m7_period_um [expr {$rules(m7_period) * $rules(m7_pitch_dbu) / double($dbu)}]
  set m7_width     [expr {$rules(m7_width_dbu) / double($dbu)}]
  set m7_pair_um   [expr {$::env(TOP_M7_PERIODS) * $m7_period_um}]
  set core_x       [expr {[[$block getCoreArea] xMin] / double($dbu)}]
  set m7_offset    [expr {[m7_free_x $core_x] - $core_x - $m7_width / 2}]
  add_pdn_stripe -grid core -layer M7 -width $m7_width \
    -spacing [expr {$m7_period_um - $m7_width}] -pitch $m7_pair_um \
    -offset $m7_offset

  # Wide M9 straps, VDD and VSS 10 um apart, so that bumps on a 100 um grid
  # per rail land on a strap of their own rail 50 um from the other. M8
  # carries no signals at the top, so its straps repeat every 5 um: the
  # grid's drop with the slices alone fell from 26.7 to 12.2 mV against M8
  # at the M9 pitch, where M7 four times as dense gave only 23.2 mV.
  add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 0.9 -pitch 5.0 -offset 2.0
  add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 8.4 -pitch 20.0 -offset 2.0

  # pdngen's default via arrays break V6 and V8 spacing on ASAP7.
  add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}
  add_pdn_connect -grid core -layers {M7 M8}
  add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

  # Over the slices the same M7 lines come from a grid of their own, which
  # joins them to the slices' M6 pins. Slice origins lie on a multiple of
  # five M7 pitches, so the offset from the slice edge keeps the lines on
  # free tracks.
  define_pdn_grid -name slices -voltage_domains CORE -macro -cells cvo_slice \
    -grid_over_boundary -halo {0 0 0 0}
  add_pdn_stripe -grid slices -layer M7 -width $m7_width \
    -spacing [expr {$m7_period_um - $m7_width}] -pitch $m7_pair_um \
    -offset [expr {[m7_free_x 0.0] - $m7_width / 2}]
  add_pdn_connect -grid slices -layers {M6 M7} -cut_pitch {0.34 0.08}
  add_pdn_connect -grid slices -layers {M7 M8}
}

# SRAM GRID
# The SRAMs' supply pins are M4 bars across the macro, met by the M5 straps.
define_pdn_grid -name srams -voltage_domains CORE -macro -cells $::env(SRAM_MASTER) \
  -halo {1.0 1.0 1.0 1.0}
add_pdn_connect -grid srams -layers {M4 M5}

pdngen

# M7 LINE ENDS
# pdngen trims an M7 line that leaves the grid at the far edge of the M8
# strap holding its last via, so the cut sits 4 nm from the line end against
# the deck's 11 nm (V7.M7.EN.1). Each such end is lengthened by 20 nm.
if {$level eq "cvo_top"} {
  set m7 [[[ord::get_db] getTech] findLayer M7]
  set m8_edges {}
  foreach net {VDD VSS} {
    foreach swire [[$block findNet $net] getSWires] {
      foreach box [$swire getWires] {
        if {![$box isVia] && [[$box getTechLayer] getName] eq "M8"} {
          dict set m8_edges [$box yMin] 1
          dict set m8_edges [$box yMax] 1
        }
      }
    }
  }
  set extension [expr {round(0.02 * $dbu)}]
  set patches {}
  foreach net {VDD VSS} {
    foreach swire [[$block findNet $net] getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia] || [$box getTechLayer] ne $m7} {
          continue
        }
        if {[dict exists $m8_edges [$box yMax]]} {
          lappend patches [list $swire [$box xMin] [$box yMax] [$box xMax] [expr {[$box yMax] + $extension}]]
        }
        if {[dict exists $m8_edges [$box yMin]]} {
          lappend patches [list $swire [$box xMin] [expr {[$box yMin] - $extension}] [$box xMax] [$box yMin]]
        }
      }
    }
  }
  foreach patch $patches {
    lassign $patch swire x0 y0 x1 y1
    odb::dbSBox_create $swire $m7 $x0 $y0 $x1 $y1 STRIPE
  }
  set lengthened [llength $patches]
  puts "M7 line ends lengthened: $lengthened"
}

# CHECKS
# The top has no supply pins, as the bumps feed it from above.
foreach net {VDD VSS} {
  if {$level eq "cvo_top"} {
    check_power_grid -net $net -dont_require_terminals
  } else {
    check_power_grid -net $net
  }
}

# BUMPS
# A 16 um pad on a 100 um grid per rail, VSS 50 um east of VDD. Each pad is
# modelled as source points every 2 um along the M9 strap beneath it. The
# points are written as sign-off's power sources and as PDNSim's sources.
if {$level eq "cvo_top"} {
  set straps {}
  set strap_spans {}
  foreach net {VDD VSS} {
    foreach swire [[$block findNet $net] getSWires] {
      foreach box [$swire getWires] {
        if {![$box isVia] && [[$box getTechLayer] getName] eq "M9"} {
          set centre [expr {([$box xMin] + [$box xMax]) / 2}]
          dict lappend straps $net $centre
          dict lappend strap_spans $net [list $centre [$box yMin] [$box yMax]]
        }
      }
    }
  }
  set die        [$block getDieArea]
  set die_w      [expr {[$die dx] / double($dbu)}]
  set die_h      [expr {[$die dy] / double($dbu)}]
  set pad        16.0
  set bump_pitch 100.0
  set step       2.0

  proc nearest_strap {straps x} {
    set best {}
    foreach strap $straps {
      if {$best eq {} || abs($strap - $x) < abs($best - $x)} {
        set best $strap
      }
    }
    return $best
  }

  # A strap that pdngen shortened near the die edge takes only the points
  # that lie on it.
  proc on_strap {spans x y dbu} {
    set x_dbu [expr {round($x * $dbu)}]
    set y_dbu [expr {round($y * $dbu)}]
    foreach span $spans {
      lassign $span centre bottom top
      if {$centre == $x_dbu && $y_dbu >= $bottom && $y_dbu <= $top} {
        return 1
      }
    }
    return 0
  }

  set columns [expr {int(floor(($die_w - $pad - 50.0) / $bump_pitch)) + 1}]
  set rows    [expr {int(floor(($die_h - $pad) / $bump_pitch)) + 1}]
  set x0      [expr {($die_w - 50.0 - ($columns - 1) * $bump_pitch) / 2}]
  set y0      [expr {($die_h - ($rows - 1) * $bump_pitch) / 2}]

  set points {VDD {} VSS {}}
  for {set column 0} {$column < $columns} {incr column} {
    set vdd_x [expr {[nearest_strap [dict get $straps VDD] \
      [expr {round(($x0 + $column * $bump_pitch) * $dbu)}]] / double($dbu)}]
    set vss_x [expr {[nearest_strap [dict get $straps VSS] \
      [expr {round(($vdd_x + 50.0) * $dbu)}]] / double($dbu)}]
    if {abs($vss_x - $vdd_x - 50.0) > 0.5} {
      error "no VSS strap 50 um east of the VDD strap at $vdd_x"
    }
    for {set row 0} {$row < $rows} {incr row} {
      set y [expr {$y0 + $row * $bump_pitch}]
      foreach net {VDD VSS} x [list $vdd_x $vss_x] {
        set on_strap 0
        for {set offset [expr {-$pad / 2}]} {$offset <= $pad / 2} {set offset [expr {$offset + $step}]} {
          set point_y [expr {$y + $offset}]
          if {[on_strap [dict get $strap_spans $net] $x $point_y $dbu]} {
            dict lappend points $net [list $x $point_y]
            incr on_strap
          }
        }
        if {$on_strap == 0} {
          error "the $net bump at $x, $y lies on no M9 strap"
        }
      }
    }
  }

  set toml [open $build_dir/power_sources.toml w]
  puts $toml "# Keys for the \[power\] table of the top's sign-off configuration"
  foreach net {VDD VSS} {
    set entries {}
    foreach point [dict get $points $net] {
      lappend entries [format {["M9", %.3f, %.3f]} {*}$point]
    }
    puts $toml "sources.$net = \[\n  [join $entries ",\n  "],\n\]"
    set voltage [expr {$net eq "VDD" ? $::env(SUPPLY_VOLTAGE) : 0}]
    set vsrc [open $build_dir/power_sources_$net.vsrc w]
    foreach point [dict get $points $net] {
      puts $vsrc [format "%.3f,%.3f,0.1,%s" {*}$point $voltage]
    }
    close $vsrc
  }
  close $toml
  puts [format "bumps: %d x %d per rail, %d source points per rail, in %s" \
    $columns $rows [llength [dict get $points VDD]] $build_dir/power_sources.toml]
}

# SLICE CLOCK PIN
# The floorplan puts the clock pin between two M5 strap pairs, so that the
# trunk leaves the pin on M5 with its spacing. The straps as built are checked
# against it: the pin must lie in a gap between straps at least this far
# from each.
if {$level eq "cvo_slice"} {
  set clearance_um 0.3
  set m5 [[[ord::get_db] getTech] findLayer M5]
  set pin_box [lindex [[lindex [[$block findBTerm clk_core] getBPins] 0] getBoxes] 0]
  set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set west {}
  set east {}
  foreach strap_net [$block getNets] {
    if {![$strap_net isSpecial]} {
      continue
    }
    foreach swire [$strap_net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia] || [$box getTechLayer] ne $m5} {
          continue
        }
        if {[$box xMax] <= $pin_x && ($west eq {} || [$box xMax] > $west)} {
          set west [$box xMax]
        } elseif {[$box xMin] >= $pin_x && ($east eq {} || [$box xMin] < $east)} {
          set east [$box xMin]
        } elseif {[$box xMin] < $pin_x && [$box xMax] > $pin_x} {
          error [format "slice clock pin at %.3f um lies on an M5 strap" [expr {$pin_x / double($dbu)}]]
        }
      }
    }
  }
  if {$west eq {} || $east eq {}} {
    error "slice clock pin: no M5 strap on one side of the pin"
  }
  set west_um [expr {($pin_x - $west) / double($dbu)}]
  set east_um [expr {($east - $pin_x) / double($dbu)}]
  puts [format "slice clock pin at %.3f um, %.3f and %.3f um from the M5 straps beside it" \
    [expr {$pin_x / double($dbu)}] $west_um $east_um]
  if {$west_um < $clearance_um || $east_um < $clearance_um} {
    error [format "slice clock pin within %.1f um of an M5 strap" $clearance_um]
  }
}

write_db $build_dir/3_pdn.odb
