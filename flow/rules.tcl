set rules_block [ord::get_db_block]
set rules_tech  [[ord::get_db] getTech]
set rules_dbu   [$rules_block getDbUnitsPerMicron]

# CLOCK TRUNK
# The trunk runs from the clock port to the first level of buffers, whose
# instances carry clk_trunk in their names.
if {[$rules_block getName] eq "cvo_top"} {
  set rules(trunk_layers) {M6 M7}
} else {
  set rules(trunk_layers) {M5 M6}
}
set rules(trunk_clock_ports) {clk_core}
set rules(trunk_buffer_pattern) *clk_trunk*

# Vias and pin stubs below the trunk layers are allowed up to this length.
set rules(trunk_stub_um) 1.0

# M5 STRAPS
# The core grid's M5 straps (flow/pdn.tcl) stand in pairs of this width and
# spacing at this pitch, the first strap of the first pair centred at the
# offset from the core's west edge. The slice's clock pin is placed between
# two pairs (flow/floorplan.tcl).
set rules(m5_strap) {width 0.12 spacing 0.072 pitch 1.35 offset 0.3}

# Double spacing at the minimum width on the trunk layers, and the layers'
# own rule elsewhere. M5 to M7 allow only the widths of their width tables,
# and twice the minimum is not among them.
set ndr_width   {}
set ndr_spacing {}
foreach layer [$rules_tech getLayers] {
  if {[$layer getType] ne "ROUTING"} {
    continue
  }
  set name [$layer getName]
  set factor [expr {$name in $rules(trunk_layers) ? 2 : 1}]
  lappend ndr_width   $name [expr {[$layer getWidth] / double($rules_dbu)}]
  lappend ndr_spacing $name [expr {$factor * [$layer getSpacing] / double($rules_dbu)}]
}
set rules(trunk_ndr) cvo_trunk
if {[$rules_block findNonDefaultRule $rules(trunk_ndr)] eq "NULL"} {
  create_ndr -name $rules(trunk_ndr) -width $ndr_width -spacing $ndr_spacing
}

proc trunk_nets {} {
  global rules
  set block [ord::get_db_block]
  set nets {}
  foreach port $rules(trunk_clock_ports) {
    set bterm [$block findBTerm $port]
    if {$bterm ne "NULL" && [$bterm getNet] ne "NULL"} {
      lappend nets [$bterm getNet]
    }
  }
  foreach inst [$block getInsts] {
    if {[string match $rules(trunk_buffer_pattern) [$inst getName]]} {
      set net [[$inst getFirstOutput] getNet]
      if {$net ne "NULL"} {
        lappend nets $net
      }
    }
  }
  return [lsort -unique $nets]
}

# The global router keeps non-leaf clock nets within the clock layer range,
# which is the only per-net layer restriction that OpenROAD offers.
proc apply_trunk_rules {} {
  global rules
  set block [ord::get_db_block]
  set ndr [$block findNonDefaultRule $rules(trunk_ndr)]
  foreach net [trunk_nets] {
    $net setNonDefaultRule $ndr
    $net setSigType CLOCK
  }
  set_routing_layers -clock [lindex $rules(trunk_layers) 0]-[lindex $rules(trunk_layers) end]
}

# PADDING
# One site each side of scan flops, clock gates and every core master with
# five or more signal pins.
set rules(padded_masters) {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {![$master isCore] || [$master isEndCap] || [$master isFiller]} {
      continue
    }
    set name [$master getName]
    set signal_pins 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND}} {
        incr signal_pins
      }
    }
    if {[string match SDFH* $name] || [string match ICG* $name] || $signal_pins >= 5} {
      lappend rules(padded_masters) $name
    }
  }
}
set rules(padding_sites) 1

proc apply_padding {} {
  global rules
  set_placement_padding -masters $rules(padded_masters) \
    -left $rules(padding_sites) -right $rules(padding_sites)
}

# RESERVED M7 TRACKS
# Tracks are counted from the die origin at the kit's offset and pitch, and
# the fifth of every five (index 4, 9, 14 and so on) stays empty.
set m7 [$rules_tech findLayer M7]
set m7_grid [$rules_block findTrackGrid $m7]
if {$m7_grid eq "NULL"} {
  error "no M7 tracks: run make_tracks first"
}
lassign [$m7_grid getGridPatternX 0] m7_origin m7_count m7_step
set rules(m7_origin_dbu)  $m7_origin
set rules(m7_pitch_dbu)   $m7_step
set rules(m7_count)       $m7_count
set rules(m7_period)      5
set rules(m7_reserved)    4
set rules(m7_width_dbu)   [$m7 getWidth]
set rules(m7_spacing_dbu) [$m7 getSpacing]

proc m7_track_is_free {index} {
  global rules
  return [expr {$index % $rules(m7_period) != $rules(m7_reserved)}]
}

# Centre of the first M7 track at or east of x (um) that is free and has free
# neighbours, for supply lines and pins.
proc m7_free_x {x} {
  global rules rules_dbu
  set index [expr {round(($x * $rules_dbu - $rules(m7_origin_dbu)) / double($rules(m7_pitch_dbu)))}]
  while {![m7_track_is_free $index] || ![m7_track_is_free [expr {$index - 1}]] ||
         ![m7_track_is_free [expr {$index + 1}]]} {
    incr index
  }
  return [expr {($rules(m7_origin_dbu) + $index * $rules(m7_pitch_dbu)) / double($rules_dbu)}]
}

proc reserve_m7_tracks {} {
  global rules
  set block [ord::get_db_block]
  set layer [[[ord::get_db] getTech] findLayer M7]
  set die [$block getDieArea]
  set half [expr {$rules(m7_width_dbu) / 2}]
  set count 0
  for {set index $rules(m7_reserved)} {$index < $rules(m7_count)} {incr index $rules(m7_period)} {
    set x [expr {$rules(m7_origin_dbu) + $index * $rules(m7_pitch_dbu)}]
    odb::dbObstruction_create $block $layer [expr {$x - $half}] [$die yMin] [expr {$x + $half}] [$die yMax]
    incr count
  }
  puts "reserved M7 tracks: $count of $rules(m7_count)"
}
