# Bank input hold margin
#
# Sign-off reads the banks' input hold at FF up to 6 ps under the flow (p40-31), so the bank clock
# pins get that much more hold uncertainty on routed wires.
set ::bank_hold_margin 6
proc bank_hold_margin {} {
  set pins [get_pins -of_objects [get_cells -filter "ref_name == $::env(BANK_MACRO)" *] \
              -filter "name == wclk || name == rclk"]
  if {[llength $pins] != 40} {
    error "bank hold margin: [llength $pins] bank clock pins, not 40"
  }
  set_clock_uncertainty -hold [expr {8 + $::bank_hold_margin}] $pins
}
