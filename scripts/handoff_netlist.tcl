# HAND-OFF NETLIST WITH SUPPLY PINS
# The final database's netlist with VDD and VSS on every cell, for the
# integrator's power-aware checks. Fill, decap and tap cells carry no logic
# and are left out, as in the netlist without supply pins.
read_db $::env(HANDOFF_ODB)
set physical_only [lsort -unique [lmap inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {!([$master isFiller] || [string match DECAP* [$master getName]] || [string match TAPCELL* [$master getName]])} continue
  $master getName
}]]
write_verilog -include_pwr_gnd -remove_cells $physical_only $::env(HANDOFF_NETLIST_OUT)
puts "handoff netlist: $::env(HANDOFF_NETLIST_OUT), [llength $physical_only] physical-only masters left out"
