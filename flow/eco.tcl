set level     $::env(LEVEL)
set build_dir $::env(BUILD_DIR)
set reports   $build_dir/reports

# ECO ON THE ROUTED DATABASE
# The last setup misses, and slew misses at a driver, are repaired on
# extracted parasitics by threshold-voltage swaps only: the kit's LVT, RVT and
# SLVT variants of a cell share outline and pins, so no cell moves and no wire
# changes. A trial that inserted buffers and routed the touched nets again
# left the router with 712,860 markers a quarter of the way through its first
# pass on the routed slice, so cells are not added here.
# ECO_SOURCE is the route fix's database, or at the top the trunk-stub stage's.
read_db $build_dir/$::env(ECO_SOURCE).odb

set block [ord::get_db_block]

set spef_file $build_dir/6_3_eco.spef
source flow/extracted_timing.tcl

# Pins above the slew limit, as the timer lists them
proc slew_violation_pins {file} {
  report_check_types -max_slew -violators > $file
  set report [open $file]
  set text [read $report]
  close $report
  set pins {}
  foreach line [split $text \n] {
    if {[regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+ \(VIOLATED\)} $line -> name]} {
      lappend pins [get_pins $name]
    }
  }
  return $pins
}
set margin $::env(ECO_SETUP_MARGIN_PS)
set before_setup [sta::worst_slack -max -corner slow]
set before_hold  [sta::worst_slack -min -corner fast]
source flow/modes.tcl
lift_mode_constants
set before_hold_shift [sta::worst_slack -min -corner fast]
restore_mode_constants
set slew_pins    [slew_violation_pins $reports/eco_slew_before.txt]
set before_slew  [llength $slew_pins]

# Variant of a kit cell at another threshold voltage (L, R or SL), or nothing
# where it is at that one already
proc vt_master {inst vt} {
  set name [[$inst getMaster] getName]
  if {![regexp {^(.*_ASAP7_75t_)(L|R|SL)$} $name -> stem current] || $current eq $vt} {
    return {}
  }
  set master [[ord::get_db] findMaster $stem$vt]
  if {$master eq "NULL"} {
    return {}
  }
  return $master
}

set swapped [dict create]
proc swap_vt {inst vt} {
  global swapped
  set master [vt_master $inst $vt]
  if {$master eq {} || [$inst isDoNotTouch]} {
    return 0
  }
  if {![dict exists $swapped [$inst getName]]} {
    dict set swapped [$inst getName] [[$inst getMaster] getName]
  }
  replace_cell [get_cells [$inst getName]] [lindex [get_lib_cells */[$master getName]] 0]
  return 1
}

proc path_instances {path_end} {
  set insts {}
  foreach point [get_property $path_end points] {
    set pin [get_property $point pin]
    if {[get_property $pin is_port]} {
      continue
    }
    set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    if {$inst ne "NULL" && ![$inst isBlock]} {
      lappend insts $inst
    }
  }
  return [lsort -unique $insts]
}

# PORT REGISTERS' CLOCK ARRIVAL
# Sign-off holds the registers on port paths to within 50 ps of the mean clock
# arrival over all registers of their clock (a hardened block's pins left
# out) at every corner. The top's sixth pass had four feature-buffer
# registers 50.8 ps early at SS on one leaf buffer of the tree. A leaf buffer
# whose port registers lie more than the guard before (after) the mean goes to
# a slower (faster) threshold-voltage variant, one step a round; the buffer
# keeps its outline and pins, so no wire changes.
proc clock_rise_arrival {pin} {
  set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max]
  if {$path eq "NULL"} {
    return {}
  }
  return [sta::time_sta_ui [$path arrival]]
}
# Clock pins of the registers on paths from a data input or to an output, as
# pairs of the timer's pin and the database's
proc port_register_clock_pins {} {
  set inputs {}
  foreach port [all_inputs -no_clocks] {
    if {[sta::pin_sim_logic_value [sta::get_port_pin $port]] ni {0 1}} {
      lappend inputs $port
    }
  }
  set pins [concat [get_fanout -from $inputs -endpoints_only -flat] \
                   [get_fanin -to [all_outputs] -startpoints_only -flat]]
  set clock_pins [dict create]
  foreach pin $pins {
    if {[get_property $pin is_port]} {
      continue
    }
    set cell [get_cells -of_objects $pin]
    set inst [sta::sta_to_db_inst $cell]
    if {$inst eq "NULL" || [$inst isBlock] || ![regexp {^(SDFH|DFF)} [[$inst getMaster] getName]]} {
      continue
    }
    dict set clock_pins [$cell find_pin CLK] [$inst findITerm CLK]
  }
  return $clock_pins
}
set port_guard $::env(ECO_PORT_SKEW_GUARD_PS)
set port_clock_pins [expr {$port_guard eq "" ? {} : [port_register_clock_pins]}]
if {$port_guard ne "" && [dict size $port_clock_pins] == 0} {
  error "ECO: no registers found on port paths"
}
set port_leaf_swaps 0
set port_skew_before {}
set port_skew_after {}
# Each clock's port registers count against the mean of all its registers
set clock_of [dict create]
set clock_register_pins [dict create]
foreach clock [all_clocks] {
  foreach pin [all_registers -clock [get_name $clock] -clock_pins] {
    dict set clock_of [get_full_name $pin] [get_name $clock]
    set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    if {$inst ne "NULL" && ![$inst isBlock] && ![string match ICG* [[$inst getMaster] getName]]} {
      dict lappend clock_register_pins [get_name $clock] $pin
    }
  }
}
proc port_register_spread {} {
  global port_clock_pins clock_of port_means clock_register_pins
  # The arrivals are read from the timer's graph, which a mode change or a
  # swap leaves out of date until a search runs again.
  sta::worst_slack -max -corner slow
  set port_means [dict create]
  dict for {clock pins} $clock_register_pins {
    set values {}
    foreach pin $pins {
      set arrival [clock_rise_arrival $pin]
      if {$arrival ne {}} {
        lappend values $arrival
      }
    }
    if {[llength $values]} {
      dict set port_means $clock [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
    }
  }
  set arrivals [dict create]
  dict for {pin iterm} $port_clock_pins {
    set name [get_full_name $pin]
    set arrival [clock_rise_arrival $pin]
    if {$arrival ne {} && [dict exists $clock_of $name]} {
      dict set arrivals [dict get $clock_of $name] $iterm $arrival
    }
  }
  if {[dict size $arrivals] == 0} {
    error "ECO: the clock reaches none of the [dict size $port_clock_pins] port registers"
  }
  set spread {}
  dict for {clock by_iterm} $arrivals {
    set values [dict values $by_iterm]
    if {![dict exists $port_means $clock]} {
      error "ECO: the clock $clock reaches none of its registers"
    }
    set mean [dict get $port_means $clock]
    lappend spread [format "%s %d registers against the mean %.1f ps of all its registers, %.1f ps early to %.1f ps late" \
                      $clock [llength $values] $mean [expr {$mean - [tcl::mathfunc::min {*}$values]}] \
                      [expr {[tcl::mathfunc::max {*}$values] - $mean}]]
  }
  return [list [join $spread "; "] $arrivals]
}
if {[dict size $port_clock_pins] > 0} {
  lassign [port_register_spread] port_skew_before arrivals
}
for {set round 0} {$round < 3 && [dict size $port_clock_pins] > 0} {incr round} {
  set leaves [dict create]
  dict for {clock by_iterm} $arrivals {
    set mean [dict get $port_means $clock]
    dict for {iterm arrival} $by_iterm {
      set driver [[[$iterm getNet] getFirstOutput] getInst]
      if {$arrival < $mean - $port_guard} {
        dict lappend leaves $driver slower
      } elseif {$arrival > $mean + $port_guard} {
        dict lappend leaves $driver faster
      }
    }
  }
  # A leaf with registers on both sides of the window is left alone
  set changed 0
  dict for {driver ways} $leaves {
    set ways [lsort -unique $ways]
    if {[llength $ways] != 1} {
      continue
    }
    set current [regsub {^.*_ASAP7_75t_} [[$driver getMaster] getName] {}]
    set next [dict get {slower {SL L L R R {}} faster {R L L SL SL {}}} $ways]
    set vt [dict get $next $current]
    if {$vt ne {} && [swap_vt $driver $vt]} {
      incr changed
      incr port_leaf_swaps
    }
  }
  lassign [port_register_spread] port_skew_after arrivals
  if {$changed == 0} {
    break
  }
}
set port_register_count [dict size $port_clock_pins]

# TOP REGISTERS IN THE SLICE FLOPS' WINDOW
# Skew counts the flops of both levels together. A slice's flops see the edge
# within the insertion range of its clock_window.txt after the slice pin, so
# every top register is held inside that range over all eight slices. A tree
# buffer above registers that come too early goes to a slower variant, and a
# buffer or clock gate above late ones to a faster variant, nearest the
# registers first. A swap is kept only if no register below it leaves the
# window and the paths to and from them keep their setup margin and hold.
set window_guard [expr {$level eq "cvo_top" ? $::env(ECO_WINDOW_GUARD_PS) : ""}]
set window_swaps 0
set window_taken_back 0
set window_before {}
set window_after {}
source flow/clock_tree.tcl
proc tree_registers {inst} {
  return [lmap pair [clock_tree_registers [[$inst getFirstOutput] getNet]] {lindex $pair 0}]
}
proc clock_input {inst} {
  set iterm [$inst findITerm [expr {[string match ICG* [[$inst getMaster] getName]] ? "CLK" : "A"}]]
  return $iterm
}
proc register_arrival {inst} {
  return [clock_rise_arrival [get_pins [$inst getName]/CLK]]
}
# The worst setup and hold slack in functional mode on paths into and out of
# a set of registers. Shift-mode hold is left to the hold step below, since
# each change of the mode constants times the whole block again.
proc register_slacks {insts} {
  set cells [lmap inst $insts {get_cells [$inst getName]}]
  set setup {}
  set hold {}
  foreach direction {-from -to} {
    set ends [find_timing_paths -path_delay max -corner slow $direction $cells -group_path_count 1]
    if {[llength $ends] > 0} {
      lappend setup [get_property [lindex $ends 0] slack]
    }
    set ends [find_timing_paths -path_delay min -corner fast $direction $cells -group_path_count 1]
    if {[llength $ends] > 0} {
      lappend hold [get_property [lindex $ends 0] slack]
    }
  }
  return [list [expr {[llength $setup] ? [tcl::mathfunc::min {*}$setup] : 1e9}] \
               [expr {[llength $hold] ? [tcl::mathfunc::min {*}$hold] : 1e9}]]
}
if {$window_guard ne ""} {
  set window_file $::env(SLICE_DIR)/clock_window.txt
  set file [open $window_file]
  set text [read $file]
  close $file
  if {![regexp {flop insertion min\s+([-0-9.]+) ps} $text -> slice_min]
      || ![regexp {flop insertion max\s+([-0-9.]+) ps} $text -> slice_max]} {
    error "ECO: no flop insertion in $window_file"
  }
  sta::worst_slack -max -corner slow
  set slice_pins [get_pins -of_objects [get_cells -hierarchical -filter "ref_name == cvo_slice"] -filter "lib_pin_name == clk_core"]
  set pin_arrivals [concat {*}[lmap pin $slice_pins {clock_rise_arrival $pin}]]
  if {[llength $pin_arrivals] != 8} {
    error "ECO: the clock reaches [llength $pin_arrivals] of the eight slice clock pins"
  }
  set window_low  [expr {[tcl::mathfunc::min {*}$pin_arrivals] + $slice_min + $window_guard}]
  set window_high [expr {[tcl::mathfunc::max {*}$pin_arrivals] + $slice_max - $window_guard}]
  set top_registers {}
  foreach pin [all_registers -clock clk_core -clock_pins] {
    set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    if {$inst ne "NULL" && ![$inst isBlock] && [string match SDFH* [[$inst getMaster] getName]]} {
      lappend top_registers $inst
    }
  }
  proc window_spread {} {
    global top_registers window_low window_high
    sta::worst_slack -max -corner slow
    set arrivals [lmap inst $top_registers {register_arrival $inst}]
    set outside 0
    foreach arrival $arrivals {
      if {$arrival < $window_low || $arrival > $window_high} {
        incr outside
      }
    }
    return [format "%d registers from %.1f to %.1f ps, window %.1f to %.1f ps, %d outside" \
      [llength $arrivals] [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals] \
      $window_low $window_high $outside]
  }
  set window_before [window_spread]
  puts "ECO window before: $window_before"

  # A buffer's next variant is one step slower (SL, L, R) or faster; a clock
  # gate is only made faster, as it is at RVT.
  set slower {SL L L R R {}}
  set faster {R L L SL SL {}}
  # Each round swaps every candidate at once, times the block once, and takes
  # back the swaps that broke the window or the paths of their registers.
  for {set round 0} {$round < 8} {incr round} {
    sta::worst_slack -max -corner slow
    set moves [dict create]
    foreach inst $top_registers {
      set arrival [register_arrival $inst]
      if {$arrival < $window_low} {
        set way slower
      } elseif {$arrival > $window_high} {
        set way faster
      } else {
        continue
      }
      set driver [[[$inst findITerm CLK] getNet] getFirstOutput]
      for {set up 0} {$up < 8 && $driver ne "NULL"} {incr up} {
        set candidate [$driver getInst]
        set master [[$candidate getMaster] getName]
        set current [regsub {^.*_ASAP7_75t_} $master {}]
        set usable [expr {[regexp {^BUF} $master] || ($way eq "faster" && [string match ICG* $master])}]
        if {$usable && [dict get [set $way] $current] ne {}} {
          dict lappend moves $candidate $way
          break
        }
        if {![regexp {^(BUF|ICG)} $master]} {
          break
        }
        set driver [[[clock_input $candidate] getNet] getFirstOutput]
      }
    }
    set trials {}
    dict for {candidate ways} $moves {
      set ways [lsort -unique $ways]
      if {[llength $ways] != 1} {
        continue
      }
      set below [tree_registers $candidate]
      lappend trials [list $candidate $ways [[$candidate getMaster] getName] $below {*}[register_slacks $below]]
    }
    set applied {}
    foreach trial $trials {
      lassign $trial candidate way old
      if {[swap_vt $candidate [dict get [set $way] [regsub {^.*_ASAP7_75t_} $old {}]]]} {
        lappend applied $trial
      }
    }
    if {[llength $applied] == 0} {
      break
    }
    sta::worst_slack -max -corner slow
    set failed {}
    foreach trial $applied {
      lassign $trial candidate way old below setup_before hold_before
      set arrivals [lmap inst $below {register_arrival $inst}]
      lassign [register_slacks $below] setup_after hold_after
      if {($way eq "faster" && [tcl::mathfunc::min {*}$arrivals] < $window_low - 0.5)
          || ($way eq "slower" && [tcl::mathfunc::max {*}$arrivals] > $window_high + 0.5)
          || $setup_after < min($margin, $setup_before)
          || $hold_after < min(0.0, $hold_before)} {
        lappend failed $trial
      }
    }
    foreach trial $failed {
      lassign $trial candidate way old
      replace_cell [get_cells [$candidate getName]] [lindex [get_lib_cells */$old] 0]
      if {[dict get $swapped [$candidate getName]] eq $old} {
        dict unset swapped [$candidate getName]
      }
    }
    incr window_swaps [expr {[llength $applied] - [llength $failed]}]
    incr window_taken_back [llength $failed]
    puts [format "ECO window round %d: %d swaps, %d taken back" $round [llength $applied] [llength $failed]]
    if {[llength $applied] == [llength $failed]} {
      break
    }
  }
  set window_after [window_spread]
  puts "ECO window after: $window_after"
  if {$port_register_count > 0} {
    lassign [port_register_spread] port_skew_after arrivals
  }
}

# Every cell on each path below the margin, worst paths first, until the
# paths meet it or have no cell left to swap
set rounds 0
while {$rounds < 20} {
  set ends [find_timing_paths -path_delay max -corner slow -slack_max $margin \
    -group_path_count 200 -endpoint_path_count 1 -sort_by_slack]
  if {[llength $ends] == 0} {
    break
  }
  set changed 0
  foreach path_end $ends {
    foreach inst [path_instances $path_end] {
      incr changed [swap_vt $inst SL]
    }
  }
  incr rounds
  if {$changed == 0} {
    break
  }
}

# PATHS INTO THE SLICES
# The slice's timing view, on which the top is timed here and at sign-off,
# read a path into a slice pin about 50 ps more slack than the flat netlists
# of both levels where the top drives that pin with a slow edge (run record
# "Top layout of the repaired RTL": +45.9 ps on the view, -4.4 ps flat, at a
# slew of 222.9 ps at the pin). Paths that end at a slice pin keep this
# larger margin on the view, by the same swaps.
set slice_margin $::env(ECO_SLICE_INPUT_MARGIN_PS)
set slice_rounds 0
set slice_swaps_before [dict size $swapped]
if {$slice_margin ne ""} {
  set slice_pins [get_pins -filter "direction == input" u_slice*/*]
  if {[llength $slice_pins] == 0} {
    error "ECO: no slice input pins for the slice margin"
  }
  while {$slice_rounds < 20} {
    set ends [find_timing_paths -path_delay max -corner slow -to $slice_pins -slack_max $slice_margin \
      -group_path_count 5000 -endpoint_path_count 1 -sort_by_slack]
    if {[llength $ends] == 0} {
      break
    }
    set changed 0
    foreach path_end $ends {
      foreach inst [path_instances $path_end] {
        incr changed [swap_vt $inst SL]
      }
    }
    incr slice_rounds
    if {$changed == 0} {
      break
    }
  }
}
set slice_swaps [expr {[dict size $swapped] - $slice_swaps_before}]

# Drivers of pins above the slew limit
foreach pin $slew_pins {
  set net [get_nets -of_objects $pin]
  foreach driver [get_pins -of_objects $net -filter "direction == output"] {
    set inst [sta::sta_to_db_inst [get_cells -of_objects $driver]]
    if {$inst ne "NULL" && ![$inst isBlock]} {
      swap_vt $inst SL
    }
  }
}

# USEFUL SKEW AT THE CAPTURE REGISTER
# A setup miss whose path cells are all at SLVT already can still be closed
# by a later clock at its capture register. The top's sixth pass missed by
# 7.3 ps at sign-off on the result-ready port into the output queue, whose
# capture registers sat 41 ps before the port registers' mean. The capture
# register's leaf clock buffer goes to a slower threshold-voltage variant,
# and the swap is taken back unless every register on that leaf keeps its
# setup margin on the paths it launches, its hold (scan lifted) on the paths
# it captures, and, for a port register, its place within the guard of the
# mean clock arrival.
proc leaf_registers {driver} {
  set cells {}
  foreach iterm [[[$driver getFirstOutput] getNet] getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "CLK"} {
      lappend cells [get_cells [[$iterm getInst] getName]]
    }
  }
  return $cells
}
proc leaf_keeps_timing {driver margin} {
  global port_clock_pins clock_of port_means port_guard window_guard window_high
  set cells [leaf_registers $driver]
  if {[llength $cells] == 0} {
    return 0
  }
  set launched [find_timing_paths -path_delay max -corner slow -from $cells -group_path_count 1]
  if {[llength $launched] > 0 && [get_property [lindex $launched 0] slack] < $margin} {
    return 0
  }
  lift_mode_constants
  set captured [find_timing_paths -path_delay min -corner fast -to $cells -group_path_count 1]
  set hold_ok [expr {[llength $captured] == 0 || [get_property [lindex $captured 0] slack] >= 0}]
  restore_mode_constants
  if {!$hold_ok} {
    return 0
  }
  if {$window_guard ne ""} {
    sta::worst_slack -max -corner slow
    foreach cell $cells {
      if {[clock_rise_arrival [get_pins [get_full_name $cell]/CLK]] > $window_high + 0.5} {
        return 0
      }
    }
  }
  if {$port_guard ne ""} {
    sta::worst_slack -max -corner slow
    dict for {pin iterm} $port_clock_pins {
      if {[[$iterm getNet] getFirstOutput] eq "NULL"
          || [[[[$iterm getNet] getFirstOutput] getInst] getName] ne [$driver getName]} {
        continue
      }
      set name [get_full_name $pin]
      if {![dict exists $clock_of $name]} {
        continue
      }
      set mean [dict get $port_means [dict get $clock_of $name]]
      if {[clock_rise_arrival $pin] > $mean + $port_guard} {
        return 0
      }
    }
  }
  return 1
}
set skew_swaps 0
set skew_taken_back 0
for {set skew_round 0} {$skew_round < 3} {incr skew_round} {
  set leaves {}
  foreach path_end [find_timing_paths -path_delay max -corner slow -slack_max $margin \
                      -group_path_count 50 -endpoint_path_count 1] {
    set end [get_property $path_end endpoint]
    if {[get_property $end is_port]} {
      continue
    }
    set inst [sta::sta_to_db_inst [get_cells -of_objects $end]]
    if {$inst eq "NULL" || [$inst isBlock] || [$inst findITerm CLK] eq "NULL"} {
      continue
    }
    set clock_net [[$inst findITerm CLK] getNet]
    if {$clock_net eq "NULL" || [$clock_net getFirstOutput] eq "NULL"} {
      continue
    }
    set driver [[$clock_net getFirstOutput] getInst]
    if {[string match BUF* [[$driver getMaster] getName]] && $driver ni $leaves} {
      lappend leaves $driver
    }
  }
  set changed 0
  foreach driver $leaves {
    set old [[$driver getMaster] getName]
    set current [regsub {^.*_ASAP7_75t_} $old {}]
    set vt [dict get {SL L L R R {}} $current]
    if {$vt eq {} || ![swap_vt $driver $vt]} {
      continue
    }
    if {[leaf_keeps_timing $driver $margin]} {
      incr skew_swaps
      incr changed
    } else {
      replace_cell [get_cells [$driver getName]] [lindex [get_lib_cells */$old] 0]
      if {[dict get $swapped [$driver getName]] eq $old} {
        dict unset swapped [$driver getName]
      }
      incr skew_taken_back
    }
  }
  if {$changed == 0} {
    break
  }
}

set setup_swaps [dict size $swapped]

# HOLD
# Cells on paths that miss hold go to RVT, the slowest variant, with the
# scan enable and test mode lifted, so that shift paths are judged too; hold
# does not depend on the period. Registers and cells already made faster for
# setup are left alone, and a swap that costs setup below the margin in
# functional mode is taken back.
set setup_cells [dict keys $swapped]
set hold_cells {}
lift_mode_constants
set hold_rounds 0
while {$hold_rounds < 10} {
  set ends [find_timing_paths -path_delay min -corner fast -slack_max 0 \
    -group_path_count 500 -endpoint_path_count 1 -sort_by_slack]
  set changed 0
  foreach path_end $ends {
    foreach inst [path_instances $path_end] {
      set master [[$inst getMaster] getName]
      if {[$inst getName] in $setup_cells || ![regexp {^(BUF|INV|HB|AND|OR|NAND|NOR|AO|OA|XOR|XNOR|MAJ|A2O|O2A|FA|HA)} $master]} {
        continue
      }
      if {[swap_vt $inst R]} {
        lappend hold_cells $inst
        incr changed
      }
    }
  }
  incr hold_rounds
  if {$changed == 0} {
    break
  }
}

# A register-to-register hold miss that its path cells cannot cover, such as
# a scan hop with no cell between the flops, slows its launching register.
set hold_registers 0
foreach path_end [find_timing_paths -path_delay min -corner fast -slack_max 0 \
                    -group_path_count 500 -endpoint_path_count 1] {
  set start [get_property $path_end startpoint]
  if {[get_property $start is_port]} {
    continue
  }
  set inst [sta::sta_to_db_inst [get_cells -of_objects $start]]
  if {$inst eq "NULL" || $inst in $hold_cells || [$inst getName] in $setup_cells
      || ![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  if {[swap_vt $inst R]} {
    lappend hold_cells $inst
    incr hold_registers
  }
}
restore_mode_constants

set restored 0
foreach path_end [find_timing_paths -path_delay max -corner slow -slack_max $margin \
                    -group_path_count 500 -endpoint_path_count 1] {
  foreach inst [path_instances $path_end] {
    if {$inst in $hold_cells} {
      set master [[ord::get_db] findMaster [dict get $swapped [$inst getName]]]
      replace_cell [get_cells [$inst getName]] [lindex [get_lib_cells */[$master getName]] 0]
      dict unset swapped [$inst getName]
      set hold_cells [lsearch -all -inline -not -exact $hold_cells $inst]
      incr restored
    }
  }
}

set after_setup [sta::worst_slack -max -corner slow]
set after_hold  [sta::worst_slack -min -corner fast]
lift_mode_constants
set after_hold_shift [sta::worst_slack -min -corner fast]
restore_mode_constants
set after_slew  [llength [slew_violation_pins $reports/eco_slew_after.txt]]

set listing [open $reports/eco_swaps.txt w]
dict for {name old} $swapped {
  puts $listing "$name $old [[[$block findInst $name] getMaster] getName]"
}
close $listing

set summary [open $reports/eco_summary.txt w]
puts $summary "$level ECO on the routed database (threshold-voltage swaps)"
puts $summary [format "  worst setup slack (slow)    %8.1f ps before, %8.1f ps after" $before_setup $after_setup]
puts $summary [format "  worst hold slack (fast)     %8.1f ps before, %8.1f ps after" $before_hold $after_hold]
puts $summary [format "  slew misses                 %8d before, %8d after" $before_slew $after_slew]
puts $summary [format "  hold, scan lifted (fast)    %8.1f ps before, %8.1f ps after" $before_hold_shift $after_hold_shift]
puts $summary [format "  cells swapped to SLVT       %8d in %d rounds" $setup_swaps $rounds]
if {$slice_margin ne ""} {
  puts $summary [format "  of them on paths into slices %7d in %d rounds (margin %s ps)" $slice_swaps $slice_rounds $slice_margin]
}
puts $summary [format "  cells swapped to RVT        %8d in %d rounds, %d taken back" [llength $hold_cells] $hold_rounds $restored]
puts $summary [format "  launching registers to RVT %8d" $hold_registers]
if {$port_register_count > 0} {
  puts $summary "  port registers' clock arrival (slow), before: $port_skew_before"
  puts $summary "  port registers' clock arrival (slow), after:  $port_skew_after"
  puts $summary [format "  leaf clock buffers swapped  %8d (guard %s ps)" $port_leaf_swaps $port_guard]
}
puts $summary [format "  capture leaf buffers slowed %8d for setup, %d taken back" $skew_swaps $skew_taken_back]
if {$window_guard ne ""} {
  puts $summary "  top registers' clock arrival (slow), before: $window_before"
  puts $summary "  top registers' clock arrival (slow), after:  $window_after"
  puts $summary [format "  tree cells swapped          %8d for the window, %d taken back" $window_swaps $window_taken_back]
}
close $summary
puts [exec cat $reports/eco_summary.txt]

# WRITE
# Extraction rewrites each net's wire and drops the router's patches (55,809
# on the slice), which left thousands of spacing and area markers in the
# written database. The swaps are therefore applied to a fresh copy of the
# routed database, which never saw the extraction.
set routed_db [odb::dbDatabase_create]
odb::read_db $routed_db $build_dir/$::env(ECO_SOURCE).odb
set routed_block [[$routed_db getChip] getBlock]
dict for {name old} $swapped {
  set inst [$routed_block findInst $name]
  set master [$routed_db findMaster [[[$block findInst $name] getMaster] getName]]
  if {$inst eq "NULL" || $master eq "NULL" || ![$inst swapMaster $master]} {
    error "ECO: swap of $name could not be applied to the routed database"
  }
}
odb::write_db $routed_db $build_dir/6_3_eco.odb
