set build_dir $::env(BUILD_DIR)
set corner    $::env(VIEW_CORNER)

read_db $build_dir/$::env(ABSTRACT_SOURCE).odb

# ABSTRACT
# Every layer that the slice uses is blocked over the whole outline, except
# M7, where only the reserved tracks are blocked, so the top can route and
# lay its supply lines across the slice.
if {$corner eq "lef"} {
  set lef $build_dir/cvo_slice.lef
  write_abstract_lef -bloat_occupied_layers $lef

  set block [ord::get_db_block]
  set dbu   [$block getDbUnitsPerMicron]
  set rects {}
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[[$box getTechLayer] getName] eq "M7"} {
      append rects [format "     RECT  %.3f %.3f %.3f %.3f ;\n" \
        [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
        [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
    }
  }
  set file [open $lef]
  set text [read $file]
  close $file
  if {![regsub {(\n    LAYER M7 ;\n)     RECT [^\n]*\n} $text "\\1$rects" text]} {
    error "no M7 obstruction in $lef"
  }
  set file [open $lef w]
  puts -nonewline $file $text
  close $file
  exit
}

# TIMING VIEW
# One corner a session, since with several loaded every view gets the slow
# clock-to-output. The view is written from the SDC without its driving
# cells, which write_timing_model would otherwise count into every arc.
suppress_message STA 1212
foreach lib $::env([string toupper $corner]_LIBS) {
  read_liberty $lib
}
read_liberty $::env(SRAM_LIB)

set view_sdc $build_dir/cvo_slice_view.sdc
set source [open $::env(SDC_FILE)]
set text [string map [list "\\\n" " "] [read $source]]
close $source
set output [open $view_sdc w]
foreach line [split $text \n] {
  if {![regexp {^\s*set_driving_cell\M} $line]} {
    puts $output $line
  }
}
close $output
read_sdc $view_sdc
set_propagated_clock [all_clocks]

if {$::env(ABSTRACT_SOURCE) eq "6_final"} {
  read_spef $build_dir/6_final.spef
} else {
  source $::env(SET_RC_TCL)
  source flow/rules.tcl
  set_wire_rc -clock -layer [lindex $rules(trunk_layers) 0]
  estimate_parasitics -placement
}
write_timing_model -library_name cvo_slice_$corner -cell_name cvo_slice \
  $build_dir/cvo_slice_$corner.lib
