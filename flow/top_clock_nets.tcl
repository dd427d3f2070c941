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

# The local tree starts at the trunk's centre buffer, in the middle of the
# die, so that no register is more than half the die from its root. A root at
# the clock pin spread the top's registers over 379 ps.
set centre ""
foreach inst [$block getInsts] {
  if {[string match clk_trunk_centre* [$inst getName]]} {
    set centre $inst
  }
}
if {$centre eq ""} {
  error "no clk_trunk_centre buffer from placement"
}
set local_input [$local_buffer findITerm A]
$local_input disconnect
$local_input connect [[$centre getFirstOutput] getNet]
set centre_box [$centre getBBox]
$local_buffer setLocation [$centre_box xMax] [$centre_box yMin]
$local_buffer setPlacementStatus PLACED
set tree_nets [list [[$local_buffer getFirstOutput] getNet]]
lappend tree_nets [[$block findBTerm clk_fabric] getNet]
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    lappend tree_nets [[$inst findITerm GCLK] getNet]
  }
}
# The top's registers lie in every channel of the die, so the local tree's
# long branches get a buffer every 80 um. Without them one leaf net of 115 fF
# took 340 ps.
lappend cts_args -distance_between_buffers 80

# The names go as plain text, since a Tcl list would escape the backslashes
# that the database keeps in names with brackets.
lappend cts_args -clk_nets [join [lmap net $tree_nets {$net getName}] " "]
