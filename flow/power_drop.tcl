# POWER
# Cells at the slow corner with the SDC's clock and the default activity, and
# 1.2 mW for each SRAM in place of its Liberty figure. A slice counts at the
# top with its own figure from the same stage.
report_power -corner $power_corner > $reports/${stage}_power.txt
set power_file [open $reports/${stage}_power.txt]
set power_text [read $power_file]
close $power_file
if {![regexp -line {^Total\s+\S+\s+\S+\s+\S+\s+(\S+)} $power_text -> total_power]
    || ![regexp -line {^Macro\s+\S+\s+\S+\s+\S+\s+(\S+)} $power_text -> liberty_macro_power]} {
  error "no power totals in $reports/${stage}_power.txt"
}
set sram_count 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $::env(SRAM_MASTER)} {
    set_pdnsim_inst_power -inst [$inst getName] -power 1.2e-3
    incr sram_count
  }
}
set block_power [expr {$total_power - $liberty_macro_power + $sram_count * 1.2e-3}]

if {$level eq "cvo_top"} {
  set slice_summary [open $::env(SLICE_DIR)/reports/${stage}_summary.txt]
  set slice_text [read $slice_summary]
  close $slice_summary
  if {![regexp {power\s+([0-9.]+) mW} $slice_text -> slice_mw]} {
    error "no power figure in $::env(SLICE_DIR)/reports/${stage}_summary.txt"
  }
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "cvo_slice"} {
      set_pdnsim_inst_power -inst [$inst getName] -power [expr {$slice_mw * 1e-3}]
      set block_power [expr {$block_power + $slice_mw * 1e-3}]
    }
  }
}

# SUPPLY DROP
# Against the typical supply that sign-off uses, so with slow-corner power
# the figure is a first estimate. The platform gives M8 and M9 no resistance,
# so they get the extraction rules' values.
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1e-10
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1e-10
set supply $::env(SUPPLY_VOLTAGE)
set_pdnsim_net_voltage -net VDD -voltage $supply
set_pdnsim_net_voltage -net VSS -voltage 0
# PDNSim feeds a macro's whole current into one node, so the drop at macro
# nodes is reported apart from the drop at cells.
set macro_names {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    dict set macro_names [$inst getName] 1
  }
}
set drop {}
foreach net {VDD VSS} {
  if {$level eq "cvo_top"} {
    set source_args [list -vsrc $build_dir/power_sources_$net.vsrc]
  } else {
    set source_args {}
  }
  analyze_power_grid -net $net {*}$source_args -voltage_file $reports/${stage}_ir_$net.csv

  set voltages [open $reports/${stage}_ir_$net.csv]
  gets $voltages
  set cell_drop  0.0
  set macro_drop 0.0
  while {[gets $voltages line] >= 0} {
    set fields [split $line ,]
    set volts  [lindex $fields 5]
    set value  [expr {$net eq "VDD" ? $supply - $volts : $volts}]
    if {[dict exists $macro_names [lindex $fields 0]]} {
      set macro_drop [expr {max($macro_drop, $value)}]
    } else {
      set cell_drop [expr {max($cell_drop, $value)}]
    }
  }
  close $voltages
  lappend drop $net $cell_drop $macro_drop
}

