read_db $::env(DESIGN_FILE)
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
source flow/rules.tcl

# VDD line one width step too wide, on the track beside a reserved one
set index [expr {10 * $rules(m7_period) + $rules(m7_reserved) + 1}]
set x     [expr {$rules(m7_origin_dbu) + $index * $rules(m7_pitch_dbu)}]
set half  [expr {round(0.16 * $dbu) / 2}]
set die   [$block getDieArea]
set swire [odb::dbSWire_create [$block findNet VDD] ROUTED]
odb::dbSBox_create $swire [[[ord::get_db] getTech] findLayer M7] \
  [expr {$x - $half}] [$die yMin] [expr {$x + $half}] [$die yMax] STRIPE

write_db $::env(FAULT_FILE)
