set design $::env(DESIGN_FILE)
set image  $::env(IMAGE_FILE)
set width  $::env(IMAGE_WIDTH)
set view   [expr {[info exists ::env(IMAGE_VIEW)] ? $::env(IMAGE_VIEW) : "route"}]
set magick [expr {[info exists ::env(MAGICK)] ? $::env(MAGICK) : "magick"}]

# The gui returns 0 from exit, so every failure below raises an error instead.
if {![gui::enabled]} {
  error "layout picture: run openroad with -gui (QT_QPA_PLATFORM=offscreen without a display)"
}
if {![file readable $design]} {
  error "layout picture: no database $design"
}
if {$view ni {route clock grid}} {
  error "layout picture: IMAGE_VIEW must be route, clock or grid, not $view"
}
read_db $design
set block [ord::get_db_block]
set level [$block getName]

# DISPLAY SETTINGS
gui::set_display_controls "Misc/Instances/Names" visible false
gui::set_display_controls "Misc/Instances/Pins" visible false
gui::set_display_controls "Misc/Instances/Blockages" visible false
gui::set_display_controls "Instances/Physical/*" visible false

set caption "$level, [file tail $design]"
set keys {}
switch $view {
  route {
    # Supply straps cover most of the die, so they have their own picture.
    gui::set_display_controls "Nets/Power" visible false
    gui::set_display_controls "Nets/Ground" visible false
    append caption ", standard cells and signal and clock routing on every layer (supply nets hidden)"
  }
  grid {
    gui::set_display_controls "Nets/*" visible false
    gui::set_display_controls "Nets/Power" visible true
    gui::set_display_controls "Nets/Ground" visible true
    gui::set_display_controls "Instances/StdCells/*" visible false
    gui::set_display_controls "Layers/*" visible true
    append caption ", supply grid only (VDD and VSS rails, straps and vias, M1 to M9)"
  }
  clock {
    gui::set_display_controls "Nets/*" visible false
    gui::set_display_controls "Nets/Clock" visible true
    gui::set_display_controls "Instances/StdCells/*" visible false
    gui::set_display_controls "Instances/StdCells/Clock tree/*" visible true

    # Each tree is followed from its port through buffers, inverters and
    # clock gates down to the register and SRAM pins.
    set tree_colours {clk_core {0 #40c040} clk_fabric {2 #40c0c0}}
    foreach {port setting} $tree_colours {
      lassign $setting group colour
      set bterm [$block findBTerm $port]
      if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
        continue
      }
      set pending [list [$bterm getNet]]
      set tree_nets 0
      set tree_cells 0
      while {[llength $pending] > 0} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        if {[info exists visited([$net getName])]} {
          continue
        }
        set visited([$net getName]) 1
        gui::highlight_net [$net getName] $group
        incr tree_nets
        foreach iterm [$net getITerms] {
          set inst [$iterm getInst]
          if {![$iterm isInputSignal] || ![regexp {^(BUF|INV|HB|ICG)} [[$inst getMaster] getName]]} {
            continue
          }
          incr tree_cells
          foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
              lappend pending [$output getNet]
            }
          }
        }
      }
      lappend keys $colour "$port tree ($tree_nets nets, $tree_cells cells)"
    }
    set trunk_count 0
    set buffer_count 0
    foreach inst [$block getInsts] {
      set name [$inst getName]
      if {[regexp {^(clk_trunk|clk_quadrant)} $name]} {
        gui::highlight_inst $name 1
        set box [$inst getBBox]
        set dbu [$block getDbUnitsPerMicron]
        gui::add_label [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}] $name "bottom left" yellow 10
        incr trunk_count
      } elseif {[regexp {^(clkbuf|clkload|clk_leaf|clk_core_group|clk_core_local)} $name]} {
        gui::highlight_inst $name 4
        incr buffer_count
      }
    }
    lappend keys #e0e000 "trunk buffers clk_trunk_*, clk_quadrant_* ($trunk_count)"
    lappend keys #e04040 "other clock tree buffers ($buffer_count)"
    append caption ", clock nets and clock tree cells only"
  }
}

# WINDOW
# Offscreen, the viewer has no size of its own, so save_image writes nothing
# unless it is given an area.
if {[info exists ::env(IMAGE_AREA)] && $::env(IMAGE_AREA) ne ""} {
  set area $::env(IMAGE_AREA)
  append caption ", window [join $area { }] um"
} else {
  set die [$block getDieArea]
  set dbu [$block getDbUnitsPerMicron]
  set area [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] {expr {double($value) / $dbu}}]
}

set raw "[file rootname $image]_raw.png"
file delete $raw
save_image -area $area -width $width $raw
if {![file exists $raw]} {
  error "layout picture: save_image wrote no $raw"
}

# CAPTION AND KEY
set label_options {-background white -fill black -font DejaVu-Sans -pointsize 13 +size}
set pieces [list ( $raw ) ( {*}$label_options label:$caption )]
foreach {colour text} $keys {
  lappend pieces ( -size 14x14 xc:$colour -size 6x14 xc:white {*}$label_options label:$text +append )
  puts "layout picture key: $text"
}
if {[catch {exec $magick {*}$pieces -background white -gravity west -append -colors 128 PNG8:$image} message]} {
  error "layout picture: $magick failed: $message"
}
file delete $raw
puts "layout picture: $image ([file size $image] bytes)"
