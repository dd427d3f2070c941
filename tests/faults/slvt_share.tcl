read_db $::env(DESIGN_FILE)
set block [ord::get_db_block]
set db    [ord::get_db]

# Two cells in five moved to their SLVT twin, well past the 25% limit
set index 0
set swapped 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {![regexp {^(.*_ASAP7_75t_)(L|R)$} $name -> stem vt] || [string match TAPCELL* $name]} {
    continue
  }
  if {[incr index] % 5 >= 2} {
    continue
  }
  set twin [$db findMaster ${stem}SL]
  if {$twin ne "NULL"} {
    $inst swapMaster $twin
    incr swapped
  }
}
puts "swapped $swapped cells to SLVT"

write_db $::env(FAULT_FILE)
