# Both corners' libraries, parasitics extracted from the routed database into
# $spef_file, and the SDC with the built tree. The SDC's procedures place the
# port budgets at the mean clock arrival that they measure when it is read, so
# it is read after the parasitics, as sign-off reads it: read before them, on
# the seventh pass's top, the mean left out every wire and this timing read
# 21.2 ps of setup where sign-off read 3.9 ps (4.6 ps read after them).
source flow/corners.tcl

# The platform's rules hold one corner, so both corners read the same SPEF.
define_process_corner -ext_model_index 0 typical
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $spef_file
read_spef -corner slow $spef_file
read_spef -corner fast $spef_file

set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
