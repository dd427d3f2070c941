set stage    $::env(ESTIMATE_STAGE)
set database $::env(ESTIMATE_DB)
set out_dir  $::env(ESTIMATE_OUT)
set spef     $out_dir/$stage.spef
set netlist  $out_dir/$stage.v

proc fail {text} {
  puts "estimated parasitics: ERROR $text"
  exit 1
}

if {$stage ni {5_cts 6_1_groute}} {
  fail "stage '$stage' has no estimate, expected 5_cts or 6_1_groute"
}
set libraries [concat $::env(ESTIMATE_LIBS) $::env(SRAM_LIB)]
foreach path [concat $database $libraries $::env(SET_RC_TCL)] {
  if {![file isfile $path] || [file size $path] == 0} {
    fail "input $path missing or empty"
  }
}
file mkdir $out_dir
file delete -force $spef $netlist

# DESIGN AND SLOW CORNER
read_db $database
set block [ord::get_db_block]
set level [$block getName]
if {$level ni {cvo_slice cvo_top}} {
  fail "$database holds $level, not cvo_slice or cvo_top"
}
suppress_message STA 1212
foreach path $libraries {
  read_liberty $path
}
if {$level eq "cvo_top"} {
  set slice_lib $::env(ESTIMATE_SLICE_LIB)
  if {![file isfile $slice_lib] || [file size $slice_lib] == 0} {
    fail "slice timing view $slice_lib missing or empty"
  }
  read_liberty $slice_lib
}
set ::clock_tree_built 1
read_sdc constraints/$level.func.sdc
set_propagated_clock [all_clocks]

# WIRE ESTIMATE
# The flow's own settings for the stage: cts.tcl estimates clock nets on the
# lower trunk layer, groute.tcl estimates every net on its guides.
source $::env(SET_RC_TCL)
source flow/rules.tcl
set guided 0
foreach net [$block getNets] {
  if {[llength [$net getGuides]]} {
    incr guided
  }
}
set source placement
if {$stage eq "6_1_groute"} {
  if {$guided} {
    set source global_routing
  } else {
    puts "estimated parasitics: $database keeps no global-route guides, so its nets are estimated from placement"
  }
}
if {$source eq "placement"} {
  set_wire_rc -clock -layer [lindex $rules(trunk_layers) 0]
}
puts "estimated parasitics: $level $stage from $source, $guided nets with guides"

# SPEF AND NETLIST
# Neither write_spef of this build writes the estimate: openroad's is
# OpenRCX's and writes only its own extraction, and OpenSTA 3.1 has none.
# estimate_parasitics writes it with -spef_file instead.
estimate_parasitics -$source -spef_file $spef

set physical_only {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set name [$master getName]
    if {[$master isFiller] || [string match DECAP* $name] || [string match TAPCELL* $name]} {
      lappend physical_only $name
    }
  }
}
write_verilog -remove_cells $physical_only $netlist

# OUTPUT CHECK
set nets 0
if {[file isfile $spef]} {
  set stream [open $spef]
  while {[gets $stream line] >= 0} {
    if {[string match {\*D_NET *} $line]} {
      incr nets
    }
  }
  close $stream
}
if {!$nets} {
  fail "$spef missing or without nets"
}
if {![file isfile $netlist] || [file size $netlist] == 0} {
  fail "$netlist missing or empty"
}
puts [format "estimated parasitics: %s %s, %d nets in %s, netlist %s" $level $stage $nets $spef $netlist]
exit 0
