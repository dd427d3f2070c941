read_db $::env(DESIGN_FILE)
set block [ord::get_db_block]

proc is_buffer {inst} {
  return [regexp {^(BUF|HB)} [[$inst getMaster] getName]]
}

# Clock-gated when the register's clock pin is reached from a clock gate
proc clock_kind {inst} {
  set iterm [$inst findITerm CLK]
  if {$iterm eq "NULL"} {
    set iterm [$inst findITerm clk]
  }
  set net [$iterm getNet]
  for {set depth 0} {$depth < 20 && $net ne "NULL"} {incr depth} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return free
    }
    set master [[[$driver getInst] getMaster] getName]
    if {[string match ICG* $master]} {
      return gated
    }
    set net [[[$driver getInst] findITerm A] getNet]
    if {![string match BUF* $master] || $net eq "NULL"} {
      return free
    }
  }
  return free
}

# SOURCE OF EACH HOLD CHAIN
# Walk back from the chain's first buffer through buffers to the driver.
proc chain_source {inst} {
  set net [[$inst findITerm A] getNet]
  while {1} {
    if {[llength [$net getBTerms]] > 0} {
      return port
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return undriven
    }
    set driver_inst [$driver getInst]
    if {[string match input* [$driver_inst getName]]} {
      return port
    }
    if {![is_buffer $driver_inst]} {
      return register
    }
    set net [[$driver_inst findITerm A] getNet]
  }
}

# Loads of a net behind its buffers and inverters, with the number of hold
# buffers passed
proc chain_sinks {net} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {![[$inst getMaster] isBlock] && [regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]]} {
      set step [expr {[string match hold* [$inst getName]] ? 1 : 0}]
      foreach sink [chain_sinks [[$inst getFirstOutput] getNet]] {
        lappend sinks [list [lindex $sink 0] [expr {[lindex $sink 1] + $step}]]
      }
    } else {
      lappend sinks [list $iterm 0]
    }
  }
  return $sinks
}

# CLASSES
# Each hold buffer counts once, under the class of the loads behind it.
set total 0
set counts [dict create]
foreach inst [$block getInsts] {
  if {![string match hold* [$inst getName]] || ![is_buffer $inst]} {
    continue
  }
  incr total
  set source [chain_source $inst]
  set classes {}
  foreach sink [chain_sinks [[$inst getFirstOutput] getNet]] {
    set iterm [lindex $sink 0]
    set load [$iterm getInst]
    set pin [[$iterm getMTerm] getName]
    if {[[$load getMaster] isBlock]} {
      set class "[[$load getMaster] getName] input"
    } elseif {[llength [[$iterm getNet] getBTerms]] > 0 || [string match output* [$load getName]]} {
      set class "output port"
    } elseif {$pin eq "SI"} {
      set class "scan input, [clock_kind $load] clock"
    } elseif {[string match SDFH* [[$load getMaster] getName]]} {
      set class "register data from $source, [clock_kind $load] clock"
    } else {
      set class "logic input, from $source"
    }
    lappend classes $class
  }
  set classes [lsort -unique $classes]
  if {[llength $classes] == 1} {
    dict incr counts [lindex $classes 0]
  } else {
    dict incr counts "several classes"
  }
}

# REPORT
puts "hold buffers: $total in [file tail $::env(DESIGN_FILE)]"
puts [format "  %-52s %8s" "class of the loads behind the buffer" "buffers"]
foreach class [lsort [dict keys $counts]] {
  puts [format "  %-52s %8d" $class [dict get $counts $class]]
}
if {$total == 0} {
  error "no hold buffers found in $::env(DESIGN_FILE)"
}
