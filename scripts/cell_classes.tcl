read_db $::env(DESIGN_FILE)

set kinds {logic hold clock port tap}
set count [dict create]
foreach kind $kinds {
  dict set count $kind 0
}
# KINDS
# By the instance and master names that the flow gives; fill, decap and
# macros are left out
foreach inst [[ord::get_db_block] getInsts] {
  set name   [$inst getName]
  set master [[$inst getMaster] getName]
  if {[[$inst getMaster] getType] eq "BLOCK" || [regexp {^(FILLER|DECAP)} $master]} {
    continue
  }
  if {[string match TAPCELL* $master]} {
    set kind tap
  } elseif {[string match hold* $name]} {
    set kind hold
  } elseif {[string match ICG* $master]
            || [regexp {^(clkbuf|clkload|clk_trunk|clk_quadrant|clk_core_group|clk_leaf|delaybuf)} $name]} {
    set kind clock
  } elseif {[regexp {^(input|output)\d+$} $name]} {
    set kind port
  } else {
    set kind logic
  }
  dict incr count $kind
}

puts "cell classes: $::env(DESIGN_FILE)"
set total 0
foreach kind $kinds {
  puts [format "  %-6s %8d" $kind [dict get $count $kind]]
  incr total [dict get $count $kind]
}
puts [format "  %-6s %8d" placed $total]
