set stitch_block [ord::get_db_block]
set stitch_dbu   [$stitch_block getDbUnitsPerMicron]

# CHAINS BY CLOCK
# A slice has two chains on clk_core. The top has one for each clock, so no
# chain changes clock and none needs a lockup latch.
if {[$stitch_block getName] eq "cvo_top"} {
  set stitch_chains {clk_core 1 clk_fabric 1}
} else {
  set stitch_chains {clk_core 2}
}
set stitch_band_um 5.0

# The clock port behind a register's clock pin, through buffers, inverters and
# clock gates
proc stitch_clock_port {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$net ne "NULL" && $depth < 20} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver NULL
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
        break
      }
    }
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    set clock_input [$inst findITerm CLK]
    if {$clock_input eq "NULL"} {
      set clock_input [$inst findITerm A]
    }
    if {$clock_input eq "NULL"} {
      return ""
    }
    set net [$clock_input getNet]
  }
  return ""
}

proc stitch_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Order within one chain: south in bands along the west half, north along the
# east half, so that both ends lie at the north edge with the scan pins.
proc stitch_order {insts} {
  global stitch_band_um stitch_dbu
  set band [expr {int($stitch_band_um * $stitch_dbu)}]
  set points [lsort -integer -index 1 [lmap inst $insts {list $inst {*}[stitch_centre $inst]}]]
  set half [expr {[llength $points] / 2}]
  set order {}
  foreach part [list [lrange $points 0 [expr {$half - 1}]] [lrange $points $half end]] direction {down up} {
    set bands {}
    foreach point $part {
      dict lappend bands [expr {[lindex $point 2] / $band}] $point
    }
    set band_keys [lsort -integer [dict keys $bands]]
    if {$direction eq "down"} {
      set band_keys [lreverse $band_keys]
    }
    set east 1
    foreach key $band_keys {
      set row [lsort -integer -index 1 [dict get $bands $key]]
      if {!$east} {
        set row [lreverse $row]
      }
      set east [expr {!$east}]
      foreach point $row {
        lappend order [lindex $point 0]
      }
    }
  }
  return $order
}

proc stitch_output_net {inst chain position} {
  set qn [$inst findITerm QN]
  set net [$qn getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] scan_chain${chain}_$position]
    $qn connect $net
  }
  return $net
}

# SCAN FLOPS
set flops_by_clock {}
foreach inst [$stitch_block getInsts] {
  if {![string match $scan_flop* [[$inst getMaster] getName]]} {
    continue
  }
  set port [stitch_clock_port [$inst findITerm CLK]]
  if {$port eq ""} {
    error "scan_stitch: no clock port behind [$inst getName]"
  }
  dict lappend flops_by_clock $port $inst
}
foreach port [dict keys $flops_by_clock] {
  if {![dict exists $stitch_chains $port]} {
    error "scan_stitch: [llength [dict get $flops_by_clock $port]] scan flops on $port, which has no chain"
  }
}

# FREE SCAN PORTS
# Scan inputs that nothing reads and scan outputs that the RTL ties low, in
# index order. At the top the others belong to the slices' chains.
proc stitch_free_ports {prefix} {
  set free {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {![regexp "^${prefix}\\\[(\[0-9\]+)\\\]$" [$bterm getName] -> index]} {
      continue
    }
    set net [$bterm getNet]
    if {[$bterm getIoType] eq "INPUT"} {
      set free_port [expr {$net eq "NULL" || [llength [$net getITerms]] == 0}]
    } else {
      set free_port 0
      for {set depth 0} {$depth < 6 && $net ne "NULL"} {incr depth} {
        set driver ""
        foreach iterm [$net getITerms] {
          if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
          }
        }
        if {$driver eq ""} {
          break
        }
        set master [[$driver getMaster] getName]
        if {[string match TIELO* $master]} {
          set free_port 1
          break
        }
        if {![string match BUF* $master]} {
          break
        }
        set net [[$driver findITerm A] getNet]
      }
    }
    if {$free_port} {
      lappend free [list $index $bterm]
    }
  }
  return [lmap pair [lsort -integer -index 0 $free] {lindex $pair 1}]
}
set free_inputs  [stitch_free_ports scan_in]
set free_outputs [stitch_free_ports scan_out]

# STITCH
set chain_report {}
set chain 0
foreach {clock count} $stitch_chains {
  if {![dict exists $flops_by_clock $clock]} {
    error "scan_stitch: no scan flops on $clock"
  }
  set flops [dict get $flops_by_clock $clock]

  # Split the clock's flops west to east into equal groups
  set by_x [lsort -integer -index 1 [lmap inst $flops {list $inst {*}[stitch_centre $inst]}]]
  set size [expr {int(ceil([llength $by_x] / double($count)))}]
  for {set group 0} {$group < $count} {incr group} {
    set members [lmap point [lrange $by_x [expr {$group * $size}] [expr {($group + 1) * $size - 1}]] {lindex $point 0}]
    set order [stitch_order $members]

    # A chain must not end on a synchronizer's first stage, because its
    # scan-out path would then start at a crossing.
    while {[string match *sync*stage1* [[lindex $order end] getName]]} {
      set order [linsert [lrange $order 0 end-1] 0 [lindex $order end]]
    }

    set in_bterm  [lindex $free_inputs $chain]
    set out_bterm [lindex $free_outputs $chain]
    if {$in_bterm eq "" || $out_bterm eq ""} {
      error "scan_stitch: no free scan port for chain $chain"
    }

    set previous [$in_bterm getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $stitch_block [$in_bterm getName]]
      $in_bterm connect $previous
    }
    set position 0
    set length_um 0.0
    set last_point [stitch_centre [lindex $order 0]]
    foreach inst $order {
      set si [$inst findITerm SI]
      if {[$si getNet] ne "NULL"} {
        error "scan_stitch: SI of [$inst getName] is already connected"
      }
      $si connect $previous
      set previous [stitch_output_net $inst $chain $position]
      set point [stitch_centre $inst]
      set length_um [expr {$length_um + (abs([lindex $point 0] - [lindex $last_point 0]) +
                                         abs([lindex $point 1] - [lindex $last_point 1])) / double($stitch_dbu)}]
      set last_point $point
      incr position
    }

    # The RTL ties the scan output low. The tie net keeps its other loads
    # under a new name, and a tie cell left with no load is removed.
    set tie_net [$out_bterm getNet]
    if {$tie_net ne "NULL"} {
      $out_bterm disconnect
      $tie_net rename scan_tie_$chain
      set loads 0
      foreach iterm [$tie_net getITerms] {
        if {[$iterm isInputSignal]} {
          incr loads
        }
      }
      # Removed through the timer's own commands, which keep its graph whole
      if {$loads == 0} {
        foreach iterm [$tie_net getITerms] {
          delete_instance [get_cells [[$iterm getInst] getName]]
        }
        delete_net [get_nets scan_tie_$chain]
      }
    }
    $out_bterm connect $previous

    lappend chain_report [format "chain %d  %-12s %-13s %-10s %5d flops %8.0f um" \
      $chain [$in_bterm getName] [$out_bterm getName] $clock [llength $order] $length_um]
    incr chain
  }
}

set scan_report [open $::env(BUILD_DIR)/reports/scan_chains.txt w]
puts $scan_report [join $chain_report \n]
close $scan_report
puts [join $chain_report \n]
