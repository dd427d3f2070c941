read_db $::env(ROUTED_DB)

# NETLIST WITHOUT PHYSICAL CELLS
set physical_only {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master isFiller] || [regexp {^(DECAP|TAPCELL)} [$master getName]]} {
      lappend physical_only [$master getName]
    }
  }
}
write_verilog -remove_cells $physical_only $::env(ROUTED_OUT).v

# EXTRACTION AS IN THE FLOW
define_process_corner -ext_model_index 0 typical
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(ROUTED_OUT).spef
