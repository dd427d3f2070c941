set view       $::env(CLOCK_VIEW)
set report_dir $::env(CLOCK_REPORT_DIR)
set sram       $::env(SRAM_MASTER)
set with_db    [expr {$view ne "flat"}]
set stage_of_level [dict create slice $::env(CLOCK_SLICE_STAGE) top $::env(CLOCK_TOP_STAGE)]
# Routed wires and extracted R and C exist only in the final database
set routed [expr {$view eq "flat" || [dict get $stage_of_level $view] eq "6_final"}]
# foreach_wire_shape, shared with the compliance script
source flow/wire_shapes.tcl

file mkdir $report_dir
set report [open $report_dir/stages.txt w]
fconfigure $report -buffering line

proc show {text} {
  puts $text
  puts $::report $text
}

proc fail {text} {
  show "clock stages $::view: ERROR $text"
  close $::report
  exit 1
}

proc mean {values} {
  expr {[tcl::mathop::+ 0.0 {*}$values] / [llength $values]}
}

# min, mean and max of a list, or dashes for an empty one
proc spread {values {digits 1}} {
  if {![llength $values]} {
    return [format "%7s %7s %7s" - - -]
  }
  set pattern "%7.${digits}f %7.${digits}f %7.${digits}f"
  format $pattern [tcl::mathfunc::min {*}$values] [mean $values] [tcl::mathfunc::max {*}$values]
}

# INPUT FILES
set libraries [concat $::env(CLOCK_LIBS) $::env(SRAM_LIB)]
switch $view {
  slice {
    set inputs [list $::env(CLOCK_SLICE_DB) $::env(CLOCK_SLICE_SPEF) constraints/cvo_slice.func.sdc]
  }
  top {
    lappend libraries $::env(CLOCK_SLICE_LIB)
    set inputs [list $::env(CLOCK_TOP_DB) $::env(CLOCK_TOP_SPEF) constraints/cvo_top.func.sdc]
  }
  flat {
    set inputs [list $::env(CLOCK_TOP_NETLIST) $::env(CLOCK_SLICE_NETLIST) \
      $::env(CLOCK_TOP_SPEF) $::env(CLOCK_SLICE_SPEF) constraints/cvo_top.func.sdc]
  }
  default {
    fail "unknown view '$view', expected slice, top or flat"
  }
}
foreach path [concat $libraries $inputs] {
  if {![file isfile $path] || [file size $path] == 0} {
    fail "input $path missing or empty"
  }
}
show "clock stages, $view view, slow corner, late derate 1.05 on cells and nets"
foreach level {slice top} {
  set level_stage [dict get $stage_of_level $level]
  if {$view eq "flat" || $view eq $level} {
    show [format "  %-5s at %-10s %s" $level $level_stage \
      [expr {$level_stage eq "6_final" ? "extracted parasitics" : "flow's estimated parasitics"}]]
  }
}
foreach path $inputs {
  show [format "  read %-56s %11d bytes  %s" $path [file size $path] \
    [clock format [file mtime $path] -format {%Y-%m-%d %H:%M} -gmt 1]]
}

# LIBERTY
suppress_msg 1212
foreach path $libraries {
  read_liberty $path
}

# DESIGN
switch $view {
  slice {
    read_db $::env(CLOCK_SLICE_DB)
    set sdc_file constraints/cvo_slice.func.sdc
  }
  top {
    read_db $::env(CLOCK_TOP_DB)
    set sdc_file constraints/cvo_top.func.sdc
  }
  flat {
    read_verilog $::env(CLOCK_TOP_NETLIST)
    read_verilog $::env(CLOCK_SLICE_NETLIST)
    link_design cvo_top
    set sdc_file constraints/cvo_top.func.sdc
  }
}
if {$with_db} {
  set block [ord::get_db_block]
  set dbu   [$block getDbUnitsPerMicron]
}
set clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -late 1.05 -net_delay
set slices [lsort -dictionary [lmap cell [get_cells -quiet -filter "ref_name == cvo_slice" *] {get_full_name $cell}]]

# PARASITICS
# Every warning is a SPEF line that was not applied, and a driver with loads
# but no parasitics would time as a bare pin.
sta::redirect_string_begin
switch $view {
  slice {
    read_spef $::env(CLOCK_SLICE_SPEF)
  }
  top {
    read_spef $::env(CLOCK_TOP_SPEF)
  }
  flat {
    read_spef $::env(CLOCK_TOP_SPEF)
    foreach slice $slices {
      read_spef -path $slice $::env(CLOCK_SLICE_SPEF)
    }
  }
}
set skipped [lsearch -all -inline -regexp [split [sta::redirect_string_end] \n] {^(Warning|Error)}]
if {[llength $skipped]} {
  fail "[llength $skipped] SPEF lines not applied, first: [lindex $skipped 0]"
}
sta::worst_slack -max

# TREE WALK
# One record per cell of the clk_core network, keyed by instance: stage,
# master, name, rising late arrival at its clock input, at its output and at
# the driver's output, the gated flag, the balance buffers met on the way and
# their delay, the driver pin, the instance and the stages from the port.
proc rise_arrival {pin} {
  set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max]
  if {$path eq "NULL"} {
    fail "no rising clk_core arrival at [get_full_name $pin]"
  }
  if {![regexp {^\S+ \S+ \S+ (\S+) ([v^]) \(clock \w+\)} [$path tag] -> clock edge]
      || $clock ne "clk_core" || $edge ne "^"} {
    fail "[get_full_name $pin] is reached by [$path tag], not clk_core"
  }
  sta::time_sta_ui [$path arrival]
}

proc cell_pin {inst port} {
  set pins [get_pins -of_objects $inst -filter "lib_pin_name == $port"]
  if {[llength $pins] != 1} {
    fail "no pin $port on [get_full_name $inst]"
  }
  return [lindex $pins 0]
}

proc local_name {name} {
  regsub {^u_slice\d+/} $name {} name
  return $name
}

proc stage_of {name master} {
  set local [local_name $name]
  set in_slice [expr {$::view eq "slice" || $local ne $name}]
  if {$master eq "cvo_slice"} {
    return "slice clock pin"
  }
  if {$master eq $::sram} {
    return "SRAM clk pin"
  }
  if {[string match SDFH* $master] || [string match DFF* $master]} {
    return [expr {$in_slice ? "slice flop CLK" : "top flop CLK"}]
  }
  if {[string match ICG* $master]} {
    if {$in_slice && [string match clk_leaf_gate_* $local]} {
      return "slice leaf gate"
    }
    return [expr {$in_slice ? "slice clock gate" : "top clock gate"}]
  }
  if {!$in_slice} {
    switch -glob $local {
      clk_trunk_centre*        {return "trunk centre"}
      clk_trunk_west*          {return "trunk west/east"}
      clk_trunk_east*          {return "trunk west/east"}
      clk_trunk_column*        {return "trunk column"}
      clk_trunk_*              {return "trunk repeater"}
      clk_core_local_*         {return "top local buffer"}
      clk_core_group_*_delay_* {return "top balance delay"}
      clk_core_group_*_feed*   {return "top group feed"}
      clk_core_group_*         {return "top group root"}
      clk_leaf_*               {return "top leaf buffer"}
      default                  {return "top tree buffer"}
    }
  }
  switch -glob $local {
    clk_trunk_root* {return "slice trunk root"}
    clk_quadrant_*  {return "slice quadrant"}
    clk_branch_*    {return "slice branch buffer"}
    clk_leaf_*      {return "slice leaf buffer"}
    clk_sram_*      {return "SRAM tap buffer"}
    clkbuf_sram_*   {return "SRAM tap buffer"}
    delaybuf_*      {return "slice balance delay"}
    default         {return "slice tree buffer"}
  }
}

proc driver_net {pin} {
  if {[$pin is_top_level_port]} {
    return [[$pin term] net]
  }
  $pin net
}

proc load_pins {pin} {
  set net [driver_net $pin]
  if {$net eq "NULL"} {
    fail "no net on [get_full_name $pin]"
  }
  set loads {}
  set connected [$net connected_pin_iterator]
  while {[$connected has_next]} {
    set other [$connected next]
    if {[$other is_load] && ![$other is_hierarchical] && ![$other is_top_level_port]} {
      lappend loads $other
    }
  }
  $connected finish
  return $loads
}

set port [sta::find_pin clk_core]
if {$port eq "NULL"} {
  fail "no clk_core port"
}
set port_arrival [rise_arrival $port]
array set record {}
set queue [list [list $port $port_arrival 0 0 0.0 {}]]
set sinks {}
while {[llength $queue]} {
  set item  [lindex $queue end]
  set queue [lrange $queue 0 end-1]
  lassign $item driver driver_arrival gated balance_count balance_delay path_stages
  foreach pin [load_pins $driver] {
    set inst   [$pin instance]
    set name   [get_full_name $inst]
    set master [get_property $inst ref_name]
    set stage  [stage_of $name $master]
    set arrival [rise_arrival $pin]
    set port_name [get_property $pin lib_pin_name]
    if {[string match INV* $master]} {
      fail "inverting cell $name ($master) in the clk_core tree"
    }
    set output {}
    if {[string match ICG* $master]} {
      if {$port_name ne "CLK"} {
        continue
      }
      set output [cell_pin $inst GCLK]
    } elseif {[string match BUF* $master]} {
      set output [cell_pin $inst Y]
    } elseif {$stage in {"slice flop CLK" "top flop CLK" "SRAM clk pin" "slice clock pin"}} {
      if {$stage ne "slice clock pin" && $port_name ni {CLK clk}} {
        fail "clock reaches data pin $name/$port_name"
      }
    } else {
      fail "clk_core reaches $name/$port_name ($master), which is neither buffer, gate nor sink"
    }
    # The buffers on the slice's own pin net are its roots, whatever their names.
    set driver_stage [expr {[$driver is_top_level_port] ? "port" : [lindex $record([get_full_name [$driver instance]]) 0]}]
    if {[string match BUF* $master] && [string match "slice *" $stage]
        && ($driver_stage eq "port" || ![string match "slice *" $driver_stage])} {
      set stage "slice trunk root"
    }
    set output_arrival {}
    set branch_gated [expr {$gated || [string match "*clock gate" $stage]}]
    set branch_count $balance_count
    set branch_delay $balance_delay
    if {$output ne ""} {
      set output_arrival [rise_arrival $output]
      if {[string match "*balance delay" $stage]} {
        incr branch_count
        set branch_delay [expr {$branch_delay + $output_arrival - $driver_arrival}]
      }
    }
    set record($name) [list $stage $master $name $arrival $output_arrival $driver_arrival \
      $branch_gated $branch_count $branch_delay [get_full_name $driver] $inst \
      [concat $path_stages [list $stage]]]
    if {$output ne ""} {
      lappend queue [list $output $output_arrival $branch_gated $branch_count $branch_delay \
        [concat $path_stages [list $stage]]]
    } else {
      lappend sinks $name
    }
  }
}
if {![llength $sinks]} {
  fail "no clk_core sinks reached from the clk_core port"
}

# Buffers that drive a register directly are the leaf stage.
foreach name $sinks {
  lassign $record($name) stage master - - - - - - - driver
  set driver_inst [file dirname $driver]
  if {[info exists record($driver_inst)] && [lindex $record($driver_inst) 0] eq "slice tree buffer"
      && $stage eq "slice flop CLK"} {
    lset record($driver_inst) 0 "slice leaf buffer"
  }
  if {[info exists record($driver_inst)] && [lindex $record($driver_inst) 0] eq "top tree buffer"
      && $stage eq "top flop CLK"} {
    lset record($driver_inst) 0 "top leaf buffer"
  }
}

# WIRE LENGTH
# Routed length of the net each driver feeds, from the database, by layer.
# Before detailed route the nets have no wire, so the half perimeter of
# their pins stands in, under the layer name hpwl.
proc segment_lengths {net} {
  set lengths [dict create]
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    fail "net [$net getName] has no routed wire"
  }
  foreach_wire_shape shape $wire {
    if {![$shape isSegment]} {
      dict incr lengths vias
      continue
    }
    set dx [expr {[$shape xMax] - [$shape xMin]}]
    set dy [expr {[$shape yMax] - [$shape yMin]}]
    set length [expr {(max($dx, $dy) - min($dx, $dy)) / double($::dbu)}]
    set layer [[$shape getTechLayer] getName]
    if {![dict exists $lengths $layer]} {
      dict set lengths $layer 0.0
    }
    dict set lengths $layer [expr {[dict get $lengths $layer] + $length}]
  }
  return $lengths
}

proc db_net_of {name} {
  if {$name eq "clk_core"} {
    return [[$::block findBTerm clk_core] getNet]
  }
  set inst [sta::sta_to_db_inst [lindex $::record($name) 10]]
  [$inst getFirstOutput] getNet
}

proc pin_box_length {net} {
  set xs {}
  set ys {}
  foreach term [concat [$net getITerms] [$net getBTerms]] {
    set box [$term getBBox]
    lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
    lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  if {[llength $xs] < 2} {
    return [dict create hpwl 0.0]
  }
  set width  [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  dict create hpwl [expr {($width + $height) / double($::dbu)}]
}

proc total_length {lengths} {
  set total 0.0
  dict for {layer length} $lengths {
    if {$layer ne "vias"} {
      set total [expr {$total + $length}]
    }
  }
  return $total
}

array set net_length {}
if {$with_db} {
  set drivers [list clk_core]
  foreach name [array names record] {
    if {[lindex $record($name) 4] ne ""} {
      lappend drivers $name
    }
  }
  foreach name $drivers {
    if {$routed} {
      set net_length($name) [segment_lengths [db_net_of $name]]
    } else {
      set net_length($name) [pin_box_length [db_net_of $name]]
    }
  }
}

# STAGE TABLE
# A clock gate takes two rows, its CLK pins and its GCLK outputs.
set stage_order {
  "trunk repeater" "trunk centre" "trunk west/east" "trunk column" "slice clock pin"
  "top local buffer" "top group feed" "top balance delay" "top group root" "top tree buffer"
  "top clock gate" "top leaf buffer" "top flop CLK"
  "slice trunk root" "slice quadrant" "slice branch buffer" "slice balance delay" "slice tree buffer"
  "slice clock gate" "slice leaf gate" "slice leaf buffer" "slice flop CLK" "SRAM tap buffer" "SRAM clk pin"
}
array set members {}
foreach name [array names record] {
  lappend members([lindex $record($name) 0]) $name
}

set length_label [expr {$routed ? "wire um" : "hpwl um"}]
show ""
show [format "  %-24s %6s  %-23s  %-23s  %-23s  %-23s  %8s  %s" stage count \
  "arrival in min/mean/max" "arrival out" "cell delay" "wire delay in" $length_label cells]
if {$with_db} {
  set length [total_length $net_length(clk_core)]
  show [format "  %-24s %6d  %23.1f  %23s  %23s  %23s  %8.1f  %s" "clk_core port" 1 \
    $port_arrival "" "" "" $length port]
}
set blank [format "%23s" ""]
foreach stage $stage_order {
  if {![info exists members($stage)]} {
    continue
  }
  set arrivals {}
  set outputs {}
  set cells {}
  set wires {}
  set masters [dict create]
  set lengths {}
  foreach name $members($stage) {
    lassign $record($name) - master - arrival output driver
    lappend arrivals $arrival
    lappend wires [expr {$arrival - $driver}]
    dict incr masters $master
    if {$output ne ""} {
      lappend outputs $output
      lappend cells [expr {$output - $arrival}]
      if {[info exists net_length($name)]} {
        lappend lengths [total_length $net_length($name)]
      }
    }
  }
  set cell_text [join [lmap {master count} [dict get $masters] {
    if {$master eq "cvo_slice" || $master eq $sram || [string match SDFH* $master]} {
      format "%d" $count
    } else {
      format "%d %s" $count [regsub {_ASAP7_75t_} $master _]
    }
  }] ", "]
  set length_text [format "%8s" -]
  if {[llength $lengths]} {
    set length_text [format "%8.1f" [tcl::mathop::+ 0.0 {*}$lengths]]
  }
  set count [llength $members($stage)]
  if {[string match "*gate" $stage]} {
    show [format "  %-24s %6d  %s  %s  %s  %s  %8s  %s" "$stage CLK" $count \
      [spread $arrivals] $blank $blank [spread $wires] - $cell_text]
    show [format "  %-24s %6d  %s  %s  %s  %s  %s" "$stage GCLK" $count \
      $blank [spread $outputs] [spread $cells] $blank $length_text]
    continue
  }
  show [format "  %-24s %6d  %s  %s  %s  %s  %s  %s" $stage $count \
    [spread $arrivals] [spread $outputs] [spread $cells] [spread $wires] $length_text $cell_text]
}

# LEAF LOADS
# Every leaf cell, gate copy or buffer, by the total capacitance of the net
# it drives and its own delay. The flat view counts the first slice only.
set leaf_limit_ff 12.0
set scene [sta::cmd_scene]
set leaf_rows {}
foreach stage {"slice leaf gate" "slice leaf buffer" "top leaf buffer"} {
  if {![info exists members($stage)]} {
    continue
  }
  set loads {}
  set delays {}
  set over 0
  foreach name $members($stage) {
    if {$view eq "flat" && [string match "slice *" $stage] && ![string match u_slice0/* $name]} {
      continue
    }
    lassign $record($name) - master - arrival output
    set port [expr {[string match ICG* $master] ? "GCLK" : "Y"}]
    set net [[cell_pin [lindex $record($name) 10] $port] net]
    set load [expr {[sta::Net_capacitance $net $scene max] * 1e15}]
    lappend loads $load
    lappend delays [expr {$output - $arrival}]
    if {$load > $leaf_limit_ff} {
      incr over
    }
  }
  set label [expr {$view eq "flat" && [string match "slice *" $stage] ? "$stage, u_slice0" : $stage}]
  lappend leaf_rows [format "  %-28s %6d  %s  %s  %6d" $label [llength $loads] [spread $loads] [spread $delays] $over]
}
if {[llength $leaf_rows]} {
  show ""
  show [format "  %-28s %6s  %-23s  %-23s  %s" "leaf loads" count \
    "net fF min/mean/max" "cell delay min/mean/max" "over [format %.0f $leaf_limit_ff] fF"]
  foreach row $leaf_rows {
    show $row
  }
}

# GATED AND FREE SINKS
# A sink is gated when a clock gate stands between it and the port. The
# balance buffers' delay is the arrival they add, their wires included.
show ""
show [format "  %-26s %6s  %-23s  %-18s  %s" "sinks" count "arrival min/mean/max" "balance buffers" "balance delay min/mean/max"]
foreach level {top slice} {
  foreach kind {flop sram} {
    foreach gated {0 1} {
      set arrivals {}
      set counts {}
      set delays {}
      foreach name $sinks {
        lassign $record($name) stage - - arrival - - sink_gated count delay
        set sink_level [expr {[string match "top *" $stage] ? "top" : "slice"}]
        set sink_kind [expr {$stage eq "SRAM clk pin" ? "sram" : ($stage eq "slice clock pin" ? "pin" : "flop")}]
        if {$sink_level ne $level || $sink_kind ne $kind || $sink_gated != $gated} {
          continue
        }
        lappend arrivals $arrival
        lappend counts $count
        lappend delays $delay
      }
      if {![llength $arrivals]} {
        continue
      }
      set label [format "%s %s %s" $level $kind [expr {$gated ? "gated" : "free"}]]
      show [format "  %-26s %6d  %s  %18s  %s" $label [llength $arrivals] [spread $arrivals] \
        [spread $counts 0] [spread $delays]]
    }
  }
}

# Each balance chain once: the chain's head buffer, its length, what it
# feeds and the delay it adds
set chains [dict create]
foreach name [array names record] {
  lassign $record($name) stage - - arrival output driver - count delay driver_pin
  if {![string match "*balance delay" $stage]} {
    continue
  }
  set driver_inst [file dirname $driver_pin]
  if {[info exists record($driver_inst)] && [string match "*balance delay" [lindex $record($driver_inst) 0]]} {
    continue
  }
  # Walk the chain to its last buffer
  set tail $name
  set length 1
  while {1} {
    set next {}
    foreach load [load_pins [cell_pin [lindex $record($tail) 10] Y]] {
      set load_name [get_full_name [$load instance]]
      if {[info exists record($load_name)] && [string match "*balance delay" [lindex $record($load_name) 0]]} {
        set next $load_name
      }
    }
    if {$next eq ""} {
      break
    }
    set tail $next
    incr length
  }
  set added [expr {[lindex $record($tail) 4] - [lindex $record($name) 5]}]
  set tail_loads [load_pins [cell_pin [lindex $record($tail) 10] Y]]
  set fed [lmap load $tail_loads {
    lindex $record([get_full_name [$load instance]]) 0
  }]
  set fed_names [lmap load $tail_loads {local_name [get_full_name [$load instance]]}]
  dict set chains $name [list $length $added [lsort -unique $fed] [lrange $fed_names 0 2]]
}
if {[dict size $chains]} {
  show ""
  show [format "  %-40s %6s  %9s  %s" "balance chain head" buffers "added ps" "feeds"]
  dict for {name chain} $chains {
    lassign $chain length added fed names
    if {$view eq "flat" && ![string match u_slice0/* $name] && [string match u_slice* $name]} {
      continue
    }
    show [format "  %-40s %6d  %9.1f  %s (%s)" [local_name $name] $length $added [join $fed ", "] [join $names " "]]
  }
}

# BRANCH SHAPES
# Stages from the port to each sink, repeats counted, slice leaf buffer
# names settled above
set shapes [dict create]
foreach name $sinks {
  set shape {}
  set previous ""
  set repeat 0
  foreach stage [lindex $record($name) 11] {
    regsub {^(slice|top) } $stage {} stage
    regsub {^trunk } $stage {} stage
    if {$stage eq $previous} {
      incr repeat
      lset shape end "$stage x[expr {$repeat + 1}]"
      continue
    }
    set previous $stage
    set repeat 0
    lappend shape $stage
  }
  dict lappend shapes [join $shape " > "] [lindex $record($name) 3]
}
show ""
show [format "  %6s  %-23s  %s" sinks "arrival min/mean/max" "branch from the port"]
foreach shape [lsort -command {apply {{a b} {
  expr {[llength [dict get $::shapes $b]] - [llength [dict get $::shapes $a]]}
}}} [dict keys $shapes]] {
  set times [dict get $shapes $shape]
  show [format "  %6d  %s  %s" [llength $times] [spread $times] $shape]
}

# SKEW BY LEVEL
# Top skew is the spread of the edge at the slice pins, slice skew the spread
# of the slice's own registers about its pin.
show ""
set flop_times {}
set top_flop_times {}
set sram_times {}
foreach name $sinks {
  lassign $record($name) stage - - arrival
  switch $stage {
    "slice flop CLK" {lappend flop_times $arrival}
    "top flop CLK"   {lappend top_flop_times $arrival}
    "SRAM clk pin"   {lappend sram_times $arrival}
  }
}
proc spread_line {label times} {
  if {![llength $times]} {
    return
  }
  set low  [tcl::mathfunc::min {*}$times]
  set high [tcl::mathfunc::max {*}$times]
  show [format "  %-44s %6d  %7.1f to %7.1f ps, mean %7.1f, spread %6.1f ps" $label [llength $times] \
    $low $high [mean $times] [expr {$high - $low}]]
}
spread_line "slice flops" $flop_times
spread_line "top flops" $top_flop_times
spread_line "SRAM clk pins" $sram_times
spread_line "all flops" [concat $flop_times $top_flop_times]
spread_line "all sinks" [concat $flop_times $top_flop_times $sram_times]
if {[info exists members(slice\ clock\ pin)]} {
  spread_line "slice clock pins" [lmap name $members(slice\ clock\ pin) {lindex $record($name) 3}]
}
if {$view eq "flat"} {
  spread_line "slice trunk root inputs" [lmap name $members(slice\ trunk\ root) {lindex $record($name) 3}]
  foreach slice $slices {
    set times {}
    foreach name $sinks {
      if {[string match $slice/* $name] && [lindex $record($name) 0] eq "slice flop CLK"} {
        lappend times [lindex $record($name) 3]
      }
    }
    set root [lindex $record($slice/clk_trunk_root) 3]
    set low  [tcl::mathfunc::min {*}$times]
    set high [tcl::mathfunc::max {*}$times]
    show [format "  %-44s %6d  root in %7.1f, flops %7.1f to %7.1f ps, spread %6.1f ps" "$slice flops" \
      [llength $times] $root $low $high [expr {$high - $low}]]
  }
}

# ALL-SINK SKEW SPLIT
# The spread over all sinks taken apart: the group at each end, and how far
# the top's registers and the SRAMs stand outside the slice flops' window
# (negative inside it).
set groups [list "slice flops" $flop_times "top flops" $top_flop_times "SRAM clk pins" $sram_times]
set all_times [concat $flop_times $top_flop_times $sram_times]
if {[llength $all_times]} {
  set earliest [tcl::mathfunc::min {*}$all_times]
  set latest   [tcl::mathfunc::max {*}$all_times]
  set early_groups {}
  set late_groups {}
  foreach {label times} $groups {
    if {[llength $times] && [tcl::mathfunc::min {*}$times] == $earliest} {
      lappend early_groups $label
    }
    if {[llength $times] && [tcl::mathfunc::max {*}$times] == $latest} {
      lappend late_groups $label
    }
  }
  show ""
  show [format "  all sinks %.1f ps: earliest %.1f (%s), latest %.1f (%s)" [expr {$latest - $earliest}] \
    $earliest [join $early_groups ", "] $latest [join $late_groups ", "]]
}
if {[llength $flop_times]} {
  set window_low  [tcl::mathfunc::min {*}$flop_times]
  set window_high [tcl::mathfunc::max {*}$flop_times]
  show [format "  slice flop window %7.1f to %7.1f ps" $window_low $window_high]
  show [format "  %-44s %6s  %12s %8s  %12s %8s" "against the window" sinks "before by" sinks "after by" sinks]
  foreach {label times} [lrange $groups 2 end] {
    if {![llength $times]} {
      continue
    }
    set before 0
    set after 0
    foreach time $times {
      if {$time < $window_low} {
        incr before
      } elseif {$time > $window_high} {
        incr after
      }
    }
    show [format "  %-44s %6d  %9.1f ps %8d  %9.1f ps %8d" $label [llength $times] \
      [expr {$window_low - [tcl::mathfunc::min {*}$times]}] $before \
      [expr {[tcl::mathfunc::max {*}$times] - $window_high}] $after]
  }
}

# SRAM OFFSET
# Each slice's SRAM clock pins against its own flops. The lead is how much
# earlier an SRAM sees the edge than the slice's earliest flop.
set offset_levels [expr {$view eq "flat" ? $slices : [list cvo_slice]}]
if {[llength $sram_times]} {
  show ""
  show [format "  %-10s %6s  %8s %8s  %11s  %-s" "SRAM offset" flops earliest mean "lead max/min" "SRAM arrivals by name"]
  foreach level $offset_levels {
    set prefix [expr {$level eq "cvo_slice" ? "" : "$level/"}]
    set level_flops {}
    set level_srams {}
    foreach name $sinks {
      if {![string match $prefix* $name]} {
        continue
      }
      lassign $record($name) stage - - arrival
      if {$stage eq "slice flop CLK"} {
        lappend level_flops $arrival
      } elseif {$stage eq "SRAM clk pin"} {
        lappend level_srams [list $name $arrival]
      }
    }
    if {![llength $level_flops] || ![llength $level_srams]} {
      fail "$level has [llength $level_flops] flops and [llength $level_srams] SRAMs on clk_core"
    }
    set first [tcl::mathfunc::min {*}$level_flops]
    set times [lmap entry [lsort -dictionary -index 0 $level_srams] {lindex $entry 1}]
    set leads [lmap time $times {expr {$first - $time}}]
    show [format "  %-10s %6d  %8.1f %8.1f  %5.1f %5.1f  %s" $level [llength $level_flops] $first [mean $level_flops] \
      [tcl::mathfunc::max {*}$leads] [tcl::mathfunc::min {*}$leads] [join [lmap time $times {format %.1f $time}] " "]]
  }
}

# Sink list, slowest last
set stream [open $report_dir/sinks.txt w]
foreach name [lsort -command {apply {{a b} {
  expr {[lindex $::record($a) 3] < [lindex $::record($b) 3] ? -1 : ([lindex $::record($a) 3] > [lindex $::record($b) 3])}
}}} $sinks] {
  lassign $record($name) stage master - arrival - - gated count delay
  puts $stream [format "%7.1f  %-16s  %-5s  %2d  %6.1f  %s" $arrival $stage [expr {$gated ? "gated" : "free"}] $count $delay $name]
}
close $stream

if {$view ne "top"} {
  show "clock stages $view: done"
  close $report
  exit 0
}
if {!$routed} {
  show ""
  show "  trunk wire R and C and the repeater check skipped: the top at $::env(CLOCK_TOP_STAGE) has no routed wire or extraction"
  show "clock stages $view: done"
  close $report
  exit 0
}

# TRUNK WIRE R AND C
# Totals from the extracted nets of the top's trunk, fitted per um of M6 and
# M7 by least squares over the nets. The few um of stubs below M6 go with the
# layer that carries most of each net.
proc read_spef_totals {path names} {
  set wanted [dict create]
  foreach name $names {
    dict set wanted $name 1
  }
  set index_of [dict create]
  set totals [dict create]
  set stream [open $path]
  set current ""
  set section other
  while {[gets $stream line] >= 0} {
    set line [string trimright $line]
    if {[regexp {^\*(\d+) (\S+)$} $line -> index name]} {
      if {[dict exists $wanted $name]} {
        dict set index_of *$index $name
      }
      continue
    }
    if {[regexp {^\*D_NET (\S+) (\S+)} $line -> key cap]} {
      set current [expr {[dict exists $index_of $key] ? [dict get $index_of $key] : ""}]
      if {$current ne ""} {
        dict set totals $current [list [expr {$cap * 1000.0}] 0.0]
      }
      continue
    }
    if {$current eq ""} {
      continue
    }
    if {[regexp {^\d+ \S+ \S+ (\S+)$} $line -> value] && $section eq "res"} {
      lassign [dict get $totals $current] cap res
      dict set totals $current [list $cap [expr {$res + $value}]]
    } elseif {$line eq "*RES"} {
      set section res
    } elseif {$line in {*CAP *CONN}} {
      set section other
    } elseif {$line eq "*END"} {
      set current ""
    }
  }
  close $stream
  return $totals
}

set trunk_names {}
foreach name [array names record] {
  if {[string match "trunk *" [lindex $record($name) 0]]} {
    lappend trunk_names $name
  }
}
set trunk_names [lsort -dictionary [concat clk_core $trunk_names]]
set net_names [lmap name $trunk_names {[db_net_of $name] getName}]
set totals [read_spef_totals $::env(CLOCK_TOP_SPEF) $net_names]

show ""
show [format "  %-28s %8s %8s %8s %6s %9s %9s %8s %8s" "trunk net" "M6 um" "M7 um" "other um" vias "R ohm" "C fF" "ohm/um" "fF/um"]
set sums [dict create s66 0.0 s77 0.0 s67 0.0 r6 0.0 r7 0.0 c6 0.0 c7 0.0]
foreach name $trunk_names net $net_names {
  if {![dict exists $totals $net]} {
    fail "trunk net $net not in $::env(CLOCK_TOP_SPEF)"
  }
  lassign [dict get $totals $net] cap res
  set lengths $net_length($name)
  set m6 [expr {[dict exists $lengths M6] ? [dict get $lengths M6] : 0.0}]
  set m7 [expr {[dict exists $lengths M7] ? [dict get $lengths M7] : 0.0}]
  set vias [expr {[dict exists $lengths vias] ? [dict get $lengths vias] : 0}]
  set all [total_length $lengths]
  set other [expr {$all - $m6 - $m7}]
  if {$m6 >= $m7} {
    set m6 [expr {$m6 + $other}]
  } else {
    set m7 [expr {$m7 + $other}]
  }
  if {$all <= 0} {
    fail "trunk net $net has no routed length"
  }
  show [format "  %-28s %8.1f %8.1f %8.1f %6d %9.1f %9.2f %8.3f %8.4f" $net \
    [expr {[dict exists $lengths M6] ? [dict get $lengths M6] : 0.0}] \
    [expr {[dict exists $lengths M7] ? [dict get $lengths M7] : 0.0}] $other $vias $res $cap \
    [expr {$res / $all}] [expr {$cap / $all}]]
  dict set sums s66 [expr {[dict get $sums s66] + $m6 * $m6}]
  dict set sums s77 [expr {[dict get $sums s77] + $m7 * $m7}]
  dict set sums s67 [expr {[dict get $sums s67] + $m6 * $m7}]
  dict set sums r6  [expr {[dict get $sums r6] + $m6 * $res}]
  dict set sums r7  [expr {[dict get $sums r7] + $m7 * $res}]
  dict set sums c6  [expr {[dict get $sums c6] + $m6 * $cap}]
  dict set sums c7  [expr {[dict get $sums c7] + $m7 * $cap}]
}
dict with sums {
  set determinant [expr {$s66 * $s77 - $s67 * $s67}]
  if {abs($determinant) < 1e-9 * $s66 * $s77} {
    fail "the trunk nets do not separate M6 from M7"
  }
  set r_m6 [expr {($r6 * $s77 - $r7 * $s67) / $determinant}]
  set r_m7 [expr {($r7 * $s66 - $r6 * $s67) / $determinant}]
  set c_m6 [expr {($c6 * $s77 - $c7 * $s67) / $determinant}]
  set c_m7 [expr {($c7 * $s66 - $c6 * $s67) / $determinant}]
}
show [format "  fitted M6  %7.3f ohm/um  %7.4f fF/um" $r_m6 $c_m6]
show [format "  fitted M7  %7.3f ohm/um  %7.4f fF/um" $r_m7 $c_m7]
if {$r_m6 <= 0 || $r_m7 <= 0 || $c_m6 <= 0 || $c_m7 <= 0} {
  fail "fitted wire R or C not positive"
}

# REPEATER SIZE AND SPACING
# Drive resistance is the slope of the SS rise delay over the two largest
# loads at the input slew nearest the trunk's, and the intrinsic delay the
# table's value at its smallest load less R times that load. Per segment of
# length l: d0 + R (c l + Cin) + 0.69 r l Cin + 0.38 r c l^2, least per um
# at l = sqrt((d0 + R Cin) / (0.38 r c)).
proc liberty_buffer {path cell slew} {
  if {![info exists ::liberty_text]} {
    set stream [open $path rb]
    zlib push gunzip $stream
    set ::liberty_text [read $stream]
    close $stream
  }
  set start [string first "cell (${cell})" $::liberty_text]
  if {$start < 0} {
    return {}
  }
  set text $::liberty_text
  set text [string range $text $start [expr {$start + 40000}]]
  if {![regexp {pin \(A\)\s*\{[^\}]*?capacitance : ([0-9.]+)} $text -> input_cap]} {
    fail "no input capacitance of $cell"
  }
  if {![regexp {cell_rise \(\w+\) \{\s*index_1 \("([^"]+)"\);\s*index_2 \("([^"]+)"\);\s*values \(([^\)]+)\)} $text -> index_1 index_2 values]} {
    fail "no cell_rise table for $cell"
  }
  set slews [split [string map {" " ""} $index_1] ,]
  set loads [split [string map {" " ""} $index_2] ,]
  set rows  [lmap row [regexp -all -inline {"[^"]+"} $values] {split [string map {"\"" "" " " ""} $row] ,}]
  set best 0
  for {set index 0} {$index < [llength $slews]} {incr index} {
    if {abs([lindex $slews $index] - $slew) < abs([lindex $slews $best] - $slew)} {
      set best $index
    }
  }
  set row [lindex $rows $best]
  set resistance [expr {([lindex $row end] - [lindex $row end-1]) / ([lindex $loads end] - [lindex $loads end-1])}]
  set intrinsic [expr {[lindex $row 0] - $resistance * [lindex $loads 0]}]
  list $input_cap $resistance $intrinsic
}

set trunk_slews {}
foreach name $members(trunk\ repeater) {
  set slew [get_property [cell_pin [lindex $record($name) 10] A] slew_max_rise]
  lappend trunk_slews [expr {$slew < 1e-6 ? $slew * 1e12 : $slew}]
}
set trunk_slew [mean $trunk_slews]
set invbuf [lsearch -inline -glob $::env(CLOCK_LIBS) *INVBUF_SLVT_SS*]
foreach {layer r_layer c_layer} [list M6 $r_m6 $c_m6 M7 $r_m7 $c_m7] {
  set r_wire [expr {$r_layer / 1000.0}]
  set c_wire $c_layer
  show ""
  show [format "  repeaters on %s, r %.4f kohm/um, c %.4f fF/um, input slew %.1f ps" $layer $r_wire $c_wire $trunk_slew]
  show [format "  %-22s %8s %9s %9s %11s %11s" cell "Cin fF" "R kohm" "d0 ps" "best l um" "ps per um"]
  set best_cell ""
  foreach size {2 3 4 4f 5 6f 8 10 12 12f 16f 20f 24} {
    set cell BUFx${size}_ASAP7_75t_SL
    set data [liberty_buffer $invbuf $cell $trunk_slew]
    if {![llength $data]} {
      continue
    }
    lassign $data cap resistance intrinsic
    set length [expr {sqrt(($intrinsic + $resistance * $cap) / (0.38 * $r_wire * $c_wire))}]
    set delay  [expr {($intrinsic + $resistance * ($c_wire * $length + $cap) + 0.69 * $r_wire * $length * $cap
                       + 0.38 * $r_wire * $c_wire * $length * $length) / $length}]
    show [format "  %-22s %8.3f %9.4f %9.1f %11.0f %11.4f" $cell $cap $resistance $intrinsic $length $delay]
    dict set buffer_data $cell [list $cap $resistance $intrinsic]
    if {$best_cell eq "" || $delay < $best_delay} {
      set best_cell $cell
      set best_delay $delay
      set best_length $length
    }
  }
  show [format "  least delay per um on %s: %s every %.0f um, %.3f ps/um" $layer $best_cell $best_length $best_delay]
  set layer_rc($layer) [list $r_wire $c_wire]
}

# Check against the built repeaters: each stage from one repeater's input to
# its farthest load's, modelled on the layer that carries most of its net.
# A branch point drives its loads over equal branches.
set stream [open $::env(CLOCK_SLICE_LIB)]
set slice_view [read $stream]
close $stream
if {![regexp {pin\s*\(\s*"?clk_core"?\s*\)\s*\{[^\}]*?\mcapacitance : ([0-9.eE+-]+)} $slice_view -> slice_pin_cap]} {
  fail "no clk_core pin capacitance in $::env(CLOCK_SLICE_LIB)"
}
set trunk_cell $::env(TRUNK_BUFFER)
lassign [dict get $buffer_data $trunk_cell] cap resistance intrinsic
show ""
show [format "  %-22s %5s %8s %6s %10s %10s %10s" "trunk stage" layer "wire um" loads "model ps" "built ps" "built/1.05"]
foreach name [lsort -dictionary [concat $members(trunk\ repeater) $members(trunk\ centre) \
    $members(trunk\ west/east) $members(trunk\ column)]] {
  set lengths $net_length($name)
  set length [total_length $lengths]
  set layer [expr {([dict exists $lengths M6] ? [dict get $lengths M6] : 0) >=
                   ([dict exists $lengths M7] ? [dict get $lengths M7] : 0) ? "M6" : "M7"}]
  lassign $layer_rc($layer) r_wire c_wire
  set next_arrivals {}
  set load_cap 0.0
  foreach load [load_pins [cell_pin [lindex $record($name) 10] Y]] {
    lappend next_arrivals [rise_arrival $load]
    set master [get_property [$load instance] ref_name]
    if {$master eq "cvo_slice"} {
      set load_cap [expr {$load_cap + $slice_pin_cap}]
    } elseif {[dict exists $buffer_data $master]} {
      set load_cap [expr {$load_cap + [lindex [dict get $buffer_data $master] 0]}]
    } else {
      fail "no input capacitance for trunk load $master"
    }
  }
  set loads [llength $next_arrivals]
  set built [expr {[tcl::mathfunc::max {*}$next_arrivals] - [lindex $record($name) 3]}]
  set branch [expr {$length / $loads}]
  set model [expr {$intrinsic + $resistance * ($c_wire * $length + $load_cap)
                   + 0.69 * $r_wire * $branch * $load_cap / $loads + 0.38 * $r_wire * $c_wire * $branch * $branch}]
  show [format "  %-22s %5s %8.1f %6d %10.1f %10.1f %10.1f" [lindex $record($name) 2] $layer $length $loads \
    $model $built [expr {$built / 1.05}]]
}

show "clock stages $view: done"
close $report
exit 0
