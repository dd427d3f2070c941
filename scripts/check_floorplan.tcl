set design $::env(DESIGN_FILE)
if {![file exists $design]} {
  puts "check_floorplan: no database $design"
  exit 2
}
read_db $design

set block [ord::get_db_block]
set tech  [[ord::get_db] getTech]
set dbu   [$block getDbUnitsPerMicron]
set misses 0

proc result {name ok detail} {
  global misses
  if {$ok} {
    puts [format "  pass  %-22s %s" $name $detail]
  } else {
    puts [format "  FAIL  %-22s %s" $name $detail]
    incr misses
  }
}

proc um {value} {
  global dbu
  return [format %.3f [expr {$value / double($dbu)}]]
}

puts "floorplan check of $design"

set die  [$block getDieArea]
set core [$block getCoreArea]

# UTILIZATION
# Cells, taps and macros over the core, held to the planned figure. Fill and
# decap cells of a routed database are left out.
set area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isFiller] || [string match DECAP* [$master getName]]} {
    continue
  }
  set area [expr {$area + [$master getWidth] * double([$master getHeight])}]
}
set utilization [expr {100.0 * $area / ([$core dx] * double([$core dy]))}]
set target $::env(SLICE_UTILIZATION)
set tolerance $::env(UTILIZATION_TOLERANCE)
result utilization [expr {abs($utilization - $target) <= $tolerance}] \
  [format "%.1f %% against %s +/- %s %%" $utilization $target $tolerance]

# SRAMS
set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $::env(SRAM_MASTER)} {
    lappend srams $inst
  }
}
result "SRAM count" [expr {[llength $srams] == 8}] "[llength $srams] of 8"

# West column mirrored, east column as drawn, so the pins face the channel.
set middle [expr {([$die xMin] + [$die xMax]) / 2}]
set wrong {}
foreach inst $srams {
  set box [$inst getBBox]
  set west [expr {[$box xMax] <= $middle}]
  set orient [$inst getOrient]
  if {($west && $orient ne "MY") || (!$west && $orient ne "R0")} {
    lappend wrong "[$inst getName] $orient"
  }
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend wrong "[$inst getName] [$inst getPlacementStatus]"
  }
}
result "SRAM orientation" [expr {[llength $wrong] == 0}] [join [concat MY/R0 $wrong] ", "]

# No cell within the keep-out around an SRAM.
set halo_x [expr {round($::env(MACRO_HALO_X) * $dbu)}]
set halo_y [expr {round($::env(MACRO_HALO_Y) * $dbu)}]
set intruders {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} {
    continue
  }
  set box [$inst getBBox]
  foreach sram $srams {
    set keep [$sram getBBox]
    if {[$box xMax] > [$keep xMin] - $halo_x && [$box xMin] < [$keep xMax] + $halo_x &&
        [$box yMax] > [$keep yMin] - $halo_y && [$box yMin] < [$keep yMax] + $halo_y} {
      lappend intruders [$inst getName]
      break
    }
  }
}
result "SRAM keep-out" [expr {[llength $intruders] == 0}] \
  "[llength $intruders] cells within $::env(MACRO_HALO_X) x $::env(MACRO_HALO_Y) um [lrange $intruders 0 4]"

# PINS
# Signal ports on the north edge, facing the top's central channel.
set off_edge {}
set pin_layers {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      lappend pin_layers [[$box getTechLayer] getName]
      if {[$box yMax] != [$die yMax]} {
        lappend off_edge [$bterm getName]
      }
    }
  }
  if {[llength [$bterm getBPins]] == 0} {
    lappend off_edge "[$bterm getName] (no pin)"
  }
}
result "pin side" [expr {[llength $off_edge] == 0}] \
  "[llength $off_edge] ports off the north edge [lrange $off_edge 0 4]"

# SCAN
# Every flop is a scan flop.
set scan_flops 0
set plain_flops {}
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {[string match SDFH* $name]} {
    incr scan_flops
  } elseif {[string match DFF* $name] || [string match DHL* $name] || [string match DLL* $name]} {
    lappend plain_flops [$inst getName]
  }
}
result "scan flops" [expr {$scan_flops > 0 && [llength $plain_flops] == 0}] \
  "$scan_flops scan flops, [llength $plain_flops] other flops [lrange $plain_flops 0 4]"

# CHAINS
# Each chain is followed from its scan input through SI pins to its scan
# output. Every scan flop must lie on exactly one chain, and the slice has two
# chains of equal length within one flop.
# The scan inputs that a net reaches directly or through repair buffers,
# and whether it reaches an output port
proc chain_reach {net} {
  set loads {}
  set port 0
  set queue [list $net]
  while {[llength $queue] > 0} {
    set queue [lassign $queue current]
    foreach bterm [$current getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} {
        set port 1
      }
    }
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "SI"} {
        lappend loads $inst
      } elseif {[string match BUF* [[$inst getMaster] getName]]} {
        lappend queue [[$inst getFirstOutput] getNet]
      }
    }
  }
  return [list $loads $port]
}

set chain_lengths {}
set chain_faults {}
set on_chain [dict create]
foreach index {0 1} {
  set bterm [$block findBTerm "scan_in\[$index\]"]
  set net [expr {$bterm eq "NULL" ? "NULL" : [$bterm getNet]}]
  set length 0
  set ended 0
  while {$net ne "NULL"} {
    lassign [chain_reach $net] next port
    if {$port && [llength $next] == 0} {
      set ended 1
      break
    }
    if {[llength $next] != 1} {
      lappend chain_faults "chain $index: [llength $next] SI loads after $length flops"
      break
    }
    set inst [lindex $next 0]
    if {[dict exists $on_chain [$inst getName]]} {
      lappend chain_faults "chain $index: loop at [$inst getName]"
      break
    }
    dict set on_chain [$inst getName] $index
    incr length
    set net [[$inst findITerm QN] getNet]
  }
  if {!$ended && [llength $chain_faults] == 0} {
    lappend chain_faults "chain $index: does not reach scan_out\[$index\]"
  }
  lappend chain_lengths $length
}
set off_chain [expr {$scan_flops - [dict size $on_chain]}]
set balanced [expr {abs([lindex $chain_lengths 0] - [lindex $chain_lengths 1]) <= 1}]
result "scan chains" [expr {[llength $chain_faults] == 0 && $off_chain == 0 && $balanced}] \
  "lengths [join $chain_lengths {, }], $off_chain scan flops off the chains [lrange $chain_faults 0 2]"

# ROUTING LAYERS
# The flow's setting, the database and the limits agree on the top layer.
set limits [open $::env(LIMITS_FILE)]
set limits_text [read $limits]
close $limits
regexp {\[routing\][^\[]*top_layer\s*=\s*"(\w+)"} $limits_text -> limit_layer
regexp {\[routing\][^\[]*top_supply_layer\s*=\s*"(\w+)"} $limits_text -> limit_supply_layer
set max_layer [$tech findRoutingLayer [$block getMaxRoutingLayer]]
set max_name  [expr {$max_layer eq "NULL" ? "none" : [$max_layer getName]}]
result "top routing layer" \
  [expr {[info exists limit_layer] && $max_name eq $::env(MAX_ROUTING_LAYER) && $max_name eq $limit_layer}] \
  "database $max_name, setting $::env(MAX_ROUTING_LAYER), limit [expr {[info exists limit_layer] ? $limit_layer : "unread"}]"

set limit_level [[$tech findLayer [expr {[info exists limit_layer] ? $limit_layer : "M1"}]] getRoutingLevel]
set high_pins {}
foreach layer [lsort -unique $pin_layers] {
  if {[[$tech findLayer $layer] getRoutingLevel] > $limit_level} {
    lappend high_pins $layer
  }
}
result "signal pin layers" [expr {[llength $high_pins] == 0}] "[lsort -unique $pin_layers]"

set supply_layers {}
foreach net {VDD VSS} {
  set bterm [$block findBTerm $net]
  if {$bterm eq "NULL"} {
    lappend supply_layers "$net:none"
    continue
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      lappend supply_layers [[$box getTechLayer] getName]
    }
  }
}
set supply_layers [lsort -unique $supply_layers]
result "supply pin layer" \
  [expr {[info exists limit_supply_layer] && $supply_layers eq [list $limit_supply_layer]}] \
  "$supply_layers against [expr {[info exists limit_supply_layer] ? $limit_supply_layer : "unread"}]"

if {$misses > 0} {
  puts "check_floorplan: $misses misses"
  exit 1
}
puts "check_floorplan: all pass"
exit 0
