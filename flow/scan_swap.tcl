set scan_plain_flop [expr {[info exists ::env(SCAN_PLAIN_FLOP)] ? $::env(SCAN_PLAIN_FLOP) : "DFFHQN*"}]
set scan_flop       [expr {[info exists ::env(SCAN_FLOP)] ? $::env(SCAN_FLOP) : "SDFHx1"}]
set scan_enable     [expr {[info exists ::env(SCAN_ENABLE)] ? $::env(SCAN_ENABLE) : "scan_en"}]

set db    [ord::get_db]
set block [ord::get_db_block]

# SCAN ENABLE NET
set enable_port [$block findBTerm $scan_enable]
if {$enable_port eq "NULL"} {
  error "scan_swap: no port $scan_enable"
}
set enable_net [$enable_port getNet]
if {$enable_net eq "NULL"} {
  set enable_net [odb::dbNet_create $block $scan_enable]
  $enable_port connect $enable_net
}

# SWAP
# The scan flop keeps the name, threshold voltage and placement of the flop it replaces
set plain_flops {}
foreach inst [$block getInsts] {
  if {[string match $scan_plain_flop [[$inst getMaster] getName]]} {
    lappend plain_flops $inst
  }
}

set swapped 0
foreach inst $plain_flops {
  set name   [$inst getName]
  set master [[$inst getMaster] getName]
  if {![regexp {_(ASAP7_75t_[A-Z]+)$} $master -> suffix]} {
    error "scan_swap: no threshold voltage in $master"
  }
  set scan_master [$db findMaster ${scan_flop}_$suffix]
  if {$scan_master eq "NULL"} {
    error "scan_swap: no master ${scan_flop}_$suffix"
  }

  set connections {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      lappend connections [[$iterm getMTerm] getName] $net
    }
  }
  set status [$inst getPlacementStatus]
  set origin [$inst getOrigin]
  set orient [$inst getOrient]

  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block $scan_master $name]
  foreach {pin net} $connections {
    set iterm [$scan_inst findITerm $pin]
    if {$iterm eq "NULL"} {
      error "scan_swap: $scan_flop has no pin $pin"
    }
    $iterm connect $net
  }

  # SI stays open until the chains are stitched by location after global placement
  [$scan_inst findITerm SE] connect $enable_net

  if {$status ne "NONE"} {
    $scan_inst setOrient $orient
    $scan_inst setOrigin {*}$origin
    $scan_inst setPlacementStatus $status
  }
  incr swapped
}

# CHECK
set left 0
foreach inst [$block getInsts] {
  if {[string match $scan_plain_flop [[$inst getMaster] getName]]} {
    incr left
  }
}
if {$left > 0} {
  error "scan_swap: $left plain flops left"
}
puts "scan_swap: $swapped flops swapped to $scan_flop, SE on $scan_enable, SI open"
