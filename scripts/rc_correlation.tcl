set stage   $::env(RC_STAGE)
set odb     $::env(RC_ODB)
set out_dir $::env(RC_OUT)
file mkdir $out_dir

proc fail {message} {
  puts "rc_correlation: $message"
  exit 1
}

foreach input [list $odb $::env(SET_RC_TCL) $::env(SDC_FILE)] {
  if {![file readable $input]} {
    fail "cannot read $input"
  }
}
if {$stage eq "routed" && ![file readable $::env(RC_SPEF)]} {
  fail "cannot read SPEF $::env(RC_SPEF)"
}

# DESIGN AND SLOW CORNER
read_db $odb
set block [ord::get_db_block]
set tech  [[ord::get_db] getTech]
set dbu   [$block getDbUnitsPerMicron]
set level [$block getName]

suppress_message STA 1212
foreach lib $::env(SLOW_LIBS) {
  read_liberty $lib
}
read_liberty $::env(SRAM_LIB)
if {$level eq "cvo_top"} {
  read_liberty $::env(SLICE_DIR)/cvo_slice_slow.lib
}
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

# FLOW ESTIMATE SETTINGS
# As in place.tcl and cts.tcl, including the clock wire taken from the
# trunk's lower layer.
source $::env(SET_RC_TCL)
source flow/rules.tcl
set_wire_rc -clock -layer [lindex $rules(trunk_layers) 0]
set scene [sta::cmd_scene]

set routing_layers {}
foreach layer [$tech getLayers] {
  if {[$layer getType] eq "ROUTING"} {
    set name [$layer getName]
    lappend routing_layers $name
    set layer_r($name) [expr {[est::layer_resistance $layer $scene] * 1e-6}]
    set layer_c($name) [expr {[est::layer_capacitance $layer $scene] * 1e9}]
  }
}
set signal_wire_r [expr {[est::wire_signal_resistance $scene] * 1e-6}]
set signal_wire_c [expr {[est::wire_signal_capacitance $scene] * 1e9}]
set clock_wire_r  [expr {[est::wire_clk_resistance $scene] * 1e-6}]
set clock_wire_c  [expr {[est::wire_clk_capacitance $scene] * 1e9}]

# NETS
set nets {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} {
    continue
  }
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
    continue
  }
  lappend nets $net
}
if {[llength $nets] == 0} {
  fail "no signal or clock nets in $odb"
}

# Worst load slew (ps) and driver slew of a net under the current parasitics
proc load_slews {net} {
  set worst_pin ""
  set worst_slew 0.0
  set driver_slew 0.0
  foreach iterm [$net getITerms] {
    set pin [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    if {$pin eq "NULL" || $pin eq ""} {
      continue
    }
    set slew [get_property $pin slew_max]
    if {$slew eq ""} {
      continue
    }
    if {[$iterm isOutputSignal]} {
      set driver_slew [expr {max($driver_slew, $slew)}]
    } elseif {$slew > $worst_slew} {
      set worst_slew $slew
      set worst_pin [get_full_name $pin]
    }
  }
  return [list $worst_pin $worst_slew $driver_slew]
}

proc net_parasitics {net} {
  global scene
  set sta_net [sta::find_net [$net getName]]
  set wire_c [expr {[sta::Net_wire_capacitance $sta_net $scene max] * 1e15}]
  set pin_c  [expr {[sta::Net_pin_capacitance $sta_net $scene max] * 1e15}]
  set wire_r [rsz::sum_parasitic_network_resist $sta_net]
  return [list $wire_r $wire_c $pin_c]
}

# GLOBAL ROUTE ESTIMATE
# The global-route database holds the router's guides, so the estimate is
# the one that groute.tcl repaired against.
if {$stage eq "groute"} {
  estimate_parasitics -global_routing
  set file [open $out_dir/groute_nets.tsv w]
  puts $file "net\tr_ohm\tc_ff\tworst_load\tload_slew_ps"
  foreach net $nets {
    lassign [net_parasitics $net] wire_r wire_c
    lassign [load_slews $net] pin slew
    puts $file [format "%s\t%.2f\t%.3f\t%s\t%.1f" [$net getName] $wire_r $wire_c $pin $slew]
  }
  close $file
  puts "rc_correlation: [llength $nets] nets with global-route estimates in $out_dir/groute_nets.tsv"
  exit 0
}

# ROUTED LENGTHS
# Per layer from the detailed-route wire, and via cuts per cut layer. Patches
# (RECT) are left out, as the extraction drops them too.
proc via_info {via} {
  global via_cache
  set name [$via getName]
  if {![info exists via_cache($name)]} {
    set cuts 0
    set cut_layer ""
    foreach box [$via getBoxes] {
      set layer [$box getTechLayer]
      if {$layer ne "NULL" && [$layer getType] eq "CUT"} {
        incr cuts
        set cut_layer [$layer getName]
      }
    }
    set via_cache($name) [list $cut_layer [expr {max($cuts, 1)}]]
  }
  return $via_cache($name)
}

proc routed_topology {net} {
  global dbu
  set lengths [dict create]
  set vias [dict create]
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return [list $lengths $vias]
  }
  global decoder
  $decoder begin $wire
  set layer ""
  set last {}
  while {1} {
    set opcode [$decoder next]
    switch -- $opcode {
      0 - 1 - 2 - 3 {
        set layer [[$decoder getLayer] getName]
        set last {}
      }
      4 - 5 {
        set point [lrange [expr {$opcode == 4 ? [$decoder getPoint] : [$decoder getPoint_ext]}] 0 1]
        if {$last ne {}} {
          set step [expr {(abs([lindex $point 0] - [lindex $last 0]) + abs([lindex $point 1] - [lindex $last 1])) / double($dbu)}]
          set sum [expr {[dict exists $lengths $layer] ? [dict get $lengths $layer] : 0.0}]
          dict set lengths $layer [expr {$sum + $step}]
        }
        set last $point
      }
      6 - 7 {
        set via [expr {$opcode == 6 ? [$decoder getVia] : [$decoder getTechVia]}]
        lassign [via_info $via] cut_layer cuts
        dict lappend vias $cut_layer $cuts
        set layer [[$decoder getLayer] getName]
      }
      12 {
        break
      }
    }
  }
  return [list $lengths $vias]
}

# One decoder for every net. Deleting it from Tcl corrupted the heap.
set decoder [odb::dbWireDecoder]

set via_r [dict create]
foreach layer [$tech getLayers] {
  if {[$layer getType] eq "CUT"} {
    dict set via_r [$layer getName] [$layer getResistance]
  }
}

set routed 0
foreach net $nets {
  set name [$net getName]
  lassign [routed_topology $net] lengths vias
  set length 0.0
  set top_layer ""
  set top_length 0.0
  set r_wire 0.0
  set c_wire 0.0
  dict for {layer um} $lengths {
    set length [expr {$length + $um}]
    set r_wire [expr {$r_wire + $um * $layer_r($layer)}]
    set c_wire [expr {$c_wire + $um * $layer_c($layer)}]
    if {$um > $top_length} {
      set top_length $um
      set top_layer $layer
    }
  }
  set r_via 0.0
  dict for {cut_layer cut_counts} $vias {
    foreach cuts $cut_counts {
      set r_via [expr {$r_via + [dict get $via_r $cut_layer] / $cuts}]
    }
  }
  if {$length > 0} {
    incr routed
  }
  set record($name) [dict create type [$net getSigType] length $length layer $top_layer \
    fraction [expr {$length > 0 ? $top_length / $length : 0}] lengths $lengths \
    r_est [expr {$r_wire + $r_via}] r_via $r_via c_est $c_wire]
}
if {$routed == 0} {
  fail "no routed wire on any net of $odb"
}
puts "rc_correlation: $routed of [llength $nets] nets routed"

# Slews are taken on nets of at least this length only, to keep the run short.
set slew_min_um 20.0

# PLACEMENT ESTIMATE
estimate_parasitics -placement
foreach net $nets {
  set name [$net getName]
  lassign [net_parasitics $net] wire_r wire_c pin_c
  # The estimated networks give no resistance to the timer's sum, so it is
  # taken from the capacitance, as both follow the one Steiner length.
  if {[$net getSigType] eq "CLOCK"} {
    set wire_r [expr {$wire_c * $clock_wire_r / $clock_wire_c}]
  } else {
    set wire_r [expr {$wire_c * $signal_wire_r / $signal_wire_c}]
  }
  dict set record($name) r_place $wire_r
  dict set record($name) c_place $wire_c
  dict set record($name) c_pins $pin_c
  if {[dict get $record($name) length] >= $slew_min_um} {
    lassign [load_slews $net] pin slew
    dict set record($name) slew_place $slew
  }
}

# EXTRACTED PARASITICS
read_spef $::env(RC_SPEF)
set annotated 0
foreach net $nets {
  set name [$net getName]
  lassign [net_parasitics $net] wire_r wire_c
  dict set record($name) r_ext $wire_r
  dict set record($name) c_ext $wire_c
  if {[dict get $record($name) length] > 0 && $wire_r > 0} {
    incr annotated
  }
  if {[dict get $record($name) length] >= $slew_min_um} {
    lassign [load_slews $net] pin slew driver_slew
    dict set record($name) load $pin
    dict set record($name) slew_ext $slew
  }
}

# A SPEF of another database annotates few nets and would pass as a good fit
# on the remainder.
if {$annotated < 0.95 * $routed} {
  fail "SPEF $::env(RC_SPEF) annotates $annotated of $routed routed nets"
}

# GLOBAL ROUTE ESTIMATE FROM THE EARLIER RUN
set groute_file [expr {[info exists ::env(RC_GROUTE_TSV)] ? $::env(RC_GROUTE_TSV) : ""}]
set groute_nets 0
if {$groute_file ne ""} {
  if {![file readable $groute_file]} {
    fail "cannot read $groute_file"
  }
  set file [open $groute_file]
  gets $file
  while {[gets $file line] >= 0} {
    lassign [split $line \t] name r c pin slew
    if {[info exists record($name)]} {
      dict set record($name) r_groute $r
      dict set record($name) c_groute $c
      dict set record($name) slew_groute $slew
      incr groute_nets
    }
  }
  close $file
  if {$groute_nets < 0.8 * [llength $nets]} {
    fail "$groute_file matches $groute_nets of [llength $nets] nets"
  }
}

# PER-NET TABLE
set file [open $out_dir/${level}_nets.tsv w]
puts $file [join {net type length_um layer fraction r_est r_ext c_est c_ext r_place c_place c_groute c_pins slew_place slew_groute slew_ext load} \t]
foreach net $nets {
  set name [$net getName]
  set row [list $name]
  foreach key {type length layer fraction r_est r_ext c_est c_ext r_place c_place c_groute c_pins slew_place slew_groute slew_ext load} {
    set value [expr {[dict exists $record($name) $key] ? [dict get $record($name) $key] : "-"}]
    if {[string is double -strict $value]} {
      set value [format %.4g $value]
    }
    lappend row $value
  }
  puts $file [join $row \t]
}
close $file

# STATISTICS
proc percentile {values fraction} {
  set sorted [lsort -real $values]
  set count [llength $sorted]
  if {$count == 0} {
    return 0
  }
  set index [expr {max(0, int(ceil($fraction * $count)) - 1)}]
  return [lindex $sorted $index]
}

proc median {values} {
  return [percentile $values 0.5]
}

set report [open $out_dir/${level}_table.txt w]
puts $report "$level: routed estimate (set_layer_rc of [file tail $::env(SET_RC_TCL)]) against [file tail $::env(RC_SPEF)]"
puts $report "generated by scripts/rc_correlation.tcl from $odb"
puts $report "R in ohm/um, C in fF/um; ratio = extracted / estimated per net"
puts $report ""

# SINGLE-LAYER NETS
# At least 80% of the routed length on one layer and at least 20 um long.
puts $report [format "%-6s %-6s %5s %7s %7s %7s %7s %11s %11s %11s %11s" \
  layer class nets est_r ext_r est_c ext_c r_ratio_med r_ratio_p90 c_ratio_med c_ratio_p90]
foreach class {SIGNAL CLOCK} {
  foreach layer $routing_layers {
    set r_ratios {}
    set c_ratios {}
    set r_per_um {}
    set c_per_um {}
    foreach net $nets {
      set data $record([$net getName])
      set type [expr {[dict get $data type] eq "CLOCK" ? "CLOCK" : "SIGNAL"}]
      if {$type ne $class || [dict get $data layer] ne $layer || [dict get $data fraction] < 0.8 ||
          [dict get $data length] < 20 || [dict get $data r_ext] <= 0} {
        continue
      }
      set length [dict get $data length]
      lappend r_ratios [expr {[dict get $data r_ext] / [dict get $data r_est]}]
      lappend c_ratios [expr {[dict get $data c_ext] / [dict get $data c_est]}]
      lappend r_per_um [expr {([dict get $data r_ext] - [dict get $data r_via]) / $length}]
      lappend c_per_um [expr {[dict get $data c_ext] / $length}]
    }
    set count [llength $r_ratios]
    set single($class,$layer) [list $count [percentile $r_ratios 0.9] [percentile $c_ratios 0.9]]
    if {$count == 0} {
      continue
    }
    puts $report [format "%-6s %-6s %5d %7.2f %7.2f %7.3f %7.3f %11.2f %11.2f %11.2f %11.2f" \
      $layer $class $count $layer_r($layer) [median $r_per_um] $layer_c($layer) [median $c_per_um] \
      [median $r_ratios] [percentile $r_ratios 0.9] [median $c_ratios] [percentile $c_ratios 0.9]]
  }
}

# LONG NETS
# Over 50 um, by the layer with most of their length, against each of the
# flow's estimates.
puts $report ""
puts $report "nets over 50 um by main layer; ratio = extracted / estimate (routed, placement, global route)"
puts $report [format "%-6s %-6s %5s %9s %9s %9s %9s %9s %9s %9s %9s" \
  layer class nets r_rte_med r_rte_p90 c_rte_med c_rte_p90 c_pl_med c_pl_p90 c_gr_med c_gr_p90]
set long_rows {}
foreach class {SIGNAL CLOCK} {
  foreach layer [concat $routing_layers ALL] {
    foreach key {r_rte c_rte c_pl c_gr r_pl} {
      set ratios($key) {}
    }
    foreach net $nets {
      set data $record([$net getName])
      set type [expr {[dict get $data type] eq "CLOCK" ? "CLOCK" : "SIGNAL"}]
      if {$type ne $class || [dict get $data length] <= 50 || [dict get $data r_ext] <= 0} {
        continue
      }
      if {$layer ne "ALL" && [dict get $data layer] ne $layer} {
        continue
      }
      lappend ratios(r_rte) [expr {[dict get $data r_ext] / [dict get $data r_est]}]
      lappend ratios(c_rte) [expr {[dict get $data c_ext] / [dict get $data c_est]}]
      if {[dict get $data c_place] > 0} {
        lappend ratios(c_pl) [expr {[dict get $data c_ext] / [dict get $data c_place]}]
      }
      if {[dict get $data r_place] > 0} {
        lappend ratios(r_pl) [expr {[dict get $data r_ext] / [dict get $data r_place]}]
      }
      if {[dict exists $data c_groute] && [dict get $data c_groute] > 0} {
        lappend ratios(c_gr) [expr {[dict get $data c_ext] / [dict get $data c_groute]}]
      }
    }
    set count [llength $ratios(r_rte)]
    if {$count == 0} {
      continue
    }
    set long($class,$layer) [list $count [percentile $ratios(r_rte) 0.9] [percentile $ratios(c_rte) 0.9] \
      [percentile $ratios(r_pl) 0.9] [percentile $ratios(c_pl) 0.9]]
    puts $report [format "%-6s %-6s %5d %9.2f %9.2f %9.2f %9.2f %9.2f %9.2f %9.2f %9.2f" $layer $class $count \
      [median $ratios(r_rte)] [percentile $ratios(r_rte) 0.9] [median $ratios(c_rte)] [percentile $ratios(c_rte) 0.9] \
      [median $ratios(c_pl)] [percentile $ratios(c_pl) 0.9] [median $ratios(c_gr)] [percentile $ratios(c_gr) 0.9]]
  }
}

# PLACEMENT WIRE MODEL
# Extracted against the set_wire_rc estimate, nets of 20 um and more.
puts $report ""
puts $report [format "set_wire_rc in use: signal %.2f ohm/um %.3f fF/um, clock %.2f ohm/um %.3f fF/um" \
  $signal_wire_r $signal_wire_c $clock_wire_r $clock_wire_c]
puts $report [format "%-6s %5s %9s %9s %9s %9s" class nets r_pl_med r_pl_p90 c_pl_med c_pl_p90]
foreach class {SIGNAL CLOCK} {
  set r_ratios {}
  set c_ratios {}
  foreach net $nets {
    set data $record([$net getName])
    set type [expr {[dict get $data type] eq "CLOCK" ? "CLOCK" : "SIGNAL"}]
    if {$type ne $class || [dict get $data length] < 20 || [dict get $data r_ext] <= 0 ||
        [dict get $data r_place] <= 0 || [dict get $data c_place] <= 0} {
      continue
    }
    lappend r_ratios [expr {[dict get $data r_ext] / [dict get $data r_place]}]
    lappend c_ratios [expr {[dict get $data c_ext] / [dict get $data c_place]}]
  }
  set wire_model($class) [list [llength $r_ratios] [percentile $r_ratios 0.9] [percentile $c_ratios 0.9]]
  puts $report [format "%-6s %5d %9.2f %9.2f %9.2f %9.2f" $class [llength $r_ratios] \
    [median $r_ratios] [percentile $r_ratios 0.9] [median $c_ratios] [percentile $c_ratios 0.9]]
}

# LOAD SLEWS
puts $report ""
puts $report "worst load slew of nets from 20 um, extracted / estimate"
puts $report [format "%-6s %-10s %5s %7s %7s %s" class estimate nets median p90 "over by 10% or more"]
foreach class {SIGNAL CLOCK} {
  foreach {label key} {placement slew_place "global route" slew_groute} {
    set slew_ratios {}
    set over 0
    foreach net $nets {
      set data $record([$net getName])
      set type [expr {[dict get $data type] eq "CLOCK" ? "CLOCK" : "SIGNAL"}]
      if {$type ne $class || ![dict exists $data slew_ext] || ![dict exists $data $key] || [dict get $data $key] <= 0} {
        continue
      }
      set ratio [expr {[dict get $data slew_ext] / [dict get $data $key]}]
      lappend slew_ratios $ratio
      if {$ratio >= 1.1} {
        incr over
      }
    }
    if {[llength $slew_ratios] > 0} {
      puts $report [format "%-6s %-12s %5d %7.2f %7.2f %d" $class $label [llength $slew_ratios] [median $slew_ratios] [percentile $slew_ratios 0.9] $over]
    }
  }
}

# WORST NETS
# By the extracted load slew over the flow's own estimate at the stage that
# last repaired the net (global route where it ran, else placement).
set ranked {}
foreach net $nets {
  set name [$net getName]
  set data $record($name)
  if {![dict exists $data slew_ext]} {
    continue
  }
  set estimate [expr {[dict exists $data slew_groute] ? [dict get $data slew_groute] : [dict get $data slew_place]}]
  lappend ranked [list $name [expr {[dict get $data slew_ext] - $estimate}]]
}
set worst [lrange [lsort -real -decreasing -index 1 $ranked] 0 14]

set focus {}
foreach pattern [expr {[info exists ::env(RC_FOCUS_NETS)] ? $::env(RC_FOCUS_NETS) : ""}] {
  foreach net $nets {
    if {[string match $pattern [$net getName]] && [lsearch -exact $focus [$net getName]] < 0} {
      lappend focus [$net getName]
    }
  }
}
foreach pin_name [expr {[info exists ::env(RC_FOCUS_PINS)] ? $::env(RC_FOCUS_PINS) : ""}] {
  set pin [sta::find_pin $pin_name]
  if {$pin eq "NULL" || $pin eq ""} {
    fail "focus pin $pin_name not found"
  }
  set name [get_full_name [get_nets -of_objects $pin]]
  if {[lsearch -exact $focus $name] < 0} {
    lappend focus $name
  }
}

proc net_line {name} {
  global record
  set data $record($name)
  set tau_est [expr {1e-3 * [dict get $data r_est] * ([dict get $data c_est] / 2 + [dict get $data c_pins])}]
  set tau_ext [expr {1e-3 * [dict get $data r_ext] * ([dict get $data c_ext] / 2 + [dict get $data c_pins])}]
  set value {{data key} {expr {[dict exists $data $key] ? [dict get $data $key] : -1}}}
  return [format "%-28s %-6s %6.1f %-4s %7.0f %7.0f %6.1f %6.1f %6.1f %6.1f %7.1f %7.1f %7.1f  %s" \
    [string range $name 0 27] [dict get $data type] [dict get $data length] [dict get $data layer] \
    [dict get $data r_est] [dict get $data r_ext] [dict get $data c_est] [dict get $data c_ext] \
    $tau_est $tau_ext [apply $value $data slew_place] [apply $value $data slew_groute] [apply $value $data slew_ext] \
    [expr {[dict exists $data load] ? [dict get $data load] : "-"}]]
}

set header [format "%-28s %-6s %6s %-4s %7s %7s %6s %6s %6s %6s %7s %7s %7s  %s" \
  net type um layer r_est r_ext c_est c_ext tau_est tau_ext sl_place sl_grt sl_ext worst_load]
puts $report ""
puts $report "worst nets: R in ohm, C in fF, tau = R (C/2 + pin C) in ps, load slews in ps at the slow corner (-1: not taken)"
puts $report $header
foreach item $worst {
  puts $report [net_line [lindex $item 0]]
}
if {[llength $focus] > 0} {
  puts $report ""
  puts $report "named nets"
  puts $report $header
  foreach name $focus {
    puts $report [net_line $name]
  }
}
close $report

# SCALE FACTORS
# The p90 of the extracted-to-estimate ratio for each layer, from single-layer
# signal nets where 20 or more exist, else from signal nets over 50 um.
set factors [open $out_dir/${level}_factors.txt w]
foreach layer $routing_layers {
  lassign $single(SIGNAL,$layer) count r_factor c_factor
  set source single
  if {$count < 20 && [info exists long(SIGNAL,$layer)] && [lindex $long(SIGNAL,$layer) 0] >= 20} {
    lassign $long(SIGNAL,$layer) count r_factor c_factor
    set source long
  }
  if {$count < 20} {
    set source none
  }
  puts $factors [format "layer %s %s %d %.4f %.4f %.5f %.5f" $layer $source $count $r_factor $c_factor $layer_r($layer) $layer_c($layer)]
}
foreach class {SIGNAL CLOCK} {
  lassign $wire_model($class) count r_factor c_factor
  set r [expr {$class eq "SIGNAL" ? $signal_wire_r : $clock_wire_r}]
  set c [expr {$class eq "SIGNAL" ? $signal_wire_c : $clock_wire_c}]
  puts $factors [format "wire %s placement %d %.4f %.4f %.5f %.5f" $class $count $r_factor $c_factor $r $c]
}
close $factors

puts [exec cat $out_dir/${level}_table.txt]
