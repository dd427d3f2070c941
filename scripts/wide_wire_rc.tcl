set out_dir $::env(WIDE_WIRE_DIR)

# LIBRARIES
read_lef $::env(TECH_LEF)
foreach lef $::env(CELL_LEFS) {
  read_lef $lef
}

set db [ord::get_db]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]
proc to_dbu {microns} {
  global dbu
  return [expr {round($microns * $dbu)}]
}

# CHIP AND BLOCK
set chip [odb::dbChip_create $db $tech]
set block [odb::dbBlock_create $chip wide_wire]
$block setDieArea [odb::Rect x [to_dbu 0] [to_dbu 0] [to_dbu 400] [to_dbu 400]]

set wire_length 200.0

# WIDTH RULES
# One non-default rule per width; spacing from the tech LEF spacing table
set width_rules [dict create]
foreach width {0.16 0.288} {
  set name wide_[string map {. p} $width]
  set rule [odb::dbTechNonDefaultRule_create $block $name]
  foreach layer_name {M6 M7} {
    set layer_rule [odb::dbTechLayerRule_create $rule [$tech findLayer $layer_name]]
    $layer_rule setWidth [to_dbu $width]
    $layer_rule setSpacing [to_dbu 0.072]
  }
  dict set width_rules $width $rule
}

# NET BUILDER
# Each end of the wire is a block pin drawn on the wire itself, so the
# wire has real terminals and no via or cell pin is added to its RC
proc add_pin {net name layer x y half} {
  set bterm [odb::dbBTerm_create $net $name]
  $bterm setSigType SIGNAL
  set pin [odb::dbBPin_create $bterm]
  odb::dbBox_create $pin $layer [to_dbu [expr {$x - $half}]] [to_dbu [expr {$y - $half}]] \
    [to_dbu [expr {$x + $half}]] [to_dbu [expr {$y + $half}]]
  $pin setPlacementStatus PLACED
  return $bterm
}

proc add_net {name layer_name width x0 y0 x1 y1} {
  global block tech width_rules
  set net [odb::dbNet_create $block $name]
  $net setSigType SIGNAL
  set layer [$tech findLayer $layer_name]
  set half [expr {$width / 2.0}]
  set source [add_pin $net ${name}_in $layer $x0 $y0 $half]
  $source setIoType INPUT
  set sink [add_pin $net ${name}_out $layer $x1 $y1 $half]
  $sink setIoType OUTPUT

  set encoder [odb::dbWireEncoder]
  $encoder begin [odb::dbWire_create $net]
  if {[dict exists $width_rules $width]} {
    set rule [dict get $width_rules $width]
    $encoder newPath $layer ROUTED [$rule getLayerRule $layer]
    $net setNonDefaultRule $rule
  } else {
    $encoder newPath $layer ROUTED
  }
  # zero end extension keeps the drawn length at exactly 200 um
  $encoder addPoint [to_dbu $x0] [to_dbu $y0] 0
  $encoder addBTerm $source
  $encoder addPoint [to_dbu $x1] [to_dbu $y1] 0
  $encoder addBTerm $sink
  $encoder end
  return $net
}

# MEASURED WIRES
# M6 horizontal, y apart by 10 um; M7 vertical, x apart by 10 um
set x_start 20.0
set x_end [expr {$x_start + $wire_length}]
add_net m6_w0p032 M6 0.032 $x_start 10.0 $x_end 10.0
add_net m6_w0p160 M6 0.16  $x_start 20.0 $x_end 20.0
add_net m6_w0p288 M6 0.288 $x_start 30.0 $x_end 30.0

set y_start 150.0
set y_end [expr {$y_start + $wire_length}]
add_net m7_w0p032 M7 0.032 20.0 $y_start 20.0 $y_end
add_net m7_w0p160 M7 0.16  30.0 $y_start 30.0 $y_end
add_net m7_w0p288 M7 0.288 40.0 $y_start 40.0 $y_end

# Double spacing pair: 0.064 um space between 0.032 um wires, centres 0.096 um
add_net m6_pair_victim    M6 0.032 $x_start 50.0   $x_end 50.0
add_net m6_pair_neighbour M6 0.032 $x_start 50.096 $x_end 50.096

# Wide pair at the same 0.064 um edge space, centres 0.352 um apart; shows
# whether the spacing lookup sees the drawn edges of the wide wire
add_net m6_wide_pair_victim    M6 0.288 $x_start 60.0   $x_end 60.0
add_net m6_wide_pair_neighbour M6 0.288 $x_start 60.352 $x_end 60.352

# NEIGHBOURS AT ONE TO THREE SPACINGS
# One group a layer and spacing, 10 um apart, clear of the wires above: a
# minimum-width victim with a neighbour on each side at the given multiple of
# the layer's minimum spacing (none at 0). groups.txt lists the victims.
set groups [open $out_dir/groups.txt w]
foreach layer_name {M6 M7} {
  set layer [$tech findLayer $layer_name]
  set width [expr {double([$layer getWidth]) / $dbu}]
  set space [expr {double([$layer getSpacing]) / $dbu}]
  foreach multiple {0 1 2 3} {
    set name [string tolower $layer_name]_s$multiple
    set pitch [expr {$width + $multiple * $space}]
    foreach {suffix shift} [list victim 0.0 below -$pitch above $pitch] {
      if {$multiple == 0 && $suffix ne "victim"} {
        continue
      }
      if {$layer_name eq "M6"} {
        set y [expr {80.0 + 10.0 * $multiple + $shift}]
        add_net ${name}_$suffix M6 $width $x_start $y $x_end $y
      } else {
        set x [expr {250.0 + 10.0 * $multiple + $shift}]
        add_net ${name}_$suffix M7 $width $x $y_start $x $y_end
      }
    }
    puts $groups [format "%s %s %d %.3f %.3f %.3f" ${name}_victim $layer_name $multiple $width \
      [expr {$multiple * $space}] $wire_length]
  }
}
close $groups

# EXTRACTION AS IN SIGN-OFF
# The same commands as sign-off's parasitics, so that the SPEF shows what a
# trunk wire drawn wider than the minimum would be credited with.
dict for {layer ohms} {V0 0.0 V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3 V9 6.3} {
  [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $out_dir/wide_wire.spef

# WIRE RULES AFTER EXTRACTION
# Each path must still carry its width rule and both pins as extracted
foreach net [$block getNets] {
  set decoder [odb::dbWireDecoder]
  $decoder begin [$net getWire]
  set terminals 0
  while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    if {$opcode == $odb::dbWireDecoder_PATH} {
      set layer [$decoder getLayer]
      set width [expr {double([$layer getWidth]) / $dbu}]
    }
    if {$opcode == $odb::dbWireDecoder_RULE} {
      set width [expr {double([[$decoder getRule] getWidth]) / $dbu}]
    }
    if {$opcode == $odb::dbWireDecoder_BTERM} { incr terminals }
  }
  puts [format "path %-24s %s width %.3f terminals %d" [$net getName] \
    [$layer getName] $width $terminals]
}
write_def $out_dir/wide_wire.def
