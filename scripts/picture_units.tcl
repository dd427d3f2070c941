set design $::env(DESIGN_FILE)
set image  $::env(IMAGE_FILE)
set width  $::env(IMAGE_WIDTH)
set magick [expr {[info exists ::env(MAGICK)] ? $::env(MAGICK) : "magick"}]

if {![file readable $design]} {
  puts stderr "unit picture: no database $design"
  exit 1
}
read_db $design
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set level [$block getName]

# UNIT RULES
# Instance names keep the RTL hierarchy as a dotted prefix. The first
# matching rule wins, so the input buffers come before the distributor
# that contains them.
set clock_rule {^(clkbuf|clkload|clk_trunk|clk_quadrant|clk_leaf|clk_core_group|clk_core_local)}
set physical_rule {^(TAP_|PHY_EDGE_ROW|FILLER|DECAP)}
if {$level eq "cvo_slice"} {
  set units {
    u_ingress     {^u_ingress\.}     #1f77b4
    u_line_buffer {^u_line_buffer\.} #ff7f0e
    u_window_seq  {^u_window_seq\.}  #2ca02c
    u_dot_array   {^u_dot_array\.}   #d62728
    u_tracker     {^u_tracker\.}     #9467bd
    u_second_best {^u_second_best\.} #8c564b
  }
} elseif {$level eq "cvo_top"} {
  set units {
    u_distributor.u_buffer0/1                   {^u_distributor\.u_buffer}    #1f77b4
    u_distributor                               {^u_distributor\.}            #17becf
    u_frame_tracker                             {^u_frame_tracker\.}          #bcbd22
    gen_channel[k].u_channel                    {^gen_channel\[\d+\]\.u_channel\.} #2ca02c
    u_result_merge                              {^u_result_merge\.}           #ff7f0e
    u_decision                                  {^u_decision\.}               #d62728
    u_output_queue                              {^u_output_queue\.}           #9467bd
    u_config_core                               {^u_config_core\.}            #8c564b
    u_ahb_regs                                  {^u_ahb_regs\.}               #393b79
  }
} else {
  puts stderr "unit picture: no unit rules for $level"
  exit 1
}
set clock_colour      #e000e0
set unassigned_colour #c8c8c8
set physical_colour   #ececec

proc unit_of {name} {
  foreach {unit rule colour} $::units {
    if {[regexp $rule $name]} {
      return $unit
    }
  }
  return ""
}

# SEED BY NAME
set index 0
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  set master [$inst getMaster]
  set inst_list($index) $inst
  if {[$master isBlock]} {
    set label($index) block
  } elseif {[regexp $physical_rule $name] || [$master getType] ne "CORE"} {
    set label($index) physical
  } elseif {[regexp $clock_rule $name]} {
    set label($index) clock
  } else {
    set label($index) [unit_of $name]
  }
  set id([$inst getName]) $index
  incr index
}
set inst_count $index

# NET ADJACENCY
# Yosys names most combinational cells _NNNNN_, so these take the unit that
# most of their neighbours and named nets have. Clock, supply and high-fanout
# nets cross units and are left out of the vote.
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND CLOCK}} {
    continue
  }
  set iterms [$net getITerms]
  if {[llength $iterms] > 24} {
    continue
  }
  set members {}
  foreach iterm $iterms {
    lappend members $id([[$iterm getInst] getName])
  }
  set net_unit [unit_of [string map {\\ {}} [$net getName]]]
  foreach member $members {
    lappend neighbours($member) $members
    if {$net_unit ne ""} {
      lappend net_votes($member) $net_unit
    }
  }
}

for {set round 0} {$round < 30} {incr round} {
  set changes {}
  for {set index 0} {$index < $inst_count} {incr index} {
    if {$label($index) ne "" || ![info exists neighbours($index)]} {
      continue
    }
    array unset votes
    if {[info exists net_votes($index)]} {
      foreach unit $net_votes($index) {
        incr votes($unit) 2
      }
    }
    foreach members $neighbours($index) {
      foreach member $members {
        set unit $label($member)
        if {$unit ni {"" clock physical block}} {
          incr votes($unit)
        }
      }
    }
    set best ""
    set best_votes 0
    foreach unit [array names votes] {
      if {$votes($unit) > $best_votes} {
        set best $unit
        set best_votes $votes($unit)
      }
    }
    if {$best ne ""} {
      lappend changes $index $best
    }
  }
  if {[llength $changes] == 0} {
    break
  }
  foreach {index unit} $changes {
    set label($index) $unit
  }
}

# DRAWING WINDOW
set die [$block getDieArea]
if {[info exists ::env(IMAGE_AREA)] && $::env(IMAGE_AREA) ne ""} {
  lassign $::env(IMAGE_AREA) x0 y0 x1 y1
  set x0 [expr {round($x0 * $dbu)}]
  set y0 [expr {round($y0 * $dbu)}]
  set x1 [expr {round($x1 * $dbu)}]
  set y1 [expr {round($y1 * $dbu)}]
} else {
  set x0 [$die xMin]
  set y0 [$die yMin]
  set x1 [$die xMax]
  set y1 [$die yMax]
}
set scale [expr {double($width) / ($x1 - $x0)}]
set height [expr {round(($y1 - $y0) * $scale)}]

proc pixel_box {box minimum} {
  set left   [expr {([$box xMin] - $::x0) * $::scale}]
  set right  [expr {([$box xMax] - $::x0) * $::scale}]
  set top    [expr {($::y1 - [$box yMax]) * $::scale}]
  set bottom [expr {($::y1 - [$box yMin]) * $::scale}]
  if {$right - $left < $minimum} {
    set middle [expr {($left + $right) / 2}]
    set left   [expr {$middle - $minimum / 2.0}]
    set right  [expr {$middle + $minimum / 2.0}]
  }
  if {$bottom - $top < $minimum} {
    set middle [expr {($top + $bottom) / 2}]
    set top    [expr {$middle - $minimum / 2.0}]
    set bottom [expr {$middle + $minimum / 2.0}]
  }
  return [format "%.1f,%.1f %.1f,%.1f" $left $top $right $bottom]
}

proc inside {box} {
  expr {[$box xMax] > $::x0 && [$box xMin] < $::x1 && [$box yMax] > $::y0 && [$box yMin] < $::y1}
}

# MVG DRAWING
set columns [expr {max(1, $width / 290)}]
set rows [expr {([llength $units] / 3 + 2 + $columns - 1) / $columns}]
set legend_height [expr {38 + $rows * 18}]
set drawing "$image.mvg"
set out [open $drawing w]
puts $out "viewbox 0 0 $width [expr {$height + $legend_height}]"
puts $out "stroke none fill #ffffff rectangle 0,0 $width,[expr {$height + $legend_height}]"

foreach {unit rule colour} $units {
  set colour_of($unit) $colour
  set count($unit) 0
}
set colour_of()         $unassigned_colour
set colour_of(clock)    $clock_colour
set colour_of(physical) $physical_colour
set count()      0
set count(clock) 0

# Physical cells first, then logic, then the clock tree on top
foreach pass {physical logic clock} {
  set fill ""
  for {set index 0} {$index < $inst_count} {incr index} {
    set unit $label($index)
    if {$unit eq "block"} {
      continue
    }
    set kind [expr {$unit in {physical clock} ? $unit : "logic"}]
    if {$kind ne $pass} {
      continue
    }
    if {$unit ne "physical"} {
      incr count($unit)
    }
    set box [$inst_list($index) getBBox]
    if {![inside $box]} {
      continue
    }
    if {$fill ne $colour_of($unit)} {
      set fill $colour_of($unit)
      puts $out "fill $fill"
    }
    set minimum [expr {$unit eq "clock" ? 3.0 : 0.8}]
    puts $out "rectangle [pixel_box $box $minimum]"
  }
}

# Macros as outlined blocks
set font_size [expr {max(11, min(22, $width / 60))}]
puts $out "font DejaVu-Sans font-size $font_size"
for {set index 0} {$index < $inst_count} {incr index} {
  if {$label($index) ne "block"} {
    continue
  }
  set inst $inst_list($index)
  set box [$inst getBBox]
  if {![inside $box]} {
    continue
  }
  puts $out "fill #e8e8f4 stroke #404060 stroke-width 1.5 rectangle [pixel_box $box 1]"
  set name [string map {\\ {}} [$inst getName]]
  if {[regexp {g_store\[(\d+)\]} $name -> bank]} {
    set name "SRAM $bank"
  }
  lassign [split [pixel_box $box 1] ", "] left top right bottom
  set text_x [expr {max($left, 0) + 6}]
  set text_y [expr {max($top, 0) + $font_size + 6}]
  if {$right - $left > 3 * $font_size} {
    puts $out "stroke none fill #404060 text $text_x,$text_y '$name'"
  }
}

# Legend
set legend_top [expr {$height + 8}]
puts $out "stroke none fill #ffffff rectangle 0,$height $width,[expr {$height + $legend_height}]"
puts $out "stroke #000000 stroke-width 1 line 0,$height $width,$height"
puts $out "stroke none fill #000000 font-size 13"
set window [format "%.0f x %.0f um" [expr {($x1 - $x0) / double($dbu)}] [expr {($y1 - $y0) / double($dbu)}]]
puts $out "text 8,[expr {$legend_top + 12}] '$level, [file tail $design], $window, standard cells coloured by RTL unit'"
set entries {}
foreach {unit rule colour} $units {
  lappend entries $unit $colour $count($unit)
}
lappend entries "clock tree buffers" $clock_colour $count(clock)
lappend entries "not assigned" $unassigned_colour $count()
set entry_width [expr {$width / $columns}]
set position 0
foreach {unit colour number} $entries {
  set column [expr {$position % $columns}]
  set row    [expr {$position / $columns}]
  set left [expr {8 + $column * $entry_width}]
  set top  [expr {$legend_top + 22 + $row * 18}]
  puts $out "fill $colour rectangle $left,$top [expr {$left + 12}],[expr {$top + 12}]"
  puts $out "fill #000000 text [expr {$left + 18}],[expr {$top + 11}] '[string map {' {}} $unit] ($number)'"
  incr position
}
close $out

set full_height [expr {$height + $legend_height}]
if {[catch {exec $magick mvg:$drawing -colors 64 PNG8:$image} message]} {
  puts stderr "unit picture: $magick failed: $message"
  exit 1
}
file delete $drawing
puts "unit picture: $image ($width x $full_height, [file size $image] bytes)"
