set design_file $::env(DESIGN_FILE)
set max_percent [expr {[info exists ::env(SLVT_MAX_PERCENT)] ? $::env(SLVT_MAX_PERCENT) : 25}]
if {$design_file eq "" || ![file exists $design_file]} {
  puts "vt_share: no design file '$design_file'"
  exit 1
}

# CELL MASTERS
set masters {}
if {[file extension $design_file] eq ".odb"} {
  read_db $design_file
  foreach inst [[ord::get_db_block] getInsts] {
    lappend masters [[$inst getMaster] getName]
  }
} else {
  set stream [open $design_file]
  while {[gets $stream line] >= 0} {
    if {[regexp {^\s*(\S+_ASAP7_75t_[A-Z]+)\s} $line -> master]} {
      lappend masters $master
    }
  }
  close $stream
}

# COUNT
# Taps, fillers, decaps and macros are left out
array set count {L 0 R 0 SL 0 SRAM 0}
foreach master $masters {
  if {[regexp {^(TAPCELL|FILLER|DECAP)} $master]} continue
  if {![regexp {_ASAP7_75t_([A-Z]+)$} $master -> vt]} continue
  if {![info exists count($vt)]} {
    set count($vt) 0
  }
  incr count($vt)
}

set total 0
foreach vt [array names count] {
  incr total $count($vt)
}
if {$total == 0} {
  puts "vt_share: no standard cells in $design_file"
  exit 1
}

set share [expr {100.0 * $count(SL) / $total}]
puts [format "vt_share: %s LVT %d RVT %d SLVT %d of %d cells, SLVT %.1f%% (limit %s%%)" \
  $design_file $count(L) $count(R) $count(SL) $total $share $max_percent]
if {$share > $max_percent} {
  puts "vt_share: FAIL"
  exit 1
}
puts "vt_share: PASS"
