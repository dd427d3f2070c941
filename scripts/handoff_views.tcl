# HAND-OFF VIEWS OF THE TOP
# The block's abstract and timing views for the chip's integrator, written by
# make handoff from the top's final database; one session for the LEF and one
# for each corner's timing view (with several corners loaded the fast view
# gets the slow clock-to-output). The slice's views come from flow/abstract.tcl.
#   HANDOFF_VIEW=lef      LEF abstract: pins, and every layer that the top
#                         uses blocked over the whole outline, except M7,
#                         where the reserved tracks stay open for the chip.
#   HANDOFF_VIEW=CORNER   Liberty timing model at slow, typical or fast, from
#                         sign-off's extraction of that corner and the
#                         functional SDC without its driving cells.
set view $::env(HANDOFF_VIEW)
set out  $::env(HANDOFF_VIEW_OUT)

if {$view eq "lef"} {
  read_db $::env(HANDOFF_ODB)
  write_abstract_lef -bloat_occupied_layers $out
  source flow/rules.tcl
  set die  [[ord::get_db_block] getDieArea]
  set half [expr {$rules(m7_width_dbu) / 2}]
  set gap  [expr {$half + $rules(m7_spacing_dbu)}]
  # Open columns: each reserved track's wire and its spacing on either side
  set rects {}
  set left [$die xMin]
  set open 0
  for {set index $rules(m7_reserved)} {$index < $rules(m7_count)} {incr index $rules(m7_period)} {
    set x [expr {$rules(m7_origin_dbu) + $index * $rules(m7_pitch_dbu)}]
    if {$x - $gap > $left} {
      lappend rects [list $left [expr {$x - $gap}]]
    }
    set left [expr {$x + $gap}]
    incr open
  }
  if {$left < [$die xMax]} {
    lappend rects [list $left [$die xMax]]
  }
  set text ""
  foreach rect $rects {
    lassign $rect x0 x1
    append text [format "     RECT  %.3f %.3f %.3f %.3f ;\n" \
      [expr {$x0 / double($rules_dbu)}] [expr {[$die yMin] / double($rules_dbu)}] \
      [expr {$x1 / double($rules_dbu)}] [expr {[$die yMax] / double($rules_dbu)}]]
  }
  set file [open $out]
  set lef [read $file]
  close $file
  # The M7 obstruction of write_abstract_lef: its rectangles up to the next layer
  if {![regsub {(\n    LAYER M7 ;\n)(     RECT [^\n]*\n)+} $lef "\\1$text" lef]} {
    error "no M7 obstruction in $out"
  }
  set file [open $out w]
  puts -nonewline $file $lef
  close $file
  puts "handoff views: $out, M7 blocked but for $open reserved tracks in [llength $rects] rectangles"
  exit
}

suppress_message STA 1212
foreach lib $::env(HANDOFF_VIEW_LIBS) {
  read_liberty $lib
}
read_db $::env(HANDOFF_ODB)
set view_sdc [file rootname $out].sdc
set source [open $::env(HANDOFF_SDC)]
set text [string map [list "\\\n" " "] [read $source]]
close $source
set output [open $view_sdc w]
puts $output [join [lsearch -all -inline -not -regexp [split $text \n] {^\s*set_driving_cell\M}] \n]
close $output
read_spef $::env(HANDOFF_SPEF)
set clock_tree_built 1
read_sdc $view_sdc
set_propagated_clock [all_clocks]
write_timing_model -library_name $::env(HANDOFF_LEVEL)_$view -cell_name $::env(HANDOFF_LEVEL) $out
file delete $view_sdc
puts "handoff views: $out"
