set build_dir $::env(BUILD_DIR)
set source    $::env(ABSTRACT_SOURCE)

# SLICE CLOCK WINDOW
# Insertion from the slice's clk_core pin to every flop and SRAM at the slow
# corner, with the pin driven by the top's trunk column buffer in place of the
# SDC's input driver. The top's ECO adds it to the arrival at each slice pin to
# find the window in which the slice flops see the edge.
read_db $build_dir/$source.odb
suppress_message STA 1212
foreach lib $::env(SLOW_LIBS) {
  read_liberty $lib
}
read_liberty $::env(SRAM_LIB)

if {$source eq "6_final"} {
  read_spef $build_dir/6_final.spef
} else {
  # The tree's wires are estimated on the trunk layer, as in the tree stage.
  # The flow's default clock wire put the slice's SRAM clock pins 60 ps after
  # its flops at the tree stage, against 11 ps before them in the tree
  # stage's own report.
  source $::env(SET_RC_TCL)
  source flow/rules.tcl
  set_wire_rc -clock -layer [lindex $rules(trunk_layers) 0]
  estimate_parasitics -placement
}
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_driving_cell -lib_cell $::env(TRUNK_BUFFER) -pin Y [get_ports clk_core]
set_propagated_clock [all_clocks]
# Arrivals are read from the timer's graph, which a search fills.
sta::worst_slack -max

proc rise_arrival {pin} {
  set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max]
  if {$path eq "NULL"} {
    return {}
  }
  return [sta::time_sta_ui [$path arrival]]
}

set flops {}
set srams {}
foreach pin [all_registers -clock clk_core -clock_pins] {
  set arrival [rise_arrival $pin]
  if {$arrival eq {}} {
    error "clock window: no rising clk_core at [get_full_name $pin]"
  }
  if {[get_property [get_cells -of_objects $pin] ref_name] eq $::env(SRAM_MASTER)} {
    lappend srams $arrival
  } else {
    lappend flops $arrival
  }
}
if {[llength $flops] == 0 || [llength $srams] == 0} {
  error "clock window: [llength $flops] flops and [llength $srams] SRAMs on clk_core"
}

set report [open $build_dir/clock_window.txt w]
puts $report "cvo_slice clk_core insertion from the clock pin, slow corner, $source"
puts $report [format "  flops                %8d" [llength $flops]]
puts $report [format "  flop insertion min   %8.1f ps" [tcl::mathfunc::min {*}$flops]]
puts $report [format "  flop insertion mean  %8.1f ps" [expr {[tcl::mathop::+ {*}$flops] / [llength $flops]}]]
puts $report [format "  flop insertion max   %8.1f ps" [tcl::mathfunc::max {*}$flops]]
puts $report [format "  SRAMs                %8d" [llength $srams]]
puts $report [format "  SRAM insertion min   %8.1f ps" [tcl::mathfunc::min {*}$srams]]
puts $report [format "  SRAM insertion max   %8.1f ps" [tcl::mathfunc::max {*}$srams]]
close $report
puts [exec cat $build_dir/clock_window.txt]
