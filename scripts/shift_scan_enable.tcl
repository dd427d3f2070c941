# SCAN ENABLE IN SHIFT-MODE TIMING
# In OpenSTA an ASAP7 clock gate whose SE is held at 1 passes no rising edge,
# which would leave every gated register untimed in shift mode. The constant
# moves from the scan_en port to the scan flops' SE pins, so the gates pass
# the edge and the flops still take their scan inputs. Returns the number of
# scan flops. Sourced by the flat timing check and the hand-off timing.
proc hold_scan_enable_at_flops {} {
  unset_case_analysis [get_ports scan_en]
  set scan_flops [get_cells -hierarchical -filter "ref_name =~ SDFH*" *]
  set_case_analysis 1 [get_pins -of_objects $scan_flops -filter "lib_pin_name == SE"]
  return [llength $scan_flops]
}

# The same, before the SDC is read: the SDC's procedures measure the built
# tree's clock arrival when it is read, and with the constant on the port the
# gated registers would have no arrival, so the port budgets would hang on
# the mean of the free registers alone (seventh pass, FF shift: a register
# 11 ps off sign-off's, and hold -5.2 ps where sign-off read +5.8 ps). Holds
# the scan flops' SE pins and returns the SDC text without the line that
# holds the port; a text without exactly one such line is an error.
proc scan_enable_at_flops_before_sdc {sdc_text} {
  set pattern {^\s*set_case_analysis\s+1\s+\[get_ports\s+scan_en\]\s*$}
  set count [regexp -all -line $pattern $sdc_text]
  if {$count != 1} {
    error "shift SDC: $count lines hold scan_en at the port, expected 1"
  }
  regsub -all -line $pattern $sdc_text "# scan_en: held at the scan flops' SE pins instead" sdc_text
  set scan_flops [get_cells -hierarchical -filter "ref_name =~ SDFH*" *]
  set_case_analysis 1 [get_pins -of_objects $scan_flops -filter "lib_pin_name == SE"]
  return [list $sdc_text [llength $scan_flops]]
}
