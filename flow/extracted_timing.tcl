# Both corners' libraries, the SDC with the built tree, and parasitics
# extracted from the routed database into $spef_file.
source flow/corners.tcl
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

# The platform's rules hold one corner, so both corners read the same SPEF.
define_process_corner -ext_model_index 0 typical
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $spef_file
read_spef -corner slow $spef_file
read_spef -corner fast $spef_file
