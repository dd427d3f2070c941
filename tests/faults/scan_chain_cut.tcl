read_db $::env(DESIGN_FILE)
set block [ord::get_db_block]

# One flop in the middle of a chain loses its scan input
set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    lappend flops $inst
  }
}
set inst [lindex $flops [expr {[llength $flops] / 2}]]
[$inst findITerm SI] disconnect
puts "cut SI of [$inst getName]"

write_db $::env(FAULT_FILE)
