# Registers below a clock net, through buffers, inverters and clock gates, as
# pairs of the register and the clock gate that it hangs on (NULL for none)
proc clock_tree_registers {net {gate NULL}} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst   [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master]} {
      lappend found [list $inst $gate]
    } elseif {[string match ICG* $master]} {
      if {[[$iterm getMTerm] getName] eq "CLK"} {
        lappend found {*}[clock_tree_registers [[$inst findITerm GCLK] getNet] $inst]
      }
    } elseif {[regexp {^(BUF|INV)} $master]} {
      lappend found {*}[clock_tree_registers [[$inst getFirstOutput] getNet] $gate]
    }
  }
  return $found
}
