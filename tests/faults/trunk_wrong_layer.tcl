read_db $::env(DESIGN_FILE)
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# A 10 um piece of the clock trunk on M3
set net  [[$block findBTerm clk_core] getNet]
set pin  [[[$block findBTerm clk_core] getBPins] getBoxes]
set x    [[lindex $pin 0] xMin]
set y    [expr {[[$block getDieArea] yMax] - 5 * $dbu}]
set wire [odb::dbWire_create $net]
set encoder [odb::dbWireEncoder]
$encoder begin $wire
$encoder newPath [[[ord::get_db] getTech] findLayer M3] ROUTED
$encoder addPoint $x $y
$encoder addPoint $x [expr {$y - 10 * $dbu}]
$encoder end

write_db $::env(FAULT_FILE)
