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
read_db $build_dir/6_2_fix.odb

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
puts $summary [format "  cells swapped to RVT        %8d in %d rounds, %d taken back" [llength $hold_cells] $hold_rounds $restored]
puts $summary [format "  launching registers to RVT %8d" $hold_registers]
close $summary
puts [exec cat $reports/eco_summary.txt]

# WRITE
# Extraction rewrites each net's wire and drops the router's patches (55,809
# on the slice), which left thousands of spacing and area markers in the
# written database. The swaps are therefore applied to a fresh copy of the
# routed database, which never saw the extraction.
set routed_db [odb::dbDatabase_create]
odb::read_db $routed_db $build_dir/6_2_fix.odb
set routed_block [[$routed_db getChip] getBlock]
dict for {name old} $swapped {
  set inst [$routed_block findInst $name]
  set master [$routed_db findMaster [[[$block findInst $name] getMaster] getName]]
  if {$inst eq "NULL" || $master eq "NULL" || ![$inst swapMaster $master]} {
    error "ECO: swap of $name could not be applied to the routed database"
  }
}
odb::write_db $routed_db $build_dir/6_3_eco.odb
