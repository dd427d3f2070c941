read_db $::env(DESIGN_FILE)
set block [ord::get_db_block]

# Nine thousand loose buffers add about a tenth of the core to the cell area
set master [[ord::get_db] findMaster BUFx16f_ASAP7_75t_R]
for {set index 0} {$index < 9000} {incr index} {
  odb::dbInst_create $block $master fault_area_$index
}
puts "added 9000 BUFx16f_ASAP7_75t_R"

write_db $::env(FAULT_FILE)
