set corner     $::env(FLAT_CORNER)
set mode       $::env(FLAT_MODE)
set checks     $::env(FLAT_CHECKS)
set report_dir $::env(FLAT_REPORT_DIR)
set with_spef  [expr {$::env(FLAT_WITHOUT_SPEF) ne "1"}]
set sram       $::env(SRAM_MASTER)

file mkdir $report_dir
set summary [open $report_dir/summary.txt w]
fconfigure $summary -buffering line
set failures 0

proc show {text} {
  puts $text
  puts $::summary $text
}

# One line per judged figure, ending in PASS or FAIL
proc judge {label value pass} {
  if {!$pass} {
    incr ::failures
  }
  show [format "  %-44s %16s  %s" $label $value [expr {$pass ? "PASS" : "FAIL"}]]
}

proc finish {} {
  show [format "flat timing %s %s: %s" $::corner $::mode [expr {$::failures ? "FAIL ($::failures)" : "PASS"}]]
  close $::summary
  exit [expr {$::failures ? 1 : 0}]
}

proc ps {value} {
  format "%.1f ps" $value
}

show "flat timing, $corner corner, $mode mode, [join $checks {, }]"

# INPUT FILES
set top_netlist   $::env(FLAT_TOP_NETLIST)
set slice_netlist $::env(FLAT_SLICE_NETLIST)
set top_spef      $::env(FLAT_TOP_SPEF)
set slice_spef    $::env(FLAT_SLICE_SPEF)
set sdc_file      $::env(FLAT_SDC)
set libraries     [concat $::env(FLAT_LIBS) $::env(SRAM_LIB)]

set inputs [concat $libraries [list $top_netlist $slice_netlist $sdc_file]]
if {$with_spef} {
  lappend inputs $top_spef $slice_spef
}
foreach path $inputs {
  if {![file isfile $path] || [file size $path] == 0} {
    judge "input $path" "missing or empty" 0
  }
}
if {$failures} {
  finish
}
foreach path [list $top_netlist $slice_netlist $sdc_file] {
  show [format "  read %-60s %12d bytes" $path [file size $path]]
}
show "  read [llength $libraries] Liberty files for $corner, [join [lsort -unique [lmap path $libraries {regsub {_nldm.*|\.lib$} [file tail $path] {}}]] { }]"

# LIBERTY
# Every ASAP7 Liberty file carries timing groups on output pins, which
# OpenSTA reports once per cell and ignores.
suppress_msg 1212
foreach path $libraries {
  read_liberty $path
}

# NETLISTS
read_verilog $top_netlist
read_verilog $slice_netlist
link_design cvo_top

set slices [lsort -dictionary [lmap cell [get_cells -filter "ref_name == cvo_slice" *] {get_full_name $cell}]]
judge "slice instances" "[llength $slices] of 8" \
  [expr {$slices eq {u_slice0 u_slice1 u_slice2 u_slice3 u_slice4 u_slice5 u_slice6 u_slice7}}]

set top_count 0
foreach cell [get_cells *] {
  if {![get_property $cell is_hierarchical]} {
    incr top_count
  }
}
show [format "  instances %-10s %8d" top $top_count]
set slice_counts {}
foreach slice $slices {
  set count [llength [get_cells $slice/*]]
  lappend slice_counts $count
  show [format "  instances %-10s %8d" $slice $count]
}
judge "slices with the same instance count" [llength [lsort -unique $slice_counts]] \
  [expr {[llength [lsort -unique $slice_counts]] == 1 && [lindex $slice_counts 0] > 0}]

# Only physical cells (taps, fillers, decaps) may lack a Liberty view, and
# those have no pins in the netlist.
set no_timing {}
set masters {}
foreach cell [get_cells -hierarchical *] {
  if {[get_property $cell is_hierarchical]} continue
  dict incr masters [get_property $cell ref_name]
}
dict for {master count} $masters {
  if {[sta::find_liberty_cell $master] ne "NULL"} continue
  set pins [get_pins -quiet -of_objects [lindex [get_cells -hierarchical -filter "ref_name == $master" *] 0]]
  if {[llength $pins]} {
    lappend no_timing $master
  } else {
    show [format "  no Liberty, no pins: %-30s %8d" $master $count]
  }
}
judge "cells with pins but no Liberty" [llength $no_timing] [expr {![llength $no_timing]}]
foreach master $no_timing {
  show "    $master"
}

# PARASITICS
proc spef_size {path} {
  set stream [open $path]
  set lines 0
  set nets 0
  while {[gets $stream line] >= 0} {
    incr lines
    if {[string match {\*D_NET *} $line]} {
      incr nets
    }
  }
  close $stream
  return [list $lines $nets]
}

if {$with_spef} {
  lassign [spef_size $top_spef] top_lines top_nets
  lassign [spef_size $slice_spef] slice_lines slice_nets
  show [format "  read %-60s %12d bytes %9d lines %7d nets" $top_spef [file size $top_spef] $top_lines $top_nets]
  show [format "  read %-60s %12d bytes %9d lines %7d nets, once per slice" $slice_spef [file size $slice_spef] $slice_lines $slice_nets]

  # A net or pin that the netlist lacks is skipped with a warning, so every
  # warning is a line of the SPEF that was not applied.
  sta::redirect_string_begin
  read_spef $top_spef
  foreach slice $slices {
    read_spef -path $slice $slice_spef
  }
  set messages [split [string trim [sta::redirect_string_end]] \n]
  set skipped [lsearch -all -inline -regexp $messages {^(Warning|Error)}]
  judge "SPEF lines not applied" [llength $skipped] [expr {![llength $skipped]}]
  foreach line [lrange $skipped 0 9] {
    show "    $line"
  }

  # A driver without loads (an unused input) has no parasitics to carry.
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set annotation [split [sta::redirect_string_end] \n]
  set section ""
  set found {}
  set unannotated {}
  set partial {}
  set dangling 0
  foreach line $annotation {
    if {[regexp {^Found (\d+) unannotated} $line -> count]} {
      set section unannotated
      dict set found $section $count
    } elseif {[regexp {^Found (\d+) partially} $line -> count]} {
      set section partial
      dict set found $section $count
    } elseif {[regexp {^ (\S.*)$} $line -> name]} {
      if {$section eq "partial"} {
        lappend partial $name
        continue
      }
      set pin [sta::find_pin $name]
      set loads 0
      if {$pin ne "NULL"} {
        if {[$pin is_top_level_port]} {
          set term [$pin term]
          set net [expr {$term eq "NULL" ? "NULL" : [$term net]}]
        } else {
          set net [$pin net]
        }
        if {$net ne "NULL"} {
          set connected [$net connected_pin_iterator]
          while {[$connected has_next]} {
            set other [$connected next]
            if {[$other is_load] && ![$other is_hierarchical]} {
              incr loads
            }
          }
          $connected finish
        }
      }
      if {$loads} {
        lappend unannotated $name
      } else {
        incr dangling
      }
    }
  }
  set listed [dict create unannotated [expr {[llength $unannotated] + $dangling}] partial [llength $partial]]
  judge "annotation report read" "[dict size $found] of 2 parts" \
    [expr {[dict size $found] == 2 && [dict get $found unannotated] == [dict get $listed unannotated]
           && [dict get $found partial] == [dict get $listed partial]}]
  show [format "  %-44s %16d" "drivers without loads" $dangling]
  judge "unannotated drivers with loads" [llength $unannotated] [expr {![llength $unannotated]}]
  foreach name [lrange $unannotated 0 9] {
    show "    $name"
  }
  judge "partially annotated drivers" [llength $partial] [expr {![llength $partial]}]
  foreach name [lrange $partial 0 9] {
    show "    $name"
  }
} else {
  show "  NO PARASITICS: development run on netlists alone, wires not modelled"
}

# CONSTRAINTS
# The SDC places its port delays at the mean clock arrival of the built tree,
# which its procedures measure when it is read: so it is read after the
# parasitics, as sign-off reads it. Read before them, on the seventh pass, the
# mean left out every wire and put the slow func budgets on a register 12.1 ps
# later than sign-off's reference.
# Sign-off of the top reads each slice as a block, whose registers are left
# out of that mean, so the top's port budgets hang on the mean of its own
# registers. Here the slices' registers are in the netlist: on the sixth pass
# their mean made the reference 22.6 ps earlier at the fast corner, which
# moved every port budget. The copy of the SDC read here keeps registers
# inside the slices out of the mean, so the budgets are those of sign-off.
set clock_tree_built 1
set sdc_stream [open $sdc_file]
set sdc_text [read $sdc_stream]
close $sdc_stream
set sdc_hook {source /opt/signoff/sdc.tcl}
set hooks [regexp -all -line "^[string map {. \\.} $sdc_hook]\\s*\$" $sdc_text]
judge "SDC lines that source the arrival procedures" $hooks [expr {$hooks == 1}]
if {$hooks != 1} {
  finish
}
set top_only {
rename ::clock_arrival::latencies ::clock_arrival::latencies_with_slices
proc ::clock_arrival::latencies {{skip {}}} {
  set kept {}
  dict for {clock pins} [::clock_arrival::latencies_with_slices $skip] {
    set left_out 0
    dict for {pin corners} $pins {
      if {[regexp {^u_slice[0-7]/} [sta::get_full_name $pin]]} {
        incr left_out
      } else {
        dict set kept $clock $pin $corners
      }
    }
    dict set ::flat_left_out $clock $left_out
  }
  return $kept
}
}
set flat_left_out {}
set flat_text [regsub -line "^[string map {. \\.} $sdc_hook]\\s*\$" $sdc_text "$sdc_hook\n$top_only"]
source scripts/shift_scan_enable.tcl
if {$mode eq "shift"} {
  lassign [scan_enable_at_flops_before_sdc $flat_text] flat_text scan_flop_count
  show "  shift: scan_en held at 1 on the $scan_flop_count scan flops' SE pins, not at the port, before the SDC is read"
}
set flat_sdc $report_dir/[file tail $sdc_file]
set flat_stream [open $flat_sdc w]
puts -nonewline $flat_stream $flat_text
close $flat_stream
read_sdc $flat_sdc
foreach {key pin} [array get ::clock_arrival::chosen] {
  lassign [split $key ,] clock label
  show [format "  port budgets of %-10s at %s" $clock $label]
}
judge "slice registers left out of the mean arrival" [join [dict values $flat_left_out] /] \
  [expr {[dict exists $flat_left_out clk_core] && [dict get $flat_left_out clk_core] > 0}]
set_propagated_clock [all_clocks]

set gate_scan_pins [lmap pin [get_pins -quiet -of_objects [get_cells -quiet -hierarchical -filter "ref_name =~ ICG*" *] \
  -filter "lib_pin_name == SE"] {get_full_name $pin}]

# Sign-off derates: 5% on every cell and net, and 10% on the SRAM, whose
# only Liberty view is the typical one.
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -late 1.05 -net_delay
set sram_cells [get_cells -hierarchical -filter "ref_name == $sram" *]
set_timing_derate -early 0.90 -cell_delay $sram_cells
set_timing_derate -late 1.10 -cell_delay $sram_cells
show "  derates 0.95/1.05 on cells and nets, 0.90/1.10 on [llength $sram_cells] $sram"

# CONSTRAINT COVERAGE
sta::worst_slack -max
if {"timing" in $checks} {
  check_setup -verbose > $report_dir/check_setup.txt
  set coverage {
    unconstrained_endpoints "unconstrained endpoints"       1
    no_clock                "register clock pins unclocked" 1
    loops                   "combinational loops"           1
    multiple_clock          "registers on several clocks"   0
    no_input_delay          "inputs without input delay"    0
    no_output_delay         "outputs without output delay"  0
  }
  foreach {key label binding} $coverage {
    set flags [lmap name {no_input_delay no_output_delay multiple_clock no_clock unconstrained_endpoints loops generated_clocks} {
      expr {$name eq $key}
    }]
    set found 0
    set held 0
    foreach error [sta::check_timing_cmd {*}$flags] {
      foreach pin [lrange $error 1 end] {
        # A pin that the mode holds constant is no endpoint. The clock gates'
        # SE pins are held by scan_en in shift, whose constant sits on the
        # scan flops' SE pins instead (above).
        set object [sta::find_pin $pin]
        if {$key eq "unconstrained_endpoints" && $object ne "NULL" && $object ne ""
            && ([sta::pin_sim_logic_value $object] in {0 1}
                || ($mode eq "shift" && $pin in $gate_scan_pins))} {
          incr held
        } else {
          incr found
        }
      }
    }
    if {$key eq "unconstrained_endpoints"} {
      show [format "  %-44s %16d" "endpoints held constant by the mode" $held]
    }
    if {$binding} {
      judge $label $found [expr {$found == 0}]
    } else {
      show [format "  %-44s %16d" $label $found]
    }
  }
}

# SLACK
# The path report holds the worst paths over all path groups, one per endpoint.
set path_count $::env(FLAT_PATHS)
if {"timing" in $checks} {
  foreach side $::env(FLAT_SIDES) {
    set check [dict get {max setup min hold} $side]
    set worst [sta::worst_slack -$side]
    if {abs($worst) > 1e20} {
      judge "$check worst slack" "no paths" 0
      continue
    }
    set tns [sta::total_negative_slack -$side]
    set violations [sta::endpoint_violation_count $side]
    judge "$check worst slack" [ps $worst] [expr {$worst >= 0}]
    judge "$check TNS" [ps $tns] [expr {$tns >= 0}]
    judge "$check violating endpoints" $violations [expr {$violations == 0}]

    set ends [find_timing_paths -path_delay $side -group_path_count $path_count \
      -endpoint_path_count 1 -unique_paths_to_endpoint -sort_by_slack]
    set ends [lrange $ends 0 [expr {$path_count - 1}]]
    set options [list -format full_clock_expanded -fields {slew cap fanout input_pin} -digits 1]
    sta::parse_report_path_options report_checks options full_clock_expanded 1
    sta::redirect_file_begin $report_dir/${check}_paths.txt
    sta::report_path_ends $ends
    sta::redirect_file_end
  }
}

# CLK_CORE INSERTION AND SKEW
# Late arrival of the rising edge at every register clock pin and SRAM clock
# pin, counted from the edge at the clk_core port, derates included.
if {"clock_skew" in $checks} {
  set limit_insertion $::env(CLOCK_INSERTION_LIMIT_PS)
  set limit_skew      $::env(CLOCK_SKEW_LIMIT_PS)

  set sinks [all_registers -clock clk_core -clock_pins]
  set fabric_sinks [all_registers -clock clk_fabric -clock_pins]
  set all_sinks [all_registers -clock_pins]
  judge "register clock pins on no clock" \
    [expr {[llength $all_sinks] - [llength $sinks] - [llength $fabric_sinks]}] \
    [expr {[llength $all_sinks] == [llength $sinks] + [llength $fabric_sinks]}]

  set arrivals {}
  set unreached {}
  foreach pin $sinks {
    set name [get_full_name $pin]
    set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max]
    if {$path eq "NULL"
        || ![regexp {^\S+ \S+ \S+ (\S+) ([v^]) \(clock (\w+)\)} [$path tag] -> clock edge kind]
        || $clock ne "clk_core" || $edge ne "^" || $kind ne "prop"} {
      lappend unreached $name
      continue
    }
    set level [expr {[regexp {^(u_slice\d+)/} $name -> slice] ? $slice : "top"}]
    set kind [expr {[get_property [$pin instance] ref_name] eq $sram ? "sram" : "flop"}]
    lappend arrivals [list [sta::time_sta_ui [$path arrival]] $kind $level $name]
  }
  judge "sinks without a propagated rising clk_core" [llength $unreached] [expr {![llength $unreached]}]
  foreach name [lrange $unreached 0 9] {
    show "    $name"
  }

  # Sink list and the spread of each level
  set stream [open $report_dir/clock_sinks.txt w]
  foreach entry [lsort -real -index 0 $arrivals] {
    puts $stream [format "%8.1f  %-4s  %s" [lindex $entry 0] [lindex $entry 1] [lindex $entry 3]]
  }
  close $stream
  foreach level [concat top $slices] {
    foreach kind {flop sram} {
      set times [lmap entry $arrivals {
        if {[lindex $entry 2] ne $level || [lindex $entry 1] ne $kind} continue
        lindex $entry 0
      }]
      if {![llength $times]} continue
      show [format "  %-10s %-4s %6d sinks  %8.1f to %8.1f ps" $level $kind [llength $times] \
        [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]]
    }
  }

  set times [lmap entry $arrivals {lindex $entry 0}]
  set flop_times [lmap entry $arrivals {
    if {[lindex $entry 1] ne "flop"} continue
    lindex $entry 0
  }]
  if {![llength $flop_times]} {
    judge "clk_core flops" 0 0
    finish
  }
  set sram_count [expr {[llength $times] - [llength $flop_times]}]
  judge "SRAM clock pins" "$sram_count of [llength $sram_cells]" [expr {$sram_count == [llength $sram_cells]}]
  set insertion [tcl::mathfunc::max {*}$times]
  set skew      [expr {$insertion - [tcl::mathfunc::min {*}$times]}]
  set flop_skew [expr {[tcl::mathfunc::max {*}$flop_times] - [tcl::mathfunc::min {*}$flop_times]}]
  judge "clk_core insertion, limit $limit_insertion ps" [ps $insertion] [expr {$insertion <= $limit_insertion}]
  judge "clk_core skew, all [llength $times] sinks, limit $limit_skew ps" [ps $skew] [expr {$skew <= $limit_skew}]
  judge "clk_core skew, [llength $flop_times] flops, limit $limit_skew ps" [ps $flop_skew] [expr {$flop_skew <= $limit_skew}]

  # SRAM early tap
  # The SRAM clock pins are an offset group of their own, shown against the
  # flop mean of their slice; the skew above counts them all the same.
  set leads {}
  foreach level $slices {
    set level_flops [lmap entry $arrivals {
      if {[lindex $entry 2] ne $level || [lindex $entry 1] ne "flop"} continue
      lindex $entry 0
    }]
    set mean [expr {[tcl::mathop::+ {*}$level_flops] / double([llength $level_flops])}]
    foreach entry $arrivals {
      if {[lindex $entry 2] eq $level && [lindex $entry 1] eq "sram"} {
        lappend leads [expr {$mean - [lindex $entry 0]}]
      }
    }
  }
  if {[llength $leads]} {
    show [format "  SRAM early tap, %d sinks ahead of their slice's flop mean by %.1f to %.1f ps" \
      [llength $leads] [tcl::mathfunc::min {*}$leads] [tcl::mathfunc::max {*}$leads]]
  }
}

finish
