# HAND-OFF TIMING
# One OpenSTA session for one level, corner and mode, run by make handoff.
#   HANDOFF_STEP=sdc   reads the project's SDC of the mode with the built
#                      tree's clock arrivals and writes it resolved (port
#                      delays on a named reference pin), as the integrator
#                      reads it without the project's scripts. In shift,
#                      scan_en is held at the scan flops while the SDC is
#                      read (scripts/shift_scan_enable.tcl).
#   HANDOFF_STEP=time  times the level from the handed-off files alone
#                      (netlist, SPEF, resolved SDC, Liberty) and prints the
#                      worst setup and hold slack in one line.
# Every input must exist and every step must finish, or the session exits 1.
set step    $::env(HANDOFF_STEP)
set level   $::env(HANDOFF_LEVEL)
set corner  $::env(HANDOFF_CORNER)
set mode    $::env(HANDOFF_MODE)
set netlist $::env(HANDOFF_NETLIST)
set spef    $::env(HANDOFF_SPEF)
set sdc     $::env(HANDOFF_SDC)
set libs    $::env(HANDOFF_LIBS)

foreach path [concat $libs [list $netlist $spef $sdc]] {
  if {![file isfile $path] || [file size $path] == 0} {
    puts "handoff timing $level $corner $mode: missing or empty $path"
    exit 1
  }
}

suppress_msg 1212
foreach lib $libs {
  read_liberty $lib
}
read_verilog $netlist
link_design $level

# A net of the SPEF that the netlist lacks is skipped with a warning; each
# warning is a line that was not applied, so any fails the session.
sta::redirect_string_begin
read_spef $spef
set spef_messages [sta::redirect_string_end]
set unapplied [regexp -all -line {^(Warning|Error)} $spef_messages]
if {$unapplied} {
  puts $spef_messages
  puts "handoff timing $level $corner $mode: $unapplied SPEF lines not applied"
  exit 1
}

if {$step eq "sdc"} {
  set clock_tree_built 1
  if {$mode eq "shift"} {
    # The clock gates pass the edge while the arrival procedures measure
    # the tree; the port's constant is set again before the SDC is written.
    source scripts/shift_scan_enable.tcl
    set stream [open $sdc]
    lassign [scan_enable_at_flops_before_sdc [read $stream]] text scan_flop_count
    close $stream
    set read_file [file rootname $::env(HANDOFF_SDC_OUT)].gates.sdc
    set stream [open $read_file w]
    puts -nonewline $stream $text
    close $stream
    read_sdc $read_file
    file delete $read_file
    set_propagated_clock [all_clocks]
    unset_case_analysis [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ SDFH*" *] -filter "lib_pin_name == SE"]
    set_case_analysis 1 [get_ports scan_en]
    puts "shift: the arrival procedures ran with scan_en held at the $scan_flop_count scan flops' SE pins"
  } else {
    read_sdc $sdc
    set_propagated_clock [all_clocks]
  }
  write_sdc -no_timestamp $::env(HANDOFF_SDC_OUT)
  puts "handoff sdc $level $mode: $::env(HANDOFF_SDC_OUT)"
  exit 0
}

read_sdc $sdc
if {$mode eq "shift"} {
  source scripts/shift_scan_enable.tcl
  puts "shift: scan_en held at 1 on the [hold_scan_enable_at_flops] scan flops' SE pins, not at the port"
}
set setup [sta::worst_slack_cmd max]
set hold  [sta::worst_slack_cmd min]
# Seconds to ps
puts [format "handoff timing %s %s %s: setup %.1f ps, hold %.1f ps" \
  $level $corner $mode [expr {$setup * 1e12}] [expr {$hold * 1e12}]]

# Worst slack of each port group (the name up to its first underscore), over
# the paths from its inputs and to its outputs, for the integrator's budgets.
# A group without a timed path prints "none".
set clock_ports [lmap clock [all_clocks] {get_full_name [get_property $clock sources]}]
set groups {}
foreach port [get_ports *] {
  set name [get_full_name $port]
  if {$name in $clock_ports} continue
  dict lappend groups [lindex [split [regsub {\[.*} $name {}] _] 0] $port
}
foreach group [lsort [dict keys $groups]] {
  set ports [dict get $groups $group]
  set line [format "handoff ports %s %s %s %-6s" $level $corner $mode $group]
  foreach {kind label} {max setup min hold} {
    set worst {}
    foreach port $ports {
      set flag [expr {[get_property $port direction] eq "input" ? "-from" : "-to"}]
      foreach path_end [find_timing_paths $flag $port -path_delay $kind -group_path_count 1 -endpoint_path_count 1] {
        set slack [$path_end slack]
        if {$worst eq "" || $slack < $worst} {
          set worst $slack
        }
      }
    }
    append line [expr {$worst eq "" ? " $label none" : [format " %s %.1f ps" $label [expr {$worst * 1e12}]]}]
  }
  puts "$line ([llength $ports] ports)"
}
exit 0
