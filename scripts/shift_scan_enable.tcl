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
