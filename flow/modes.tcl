# SHIFT PATHS IN REPAIR
# Repair and its hold figures cover the shift mode with the functional SDC:
# the constants on the scan enable and test mode are lifted, which times the
# scan paths, and hold does not depend on the period. In the shift mode the
# top's reset pins are tester inputs, so their hold exception is lifted too.
proc lift_mode_constants {} {
  unset_case_analysis [get_ports [list $::env(SCAN_ENABLE) test_mode]]
  if {$::env(LEVEL) eq "cvo_top"} {
    unset_path_exceptions -hold -from [get_ports {rst_core_n rst_fabric_n}]
  }
}

proc restore_mode_constants {} {
  set_case_analysis 0 [get_ports [list $::env(SCAN_ENABLE) test_mode]]
  if {$::env(LEVEL) eq "cvo_top"} {
    set_false_path -hold -from [get_ports {rst_core_n rst_fabric_n}]
  }
}
