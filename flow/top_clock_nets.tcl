# The trunk to the slices is built at placement. Only the top's own
# registers get a tree here, behind the local buffer and their clock gates.
# insert_buffer appends a number to the names that it is given.
set local_buffer [lindex [lsearch -all -inline -glob [lmap inst [$block getInsts] {$inst getName}] clk_core_local*] 0]
if {$local_buffer eq ""} {
  error "no clk_core_local buffer from placement"
}
set local_buffer [$block findInst $local_buffer]

# The tree builder skips a net whose driver looks like one of its own buffers
# (a clock buffer master inserted by timing repair), so the local buffer is
# marked as placed by the user.
$local_buffer setSourceType USER
set tree_nets [list [[$local_buffer getFirstOutput] getNet]]
lappend tree_nets [[$block findBTerm clk_fabric] getNet]
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    lappend tree_nets [[$inst findITerm GCLK] getNet]
  }
}
# The names go as plain text, since a Tcl list would escape the backslashes
# that the database keeps in names with brackets.
lappend cts_args -clk_nets [join [lmap net $tree_nets {$net getName}] " "]
