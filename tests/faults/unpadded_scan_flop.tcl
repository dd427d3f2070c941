read_db $::env(DESIGN_FILE)
set block [ord::get_db_block]

# Scan flop slid against its right-hand neighbour
set moved ""
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set box [$inst getBBox]
  set neighbour ""
  foreach other [$block getInsts] {
    set other_box [$other getBBox]
    if {$other ne $inst && [$other_box yMin] == [$box yMin] && [$other_box xMin] >= [$box xMax]
        && ($neighbour eq "" || [$other_box xMin] < $neighbour)} {
      set neighbour [$other_box xMin]
    }
  }
  if {$neighbour ne ""} {
    lassign [$inst getLocation] x y
    $inst setLocation [expr {$x + $neighbour - [$box xMax]}] $y
    set moved [$inst getName]
    break
  }
}
if {$moved eq ""} {
  error "no scan flop with a right-hand neighbour"
}
puts "moved $moved"

write_db $::env(FAULT_FILE)
