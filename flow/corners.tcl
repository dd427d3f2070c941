# The SRAM has a typical view only, which serves both corners. The kit's
# SIMPLE libraries carry timing groups that the other corner lacks.
suppress_message STA 1111
suppress_message STA 1212
define_corners slow fast
foreach lib $::env(SLOW_LIBS) {
  read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIBS) {
  read_liberty -corner fast $lib
}
read_liberty -corner slow $::env(SRAM_LIB)
read_liberty -corner fast $::env(SRAM_LIB)
if {$::env(LEVEL) eq "cvo_top"} {
  read_liberty -corner slow $::env(SLICE_DIR)/cvo_slice_slow.lib
  read_liberty -corner fast $::env(SLICE_DIR)/cvo_slice_fast.lib
}
