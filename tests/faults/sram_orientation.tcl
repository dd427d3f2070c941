read_db $::env(DESIGN_FILE)
set block [ord::get_db_block]

# West-column SRAM turned back to R0, so its pins face the die edge
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $::env(SRAM_MASTER) && [$inst getOrient] eq "MY"} {
    $inst setPlacementStatus PLACED
    $inst setOrient R0
    $inst setPlacementStatus FIRM
    puts "turned [$inst getName]"
    break
  }
}

write_db $::env(FAULT_FILE)
